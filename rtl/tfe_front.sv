// Pipe front end
module tfe_front
  import tfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_enable,
  input  logic         req_valid,
  output logic         req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 127 and 126 are reserved.
  input  logic [127:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         beat_valid,
  input  logic         beat_ready,
  output beat_t        beat,
  output logic         idle
);

  // Derivative sizes
  typedef struct packed {
    logic [19:0] u;
    logic [19:0] v;
    logic [27:0] base;
    logic [3:0]  width_log;
    logic [3:0]  height_log;
    logic        bc1;
    logic [1:0]  format;
    logic [3:0]  top;
    logic [3:0]  shorter_log;
    logic [3:0]  longer_log;
    logic [10:0] major_size;
    logic [10:0] minor_size;
    logic [11:0] step_u;
    logic [11:0] step_v;
  } measure_t;

  // Levels
  typedef struct packed {
    logic [19:0] u;
    logic [19:0] v;
    logic [27:0] base;
    logic [3:0]  width_log;
    logic [3:0]  height_log;
    logic        bc1;
    logic [1:0]  format;
    logic [3:0]  shorter_log;
    logic [3:0]  longer_log;
    logic [1:0]  k;
    logic [3:0]  fine;
    logic [3:0]  coarse;
    logic [3:0]  level_weight;
    logic [11:0] step_u;
    logic [11:0] step_v;
  } detail_t;

  // Request held while its probes leave
  typedef struct packed {
    logic [19:0] u;
    logic [19:0] v;
    logic [27:0] fine_base;
    logic [3:0]  width_log;
    logic [3:0]  height_log;
    logic        bc1;
    logic [1:0]  format;
    logic [1:0]  k;
    logic [3:0]  fine;
    logic [3:0]  coarse;
    logic [3:0]  level_weight;
    logic [19:0] step_u_size;
    logic        step_u_negative;
    logic [19:0] step_v_size;
    logic        step_v_negative;
  } sequencer_t;

  // Texture and levels of a probe
  typedef struct packed {
    logic [27:0] fine_base;
    logic [3:0]  width_log;
    logic [3:0]  height_log;
    logic        bc1;
    logic [1:0]  format;
    logic [3:0]  fine;
    logic [3:0]  coarse;
    logic [2:0]  number;
    logic        last_of_request;
    logic [1:0]  k;
    logic [3:0]  level_weight;
  } probe_info_t;

  // Probe position
  typedef struct packed {
    logic [23:0] position_u;
    logic [23:0] position_v;
    logic [4:0]  shift;
    probe_info_t info;
  } position_t;

  // Footprint on one level
  typedef struct packed {
    logic [11:0] x_texel;
    logic        x_past_center;
    logic [3:0]  x_weight;
    logic        x_cross;
    logic [11:0] y_texel;
    logic        y_past_center;
    logic [3:0]  y_weight;
    logic        y_cross;
  } level_footprint_t;

  // Footprints of a probe
  typedef struct packed {
    level_footprint_t fine;
    level_footprint_t coarse;
    logic [4:0]       fine_size_log;
    probe_info_t      info;
  } footprint_t;

  // Lines of one level, as one cache looks them up
  typedef struct packed {
    logic [27:0]      level_base;
    logic [1:0][9:0]  unit;
    logic [1:0][19:0] row_start;
    logic [1:0][3:0]  index_row;
    logic             cross_x;
    logic             cross_y;
  } cache_lines_t;

  // Probe held while its beats leave
  typedef struct packed {
    cache_lines_t even;
    cache_lines_t odd;
    probe_t       probe;
  } lookup_t;

  // Log2 of a size at a level, clamped at zero
  function automatic logic [3:0] shrink(logic [3:0] size_log, logic [3:0] level);
    return (size_log > level) ? size_log - level : 4'd0;
  endfunction

  logic [125:0] request_data;
  logic         request_valid;
  logic         request_valid_next;
  measure_t     measure;
  measure_t     measure_next;
  logic         measure_valid;
  detail_t      detail;
  detail_t      detail_next;
  logic         detail_valid;
  sequencer_t   sequencer;
  sequencer_t   sequencer_next;
  logic         sequencer_valid;
  logic         sequencer_valid_next;
  logic [2:0]   probe_number;
  logic [2:0]   probe_number_next;
  logic [1:0]   sequencer_k_next;
  position_t    position;
  position_t    position_next;
  logic         position_valid;
  footprint_t   footprint;
  footprint_t   footprint_next;
  logic         footprint_valid;
  lookup_t      lookup;
  lookup_t      lookup_next;
  logic         lookup_valid;
  logic         lookup_valid_next;
  logic [1:0]   beat_number;
  logic [1:0]   beat_number_next;
  logic [2:0]   beats_next;
  beat_t        push_beat;

  logic         accept;
  logic         request_stall;
  logic         sequencer_stall;
  logic         lookup_stall;
  logic         request_take;
  logic         request_take_next;
  logic         sequencer_last;
  logic         sequencer_last_next;
  logic         sequencer_take;
  logic         sequencer_take_next;
  logic         lookup_last;
  logic         lookup_last_next;
  logic         lookup_take;
  logic         lookup_take_next;
  logic         queue_space;
  logic         queue_space_next;
  logic         push;

  // Stage control. A stage loads when it is empty or its last probe or
  // beat leaves. The take signals are registered from the prediction
  // below, so each stage enable is a flop output.
  assign push = lookup_valid & queue_space;
  assign lookup_last = beat_number == 2'(lookup.probe.beats - 3'd1);
  assign sequencer_last = probe_number == 3'((4'd1 << sequencer.k) - 4'd1);
  assign lookup_take = ~lookup_stall;
  assign sequencer_take = ~sequencer_stall;
  assign request_take = ~request_stall;
  assign accept = req_valid & req_ready;

  assign idle = ~(request_valid | measure_valid | detail_valid | sequencer_valid
                | position_valid | footprint_valid | lookup_valid | beat_valid);

  // Predict the stage control of the next cycle. req_ready is registered
  // from it too, so a request is only offered to a request register that
  // will load. beat_ready enters only through the queue space.
  assign queue_space_next = ~((~queue_space | push) & beat_valid & ~beat_ready);
  assign request_valid_next = request_take ? accept : request_valid;
  assign sequencer_valid_next = sequencer_take ? detail_valid : sequencer_valid;
  assign sequencer_k_next = (sequencer_take & detail_valid) ? detail.k : sequencer.k;

  always_comb begin
    probe_number_next = probe_number;
    if (sequencer_take) begin
      probe_number_next = 3'd0;
    end else if (lookup_take) begin
      probe_number_next = probe_number + 3'd1;
    end
    beat_number_next = beat_number;
    if (lookup_take) begin
      beat_number_next = 2'd0;
    end else if (push) begin
      beat_number_next = beat_number + 2'd1;
    end
  end

  assign lookup_valid_next = lookup_take ? footprint_valid : lookup_valid;
  assign beats_next = (lookup_take & footprint_valid) ? lookup_next.probe.beats : lookup.probe.beats;
  assign lookup_last_next = beat_number_next == 2'(beats_next - 3'd1);
  assign sequencer_last_next = probe_number_next == 3'((4'd1 << sequencer_k_next) - 4'd1);
  assign lookup_take_next = ~lookup_valid_next | (queue_space_next & lookup_last_next);
  assign sequencer_take_next = ~sequencer_valid_next | (lookup_take_next & sequencer_last_next);
  assign request_take_next = ~request_valid_next | sequencer_take_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stall <= 1'b0;
      sequencer_stall <= 1'b0;
      lookup_stall <= 1'b0;
    end else begin
      request_stall <= ~request_take_next;
      sequencer_stall <= ~sequencer_take_next;
      lookup_stall <= ~lookup_take_next;
    end
  end

  // Request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      req_ready <= accept_enable & request_take_next;
      request_valid <= request_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= '0;
    end else if (accept) begin
      request_data <= req_data[125:0];
    end
  end

  // Compare derivative sizes in cycle 1
  logic [11:0] dudx;
  logic [11:0] dvdx;
  logic [11:0] dudy;
  logic [11:0] dvdy;
  logic [3:0]  width_log;
  logic [3:0]  height_log;
  logic [1:0]  format;
  logic [10:0] x_size;
  logic [10:0] y_size;
  logic        major_x;
  logic [3:0]  full_columns;
  logic [3:0]  full_rows;

  assign dudx = request_data[51:40];
  assign dvdx = request_data[63:52];
  assign dudy = request_data[75:64];
  assign dvdy = request_data[87:76];
  assign width_log = request_data[119:116];
  assign height_log = request_data[123:120];
  assign format = request_data[125:124];

  assign x_size = (dudx[10:0] >= dvdx[10:0]) ? dudx[10:0] : dvdx[10:0];
  assign y_size = (dudy[10:0] >= dvdy[10:0]) ? dudy[10:0] : dvdy[10:0];
  assign major_x = x_size >= y_size;

  // Sort the line exponents of level 0
  assign full_columns = shrink(width_log, (format == FORMAT_BC1) ? 4'd3 : 4'd2);
  assign full_rows = shrink(height_log, 4'd2);

  always_comb begin
    measure_next.u = request_data[19:0];
    measure_next.v = request_data[39:20];
    measure_next.base = request_data[115:88];
    measure_next.width_log = width_log;
    measure_next.height_log = height_log;
    measure_next.bc1 = format == FORMAT_BC1;
    measure_next.format = (format == 2'd3) ? FORMAT_BC3 : format;
    measure_next.top = (width_log > height_log) ? width_log : height_log;
    measure_next.shorter_log = (full_columns < full_rows) ? full_columns : full_rows;
    measure_next.longer_log = (full_columns < full_rows) ? full_rows : full_columns;
    measure_next.major_size = major_x ? x_size : y_size;
    measure_next.minor_size = major_x ? y_size : x_size;
    measure_next.step_u = major_x ? dudx : dudy;
    measure_next.step_v = major_x ? dvdx : dvdy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else if (sequencer_take) begin
      measure_valid <= request_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure <= '0;
    end else if (sequencer_take & request_valid) begin
      measure <= measure_next;
    end
  end

  // Find the level of detail in cycle 2
  tfe_probe_lod u_lod (
    .major_size   (measure.major_size),
    .minor_size   (measure.minor_size),
    .top          (measure.top),
    .k            (detail_next.k),
    .fine         (detail_next.fine),
    .coarse       (detail_next.coarse),
    .level_weight (detail_next.level_weight)
  );

  always_comb begin
    detail_next.u = measure.u;
    detail_next.v = measure.v;
    detail_next.base = measure.base;
    detail_next.width_log = measure.width_log;
    detail_next.height_log = measure.height_log;
    detail_next.bc1 = measure.bc1;
    detail_next.format = measure.format;
    detail_next.shorter_log = measure.shorter_log;
    detail_next.longer_log = measure.longer_log;
    detail_next.step_u = measure.step_u;
    detail_next.step_v = measure.step_v;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail_valid <= 1'b0;
    end else if (sequencer_take) begin
      detail_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail <= '0;
    end else if (sequencer_take & measure_valid) begin
      detail <= detail_next;
    end
  end

  // Convert the steps and find the fine level base in cycle 3
  tfe_addr_offset u_fine_offset (
    .base        (detail.base),
    .level       (detail.fine),
    .shorter_log (detail.shorter_log),
    .longer_log  (detail.longer_log),
    .level_base  (sequencer_next.fine_base)
  );

  tfe_probe_fix u_fix_u (
    .derivative (detail.step_u[10:0]),
    .magnitude  (sequencer_next.step_u_size)
  );

  tfe_probe_fix u_fix_v (
    .derivative (detail.step_v[10:0]),
    .magnitude  (sequencer_next.step_v_size)
  );

  always_comb begin
    sequencer_next.u = detail.u;
    sequencer_next.v = detail.v;
    sequencer_next.width_log = detail.width_log;
    sequencer_next.height_log = detail.height_log;
    sequencer_next.bc1 = detail.bc1;
    sequencer_next.format = detail.format;
    sequencer_next.k = detail.k;
    sequencer_next.fine = detail.fine;
    sequencer_next.coarse = detail.coarse;
    sequencer_next.level_weight = detail.level_weight;
    sequencer_next.step_u_negative = detail.step_u[11];
    sequencer_next.step_v_negative = detail.step_v[11];
  end

  // Hold the request for its 2^k probes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_valid <= 1'b0;
      probe_number <= 3'd0;
    end else begin
      sequencer_valid <= sequencer_valid_next;
      probe_number <= probe_number_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer <= '0;
    end else if (sequencer_take & detail_valid) begin
      sequencer <= sequencer_next;
    end
  end

  // Place the probe in cycle 4
  tfe_probe_step u_step_u (
    .coordinate    (sequencer.u),
    .step_size     (sequencer.step_u_size),
    .step_negative (sequencer.step_u_negative),
    .k             (sequencer.k),
    .number        (probe_number),
    .position      (position_next.position_u)
  );

  tfe_probe_step u_step_v (
    .coordinate    (sequencer.v),
    .step_size     (sequencer.step_v_size),
    .step_negative (sequencer.step_v_negative),
    .k             (sequencer.k),
    .number        (probe_number),
    .position      (position_next.position_v)
  );

  always_comb begin
    position_next.shift = {3'd0, sequencer.k} + 5'd1 + {1'b0, sequencer.fine};
    position_next.info.fine_base = sequencer.fine_base;
    position_next.info.width_log = sequencer.width_log;
    position_next.info.height_log = sequencer.height_log;
    position_next.info.bc1 = sequencer.bc1;
    position_next.info.format = sequencer.format;
    position_next.info.fine = sequencer.fine;
    position_next.info.coarse = sequencer.coarse;
    position_next.info.number = probe_number;
    position_next.info.last_of_request = sequencer_last;
    position_next.info.k = sequencer.k;
    position_next.info.level_weight = sequencer.level_weight;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      footprint_valid <= 1'b0;
    end else if (lookup_take) begin
      position_valid <= sequencer_valid;
      footprint_valid <= position_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (lookup_take & sequencer_valid) begin
      position <= position_next;
    end
  end

  // Find the footprint texels in cycle 5
  probe_info_t position_info;
  logic [5:0]  width_u;
  logic [5:0]  width_v;
  logic [3:0]  column_log;
  logic [3:0]  row_log;

  assign position_info = position.info;
  assign width_u = {2'd0, position_info.width_log} + 6'd8 - {2'd0, position_info.fine};
  assign width_v = {2'd0, position_info.height_log} + 6'd8 - {2'd0, position_info.fine};
  assign column_log = shrink(position_info.width_log, position_info.bc1 ? 4'd3 : 4'd2);
  assign row_log = shrink(position_info.height_log, 4'd2);

  tfe_addr_footprint u_footprint_x (
    .position           (position.position_u),
    .shift              (position.shift),
    .width              (width_u[5] ? 5'd0 : width_u[4:0]),
    .coarse_step        (position_info.coarse != position_info.fine),
    .wide_unit          (position_info.bc1),
    .fine_multiple      (column_log > position_info.fine),
    .coarse_multiple    (column_log > position_info.coarse),
    .fine_texel         (footprint_next.fine.x_texel),
    .fine_past_center   (footprint_next.fine.x_past_center),
    .fine_weight        (footprint_next.fine.x_weight),
    .fine_cross         (footprint_next.fine.x_cross),
    .coarse_texel       (footprint_next.coarse.x_texel),
    .coarse_past_center (footprint_next.coarse.x_past_center),
    .coarse_weight      (footprint_next.coarse.x_weight),
    .coarse_cross       (footprint_next.coarse.x_cross)
  );

  tfe_addr_footprint u_footprint_y (
    .position           (position.position_v),
    .shift              (position.shift),
    .width              (width_v[5] ? 5'd0 : width_v[4:0]),
    .coarse_step        (position_info.coarse != position_info.fine),
    .wide_unit          (1'b0),
    .fine_multiple      (row_log > position_info.fine),
    .coarse_multiple    (row_log > position_info.coarse),
    .fine_texel         (footprint_next.fine.y_texel),
    .fine_past_center   (footprint_next.fine.y_past_center),
    .fine_weight        (footprint_next.fine.y_weight),
    .fine_cross         (footprint_next.fine.y_cross),
    .coarse_texel       (footprint_next.coarse.y_texel),
    .coarse_past_center (footprint_next.coarse.y_past_center),
    .coarse_weight      (footprint_next.coarse.y_weight),
    .coarse_cross       (footprint_next.coarse.y_cross)
  );

  assign footprint_next.fine_size_log = {1'b0, shrink(column_log, position_info.fine)} + {1'b0, shrink(row_log, position_info.fine)};
  assign footprint_next.info = position_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      footprint <= '0;
    end else if (lookup_take & position_valid) begin
      footprint <= footprint_next;
    end
  end

  // Find the lines and texel places in cycle 6
  probe_info_t      footprint_info;
  logic [3:0]       footprint_column_log;
  cache_lines_t     fine_lines;
  cache_lines_t     coarse_lines;
  texel_sel_t [3:0] fine_texels;
  texel_sel_t [3:0] coarse_texels;
  logic [2:0]       fine_count;
  logic [2:0]       coarse_count;

  assign footprint_info = footprint.info;
  assign footprint_column_log = shrink(footprint_info.width_log, footprint_info.bc1 ? 4'd3 : 4'd2);

  // The coarse level starts where the fine level ends
  assign fine_lines.level_base = footprint_info.fine_base;
  assign coarse_lines.level_base = footprint_info.fine_base
                                 + ((footprint_info.coarse != footprint_info.fine) ? (28'd1 << footprint.fine_size_log) : 28'd0);

  tfe_addr_level u_fine_level (
    .bc1           (footprint_info.bc1),
    .x_texel       (footprint.fine.x_texel),
    .x_past_center (footprint.fine.x_past_center),
    .x_cross       (footprint.fine.x_cross),
    .y_texel       (footprint.fine.y_texel),
    .y_past_center (footprint.fine.y_past_center),
    .y_cross       (footprint.fine.y_cross),
    .width_log     (shrink(footprint_info.width_log, footprint_info.fine)),
    .height_log    (shrink(footprint_info.height_log, footprint_info.fine)),
    .column_log    (shrink(footprint_column_log, footprint_info.fine)),
    .unit          (fine_lines.unit),
    .row_start     (fine_lines.row_start),
    .index_row     (fine_lines.index_row),
    .texel         (fine_texels)
  );

  tfe_addr_level u_coarse_level (
    .bc1           (footprint_info.bc1),
    .x_texel       (footprint.coarse.x_texel),
    .x_past_center (footprint.coarse.x_past_center),
    .x_cross       (footprint.coarse.x_cross),
    .y_texel       (footprint.coarse.y_texel),
    .y_past_center (footprint.coarse.y_past_center),
    .y_cross       (footprint.coarse.y_cross),
    .width_log     (shrink(footprint_info.width_log, footprint_info.coarse)),
    .height_log    (shrink(footprint_info.height_log, footprint_info.coarse)),
    .column_log    (shrink(footprint_column_log, footprint_info.coarse)),
    .unit          (coarse_lines.unit),
    .row_start     (coarse_lines.row_start),
    .index_row     (coarse_lines.index_row),
    .texel         (coarse_texels)
  );

  assign fine_lines.cross_x = footprint.fine.x_cross;
  assign fine_lines.cross_y = footprint.fine.y_cross;
  assign coarse_lines.cross_x = footprint.coarse.x_cross;
  assign coarse_lines.cross_y = footprint.coarse.y_cross;

  // Count the lines of each level
  assign fine_count = {footprint.fine.x_cross & footprint.fine.y_cross,
                       footprint.fine.x_cross ^ footprint.fine.y_cross,
                       ~(footprint.fine.x_cross | footprint.fine.y_cross)};
  assign coarse_count = {footprint.coarse.x_cross & footprint.coarse.y_cross,
                         footprint.coarse.x_cross ^ footprint.coarse.y_cross,
                         ~(footprint.coarse.x_cross | footprint.coarse.y_cross)};

  // Send the fine level to the cache of its parity
  always_comb begin
    lookup_next.even = footprint_info.fine[0] ? coarse_lines : fine_lines;
    lookup_next.odd = footprint_info.fine[0] ? fine_lines : coarse_lines;
    lookup_next.probe.last_of_request = footprint_info.last_of_request;
    lookup_next.probe.k = footprint_info.k;
    lookup_next.probe.number = footprint_info.number;
    lookup_next.probe.level_weight = footprint_info.level_weight;
    lookup_next.probe.fy_coarse = footprint.coarse.y_weight;
    lookup_next.probe.fx_coarse = footprint.coarse.x_weight;
    lookup_next.probe.fy_fine = footprint.fine.y_weight;
    lookup_next.probe.fx_fine = footprint.fine.x_weight;
    lookup_next.probe.format = footprint_info.format;
    lookup_next.probe.fine_odd = footprint_info.fine[0];
    lookup_next.probe.beats = (fine_count > coarse_count) ? fine_count : coarse_count;
    lookup_next.probe.texel = {coarse_texels, fine_texels};
  end

  // Hold the probe for its beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      beat_number <= 2'd0;
    end else begin
      lookup_valid <= lookup_valid_next;
      beat_number <= beat_number_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup <= '0;
    end else if (lookup_take & footprint_valid) begin
      lookup <= lookup_next;
    end
  end

  // Address the beat in cycle 7
  tfe_addr_beat u_even_beat (
    .number     (beat_number),
    .level_base (lookup.even.level_base),
    .unit       (lookup.even.unit),
    .row_start  (lookup.even.row_start),
    .index_row  (lookup.even.index_row),
    .cross_x    (lookup.even.cross_x),
    .cross_y    (lookup.even.cross_y),
    .valid      (push_beat.even_valid),
    .line       (push_beat.even_line),
    .index      (push_beat.even_index)
  );

  tfe_addr_beat u_odd_beat (
    .number     (beat_number),
    .level_base (lookup.odd.level_base),
    .unit       (lookup.odd.unit),
    .row_start  (lookup.odd.row_start),
    .index_row  (lookup.odd.index_row),
    .cross_x    (lookup.odd.cross_x),
    .cross_y    (lookup.odd.cross_y),
    .valid      (push_beat.odd_valid),
    .line       (push_beat.odd_line),
    .index      (push_beat.odd_index)
  );

  assign push_beat.first = beat_number == 2'd0;
  assign push_beat.last = lookup_last;
  assign push_beat.number = beat_number;
  assign push_beat.probe = lookup.probe;

  // Queue the beats
  tfe_front_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_beat  (push_beat),
    .space      (queue_space),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

endmodule
