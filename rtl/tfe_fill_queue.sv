// Fill queue of the data stage
module tfe_fill_queue
  import tfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [1:0]   pop,

  output logic [127:0] first,
  output logic [127:0] second,
  output logic [3:0]   count
);

  localparam int DEPTH = FILL_QUEUE_DEPTH;

  // The two oldest fills sit in entries 0 and 1, which drive the bank data pins
  logic [127:0] entries [DEPTH];
  logic [3:0]   remaining;
  logic         room;

  assign remaining = count - {2'b00, pop};
  assign room = (remaining != DEPTH[3:0]);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         arrive;
    logic         shift;
    logic [127:0] above;

    assign arrive = push && room && (remaining == i[3:0]);
    assign shift = (pop != 2'd0) && (i[3:0] < remaining);

    // Take the entry one or two places up
    if (i + 2 < DEPTH) begin : g_two
      assign above = pop[1] ? entries[i + 2] : entries[i + 1];
    end else if (i + 1 < DEPTH) begin : g_one
      assign above = entries[i + 1];
    end else begin : g_none
      assign above = '0;
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        entries[i] <= push_data;
      end else if (shift) begin
        entries[i] <= above;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push || pop != 2'd0) begin
      count <= remaining + {3'b000, push && room};
    end
  end

  assign first = entries[0];
  assign second = entries[1];

endmodule
