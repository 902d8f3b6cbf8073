// Candidate branch metrics

module tile_branch
  import mlse_pkg::*;
#(
  parameter int BASE_BITS = 20
)
(
  input  logic                                     clk,
  input  logic [3:0][3:0][BASE_BITS-1:0]           base,
  input  logic [3:0][BASE_BITS-1:0]                chosen,
  output logic [3:0][3:0][3:0][BRANCH_BITS-1:0]    branch
);

  localparam int SUM_BITS = BASE_BITS + 1;

  // Add, round and square every (s, s', s'') candidate
  for (genvar state = 0; state < 4; state++) begin : g_state
    for (genvar previous = 0; previous < 4; previous++) begin : g_previous
      for (genvar prior = 0; prior < 4; prior++) begin : g_prior
        logic signed [SUM_BITS-1:0] sum;
        logic [BRANCH_BITS-1:0]     metric;

        assign sum = $signed(base[state][previous]) + $signed(chosen[prior]);

        tile_square #(
          .WIDTH (SUM_BITS - 10)
        ) u_square (
          .value  (sum[SUM_BITS-1:10]),
          .metric (metric)
        );

        always_ff @(posedge clk) begin
          branch[state][previous][prior] <= metric;
        end
      end
    end
  end

endmodule
