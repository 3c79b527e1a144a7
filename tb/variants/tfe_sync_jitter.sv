// Synchronizer with a random first stage
module tfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] held;
  longint unsigned  state;

  // Seed each instance from +seed and its own name
  initial begin
    int unsigned seed;
    string name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    name = $sformatf("%m");
    state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hd1b54a32d192ed03);
    foreach (name[i]) state = (state ^ longint'(name[i])) * 64'h100000001b3;
    if (state == 0) state = 1;
  end

  function automatic bit coin();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 1'((state * 64'h2545f4914f6cdd1d) >> 63);
  endfunction

  // A bit that changes reaches the first stage one edge late on a coin toss,
  // as a metastable first stage that resolves to the old value would. Each
  // bit tosses on its own, so bits that change together can come out one
  // cycle apart.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      held <= '0;
      sync_out <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (async_in[i] != stage1[i] && !held[i] && coin()) begin
          held[i] <= 1'b1;
        end else begin
          stage1[i] <= async_in[i];
          held[i] <= 1'b0;
        end
      end
      sync_out <= stage1;
    end
  end

endmodule
