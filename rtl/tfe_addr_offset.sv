// Level base address
module tfe_addr_offset (
  input  logic [27:0] base,
  input  logic [3:0]  level,
  input  logic [3:0]  shorter_log,
  input  logic [3:0]  longer_log,
  output logic [27:0] level_base
);

  // Every level size is a power of two lines. Below both exponents a level
  // is four times the next, below one of them twice, and past both it is
  // one line, so the sum is two sets of bits plus a small count. A bit is
  // in the sum when its level lies below the one asked for.
  logic [5:0]        square_top;
  logic [5:0]        strip_top;
  logic signed [6:0] square_floor;
  logic signed [6:0] strip_floor;
  logic [3:0]        single_levels;
  logic [21:0]       square_terms;
  logic [21:0]       strip_terms;

  // Find the highest bit of each set and the lowest one in use
  assign square_top = {2'd0, shorter_log} + {2'd0, longer_log};
  assign strip_top = {2'd0, longer_log} - {2'd0, shorter_log};
  assign square_floor = signed'({3'd0, shorter_log}) + signed'({3'd0, longer_log}) - signed'({2'd0, level, 1'b0});
  assign strip_floor = signed'({3'd0, longer_log}) - signed'({3'd0, level});
  assign single_levels = (level > longer_log) ? level - longer_log : 4'd0;

  // Select the bits
  always_comb begin
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      square_terms[bit_index] = (6'(bit_index) <= square_top)
                              && (6'(bit_index) > strip_top)
                              && (bit_index[0] == square_top[0])
                              && (signed'(7'(bit_index)) > square_floor);
      strip_terms[bit_index] = (6'(bit_index) <= strip_top)
                             && (bit_index != 0)
                             && (signed'(7'(bit_index)) > strip_floor);
    end
  end

  // Add the sizes to the base
  assign level_base = base + {6'd0, square_terms | strip_terms} + {24'd0, single_levels};

endmodule
