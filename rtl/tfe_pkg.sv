// Uklune-TFE shared types
package tfe_pkg;

  // Decode lanes per pipe, the sizing parameter (2, 4 or 8)
  localparam int LANES = 8;

  localparam int LINE_BITS = 28;
  localparam int INDEX_BITS = 8;
  localparam int PROBE_QUEUE_DEPTH = 40;
  localparam int FILL_QUEUE_DEPTH = 8;
  localparam int MISS_QUEUE_DEPTH = 8;
  localparam int MISS_TABLE_ENTRIES = 48;
  localparam int ORDER_QUEUE_DEPTH = 32;
  localparam int SLOTS = 256;

  localparam logic [1:0] FORMAT_BC1 = 2'd0;
  localparam logic [1:0] FORMAT_BC2 = 2'd1;
  localparam logic [1:0] FORMAT_BC3 = 2'd2;

  // Where one texel of a probe sits
  typedef struct packed {
    logic [1:0] beat;
    logic       half;
    logic [1:0] row;
    logic [1:0] column;
  } texel_sel_t;

  // What the data stage and decode lanes need of a probe
  typedef struct packed {
    logic             last_of_request;
    logic [1:0]       k;
    logic [2:0]       number;
    logic [3:0]       level_weight;
    logic [3:0]       fy_coarse;
    logic [3:0]       fx_coarse;
    logic [3:0]       fy_fine;
    logic [3:0]       fx_fine;
    logic [1:0]       format;
    logic             fine_odd;
    logic [2:0]       beats;
    texel_sel_t [7:0] texel;
  } probe_t;

  // One beat: at most one lookup in each cache
  typedef struct packed {
    logic                    first;
    logic                    last;
    logic [1:0]              number;
    logic                    even_valid;
    logic [LINE_BITS-1:0]    even_line;
    logic [INDEX_BITS-1:0]   even_index;
    logic                    odd_valid;
    logic [LINE_BITS-1:0]    odd_line;
    logic [INDEX_BITS-1:0]   odd_index;
    probe_t                  probe;
  } beat_t;

  // Banks of one level's line that a beat's texels read, bank 1 in bit 1
  // A BC1 block sits in one bank, by its column in the pair, and a BC2 or
  // BC3 block fills both.
  function automatic logic [1:0] beat_banks(input probe_t probe, input logic [1:0] number,
                                            input logic odd_level);
    logic [1:0] banks;
    banks = 2'b00;
    for (int j = 0; j < 8; j++) begin
      if (((j < 4) == (probe.fine_odd == odd_level)) && (probe.texel[j].beat == number)) begin
        if (probe.format == FORMAT_BC1) begin
          banks[probe.texel[j].half] = 1'b1;
        end else begin
          banks = 2'b11;
        end
      end
    end
    return banks;
  endfunction

endpackage
