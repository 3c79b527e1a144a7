// Texture fetch engine top level
module tfe
  import tfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [127:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [127:0] req1_data,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [127:0] req2_data,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [127:0] req3_data,

  output logic         tex0_valid,
  input  logic         tex0_ready,
  output logic [287:0] tex0_data,
  output logic         tex1_valid,
  input  logic         tex1_ready,
  output logic [287:0] tex1_data,
  output logic         tex2_valid,
  input  logic         tex2_ready,
  output logic [287:0] tex2_data,
  output logic         tex3_valid,
  input  logic         tex3_ready,
  output logic [287:0] tex3_data,

  output logic         l2_miss_valid,
  input  logic         l2_miss_ready,
  output logic [27:0]  l2_miss_addr,
  output logic [7:0]   l2_miss_id,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [7:0]   l2_fill_id,
  input  logic [127:0] l2_fill_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Reset synchronizers
  logic core_sync_rst_n;
  logic reg_sync_rst_n;
  logic [4:0] core_rst_n;

  tfe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  tfe_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_sync_rst_n)
  );

  tfe_strip_reset u_core_reset (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  // Strip side of the pipes, indexed by pipe number
  logic [3:0]                miss_valid;
  logic [3:0][LINE_BITS-1:0] miss_addr;
  logic [3:0]                miss_credit;
  logic [3:0]                fill_valid;
  logic [127:0]              north_fill_data;
  logic [127:0]              south_fill_data;
  logic [3:0]                fill_credit;
  logic [3:0]                mbist_hold;
  logic [3:0]                mbist_start;
  logic [3:0]                mbist_idle;
  logic [3:0]                mbist_done;
  logic [3:0][5:0]           mbist_fail;
  logic [3:0]                event_probe;
  logic [3:0]                event_miss;
  logic [3:0]                event_stall;

  tfe_strip u_strip (
    .clk             (clk),
    .rst_n           (core_rst_n[4]),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_sync_rst_n),
    .l2_miss_valid   (l2_miss_valid),
    .l2_miss_ready   (l2_miss_ready),
    .l2_miss_addr    (l2_miss_addr),
    .l2_miss_id      (l2_miss_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .north_fill_data (north_fill_data),
    .south_fill_data (south_fill_data),
    .fill_credit     (fill_credit),
    .mbist_hold      (mbist_hold),
    .mbist_start     (mbist_start),
    .mbist_idle      (mbist_idle),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .event_probe     (event_probe),
    .event_miss      (event_miss),
    .event_stall     (event_stall),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  // Links between each inner pipe's far side and its outer pipe
  logic                 north_far_fill_valid;
  logic [127:0]         north_far_fill_data;
  logic                 north_far_miss_credit;
  logic                 north_outer_miss_valid;
  logic [LINE_BITS-1:0] north_outer_miss_addr;
  logic                 north_outer_fill_credit;
  logic                 south_far_fill_valid;
  logic [127:0]         south_far_fill_data;
  logic                 south_far_miss_credit;
  logic                 south_outer_miss_valid;
  logic [LINE_BITS-1:0] south_outer_miss_addr;
  logic                 south_outer_fill_credit;

  // The outer pipes' relay and far outputs face the die edge and stay open
  /* verilator lint_off PINCONNECTEMPTY */

  // Pipe 0, north outer
  tfe_pipe u_pipe0 (
    .clk               (clk),
    .rst_n             (core_rst_n[0]),
    .req_valid         (req0_valid),
    .req_ready         (req0_ready),
    .req_data          (req0_data),
    .tex_valid         (tex0_valid),
    .tex_ready         (tex0_ready),
    .tex_data          (tex0_data),
    .fill_valid        (north_far_fill_valid),
    .fill_data         (north_far_fill_data),
    .fill_credit       (north_outer_fill_credit),
    .miss_valid        (north_outer_miss_valid),
    .miss_addr         (north_outer_miss_addr),
    .miss_credit       (north_far_miss_credit),
    .relay_fill_valid  (1'b0),
    .relay_miss_valid  (),
    .relay_miss_addr   (),
    .relay_fill_credit (),
    .relay_miss_credit (1'b0),
    .far_fill_valid    (),
    .far_fill_data     (),
    .far_miss_credit   (),
    .far_miss_valid    (1'b0),
    .far_miss_addr     ('0),
    .far_fill_credit   (1'b0),
    .mbist_hold        (mbist_hold[0]),
    .mbist_idle        (mbist_idle[0]),
    .mbist_start       (mbist_start[0]),
    .mbist_done        (mbist_done[0]),
    .mbist_fail        (mbist_fail[0]),
    .event_probe       (event_probe[0]),
    .event_miss        (event_miss[0]),
    .event_stall       (event_stall[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  // Pipe 1, north inner
  tfe_pipe u_pipe1 (
    .clk               (clk),
    .rst_n             (core_rst_n[1]),
    .req_valid         (req1_valid),
    .req_ready         (req1_ready),
    .req_data          (req1_data),
    .tex_valid         (tex1_valid),
    .tex_ready         (tex1_ready),
    .tex_data          (tex1_data),
    .fill_valid        (fill_valid[1]),
    .fill_data         (north_fill_data),
    .fill_credit       (fill_credit[1]),
    .miss_valid        (miss_valid[1]),
    .miss_addr         (miss_addr[1]),
    .miss_credit       (miss_credit[1]),
    .relay_fill_valid  (fill_valid[0]),
    .relay_miss_valid  (miss_valid[0]),
    .relay_miss_addr   (miss_addr[0]),
    .relay_fill_credit (fill_credit[0]),
    .relay_miss_credit (miss_credit[0]),
    .far_fill_valid    (north_far_fill_valid),
    .far_fill_data     (north_far_fill_data),
    .far_miss_credit   (north_far_miss_credit),
    .far_miss_valid    (north_outer_miss_valid),
    .far_miss_addr     (north_outer_miss_addr),
    .far_fill_credit   (north_outer_fill_credit),
    .mbist_hold        (mbist_hold[1]),
    .mbist_idle        (mbist_idle[1]),
    .mbist_start       (mbist_start[1]),
    .mbist_done        (mbist_done[1]),
    .mbist_fail        (mbist_fail[1]),
    .event_probe       (event_probe[1]),
    .event_miss        (event_miss[1]),
    .event_stall       (event_stall[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  // Pipe 2, south inner
  tfe_pipe u_pipe2 (
    .clk               (clk),
    .rst_n             (core_rst_n[2]),
    .req_valid         (req2_valid),
    .req_ready         (req2_ready),
    .req_data          (req2_data),
    .tex_valid         (tex2_valid),
    .tex_ready         (tex2_ready),
    .tex_data          (tex2_data),
    .fill_valid        (fill_valid[2]),
    .fill_data         (south_fill_data),
    .fill_credit       (fill_credit[2]),
    .miss_valid        (miss_valid[2]),
    .miss_addr         (miss_addr[2]),
    .miss_credit       (miss_credit[2]),
    .relay_fill_valid  (fill_valid[3]),
    .relay_miss_valid  (miss_valid[3]),
    .relay_miss_addr   (miss_addr[3]),
    .relay_fill_credit (fill_credit[3]),
    .relay_miss_credit (miss_credit[3]),
    .far_fill_valid    (south_far_fill_valid),
    .far_fill_data     (south_far_fill_data),
    .far_miss_credit   (south_far_miss_credit),
    .far_miss_valid    (south_outer_miss_valid),
    .far_miss_addr     (south_outer_miss_addr),
    .far_fill_credit   (south_outer_fill_credit),
    .mbist_hold        (mbist_hold[2]),
    .mbist_idle        (mbist_idle[2]),
    .mbist_start       (mbist_start[2]),
    .mbist_done        (mbist_done[2]),
    .mbist_fail        (mbist_fail[2]),
    .event_probe       (event_probe[2]),
    .event_miss        (event_miss[2]),
    .event_stall       (event_stall[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  // Pipe 3, south outer
  tfe_pipe u_pipe3 (
    .clk               (clk),
    .rst_n             (core_rst_n[3]),
    .req_valid         (req3_valid),
    .req_ready         (req3_ready),
    .req_data          (req3_data),
    .tex_valid         (tex3_valid),
    .tex_ready         (tex3_ready),
    .tex_data          (tex3_data),
    .fill_valid        (south_far_fill_valid),
    .fill_data         (south_far_fill_data),
    .fill_credit       (south_outer_fill_credit),
    .miss_valid        (south_outer_miss_valid),
    .miss_addr         (south_outer_miss_addr),
    .miss_credit       (south_far_miss_credit),
    .relay_fill_valid  (1'b0),
    .relay_miss_valid  (),
    .relay_miss_addr   (),
    .relay_fill_credit (),
    .relay_miss_credit (1'b0),
    .far_fill_valid    (),
    .far_fill_data     (),
    .far_miss_credit   (),
    .far_miss_valid    (1'b0),
    .far_miss_addr     ('0),
    .far_fill_credit   (1'b0),
    .mbist_hold        (mbist_hold[3]),
    .mbist_idle        (mbist_idle[3]),
    .mbist_start       (mbist_start[3]),
    .mbist_done        (mbist_done[3]),
    .mbist_fail        (mbist_fail[3]),
    .event_probe       (event_probe[3]),
    .event_miss        (event_miss[3]),
    .event_stall       (event_stall[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
