// Levinson solver

module coef_solver
  import mlse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [26:0]                 total_r0,
  input  logic signed [26:0]          total_r1,
  input  logic signed [26:0]          total_r2,
  output logic                        done,
  output logic                        singular,
  output logic signed [COEF_BITS-1:0] learned_p1,
  output logic signed [COEF_BITS-1:0] learned_p2
);

  localparam logic [15:0] LIMIT = 16'd65280;

  localparam logic [3:0] CHECK = 4'd0;
  localparam logic [3:0] DIVIDE1 = 4'd1;
  localparam logic [3:0] CLAMP1 = 4'd2;
  localparam logic [3:0] MULTIPLY1 = 4'd3;
  localparam logic [3:0] RESIDUAL = 4'd4;
  localparam logic [3:0] CHECK2 = 4'd5;
  localparam logic [3:0] DIVIDE2 = 4'd6;
  localparam logic [3:0] CLAMP2 = 4'd7;
  localparam logic [3:0] MULTIPLY2 = 4'd8;
  localparam logic [3:0] ROUND = 4'd9;

  logic [3:0]         phase;
  logic [4:0]         count;
  logic [26:0]        divisor;
  logic signed [26:0] multiplicand;
  logic signed [27:0] numerator;
  logic signed [27:0] work;
  logic [17:0]        shift;
  logic               negative;
  logic               saturate;

  // keep run control outside the gated group
  logic busy;
  logic fail;
  logic last;

  assign last = (phase == CHECK & fail) | phase == ROUND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      singular <= 1'b0;
    end else begin
      busy <= start | (busy & ~last);
      done <= busy & last;
      singular <= busy & phase == CHECK & fail;
    end
  end

  logic solver_clk;

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (busy | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // test |R1| >= R0 without forming |R1| first
  logic signed [27:0] r1_minus_r0;
  logic signed [27:0] r1_plus_r0;

  assign r1_minus_r0 = 28'(multiplicand) - $signed({1'b0, divisor});
  assign r1_plus_r0 = 28'(multiplicand) + $signed({1'b0, divisor});
  assign fail = r1_minus_r0 >= 0 | r1_plus_r0 <= 0;

  // test |M2| >= E1 the same way
  logic signed [28:0] m2_minus_e1;
  logic signed [28:0] m2_plus_e1;
  logic               m2_large;

  assign m2_minus_e1 = 29'(numerator) - $signed({2'b0, divisor});
  assign m2_plus_e1 = 29'(numerator) + $signed({2'b0, divisor});
  assign m2_large = m2_minus_e1 >= 0 | m2_plus_e1 <= 0;

  // divide one bit
  logic [27:0]        doubled;
  logic signed [28:0] difference;

  assign doubled = {work[26:0], 1'b0};
  assign difference = $signed({1'b0, doubled}) - $signed({2'b0, divisor});

  // multiply one bit
  // Dropping the low bit of every partial sum gives the floor of the product
  // over 2^18, which is all the pseudo-code keeps.
  logic signed [28:0] partial;

  assign partial = 29'(work) + (shift[0] ? 29'(multiplicand) : 29'sd0);

  // clamp the quotients
  logic [15:0] k1_magnitude;
  logic [15:0] k2_magnitude;

  assign k1_magnitude = &shift[15:8] ? LIMIT : shift[15:0];
  assign k2_magnitude = (saturate | &shift[15:8]) ? LIMIT : shift[15:0];

  // sequence the solve
  // The multiplier register rotates rather than shifts, so after 18 steps it
  // holds 4*|K1| (or 65536 - K2) again and neither needs a register of its own.
  always_ff @(posedge solver_clk) begin
    if (start) begin
      divisor <= total_r0;
      multiplicand <= total_r1;
      numerator <= 28'(total_r2);
      phase <= CHECK;
    end else begin
      case (phase)
        CHECK: begin
          negative <= multiplicand[26];
          multiplicand <= multiplicand[26] ? -multiplicand : multiplicand;
          work <= multiplicand[26] ? -28'(multiplicand) : 28'(multiplicand);
          count <= '0;
          phase <= DIVIDE1;
        end
        DIVIDE1, DIVIDE2: begin
          work <= difference >= 0 ? difference[27:0] : doubled;
          shift <= {shift[16:0], difference >= 0};
          count <= count + 1'b1;
          if (count == 5'd15) begin
            phase <= phase == DIVIDE1 ? CLAMP1 : CLAMP2;
          end
        end
        CLAMP1: begin
          shift <= {k1_magnitude, 2'b00};
          work <= '0;
          count <= '0;
          phase <= MULTIPLY1;
        end
        MULTIPLY1, MULTIPLY2: begin
          work <= 28'(partial >>> 1);
          shift <= {shift[0], shift[17:1]};
          count <= count + 1'b1;
          if (count == 5'd17) begin
            phase <= phase == MULTIPLY1 ? RESIDUAL : ROUND;
          end
        end
        RESIDUAL: begin
          divisor <= divisor - work[26:0];
          numerator <= numerator - work;
          multiplicand <= negative ? -27'(shift[17:2]) : 27'(shift[17:2]);
          phase <= CHECK2;
        end
        CHECK2: begin
          negative <= numerator[27];
          saturate <= m2_large;
          work <= numerator[27] ? -numerator : numerator;
          count <= '0;
          phase <= DIVIDE2;
        end
        CLAMP2: begin
          shift <= negative ? 18'd65536 + 18'(k2_magnitude) : 18'd65536 - 18'(k2_magnitude);
          work <= '0;
          count <= '0;
          phase <= MULTIPLY2;
        end
        default: begin
        end
      endcase
    end
  end

  // round and keep the learned set
  logic signed [16:0] p1_rounded;
  logic signed [17:0] p2_rounded;

  assign p1_rounded = work[16:0] + 17'sd32;
  assign p2_rounded = $signed(18'd65664 - shift);

  always_ff @(posedge solver_clk) begin
    if (!rst_n) begin
      learned_p1 <= '0;
      learned_p2 <= '0;
    end else if (busy & phase == ROUND) begin
      learned_p1 <= COEF_BITS'(p1_rounded >>> 6);
      learned_p2 <= COEF_BITS'(p2_rounded >>> 8);
    end
  end

endmodule
