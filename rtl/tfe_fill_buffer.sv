// Fill return buffer
module tfe_fill_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         read_capture,
  output logic [127:0] read_data,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  logic        bist_clk_enable;
  logic        bist_clk;
  logic        bist_mode;
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [3:0][63:0] bist_read_data;
  logic [127:0] macro_data;

  tfe_mbist_engine #(
    .MACROS (4),
    .NARROW (4'b1111)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .bist_clk_enable (bist_clk_enable),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bist_read_data),
    .fail            (bist_fail)
  );

  tfe_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Place 32 bits of every slot in each macro
  logic bist_read_enable;
  assign bist_read_enable = bist_enable && !bist_write;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    tfe_sram_2p256x32 u_sram (
      .clk                (clk),
      .bist_clk           (bist_clk),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data[32*m +: 32]),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_data          (macro_data[32*m +: 32]),
      .bist_mode          (bist_mode),
      .bist_write_enable  (bist_write),
      .bist_write_address (bist_address),
      .bist_write_data    (bist_write_data[31:0]),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_address)
    );

    assign bist_read_data[m] = {32'd0, read_data[32*m +: 32]};
  end

  // Register the macro outputs, every cycle while the engine runs
  always_ff @(posedge clk) begin
    if (read_capture || bist_busy) begin
      read_data <= macro_data;
    end
  end

  logic [31:0] unused_write_data;
  assign unused_write_data = bist_write_data[63:32];

endmodule
