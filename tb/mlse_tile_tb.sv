// MLSE tile testbench

module mlse_tile_tb;

  import mlse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // window geometry
  localparam int RESULT_WORDS = STRIDE_WORDS;
  localparam int LEAD_WORDS = SURVIVOR_DEPTH / LANES;
  localparam int WORD_BITS = LANES * FILTERED_BITS;
  localparam int RESULT_BITS = LANES * (2 + ERROR_BITS);

  // port contract
  localparam int LOAD_PITCH = 8;
  localparam int RESULT_LATENCY = 18;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = RESULT_LATENCY + 2 * LOAD_PITCH;

  // bench limits
  localparam int MAX_WINDOWS = 64;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RANDOM_WINDOWS = 64;
  localparam logic [63:0] EMPTY_LINE = 64'hDEAD_F00D_0BAD_CAFE;

  // ports
  logic clk;
  logic rst_n;
  logic smp_load;
  logic win_start;
  logic [WORD_BITS-1:0] smp_word;
  logic [SAMPLE_BITS-1:0] smp_seed;
  logic [ALPHA_BITS-1:0] coef_alpha;
  logic [COEF_BITS-1:0] coef_p1;
  logic [COEF_BITS-1:0] coef_p2;
  wire res_valid;
  wire [RESULT_BITS-1:0] res_word;
  logic scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  wire [TILE_CHAINS-1:0] scan_out;

  mlse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_start(win_start),
    .smp_seed(smp_seed),
    .smp_load(smp_load),
    .smp_word(smp_word),
    .coef_p1(coef_p1),
    .coef_p2(coef_p2),
    .coef_alpha(coef_alpha),
    .res_valid(res_valid),
    .res_word(res_word),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s: %t: %s", test_name, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // clock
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

  // case storage
  logic [31:0] case_config [2];
  logic [63:0] case_set [MAX_WINDOWS];
  logic [WORD_BITS-1:0] case_in [MAX_WINDOWS * WINDOW_WORDS];
  logic [RESULT_BITS-1:0] case_out [MAX_WINDOWS * RESULT_WORDS];
  int window_count = 0;
  string case_name = "";

  // Load a case and check that it was written for this survivor depth.
  task automatic load_case(input string name);
    string stem;
    stem = {"tests/cases/tile_", name};
    case_name = name;
    case_config[0] = '1;
    case_config[1] = '1;
    foreach (case_set[i]) begin
      case_set[i] = EMPTY_LINE;
    end
    foreach (case_in[i]) begin
      case_in[i] = {8'hFF, EMPTY_LINE};
    end
    foreach (case_out[i]) begin
      case_out[i] = EMPTY_LINE;
    end
    $readmemh({stem, ".cfg.hex"}, case_config);
    window_count = int'(case_config[0]);
    if (case_config[1] != SURVIVOR_DEPTH) begin
      fail($sformatf("case %s is for D %0d, the package has %0d", name, case_config[1], SURVIVOR_DEPTH));
      window_count = 0;
    end
    if (window_count < 1 || window_count > MAX_WINDOWS) begin
      fail($sformatf("case %s has %0d windows, the bench holds 1 to %0d", name, window_count, MAX_WINDOWS));
      window_count = 0;
    end
    $readmemh({stem, ".set.hex"}, case_set);
    $readmemh({stem, ".in.hex"}, case_in);
    $readmemh({stem, ".out.hex"}, case_out);
    if (window_count > 0) begin
      if (case_set[window_count - 1] == EMPTY_LINE) begin
        fail($sformatf("case %s: fewer than %0d lines in its set file", name, window_count));
      end
      if (case_in[window_count * WINDOW_WORDS - 1] == {8'hFF, EMPTY_LINE}) begin
        fail($sformatf("case %s: fewer than %0d lines in its input file", name, window_count * WINDOW_WORDS));
      end
      if (case_out[window_count * RESULT_WORDS - 1] == EMPTY_LINE) begin
        fail($sformatf("case %s: fewer than %0d lines in its output file", name, window_count * RESULT_WORDS));
      end
      if (window_count < MAX_WINDOWS && case_out[window_count * RESULT_WORDS] != EMPTY_LINE) begin
        fail($sformatf("case %s: more than %0d lines in its output file", name, window_count * RESULT_WORDS));
      end
    end
    note($sformatf("case %s: %0d windows", name, window_count));
  endtask

  function automatic logic signed [SAMPLE_BITS-1:0] window_seed(input int window);
    return case_set[window][48 +: SAMPLE_BITS];
  endfunction

  function automatic logic [ALPHA_BITS-1:0] window_alpha(input int window);
    return case_set[window][32 +: ALPHA_BITS];
  endfunction

  function automatic logic [COEF_BITS-1:0] window_p1(input int window);
    return case_set[window][16 +: COEF_BITS];
  endfunction

  function automatic logic [COEF_BITS-1:0] window_p2(input int window);
    return case_set[window][0 +: COEF_BITS];
  endfunction

  // Expected result words by the cycle in which they are due. A cycle's inputs are driven at the falling
  // edge before it and its outputs are sampled at its closing rising edge.
  logic [RESULT_BITS-1:0] due_word [int];
  int due_label [int];
  int cycle = 0;
  int judged_from = -1;
  int word_judged_from = -1;
  bit reset_level = 1'b1;
  int expected_count = 0;
  int received_count = 0;
  int dropped_count = 0;
  int mismatches = 0;

  // workload measurement
  int measure_from = -1;
  int measure_to = -1;
  int measured_words = 0;

  function automatic string describe(input int label);
    return $sformatf("window %0d result word %0d", label / 256, label % 256);
  endfunction

  function automatic void report_mismatch(input int label, input logic [RESULT_BITS-1:0] expected);
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_word[8 * lane +: 8] !== expected[8 * lane +: 8]) begin
        fail($sformatf("%s lane %0d: decision %b error %0d, expected decision %b error %0d (word %h, expected %h)",
                       describe(label), lane, res_word[8 * lane + 6 +: 2], $signed(res_word[8 * lane +: 6]),
                       expected[8 * lane + 6 +: 2], $signed(expected[8 * lane +: 6]), res_word, expected));
        return;
      end
    end
  endfunction

  // Drop every result due after cycle c + 1 of a reset first low in cycle c.
  function automatic void drop_after(input int last_cycle);
    int due_cycles [$];
    foreach (due_word[due_cycle]) begin
      if (due_cycle > last_cycle) begin
        due_cycles.push_back(due_cycle);
      end
    end
    foreach (due_cycles[i]) begin
      due_word.delete(due_cycles[i]);
      due_label.delete(due_cycles[i]);
    end
    expected_count -= due_cycles.size();
    dropped_count += due_cycles.size();
    if (due_cycles.size() != 0) begin
      note($sformatf("reset in cycle %0d drops %0d result words", cycle, due_cycles.size()));
    end
  endfunction

  // Judge both outputs in every cycle from cycle c + 2 of the first reset on.
  // After power-up that reset clears res_word a cycle later, in c + 3.
  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      $finish;
    end
    if (!rst_n && reset_level) begin
      drop_after(cycle + 1);
      if (judged_from < 0) begin
        judged_from = cycle + 2;
        word_judged_from = cycle + 3;
      end
    end
    reset_level = rst_n;
    if (cycle >= measure_from && cycle < measure_to && res_valid === 1'b1) begin
      measured_words++;
    end
    if (due_word.exists(cycle)) begin
      if (res_valid !== 1'b1) begin
        fail($sformatf("%s missing: res_valid %b in cycle %0d", describe(due_label[cycle]), res_valid, cycle));
      end else begin
        received_count++;
        if (res_word !== due_word[cycle]) begin
          mismatches++;
          report_mismatch(due_label[cycle], due_word[cycle]);
        end
      end
      due_word.delete(cycle);
      due_label.delete(cycle);
    end else if (judged_from >= 0 && cycle >= judged_from) begin
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid %b in cycle %0d, where no result word is due", res_valid, cycle));
      end else if (res_word !== '0 && cycle >= word_judged_from) begin
        fail($sformatf("res_word %h while res_valid is low in cycle %0d", res_word, cycle));
      end
    end
  end

  // driver
  int last_load = 0;

  // Drive one cycle with no load, random data and the reset level given.
  task automatic idle_cycle(input logic reset_n);
    @(negedge clk);
    rst_n = reset_n;
    smp_load = 1'b0;
    win_start = 1'b0;
    smp_word = {$urandom, $urandom, $urandom};
    smp_seed = SAMPLE_BITS'($urandom);
    coef_alpha = ALPHA_BITS'($urandom);
    coef_p1 = COEF_BITS'($urandom);
    coef_p2 = COEF_BITS'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      idle_cycle(1'b1);
    end
  endtask

  // Load one word of a window and book its result word. The seed and coefficients are random except at word 0.
  task automatic load_word(input int window, input int word);
    int load_cycle;
    idle_cycle(1'b1);
    load_cycle = cycle + 1;
    smp_load = 1'b1;
    win_start = word == 0;
    smp_word = case_in[window * WINDOW_WORDS + word];
    if (word == 0) begin
      smp_seed = window_seed(window);
      coef_alpha = window_alpha(window);
      coef_p1 = window_p1(window);
      coef_p2 = window_p2(window);
    end
    if (word >= LEAD_WORDS) begin
      due_word[load_cycle + RESULT_LATENCY] = case_out[window * RESULT_WORDS + word - LEAD_WORDS];
      due_label[load_cycle + RESULT_LATENCY] = window * 256 + word - LEAD_WORDS;
      expected_count++;
    end
    last_load = load_cycle;
  endtask

  // Send the first words of a window, eight cycles apart.
  task automatic send_words(input int window, input int words);
    if (window >= window_count) begin
      fail($sformatf("case %s has no window %0d", case_name, window));
      return;
    end
    for (int word = 0; word < words; word++) begin
      if (word > 0) begin
        idle(LOAD_PITCH - 1);
      end
      load_word(window, word);
    end
  endtask

  task automatic send_window(input int window);
    send_words(window, WINDOW_WORDS);
  endtask

  // Wait 8k cycles after the last load, so that the next load falls on the window schedule.
  task automatic wait_slots(input int slots);
    idle(LOAD_PITCH * slots - 1);
  endtask

  // Hold the reset low with no load, then drive the first high cycle in the next call.
  task automatic hold_reset(input int cycles);
    repeat (cycles) begin
      idle_cycle(1'b0);
    end
  endtask

  // Wait for every booked result, then a quiet tail.
  task automatic drain();
    idle(DRAIN_CYCLES);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    smp_load = 1'b0;
    win_start = 1'b0;
    smp_word = '0;
    smp_seed = '0;
    coef_alpha = '0;
    coef_p1 = '0;
    coef_p2 = '0;
    scan_en = 1'b0;
    scan_in = '0;
    hold_reset(RESET_CYCLES + 2);
  endtask

  // workload run
  task automatic test_workload();
    int cycles;
    real words_per_cycle;
    load_case("workload");
    note($sformatf("%0d windows back to back", window_count));
    send_window(0);
    for (int window = 1; window < window_count; window++) begin
      wait_slots(1);
      if (window == 1) begin
        measure_from = last_load + LOAD_PITCH + RESULT_LATENCY;
        measure_to = measure_from + (window_count - 1) * WINDOW_STEPS;
      end
      send_window(window);
    end
    drain();

    // Each window takes 256 cycles at the maximum rate, so the count over whole windows is exact.
    cycles = measure_to - measure_from;
    words_per_cycle = real'(measured_words) / real'(cycles);
    $display("FIGURE result_words_per_cycle %0.4f", words_per_cycle);
    $display("FIGURE payload_per_cycle %0.4f", words_per_cycle * LANES);
    if (measured_words != (window_count - 1) * RESULT_WORDS) begin
      fail($sformatf("%0d result words in %0d cycles, expected %0d", measured_words, cycles,
                     (window_count - 1) * RESULT_WORDS));
    end
  endtask

  // gaps run
  task automatic test_gaps();
    int slots [15] = '{2, 3, 2, 1, 3, 40, 2, 75, 3, 3, 120, 1, 2, 61, 3};
    load_case("gaps");
    send_window(0);
    for (int window = 1; window < window_count; window++) begin
      note($sformatf("window %0d after %0d cycles", window, LOAD_PITCH * slots[(window - 1) % $size(slots)]));
      wait_slots(slots[(window - 1) % $size(slots)]);
      send_window(window);
    end
    drain();
  endtask

  // reset run
  task automatic test_reset();
    load_case("reset");

    note("reset at full rate, first low one cycle before a result word");
    send_window(0);
    wait_slots(1);
    send_window(1);
    wait_slots(1);
    send_words(2, 20);
    idle(8);
    hold_reset(RESET_CYCLES);
    send_window(3);
    wait_slots(1);
    send_window(4);

    note("reset at full rate, first low two cycles before a result word");
    wait_slots(1);
    send_words(5, 9);
    idle(7);
    hold_reset(RESET_CYCLES + 3);
    send_window(6);
    wait_slots(1);
    send_window(7);

    note("reset in the cycle after a load");
    wait_slots(1);
    send_words(8, 27);
    hold_reset(RESET_CYCLES);
    send_window(9);

    note("reset while the last result words drain");
    idle(15);
    hold_reset(RESET_CYCLES + 1);
    send_window(10);
    wait_slots(2);
    send_window(11);

    note("reset from idle");
    idle(300);
    hold_reset(12);
    send_window(12);
    wait_slots(1);
    send_window(13);
    drain();
  endtask

  // random run
  task automatic test_random();
    int window;
    int gap;
    bit after_reset;
    load_case("workload");
    after_reset = 1'b1;
    repeat (RANDOM_WINDOWS) begin
      window = $urandom_range(window_count - 1);
      if (!after_reset) begin
        gap = $urandom_range(3);
        wait_slots(gap == 0 ? $urandom_range(60, 4) : gap);
      end else begin
        idle($urandom_range(3));
      end
      after_reset = 1'b0;

      // Cut one window in six with a reset after any of its loads, and reset one in ten after its last load
      if ($urandom_range(5) == 0) begin
        send_words(window, $urandom_range(WINDOW_WORDS - 1, 1));
        idle($urandom_range(20));
        hold_reset($urandom_range(12, RESET_CYCLES));
        after_reset = 1'b1;
      end else begin
        send_window(window);
        if ($urandom_range(9) == 0) begin
          idle($urandom_range(40));
          hold_reset($urandom_range(12, RESET_CYCLES));
          after_reset = 1'b1;
        end
      end
    end
    drain();
    note($sformatf("%0d windows in random order, gaps and resets", RANDOM_WINDOWS));
  endtask

  // rounding, start and extremes runs
  task automatic test_case(input string name);
    load_case(name);
    send_window(0);
    for (int window = 1; window < window_count; window++) begin
      wait_slots(window % 3 == 0 ? 2 : 1);
      send_window(window);
    end
    drain();
  endtask

  // main sequence
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, D %0d", test_name, seed, SURVIVOR_DEPTH));
    power_on();
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "reset": test_reset();
      "rounding": test_case("rounding");
      "start": test_case("start");
      "extremes": test_case("extremes");
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase

    // Check that every booked word came and nothing else did
    if (due_word.size() != 0) begin
      fail($sformatf("%0d result words still due at the end", due_word.size()));
    end
    if (received_count != expected_count || expected_count == 0) begin
      fail($sformatf("%0d result words received, %0d expected", received_count, expected_count));
    end
    note($sformatf("%0d result words received, %0d mismatched, %0d dropped by resets",
                   received_count, mismatches, dropped_count));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
