// Sample term of the branch metrics

module tile_sample
  import mlse_pkg::*;
#(
  parameter int TERM_BITS = 22
)
(
  input  logic                             clk,
  input  logic [LANES*FILTERED_BITS-1:0]   word,
  input  logic [2:0]                       lane,
  input  logic signed [COEF_BITS-1:0]      p1,
  input  logic signed [COEF_BITS-1:0]      p2,
  input  logic                             window_first,
  input  logic                             first_step,
  output logic signed [TERM_BITS-1:0]      term
);

  localparam int LOW_BITS = COEF_BITS + 5;
  localparam int HIGH_BITS = COEF_BITS + 4;

  logic signed [FILTERED_BITS-1:0] selected;
  logic signed [FILTERED_BITS-1:0] sample;
  logic signed [5:0]               sample_low;
  logic signed [3:0]               sample_high;
  logic signed [LOW_BITS-1:0]      low1;
  logic signed [HIGH_BITS-1:0]     high1;
  logic signed [LOW_BITS-1:0]      low2;
  logic signed [HIGH_BITS-1:0]     high2;
  logic signed [TERM_BITS-1:0]     centre;
  logic signed [TERM_BITS-1:0]     lag_low;
  logic signed [TERM_BITS-1:0]     lag_high;
  logic signed [TERM_BITS-1:0]     partial;
  logic signed [TERM_BITS-1:0]     feedback_low;
  logic signed [TERM_BITS-1:0]     feedback_high;

  // Select the sample of this step
  assign selected = word[lane*FILTERED_BITS +: FILTERED_BITS];

  always_ff @(posedge clk) begin
    sample <= selected;
  end

  // Weight each sample for the next two steps in two halves, z = 32 zh + zl.
  // The coefficients are read straight from the port registers. These may
  // already hold the next window when the last step of a window is weighted,
  // but the products of that step are never used.
  assign sample_low = $signed({1'b0, sample[4:0]});
  assign sample_high = sample[FILTERED_BITS-1:5];

  always_ff @(posedge clk) begin
    low1 <= p1 * sample_low;
    high1 <= p1 * sample_high;
    low2 <= p2 * sample_low;
    high2 <= p2 * sample_high;
  end

  // Start the sum with 1024 z(k) + 512 - 4 P2 z(k-2), dropping the P2 term
  // at steps 0 and 1 where the window has no history
  assign centre = TERM_BITS'($signed({selected, 1'b1, 9'b0}));
  assign lag_low = (window_first || first_step) ? '0 : TERM_BITS'(low2);
  assign lag_high = (window_first || first_step) ? '0 : TERM_BITS'(high2);

  always_ff @(posedge clk) begin
    partial <= centre - (lag_high <<< 7) - (lag_low <<< 2);
  end

  // Finish with - 4 P1 z(k-1), dropped at step 0
  assign feedback_low = first_step ? '0 : TERM_BITS'(low1);
  assign feedback_high = first_step ? '0 : TERM_BITS'(high1);

  always_ff @(posedge clk) begin
    term <= partial - (feedback_high <<< 7) - (feedback_low <<< 2);
  end

endmodule
