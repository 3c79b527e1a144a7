// Top strip logic
module tfe_strip
  import tfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,

  output logic                      l2_miss_valid,
  input  logic                      l2_miss_ready,
  output logic [LINE_BITS-1:0]      l2_miss_addr,
  output logic [7:0]                l2_miss_id,
  input  logic                      l2_fill_valid,
  output logic                      l2_fill_ready,
  input  logic [7:0]                l2_fill_id,
  input  logic [127:0]              l2_fill_data,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  input  logic [3:0]                miss_valid,
  input  logic [3:0][LINE_BITS-1:0] miss_addr,
  output logic [3:0]                miss_credit,
  output logic [3:0]                fill_valid,
  output logic [127:0]              north_fill_data,
  output logic [127:0]              south_fill_data,
  input  logic [3:0]                fill_credit,

  output logic [3:0]                mbist_hold,
  output logic [3:0]                mbist_start,
  input  logic [3:0]                mbist_idle,
  input  logic [3:0]                mbist_done,
  input  logic [3:0][5:0]           mbist_fail,

  input  logic [3:0]                event_probe,
  input  logic [3:0]                event_miss,
  input  logic [3:0]                event_stall,

  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  // Miss queues
  logic [3:0]                head_valid;
  logic [3:0][LINE_BITS-1:0] head_line;
  logic [3:0]                miss_pop;

  for (genvar p = 0; p < 4; p++) begin : g_miss_queue
    tfe_miss_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .miss_valid  (miss_valid[p]),
      .miss_addr   (miss_addr[p]),
      .miss_credit (miss_credit[p]),
      .head_valid  (head_valid[p]),
      .head_line   (head_line[p]),
      .pop         (miss_pop[p])
    );
  end

  // Arbiter
  logic                 next_slot_valid;
  logic [7:0]           next_slot;
  logic [3:0]           deliver;
  logic                 commit_valid;
  logic                 commit_merge;
  logic [1:0]           commit_pipe;
  logic [7:0]           commit_slot;
  logic [LINE_BITS-1:0] commit_line;
  logic                 arrival_valid;
  logic                 l2_sent;
  logic                 lookup_valid;
  logic [1:0]           lookup_pipe;
  logic [LINE_BITS-1:0] lookup_line;
  logic                 drained;

  tfe_miss_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .pop          (miss_pop),
    .slot_ready   (next_slot_valid),
    .delivered    (deliver),
    .merged       (commit_valid && commit_merge),
    .released     (arrival_valid),
    .l2_sent      (l2_sent),
    .lookup_valid (lookup_valid),
    .lookup_pipe  (lookup_pipe),
    .lookup_line  (lookup_line),
    .drained      (drained)
  );

  // Miss table
  logic [7:0] fill_slot;
  logic       fill_received;
  logic       fill_outstanding;

  tfe_miss_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_pipe   (lookup_pipe),
    .lookup_line   (lookup_line),
    .release_valid (fill_received),
    .release_slot  (fill_slot),
    .release_found (fill_outstanding),
    .next_slot     (next_slot),
    .commit_valid  (commit_valid),
    .commit_merge  (commit_merge),
    .commit_pipe   (commit_pipe),
    .commit_slot   (commit_slot),
    .commit_line   (commit_line)
  );

  // L2 miss register
  tfe_strip_miss_out u_miss_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (commit_valid && !commit_merge),
    .push_line     (commit_line),
    .push_slot     (commit_slot),
    .l2_miss_valid (l2_miss_valid),
    .l2_miss_ready (l2_miss_ready),
    .l2_miss_addr  (l2_miss_addr),
    .l2_miss_id    (l2_miss_id),
    .sent          (l2_sent)
  );

  // Slot state
  logic [1:0]      delivered_valid;
  logic [1:0][7:0] delivered_slot;
  logic [3:0][1:0] holds;
  logic [1:0]      queued;
  logic [3:0]      order_valid;
  logic [3:0][7:0] order_slot;
  logic [3:0]      order_outstanding;
  logic            any_live;

  tfe_slot_state u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .commit_valid     (commit_valid),
    .commit_merge     (commit_merge),
    .arrival_valid    (arrival_valid),
    .arrival_slot     (fill_slot),
    .delivered_valid  (delivered_valid),
    .delivered_slot   (delivered_slot),
    .queued           (queued),
    .head_slot        (order_slot),
    .head_outstanding (order_outstanding),
    .next_slot        (next_slot),
    .next_slot_valid  (next_slot_valid),
    .any_live         (any_live)
  );

  // Order queues
  for (genvar p = 0; p < 4; p++) begin : g_order_queue
    tfe_order_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (commit_valid && commit_pipe == 2'(p)),
      .push_slot  (commit_slot),
      .pop        (deliver[p]),
      .head_valid (order_valid[p]),
      .head_slot  (order_slot[p]),
      .check_slot (delivered_slot),
      .holds      (holds[p])
    );
  end

  assign queued = holds[0] | holds[1] | holds[2] | holds[3];

  // Fill delivery and buffer
  logic         fill_error;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         read_capture;
  logic [127:0] read_data;
  logic         bist_busy;
  logic         buffer_start;
  logic         buffer_done;
  logic [3:0]   buffer_fail;

  tfe_fill_deliver u_deliver (
    .clk              (clk),
    .rst_n            (rst_n),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .fill_slot        (fill_slot),
    .fill_received    (fill_received),
    .fill_outstanding (fill_outstanding),
    .arrival_valid    (arrival_valid),
    .delivered_valid  (delivered_valid),
    .delivered_slot   (delivered_slot),
    .fill_error       (fill_error),
    .head_valid       (order_valid),
    .head_slot        (order_slot),
    .head_outstanding (order_outstanding),
    .deliver          (deliver),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_capture     (read_capture),
    .read_data        (read_data),
    .bist_busy        (bist_busy),
    .fill_credit      (fill_credit),
    .fill_valid       (fill_valid),
    .north_data       (north_fill_data),
    .south_data       (south_fill_data)
  );

  tfe_fill_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_capture  (read_capture),
    .read_data     (read_data),
    .bist_start    (buffer_start),
    .bist_busy     (bist_busy),
    .bist_done     (buffer_done),
    .bist_fail     (buffer_fail)
  );

  // MBIST control
  logic        mbist_request;
  logic        mbist_taken;
  logic        mbist_running;
  logic        mbist_finished;
  logic [27:0] mbist_result;

  tfe_mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (mbist_request),
    .taken        (mbist_taken),
    .running      (mbist_running),
    .done         (mbist_finished),
    .fail         (mbist_result),
    .strip_quiet  (drained && !any_live && (head_valid == 4'b0000)),
    .pipe_idle    (mbist_idle),
    .pipe_done    (mbist_done),
    .pipe_fail    (mbist_fail),
    .pipe_hold    (mbist_hold),
    .pipe_start   (mbist_start),
    .buffer_start (buffer_start),
    .buffer_done  (buffer_done),
    .buffer_fail  (buffer_fail)
  );

  // Counters
  logic [11:0][31:0] counter_copy;
  logic              copy_valid;

  tfe_counter_copy u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .event_probe (event_probe),
    .event_miss  (event_miss),
    .event_stall (event_stall),
    .copy        (counter_copy),
    .copy_valid  (copy_valid)
  );

  // Flag the core reset for the register clock from a register
  logic core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Register block
  tfe_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_in_reset (core_in_reset),
    .fill_error    (fill_error),
    .mbist_taken   (mbist_taken),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_finished),
    .mbist_fail    (mbist_result),
    .mbist_request (mbist_request),
    .copy_valid    (copy_valid),
    .counter_copy  (counter_copy)
  );

  // Leave the scan chains open for the flow to stitch
  logic [7:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
