// MLSE trellis tile

module mlse_tile
  import mlse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                win_start,
  input  logic [SAMPLE_BITS-1:0]              smp_seed,
  input  logic                                smp_load,
  input  logic [LANES*FILTERED_BITS-1:0]      smp_word,
  input  logic [COEF_BITS-1:0]                coef_p1,
  input  logic [COEF_BITS-1:0]                coef_p2,
  input  logic [ALPHA_BITS-1:0]               coef_alpha,
  output logic                                res_valid,
  output logic [LANES*(2+ERROR_BITS)-1:0]     res_word,
  input  logic                                scan_en,
  input  logic [TILE_CHAINS-1:0]              scan_in,
  output logic [TILE_CHAINS-1:0]              scan_out
);

  // Widths of the branch-metric arithmetic, each set by the extremes of
  // 10-bit coefficients, 6-bit alpha and 9-bit samples
  localparam int TERM_BITS = COEF_BITS + FILTERED_BITS + 3;
  localparam int ALPHA_PRODUCT_BITS = COEF_BITS + ALPHA_BITS;
  localparam int SLOPE_BITS = COEF_BITS + 7;
  localparam int PRIOR_BITS = ALPHA_PRODUCT_BITS + 1;
  localparam int HISTORY_BITS = PRIOR_BITS + 3;
  localparam int BASE_BITS = HISTORY_BITS;

  logic                                   reset_n;
  logic                                   load;
  logic                                   start;
  logic                                   word_clk;
  logic                                   window_clk;
  logic                                   run_clk;
  logic [LANES*FILTERED_BITS-1:0]         word;
  logic [SAMPLE_BITS-1:0]                 seed;
  logic [COEF_BITS-1:0]                   p1;
  logic [COEF_BITS-1:0]                   p2;
  logic [ALPHA_BITS-1:0]                  alpha;
  logic [2:0]                             lane;
  logic                                   datapath_enable;
  logic                                   product_enable;
  logic                                   slope_enable;
  logic                                   variant_enable;
  logic                                   history_enable;
  logic                                   line_enable;
  logic                                   result_enable;
  logic                                   window_first;
  logic                                   first_step;
  logic                                   second_step;
  logic                                   start_metric;
  logic                                   alpha_load;
  logic                                   first_payload;
  logic                                   word_end;
  logic [TERM_BITS-1:0]                   term;
  logic [SLOPE_BITS-1:0]                  slope;
  logic [SLOPE_BITS+1:0]                  slope3;
  logic [3:0][3:0][HISTORY_BITS-1:0]      history;
  logic [3:0][3:0][BASE_BITS-1:0]         base;
  logic [3:0][3:0][3:0][BRANCH_BITS-1:0]  branch;
  logic [3:0][METRIC_BITS-1:0]            selected;
  logic [3:0][1:0]                        decision;
  logic [3:0][HISTORY_BITS-1:0]           chosen;
  logic [1:0]                             symbol;

  // Register the control ports
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    load <= smp_load;
    start <= win_start;
  end

  // Register the sample word on its load
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (smp_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= smp_word;
  end

  // Register the window settings at its start
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((smp_load & win_start) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    seed <= smp_seed;
    p1 <= coef_p1;
    p2 <= coef_p2;
    alpha <= coef_alpha;
  end

  tile_control u_control (
    .clk             (clk),
    .reset_n         (reset_n),
    .smp_load        (smp_load),
    .win_start       (win_start),
    .load            (load),
    .start           (start),
    .lane            (lane),
    .datapath_enable (datapath_enable),
    .product_enable  (product_enable),
    .slope_enable    (slope_enable),
    .variant_enable  (variant_enable),
    .history_enable  (history_enable),
    .line_enable     (line_enable),
    .result_enable   (result_enable),
    .window_first    (window_first),
    .first_step      (first_step),
    .second_step     (second_step),
    .start_metric    (start_metric),
    .alpha_load      (alpha_load),
    .first_payload   (first_payload),
    .word_end        (word_end),
    .res_valid       (res_valid)
  );

  // Stop the datapath clock while the tile has no window
  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  tile_sample #(
    .TERM_BITS (TERM_BITS)
  ) u_sample (
    .clk          (run_clk),
    .word         (word),
    .lane         (lane),
    .p1           (p1),
    .p2           (p2),
    .window_first (window_first),
    .first_step   (first_step),
    .term         (term)
  );

  tile_coef #(
    .ALPHA_PRODUCT_BITS (ALPHA_PRODUCT_BITS),
    .SLOPE_BITS         (SLOPE_BITS),
    .PRIOR_BITS         (PRIOR_BITS),
    .HISTORY_BITS       (HISTORY_BITS)
  ) u_coef (
    .clk             (clk),
    .scan_en         (scan_en),
    .p1              (p1),
    .p2              (p2),
    .alpha           (alpha),
    .product_enable  (product_enable),
    .slope_enable    (slope_enable),
    .first_step      (first_step),
    .variant_enable  (variant_enable),
    .second_step     (second_step),
    .history_enable  (history_enable),
    .slope           (slope),
    .slope3          (slope3),
    .history         (history)
  );

  tile_base #(
    .TERM_BITS  (TERM_BITS),
    .SLOPE_BITS (SLOPE_BITS),
    .BASE_BITS  (BASE_BITS)
  ) u_base (
    .clk    (run_clk),
    .term   (term),
    .slope  (slope),
    .slope3 (slope3),
    .base   (base)
  );

  tile_branch #(
    .BASE_BITS (BASE_BITS)
  ) u_branch (
    .clk    (run_clk),
    .base   (base),
    .chosen (chosen),
    .branch (branch)
  );

  tile_acs #(
    .HISTORY_BITS (HISTORY_BITS)
  ) u_acs (
    .clk          (run_clk),
    .branch       (branch),
    .history      (history),
    .seed         (seed),
    .start_metric (start_metric),
    .selected     (selected),
    .decision     (decision),
    .chosen       (chosen)
  );

  tile_survivor u_survivor (
    .clk      (run_clk),
    .selected (selected),
    .decision (decision),
    .symbol   (symbol)
  );

  tile_output u_output (
    .clk           (clk),
    .run_clk       (run_clk),
    .scan_en       (scan_en),
    .word          (word),
    .lane          (lane),
    .line_enable   (line_enable),
    .alpha         (alpha),
    .alpha_load    (alpha_load),
    .seed          (seed),
    .first_payload (first_payload),
    .symbol        (symbol),
    .word_end      (word_end),
    .result_enable (result_enable),
    .res_word      (res_word)
  );

  // Tie off scan until the flow stitches the chains
  assign scan_out = '0;

endmodule
