// Fill delivery to the pipes
module tfe_fill_deliver
  import tfe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            l2_fill_valid,
  output logic            l2_fill_ready,
  input  logic [7:0]      l2_fill_id,
  input  logic [127:0]    l2_fill_data,

  output logic [7:0]      fill_slot,
  output logic            fill_received,
  input  logic            fill_outstanding,
  output logic            arrival_valid,
  output logic [1:0]      delivered_valid,
  output logic [1:0][7:0] delivered_slot,
  output logic            fill_error,

  input  logic [3:0]      head_valid,
  input  logic [3:0][7:0] head_slot,
  input  logic [3:0]      head_outstanding,
  output logic [3:0]      deliver,

  output logic            write_enable,
  output logic [7:0]      write_address,
  output logic [127:0]    write_data,
  output logic            read_enable,
  output logic [7:0]      read_address,
  output logic            read_capture,
  input  logic [127:0]    read_data,
  input  logic            bist_busy,

  input  logic [3:0]      fill_credit,
  output logic [3:0]      fill_valid,
  output logic [127:0]    north_data,
  output logic [127:0]    south_data
);

  localparam int CREDIT_BITS = $clog2(FILL_QUEUE_DEPTH + 1);

  // Register the L2 fill port
  logic         fill_in_valid;
  logic [7:0]   fill_in_id;
  logic [127:0] fill_in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_fill_ready <= 1'b0;
      fill_in_valid <= 1'b0;
    end else begin
      l2_fill_ready <= 1'b1;
      fill_in_valid <= l2_fill_valid && l2_fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_fill_valid && l2_fill_ready) begin
      fill_in_id <= l2_fill_id;
      fill_in_data <= l2_fill_data;
    end
  end

  // Drop a fill whose slot has no outstanding miss
  logic fill_dropped;
  assign fill_slot = fill_in_id;
  assign fill_received = fill_in_valid;
  assign arrival_valid = fill_in_valid && fill_outstanding;
  assign fill_dropped = fill_in_valid && !fill_outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_error <= 1'b0;
    end else if (fill_dropped) begin
      fill_error <= 1'b1;
    end
  end

  // Count the free entries of each pipe's fill queue
  logic [3:0]                  credit_return;
  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [3:0]                  credit_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit <= {4{CREDIT_BITS'(FILL_QUEUE_DEPTH)}};
    end else begin
      credit_return <= fill_credit;
      for (int p = 0; p < 4; p++) begin
        if (deliver[p] != credit_return[p]) begin
          credit[p] <= deliver[p] ? credit[p] - 1'b1 : credit[p] + 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign credit_ok[p] = (credit[p] != '0);
  end

  // Send a fill straight to every pipe whose head it is. The head's own
  // lookup shows that its miss is outstanding, which keeps the table's
  // compare off this path.
  logic [3:0] direct;
  logic [1:0] bus_direct;
  logic [3:0] stored;
  logic [3:0] candidate;

  for (genvar p = 0; p < 4; p++) begin : g_pipe
    assign direct[p] = fill_in_valid && head_valid[p] && head_outstanding[p]
                    && (head_slot[p] == fill_in_id) && credit_ok[p];
    assign stored[p] = head_valid[p] && !head_outstanding[p] && credit_ok[p];
    assign candidate[p] = stored[p] && !bus_direct[p / 2];
  end

  assign bus_direct[0] = direct[0] || direct[1];
  assign bus_direct[1] = direct[2] || direct[3];

  // Read one stored slot a cycle for the pipes on buses left free
  logic [1:0] last_read;
  logic [1:0] chosen;
  logic       reading;
  logic [7:0] read_slot;

  always_comb begin
    reading = 1'b0;
    chosen = last_read;
    for (int step = 1; step <= 4; step++) begin
      if (!reading && candidate[2'(last_read + 2'(step))]) begin
        reading = 1'b1;
        chosen = 2'(last_read + 2'(step));
      end
    end
  end

  assign read_slot = head_slot[chosen];

  logic [3:0] served;

  for (genvar p = 0; p < 4; p++) begin : g_served
    assign served[p] = reading && candidate[p] && (head_slot[p] == read_slot);
  end

  assign deliver = direct | served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_read <= 2'd3;
    end else if (reading) begin
      last_read <= chosen;
    end
  end

  // Report each bus's delivered slot a cycle later, once the order
  // queues have let go of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered_valid <= '0;
      delivered_slot <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        delivered_valid[b] <= deliver[2*b] || deliver[2*b+1];
        delivered_slot[b] <= bus_direct[b] ? fill_in_id : read_slot;
      end
    end
  end

  // Write every fill into its slot
  logic [127:0] direct_data_2;
  logic [127:0] direct_data_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= arrival_valid && !bist_busy;
      if (arrival_valid) begin
        write_address <= fill_in_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      write_data <= fill_in_data;
    end
  end

  // Issue the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_capture <= 1'b0;
    end else begin
      read_enable <= reading && !bist_busy;
      if (reading) begin
        read_address <= read_slot;
      end
      read_capture <= read_enable;
    end
  end

  // Delay the bus decisions and the direct data by the buffer's read
  // latency, so that both paths reach the bus register in the same cycle
  logic [3:0] valid_1;
  logic [3:0] valid_2;
  logic [3:0] valid_3;
  logic [1:0] direct_1;
  logic [1:0] direct_2;
  logic [1:0] direct_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= '0;
      valid_2 <= '0;
      valid_3 <= '0;
      direct_1 <= '0;
      direct_2 <= '0;
      direct_3 <= '0;
    end else begin
      valid_1 <= deliver;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      direct_1 <= bus_direct;
      direct_2 <= direct_1;
      direct_3 <= direct_2;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_1 != 2'b00) begin
      direct_data_2 <= write_data;
    end
    if (direct_2 != 2'b00) begin
      direct_data_3 <= direct_data_2;
    end
  end

  // Drive the buses
  logic [1:0] bus_load;
  assign bus_load[0] = valid_3[0] || valid_3[1];
  assign bus_load[1] = valid_3[2] || valid_3[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      north_data <= '0;
      south_data <= '0;
    end else begin
      fill_valid <= valid_3;
      if (bus_load[0]) begin
        north_data <= direct_3[0] ? direct_data_3 : read_data;
      end
      if (bus_load[1]) begin
        south_data <= direct_3[1] ? direct_data_3 : read_data;
      end
    end
  end

endmodule
