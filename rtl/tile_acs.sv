// Add, compare, select

module tile_acs
  import mlse_pkg::*;
#(
  parameter int HISTORY_BITS = 20
)
(
  input  logic                                     clk,
  input  logic [3:0][3:0][3:0][BRANCH_BITS-1:0]    branch,
  input  logic [3:0][3:0][HISTORY_BITS-1:0]        history,
  input  logic signed [SAMPLE_BITS-1:0]            seed,
  input  logic                                     start_metric,
  output logic [3:0][METRIC_BITS-1:0]              selected,
  output logic [3:0][1:0]                          decision,
  output logic [3:0][HISTORY_BITS-1:0]             chosen
);

  // The path register starts a window from the seed metrics in the cycle that
  // computes the last step of the window before it, so the metrics after that
  // step leave only on selected, ahead of the start multiplexer.
  logic [3:0][METRIC_BITS-1:0] path;

  for (genvar state = 0; state < 4; state++) begin : g_state
    logic [3:0][METRIC_BITS-1:0] candidate;
    logic [3:0]                  winner;
    logic [METRIC_BITS-1:0]      survivor_path;
    logic [HISTORY_BITS-1:0]     chosen_next;
    logic signed [SAMPLE_BITS:0] seed_distance;
    logic [BRANCH_BITS-1:0]      seed_metric;

    // Extend each predecessor by the branch its own survivor selects
    for (genvar previous = 0; previous < 4; previous++) begin : g_previous
      assign candidate[previous] = path[previous] + METRIC_BITS'(branch[state][previous][decision[previous]]);
    end

    tile_minimum #(
      .WIDTH (METRIC_BITS)
    ) u_minimum (
      .value  (candidate),
      .winner (winner)
    );

    // Select the surviving candidate, and with the same decision the history
    // term that this state passes to the branch metrics two steps on. Taking
    // it here keeps the 4:1 choice out of the branch-metric stage.
    always_comb begin
      survivor_path = '0;
      chosen_next = '0;
      for (int previous = 0; previous < 4; previous++) begin
        survivor_path = survivor_path | (candidate[previous] & {METRIC_BITS{winner[previous]}});
        chosen_next = chosen_next | (history[state][previous] & {HISTORY_BITS{winner[previous]}});
      end
    end

    assign selected[state] = survivor_path;

    // Start each window from the distance of the seed to L(s)
    assign seed_distance = seed - (SAMPLE_BITS + 1)'(32 * state - 48);

    tile_square #(
      .WIDTH (SAMPLE_BITS + 1)
    ) u_seed_square (
      .value  (seed_distance),
      .metric (seed_metric)
    );

    always_ff @(posedge clk) begin
      if (start_metric) begin
        path[state] <= METRIC_BITS'(seed_metric);
      end else begin
        path[state] <= survivor_path;
      end
      decision[state] <= {winner[2] | winner[3], winner[1] | winner[3]};
      chosen[state] <= chosen_next;
    end
  end

endmodule
