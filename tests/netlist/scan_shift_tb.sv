// Scan shift benches
`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan: +cycles=N is missing");
    sent = new[cycles];
    seen = new[cycles];

    // Draw each chain's pattern from its own seed
    // Seeds lie far apart on the sequence, so a chain that carries another
    // chain's data matches at no delay in range.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = (chain + 1) * 32'h9e3779b9;
      for (int t = 0; t < cycles; t++) begin
        sent[t][chain] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
      end
    end

    // Sample every output, then drive the next bit, on each falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = sent[t];
      if (t % 1000 == 0) $display("scan: cycle %0d of %0d", t, cycles);
    end
    $display("scan: shift done");

    // Find the delay at which each output repeats its own input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int length = 1; length + 64 <= cycles && found < 0; length++) begin
        bit match;
        match = 1;
        for (int t = length; t < cycles && match; t++) begin
          if (seen[t][chain] !== sent[t - length][chain]) match = 0;
        end
        if (match) found = length;
      end
      if (found < 0) $error("scan: chain %0d delivers no pattern", chain);
      else $display("scan: chain %0d delivers the pattern after %0d cycles", chain, found);
    end
    $finish;
  end

endmodule

module scan_shift_pipe_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift at 25 MHz
  always #20 clk = ~clk;

  tfe_pipe dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .req_valid         (1'b0),
    .req_ready         (),
    .req_data          ('0),
    .tex_valid         (),
    .tex_ready         (1'b0),
    .tex_data          (),
    .fill_valid        (1'b0),
    .fill_data         ('0),
    .fill_credit       (),
    .miss_valid        (),
    .miss_addr         (),
    .miss_credit       (1'b0),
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
    .mbist_hold        (1'b0),
    .mbist_idle        (),
    .mbist_start       (1'b0),
    .mbist_done        (),
    .mbist_fail        (),
    .event_probe       (),
    .event_miss        (),
    .event_stall       (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_shift_check #(.CHAINS(8)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module scan_shift_top_tb;

  logic clk = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // Shift both domains on one 25 MHz clock
  always #20 clk = ~clk;

  tfe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .req0_valid    (1'b0),
    .req0_ready    (),
    .req0_data     ('0),
    .req1_valid    (1'b0),
    .req1_ready    (),
    .req1_data     ('0),
    .req2_valid    (1'b0),
    .req2_ready    (),
    .req2_data     ('0),
    .req3_valid    (1'b0),
    .req3_ready    (),
    .req3_data     ('0),
    .tex0_valid    (),
    .tex0_ready    (1'b0),
    .tex0_data     (),
    .tex1_valid    (),
    .tex1_ready    (1'b0),
    .tex1_data     (),
    .tex2_valid    (),
    .tex2_ready    (1'b0),
    .tex2_data     (),
    .tex3_valid    (),
    .tex3_ready    (1'b0),
    .tex3_data     (),
    .l2_miss_valid (),
    .l2_miss_ready (1'b0),
    .l2_miss_addr  (),
    .l2_miss_id    (),
    .l2_fill_valid (1'b0),
    .l2_fill_ready (),
    .l2_fill_id    ('0),
    .l2_fill_data  ('0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.CHAINS(40)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
