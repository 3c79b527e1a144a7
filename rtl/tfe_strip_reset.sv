// Core reset fan-out
module tfe_strip_reset #(
  parameter int OUTPUTS = 5
) (
  input  logic               clk,
  input  logic               sync_rst_n,
  input  logic               test_mode,
  output logic [OUTPUTS-1:0] rst_n
);

  logic [OUTPUTS-1:0] stage;

  // Release every destination at the same edge
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      stage <= '0;
    end else begin
      stage <= '1;
    end
  end

  // Bypass the stage in test mode so that scan controls the reset
  assign rst_n = test_mode ? {OUTPUTS{sync_rst_n}} : stage;

endmodule
