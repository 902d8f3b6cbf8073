// Read phase testbench

module mlse_phase_tb;

  import mlse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // input contract, in units of 1/256 beat
  localparam int BURST_BEATS = 256;
  localparam int RATE_SCALE = 256;
  localparam int EXCESS_LIMIT = BURST_BEATS * RATE_SCALE;

  // core reset timing
  localparam int RESET_CYCLES = 8;
  localparam int OUTPUT_QUIET_EDGE = 4;
  localparam int FIRST_BEAT_EDGE = 18;

  // sample buffer fill
  localparam int BUFFER_WORDS = 1024;
  localparam int FILL_SETTLE = 16;

  // bench limits
  localparam int PHASES = 8;
  localparam int CASE_LINES = 4096;
  localparam int ERROR_LIMIT = 10;
  localparam int ARRIVAL_LIMIT = 8000;
  localparam int DRAIN_CYCLES = 600;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam logic [63:0] EMPTY_LINE = 64'hDEAD_F00D_0BAD_CAFE;

  // Start windows this many cycles apart to put every read of a round in one bank. With a pitch of one slot
  // plus r rounds, the next tile reads its word j one cycle after this tile reads word j + r, and the two are in
  // one bank when r equals the stride modulo 4. r grows by 4 until the next window can be complete.
  function automatic int in_step_pitch();
    int rounds;
    rounds = STRIDE_WORDS % 4;
    while (8 * rounds + 1 < STRIDE_WORDS) begin
      rounds += 4;
    end
    return 8 * rounds + 1;
  endfunction

  // ports
  logic clk;
  logic rst_n;
  logic eq_valid;
  logic [63:0] eq_sample;
  wire det_valid;
  wire [15:0] det_symbol;
  wire [47:0] det_error;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en;
  logic [5:0] scan_in;
  wire [5:0] scan_out;

  mlse dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq_valid(eq_valid),
    .eq_sample(eq_sample),
    .det_valid(det_valid),
    .det_symbol(det_symbol),
    .det_error(det_error),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  int errors = 0;
  int core_cycle = 0;
  bit concluded = 1'b0;
  string test_name = "read_phases";

  function automatic void conclude();
    if (concluded) begin
      return;
    end
    concluded = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // Print nothing after the verdict, since $finish takes effect only at the end of the time step.
  function automatic void fail(input string message);
    if (concluded) begin
      return;
    end
    errors++;
    $display("BENCH FAIL: %s: %t: %s", test_name, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s: stopped after %0d errors", test_name, errors);
      conclude();
    end
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // core clock
  real period_ns = 1.111;

  initial begin
    int period_ps;
    int low_ps;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #((period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Start the ring clock off the core edges, since the two are asynchronous.
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // case storage
  logic [31:0] case_config [8];
  logic [63:0] case_in [CASE_LINES];
  logic [63:0] case_out [CASE_LINES];
  int in_count = 0;
  int out_count = 0;

  task automatic load_beats(input string path, input int count, ref logic [63:0] beats [CASE_LINES]);
    foreach (beats[i]) begin
      beats[i] = EMPTY_LINE;
    end
    $readmemh(path, beats);
    if (count > 0 && beats[count - 1] == EMPTY_LINE) begin
      fail($sformatf("%s holds fewer than %0d lines", path, count));
    end
    if (beats[count] != EMPTY_LINE) begin
      fail($sformatf("%s holds more than %0d lines", path, count));
    end
  endtask

  // Load and check the case
  task automatic load_case(input string name);
    int windows;
    foreach (case_config[i]) begin
      case_config[i] = 32'hFFFF_FFFF;
    end
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_config);
    if (case_config[5] == 32'hFFFF_FFFF) begin
      fail($sformatf("%s.cfg.hex is missing or short", name));
      return;
    end
    if (case_config[0] != 0 || case_config[1] != 0 || case_config[2] != 0 || case_config[3] != 0) begin
      fail($sformatf("case %s does not hold A = 0, P1 = P2 = 0, LEARN = 0", name));
    end
    in_count = case_config[4];
    out_count = case_config[5];
    if (in_count < 0 || in_count >= CASE_LINES || out_count < 0 || out_count >= CASE_LINES) begin
      fail($sformatf("case %s is longer than the bench holds", name));
      in_count = 0;
      out_count = 0;
    end

    // Check the output count against the window rule
    windows = in_count < WINDOW_WORDS ? 0 : (in_count - WINDOW_WORDS) / STRIDE_WORDS + 1;
    if (out_count != windows * STRIDE_WORDS) begin
      fail($sformatf("case %s: %0d output beats for %0d input beats", name, out_count, in_count));
    end
    load_beats({"tests/cases/", name, ".in.hex"}, in_count, case_in);
    load_beats({"tests/cases/", name, ".out.hex"}, out_count, case_out);
    note($sformatf("case %s: %0d beats in, %0d out", name, in_count, out_count));
  endtask

  // core edge count
  int reset_edge = 0;

  always @(posedge clk) begin
    core_cycle++;
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", core_cycle));
      conclude();
    end
    if (!rst_n) begin
      reset_edge++;
    end else begin
      reset_edge = 0;
    end
  end

  // output checker state
  bit armed = 1'b0;
  bit filling = 1'b0;
  int received = 0;
  int mismatches = 0;

  // Sample the outputs at the negative edge, where they hold the values of the rising edge just counted. The
  // checker arms at edge 4 of the first reset, since the power-up state is random until then. Beats of the
  // noise fill are not judged.
  always @(negedge clk) begin
    if (reset_edge >= OUTPUT_QUIET_EDGE) begin
      armed = 1'b1;
    end
    if (armed && !det_valid) begin
      if (det_symbol != '0 || det_error != '0) begin
        fail($sformatf("det_symbol %h det_error %h while det_valid is low", det_symbol, det_error));
      end
    end else if (armed && reset_edge >= OUTPUT_QUIET_EDGE) begin
      fail($sformatf("det_valid high at edge %0d of a core reset", reset_edge));
    end else if (armed && !filling) begin
      if (received >= out_count) begin
        fail($sformatf("beat %0d beyond the %0d expected", received, out_count));
      end else if ({det_symbol, det_error} != case_out[received]) begin
        mismatches++;
        fail($sformatf("beat %0d (window %0d): symbol %h error %h, expected symbol %h error %h", received,
                       received / STRIDE_WORDS, det_symbol, det_error, case_out[received][63:48],
                       case_out[received][47:0]));
      end
      received++;
    end
  end

  // input driver
  task automatic idle_input();
    eq_valid = 1'b0;
    eq_sample = {$urandom, $urandom};
  endtask

  task automatic noise_input();
    eq_valid = 1'b1;
    eq_sample = {$urandom, $urandom};
  endtask

  // burst bound
  int excess = 0;

  // Count a cycle against the bound
  function automatic void count_cycle(input bit send);
    excess = (excess > 0 ? excess : 0) + (send ? RATE_SCALE : 0) - STRIDE;
    if (excess > EXCESS_LIMIT) begin
      fail($sformatf("stimulus would exceed the burst bound by %0d/256 beats", excess - EXCESS_LIMIT));
    end
  endfunction

  // Send the case
  task automatic send_stream();
    int sent;
    int gap_left;
    int in_step_beats;
    bit send;
    sent = 0;
    gap_left = 0;
    in_step_beats = WINDOW_WORDS + 8 * STRIDE_WORDS;
    while (sent < in_count) begin
      @(negedge clk);

      // Hold a gap after each window's last beat while the tiles are kept in step
      send = 1'b1;
      if (sent < in_step_beats && gap_left > 0) begin
        gap_left--;
        send = 1'b0;
      end
      count_cycle(send);

      if (send) begin
        eq_valid = 1'b1;
        eq_sample = case_in[sent];
        sent++;
        if (sent >= WINDOW_WORDS && (sent - WINDOW_WORDS) % STRIDE_WORDS == 0) begin
          gap_left = in_step_pitch() - STRIDE_WORDS;
        end
      end else begin
        idle_input();
      end
    end
    @(negedge clk);
    idle_input();
  endtask

  // Hold the core in reset
  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    idle_input();
    repeat (RESET_CYCLES) @(negedge clk);
  endtask

  // Release the reset with valid noise at edges 0 to 17, which the core must ignore. The first beat that the
  // core can take is the one at edge 18.
  task automatic release_core();
    excess = 0;
    rst_n = 1'b1;
    noise_input();
    repeat (FIRST_BEAT_EDGE - 1) begin
      @(negedge clk);
      noise_input();
    end
  endtask

  // Overwrite the whole sample buffer with noise from edge 18 on. The SRAMs keep their contents through a core
  // reset, and every phase sends the same case to the same addresses, so a lost write would otherwise read the
  // right beat of the phase before.
  task automatic fill_buffer();
    filling = 1'b1;
    repeat (BUFFER_WORDS) begin
      @(negedge clk);
      count_cycle(1'b1);
      noise_input();
    end
    @(negedge clk);
    idle_input();
    repeat (FILL_SETTLE) @(negedge clk);
  endtask

  // Run one read phase
  task automatic run_phase(input int phase);
    int waited;

    // Fill the buffer with noise
    reset_core();
    release_core();
    fill_buffer();

    // Start a new stream after the reset
    reset_core();
    filling = 1'b0;
    received = 0;
    mismatches = 0;
    release_core();

    // Hold eq_valid low from edge 18 to the first beat at edge 18 + phase
    repeat (phase) begin
      @(negedge clk);
      idle_input();
    end
    send_stream();

    // Wait for the stream, then a quiet drain
    waited = 0;
    while (received < out_count && waited < ARRIVAL_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (received != out_count) begin
      fail($sformatf("phase %0d: %0d beats arrived, %0d expected", phase, received, out_count));
    end
    note($sformatf("phase %0d: %0d beats received, %0d mismatched", phase, received, mismatches));
  endtask

  // main sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1'b0;
    idle_input();
    scan_en = 1'b0;
    scan_in = '0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, D %0d, pitch %0d cycles", test_name, SURVIVOR_DEPTH, in_step_pitch()));
    if (test_name != "read_phases") begin
      fail({"unknown test ", test_name});
    end else begin
      load_case("power_up");
    end

    // Pulse the ring reset with its clock running
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Run every read phase once the case has loaded
    for (int phase = 0; phase < PHASES && in_count > 0; phase++) begin
      run_phase(phase);
    end
    conclude();
  end

endmodule
