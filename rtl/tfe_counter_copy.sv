// Event counters and their register-clock copy
module tfe_counter_copy (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,

  input  logic [3:0]       event_probe,
  input  logic [3:0]       event_miss,
  input  logic [3:0]       event_stall,

  output logic [11:0][31:0] copy,
  output logic              copy_valid
);

  // Register the pipes' pulses, three counters for each pipe
  logic [11:0] event_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_in <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        event_in[3*p] <= event_probe[p];
        event_in[3*p+1] <= event_miss[p];
        event_in[3*p+2] <= event_stall[p];
      end
    end
  end

  logic [11:0][31:0] counter;
  logic [11:0][3:0]  counter_low;
  logic [11:0][27:0] counter_high;

  // Count in a low nibble and carry into the upper bits, which then load
  // only once in sixteen events
  for (genvar c = 0; c < 12; c++) begin : g_counter
    logic carry;
    assign carry = event_in[c] && (counter_low[c] == 4'hf);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_low[c] <= '0;
      end else if (event_in[c]) begin
        counter_low[c] <= counter_low[c] + 4'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_high[c] <= '0;
      end else if (carry) begin
        counter_high[c] <= counter_high[c] + 28'd1;
      end
    end

    assign counter[c] = {counter_high[c], counter_low[c]};
  end

  // Capture a snapshot when the register side asks, and hold it while
  // the acknowledge is high
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic [11:0][31:0] snapshot;

  tfe_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Capture nothing for 16 cycles after a core reset. A copy that the
  // reset interrupted then reads the old snapshot before it changes.
  logic [3:0] settle;
  logic       settled;
  assign settled = (settle == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  logic capture;
  assign capture = request_sync && !acknowledge && settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= counter;
    end
  end

  // Refresh the copy continuously on the register clock
  tfe_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      copy <= '0;
    end else if (request && acknowledge_sync) begin
      copy <= snapshot;
    end
  end

  // Flag the first copy after reg_rst_n
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      copy_valid <= 1'b0;
    end else if (request && acknowledge_sync) begin
      copy_valid <= 1'b1;
    end
  end

endmodule
