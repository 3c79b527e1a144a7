// Outstanding miss table
module tfe_miss_table
  import tfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lookup_valid,
  input  logic [1:0]            lookup_pipe,
  input  logic [LINE_BITS-1:0]  lookup_line,

  input  logic                  release_valid,
  input  logic [7:0]            release_slot,
  output logic                  release_found,

  input  logic [7:0]            next_slot,

  output logic                  commit_valid,
  output logic                  commit_merge,
  output logic [1:0]            commit_pipe,
  output logic [7:0]            commit_slot,
  output logic [LINE_BITS-1:0]  commit_line
);

  localparam int ENTRIES = MISS_TABLE_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]   entry_valid;
  logic [LINE_BITS-1:0] entry_line [ENTRIES];
  logic [7:0]           entry_slot [ENTRIES];

  logic                  result_valid;
  logic                  result_merge;
  logic [1:0]            result_pipe;
  logic [7:0]            result_slot;
  logic [LINE_BITS-1:0]  result_line;

  logic [ENTRY_BITS-1:0] next_entry;
  logic                  next_entry_valid;

  // Compare the lookup with every entry
  logic [ENTRIES-1:0] releasing;
  logic [ENTRIES-1:0] hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    assign releasing[e] = release_valid && entry_valid[e] && (entry_slot[e] == release_slot);
    assign hit[e] = entry_valid[e] && !releasing[e] && (entry_line[e] == lookup_line);
  end

  // Every outstanding miss holds exactly one entry, so the release
  // compare also tells whether a fill has an outstanding miss
  assign release_found = (releasing != '0);

  logic [7:0] hit_slot;

  always_comb begin
    hit_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_slot = hit_slot | (hit[e] ? entry_slot[e] : 8'd0);
    end
  end

  // Merge with the allocation that commits in this cycle, which the
  // entries do not show yet
  logic allocating;
  logic bypass;
  assign allocating = result_valid && !result_merge;
  assign bypass = allocating && (result_line == lookup_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_merge <= 1'b0;
      result_pipe <= 2'd0;
    end else begin
      result_valid <= lookup_valid;
      if (lookup_valid) begin
        result_merge <= bypass || (hit != '0);
        result_pipe <= lookup_pipe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      result_slot <= bypass ? next_slot : hit_slot;
      result_line <= lookup_line;
    end
  end

  // Commit the merge or the allocation
  assign commit_valid = result_valid;
  assign commit_merge = result_merge;
  assign commit_pipe = result_pipe;
  assign commit_slot = result_merge ? result_slot : next_slot;
  assign commit_line = result_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (releasing[e]) begin
          entry_valid[e] <= 1'b0;
        end else if (allocating && next_entry == ENTRY_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocating && next_entry == ENTRY_BITS'(e)) begin
        entry_line[e] <= result_line;
        entry_slot[e] <= next_slot;
      end
    end
  end

  // Find the next free entry one cycle ahead
  logic [ENTRIES-1:0]    free_entries;
  logic [ENTRY_BITS-1:0] first_free;
  logic                  any_free;

  always_comb begin
    free_entries = ~entry_valid;
    if (next_entry_valid) begin
      free_entries[next_entry] = 1'b0;
    end
  end

  always_comb begin
    any_free = 1'b0;
    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_entries[e]) begin
        any_free = 1'b1;
        first_free = ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry <= '0;
      next_entry_valid <= 1'b0;
    end else if (allocating || !next_entry_valid) begin
      next_entry <= first_free;
      next_entry_valid <= any_free;
    end
  end

endmodule
