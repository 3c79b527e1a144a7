// Strip miss queue of one pipe
module tfe_miss_queue
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 miss_valid,
  input  logic [LINE_BITS-1:0] miss_addr,
  output logic                 miss_credit,

  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  input  logic                 pop
);

  localparam int POINTER_BITS = $clog2(MISS_QUEUE_DEPTH);

  logic                 arrival_valid;
  logic [LINE_BITS-1:0] arrival_line;
  logic [LINE_BITS-1:0] storage [MISS_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;

  // Register the pipe's miss
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      arrival_line <= miss_addr;
    end
  end

  // Offer the oldest miss, or the new one when nothing is stored
  logic stored;
  assign stored = (count != '0);
  assign head_valid = stored || arrival_valid;
  assign head_line = stored ? storage[read_pointer] : arrival_line;

  // Store the new miss unless the arbiter takes it at once
  logic store;
  logic take_stored;
  assign take_stored = pop && stored;
  assign store = arrival_valid && !(pop && !stored);

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= arrival_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (take_stored) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (store != take_stored) begin
        count <= store ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // Return one credit for each miss taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_credit <= 1'b0;
    end else begin
      miss_credit <= pop;
    end
  end

endmodule
