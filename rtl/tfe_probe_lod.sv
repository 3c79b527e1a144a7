// Level of detail and anisotropy
module tfe_probe_lod (
  input  logic [10:0] major_size,
  input  logic [10:0] minor_size,
  input  logic [3:0]  top,
  output logic [1:0]  k,
  output logic [3:0]  fine,
  output logic [3:0]  coarse,
  output logic [3:0]  level_weight
);

  logic [10:0] ratio;
  logic [4:0]  ratio_steps;
  logic [4:0]  level;
  logic [3:0]  lod_level;
  logic [3:0]  lod_weight;

  // Round the log2 ratio up to whole octaves
  assign ratio = major_size - minor_size;
  assign ratio_steps = {1'b0, ratio[10:7]} + {4'd0, ratio[6:0] != 7'd0};

  // Pick the probe count
  always_comb begin
    if (major_size[10:7] == 4'd0) begin
      k = 2'd0;
    end else if (minor_size[10:7] == 4'd0) begin
      k = 2'd3;
    end else if (ratio_steps >= 5'd3) begin
      k = 2'd3;
    end else begin
      k = ratio_steps[1:0];
    end
  end

  // Subtract the probe octaves and clamp at level 0
  assign level = {1'b0, major_size[10:7]} - 5'd4 - {3'd0, k};
  assign lod_level = level[4] ? 4'd0 : level[3:0];
  assign lod_weight = level[4] ? 4'd0 : major_size[6:3];

  // Clamp at the top level
  always_comb begin
    if (lod_level < top) begin
      fine = lod_level;
      coarse = lod_level + 4'd1;
      level_weight = lod_weight;
    end else begin
      fine = top;
      coarse = top;
      level_weight = 4'd0;
    end
  end

endmodule
