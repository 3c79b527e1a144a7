// Beat output queue
module tfe_front_queue
  import tfe_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  push,
  input  beat_t push_beat,
  output logic  space,
  output logic  beat_valid,
  input  logic  beat_ready,
  output beat_t beat
);

  // The head is the output register. The spare entry takes the one beat
  // that can arrive after the consumer stops, so space is a register.
  logic  spare_valid;
  beat_t spare;
  logic  head_free;

  assign head_free = ~beat_valid | beat_ready;
  assign space = ~spare_valid;

  // Track occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        beat_valid <= spare_valid | push;
      end
      spare_valid <= (spare_valid | push) & ~head_free;
    end
  end

  // Load the head, from the spare entry first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (head_free & (spare_valid | push)) begin
      beat <= spare_valid ? spare : push_beat;
    end
  end

  // Catch a beat behind a held head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= '0;
    end else if (push & ~head_free) begin
      spare <= push_beat;
    end
  end

endmodule
