// Footprint on one axis at both levels
module tfe_addr_footprint (
  input  logic [23:0] position,
  input  logic [4:0]  shift,
  input  logic [4:0]  width,
  input  logic        coarse_step,
  input  logic        wide_unit,
  input  logic        fine_multiple,
  input  logic        coarse_multiple,
  output logic [11:0] fine_texel,
  output logic        fine_past_center,
  output logic [3:0]  fine_weight,
  output logic        fine_cross,
  output logic [11:0] coarse_texel,
  output logic        coarse_past_center,
  output logic [3:0]  coarse_weight,
  output logic        coarse_cross
);

  /* verilator lint_off UNUSEDSIGNAL */
  // Only bits 19 to 4 of the level position are used.
  logic [23:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:4] fine_bits;
  logic [19:4] coarse_bits;

  // Scale to the fine level and wrap at its size
  assign scaled = position >> shift;

  always_comb begin
    for (int bit_index = 4; bit_index < 20; bit_index++) begin
      fine_bits[bit_index] = scaled[bit_index] & (5'(bit_index) < width);
    end
  end

  // Halve again for the coarse level
  assign coarse_bits = coarse_step ? {1'b0, fine_bits[19:5]} : fine_bits;

  // Split into texel and weight
  assign fine_texel = fine_bits[19:8];
  assign fine_past_center = fine_bits[7];
  assign fine_weight = {~fine_bits[7], fine_bits[6:4]};
  assign coarse_texel = coarse_bits[19:8];
  assign coarse_past_center = coarse_bits[7];
  assign coarse_weight = {~coarse_bits[7], coarse_bits[6:4]};

  // Detect a footprint across two lines
  always_comb begin
    if (wide_unit) begin
      fine_cross = fine_multiple & (fine_past_center ? (fine_texel[2:0] == 3'd7) : (fine_texel[2:0] == 3'd0));
      coarse_cross = coarse_multiple & (coarse_past_center ? (coarse_texel[2:0] == 3'd7) : (coarse_texel[2:0] == 3'd0));
    end else begin
      fine_cross = fine_multiple & (fine_past_center ? (fine_texel[1:0] == 2'd3) : (fine_texel[1:0] == 2'd0));
      coarse_cross = coarse_multiple & (coarse_past_center ? (coarse_texel[1:0] == 2'd3) : (coarse_texel[1:0] == 2'd0));
    end
  end

endmodule
