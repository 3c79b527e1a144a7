// Round-robin arbiter of the miss queues
module tfe_miss_arbiter
  import tfe_pkg::*;
#(
  parameter int L2_QUEUE_DEPTH = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                head_valid,
  input  logic [3:0][LINE_BITS-1:0] head_line,
  output logic [3:0]                pop,

  input  logic                      slot_ready,
  input  logic [3:0]                delivered,
  input  logic                      merged,
  input  logic                      released,
  input  logic                      l2_sent,

  output logic                      lookup_valid,
  output logic [1:0]                lookup_pipe,
  output logic [LINE_BITS-1:0]      lookup_line,
  output logic                      drained
);

  localparam int ORDER_BITS = $clog2(ORDER_QUEUE_DEPTH + 1);
  localparam int TABLE_BITS = $clog2(MISS_TABLE_ENTRIES + 1);
  localparam int L2_BITS = $clog2(L2_QUEUE_DEPTH + 1);

  // A head is taken only when everything that it may need is reserved,
  // because the lookup behind the arbiter never stalls. A merge returns
  // its table and L2 reservations when it commits.
  logic [3:0][ORDER_BITS-1:0] order_reserved;
  logic [TABLE_BITS-1:0]      table_reserved;
  logic [L2_BITS-1:0]         l2_reserved;

  logic shared_room;
  logic [3:0] eligible;
  assign shared_room = slot_ready
                    && (table_reserved != TABLE_BITS'(MISS_TABLE_ENTRIES))
                    && (l2_reserved != L2_BITS'(L2_QUEUE_DEPTH));

  for (genvar p = 0; p < 4; p++) begin : g_eligible
    assign eligible[p] = head_valid[p] && shared_room
                      && (order_reserved[p] != ORDER_BITS'(ORDER_QUEUE_DEPTH));
  end

  // Pick the first eligible pipe after the last one served
  logic [1:0] last_served;
  logic [1:0] chosen;
  logic       found;

  always_comb begin
    found = 1'b0;
    chosen = last_served;
    for (int step = 1; step <= 4; step++) begin
      if (!found && eligible[2'(last_served + 2'(step))]) begin
        found = 1'b1;
        chosen = 2'(last_served + 2'(step));
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[chosen] = found;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 2'd3;
      lookup_valid <= 1'b0;
      lookup_pipe <= 2'd0;
    end else begin
      lookup_valid <= found;
      if (found) begin
        last_served <= chosen;
        lookup_pipe <= chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      lookup_line <= head_line[chosen];
    end
  end

  // Track reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_reserved <= '0;
      table_reserved <= '0;
      l2_reserved <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pop[p] != delivered[p]) begin
          order_reserved[p] <= pop[p] ? order_reserved[p] + 1'b1 : order_reserved[p] - 1'b1;
        end
      end
      table_reserved <= table_reserved + TABLE_BITS'(found)
                      - TABLE_BITS'(merged) - TABLE_BITS'(released);
      l2_reserved <= l2_reserved + L2_BITS'(found)
                   - L2_BITS'(merged) - L2_BITS'(l2_sent);
    end
  end

  assign drained = (table_reserved == '0) && (l2_reserved == '0);

endmodule
