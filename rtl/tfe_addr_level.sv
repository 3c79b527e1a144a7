// Texels and lines of one level
module tfe_addr_level
  import tfe_pkg::*;
(
  input  logic              bc1,
  input  logic [11:0]       x_texel,
  input  logic              x_past_center,
  input  logic              x_cross,
  input  logic [11:0]       y_texel,
  input  logic              y_past_center,
  input  logic              y_cross,
  input  logic [3:0]        width_log,
  input  logic [3:0]        height_log,
  input  logic [3:0]        column_log,
  output logic [1:0][9:0]   unit,
  output logic [1:0][19:0]  row_start,
  output logic [1:0][3:0]   index_row,
  output texel_sel_t [3:0]  texel
);

  logic [11:0]      width_mask;
  logic [11:0]      height_mask;
  logic [1:0][11:0] column;
  logic [1:0][11:0] row;

  // Build the wrap masks
  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      width_mask[bit_index] = 4'(bit_index) < width_log;
      height_mask[bit_index] = 4'(bit_index) < height_log;
    end
  end

  // Pick the two columns and rows of the footprint
  assign column[0] = x_past_center ? x_texel : (x_texel - 12'd1) & width_mask;
  assign column[1] = x_past_center ? (x_texel + 12'd1) & width_mask : x_texel;
  assign row[0] = y_past_center ? y_texel : (y_texel - 12'd1) & height_mask;
  assign row[1] = y_past_center ? (y_texel + 12'd1) & height_mask : y_texel;

  // Locate their lines
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      unit[side] = bc1 ? {1'b0, column[side][11:3]} : column[side][11:2];
      row_start[side] = {10'd0, row[side][11:2]} << column_log;
      index_row[side] = row[side][5:2];
    end
  end

  // Place each texel in its beat, bank and block
  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      texel[corner].beat[1] = (corner >= 2) & y_cross & x_cross;
      texel[corner].beat[0] = ((corner % 2 == 1) & x_cross) | ((corner >= 2) & y_cross & ~x_cross);
      texel[corner].half = bc1 & column[corner % 2][2];
      texel[corner].row = row[corner / 2][1:0];
      texel[corner].column = column[corner % 2][1:0];
    end
  end

endmodule
