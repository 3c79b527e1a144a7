// Even and odd tag stages
module tfe_lookup
  import tfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_busy,

  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  beat_t                 beat,

  input  logic                  queue_ready,
  input  logic                  miss_room_low,

  output logic                  push_valid,
  output beat_t                 push_beat,
  output logic                  push_even_hit,
  output logic                  push_odd_hit,
  output logic [1:0]            push_even_banks,
  output logic [1:0]            push_odd_banks,

  output logic                  ahead_valid,
  output logic                  ahead_even_valid,
  output logic [INDEX_BITS-1:0] ahead_even_index,
  output logic                  ahead_odd_valid,
  output logic [INDEX_BITS-1:0] ahead_odd_index,
  output logic [1:0]            ahead_even_banks,
  output logic [1:0]            ahead_odd_banks,

  output logic                  even_miss,
  output logic [LINE_BITS-1:0]  even_miss_line,
  output logic                  odd_miss,
  output logic [LINE_BITS-1:0]  odd_miss_line,

  output logic                  clearing,
  output logic                  idle,

  input  logic                  bist_clk,
  input  logic                  bist_mode,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic [31:0]           bist_write_data,
  output logic [31:0]           even_bist_read_data,
  output logic [31:0]           odd_bist_read_data
);

  // Read and compare stage beats
  logic  read_valid;
  beat_t read_beat;
  logic  compare_valid;
  beat_t compare_beat;

  // Banks that each stage's beat reads in each cache
  logic [1:0] read_even_banks;
  logic [1:0] read_odd_banks;
  logic [1:0] compare_even_banks;
  logic [1:0] compare_odd_banks;

  // Stall both caches together
  // Every term is registered state, so the next beat's tag read can depend
  // on the stall without waiting for the compare.
  logic even_full;
  logic odd_full;
  logic stall;
  logic advance;

  assign stall = compare_valid && (even_full || odd_full || miss_room_low || !queue_ready);
  assign advance = !stall;
  assign beat_ready = advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      if (advance) begin
        read_valid <= beat_valid;
        compare_valid <= read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      read_beat <= beat;
      read_even_banks <= beat_banks(beat.probe, beat.number, 1'b0);
      read_odd_banks <= beat_banks(beat.probe, beat.number, 1'b1);
    end
    if (advance && read_valid) begin
      compare_beat <= read_beat;
      compare_even_banks <= read_even_banks;
      compare_odd_banks <= read_odd_banks;
    end
  end

  // Tag stages
  logic even_clearing;
  logic odd_clearing;
  logic even_idle;
  logic odd_idle;
  logic even_compare_miss;
  logic odd_compare_miss;

  tfe_tag_cache u_even (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_busy       (bist_busy),
    .advance         (advance),
    .beat_lookup     (beat_valid && beat.even_valid),
    .beat_line       (beat.even_line),
    .beat_index      (beat.even_index),
    .read_lookup     (read_valid && read_beat.even_valid),
    .read_index      (read_beat.even_index),
    .compare_lookup  (compare_valid && compare_beat.even_valid),
    .compare_line    (compare_beat.even_line),
    .compare_index   (compare_beat.even_index),
    .compare_miss    (even_compare_miss),
    .buffer_full     (even_full),
    .clearing        (even_clearing),
    .idle            (even_idle),
    .bist_clk        (bist_clk),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (even_bist_read_data)
  );

  tfe_tag_cache u_odd (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_busy       (bist_busy),
    .advance         (advance),
    .beat_lookup     (beat_valid && beat.odd_valid),
    .beat_line       (beat.odd_line),
    .beat_index      (beat.odd_index),
    .read_lookup     (read_valid && read_beat.odd_valid),
    .read_index      (read_beat.odd_index),
    .compare_lookup  (compare_valid && compare_beat.odd_valid),
    .compare_line    (compare_beat.odd_line),
    .compare_index   (compare_beat.odd_index),
    .compare_miss    (odd_compare_miss),
    .buffer_full     (odd_full),
    .clearing        (odd_clearing),
    .idle            (odd_idle),
    .bist_clk        (bist_clk),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (odd_bist_read_data)
  );

  // Push the compared beat
  assign push_valid = compare_valid && advance;
  assign push_beat = compare_beat;
  assign push_even_hit = !even_compare_miss;
  assign push_odd_hit = !odd_compare_miss;
  assign push_even_banks = compare_even_banks;
  assign push_odd_banks = compare_odd_banks;

  // Send misses, even cache first
  assign even_miss = push_valid && even_compare_miss;
  assign even_miss_line = compare_beat.even_line;
  assign odd_miss = push_valid && odd_compare_miss;
  assign odd_miss_line = compare_beat.odd_line;

  // Name the beat in compare next cycle
  assign ahead_valid = stall ? compare_valid : read_valid;
  assign ahead_even_valid = stall ? compare_beat.even_valid : read_valid && read_beat.even_valid;
  assign ahead_even_index = stall ? compare_beat.even_index : read_beat.even_index;
  assign ahead_odd_valid = stall ? compare_beat.odd_valid : read_valid && read_beat.odd_valid;
  assign ahead_odd_index = stall ? compare_beat.odd_index : read_beat.odd_index;
  assign ahead_even_banks = stall ? compare_even_banks : read_even_banks;
  assign ahead_odd_banks = stall ? compare_odd_banks : read_odd_banks;

  assign clearing = even_clearing || odd_clearing;
  assign idle = !read_valid && !compare_valid && even_idle && odd_idle;

endmodule
