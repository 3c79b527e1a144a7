// MBIST run control
module tfe_mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            request,
  output logic            taken,
  output logic            running,
  output logic            done,
  output logic [27:0]     fail,

  input  logic            strip_quiet,
  input  logic [3:0]      pipe_idle,
  input  logic [3:0]      pipe_done,
  input  logic [3:0][5:0] pipe_fail,
  output logic [3:0]      pipe_hold,
  output logic [3:0]      pipe_start,

  output logic            buffer_start,
  input  logic            buffer_done,
  input  logic [3:0]      buffer_fail
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FINISHED
  } state_t;

  state_t state;

  // Synchronize the register block's request
  logic request_sync;

  tfe_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Register the pipes' status and the strip's own
  logic [3:0] idle_in;
  logic [3:0] done_in;
  logic       quiet_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_in <= '0;
      done_in <= '0;
      quiet_in <= 1'b0;
    end else begin
      idle_in <= pipe_idle;
      done_in <= pipe_done;
      quiet_in <= strip_quiet;
    end
  end

  // Take a request only after its previous one was withdrawn. The flag
  // resets high, so a request left pending by a core reset is taken again.
  logic armed;
  logic accept;
  assign accept = request_sync && armed && (state == IDLE || state == FINISHED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // Wait for 8 quiet cycles in a row
  logic [3:0] quiet_cycles;
  logic       quiet;
  logic       launch;
  assign quiet = quiet_in && (idle_in == 4'b1111);
  assign launch = (state == DRAIN) && quiet && (quiet_cycles == 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (state != DRAIN || !quiet) begin
      quiet_cycles <= '0;
    end else if (!launch) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  // Finish when every engine has dropped its done and raised it again
  logic [4:0] engine_done;
  logic [4:0] restarted;
  logic       finish;
  assign engine_done = {buffer_done, done_in};
  assign finish = (state == RUN) && (restarted == 5'b11111) && (engine_done == 5'b11111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= '0;
    end else if (launch) begin
      restarted <= '0;
    end else if (state == RUN) begin
      restarted <= restarted | ~engine_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (accept) begin
      state <= DRAIN;
    end else if (launch) begin
      state <= RUN;
    end else if (finish) begin
      state <= FINISHED;
    end
  end

  // Drive the pipes and the buffer's engine from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_hold <= '0;
      pipe_start <= '0;
      buffer_start <= 1'b0;
      taken <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      if (accept) begin
        pipe_hold <= 4'b1111;
      end else if (finish) begin
        pipe_hold <= 4'b0000;
      end
      pipe_start <= {4{launch}};
      buffer_start <= launch;
      if (accept) begin
        taken <= 1'b1;
      end else if (finish) begin
        taken <= 1'b0;
      end
      if (launch) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
      if (accept) begin
        done <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end
    end
  end

  // Keep the results of the last run for the register block, which
  // reads them only while done is high
  always_ff @(posedge clk) begin
    if (finish) begin
      fail <= {buffer_fail, pipe_fail[3], pipe_fail[2], pipe_fail[1], pipe_fail[0]};
    end
  end

endmodule
