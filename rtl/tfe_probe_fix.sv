// Step size in fixed point
module tfe_probe_fix (
  input  logic [10:0] derivative,
  output logic [19:0] magnitude
);

  logic [3:0]  exponent;
  /* verilator lint_off UNUSEDSIGNAL */
  // The three lowest bits fall below the 8 fraction bits.
  logic [22:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign exponent = derivative[10:7];

  // Scale the mantissa with its hidden one
  assign scaled = {15'd0, 1'b1, derivative[6:0]} << exponent;
  assign magnitude = (exponent == 4'd0) ? 20'd0 : scaled[22:3];

endmodule
