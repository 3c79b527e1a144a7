// Probe position along the major axis
module tfe_probe_step (
  input  logic [19:0] coordinate,
  input  logic [19:0] step_size,
  input  logic        step_negative,
  input  logic [1:0]  k,
  input  logic [2:0]  number,
  output logic [23:0] position
);

  // The position keeps k + 1 extra fraction bits, so the halved step
  // product is exact and the later level shift also drops them.
  logic        upper;
  logic [1:0]  multiple;
  logic        first_negative;
  logic        second_negative;
  logic [23:0] first;
  logic [23:0] second;
  logic [23:0] scaled;

  // Decode 2i + 1 - N as a sign and 2 * multiple + 1
  always_comb begin
    upper = 1'b1;
    multiple = 2'd0;
    case (k)
      2'd1: begin
        upper = number[0];
      end
      2'd2: begin
        upper = number[1];
        multiple = {1'b0, number[0] ^ ~number[1]};
      end
      2'd3: begin
        upper = number[2];
        multiple = number[1:0] ^ {2{~number[2]}};
      end
      default: begin
      end
    endcase
  end

  // Form the two step terms, 7 as 8 - 1
  always_comb begin
    first = {4'd0, step_size} << multiple;
    second = {4'd0, step_size};
    if (multiple == 2'd0) begin
      second = 24'd0;
    end
    first_negative = step_negative ^ ~upper;
    second_negative = first_negative ^ (multiple == 2'd3);
    if (k == 2'd0) begin
      first = 24'd0;
      second = 24'd0;
      first_negative = 1'b0;
      second_negative = 1'b0;
    end
  end

  // Add the scaled coordinate, negating a term by inverting it and adding one
  assign scaled = {3'd0, coordinate, 1'b0} << k;
  assign position = scaled
                  + (first ^ {24{first_negative}})
                  + (second ^ {24{second_negative}})
                  + {23'd0, first_negative}
                  + {23'd0, second_negative};

endmodule
