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

  // Body: see the strip units

endmodule
