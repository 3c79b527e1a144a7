// Four-state reset benches
`timescale 1ns/1ps

package reset_xcheck_pkg;

  // One probe of a BC1 texture of 64 by 64 texels, one texel a pixel
  function automatic logic [127:0] request(input int unsigned number);
    logic [127:0] data;
    data = '0;
    data[19:0] = 20'((number * 13 % 64) << 8) | 20'h80;
    data[39:20] = 20'((number * 7 % 64) << 8) | 20'h80;
    data[51:40] = 12'h200;
    data[87:76] = 12'h200;
    data[115:88] = 28'h0010000 + 28'(number % 3) * 28'h400;
    data[119:116] = 4'd6;
    data[123:120] = 4'd6;
    data[125:124] = 2'd0;
    return data;
  endfunction

  // Line contents that follow from the line address
  function automatic logic [127:0] line_data(input logic [27:0] address);
    return {4{address ^ 28'h5a5a5a5, address[3:0]}};
  endfunction

endpackage

module reset_xcheck_pipe_tb;
  import reset_xcheck_pkg::*;

  localparam int REQUESTS = 12;
  localparam int L2_LATENCY = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         tex_valid;
  logic [287:0] tex_data;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic         fill_credit;
  logic         miss_valid;
  logic [27:0]  miss_addr;
  logic         miss_credit = 1'b0;
  logic         relay_miss_valid;
  logic         relay_fill_credit;
  logic         far_fill_valid;
  logic         far_miss_credit;
  logic         mbist_idle;
  logic         mbist_done;
  logic [5:0]   mbist_fail;
  logic         event_probe;
  logic         event_miss;
  logic         event_stall;

  always #3.333 clk = ~clk;

  tfe_pipe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .tex_valid         (tex_valid),
    .tex_ready         (1'b1),
    .tex_data          (tex_data),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_credit       (miss_credit),
    .relay_fill_valid  (1'b0),
    .relay_miss_valid  (relay_miss_valid),
    .relay_miss_addr   (),
    .relay_fill_credit (relay_fill_credit),
    .relay_miss_credit (1'b0),
    .far_fill_valid    (far_fill_valid),
    .far_fill_data     (),
    .far_miss_credit   (far_miss_credit),
    .far_miss_valid    (1'b0),
    .far_miss_addr     ('0),
    .far_fill_credit   (1'b0),
    .mbist_hold        (1'b0),
    .mbist_idle        (mbist_idle),
    .mbist_start       (1'b0),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .event_probe       (event_probe),
    .event_miss        (event_miss),
    .event_stall       (event_stall),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  // Check every control output at each rising edge once reset has acted
  bit checking = 0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  int unsigned probes = 0;
  int unsigned misses = 0;

  task automatic check(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $error("reset: %s is %0b at %0t", name, value, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      check("req_ready", req_ready);
      check("tex_valid", tex_valid);
      check("fill_credit", fill_credit);
      check("miss_valid", miss_valid);
      check("relay_miss_valid", relay_miss_valid);
      check("relay_fill_credit", relay_fill_credit);
      check("far_fill_valid", far_fill_valid);
      check("far_miss_credit", far_miss_credit);
      check("mbist_idle", mbist_idle);
      check("mbist_done", mbist_done);
      check("mbist_fail", mbist_fail);
      check("event_probe", event_probe);
      check("event_miss", event_miss);
      check("event_stall", event_stall);
      probes += (tex_valid === 1'b1);
      misses += (miss_valid === 1'b1);
    end
  end

  // Act as the strip: take misses, return their credits and fills in order
  logic [27:0] pending_line [$];
  longint      pending_time [$];
  longint      cycle = 0;
  int          fill_credits = 8;
  logic [3:0]  credit_delay = '0;

  always @(posedge clk) begin
    cycle++;
    credit_delay <= {credit_delay[2:0], miss_valid === 1'b1};
    if (miss_valid === 1'b1) begin
      pending_line.push_back(miss_addr);
      pending_time.push_back(cycle);
    end
    fill_credits += (fill_credit === 1'b1) - (fill_valid === 1'b1);
  end

  always @(negedge clk) begin
    miss_credit <= credit_delay[3];
    fill_valid <= 1'b0;
    if (rst_n && pending_line.size() > 0 && cycle - pending_time[0] >= L2_LATENCY && fill_credits > 0) begin
      fill_valid <= 1'b1;
      fill_data <= line_data(pending_line.pop_front());
      void'(pending_time.pop_front());
    end
  end

  // Start from X in reset, idle, then a few requests
  // Reset is low before the first edge, so a register without a reset has
  // seen no edge at the first sample and must read X there.
  initial begin
    checking = 1;
    $display("reset: rst_n asserted from the start");
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    $display("reset: rst_n released at %0t", $realtime);
    repeat (300) @(negedge clk);
    $display("reset: idle done, req_ready %b", req_ready);

    for (int number = 0; number < REQUESTS; number++) begin
      req_valid = 1'b1;
      req_data = request(number);
      do @(posedge clk); while (req_ready !== 1'b1);
      @(negedge clk);
      req_valid = 1'b0;
    end
    repeat (400) @(negedge clk);

    $display("reset: %0d edges sampled, %0d unknown control values, %0d probes and %0d misses seen",
             samples, unknown, probes, misses);
    if (probes == 0) $error("reset: no probe left the texel port");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $fatal(1, "reset: watchdog expired");
  end

endmodule

module reset_xcheck_top_tb;
  import reset_xcheck_pkg::*;

  localparam int REQUESTS = 6;
  localparam int L2_LATENCY = 16;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic [3:0]    req_valid = '0;
  logic [3:0]    req_ready;
  logic [127:0]  req_data [4];
  logic [3:0]    tex_valid;
  logic          l2_miss_valid;
  logic [27:0]   l2_miss_addr;
  logic [7:0]    l2_miss_id;
  logic          l2_fill_valid = 1'b0;
  logic          l2_fill_ready;
  logic [7:0]    l2_fill_id = '0;
  logic [127:0]  l2_fill_data = '0;
  logic          reg_req = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  always #3.333 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  initial begin
    for (int pipe = 0; pipe < 4; pipe++) req_data[pipe] = '0;
  end

  tfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_data     (req_data[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_data     (req_data[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_data     (req_data[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_data     (req_data[3]),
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
    .l2_miss_addr  (l2_miss_addr),
    .l2_miss_id    (l2_miss_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .reg_req       (reg_req),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Check every control output at each rising edge of its clock once reset has acted
  bit checking = 0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  int unsigned probes = 0;
  int unsigned misses = 0;

  task automatic check(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $error("reset: %s is %0b at %0t", name, value, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      check("req_ready", req_ready);
      check("tex_valid", tex_valid);
      check("l2_miss_valid", l2_miss_valid);
      check("l2_fill_ready", l2_fill_ready);
      for (int pipe = 0; pipe < 4; pipe++) probes += (tex_valid[pipe] === 1'b1);
      misses += (l2_miss_valid === 1'b1);
    end
  end

  always @(posedge reg_clk) begin
    if (checking) check("reg_ack", reg_ack);
  end

  // Check the partitions' control ports inside the top, outer pipes included
  // The strip's outputs to each pipe are among them.
  always @(posedge clk) begin
    if (checking) begin
      check("u_pipe0 strip side", {dut.u_pipe0.miss_valid, dut.u_pipe0.miss_credit, dut.u_pipe0.fill_valid,
                                   dut.u_pipe0.fill_credit, dut.u_pipe0.mbist_hold, dut.u_pipe0.mbist_start,
                                   dut.u_pipe0.mbist_idle, dut.u_pipe0.mbist_done, dut.u_pipe0.event_probe,
                                   dut.u_pipe0.event_miss, dut.u_pipe0.event_stall});
      check("u_pipe1 strip side", {dut.u_pipe1.miss_valid, dut.u_pipe1.miss_credit, dut.u_pipe1.fill_valid,
                                   dut.u_pipe1.fill_credit, dut.u_pipe1.mbist_hold, dut.u_pipe1.mbist_start,
                                   dut.u_pipe1.mbist_idle, dut.u_pipe1.mbist_done, dut.u_pipe1.event_probe,
                                   dut.u_pipe1.event_miss, dut.u_pipe1.event_stall});
      check("u_pipe2 strip side", {dut.u_pipe2.miss_valid, dut.u_pipe2.miss_credit, dut.u_pipe2.fill_valid,
                                   dut.u_pipe2.fill_credit, dut.u_pipe2.mbist_hold, dut.u_pipe2.mbist_start,
                                   dut.u_pipe2.mbist_idle, dut.u_pipe2.mbist_done, dut.u_pipe2.event_probe,
                                   dut.u_pipe2.event_miss, dut.u_pipe2.event_stall});
      check("u_pipe3 strip side", {dut.u_pipe3.miss_valid, dut.u_pipe3.miss_credit, dut.u_pipe3.fill_valid,
                                   dut.u_pipe3.fill_credit, dut.u_pipe3.mbist_hold, dut.u_pipe3.mbist_start,
                                   dut.u_pipe3.mbist_idle, dut.u_pipe3.mbist_done, dut.u_pipe3.event_probe,
                                   dut.u_pipe3.event_miss, dut.u_pipe3.event_stall});
      check("u_pipe1 relay", {dut.u_pipe1.relay_miss_valid, dut.u_pipe1.relay_fill_credit,
                              dut.u_pipe1.far_fill_valid, dut.u_pipe1.far_miss_credit});
      check("u_pipe2 relay", {dut.u_pipe2.relay_miss_valid, dut.u_pipe2.relay_fill_credit,
                              dut.u_pipe2.far_fill_valid, dut.u_pipe2.far_miss_credit});
      check("u_pipe0 mbist_fail", dut.u_pipe0.mbist_fail);
      check("u_pipe1 mbist_fail", dut.u_pipe1.mbist_fail);
      check("u_pipe2 mbist_fail", dut.u_pipe2.mbist_fail);
      check("u_pipe3 mbist_fail", dut.u_pipe3.mbist_fail);
    end
  end

  // Act as L2: take every miss and return its fill after a fixed latency
  logic [27:0] pending_line [$];
  logic [7:0]  pending_id [$];
  longint      pending_time [$];
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (l2_miss_valid === 1'b1) begin
      pending_line.push_back(l2_miss_addr);
      pending_id.push_back(l2_miss_id);
      pending_time.push_back(cycle);
    end
    if (l2_fill_valid && l2_fill_ready === 1'b1) begin
      void'(pending_line.pop_front());
      void'(pending_id.pop_front());
      void'(pending_time.pop_front());
    end
  end

  always @(negedge clk) begin
    l2_fill_valid <= 1'b0;
    if (rst_n && pending_line.size() > 0 && cycle - pending_time[0] >= L2_LATENCY) begin
      l2_fill_valid <= 1'b1;
      l2_fill_id <= pending_id[0];
      l2_fill_data <= line_data(pending_line[0]);
    end
  end

  // Offer requests on one pipe
  task automatic offer(input int pipe);
    for (int number = 0; number < REQUESTS; number++) begin
      req_valid[pipe] = 1'b1;
      req_data[pipe] = request(number + 5 * pipe);
      do @(posedge clk); while (req_ready[pipe] !== 1'b1);
      @(negedge clk);
      req_valid[pipe] = 1'b0;
    end
  endtask

  // Read the identification over the register port
  task automatic read_id();
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = 16'h0000;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    $display("reset: ID reads 0x%08h", reg_rdata);
    if (reg_rdata !== 32'h54464531) $error("reset: ID reads 0x%08h", reg_rdata);
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // Start from X in reset, idle, then a few requests on every pipe
  // Both resets are low before the first edge, so a register without a
  // reset has seen no edge at the first sample and must read X there.
  initial begin
    checking = 1;
    $display("reset: rst_n and reg_rst_n asserted from the start");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset: rst_n and reg_rst_n released at %0t", $realtime);
    repeat (300) @(negedge clk);
    $display("reset: idle done, req_ready %b", req_ready);
    read_id();

    fork
      offer(0);
      offer(1);
      offer(2);
      offer(3);
    join
    repeat (400) @(negedge clk);

    $display("reset: %0d edges sampled, %0d unknown control values, %0d probes and %0d misses seen",
             samples, unknown, probes, misses);
    if (probes == 0) $error("reset: no probe left a texel port");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $fatal(1, "reset: watchdog expired");
  end

endmodule
