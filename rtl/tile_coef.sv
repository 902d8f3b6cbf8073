// Window constants of the branch metrics

module tile_coef
  import mlse_pkg::*;
#(
  parameter int ALPHA_PRODUCT_BITS = 16,
  parameter int SLOPE_BITS = 17,
  parameter int PRIOR_BITS = 17,
  parameter int HISTORY_BITS = 20
)
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic signed [COEF_BITS-1:0]          p1,
  input  logic signed [COEF_BITS-1:0]          p2,
  input  logic [ALPHA_BITS-1:0]                alpha,
  input  logic                                 product_enable,
  input  logic                                 slope_enable,
  input  logic                                 first_step,
  input  logic                                 variant_enable,
  input  logic                                 second_step,
  input  logic                                 history_enable,
  output logic signed [SLOPE_BITS-1:0]         slope,
  output logic signed [SLOPE_BITS+1:0]         slope3,
  output logic [3:0][3:0][HISTORY_BITS-1:0]    history
);

  logic                                  product_clk;
  logic                                  slope_clk;
  logic                                  variant_clk;
  logic                                  history_clk;
  logic signed [ALPHA_BITS:0]            alpha_signed;
  logic signed [SLOPE_BITS-1:0]          slope_next;
  logic signed [COEF_BITS+2:0]           p1_alpha_low;
  logic signed [COEF_BITS+2:0]           p1_alpha_high;
  logic signed [COEF_BITS+2:0]           p2_alpha_low;
  logic signed [COEF_BITS+2:0]           p2_alpha_high;
  logic signed [ALPHA_PRODUCT_BITS-1:0]  p1_alpha;
  logic signed [ALPHA_PRODUCT_BITS-1:0]  p2_alpha;
  logic signed [PRIOR_BITS-1:0]          prior_next;
  logic signed [PRIOR_BITS+1:0]          prior_next3;
  logic signed [ALPHA_PRODUCT_BITS-1:0]  earlier_next;
  logic signed [ALPHA_PRODUCT_BITS+1:0]  earlier_next3;
  logic signed [PRIOR_BITS-1:0]          prior_weight;
  logic signed [PRIOR_BITS+1:0]          prior_weight3;
  logic signed [ALPHA_PRODUCT_BITS-1:0]  earlier_weight;
  logic signed [ALPHA_PRODUCT_BITS+1:0]  earlier_weight3;

  // Scale a constant by the level m(index) = 2 index - 3
  function automatic logic signed [HISTORY_BITS-1:0] scaled(
    input logic signed [HISTORY_BITS-1:0] single,
    input logic signed [HISTORY_BITS-1:0] triple,
    input int index
  );
    case (index)
      0: return -triple;
      1: return -single;
      2: return single;
      default: return triple;
    endcase
  endfunction

  // Form P1 A and P2 A in two cycles from the window start, A = 8 Ah + Al
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    p1_alpha_low <= p1 * $signed({1'b0, alpha[2:0]});
    p1_alpha_high <= p1 * $signed({1'b0, alpha[5:3]});
    p2_alpha_low <= p2 * $signed({1'b0, alpha[2:0]});
    p2_alpha_high <= p2 * $signed({1'b0, alpha[5:3]});
    p1_alpha <= (ALPHA_PRODUCT_BITS'(p1_alpha_high) <<< 3) + ALPHA_PRODUCT_BITS'(p1_alpha_low);
    p2_alpha <= (ALPHA_PRODUCT_BITS'(p2_alpha_high) <<< 3) + ALPHA_PRODUCT_BITS'(p2_alpha_low);
  end

  // Load the sample-level slope 64 P1 - 256 A at steps 0 and 1
  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_enable),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  assign alpha_signed = $signed({1'b0, alpha});
  assign slope_next = SLOPE_BITS'((first_step ? 0 : 64 * p1) - 256 * alpha_signed);

  always_ff @(posedge slope_clk) begin
    slope <= slope_next;
    slope3 <= (SLOPE_BITS+2)'(3 * slope_next);
  end

  // Load C2 = P1 A + 64 P2 and C3 = P2 A for steps 0, 1 and from 2 on
  clock_gate u_variant_gate (
    .clk         (clk),
    .enable      (variant_enable),
    .test_enable (scan_en),
    .gated_clk   (variant_clk)
  );

  always_comb begin
    if (first_step) begin
      prior_next = '0;
      prior_next3 = '0;
      earlier_next = '0;
      earlier_next3 = '0;
    end else if (second_step) begin
      prior_next = PRIOR_BITS'(p1_alpha);
      prior_next3 = (PRIOR_BITS+2)'(3 * p1_alpha);
      earlier_next = '0;
      earlier_next3 = '0;
    end else begin
      prior_next = PRIOR_BITS'(p1_alpha + 64 * p2);
      prior_next3 = (PRIOR_BITS+2)'(3 * p1_alpha + 192 * p2);
      earlier_next = p2_alpha;
      earlier_next3 = (ALPHA_PRODUCT_BITS+2)'(3 * p2_alpha);
    end
  end

  always_ff @(posedge variant_clk) begin
    prior_weight <= prior_next;
    prior_weight3 <= prior_next3;
    earlier_weight <= earlier_next;
    earlier_weight3 <= earlier_next3;
  end

  // Add the noise history of s'' and s''' for every pair
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  for (genvar prior = 0; prior < 4; prior++) begin : g_prior
    for (genvar earlier = 0; earlier < 4; earlier++) begin : g_earlier
      always_ff @(posedge history_clk) begin
        history[prior][earlier] <= scaled(HISTORY_BITS'(prior_weight), HISTORY_BITS'(prior_weight3), prior)
                                 + scaled(HISTORY_BITS'(earlier_weight), HISTORY_BITS'(earlier_weight3), earlier);
      end
    end
  end

endmodule
