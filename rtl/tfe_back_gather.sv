// Texel gather and lane scheduling
module tfe_back_gather
  import tfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   line_valid,
  input  logic                   line_first,
  input  logic                   line_last,
  input  logic [1:0]             line_number,
  input  probe_t                 line_probe,
  input  logic [127:0]           even_line,
  input  logic [127:0]           odd_line,

  output logic [3:0]             pending_texels,

  output logic [LANES-1:0]       lane_start,
  output logic [LANES-1:0][2:0]  lane_slot,
  output logic [1:0]             lane_format,
  output logic [LANES-1:0][31:0] lane_endpoints,
  output logic [LANES-1:0][1:0]  lane_color_index,
  output logic [LANES-1:0][7:0]  lane_alpha0,
  output logic [LANES-1:0][7:0]  lane_alpha1,
  output logic [LANES-1:0][2:0]  lane_alpha_index,

  output logic                   decode_done,
  output logic [25:0]            decode_fields,

  output logic                   busy
);

  typedef struct packed {
    logic [31:0] endpoints;
    logic [1:0]  color_index;
    logic [7:0]  alpha0;
    logic [7:0]  alpha1;
    logic [2:0]  alpha_index;
  } texel_t;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total + {3'b000, bits[j]};
    end
    return total;
  endfunction

  // The beat count arrives as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_beats;
  assign unused_beats = line_probe.beats;
  /* verilator lint_on UNUSEDSIGNAL */

  // Lines of the fine and coarse level in this beat
  logic [127:0] fine_line;
  logic [127:0] coarse_line;
  logic         format_bc1;
  logic         format_bc2;

  assign fine_line = line_probe.fine_odd ? odd_line : even_line;
  assign coarse_line = line_probe.fine_odd ? even_line : odd_line;
  assign format_bc1 = (line_probe.format == FORMAT_BC1);
  assign format_bc2 = (line_probe.format == FORMAT_BC2);

  // Pick each texel's fields out of its block
  texel_t     extracted [8];
  logic [7:0] arrive;

  for (genvar j = 0; j < 8; j++) begin : g_extract
    logic [127:0] line;
    logic [63:0]  color_block;
    logic [63:0]  alpha_block;
    logic [3:0]   position;
    logic [3:0]   nibble;

    assign line = (j < 4) ? fine_line : coarse_line;
    assign color_block = (format_bc1 && !line_probe.texel[j].half) ? line[63:0] : line[127:64];
    assign alpha_block = line[63:0];
    assign position = {line_probe.texel[j].row, line_probe.texel[j].column};
    assign nibble = alpha_block[4 * position +: 4];

    assign extracted[j].endpoints = color_block[31:0];
    assign extracted[j].color_index = color_block[32 + 2 * position +: 2];
    assign extracted[j].alpha0 = format_bc2 ? {nibble, nibble} : alpha_block[7:0];
    assign extracted[j].alpha1 = alpha_block[15:8];
    assign extracted[j].alpha_index = alpha_block[16 + 3 * position +: 3];

    assign arrive[j] = line_valid && (line_probe.texel[j].beat == line_number);
  end

  // Gather registers
  texel_t      gathered [8];
  logic [7:0]  pending;
  logic [7:0]  pick;
  logic [7:0]  pending_next;
  logic        last_gathered;
  logic        partial;
  logic [1:0]  probe_format;
  logic [25:0] probe_fields;
  logic        finish;

  for (genvar j = 0; j < 8; j++) begin : g_gather
    always_ff @(posedge clk) begin
      if (arrive[j]) begin
        gathered[j] <= extracted[j];
      end
    end
  end

  assign pending_next = (pending & ~pick) | arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 8'd0;
      pending_texels <= 4'd0;
      last_gathered <= 1'b0;
      partial <= 1'b0;
    end else begin
      pending <= pending_next;
      pending_texels <= count_ones(pending_next);
      if (line_valid) begin
        last_gathered <= line_last;
        partial <= !line_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid && line_first) begin
      probe_format <= line_probe.format;
      probe_fields <= {line_probe.last_of_request, line_probe.k, line_probe.number,
                       line_probe.level_weight, line_probe.fy_coarse, line_probe.fx_coarse,
                       line_probe.fy_fine, line_probe.fx_fine};
    end
  end

  // Hand texels to the lanes
  if (LANES >= 8) begin : g_lane_per_texel
    // Wait for the whole probe, which costs no cycle when every texel has its own lane
    assign pick = last_gathered ? pending : 8'd0;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign lane_start[k] = pick[k];
      assign lane_slot[k] = k[2:0];
      assign lane_endpoints[k] = gathered[k].endpoints;
      assign lane_color_index[k] = gathered[k].color_index;
      assign lane_alpha0[k] = gathered[k].alpha0;
      assign lane_alpha1[k] = gathered[k].alpha1;
      assign lane_alpha_index[k] = gathered[k].alpha_index;
    end
  end else begin : g_shared_lanes
    // Lane k takes the waiting texel with k waiting texels below it
    logic [7:0][2:0] rank;

    always_comb begin
      logic [2:0] below;
      below = 3'd0;
      for (int j = 0; j < 8; j++) begin
        rank[j] = below;
        below = below + {2'b00, pending[j]};
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [7:0] select;

      for (genvar j = 0; j < 8; j++) begin : g_select
        assign select[j] = pending[j] && (rank[j] == k[2:0]);
      end

      always_comb begin
        texel_t chosen;
        logic [2:0] slot;
        chosen = '0;
        slot = 3'd0;
        for (int j = 0; j < 8; j++) begin
          if (select[j]) begin
            chosen = gathered[j];
            slot = j[2:0];
          end
        end
        lane_start[k] = (select != 8'd0);
        lane_slot[k] = slot;
        lane_endpoints[k] = chosen.endpoints;
        lane_color_index[k] = chosen.color_index;
        lane_alpha0[k] = chosen.alpha0;
        lane_alpha1[k] = chosen.alpha1;
        lane_alpha_index[k] = chosen.alpha_index;
      end
    end

    always_comb begin
      pick = 8'd0;
      for (int j = 0; j < 8; j++) begin
        if (pending[j] && rank[j] < LANES[2:0]) begin
          pick[j] = 1'b1;
        end
      end
    end
  end

  assign lane_format = probe_format;

  // The probe is done when its last beat is in and no texel of it is left waiting
  assign finish = last_gathered && (pick != 8'd0) && ((pending & ~pick) == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_done <= 1'b0;
    end else begin
      decode_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      decode_fields <= probe_fields;
    end
  end

  assign busy = (pending != 8'd0) || partial || decode_done;

endmodule
