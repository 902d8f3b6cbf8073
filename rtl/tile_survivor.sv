// Register exchange and decision at depth D

module tile_survivor
  import mlse_pkg::*;
(
  input  logic                          clk,
  input  logic [3:0][METRIC_BITS-1:0]   selected,
  input  logic [3:0][1:0]               decision,
  output logic [1:0]                    symbol
);

  localparam int SURVIVOR_BITS = 2 * SURVIVOR_DEPTH;

  logic [3:0][METRIC_BITS-1:0]    path_copy;
  logic [3:0][1:0]                decision_copy;
  logic [3:0]                     best_next;
  logic [3:0]                     best_early;
  logic [3:0]                     best;
  logic [3:0][SURVIVOR_BITS-1:0]  survivor;
  logic [3:0][1:0]                oldest_masked;

  // Copy the metrics and decisions away from the recursion. The metrics are
  // the ones that the ACS selected, so the last step of a window is judged on
  // its own metrics also when the next window starts in the cycle after it.
  // They are taken a cycle ahead of the decisions, and the best state waits a
  // cycle to meet them.
  always_ff @(posedge clk) begin
    path_copy <= selected;
    decision_copy <= decision;
  end

  // Find the best state
  tile_minimum #(
    .WIDTH (METRIC_BITS)
  ) u_best (
    .value  (path_copy),
    .winner (best_next)
  );

  always_ff @(posedge clk) begin
    best_early <= best_next;
    best <= best_early;
  end

  // Shift each survivor in behind its decision
  for (genvar state = 0; state < 4; state++) begin : g_state
    logic [SURVIVOR_BITS-1:0] predecessor;

    assign predecessor = survivor[decision_copy[state]];
    assign oldest_masked[state] = survivor[state][SURVIVOR_BITS-1:SURVIVOR_BITS-2] & {2{best[state]}};

    always_ff @(posedge clk) begin
      survivor[state] <= {predecessor[SURVIVOR_BITS-3:0], decision_copy[state]};
    end
  end

  // Read the oldest symbol of the best survivor
  always_ff @(posedge clk) begin
    symbol <= oldest_masked[0] | oldest_masked[1] | oldest_masked[2] | oldest_masked[3];
  end

endmodule
