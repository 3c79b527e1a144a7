// Tag stage of one cache
module tfe_tag_cache
  import tfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_busy,
  input  logic                  advance,

  input  logic                  beat_lookup,
  input  logic [LINE_BITS-1:0]  beat_line,
  input  logic [INDEX_BITS-1:0] beat_index,

  input  logic                  read_lookup,
  input  logic [INDEX_BITS-1:0] read_index,

  input  logic                  compare_lookup,
  input  logic [LINE_BITS-1:0]  compare_line,
  input  logic [INDEX_BITS-1:0] compare_index,
  output logic                  compare_miss,

  output logic                  buffer_full,
  output logic                  clearing,
  output logic                  idle,

  input  logic                  bist_clk,
  input  logic                  bist_mode,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic [31:0]           bist_write_data,
  output logic [31:0]           bist_read_data
);

  localparam int TAG_BITS = LINE_BITS + 1;

  // Write buffer, head entry oldest
  logic [1:0]                  buffer_count;
  logic [INDEX_BITS-1:0]       head_index;
  logic [TAG_BITS-1:0]         head_tag;
  logic [INDEX_BITS-1:0]       second_index;
  logic [LINE_BITS-1:0]        second_line;

  // Previous lookup, for reuse
  logic                        last_valid;
  logic [LINE_BITS-1:0]        last_line;
  logic [INDEX_BITS-1:0]       last_index;

  // Read and compare stage state
  logic                        read_reuse;
  logic                        read_override;
  logic [TAG_BITS-1:0]         read_override_tag;
  logic                        compare_reuse;
  logic                        compare_saved;
  logic [TAG_BITS-1:0]         compare_saved_tag;

  // Macro and its output register
  logic                        macro_enable;
  logic                        macro_write;
  logic [INDEX_BITS-1:0]       macro_address;
  logic [31:0]                 macro_read_data;
  logic                        read_issued;
  logic [31:0]                 tag_read;

  // Decide the macro operation of this edge
  logic beat_reuse;
  logic read_now;
  logic drain_now;

  // Match the index too, because textures that share memory with other
  // layouts can place one line at two indices
  assign beat_reuse = last_valid && (beat_line == last_line) && (beat_index == last_index);
  assign read_now = advance && beat_lookup && !beat_reuse && !bist_busy;
  // clearing resets high so that no lookup comes before the clear. Its
  // writes are gated with rst_n, so that the tag macro stays idle while an
  // abandoned MBIST run drops BIST_EN and the first entry is still written at
  // the first edge after the release.
  assign drain_now = (clearing || buffer_count != 2'd0) && rst_n && !read_now && !bist_busy;

  assign macro_enable = read_now || drain_now;
  assign macro_write = drain_now;
  assign macro_address = drain_now ? head_index : beat_index;

  tfe_sram_256x32 u_tags (
    .clk             (clk),
    .bist_clk        (bist_clk),
    .enable          (macro_enable),
    .write           (macro_write),
    .address         (macro_address),
    .write_data      ({{(32 - TAG_BITS){1'b0}}, head_tag}),
    .read_data       (macro_read_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // Register the macro output after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued || bist_busy) begin
      tag_read <= macro_read_data;
    end
  end

  assign bist_read_data = tag_read;

  // Track the previous lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (bist_busy) begin
      last_valid <= 1'b0;
    end else if (advance && beat_lookup) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_lookup) begin
      last_line <= beat_line;
      last_index <= beat_index;
    end
  end

  // Compare with the buffered write, then the macro entry
  // A beat leaves this stage only while the buffer holds at most one write,
  // because a full buffer stalls it, so the head is the youngest write that
  // can decide a pushed beat.
  logic [TAG_BITS-1:0] compare_tag;
  logic [TAG_BITS-1:0] macro_tag;
  logic                buffer_decides;
  logic                compare_hit;

  assign compare_tag = {1'b1, compare_line};
  assign macro_tag = compare_saved ? compare_saved_tag : tag_read[TAG_BITS-1:0];
  assign buffer_decides = (buffer_count != 2'd0) && (head_index == compare_index);
  assign compare_hit = buffer_decides ? (head_tag == compare_tag) : (macro_tag == compare_tag);

  assign compare_miss = compare_lookup && !compare_reuse && !compare_hit;

  // Follow drains that land after a lookup's read
  // A lookup whose read is older than a drain to its index takes the drained
  // tag, because the macro output register still holds the old entry.
  logic drain_to_read;
  logic drain_to_compare;

  assign drain_to_read = drain_now && read_lookup && (head_index == read_index);
  assign drain_to_compare = drain_now && compare_lookup && (head_index == compare_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reuse <= 1'b0;
      read_override <= 1'b0;
      compare_reuse <= 1'b0;
      compare_saved <= 1'b0;
    end else if (advance) begin
      read_reuse <= beat_reuse;
      read_override <= 1'b0;
      compare_reuse <= read_reuse;
      compare_saved <= read_override || drain_to_read;
    end else begin
      read_override <= read_override || drain_to_read;
      compare_saved <= 1'b1;
    end
  end

  // Keep the compare tag while stalled
  // The read stage's result lands in the macro output register in the first
  // stalled cycle, so the held lookup must keep its own copy.
  always_ff @(posedge clk) begin
    if (drain_to_read) begin
      read_override_tag <= head_tag;
    end
    if (advance && (drain_to_read || read_override)) begin
      compare_saved_tag <= drain_to_read ? head_tag : read_override_tag;
    end else if (!advance) begin
      compare_saved_tag <= drain_to_compare ? head_tag : macro_tag;
    end
  end

  // Buffer the new tag of a miss
  logic push;
  logic pop;
  logic [1:0] kept;

  assign push = advance && compare_miss;
  assign pop = drain_now && !clearing;
  assign kept = buffer_count - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= kept + {1'b0, push};
    end
  end

  // Clear every entry through the head entry after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      head_index <= '0;
      head_tag <= '0;
    end else if (clearing) begin
      if (drain_now) begin
        head_index <= head_index + 1'b1;
        clearing <= (head_index != {INDEX_BITS{1'b1}});
      end
    end else if (push && kept == 2'd0) begin
      head_index <= compare_index;
      head_tag <= compare_tag;
    end else if (pop && buffer_count == 2'd2) begin
      head_index <= second_index;
      head_tag <= {1'b1, second_line};
    end
  end

  always_ff @(posedge clk) begin
    if (push && kept == 2'd1) begin
      second_index <= compare_index;
      second_line <= compare_line;
    end
  end

  assign buffer_full = (buffer_count == 2'd2);
  assign idle = !clearing && (buffer_count == 2'd0);

endmodule
