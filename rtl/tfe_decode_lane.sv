// Block decode lane for one texel
module tfe_decode_lane
  import tfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  slot,
  input  logic [1:0]  format,
  input  logic [31:0] endpoints,
  input  logic [1:0]  color_index,
  input  logic [7:0]  alpha0,
  input  logic [7:0]  alpha1,
  input  logic [2:0]  alpha_index,

  output logic        texel_valid,
  output logic [2:0]  texel_slot,
  output logic [31:0] texel
);

  localparam logic [1:0] ALPHA_PASS = 2'd0;
  localparam logic [1:0] ALPHA_FIFTHS = 2'd1;
  localparam logic [1:0] ALPHA_SEVENTHS = 2'd2;

  // Truncating divisions, exact over the numerators that reach them
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] divide_by_3(input logic [9:0] value);
    logic [19:0] product;
    product = {10'd0, value} * 20'd683;
    return product[18:11];
  endfunction

  function automatic logic [7:0] divide_by_5(input logic [10:0] value);
    logic [21:0] product;
    product = {11'd0, value} * 22'd1639;
    return product[20:13];
  endfunction

  function automatic logic [7:0] divide_by_7(input logic [10:0] value);
    logic [22:0] product;
    product = {12'd0, value} * 23'd2341;
    return product[21:14];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Expand the endpoints to eight bits a channel
  logic [15:0]     color0;
  logic [15:0]     color1;
  logic [2:0][7:0] point0;
  logic [2:0][7:0] point1;
  logic            four_colors;
  logic            transparent;

  assign color0 = endpoints[15:0];
  assign color1 = endpoints[31:16];
  assign point0[0] = {color0[15:11], color0[15:13]};
  assign point0[1] = {color0[10:5], color0[10:9]};
  assign point0[2] = {color0[4:0], color0[4:2]};
  assign point1[0] = {color1[15:11], color1[15:13]};
  assign point1[1] = {color1[10:5], color1[10:9]};
  assign point1[2] = {color1[4:0], color1[4:2]};
  assign four_colors = (format != FORMAT_BC1) || (color0 > color1);
  assign transparent = !four_colors && (color_index == 2'd3);

  // Color numerators or final values
  logic [2:0][9:0] color_value;
  logic            color_thirds;

  assign color_thirds = four_colors && color_index[1];

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [8:0] sum;

    assign sum = {1'b0, point0[c]} + {1'b0, point1[c]};

    always_comb begin
      case (color_index)
        2'd0: color_value[c] = {2'b00, point0[c]};
        2'd1: color_value[c] = {2'b00, point1[c]};
        2'd2: color_value[c] = four_colors ? {1'b0, sum} + {2'b00, point0[c]} : {2'b00, sum[8:1]};
        default: color_value[c] = four_colors ? {1'b0, sum} + {2'b00, point1[c]} : 10'd0;
      endcase
    end
  end

  // Alpha numerator or final value
  logic        format_bc3;
  logic        alpha_wide;
  logic [2:0]  weight0;
  logic [2:0]  weight1;
  logic [10:0] alpha_value;
  logic [1:0]  alpha_operation;

  assign format_bc3 = format[1];
  assign alpha_wide = (alpha0 > alpha1);
  assign weight0 = alpha_wide ? 3'd0 - alpha_index : 3'd6 - alpha_index;
  assign weight1 = alpha_index - 3'd1;

  always_comb begin
    alpha_value = 11'd255;
    alpha_operation = ALPHA_PASS;
    if (format == FORMAT_BC1) begin
      alpha_value = transparent ? 11'd0 : 11'd255;
    end else if (!format_bc3) begin
      alpha_value = {3'b000, alpha0};
    end else if (alpha_index == 3'd0) begin
      alpha_value = {3'b000, alpha0};
    end else if (alpha_index == 3'd1) begin
      alpha_value = {3'b000, alpha1};
    end else if (alpha_wide) begin
      alpha_value = weight0 * alpha0 + weight1 * alpha1;
      alpha_operation = ALPHA_SEVENTHS;
    end else if (alpha_index == 3'd6) begin
      alpha_value = 11'd0;
    end else if (alpha_index != 3'd7) begin
      alpha_value = weight0 * alpha0 + weight1 * alpha1;
      alpha_operation = ALPHA_FIFTHS;
    end
  end

  // Lane register
  logic [2:0][9:0] held_color;
  logic            held_thirds;
  logic [10:0]     held_alpha;
  logic [1:0]      held_operation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      texel_valid <= 1'b0;
    end else begin
      texel_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      texel_slot <= slot;
      held_color <= color_value;
      held_thirds <= color_thirds;
      held_alpha <= alpha_value;
      held_operation <= alpha_operation;
    end
  end

  // Finish the divisions
  for (genvar c = 0; c < 3; c++) begin : g_finish
    assign texel[8 * c +: 8] = held_thirds ? divide_by_3(held_color[c]) : held_color[c][7:0];
  end

  always_comb begin
    case (held_operation)
      ALPHA_FIFTHS: texel[31:24] = divide_by_5(held_alpha);
      ALPHA_SEVENTHS: texel[31:24] = divide_by_7(held_alpha);
      default: texel[31:24] = held_alpha[7:0];
    endcase
  end

endmodule
