// Texel output queue
module tfe_texel_out
  import tfe_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][2:0]  lane_slot,
  input  logic [LANES-1:0][31:0] lane_texel,
  input  logic                   decode_done,
  input  logic [25:0]            decode_fields,

  output logic                   tex_valid,
  input  logic                   tex_ready,
  output logic [287:0]           tex_data,

  output logic                   busy
);

  localparam int ENTRY_BITS = 282;
  localparam int BUFFER_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = 3;

  // Collect the texels of a probe
  logic [7:0][31:0] texels;

  if (LANES >= 8) begin : g_lane_per_texel
    assign texels = lane_texel;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0] unused_lane_valid;
    logic [LANES-1:0][2:0] unused_lane_slot;
    assign unused_lane_valid = lane_valid;
    assign unused_lane_slot = lane_slot;
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_shared_lanes
    // Texels decoded in earlier cycles of the probe wait here
    logic [7:0][31:0] assembled;

    for (genvar j = 0; j < 8; j++) begin : g_slot
      logic        written;
      logic [31:0] value;

      always_comb begin
        written = 1'b0;
        value = assembled[j];
        for (int k = 0; k < LANES; k++) begin
          if (lane_valid[k] && lane_slot[k] == j[2:0]) begin
            written = 1'b1;
            value = lane_texel[k];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (written) begin
          assembled[j] <= value;
        end
      end

      assign texels[j] = value;
    end
  end

  logic [ENTRY_BITS-1:0] entry;

  assign entry = {decode_fields, texels};

  // Head register and the buffer behind it
  logic [ENTRY_BITS-1:0]   head;
  logic [ENTRY_BITS-1:0]   buffer [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   buffer_count;
  logic                    pop;
  logic                    head_free;
  logic                    from_buffer;
  logic                    to_head;
  logic                    to_buffer;

  assign pop = tex_valid && tex_ready;
  assign head_free = !tex_valid || pop;
  assign from_buffer = head_free && (buffer_count != '0);
  assign to_head = head_free && (buffer_count == '0) && decode_done;
  assign to_buffer = decode_done && !to_head;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (to_buffer && write_pointer == i[POINTER_BITS-1:0]) begin
        buffer[i] <= entry;
      end
    end
  end

  // Select the oldest buffered entry
  logic [ENTRY_BITS-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (read_pointer == i[POINTER_BITS-1:0]) begin
        oldest = buffer[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) begin
      head <= oldest;
    end else if (to_head) begin
      head <= entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tex_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (head_free) begin
        tex_valid <= from_buffer || to_head;
      end
      if (to_buffer) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_buffer) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + {{POINTER_BITS{1'b0}}, to_buffer} - {{POINTER_BITS{1'b0}}, from_buffer};
    end
  end

  // Reserved bits are zero
  assign tex_data = {head[281], 6'd0, head[280:0]};

  assign busy = tex_valid;

endmodule
