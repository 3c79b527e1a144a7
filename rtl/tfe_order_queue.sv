// Delivery order queue of one pipe
module tfe_order_queue
  import tfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [7:0] push_slot,
  input  logic       pop,

  output logic       head_valid,
  output logic [7:0] head_slot,

  input  logic [1:0][7:0] check_slot,
  output logic [1:0]      holds
);

  localparam int POINTER_BITS = $clog2(ORDER_QUEUE_DEPTH);

  logic [7:0]              storage [ORDER_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic [ORDER_QUEUE_DEPTH-1:0] entry_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ORDER_QUEUE_DEPTH; i++) begin
        if (push && write_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Tell whether any queued entry still names a delivered slot
  for (genvar b = 0; b < 2; b++) begin : g_check
    logic [ORDER_QUEUE_DEPTH-1:0] match;
    for (genvar i = 0; i < ORDER_QUEUE_DEPTH; i++) begin : g_entry
      assign match[i] = entry_valid[i] && (storage[i] == check_slot[b]);
    end
    assign holds[b] = (match != '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (push != pop) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // Keep the head in a register so that the scheduler starts from it.
  // The entry after the head, or the pushed slot, replaces it on a pop.
  logic [7:0] following;
  logic       following_stored;
  assign following_stored = (count > (POINTER_BITS + 1)'(1));
  assign following = following_stored ? storage[POINTER_BITS'(read_pointer + 1'b1)] : push_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop || !head_valid) begin
      head_valid <= following_stored || push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_slot <= following;
    end
  end

endmodule
