// Two-flop synchronizer

module synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Pass the input through two flops
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
