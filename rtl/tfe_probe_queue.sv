// Probe queue of the data stage
module tfe_probe_queue
  import tfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push_valid,
  input  beat_t      push_beat,
  input  logic       push_even_hit,
  input  logic       push_odd_hit,
  input  logic [1:0] push_even_banks,
  input  logic [1:0] push_odd_banks,
  input  logic       push_keep,
  output logic       queue_ready,

  input  logic       pop,
  output logic       head_valid,
  output logic       head_first,
  output logic       head_last,
  output logic [1:0] head_number,
  output logic       head_even_valid,
  output logic       head_even_hit,
  output logic [7:0] head_even_index,
  output logic       head_odd_valid,
  output logic       head_odd_hit,
  output logic [7:0] head_odd_index,
  output logic [1:0] head_even_banks,
  output logic [1:0] head_odd_banks,
  output probe_t     head_probe
);

  localparam int DEPTH = PROBE_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  // Room kept free for pushes already on their way when the ready register falls
  localparam int MARGIN = 2;
  localparam logic [POINTER_BITS:0] READY_LIMIT = (POINTER_BITS + 1)'(DEPTH - MARGIN);

  typedef struct packed {
    logic                  first;
    logic                  last;
    logic [1:0]            number;
    logic                  even_valid;
    logic                  even_hit;
    logic [INDEX_BITS-1:0] even_index;
    logic [1:0]            even_banks;
    logic                  odd_valid;
    logic                  odd_hit;
    logic [INDEX_BITS-1:0] odd_index;
    logic [1:0]            odd_banks;
    probe_t                probe;
  } entry_t;

  entry_t                  storage [DEPTH];
  entry_t                  incoming;
  entry_t                  head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    full;
  logic                    write;
  logic                    commit;

  // Lines are used only by the tag stage
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t unused_lines;
  assign unused_lines = push_beat;
  /* verilator lint_on UNUSEDSIGNAL */

  assign incoming.first = push_beat.first;
  assign incoming.last = push_beat.last;
  assign incoming.number = push_beat.number;
  assign incoming.even_valid = push_beat.even_valid;
  assign incoming.even_hit = push_even_hit;
  assign incoming.even_index = push_beat.even_index;
  assign incoming.even_banks = push_even_banks;
  assign incoming.odd_valid = push_beat.odd_valid;
  assign incoming.odd_hit = push_odd_hit;
  assign incoming.odd_index = push_beat.odd_index;
  assign incoming.odd_banks = push_odd_banks;

  // The beat count is not needed after the tag stage, so it is not stored
  always_comb begin
    incoming.probe = push_beat.probe;
    incoming.probe.beats = '0;
  end

  // Write the free entry early and count it only when the beat is kept
  assign full = (count == DEPTH[POINTER_BITS:0]);
  assign write = push_valid && !full;
  assign commit = write && push_keep;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_pointer == i[POINTER_BITS-1:0]) begin
        storage[i] <= incoming;
      end
    end
  end

  // Pointers and count
  assign count_next = count + {{POINTER_BITS{1'b0}}, commit} - {{POINTER_BITS{1'b0}}, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queue_ready <= 1'b0;
    end else begin
      if (commit) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      queue_ready <= (count_next <= READY_LIMIT);
    end
  end

  // Head entry: a mux over the DEPTH entries only, since the pointer's
  // codes past LAST_ENTRY are never written and must not read past the array
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = storage[i];
      end
    end
  end
  assign head_valid = (count != '0);
  assign head_first = head.first;
  assign head_last = head.last;
  assign head_number = head.number;
  assign head_even_valid = head.even_valid;
  assign head_even_hit = head.even_hit;
  assign head_even_index = head.even_index;
  assign head_even_banks = head.even_banks;
  assign head_odd_valid = head.odd_valid;
  assign head_odd_hit = head.odd_hit;
  assign head_odd_index = head.odd_index;
  assign head_odd_banks = head.odd_banks;
  assign head_probe = head.probe;

endmodule
