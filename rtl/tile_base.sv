// Decision-independent part of the branch metrics

module tile_base
  import mlse_pkg::*;
#(
  parameter int TERM_BITS = 22,
  parameter int SLOPE_BITS = 17,
  parameter int BASE_BITS = 20
)
(
  input  logic                             clk,
  input  logic signed [TERM_BITS-1:0]      term,
  input  logic signed [SLOPE_BITS-1:0]     slope,
  input  logic signed [SLOPE_BITS+1:0]     slope3,
  output logic [3:0][3:0][BASE_BITS-1:0]   base
);

  localparam logic signed [TERM_BITS-1:0] BASE_MAX = TERM_BITS'(2 ** (BASE_BITS - 1) - 1);
  localparam logic signed [TERM_BITS-1:0] BASE_MIN = -TERM_BITS'(2 ** (BASE_BITS - 1));

  logic [3:0][TERM_BITS-1:0] partial;

  // Add m(s') (64 P1 - 256 A) for each predecessor s'
  for (genvar previous = 0; previous < 4; previous++) begin : g_previous
    logic signed [TERM_BITS-1:0] offset;

    assign offset = (previous == 1 || previous == 2) ? TERM_BITS'(slope) : TERM_BITS'(slope3);

    always_ff @(posedge clk) begin
      if (previous < 2) begin
        partial[previous] <= term - offset;
      end else begin
        partial[previous] <= term + offset;
      end
    end
  end

  // Subtract 1024 L(s) and saturate. A base that can still give |r| < 32
  // with the history term (|W| <= 291840) is never clipped, and a clipped
  // base saturates the branch metric whatever the history term.
  for (genvar state = 0; state < 4; state++) begin : g_state
    for (genvar previous = 0; previous < 4; previous++) begin : g_previous
      logic signed [TERM_BITS-1:0] level_removed;

      assign level_removed = $signed(partial[previous]) - TERM_BITS'(16384 * (2 * state - 3));

      always_ff @(posedge clk) begin
        if (level_removed > BASE_MAX) begin
          base[state][previous] <= BASE_BITS'(BASE_MAX);
        end else if (level_removed < BASE_MIN) begin
          base[state][previous] <= BASE_BITS'(BASE_MIN);
        end else begin
          base[state][previous] <= BASE_BITS'(level_removed);
        end
      end
    end
  end

endmodule
