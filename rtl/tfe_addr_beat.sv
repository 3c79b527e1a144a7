// Line of one beat in one cache
module tfe_addr_beat (
  input  logic [1:0]       number,
  input  logic [27:0]      level_base,
  input  logic [1:0][9:0]  unit,
  input  logic [1:0][19:0] row_start,
  input  logic [1:0][3:0]  index_row,
  input  logic             cross_x,
  input  logic             cross_y,
  output logic             valid,
  output logic [27:0]      line,
  output logic [7:0]       index
);

  logic       column_select;
  logic       row_select;
  logic [9:0] column_unit;

  // Walk the lines in first-touch order
  assign column_select = cross_x & number[0];
  assign row_select = cross_y & (cross_x ? number[1] : number[0]);
  assign valid = (number == 2'd0)
               | ((number == 2'd1) & (cross_x | cross_y))
               | (cross_x & cross_y);

  // Form the line address and cache index
  assign column_unit = unit[column_select];
  assign line = level_base + {8'd0, row_start[row_select] | {10'd0, column_unit}};
  assign index = {index_row[row_select], column_unit[3:0]};

endmodule
