// L2 miss register and its queue
module tfe_strip_miss_out
  import tfe_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic [LINE_BITS-1:0] push_line,
  input  logic [7:0]           push_slot,

  output logic                 l2_miss_valid,
  input  logic                 l2_miss_ready,
  output logic [LINE_BITS-1:0] l2_miss_addr,
  output logic [7:0]           l2_miss_id,
  output logic                 sent
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [LINE_BITS-1:0]    queue_line [DEPTH];
  logic [7:0]              queue_slot [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;

  // Load the miss register when it is empty or L2 takes it
  logic advance;
  logic queued;
  logic take_queued;
  logic take_push;
  logic store;

  assign advance = !l2_miss_valid || l2_miss_ready;
  assign queued = (count != '0);
  assign take_queued = advance && queued;
  assign take_push = advance && !queued && push;
  assign store = push && !take_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_miss_valid <= 1'b0;
      l2_miss_addr <= '0;
      l2_miss_id <= '0;
    end else if (advance) begin
      l2_miss_valid <= queued || push;
      if (queued) begin
        l2_miss_addr <= queue_line[read_pointer];
        l2_miss_id <= queue_slot[read_pointer];
      end else if (push) begin
        l2_miss_addr <= push_line;
        l2_miss_id <= push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      queue_line[write_pointer] <= push_line;
      queue_slot[write_pointer] <= push_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (take_queued) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (store != take_queued) begin
        count <= store ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // Report each transfer a cycle later for the arbiter's reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= l2_miss_valid && l2_miss_ready;
    end
  end

endmodule
