// Texture pipe partition
module tfe_pipe
  import tfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [287:0] tex_data,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_credit,
  output logic         miss_valid,
  output logic [27:0]  miss_addr,
  input  logic         miss_credit,

  input  logic         relay_fill_valid,
  output logic         relay_miss_valid,
  output logic [27:0]  relay_miss_addr,
  output logic         relay_fill_credit,
  input  logic         relay_miss_credit,

  output logic         far_fill_valid,
  output logic [127:0] far_fill_data,
  output logic         far_miss_credit,
  input  logic         far_miss_valid,
  input  logic [27:0]  far_miss_addr,
  input  logic         far_fill_credit,

  input  logic         mbist_hold,
  output logic         mbist_idle,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [5:0]   mbist_fail,

  output logic         event_probe,
  output logic         event_miss,
  output logic         event_stall,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Body: see the pipe units

endmodule
