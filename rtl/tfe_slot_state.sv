// Fill buffer slot state
module tfe_slot_state
  import tfe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            commit_valid,
  input  logic            commit_merge,

  input  logic            arrival_valid,
  input  logic [7:0]      arrival_slot,

  input  logic [1:0]      delivered_valid,
  input  logic [1:0][7:0] delivered_slot,
  input  logic [1:0]      queued,

  input  logic [3:0][7:0] head_slot,
  output logic [3:0]      head_outstanding,

  output logic [7:0]      next_slot,
  output logic            next_slot_valid,
  output logic            any_live
);

  localparam int GROUPS = SLOTS / 16;

  logic [SLOTS-1:0] outstanding;
  logic [SLOTS-1:0] live;

  // A slot owes one delivery for each order queue entry that names it,
  // so it is freed after a delivery that leaves no entry naming it.
  // No merge is in flight then, because the table stops matching an
  // entry in the cycle that its fill arrives, and a delivery is checked
  // in the cycle after it.
  logic       allocate;
  logic [1:0] last;

  assign allocate = commit_valid && !commit_merge;
  assign last = delivered_valid & ~queued;

  // Update the slots in groups of eight, each group only in a cycle that
  // changes one of its slots, so that a clock gate can hold the others
  localparam int BANDS = SLOTS / 8;

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    logic [7:0] live_next;
    logic [7:0] outstanding_next;
    logic [7:0] live_touched;
    logic [7:0] outstanding_touched;

    for (genvar i = 0; i < 8; i++) begin : g_slot
      localparam int S = 8 * b + i;
      logic allocated;
      logic freed;
      logic arrived;
      assign allocated = allocate && (next_slot == 8'(S));
      assign freed = (last[0] && delivered_slot[0] == 8'(S)) || (last[1] && delivered_slot[1] == 8'(S));
      assign arrived = arrival_valid && (arrival_slot == 8'(S));
      assign live_touched[i] = allocated || freed;
      assign live_next[i] = allocated || (!freed && live[S]);
      assign outstanding_touched[i] = allocated || arrived;
      assign outstanding_next[i] = allocated || (!arrived && outstanding[S]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live[8*b +: 8] <= '0;
      end else if (live_touched != '0) begin
        live[8*b +: 8] <= live_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[8*b +: 8] <= '0;
      end else if (outstanding_touched != '0) begin
        outstanding[8*b +: 8] <= outstanding_next;
      end
    end
  end

  // Look up the slots that the pipes' heads name
  for (genvar p = 0; p < 4; p++) begin : g_head
    assign head_outstanding[p] = outstanding[head_slot[p]];
  end

  // Find the next free slot one cycle ahead, in groups of 16
  logic [SLOTS-1:0]  free_slots;
  logic [GROUPS-1:0] group_free;
  logic [3:0]        group_first [GROUPS];

  always_comb begin
    free_slots = ~live;
    if (next_slot_valid) begin
      free_slots[next_slot] = 1'b0;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_free[g] = 1'b0;
      group_first[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (free_slots[16 * g + i]) begin
          group_free[g] = 1'b1;
          group_first[g] = 4'(i);
        end
      end
    end
  end

  logic [7:0] first_free;

  always_comb begin
    first_free = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        first_free = {4'(g), group_first[g]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
      next_slot_valid <= 1'b0;
    end else if (allocate || !next_slot_valid) begin
      next_slot <= first_free;
      next_slot_valid <= (group_free != '0);
    end
  end

  // Report whether any slot is live
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_live <= 1'b0;
    end else begin
      any_live <= (live != '0);
    end
  end

endmodule
