// Output error and result word

module tile_output
  import mlse_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  run_clk,
  input  logic                                  scan_en,
  input  logic [LANES*FILTERED_BITS-1:0]        word,
  input  logic [2:0]                            lane,
  input  logic                                  line_enable,
  input  logic [ALPHA_BITS-1:0]                 alpha,
  input  logic                                  alpha_load,
  input  logic signed [SAMPLE_BITS-1:0]         seed,
  input  logic                                  first_payload,
  input  logic [1:0]                            symbol,
  input  logic                                  word_end,
  input  logic                                  result_enable,
  output logic [LANES*(2+ERROR_BITS)-1:0]       res_word
);

  localparam int DEPTH_WORDS = SURVIVOR_DEPTH / LANES;
  localparam int RESULT_BITS = 2 + ERROR_BITS;
  localparam int OFFSET_BITS = ALPHA_BITS + 1;
  localparam int ERROR_SUM_BITS = FILTERED_BITS + 1;

  logic                                           line_clk;
  logic                                           result_clk;
  logic [DEPTH_WORDS:0][LANES*FILTERED_BITS-1:0]  line;
  logic [ALPHA_BITS-1:0]                          alpha_held;
  logic [1:0]                                     seed_level;
  logic [1:0]                                     previous;
  logic signed [ALPHA_BITS+2:0]                   alpha_scaled;
  logic signed [ALPHA_BITS+2:0]                   prediction;
  logic signed [FILTERED_BITS-1:0]                sample;
  logic signed [OFFSET_BITS-1:0]                  offset;
  logic signed [ERROR_SUM_BITS-1:0]               level;
  logic signed [ERROR_SUM_BITS-1:0]               error_sum;
  logic signed [ERROR_BITS-1:0]                   error;
  logic [RESULT_BITS-1:0]                         result;
  logic [(LANES-1)*RESULT_BITS-1:0]               collect;

  // Delay the loaded words by one per eight cycles, in step with the loads.
  // The line shifts in every slot of a busy tile, loaded or not, so that a
  // gap between two windows does not change its depth.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= word;
    for (int depth = 1; depth <= DEPTH_WORDS; depth++) begin
      line[depth] <= line[depth-1];
    end
  end

  // Take the level nearest the seed, the lower one on a tie, as a(-1)
  always_comb begin
    if (seed > 8'sd32) begin
      seed_level = 2'd3;
    end else if (seed > 8'sd0) begin
      seed_level = 2'd2;
    end else if (seed > -8'sd32) begin
      seed_level = 2'd1;
    end else begin
      seed_level = 2'd0;
    end
  end

  // Round -A m(a(j-1)) to whole units
  assign previous = first_payload ? seed_level : symbol;
  assign alpha_scaled = (previous == 2'd1 || previous == 2'd2) ? (ALPHA_BITS+3)'(alpha_held) : (ALPHA_BITS+3)'(3 * alpha_held);
  assign prediction = previous[1] ? -alpha_scaled : alpha_scaled;

  always_ff @(posedge run_clk) begin
    if (alpha_load) begin
      alpha_held <= alpha;
    end
    sample <= line[DEPTH_WORDS][lane*FILTERED_BITS +: FILTERED_BITS];
    offset <= OFFSET_BITS'((prediction + 9'sd2) >>> 2);
  end

  // Form the error and saturate it to six bits
  assign level = ERROR_SUM_BITS'(32 * $signed({1'b0, symbol}) - 48);
  assign error_sum = sample - level + ERROR_SUM_BITS'(offset);

  always_comb begin
    if (error_sum > ERROR_SUM_BITS'(31)) begin
      error = ERROR_BITS'(31);
    end else if (error_sum < -ERROR_SUM_BITS'(32)) begin
      error = ERROR_BITS'(-32);
    end else begin
      error = ERROR_BITS'(error_sum);
    end
  end

  // Gray code the decision
  assign result = {symbol[1], symbol[1] ^ symbol[0], error};

  // Collect seven results and release the word with the eighth
  always_ff @(posedge run_clk) begin
    collect <= {result, collect[(LANES-1)*RESULT_BITS-1:RESULT_BITS]};
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (word_end) begin
      res_word <= {result, collect};
    end else begin
      res_word <= '0;
    end
  end

endmodule
