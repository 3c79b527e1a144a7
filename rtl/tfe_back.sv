// Back end of the texture pipe
module tfe_back
  import tfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ahead_valid,
  input  logic             ahead_even_valid,
  input  logic [7:0]       ahead_even_index,
  input  logic             ahead_odd_valid,
  input  logic [7:0]       ahead_odd_index,
  input  logic [1:0]       ahead_even_banks,
  input  logic [1:0]       ahead_odd_banks,

  input  logic             push_valid,
  input  beat_t            push_beat,
  input  logic             push_even_hit,
  input  logic             push_odd_hit,
  input  logic [1:0]       push_even_banks,
  input  logic [1:0]       push_odd_banks,
  output logic             queue_ready,

  input  logic             fill_valid,
  input  logic [127:0]     fill_data,
  output logic [1:0]       fills_taken,

  output logic             tex_valid,
  input  logic             tex_ready,
  output logic [287:0]     tex_data,

  input  logic             bist_clk,
  input  logic             bist_mode,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic [63:0]      bist_write_data,
  output logic [3:0][63:0] bist_read_data,

  output logic             idle,
  output logic             event_probe,
  output logic             event_stall
);

  // Probes between the issue register and the texel port
  localparam int TEXEL_QUEUE_DEPTH = 7;

  logic         line_valid;
  logic         line_first;
  logic         line_last;
  logic [1:0]   line_number;
  probe_t       line_probe;
  logic [127:0] even_line;
  logic [127:0] odd_line;
  logic [3:0]   pending_texels;
  logic         data_busy;

  tfe_data_stage #(
    .CREDITS (TEXEL_QUEUE_DEPTH)
  ) u_data_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahead_valid      (ahead_valid),
    .ahead_even_valid (ahead_even_valid),
    .ahead_even_index (ahead_even_index),
    .ahead_odd_valid  (ahead_odd_valid),
    .ahead_odd_index  (ahead_odd_index),
    .ahead_even_banks (ahead_even_banks),
    .ahead_odd_banks  (ahead_odd_banks),
    .push_valid       (push_valid),
    .push_beat        (push_beat),
    .push_even_hit    (push_even_hit),
    .push_odd_hit     (push_odd_hit),
    .push_even_banks  (push_even_banks),
    .push_odd_banks   (push_odd_banks),
    .queue_ready      (queue_ready),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fills_taken      (fills_taken),
    .probe_left       (event_probe),
    .pending_texels   (pending_texels),
    .line_valid       (line_valid),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_number      (line_number),
    .line_probe       (line_probe),
    .even_line        (even_line),
    .odd_line         (odd_line),
    .bist_clk         (bist_clk),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data),
    .bist_read_data   (bist_read_data),
    .busy             (data_busy),
    .event_stall      (event_stall)
  );

  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0][2:0]  lane_slot;
  logic [1:0]             lane_format;
  logic [LANES-1:0][31:0] lane_endpoints;
  logic [LANES-1:0][1:0]  lane_color_index;
  logic [LANES-1:0][7:0]  lane_alpha0;
  logic [LANES-1:0][7:0]  lane_alpha1;
  logic [LANES-1:0][2:0]  lane_alpha_index;
  logic                   decode_done;
  logic [25:0]            decode_fields;
  logic                   gather_busy;

  tfe_back_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_valid       (line_valid),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_number      (line_number),
    .line_probe       (line_probe),
    .even_line        (even_line),
    .odd_line         (odd_line),
    .pending_texels   (pending_texels),
    .lane_start       (lane_start),
    .lane_slot        (lane_slot),
    .lane_format      (lane_format),
    .lane_endpoints   (lane_endpoints),
    .lane_color_index (lane_color_index),
    .lane_alpha0      (lane_alpha0),
    .lane_alpha1      (lane_alpha1),
    .lane_alpha_index (lane_alpha_index),
    .decode_done      (decode_done),
    .decode_fields    (decode_fields),
    .busy             (gather_busy)
  );

  // Decode lanes
  logic [LANES-1:0]       texel_valid;
  logic [LANES-1:0][2:0]  texel_slot;
  logic [LANES-1:0][31:0] texel;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    tfe_decode_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (lane_start[k]),
      .slot        (lane_slot[k]),
      .format      (lane_format),
      .endpoints   (lane_endpoints[k]),
      .color_index (lane_color_index[k]),
      .alpha0      (lane_alpha0[k]),
      .alpha1      (lane_alpha1[k]),
      .alpha_index (lane_alpha_index[k]),
      .texel_valid (texel_valid[k]),
      .texel_slot  (texel_slot[k]),
      .texel       (texel[k])
    );
  end

  logic texel_busy;

  tfe_texel_out #(
    .DEPTH (TEXEL_QUEUE_DEPTH)
  ) u_texel_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_valid    (texel_valid),
    .lane_slot     (texel_slot),
    .lane_texel    (texel),
    .decode_done   (decode_done),
    .decode_fields (decode_fields),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .busy          (texel_busy)
  );

  assign event_probe = tex_valid && tex_ready;
  assign idle = !data_busy && !gather_busy && (texel_valid == '0) && !texel_busy;

endmodule
