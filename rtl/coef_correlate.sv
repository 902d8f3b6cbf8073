// Error autocorrelation

module coef_correlate
  import mlse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      out_valid,
  input  logic [LANES*ERROR_BITS-1:0] out_error,
  output logic                      block_end,
  output logic [26:0]               total_r0,
  output logic signed [26:0]        total_r1,
  output logic signed [26:0]        total_r2
);

  localparam int BLOCK_BEATS = 65536 / LANES;
  localparam int COUNT_BITS = $clog2(BLOCK_BEATS);
  localparam int SQUARE_BITS = 2 * ERROR_BITS - 1;
  localparam int PRODUCT_BITS = 2 * ERROR_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 3;

  // count beats within the block
  logic [COUNT_BITS-1:0] beat_count;
  logic                  block_first;
  logic                  block_last;

  assign block_first = beat_count == '0;
  assign block_last = &beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (out_valid) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // keep the last two errors of the previous beat
  // They are cleared after the last beat of a block, so the first beat of the
  // next block multiplies with zero and no product reaches back.
  logic signed [ERROR_BITS-1:0] tail [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail[0] <= '0;
      tail[1] <= '0;
    end else if (out_valid) begin
      tail[0] <= block_last ? '0 : out_error[6*ERROR_BITS +: ERROR_BITS];
      tail[1] <= block_last ? '0 : out_error[7*ERROR_BITS +: ERROR_BITS];
    end
  end

  // split the beat, two earlier errors first
  logic signed [ERROR_BITS-1:0] error [LANES+2];

  always_comb begin
    error[0] = tail[0];
    error[1] = tail[1];
    for (int lane = 0; lane < LANES; lane++) begin
      error[lane+2] = out_error[lane*ERROR_BITS +: ERROR_BITS];
    end
  end

  // register the products
  logic [SQUARE_BITS-1:0]         square [LANES];
  logic signed [PRODUCT_BITS-1:0] lag1 [LANES];
  logic signed [PRODUCT_BITS-1:0] lag2 [LANES];
  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      square[lane] <= SQUARE_BITS'(PRODUCT_BITS'(error[lane+2]) * PRODUCT_BITS'(error[lane+2]));
      lag1[lane] <= PRODUCT_BITS'(error[lane+2]) * PRODUCT_BITS'(error[lane+1]);
      lag2[lane] <= PRODUCT_BITS'(error[lane+2]) * PRODUCT_BITS'(error[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= block_first;
    product_last <= block_last;
  end

  // add the products of one beat
  logic [SUM_BITS-1:0]        sum_r0;
  logic signed [SUM_BITS-1:0] sum_r1;
  logic signed [SUM_BITS-1:0] sum_r2;
  logic [SUM_BITS-1:0]        beat_r0;
  logic signed [SUM_BITS-1:0] beat_r1;
  logic signed [SUM_BITS-1:0] beat_r2;
  logic                       beat_valid;
  logic                       beat_first;
  logic                       beat_last;

  always_comb begin
    sum_r0 = '0;
    sum_r1 = '0;
    sum_r2 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_r0 = sum_r0 + SUM_BITS'(square[lane]);
      sum_r1 = sum_r1 + SUM_BITS'(lag1[lane]);
      sum_r2 = sum_r2 + SUM_BITS'(lag2[lane]);
    end
  end

  always_ff @(posedge clk) begin
    beat_r0 <= sum_r0;
    beat_r1 <= sum_r1;
    beat_r2 <= sum_r2;
    beat_first <= product_first;
    beat_last <= product_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= product_valid;
    end
  end

  // accumulate over the block
  logic                      accumulate_clk;
  logic [26:0]               acc_r0;
  logic signed [26:0]        acc_r1;
  logic signed [26:0]        acc_r2;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (beat_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  assign total_r0 = (beat_first ? '0 : acc_r0) + 27'(beat_r0);
  assign total_r1 = (beat_first ? '0 : acc_r1) + 27'(beat_r1);
  assign total_r2 = (beat_first ? '0 : acc_r2) + 27'(beat_r2);

  always_ff @(posedge accumulate_clk) begin
    acc_r0 <= total_r0;
    acc_r1 <= total_r1;
    acc_r2 <= total_r2;
  end

  assign block_end = beat_valid & beat_last;

endmodule
