// Register block
module tfe_regs
  import tfe_pkg::*;
(
  input  logic              reg_clk,
  input  logic              reg_rst_n,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  input  logic              core_in_reset,
  input  logic              fill_error,
  input  logic              mbist_taken,
  input  logic              mbist_running,
  input  logic              mbist_done,
  input  logic [27:0]       mbist_fail,
  output logic              mbist_request,

  input  logic              copy_valid,
  input  logic [11:0][31:0] counter_copy
);

  localparam logic [31:0] IDENTIFICATION = 32'h5446_4531;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_MBIST_CTRL = 16'h0010;
  localparam logic [15:0] ADDRESS_MBIST_FAIL = 16'h0014;

  // Synchronize the core's status
  logic [4:0] core_state_sync;

  tfe_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in ({core_in_reset, fill_error, mbist_taken, mbist_running, mbist_done}),
    .sync_out (core_state_sync)
  );

  // Take the five bits as one state only when two samples in a row agree.
  // Bits that change at one core edge can resolve a reg_clk cycle apart, and
  // a single sample can then mix the old state with the new one.
  logic [4:0] core_state_last;
  logic [1:0] core_state_age;
  logic       core_state_stable;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      core_state_last <= '0;
    end else begin
      core_state_last <= core_state_sync;
    end
  end

  // Compare from the third edge after reg_rst_n on. Before it, a sample can
  // still be the synchronizer's reset value.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      core_state_age <= '0;
    end else if (core_state_age != 2'd3) begin
      core_state_age <= core_state_age + 2'd1;
    end
  end

  assign core_state_stable = (core_state_sync == core_state_last) && (core_state_age == 2'd3);

  logic [4:0] core_state;
  logic       core_state_valid;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      core_state <= '0;
      core_state_valid <= 1'b0;
    end else if (core_state_stable) begin
      core_state <= core_state_sync;
      core_state_valid <= 1'b1;
    end
  end

  logic in_reset;
  logic fill_error_seen;
  logic taken;
  logic running;
  logic done;
  assign {in_reset, fill_error_seen, taken, running, done} = core_state;

  // Register the port
  logic        request;
  logic        write;
  logic [15:0] address;
  logic        write_run;
  logic [30:0] unused_write_data;
  assign unused_write_data = reg_wdata[31:1];

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req) begin
      write <= reg_write;
      address <= reg_addr;
      write_run <= reg_wdata[0];
    end
  end

  // Decode the read
  logic [31:0] read_value;
  logic [3:0]  counter_index;
  logic        counter_address;
  assign counter_index = 4'(3 * address[5:4]) + 4'(address[3:2]);
  assign counter_address = (address[15:6] == 10'h004) && (address[3:2] != 2'd3)
                        && (address[1:0] == 2'd0);

  // Read one MBIST state at a time
  logic [2:0] mbist_state;

  always_comb begin
    if (running) begin
      mbist_state = 3'b010;
    end else if (mbist_request || taken) begin
      mbist_state = 3'b001;
    end else if (done) begin
      mbist_state = 3'b100;
    end else begin
      mbist_state = 3'b000;
    end
  end

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID: read_value = IDENTIFICATION;
      ADDRESS_CONFIG: read_value = {16'd0, 8'd4, 8'(LANES)};
      ADDRESS_STATUS: read_value = {30'd0, in_reset, fill_error_seen};
      ADDRESS_MBIST_CTRL: read_value = {29'd0, mbist_state};
      ADDRESS_MBIST_FAIL: read_value = mbist_state[2] ? {4'd0, mbist_fail} : 32'd0;
      default: begin
        // A mux over the 12 counters only: indexes 12 to 15 read zero
        for (int i = 0; i < 12; i++) begin
          if (counter_address && (counter_index == 4'(i))) begin
            read_value = counter_copy[i];
          end
        end
      end
    endcase
  end

  // Acknowledge once for each request
  // After reg_rst_n, wait for the core's state and a new counter copy. The
  // copy is not awaited while the core is in reset, because clk may stop then.
  logic ready;
  logic start;
  assign ready = core_state_valid && (copy_valid || in_reset);
  assign start = request && !reg_ack && ready;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (start) begin
      reg_ack <= 1'b1;
      reg_rdata <= write ? 32'd0 : read_value;
    end else if (!request) begin
      reg_ack <= 1'b0;
    end
  end

  // Request an MBIST run, ignored while one is pending or running
  logic mbist_write;
  assign mbist_write = start && write && (address == ADDRESS_MBIST_CTRL) && write_run;

  // Hold the request until the run is seen running. A core reset clears the
  // core's drain, and the core takes the request again after the release.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      mbist_request <= 1'b0;
    end else if (mbist_write && !mbist_state[0] && !mbist_state[1]) begin
      mbist_request <= 1'b1;
    end else if (running) begin
      mbist_request <= 1'b0;
    end
  end

endmodule
