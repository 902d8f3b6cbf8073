// Broadcast half register

module feeder_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  center_load,
  input  logic [3:0]  center_start,
  input  logic [71:0] center_word,
  input  logic [7:0]  center_seed,
  input  logic [5:0]  center_alpha,
  input  logic [9:0]  center_p1,
  input  logic [9:0]  center_p2,
  output logic [3:0]  smp_load,
  output logic [3:0]  win_start,
  output logic [71:0] smp_word,
  output logic [7:0]  smp_seed,
  output logic [5:0]  coef_alpha,
  output logic [9:0]  coef_p1,
  output logic [9:0]  coef_p2
);

  logic data_clock;

  // Repeat the strobes for the four tiles of this half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_load <= '0;
      win_start <= '0;
    end else begin
      smp_load <= center_load;
      win_start <= center_start;
    end
  end

  // Load the data only for a word addressed to this half
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (center_load != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    smp_word <= center_word;
    smp_seed <= center_seed;
    coef_alpha <= center_alpha;
    coef_p1 <= center_p1;
    coef_p2 <= center_p2;
  end

endmodule
