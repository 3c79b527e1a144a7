// Data stage with the cache banks
module tfe_data_stage
  import tfe_pkg::*;
#(
  parameter int CREDITS = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ahead_valid,
  input  logic                  ahead_even_valid,
  input  logic [7:0]            ahead_even_index,
  input  logic                  ahead_odd_valid,
  input  logic [7:0]            ahead_odd_index,
  input  logic [1:0]            ahead_even_banks,
  input  logic [1:0]            ahead_odd_banks,

  input  logic                  push_valid,
  input  beat_t                 push_beat,
  input  logic                  push_even_hit,
  input  logic                  push_odd_hit,
  input  logic [1:0]            push_even_banks,
  input  logic [1:0]            push_odd_banks,
  output logic                  queue_ready,

  input  logic                  fill_valid,
  input  logic [127:0]          fill_data,
  output logic [1:0]            fills_taken,

  input  logic                  probe_left,
  input  logic [3:0]            pending_texels,

  output logic                  line_valid,
  output logic                  line_first,
  output logic                  line_last,
  output logic [1:0]            line_number,
  output probe_t                line_probe,
  output logic [127:0]          even_line,
  output logic [127:0]          odd_line,

  input  logic                  bist_clk,
  input  logic                  bist_mode,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic [63:0]           bist_write_data,
  output logic [3:0][63:0]      bist_read_data,

  output logic                  busy,
  output logic                  event_stall
);

  // Texels that a beat brings to the gather stage
  function automatic logic [3:0] arrivals(input texel_sel_t [7:0] texel, input logic [1:0] number);
    logic [3:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total + {3'b000, texel[j].beat == number};
    end
    return total;
  endfunction

  // Texels still waiting for a lane after one decode cycle and a new beat
  function automatic logic [3:0] backlog(input logic [3:0] waiting, input logic [3:0] incoming);
    logic [3:0] left;
    left = (waiting > LANES[3:0]) ? waiting - LANES[3:0] : 4'd0;
    return left + incoming;
  endfunction

  // Probe queue
  logic       head_valid;
  logic       head_first;
  logic       head_last;
  logic [1:0] head_number;
  logic       head_even_valid;
  logic       head_even_hit;
  logic [7:0] head_even_index;
  logic [1:0] head_even_banks;
  logic       head_odd_valid;
  logic       head_odd_hit;
  logic [7:0] head_odd_index;
  logic [1:0] head_odd_banks;
  probe_t     head_probe;
  logic       issue;
  logic       bypass;
  logic       direct_read;
  logic       direct_taken;
  logic       speculation_taken;

  tfe_probe_queue u_probe_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (push_valid),
    .push_beat       (push_beat),
    .push_even_hit   (push_even_hit),
    .push_odd_hit    (push_odd_hit),
    .push_even_banks (push_even_banks),
    .push_odd_banks  (push_odd_banks),
    .push_keep       (!speculation_taken && !bypass && !direct_taken),
    .queue_ready     (queue_ready),
    .pop             (issue),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_number     (head_number),
    .head_even_valid (head_even_valid),
    .head_even_hit   (head_even_hit),
    .head_even_index (head_even_index),
    .head_odd_valid  (head_odd_valid),
    .head_odd_hit    (head_odd_hit),
    .head_odd_index  (head_odd_index),
    .head_even_banks (head_even_banks),
    .head_odd_banks  (head_odd_banks),
    .head_probe      (head_probe)
  );

  // Fill queue
  logic [127:0] fill_first;
  logic [127:0] fill_second;
  logic [3:0]   fill_count;
  logic [1:0]   issue_fills;

  tfe_fill_queue u_fill_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fill_valid),
    .push_data (fill_data),
    .pop       (issue_fills),
    .first     (fill_first),
    .second    (fill_second),
    .count     (fill_count)
  );

  assign fills_taken = issue_fills;

  // Issue stage registers
  logic       issue_valid;
  logic [1:0] issue_even_banks;
  logic       issue_even_write;
  logic [1:0] issue_odd_banks;
  logic       issue_odd_write;
  logic       issue_odd_second;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_number;
  logic [7:0] issue_even_index;
  logic [7:0] issue_odd_index;
  probe_t     issue_probe;
  logic [3:0] issue_arrivals;

  // Access stage registers, while the bank output is on its way
  logic         access_valid;
  logic         access_first;
  logic         access_last;
  logic [1:0]   access_number;
  logic         access_even_miss;
  logic         access_odd_miss;
  probe_t       access_probe;
  logic [3:0]   access_arrivals;
  logic [127:0] access_even_fill;
  logic [127:0] access_odd_fill;

  // Line stage registers
  logic         line_even_miss;
  logic         line_odd_miss;
  logic [3:0]   line_arrivals;
  logic [127:0] line_even_fill;
  logic [127:0] line_odd_fill;

  // Credits for room in the decode lanes and the texel queue
  logic [3:0] credits;
  logic       credit_ready;

  assign credit_ready = (credits != 4'd0);

  // Decide whether the head beat can go
  logic       head_even_miss;
  logic       head_odd_miss;
  logic [1:0] head_fills;
  logic [3:0] fills_on_hand;
  logic       fills_ready;
  logic       lanes_ready;
  logic       speculation_lanes_ready;
  logic       direct_lanes_ready;
  logic [3:0] head_arrivals;

  assign head_even_miss = head_even_valid && !head_even_hit;
  assign head_odd_miss = head_odd_valid && !head_odd_hit;
  assign head_fills = {head_even_miss && head_odd_miss, head_even_miss ^ head_odd_miss};
  assign head_arrivals = arrivals(head_probe.texel, head_number);

  // A fill arriving now is in the queue by the time the bank pins need it
  assign fills_on_hand = fill_count + {3'b000, fill_valid} - {2'b00, issue_fills};
  assign fills_ready = (fills_on_hand >= {2'b00, head_fills});

  if (LANES >= 8) begin : g_full_lanes
    assign lanes_ready = 1'b1;
    assign speculation_lanes_ready = 1'b1;
    assign direct_lanes_ready = 1'b1;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] unused_counts;
    assign unused_counts = {pending_texels, line_arrivals, access_arrivals, issue_arrivals};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_shared_lanes
    logic [3:0] after_line;
    logic [3:0] after_access;
    logic [3:0] after_issue;

    // Every texel of the previous probe must have a lane by the time this probe's first beat is gathered
    assign after_line = backlog(pending_texels, line_valid ? line_arrivals : 4'd0);
    assign after_access = backlog(after_line, access_valid ? access_arrivals : 4'd0);
    assign after_issue = backlog(after_access, issue_valid ? issue_arrivals : 4'd0);
    assign lanes_ready = (after_issue <= LANES[3:0]);
    assign speculation_lanes_ready = (after_line <= LANES[3:0]);
    assign direct_lanes_ready = (after_access <= LANES[3:0]);
  end

  assign issue = head_valid && fills_ready && (!head_first || (credit_ready && lanes_ready));
  assign event_stall = head_valid && !fills_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_even_banks <= 2'b00;
      issue_even_write <= 1'b0;
      issue_odd_banks <= 2'b00;
      issue_odd_write <= 1'b0;
      issue_odd_second <= 1'b0;
      issue_fills <= 2'd0;
    end else begin
      issue_valid <= issue || bypass;
      // Read only the banks whose blocks the beat's texels use, and write both with a fill
      if (bypass) begin
        issue_even_banks <= push_beat.even_valid ? push_even_banks : 2'b00;
        issue_odd_banks <= push_beat.odd_valid ? push_odd_banks : 2'b00;
      end else begin
        issue_even_banks <= (issue && head_even_valid) ? (head_even_miss ? 2'b11 : head_even_banks) : 2'b00;
        issue_odd_banks <= (issue && head_odd_valid) ? (head_odd_miss ? 2'b11 : head_odd_banks) : 2'b00;
      end
      issue_even_write <= issue && head_even_miss;
      issue_odd_write <= issue && head_odd_miss;
      issue_odd_second <= issue && head_even_miss && head_odd_miss;
      issue_fills <= issue ? head_fills : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      issue_first <= push_beat.first;
      issue_last <= push_beat.last;
      issue_number <= push_beat.number;
      issue_even_index <= push_beat.even_index;
      issue_odd_index <= push_beat.odd_index;
      issue_probe <= push_beat.probe;
      issue_arrivals <= arrivals(push_beat.probe.texel, push_beat.number);
    end else if (issue) begin
      issue_first <= head_first;
      issue_last <= head_last;
      issue_number <= head_number;
      issue_even_index <= head_even_index;
      issue_odd_index <= head_odd_index;
      issue_probe <= head_probe;
      issue_arrivals <= head_arrivals;
    end
  end

  // Bank pins: the issued beat, else a direct read of the pushed beat, else a
  // speculative read of the beat ahead
  // A beat read ahead while the queue holds a beat is never taken, because
  // the queue's head or its issue still occupies the next cycle, so no
  // speculative read is made then.
  logic        speculate;
  logic [1:0]  even_enable;
  logic        even_write;
  logic [7:0]  even_address;
  logic [1:0]  odd_enable;
  logic        odd_write;
  logic [7:0]  odd_address;
  logic [127:0] odd_fill;

  // A bank whose output register already holds the issued beat's block from
  // an earlier read is not read again. Every read makes its block the held
  // one, and a write or a BIST run forgets it.
  logic [1:0]      even_held_valid;
  logic [1:0][7:0] even_held_index;
  logic [1:0]      odd_held_valid;
  logic [1:0][7:0] odd_held_index;
  logic [1:0]      even_reuse;
  logic [1:0]      odd_reuse;

  for (genvar b = 0; b < 2; b++) begin : g_reuse
    assign even_reuse[b] = even_held_valid[b] && (even_held_index[b] == issue_even_index) && !issue_even_write;
    assign odd_reuse[b] = odd_held_valid[b] && (odd_held_index[b] == issue_odd_index) && !issue_odd_write;
  end

  assign speculate = ahead_valid && !head_valid && !direct_read;
  assign even_enable = bist_mode ? 2'b00
                     : issue_valid ? (issue_even_banks & ~even_reuse)
                     : direct_read ? (push_beat.even_valid ? push_even_banks : 2'b00)
                     : ((speculate && ahead_even_valid) ? ahead_even_banks : 2'b00);
  assign even_write = issue_even_write;
  assign even_address = issue_valid ? issue_even_index : direct_read ? push_beat.even_index : ahead_even_index;
  assign odd_enable = bist_mode ? 2'b00
                    : issue_valid ? (issue_odd_banks & ~odd_reuse)
                    : direct_read ? (push_beat.odd_valid ? push_odd_banks : 2'b00)
                    : ((speculate && ahead_odd_valid) ? ahead_odd_banks : 2'b00);
  assign odd_write = issue_odd_write;
  assign odd_address = issue_valid ? issue_odd_index : direct_read ? push_beat.odd_index : ahead_odd_index;
  assign odd_fill = issue_odd_second ? fill_second : fill_first;

  logic [63:0] even_bank0_data;
  logic [63:0] even_bank1_data;
  logic [63:0] odd_bank0_data;
  logic [63:0] odd_bank1_data;

  tfe_sram_256x64 u_even_bank0 (
    .clk             (clk),
    .bist_clk        (bist_clk),
    .enable          (even_enable[0]),
    .write           (even_write),
    .address         (even_address),
    .write_data      (fill_first[63:0]),
    .read_data       (even_bank0_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  tfe_sram_256x64 u_even_bank1 (
    .clk             (clk),
    .bist_clk        (bist_clk),
    .enable          (even_enable[1]),
    .write           (even_write),
    .address         (even_address),
    .write_data      (fill_first[127:64]),
    .read_data       (even_bank1_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  tfe_sram_256x64 u_odd_bank0 (
    .clk             (clk),
    .bist_clk        (bist_clk),
    .enable          (odd_enable[0]),
    .write           (odd_write),
    .address         (odd_address),
    .write_data      (odd_fill[63:0]),
    .read_data       (odd_bank0_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  tfe_sram_256x64 u_odd_bank1 (
    .clk             (clk),
    .bist_clk        (bist_clk),
    .enable          (odd_enable[1]),
    .write           (odd_write),
    .address         (odd_address),
    .write_data      (odd_fill[127:64]),
    .read_data       (odd_bank1_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // Track the block that each bank's output register holds or is about to
  for (genvar b = 0; b < 2; b++) begin : g_held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_held_valid[b] <= 1'b0;
        odd_held_valid[b] <= 1'b0;
      end else begin
        if (bist_mode || even_write) begin
          even_held_valid[b] <= 1'b0;
        end else if (even_enable[b]) begin
          even_held_valid[b] <= 1'b1;
        end
        if (bist_mode || odd_write) begin
          odd_held_valid[b] <= 1'b0;
        end else if (odd_enable[b]) begin
          odd_held_valid[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (even_enable[b] && !even_write) begin
        even_held_index[b] <= even_address;
      end
      if (odd_enable[b] && !odd_write) begin
        odd_held_index[b] <= odd_address;
      end
    end
  end

  // Record the speculative read and which banks were read
  logic       speculation_valid;
  logic       speculation_even_valid;
  logic [7:0] speculation_even_index;
  logic [1:0] speculation_even_banks;
  logic       speculation_odd_valid;
  logic [7:0] speculation_odd_index;
  logic [1:0] speculation_odd_banks;
  logic [1:0] even_read_pending;
  logic [1:0] odd_read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speculation_valid <= 1'b0;
      speculation_even_valid <= 1'b0;
      speculation_odd_valid <= 1'b0;
      even_read_pending <= 2'b00;
      odd_read_pending <= 2'b00;
    end else begin
      speculation_valid <= !issue_valid && speculate && !bist_mode;
      if (!issue_valid) begin
        speculation_even_valid <= ahead_even_valid;
        speculation_odd_valid <= ahead_odd_valid;
      end
      even_read_pending <= even_write ? 2'b00 : even_enable;
      odd_read_pending <= odd_write ? 2'b00 : odd_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_valid) begin
      speculation_even_index <= ahead_even_index;
      speculation_even_banks <= ahead_even_banks;
      speculation_odd_index <= ahead_odd_index;
      speculation_odd_banks <= ahead_odd_banks;
    end
  end

  // Access stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid || direct_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      access_first <= issue_first;
      access_last <= issue_last;
      access_number <= issue_number;
      access_even_miss <= issue_even_write;
      access_odd_miss <= issue_odd_write;
      access_probe <= issue_probe;
      access_arrivals <= issue_arrivals;
    end else if (direct_taken) begin
      access_first <= push_beat.first;
      access_last <= push_beat.last;
      access_number <= push_beat.number;
      access_even_miss <= 1'b0;
      access_odd_miss <= 1'b0;
      access_probe <= push_beat.probe;
      access_arrivals <= arrivals(push_beat.probe.texel, push_beat.number);
    end
    if (issue_even_write) begin
      access_even_fill <= fill_first;
    end
    if (issue_odd_write) begin
      access_odd_fill <= odd_fill;
    end
  end

  // Use the speculative read when the pushed beat hits wherever it looks and nothing is ahead of it
  logic speculation_match;
  logic push_all_hit;

  assign speculation_match = (push_beat.even_valid == speculation_even_valid)
                          && (push_beat.odd_valid == speculation_odd_valid)
                          && (!speculation_even_valid || push_beat.even_index == speculation_even_index)
                          && (!speculation_odd_valid || push_beat.odd_index == speculation_odd_index)
                          && ((push_even_banks & ~speculation_even_banks) == 2'b00)
                          && ((push_odd_banks & ~speculation_odd_banks) == 2'b00);
  assign push_all_hit = (!push_beat.even_valid || push_even_hit) && (!push_beat.odd_valid || push_odd_hit);
  assign speculation_taken = push_valid && speculation_valid && speculation_match && push_all_hit
                          && !head_valid && !issue_valid
                          && (!push_beat.first || (credit_ready && speculation_lanes_ready));

  // Take a hit past the queue when speculation fails
  // With fewer than eight lanes a first beat can fail speculation because the
  // lanes still hold the previous probe, and through the queue it would reach
  // the gather after they run out. If the lanes are free for it two cycles
  // after its push, the banks are read for the pushed beat in the push cycle
  // and a hit goes on to the access stage. That read replaces the speculative
  // read of the beat ahead, and it can't wait for the hit, which is known late
  // in the cycle, so a miss leaves its data unused. Otherwise a hit loads the
  // issue stage in its push cycle. The probe's later beats follow it.
  if (LANES >= 8) begin : g_no_bypass
    assign bypass = 1'b0;
    assign direct_read = 1'b0;
    assign direct_taken = 1'b0;
  end else begin : g_bypass
    logic speculation_fits;

    assign speculation_fits = speculation_valid && speculation_match
                           && (!push_beat.first || (credit_ready && speculation_lanes_ready));
    assign direct_read = push_valid && !head_valid && !issue_valid && !bist_mode && !speculation_fits
                      && (!push_beat.first || (credit_ready && direct_lanes_ready));
    assign direct_taken = direct_read && push_all_hit;
    assign bypass = push_valid && push_all_hit && !head_valid && !speculation_taken && !direct_taken
                 && (!push_beat.first || (credit_ready && lanes_ready));
  end

  // Line stage: bank outputs registered at the macros and nothing else before them
  logic [63:0] even_bank0_out;
  logic [63:0] even_bank1_out;
  logic [63:0] odd_bank0_out;
  logic [63:0] odd_bank1_out;

  always_ff @(posedge clk) begin
    if (even_read_pending[0] || bist_mode) begin
      even_bank0_out <= even_bank0_data;
    end
    if (even_read_pending[1] || bist_mode) begin
      even_bank1_out <= even_bank1_data;
    end
    if (odd_read_pending[0] || bist_mode) begin
      odd_bank0_out <= odd_bank0_data;
    end
    if (odd_read_pending[1] || bist_mode) begin
      odd_bank1_out <= odd_bank1_data;
    end
  end

  assign bist_read_data[0] = even_bank0_out;
  assign bist_read_data[1] = even_bank1_out;
  assign bist_read_data[2] = odd_bank0_out;
  assign bist_read_data[3] = odd_bank1_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= access_valid || speculation_taken;
    end
  end

  // The access stage is empty whenever a speculative beat can be taken
  always_ff @(posedge clk) begin
    if (access_valid || speculation_valid) begin
      line_first <= access_valid ? access_first : push_beat.first;
      line_last <= access_valid ? access_last : push_beat.last;
      line_number <= access_valid ? access_number : push_beat.number;
      line_even_miss <= access_valid && access_even_miss;
      line_odd_miss <= access_valid && access_odd_miss;
      line_probe <= access_valid ? access_probe : push_beat.probe;
      line_arrivals <= access_valid ? access_arrivals : arrivals(push_beat.probe.texel, push_beat.number);
    end
    if (access_valid && access_even_miss) begin
      line_even_fill <= access_even_fill;
    end
    if (access_valid && access_odd_miss) begin
      line_odd_fill <= access_odd_fill;
    end
  end

  assign even_line = line_even_miss ? line_even_fill : {even_bank1_out, even_bank0_out};
  assign odd_line = line_odd_miss ? line_odd_fill : {odd_bank1_out, odd_bank0_out};

  // Credits
  logic probe_started;

  assign probe_started = (issue && head_first) || ((speculation_taken || bypass || direct_taken) && push_beat.first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS[3:0];
    end else if (probe_started != probe_left) begin
      credits <= probe_left ? credits + 4'd1 : credits - 4'd1;
    end
  end

  assign busy = head_valid || issue_valid || access_valid || line_valid || (fill_count != 4'd0);

endmodule
