// MBIST bench of the flat netlist
`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_MBIST_CTRL = 16'h0010;
  localparam logic [15:0] ADDRESS_MBIST_FAIL = 16'h0014;
  localparam int unsigned ACK_TIMEOUT = 400;
  localparam int unsigned RUN_TIMEOUT = 20000;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [3:0]  req_ready;
  logic [3:0]  tex_valid;
  logic        l2_miss_valid;
  logic        l2_fill_ready;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Core at 150 MHz, register port at 50 MHz
  always #3.333 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  tfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .req0_valid    (1'b0),
    .req0_ready    (req_ready[0]),
    .req0_data     ('0),
    .req1_valid    (1'b0),
    .req1_ready    (req_ready[1]),
    .req1_data     ('0),
    .req2_valid    (1'b0),
    .req2_ready    (req_ready[2]),
    .req2_data     ('0),
    .req3_valid    (1'b0),
    .req3_ready    (req_ready[3]),
    .req3_data     ('0),
    .tex0_valid    (tex_valid[0]),
    .tex0_ready    (1'b1),
    .tex0_data     (),
    .tex1_valid    (tex_valid[1]),
    .tex1_ready    (1'b1),
    .tex1_data     (),
    .tex2_valid    (tex_valid[2]),
    .tex2_ready    (1'b1),
    .tex2_data     (),
    .tex3_valid    (tex_valid[3]),
    .tex3_ready    (1'b1),
    .tex3_data     (),
    .l2_miss_valid (l2_miss_valid),
    .l2_miss_ready (1'b1),
    .l2_miss_addr  (),
    .l2_miss_id    (),
    .l2_fill_valid (1'b0),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    ('0),
    .l2_fill_data  ('0),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // One four-phase access, driven on the falling edge of reg_clk
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int unsigned waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) $fatal(1, "mbist: no reg_ack for 0x%04h", address);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) $fatal(1, "mbist: reg_ack stays high after 0x%04h", address);
  endtask

  // Count core cycles for the run's length
  longint cycle = 0;
  always @(posedge clk) cycle++;

  logic [31:0] expected;
  logic [31:0] value;
  logic [31:0] control;
  longint      started;
  bit          seen_running;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expected)) $fatal(1, "mbist: +expect_fail=HEX is missing");

    // Reset both domains from X and wait for the tag clear
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    do @(negedge clk); while (req_ready !== 4'b1111 && cycle < 2000);
    $display("mbist: req_ready %b at cycle %0d", req_ready, cycle);
    if (req_ready !== 4'b1111) $fatal(1, "mbist: the tag clear did not end");

    access(0, ADDRESS_ID, '0, value);
    $display("mbist: ID 0x%08h", value);
    if (value !== 32'h54464531) $error("mbist: ID reads 0x%08h", value);

    // Request a run and poll until done
    access(1, ADDRESS_MBIST_CTRL, 32'h1, value);
    started = cycle;
    $display("mbist: run requested at cycle %0d", cycle);
    seen_running = 0;
    do begin
      repeat (50) @(negedge reg_clk);
      access(0, ADDRESS_MBIST_CTRL, '0, control);
      if (control[1] === 1'b1 && !seen_running) $display("mbist: running at cycle %0d", cycle);
      seen_running |= (control[1] === 1'b1);
    end while (control[2] !== 1'b1 && cycle - started < RUN_TIMEOUT);
    if (control[2] !== 1'b1) $fatal(1, "mbist: no done after %0d cycles (MBIST_CTRL 0x%08h)", cycle - started, control);
    $display("mbist: done after %0d core cycles, MBIST_CTRL 0x%08h", cycle - started, control);
    if (!seen_running) $error("mbist: running was never read");

    // Read and judge the fail bits
    access(0, ADDRESS_MBIST_FAIL, '0, value);
    $display("mbist: MBIST_FAIL 0x%08h, expected 0x%08h", value, expected);
    if (value !== expected) $error("mbist: MBIST_FAIL 0x%08h differs from 0x%08h", value, expected);

    // See the pipes take requests again
    repeat (20) @(negedge clk);
    if (req_ready !== 4'b1111) $error("mbist: req_ready %b after the run", req_ready);
    $display("mbist: finished at cycle %0d", cycle);
    $finish;
  end

  // Stop a hung run
  initial begin
    #400us;
    $fatal(1, "mbist: watchdog expired");
  end

endmodule
