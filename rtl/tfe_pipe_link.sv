// Miss, fill and relay link of a pipe
module tfe_pipe_link
  import tfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 even_miss,
  input  logic [LINE_BITS-1:0] even_miss_line,
  input  logic                 odd_miss,
  input  logic [LINE_BITS-1:0] odd_miss_line,
  output logic                 miss_room_low,
  output logic                 miss_queue_empty,

  output logic                 miss_valid,
  output logic [LINE_BITS-1:0] miss_addr,
  input  logic                 miss_credit,

  input  logic                 fill_valid,
  input  logic [127:0]         fill_data,
  output logic                 fill_credit,
  output logic                 local_fill_valid,
  output logic [127:0]         local_fill_data,
  input  logic [1:0]           fills_taken,

  input  logic                 relay_fill_valid,
  output logic                 relay_miss_valid,
  output logic [LINE_BITS-1:0] relay_miss_addr,
  output logic                 relay_fill_credit,
  input  logic                 relay_miss_credit,

  output logic                 far_fill_valid,
  output logic [127:0]         far_fill_data,
  output logic                 far_miss_credit,
  input  logic                 far_miss_valid,
  input  logic [LINE_BITS-1:0] far_miss_addr,
  input  logic                 far_fill_credit
);

  localparam int QUEUE_DEPTH = 4;

  // Register the strip-side inputs
  logic miss_credit_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_credit_in <= 1'b0;
      local_fill_valid <= 1'b0;
      far_fill_valid <= 1'b0;
    end else begin
      miss_credit_in <= miss_credit;
      local_fill_valid <= fill_valid;
      far_fill_valid <= relay_fill_valid;
    end
  end

  // One fill register feeds the data stage and the far side
  always_ff @(posedge clk) begin
    if (fill_valid || relay_fill_valid) begin
      local_fill_data <= fill_data;
    end
  end

  assign far_fill_data = local_fill_data;

  // Miss queue
  logic [LINE_BITS-1:0] queue_line [QUEUE_DEPTH];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           queue_count;
  logic [3:0]           credits;
  logic                 send;

  assign send = (queue_count != 3'd0) && (credits != 4'd0);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (even_miss && write_pointer == 2'(entry)) begin
        queue_line[entry] <= even_miss_line;
      end else if (odd_miss && write_pointer + {1'b0, even_miss} == 2'(entry)) begin
        queue_line[entry] <= odd_miss_line;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, even_miss} + {1'b0, odd_miss};
      read_pointer <= read_pointer + {1'b0, send};
      queue_count <= queue_count + {2'b0, even_miss} + {2'b0, odd_miss} - {2'b0, send};
    end
  end

  assign miss_room_low = (queue_count > 3'(QUEUE_DEPTH - 2));
  assign miss_queue_empty = (queue_count == 3'd0);

  // Count credits for the strip's miss queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(MISS_QUEUE_DEPTH);
    end else begin
      credits <= credits + {3'b0, miss_credit_in} - {3'b0, send};
    end
  end

  // Send the queue head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_addr <= queue_line[read_pointer];
    end
  end

  // Return fill credits one a cycle
  logic [3:0] credits_owed;
  logic [3:0] owed_total;
  logic       return_credit;

  assign owed_total = credits_owed + {2'b0, fills_taken};
  assign return_credit = (owed_total != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= 4'd0;
      fill_credit <= 1'b0;
    end else begin
      credits_owed <= owed_total - {3'b0, return_credit};
      fill_credit <= return_credit;
    end
  end

  // Relay the outer pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_miss_valid <= 1'b0;
      relay_fill_credit <= 1'b0;
      far_miss_credit <= 1'b0;
    end else begin
      relay_miss_valid <= far_miss_valid;
      relay_fill_credit <= far_fill_credit;
      far_miss_credit <= relay_miss_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (far_miss_valid) begin
      relay_miss_addr <= far_miss_addr;
    end
  end

endmodule
