// Saturated squared residual

module tile_square
  import mlse_pkg::*;
#(
  parameter int WIDTH = 11
)
(
  input  logic signed [WIDTH-1:0] value,
  output logic [BRANCH_BITS-1:0]  metric
);

  logic                overflow;
  logic [4:0]          magnitude;
  logic [9:0]          square;

  // Saturate from |value| = 32 on, so the square needs a 5-bit magnitude
  assign overflow = (value > 31) || (value < -31);
  assign magnitude = value[WIDTH-1] ? -value[4:0] : value[4:0];

  // Square and drop two bits
  assign square = magnitude * magnitude;
  assign metric = overflow ? '1 : square[9:2];

endmodule
