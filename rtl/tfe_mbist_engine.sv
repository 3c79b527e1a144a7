// March C- engine for a group of macros
module tfe_mbist_engine #(
  parameter int MACROS = 6,
  parameter logic [MACROS-1:0] NARROW = '0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     busy,
  output logic                     done,
  output logic                     bist_clk_enable,
  output logic                     bist_mode,
  output logic                     bist_enable,
  output logic                     bist_write,
  output logic [7:0]               bist_address,
  output logic [63:0]              bist_write_data,
  input  logic [MACROS-1:0][63:0]  read_data,
  output logic [MACROS-1:0]        fail
);

  typedef enum logic [2:0] {
    IDLE,
    CLOCK_ON,
    MODE_ON,
    MARCH,
    MODE_OFF,
    CLOCK_OFF
  } state_t;

  state_t state;
  logic [2:0] element;
  logic       second_op;
  logic       background;
  logic [7:0] address;
  logic [1:0] guard;

  // March C- element table: read value, write value, direction
  logic element_reads;
  logic element_writes;
  logic read_value;
  logic write_value;
  logic descending;

  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    read_value = 1'b0;
    write_value = 1'b1;
    descending = 1'b0;
    case (element)
      3'd0: begin
        element_reads = 1'b0;
        write_value = 1'b0;
      end
      3'd1: begin
        read_value = 1'b0;
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        read_value = 1'b0;
        write_value = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin
        read_value = 1'b1;
        write_value = 1'b0;
        descending = 1'b1;
      end
      default: begin
        element_writes = 1'b0;
        read_value = 1'b0;
      end
    endcase
  end

  logic [63:0] pattern;
  assign pattern = background ? 64'h0 : 64'h5555_5555_5555_5555;

  logic op_write;
  logic op_value;
  assign op_write = element_reads ? second_op : 1'b1;
  assign op_value = op_write ? write_value : read_value;

  logic last_op_here;
  logic last_address;
  logic last_element;
  assign last_op_here = !(element_reads && element_writes) || second_op;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element = (element == 3'd5);

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      background <= 1'b0;
      address <= 8'd0;
      guard <= 2'd0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLOCK_ON;
            done <= 1'b0;
            guard <= 2'd0;
          end
        end
        CLOCK_ON: begin
          guard <= guard + 2'd1;
          if (guard == 2'd1) begin
            state <= MODE_ON;
            guard <= 2'd0;
          end
        end
        MODE_ON: begin
          guard <= guard + 2'd1;
          if (guard == 2'd1) begin
            state <= MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            background <= 1'b0;
            address <= 8'd0;
          end
        end
        MARCH: begin
          if (!last_op_here) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (!background) begin
              background <= 1'b1;
              element <= 3'd0;
              address <= 8'd0;
            end else begin
              state <= MODE_OFF;
              guard <= 2'd0;
            end
          end
        end
        MODE_OFF: begin
          guard <= guard + 2'd1;
          if (guard == 2'd3) begin
            state <= CLOCK_OFF;
            guard <= 2'd0;
          end
        end
        default: begin
          guard <= guard + 2'd1;
          if (guard == 2'd1) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Drive the macros' BIST ports from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_enable <= (state == MARCH);
      bist_write <= (state == MARCH) && op_write;
    end
  end

  // Clear BIST_EN and the BIST clock enable at an edge, never by reset
  // A reset that abandons a run stops the accesses at once, and these two
  // follow at the next edge, which is idle, because the macros allow no
  // access in the cycle before or after a change of BIST_EN. A clock that
  // runs during reset clears them.
  always_ff @(posedge clk) begin
    bist_clk_enable <= (state != IDLE);
    bist_mode <= (state == MODE_ON) || (state == MARCH) || (state == MODE_OFF && guard == 2'd0);
  end

  // Hold the address, data and expected values while no run is on
  // The macros and the compare read them only in MARCH and in the cycles
  // after it, and the run's first cycle out of IDLE loads them again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_address <= 8'd0;
      bist_write_data <= 64'd0;
    end else if (state != IDLE) begin
      bist_address <= address;
      bist_write_data <= op_value ? ~pattern : pattern;
    end
  end

  assign busy = (state != IDLE);

  // Compare each read two cycles after its operation register
  logic        check_1;
  logic        check_2;
  logic [63:0] expect_0;
  logic [63:0] expect_1;
  logic [63:0] expect_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
    end else begin
      check_1 <= bist_enable && !bist_write;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_0 <= 64'd0;
      expect_1 <= 64'd0;
      expect_2 <= 64'd0;
    end else if (state != IDLE) begin
      expect_0 <= read_value ? ~pattern : pattern;
      expect_1 <= expect_0;
      expect_2 <= expect_1;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    logic [63:0] mask;
    assign mask = NARROW[m] ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_ffff_ffff;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[m] <= 1'b0;
      end else if (start && state == IDLE) begin
        fail[m] <= 1'b0;
      end else if (check_2 && (((read_data[m] ^ expect_2) & mask) != 64'd0)) begin
        fail[m] <= 1'b1;
      end
    end
  end

endmodule
