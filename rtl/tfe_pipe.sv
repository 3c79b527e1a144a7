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

  // Register the MBIST controls
  logic hold;
  logic start;
  logic bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      start <= 1'b0;
    end else begin
      hold <= mbist_hold;
      start <= mbist_start;
    end
  end

  // Request, probe and address generation
  logic  clearing;
  logic  front_idle;
  logic  beat_valid;
  logic  beat_ready;
  beat_t beat;

  tfe_front u_front (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept_enable (!clearing && !hold && !bist_busy),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat          (beat),
    .idle          (front_idle)
  );

  // Tag stages
  logic                  bist_clk;
  logic                  bist_clk_enable;
  logic                  bist_mode;
  logic                  bist_enable;
  logic                  bist_write;
  logic [7:0]            bist_address;
  logic [63:0]           bist_write_data;
  logic [5:0][63:0]      bist_read_data;
  logic [31:0]           even_tag_read_data;
  logic [31:0]           odd_tag_read_data;
  logic [3:0][63:0]      bank_read_data;

  logic                  queue_ready;
  logic                  miss_room_low;
  logic                  push_valid;
  beat_t                 push_beat;
  logic                  push_even_hit;
  logic                  push_odd_hit;
  logic [1:0]            push_even_banks;
  logic [1:0]            push_odd_banks;
  logic                  ahead_valid;
  logic                  ahead_even_valid;
  logic [INDEX_BITS-1:0] ahead_even_index;
  logic                  ahead_odd_valid;
  logic [INDEX_BITS-1:0] ahead_odd_index;
  logic [1:0]            ahead_even_banks;
  logic [1:0]            ahead_odd_banks;
  logic                  even_miss;
  logic [LINE_BITS-1:0]  even_miss_line;
  logic                  odd_miss;
  logic [LINE_BITS-1:0]  odd_miss_line;
  logic                  lookup_idle;

  tfe_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_busy           (bist_busy),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat                (beat),
    .queue_ready         (queue_ready),
    .miss_room_low       (miss_room_low),
    .push_valid          (push_valid),
    .push_beat           (push_beat),
    .push_even_hit       (push_even_hit),
    .push_odd_hit        (push_odd_hit),
    .push_even_banks     (push_even_banks),
    .push_odd_banks      (push_odd_banks),
    .ahead_valid         (ahead_valid),
    .ahead_even_valid    (ahead_even_valid),
    .ahead_even_index    (ahead_even_index),
    .ahead_odd_valid     (ahead_odd_valid),
    .ahead_odd_index     (ahead_odd_index),
    .ahead_even_banks    (ahead_even_banks),
    .ahead_odd_banks     (ahead_odd_banks),
    .even_miss           (even_miss),
    .even_miss_line      (even_miss_line),
    .odd_miss            (odd_miss),
    .odd_miss_line       (odd_miss_line),
    .clearing            (clearing),
    .idle                (lookup_idle),
    .bist_clk            (bist_clk),
    .bist_mode           (bist_mode),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data[31:0]),
    .even_bist_read_data (even_tag_read_data),
    .odd_bist_read_data  (odd_tag_read_data)
  );

  // Data stage, decode and texel output
  logic         local_fill_valid;
  logic [127:0] local_fill_data;
  logic [1:0]   fills_taken;
  logic         back_idle;
  logic         back_event_probe;
  logic         back_event_stall;

  tfe_back u_back (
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
    .fill_valid       (local_fill_valid),
    .fill_data        (local_fill_data),
    .fills_taken      (fills_taken),
    .tex_valid        (tex_valid),
    .tex_ready        (tex_ready),
    .tex_data         (tex_data),
    .bist_clk         (bist_clk),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data),
    .bist_read_data   (bank_read_data),
    .idle             (back_idle),
    .event_probe      (back_event_probe),
    .event_stall      (back_event_stall)
  );

  // Miss queue, credits and relay
  logic miss_queue_empty;

  tfe_pipe_link u_link (
    .clk               (clk),
    .rst_n             (rst_n),
    .even_miss         (even_miss),
    .even_miss_line    (even_miss_line),
    .odd_miss          (odd_miss),
    .odd_miss_line     (odd_miss_line),
    .miss_room_low     (miss_room_low),
    .miss_queue_empty  (miss_queue_empty),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_credit       (miss_credit),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .local_fill_valid  (local_fill_valid),
    .local_fill_data   (local_fill_data),
    .fills_taken       (fills_taken),
    .relay_fill_valid  (relay_fill_valid),
    .relay_miss_valid  (relay_miss_valid),
    .relay_miss_addr   (relay_miss_addr),
    .relay_fill_credit (relay_fill_credit),
    .relay_miss_credit (relay_miss_credit),
    .far_fill_valid    (far_fill_valid),
    .far_fill_data     (far_fill_data),
    .far_miss_credit   (far_miss_credit),
    .far_miss_valid    (far_miss_valid),
    .far_miss_addr     (far_miss_addr),
    .far_fill_credit   (far_fill_credit)
  );

  // March C- over the six macros
  assign bist_read_data[0] = {32'd0, even_tag_read_data};
  assign bist_read_data[1] = {32'd0, odd_tag_read_data};
  assign bist_read_data[5:2] = bank_read_data;

  tfe_mbist_engine #(
    .MACROS (6),
    .NARROW (6'b000011)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .busy            (bist_busy),
    .done            (mbist_done),
    .bist_clk_enable (bist_clk_enable),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bist_read_data),
    .fail            (mbist_fail)
  );

  tfe_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Report idle and events from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_idle <= 1'b0;
      event_probe <= 1'b0;
      event_miss <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      mbist_idle <= front_idle && lookup_idle && back_idle && miss_queue_empty;
      event_probe <= back_event_probe;
      event_miss <= miss_valid;
      event_stall <= back_event_stall;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

endmodule
