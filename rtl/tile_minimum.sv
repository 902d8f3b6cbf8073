// Four-way modulo minimum

module tile_minimum #(
  parameter int WIDTH = 10
)
(
  input  logic [3:0][WIDTH-1:0] value,
  output logic [3:0]            winner
);

  logic less_1_0;
  logic less_2_0;
  logic less_2_1;
  logic less_3_0;
  logic less_3_1;
  logic less_3_2;

  // Take a as smaller than b when (a - b) mod 2^WIDTH has its top bit set
  function automatic logic smaller(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] difference;
    difference = a - b;
    return difference[WIDTH-1];
  endfunction

  // Compare every pair
  assign less_1_0 = smaller(value[1], value[0]);
  assign less_2_0 = smaller(value[2], value[0]);
  assign less_2_1 = smaller(value[2], value[1]);
  assign less_3_0 = smaller(value[3], value[0]);
  assign less_3_1 = smaller(value[3], value[1]);
  assign less_3_2 = smaller(value[3], value[2]);

  // Pick the smallest, lowest index on ties
  assign winner[0] = !less_1_0 && !less_2_0 && !less_3_0;
  assign winner[1] = less_1_0 && !less_2_1 && !less_3_1;
  assign winner[2] = less_2_0 && less_2_1 && !less_3_2;
  assign winner[3] = less_3_0 && less_3_1 && less_3_2;

endmodule
