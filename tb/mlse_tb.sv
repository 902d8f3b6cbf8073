// MLSE block testbench

module mlse_tb;

  import mlse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // stream geometry
  localparam int WINDOW_BEATS = WINDOW_WORDS;
  localparam int STRIDE_BEATS = STRIDE_WORDS;

  // input contract, in units of 1/256 beat
  localparam int BURST_BEATS = 256;
  localparam int RATE_SCALE = 256;
  localparam int EXCESS_LIMIT = BURST_BEATS * RATE_SCALE;

  // Window starts this many cycles apart put every read of a round in one bank. The pitch is one slot plus a
  // whole number of rounds equal to the stride modulo 4, so each tile trails the previous one by the stride.
  function automatic int in_step_pitch();
    int rounds;
    rounds = STRIDE_BEATS % 4;
    while (8 * rounds + 1 < STRIDE_BEATS) begin
      rounds += 4;
    end
    return 8 * rounds + 1;
  endfunction

  // bench limits
  localparam int CASE_LINES = 1 << 17;
  localparam int RING_LATENCY = 3;
  localparam int CORE_SETTLE = 8;
  localparam int RING_SETTLE = 4;
  localparam int POLL_LIMIT = 64;
  localparam int RESPONSE_LIMIT = 16;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN_CYCLES = 600;
  localparam int SNAPSHOT_WAIT = 32;
  localparam int MERGE_ATTEMPTS = 12;
  localparam logic [63:0] EMPTY_LINE = 64'hDEAD_F00D_0BAD_CAFE;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_ALPHA = 8'h02;
  localparam logic [7:0] ADDR_P1 = 8'h03;
  localparam logic [7:0] ADDR_P2 = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_APPLIED = 8'h09;
  localparam logic [7:0] ADDR_LEARNED_P1 = 8'h0A;
  localparam logic [7:0] ADDR_LEARNED_P2 = 8'h0B;
  localparam logic [7:0] ADDR_BLOCKS = 8'h0C;
  localparam logic [7:0] ADDR_DROPS = 8'h0D;
  localparam logic [15:0] ID_VALUE = 16'h4D4C;
  localparam logic [15:0] COMMIT_LOAD = 16'h0001;
  localparam logic [15:0] COMMIT_CLEAR = 16'h0002;

  typedef enum int {
    PACE_AVERAGE,
    PACE_WORKLOAD,
    PACE_RANDOM,
    PACE_ONE_BANK,
    PACE_HALF,
    PACE_FLOOD,
    PACE_GAP
  } pace_t;

  // ring input cycle, or a whole frame with its data word and expected read value
  typedef struct packed {
    logic reset_n;
    logic valid;
    logic frame;
    logic check;
    logic [15:0] word;
    logic [15:0] data;
    logic [15:0] expected;
  } ring_job_t;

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

  // clocks
  real period_ns = 1.111;

  function automatic bit power_up_run();
    string name;
    return $value$plusargs("test=%s", name) && name == "power_up";
  endfunction

  initial begin
    int period_ps;
    int low_ps;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;

    // Give the power-up run its first rising edge 100 ps before the end of the first period
    if (power_up_run()) begin
      #((period_ps - 100) / 1000.0);
      clk = 1'b1;
      #((period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #((period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Start the ring clock off the core edges, since the two are asynchronous. The power-up run has its
  // first rising edge at 9.9 ns.
  initial begin
    ring_clk = 1'b0;
    if (power_up_run()) begin
      #4.9;
    end else begin
      #3.7;
    end
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // case storage
  logic [31:0] case_config [8];
  logic [31:0] case_config_b [8];
  logic [15:0] case_status [4];
  logic [63:0] case_in [CASE_LINES];
  logic [63:0] case_out [CASE_LINES];
  logic [63:0] case_out_b [CASE_LINES];
  int in_count = 0;
  int out_count = 0;
  string case_name = "";

  function automatic int windows_of(input int beats);
    if (beats < WINDOW_BEATS) begin
      return 0;
    end
    return (beats - WINDOW_BEATS) / STRIDE_BEATS + 1;
  endfunction

  task automatic load_config(input string name, output logic [31:0] config_lines [8]);
    foreach (config_lines[i]) begin
      config_lines[i] = 32'hFFFF_FFFF;
    end
    $readmemh({"tests/cases/", name, ".cfg.hex"}, config_lines);
    if (config_lines[5] == 32'hFFFF_FFFF) begin
      fail($sformatf("%s.cfg.hex is missing or short", name));
    end
  endtask

  task automatic load_beats(input string path, input int count, ref logic [63:0] beats [CASE_LINES]);
    for (int i = 0; i <= count && i < CASE_LINES; i++) begin
      beats[i] = EMPTY_LINE;
    end
    $readmemh(path, beats);
    if (count > 0 && beats[count - 1] == EMPTY_LINE) begin
      fail($sformatf("%s holds fewer than %0d lines", path, count));
    end
    if (count < CASE_LINES && beats[count] != EMPTY_LINE) begin
      fail($sformatf("%s holds more than %0d lines", path, count));
    end
  endtask

  // Load a case and check its counts against the window rule.
  task automatic load_case(input string name);
    case_name = name;
    load_config(name, case_config);
    in_count = case_config[4];
    out_count = case_config[5];
    if (in_count > CASE_LINES - 1 || out_count > CASE_LINES - 1) begin
      fail($sformatf("case %s is longer than the bench holds", name));
      in_count = 0;
      out_count = 0;
    end
    load_beats({"tests/cases/", name, ".in.hex"}, in_count, case_in);
    load_beats({"tests/cases/", name, ".out.hex"}, out_count, case_out);
    if (out_count != windows_of(in_count) * STRIDE_BEATS) begin
      fail($sformatf("case %s: %0d output beats for %0d input beats, %0d by the window rule",
                     name, out_count, in_count, windows_of(in_count) * STRIDE_BEATS));
    end
    note($sformatf("case %s: A %0d, P1 %0d, P2 %0d, LEARN %0d, %0d beats in, %0d out",
                   name, case_config[0], case_config[1], case_config[2], case_config[3],
                   in_count, out_count));
  endtask

  // Load the sibling set of a case that has a mid-traffic commit.
  task automatic load_sibling(input string name);
    load_config(name, case_config_b);
    if (case_config_b[4] != in_count || case_config_b[5] != out_count) begin
      fail($sformatf("case %s does not match the counts of %s", name, case_name));
    end
    load_beats({"tests/cases/", name, ".out.hex"}, out_count, case_out_b);
  endtask

  task automatic load_status(input string name);
    foreach (case_status[i]) begin
      case_status[i] = 16'hDEAD;
    end
    $readmemh({"tests/cases/", name, ".status.hex"}, case_status);
    if (case_status[3] == 16'hDEAD) begin
      fail($sformatf("%s.status.hex is missing or short", name));
    end
  endtask

  // output stream checker state
  logic [63:0] received [CASE_LINES];
  int arrival [CASE_LINES];
  int expected_total = 0;
  int received_count = 0;
  int checked_count = 0;
  int split_window = CASE_LINES;
  bit split_known = 1'b1;
  logic [15:0] applied_window = '0;
  bit extra_allowed = 1'b0;
  int mismatches = 0;
  bit window_table = 1'b0;
  bit window_second [CASE_LINES / STRIDE_BEATS + 1];

  // core monitor state
  int core_cycle = 0;
  int core_reset_edges = 0;
  bit core_armed = 1'b0;
  bit measuring = 1'b0;
  int measure_beats = 0;
  int measure_cycles = 0;
  int watchdog_cycles = 400000;

  function automatic logic [63:0] expected_beat(input int index);
    if (window_table) begin
      return window_second[index / STRIDE_BEATS] ? case_out_b[index] : case_out[index];
    end
    if (index / STRIDE_BEATS >= split_window) begin
      return case_out_b[index];
    end
    return case_out[index];
  endfunction

  function automatic void compare_beat(input int index);
    logic [63:0] expected;
    expected = expected_beat(index);
    if (received[index] != expected) begin
      mismatches++;
      fail($sformatf("beat %0d (window %0d): symbol %h error %h, expected symbol %h error %h",
                     index, index / STRIDE_BEATS, received[index][63:48], received[index][47:0],
                     expected[63:48], expected[47:0]));
    end
  endfunction

  // Check beats that arrived while the window split was still unknown.
  function automatic void compare_pending();
    while (checked_count < received_count && checked_count < expected_total) begin
      compare_beat(checked_count);
      checked_count++;
    end
  endfunction

  // Open a new expected stream for the loaded case.
  function automatic void open_stream(input int total);
    expected_total = total;
    received_count = 0;
    checked_count = 0;
    split_window = CASE_LINES;
    split_known = 1'b1;
    applied_window = '0;
    extra_allowed = 1'b0;
    mismatches = 0;
    window_table = 1'b0;
  endfunction

  // Judge outputs only once reset has acted, since gate runs start from random state.
  always @(posedge clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", core_cycle));
      $finish;
    end
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= CORE_SETTLE) begin
      core_armed = 1'b1;
    end
    if (measuring) begin
      measure_cycles++;
      if (det_valid) begin
        measure_beats++;
      end
    end
    if (core_armed) begin
      if (!det_valid) begin
        if (det_symbol != '0 || det_error != '0) begin
          fail($sformatf("det_symbol %h det_error %h while det_valid is low", det_symbol, det_error));
        end
      end else if (core_reset_edges >= CORE_SETTLE) begin
        fail("det_valid high during core reset");
      end else if (received_count >= expected_total && !extra_allowed) begin
        fail($sformatf("beat %0d beyond the %0d expected", received_count, expected_total));
        received_count++;
      end else begin
        if (received_count < CASE_LINES) begin
          received[received_count] = {det_symbol, det_error};
          arrival[received_count] = core_cycle;
        end
        received_count++;
        if (split_known) begin
          compare_pending();
        end
      end
    end
  end

  // input driver
  int sent = 0;
  int excess = 0;
  bit stream_stop = 1'b0;
  bit beyond_bound = 1'b0;
  int burst_from = 0;
  int burst_to = 0;
  int measure_from = -1;
  int measure_to = -1;
  int in_step_beats = 0;
  int max_excess = 0;

  function automatic bit bound_allows();
    int base;
    base = excess > 0 ? excess : 0;
    return base + RATE_SCALE - STRIDE <= EXCESS_LIMIT;
  endfunction

  function automatic bit average_allows(input int cycle);
    return sent * RATE_SCALE < STRIDE * (cycle + 1);
  endfunction

  task automatic idle_input();
    eq_valid = 1'b0;
    eq_sample = {$urandom, $urandom};
  endtask

  pace_t stream_pace = PACE_AVERAGE;
  int stream_offset = 0;
  int gap_at = 0;
  int gap_cycles = 0;
  int stream_count = 0;
  bit stream_request = 1'b0;

  // Send the requested beats of the loaded case, one decision per cycle at the negative edge.
  initial begin : input_driver
    int cycle;
    int run_left;
    int run_kind;
    int gap_left;
    int count;
    pace_t pace;
    bit send;
    bit long_burst_done;
    forever begin
      wait (stream_request);
      pace = stream_pace;
      count = stream_count;
      cycle = 0;
      long_burst_done = 1'b0;
      run_left = 0;
      run_kind = 0;
      gap_left = 0;
      sent = 0;
      excess = 0;
      max_excess = 0;
      beyond_bound = 1'b0;
      stream_stop = 1'b0;
      while (sent < count) begin
        @(negedge clk);
        if (stream_stop) begin
          break;
        end
        send = 1'b0;
        case (pace)
          PACE_AVERAGE: begin
            send = average_allows(cycle);
          end
          PACE_HALF: begin
            send = sent * RATE_SCALE * 2 < STRIDE * (cycle + 1);
          end
          PACE_WORKLOAD: begin
            if (cycle >= burst_from && cycle < burst_to) begin
              send = bound_allows();
            end else begin
              send = average_allows(cycle);
            end
            if (cycle == measure_from) begin
              measure_beats = 0;
              measure_cycles = 0;
              measuring = 1'b1;
            end
            if (cycle == measure_to) begin
              measuring = 1'b0;
            end
          end
          PACE_RANDOM: begin
            if (run_left == 0) begin
              run_kind = $urandom_range(3);
              case (run_kind)
                0: run_left = $urandom_range(120, 1);
                1: run_left = $urandom_range(1200, 1);
                2: run_left = $urandom_range(512, 64);
                default: run_left = $urandom_range(256, 16);
              endcase
              // Force one burst long enough to reach the bound once a quarter of the case is in.
              // At one beat per cycle the excess grows by D/256 beats a cycle.
              if (!long_burst_done && sent >= count / 4) begin
                long_burst_done = 1'b1;
                run_kind = 1;
                run_left = EXCESS_LIMIT / (RATE_SCALE - STRIDE) + 256;
              end
            end
            run_left--;
            case (run_kind)
              0: send = 1'b0;
              1: send = bound_allows();
              2: send = average_allows(cycle) && bound_allows();
              default: send = $urandom_range(1) == 1 && bound_allows();
            endcase
          end
          PACE_GAP: begin
            // Average rate, with one long pause once gap_at beats are in
            if (sent == gap_at && gap_left == 0 && !long_burst_done) begin
              gap_left = gap_cycles;
              long_burst_done = 1'b1;
            end
            if (gap_left > 0) begin
              gap_left--;
            end else begin
              send = average_allows(cycle) && bound_allows();
            end
          end
          PACE_ONE_BANK: begin
            // Hold a gap after each window's last beat, so that all reads of a round fall in one bank.
            if (sent < in_step_beats) begin
              if (gap_left > 0) begin
                gap_left--;
              end else begin
                send = 1'b1;
              end
            end else begin
              send = bound_allows();
            end
          end
          default: begin
            send = 1'b1;
          end
        endcase
        if (send) begin
          eq_valid = 1'b1;
          eq_sample = case_in[(stream_offset + sent) % in_count];
          sent++;
          if (pace == PACE_ONE_BANK && sent >= WINDOW_BEATS && (sent - WINDOW_BEATS) % STRIDE_BEATS == 0) begin
            gap_left = in_step_pitch() - STRIDE_BEATS;
          end
        end else begin
          idle_input();
        end
        excess = (excess > 0 ? excess : 0) + (send ? RATE_SCALE : 0) - STRIDE;
        if (excess > max_excess) begin
          max_excess = excess;
        end
        if (excess > EXCESS_LIMIT) begin
          beyond_bound = 1'b1;
          if (pace != PACE_FLOOD) begin
            fail("stimulus exceeds the burst bound");
          end
        end
        cycle++;
      end
      @(negedge clk);
      idle_input();
      stream_request = 1'b0;
    end
  end

  task automatic send_stream(input pace_t pace, input int count);
    stream_pace = pace;
    stream_count = count;
    stream_request = 1'b1;
    wait (!stream_request);
  endtask

  // Send beats first to first + count - 1 of the loaded case.
  task automatic send_segment(input pace_t pace, input int first, input int count);
    stream_offset = first;
    send_stream(pace, count);
    stream_offset = 0;
  endtask

  // Wait for the whole expected stream, then for a quiet drain.
  task automatic finish_stream(input int limit);
    int waited;
    waited = 0;
    while (received_count < expected_total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received_count < expected_total) begin
      fail($sformatf("%0d of %0d beats after %0d cycles", received_count, expected_total, waited));
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (received_count != expected_total && !extra_allowed) begin
      fail($sformatf("%0d beats arrived, %0d expected", received_count, expected_total));
    end
    note($sformatf("stream %s: %0d beats received, %0d mismatched", case_name, received_count, mismatches));
  endtask

  // ring monitor state
  int ring_edge = 0;
  int ring_reset_edges = 0;
  bit ring_armed = 1'b0;
  int run_length = 0;
  int run_edge = 0;
  bit run_cut = 1'b0;
  logic [15:0] run_words [2];
  ring_job_t pending_frames [$];
  int pending_edge [$];
  logic [15:0] results [$];

  function automatic logic [15:0] passed_header(input logic [15:0] header);
    return {header[15], header[14:8] - 7'd1, header[7:0]};
  endfunction

  // Match a frame that left the station against the oldest one sent.
  function automatic void take_frame(input logic [15:0] header, input logic [15:0] data, input int edge_index);
    ring_job_t frame;
    int sent_edge;
    if (pending_frames.size() == 0) begin
      fail($sformatf("unexpected ring frame %h %h", header, data));
      return;
    end
    frame = pending_frames.pop_front();
    sent_edge = pending_edge.pop_front();
    if (header != passed_header(frame.word)) begin
      fail($sformatf("ring header %h passed on as %h, expected %h", frame.word, header, passed_header(frame.word)));
    end
    if (edge_index != sent_edge + RING_LATENCY) begin
      fail($sformatf("ring frame %h left %0d cycles after it arrived", frame.word, edge_index - sent_edge));
    end
    if (frame.word[15] || frame.word[14:8] != 7'd0) begin
      if (data != frame.data) begin
        fail($sformatf("ring frame %h: data %h passed on as %h", frame.word, frame.data, data));
      end
    end else if (frame.check) begin
      if (data !== frame.expected) begin
        fail($sformatf("register %h reads %h, expected %h", frame.word[7:0], data, frame.expected));
      end
    end else begin
      results.push_back(data);
    end
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_reset_edges >= RING_SETTLE) begin
      ring_armed = 1'b1;
    end
    if (ring_armed) begin
      if (ring_reset_edges >= RING_SETTLE && ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
      if (!ring_out_valid && ring_out_data != '0) begin
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      end
      if (!ring_rst_n && run_length != 0) begin
        run_cut = 1'b1;
      end
      if (ring_out_valid) begin
        if (run_length < 2) begin
          run_words[run_length] = ring_out_data;
        end
        if (run_length == 0) begin
          run_edge = ring_edge;
          run_cut = !ring_rst_n;
        end
        run_length++;
      end else if (run_length != 0) begin
        if (run_cut) begin
          note("ring frame on the output cut by the ring reset");
        end else if (run_length != 2) begin
          fail($sformatf("ring output run of %0d words", run_length));
        end else begin
          take_frame(run_words[0], run_words[1], run_edge);
        end
        run_length = 0;
        run_cut = 1'b0;
      end
    end
    ring_edge++;
  end

  // ring driver
  int commits = 0;
  int drops = 0;

  ring_job_t ring_jobs [$];

  ring_job_t ring_frame;
  int frame_step = 0;

  // Drive one queued word per ring cycle at the negative edge, and idle when the queue is empty.
  initial begin : ring_driver
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    forever begin
      @(negedge ring_clk);
      if (frame_step == 1) begin
        ring_in_data = ring_frame.data;
        frame_step = 2;
      end else if (frame_step == 2) begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'($urandom);
        frame_step = 0;
      end else if (ring_jobs.size() != 0) begin
        ring_frame = ring_jobs.pop_front();
        ring_rst_n = ring_frame.reset_n;
        ring_in_valid = ring_frame.valid;
        ring_in_data = ring_frame.valid ? ring_frame.word : 16'($urandom);
        if (ring_frame.frame) begin
          pending_frames.push_back(ring_frame);
          pending_edge.push_back(ring_edge);
          frame_step = 1;
        end
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'($urandom);
      end
    end
  end

  // Queue a single ring word, or an idle cycle, with the reset level for that cycle.
  function automatic void ring_push(input logic reset_n, input logic valid, input logic [15:0] word);
    ring_jobs.push_back('{reset_n: reset_n, valid: valid, frame: 1'b0, check: 1'b0, word: word, data: 16'h0000,
                          expected: 16'h0000});
  endfunction

  function automatic void ring_word(input logic [15:0] word);
    ring_push(1'b1, 1'b1, word);
  endfunction

  function automatic void ring_idle();
    ring_push(1'b1, 1'b0, 16'h0000);
  endfunction

  // Queue one frame with the idle cycle after it. The monitor matches the response.
  function automatic void ring_send(input logic write, input int hop, input logic [7:0] address,
                                    input logic [15:0] data);
    ring_jobs.push_back('{reset_n: 1'b1, valid: 1'b1, frame: 1'b1, check: 1'b0, word: {write, 7'(hop), address},
                          data: data, expected: 16'h0000});
  endfunction

  // Hold the ring reset for some cycles with random words, then release it, so the next job meets edge 1.
  function automatic void ring_reset_pulse(input int cycles);
    repeat (cycles) begin
      ring_push(1'b0, 1'($urandom_range(1)), 16'($urandom));
    end
    ring_idle();
  endfunction

  task automatic ring_wait(input int cycles);
    wait (ring_jobs.size() == 0 && frame_step == 0);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_settle();
    int waited;
    waited = 0;
    wait (ring_jobs.size() == 0 && frame_step == 0);
    while (pending_frames.size() != 0 && waited < RESPONSE_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (pending_frames.size() != 0) begin
      fail($sformatf("%0d ring frames never came back", pending_frames.size()));
      pending_frames.delete();
      pending_edge.delete();
    end
    @(posedge ring_clk);
  endtask

  function automatic void reg_write(input logic [7:0] address, input logic [15:0] value);
    ring_send(1'b1, 0, address, value);
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    results.delete();
    ring_send(1'b0, 0, address, 16'($urandom));
    ring_settle();
    if (results.size() != 1) begin
      fail($sformatf("read of register %h returned %0d words", address, results.size()));
      value = 16'hxxxx;
    end else begin
      value = results.pop_front();
    end
  endtask

  // Queue a read that the monitor checks against the value.
  function automatic void expect_register(input logic [7:0] address, input logic [15:0] value);
    ring_jobs.push_back('{reset_n: 1'b1, valid: 1'b1, frame: 1'b1, check: 1'b1, word: {8'h00, address},
                          data: 16'($urandom), expected: value});
  endfunction

  logic [7:0] poll_address;
  logic [15:0] poll_mask;
  logic [15:0] poll_value;
  string poll_what;
  bit poll_request = 1'b0;

  // Read until the masked register shows the value, within a bound.
  initial begin : poller
    logic [15:0] read_value;
    int polls;
    forever begin
      wait (poll_request);
      polls = 0;
      read_value = ~poll_value;
      while ((read_value & poll_mask) !== poll_value && polls < POLL_LIMIT) begin
        reg_read(poll_address, read_value);
        polls++;
      end
      if ((read_value & poll_mask) !== poll_value) begin
        fail($sformatf("%s: register %h still %h after %0d reads, waiting for %h",
                       poll_what, poll_address, read_value & poll_mask, polls, poll_value));
      end
      poll_request = 1'b0;
    end
  end

  task automatic poll_register(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] value,
                               input string what);
    poll_address = address;
    poll_mask = mask;
    poll_value = value;
    poll_what = what;
    poll_request = 1'b1;
    wait (!poll_request);
  endtask

  function automatic void write_set(input logic [31:0] config_lines [8]);
    reg_write(ADDR_CTRL, 16'(config_lines[3]));
    reg_write(ADDR_ALPHA, 16'(config_lines[0]));
    reg_write(ADDR_P1, 16'(config_lines[1]));
    reg_write(ADDR_P2, 16'(config_lines[2]));
  endfunction

  task automatic wait_commit(input string what);
    poll_register(ADDR_COMMIT, 16'hFFFF, 16'h0000, {what, ": commit never completed"});
    poll_register(ADDR_STATUS, 16'hFF00, 16'((commits % 256) << 8), {what, ": COMMIT_COUNT"});
  endtask

  // Commit the set of a case and wait for the core to take it.
  task automatic configure(input logic [31:0] config_lines [8]);
    write_set(config_lines);
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
    commits++;
    wait_commit("configure");
  endtask

  task automatic check_status(input int blocks);
    logic [15:0] value;
    poll_register(ADDR_BLOCKS, 16'hFFFF, 16'(blocks), "BLOCK_COUNT");
    reg_read(ADDR_STATUS, value);
    if (value[1:0] !== case_status[0][1:0]) begin
      fail($sformatf("STATUS sticky bits %b, expected %b", value[1:0], case_status[0][1:0]));
    end
    if (value[15:8] !== 8'(commits)) begin
      fail($sformatf("COMMIT_COUNT %0d, expected %0d", value[15:8], commits % 256));
    end
    if (value[7:2] !== '0) begin
      fail($sformatf("STATUS unused bits %b", value[7:2]));
    end
    expect_register(ADDR_LEARNED_P1, case_status[1]);
    expect_register(ADDR_LEARNED_P2, case_status[2]);
    note($sformatf("status: sticky %b, learned %h %h, blocks %0d", value[1:0], case_status[1], case_status[2], blocks));
  endtask

  task automatic expect_no_overflow();
    logic [15:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("OVERFLOW set");
    end
  endtask

  function automatic void expect_drops();
    expect_register(ADDR_DROPS, 16'(drops));
  endfunction

  // Assert the core reset at a negative edge.
  task automatic core_reset_begin();
    @(negedge clk);
    stream_stop = 1'b1;
    rst_n = 1'b0;
  endtask

  // Present valid beats of noise while the core is held in reset.
  task automatic core_reset_noise(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      eq_valid = 1'b1;
      eq_sample = {$urandom, $urandom};
    end
  endtask

  // Release the core reset and present noise at edges 0 to 17, so the next negative edge leads to edge 18.
  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    eq_valid = 1'b1;
    eq_sample = {$urandom, $urandom};
    core_reset_noise(17);
  endtask

  task automatic wait_core_settle();
    while (core_reset_edges < CORE_SETTLE) begin
      @(posedge clk);
    end
  endtask

  // Start both domains from reset.
  task automatic power_on();
    rst_n = 1'b0;
    idle_input();
    scan_en = 1'b0;
    scan_in = '0;
    ring_reset_pulse(8);
    ring_wait(4);
    core_reset_end();
    @(negedge clk);
    idle_input();
    note("reset released");
  endtask

  // workload run
  task automatic test_workload();
    int periods;
    real payload;
    load_case("workload");
    load_status("workload");
    configure(case_config);
    open_stream(out_count);
    periods = 8;
    measure_from = 4 * 256;
    measure_to = measure_from + periods * 256;
    burst_from = measure_to;
    burst_to = burst_from + 3 * 1024;
    if (in_count < (burst_to + 2048) * STRIDE / RATE_SCALE) begin
      fail($sformatf("workload of %0d beats is too short for the burst and the measurement", in_count));
    end
    watchdog_cycles = core_cycle + in_count * 2 + 40000;
    note($sformatf("measure cycles %0d to %0d, burst from cycle %0d", measure_from, measure_to, burst_from));
    send_stream(PACE_WORKLOAD, in_count);
    note($sformatf("largest excess over the average %0d/256 beats", max_excess));
    if (max_excess < EXCESS_LIMIT - RATE_SCALE) begin
      fail("the burst never reached the bound");
    end
    finish_stream(8000);
    if (measure_cycles != periods * 256) begin
      fail($sformatf("measured over %0d cycles", measure_cycles));
    end
    payload = real'(measure_beats * LANES) / real'(measure_cycles > 0 ? measure_cycles : 1);
    note($sformatf("%0d beats in %0d cycles", measure_beats, measure_cycles));
    if (measure_beats * LANES * 256 != 8 * STRIDE * measure_cycles) begin
      fail($sformatf("payload per cycle %0.4f, expected %0.4f", payload, 8.0 * STRIDE / 256.0));
    end
    $display("FIGURE payload_per_cycle %0.4f", payload);
    $display("FIGURE survivor_depth %0d", SURVIVOR_DEPTH);
    note_application((65536 - 1) / (8 * STRIDE_BEATS));
    check_status(case_status[3]);
    expect_no_overflow();
  endtask

  // bursts run
  task automatic test_bursts();
    load_case("short");
    configure(case_config);
    open_stream(out_count);
    send_stream(PACE_RANDOM, in_count);
    note($sformatf("largest excess over the average %0d/256 beats", max_excess));
    if (max_excess < EXCESS_LIMIT - RATE_SCALE) begin
      fail("no burst reached the bound");
    end
    finish_stream(8000);
    expect_no_overflow();
  endtask

  // one_bank run
  task automatic test_one_bank();
    load_case("short");
    configure(case_config);
    open_stream(out_count);
    in_step_beats = WINDOW_BEATS + 16 * STRIDE_BEATS;
    if (in_count <= in_step_beats + 8 * STRIDE_BEATS) begin
      fail("case short is too short for the in-step phase and the burst");
    end
    send_stream(PACE_ONE_BANK, in_count);
    note($sformatf("largest excess over the average %0d/256 beats", max_excess));
    if (max_excess < EXCESS_LIMIT - RATE_SCALE) begin
      fail("the burst never reached the bound");
    end
    finish_stream(8000);
    expect_no_overflow();
  endtask

  // window_start run, then residual_half
  task automatic test_window_start();
    load_case("window_start");
    configure(case_config);
    open_stream(out_count);
    send_stream(PACE_AVERAGE, in_count);
    finish_stream(8000);
    expect_no_overflow();

    // Start a new stream with a core reset, which also returns COMMIT_COUNT to zero
    note("core reset before the residual_half stream");
    core_reset_begin();
    wait_core_settle();
    core_reset_end();
    @(negedge clk);
    idle_input();
    load_case("residual_half");
    commits = 0;
    configure(case_config);
    open_stream(out_count);
    send_stream(PACE_AVERAGE, in_count);
    finish_stream(8000);
    expect_no_overflow();
  endtask

  // noise_free and const_error runs
  task automatic test_learning(input string name);
    load_case(name);
    load_status(name);
    watchdog_cycles = core_cycle + in_count * 2 + 40000;
    configure(case_config);
    open_stream(out_count);
    send_stream(PACE_AVERAGE, in_count);
    finish_stream(8000);
    if (case_status[3] == 16'd0) begin
      fail($sformatf("case %s solves no block", name));
    end
    check_status(case_status[3]);
    reg_write(ADDR_COMMIT, COMMIT_CLEAR);
    commits++;
    wait_commit("CLEAR after the blocks");
    expect_register(ADDR_STATUS, 16'((commits % 256) << 8));
    expect_register(ADDR_LEARNED_P1, case_status[1]);
    expect_register(ADDR_LEARNED_P2, case_status[2]);
  endtask

  // Print when block 0 ended at the output and when window we(0) + 16, the first with its set, began there.
  function automatic void note_application(input int last_window);
    int block_end;
    int first_beat;
    block_end = 65536 / LANES - 1;
    first_beat = STRIDE_BEATS * (last_window + 16);
    if (first_beat < received_count) begin
      note($sformatf("beat %0d ends block 0 at cycle %0d, beat %0d starts window %0d at cycle %0d, %0d cycles later",
                     block_end, arrival[block_end], first_beat, last_window + 16, arrival[first_beat],
                     arrival[first_beat] - arrival[block_end]));
    end
  endfunction

  // learn_gap run: the window that first uses a learned set must not depend on the input timing. The input
  // pauses after window we(0) + 2 is in, so that windows we(0) + 3 to we(0) + 15 are dispatched long after the
  // solve has ended; the set must still apply from window we(0) + 16, as the model has it.
  task automatic test_learn_gap();
    int last_window;
    load_case("workload");
    load_status("workload");
    last_window = (65536 - 1) / (8 * STRIDE_BEATS);
    gap_at = STRIDE_BEATS * (last_window + 2) + WINDOW_BEATS;
    gap_cycles = 2000;
    if (in_count < STRIDE_BEATS * (last_window + 17) + WINDOW_BEATS) begin
      fail($sformatf("workload of %0d beats ends before window %0d", in_count, last_window + 16));
    end
    watchdog_cycles = core_cycle + in_count * 2 + gap_cycles + 40000;
    configure(case_config);
    open_stream(out_count);
    note($sformatf("pause of %0d cycles after beat %0d, block 0 ends in window %0d", gap_cycles, gap_at,
                   last_window));
    send_stream(PACE_GAP, in_count);
    finish_stream(8000);
    note_application(last_window);
    check_status(case_status[3]);
    expect_no_overflow();
  endtask

  // Queue three commits one frame apart, each with its own ALPHA, the last with the final value.
  function automatic void commit_sequence(input logic [31:0] alpha);
    reg_write(ADDR_ALPHA, 16'(alpha ^ 32'h15));
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
    reg_write(ADDR_ALPHA, 16'(alpha ^ 32'h2A));
    reg_write(ADDR_COMMIT, COMMIT_LOAD | COMMIT_CLEAR);
    reg_write(ADDR_ALPHA, 16'(alpha));
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
  endfunction

  // commit run
  task automatic test_commit();
    logic [15:0] value;
    int taken;
    load_case("commit");
    load_sibling("commit_b");
    note("commits back to back while idle");
    write_set(case_config);
    commit_sequence(case_config[0]);
    ring_settle();
    poll_register(ADDR_COMMIT, 16'hFFFF, 16'h0000, "back-to-back commits");
    ring_wait(24);
    reg_read(ADDR_STATUS, value);
    taken = value[15:8];
    note($sformatf("%0d of 3 back-to-back commits taken", taken));
    if (taken < 2 || taken > 3) begin
      fail($sformatf("COMMIT_COUNT %0d after 3 commits, expected 2 or 3", taken));
    end
    commits = taken;
    expect_register(ADDR_APPLIED, 16'h0000);
    ring_settle();

    note("commit in mid-traffic");
    open_stream(out_count);
    split_known = 1'b0;
    fork
      send_stream(PACE_AVERAGE, in_count);
      begin
        // Write the holding registers well ahead, since they must change nothing until the commit.
        wait (sent >= in_count / 5);
        write_set(case_config_b);
        wait (sent >= in_count * 2 / 5);
        reg_write(ADDR_COMMIT, COMMIT_LOAD);
        commits++;
        wait_commit("mid-traffic commit");
        wait_applied();

        // Send a CLEAR alone, which must not apply a set at the next dispatch.
        reg_write(ADDR_COMMIT, COMMIT_CLEAR);
        commits++;
        wait_commit("CLEAR in mid-traffic");
        repeat (8 * WINDOW_STEPS) @(posedge clk);
        expect_register(ADDR_APPLIED, 16'(split_window));
        if (sent >= in_count) begin
          fail("traffic ended before the CLEAR was checked");
        end
      end
    join
    finish_stream(8000);
    expect_no_overflow();
  endtask

  // Wait for APPLIED_WINDOW to move on from the last applied window. The first move splits the stream, and
  // every window is judged by it. Later sets are the second set again, so they only move the window.
  task automatic wait_applied();
    logic [15:0] value;
    int polls;
    value = applied_window;
    polls = 0;
    while (value == applied_window && polls < POLL_LIMIT) begin
      reg_read(ADDR_APPLIED, value);
      polls++;
    end
    note($sformatf("mid-traffic set applies from window %0d of %0d", value, windows_of(in_count)));
    if (value <= applied_window || value >= windows_of(in_count)) begin
      fail($sformatf("APPLIED_WINDOW %0d after %0d does not split the %0d windows", value, applied_window,
                     windows_of(in_count)));
    end
    applied_window = value;
    if (!split_known) begin
      split_window = value;
      split_known = 1'b1;
      compare_pending();
    end
  endtask

  // core_reset run
  task automatic test_core_reset();
    logic [31:0] pre_set [8];
    logic [15:0] value;
    logic [9:0] uncommitted_p1;
    load_case("reset_pre");
    pre_set = case_config;
    configure(case_config);
    open_stream(out_count);
    note("core reset in mid-traffic");
    fork
      send_stream(PACE_AVERAGE, in_count);
      begin
        wait (received_count >= out_count / 2);
        core_reset_begin();
      end
    join
    note($sformatf("reset after %0d of %0d beats in, %0d of %0d out", sent, in_count, received_count, out_count));
    if (sent >= in_count || received_count == 0) begin
      fail("the core reset did not fall in mid-traffic");
    end
    fork
      core_reset_noise(40);
      wait_core_settle();
    join
    load_case("reset_post");
    open_stream(out_count);
    commits = 0;
    fork
      core_reset_noise(600);
      begin
        // Commit while the core is held in reset, so the set is taken as the reset ends.
        expect_register(ADDR_ID, ID_VALUE);
        expect_register(ADDR_ALPHA, 16'(pre_set[0]));
        expect_register(ADDR_P1, 16'(pre_set[1]));
        write_set(case_config);
        reg_write(ADDR_COMMIT, COMMIT_LOAD);
        commits++;
        ring_wait(24);
        expect_register(ADDR_COMMIT, 16'h0001);
        ring_settle();
      end
    join
    core_reset_end();
    note("stream from edge 18 after the reset");
    send_stream(PACE_AVERAGE, in_count);
    finish_stream(8000);
    wait_commit("commit taken after the reset");
    expect_register(ADDR_APPLIED, 16'h0000);
    expect_register(ADDR_CTRL, 16'(case_config[3]));
    expect_register(ADDR_ALPHA, 16'(case_config[0]));
    expect_register(ADDR_P1, 16'(case_config[1]));
    expect_register(ADDR_P2, 16'(case_config[2]));
    ring_settle();

    note("core reset from idle");
    uncommitted_p1 = 10'(case_config[1]) ^ 10'h2AA;
    core_reset_begin();
    fork
      core_reset_noise(40);
      wait_core_settle();
    join
    fork
      core_reset_noise(400);
      begin
        // Commit three sets while the core is held in reset. The first stays in flight, and the last replaces
        // the pending one. Then write P1 without a commit: the deferred commit must still send the set as it
        // was committed, so the stream below is judged with the committed P1.
        expect_register(ADDR_ID, ID_VALUE);
        commit_sequence(case_config[0]);
        reg_write(ADDR_P1, 16'(uncommitted_p1));
        ring_wait(24);
        expect_register(ADDR_COMMIT, 16'h0001);
        ring_settle();
      end
    join
    open_stream(out_count);
    core_reset_end();
    @(negedge clk);
    idle_input();
    commits = 2;
    wait_commit("commits held over the idle reset");
    expect_register(ADDR_STATUS, 16'h0200);
    expect_register(ADDR_APPLIED, 16'h0000);
    expect_register(ADDR_BLOCKS, 16'h0000);
    expect_register(ADDR_ALPHA, 16'(case_config[0]));
    expect_register(ADDR_P1, 16'(uncommitted_p1));
    note("stream with the deferred set while P1 holds an uncommitted value");
    send_stream(PACE_AVERAGE, in_count);
    finish_stream(8000);
    expect_no_overflow();
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
    commits++;
    wait_commit("commit after the idle reset");
  endtask

  // Commit the second set and reset the ring, with ring_rst_n first low this many ring cycles after the COMMIT
  // header. The core must take the whole set, so that APPLIED_WINDOW moves, or nothing.
  task automatic ring_reset_commit(input int start);
    logic [15:0] value;
    logic [7:0] taken;
    write_set(case_config_b);
    ring_settle();

    // Send the frame as bare words when the reset cuts it on the way out, so the monitor expects nothing back
    if (start > 5) begin
      reg_write(ADDR_COMMIT, COMMIT_LOAD);
    end else begin
      ring_word(16'h8000 | ADDR_COMMIT);
      ring_push(start > 1, 1'b1, COMMIT_LOAD);
      ring_push(start > 2, 1'b0, 16'h0000);
    end
    for (int i = 3; i < start; i++) begin
      ring_idle();
    end
    ring_reset_pulse(10);
    ring_idle();
    drops = 0;
    ring_wait(16);

    // Judge the outcome by COMMIT_COUNT, then by APPLIED_WINDOW and the stream
    reg_read(ADDR_STATUS, value);
    taken = value[15:8] - 8'(commits);
    note($sformatf("ring reset %0d cycles after the COMMIT header: %0s", start,
                   taken == 8'd0 ? "not taken" : taken == 8'd1 ? "taken whole" : "taken more than once"));
    if (taken > 8'd1) begin
      fail($sformatf("COMMIT_COUNT rose by %0d for one commit cut by a ring reset", taken));
    end
    if (taken == 8'd1) begin
      commits++;
      wait_applied();
    end else begin
      expect_register(ADDR_APPLIED, applied_window);
    end
    expect_register(ADDR_COMMIT, 16'h0000);
    expect_register(ADDR_P1, 16'h0000);
    expect_drops();
  endtask

  // ring_reset run
  task automatic test_ring_reset();
    load_case("commit");
    load_sibling("commit_b");
    configure(case_config);
    open_stream(out_count);
    split_known = 1'b0;
    fork
      send_stream(PACE_HALF, in_count);
      begin
        wait (sent >= 64);
        note("single word, dropped and counted");
        ring_word(16'h8000 | ADDR_ALPHA);
        ring_idle();
        drops++;
        ring_wait(4);
        expect_drops();
        reg_write(ADDR_CTRL, 16'h0001);
        reg_write(ADDR_ALPHA, 16'h003F);
        reg_write(ADDR_P1, 16'h0155);
        reg_write(ADDR_P2, 16'h02AA);

        note("ring reset between a header and its data word, then a frame at ring edge 2");
        ring_settle();
        ring_word(16'h8000 | ADDR_CTRL);
        ring_push(1'b0, 1'b1, 16'h0001);
        ring_reset_pulse(10);
        ring_idle();
        drops = 0;
        reg_write(ADDR_P1, 16'h0123);
        expect_register(ADDR_P1, 16'h0123);
        expect_register(ADDR_CTRL, 16'h0000);
        expect_register(ADDR_ALPHA, 16'h0000);
        expect_register(ADDR_P2, 16'h0000);
        expect_register(ADDR_COMMIT, 16'h0000);
        expect_drops();
        expect_register(ADDR_ID, ID_VALUE);
        expect_register(ADDR_STATUS, 16'((commits % 256) << 8));

        // A frame one cycle earlier starts while the station is still in reset
        note("frame at ring edge 1, dropped and counted");
        ring_settle();
        ring_reset_pulse(10);
        ring_word(16'h8000 | ADDR_ALPHA);
        ring_word(16'h0015);
        ring_idle();
        drops = 1;
        ring_wait(4);
        expect_register(ADDR_ALPHA, 16'h0000);
        expect_drops();

        note("ring reset ending inside a run of words");
        ring_settle();
        ring_reset_pulse(10);
        ring_word(16'h8000 | ADDR_P1);
        ring_word(16'h8000 | ADDR_ALPHA);
        ring_word(16'h0015);
        ring_idle();
        drops = 1;
        ring_wait(4);
        expect_register(ADDR_ALPHA, 16'h0000);
        expect_register(ADDR_P1, 16'h0000);
        expect_drops();

        note("commits of the second set cut by a ring reset");
        for (int start = 1; start <= 8; start++) begin
          ring_reset_commit(start);
        end

        note("commit of the second set after the ring resets");
        ring_settle();
        write_set(case_config_b);
        reg_write(ADDR_COMMIT, COMMIT_LOAD);
        commits++;
        wait_commit("commit after the ring reset");
        wait_applied();
        if (sent >= in_count) begin
          fail("traffic ended before the ring work did");
        end
      end
    join
    finish_stream(8000);
    if (!split_known) begin
      fail("the stream was never split, so no beat was checked");
    end
    expect_no_overflow();
  endtask

  // overflow run
  task automatic test_overflow();
    logic [15:0] value;
    load_case("short");
    configure(case_config);
    open_stream(windows_of(in_count < 2048 ? in_count : 2048) * STRIDE_BEATS);
    extra_allowed = 1'b1;
    fork
      send_stream(PACE_FLOOD, 1 << 16);
      begin
        value = '0;
        while (value[0] == 1'b0 && sent < (1 << 16) - 1) begin
          reg_read(ADDR_STATUS, value);
          if (value[0] == 1'b1 && !beyond_bound) begin
            fail($sformatf("OVERFLOW set after %0d beats, within the bound", sent));
          end
        end
        stream_stop = 1'b1;
        note($sformatf("OVERFLOW set after %0d beats", sent));
        if (value[0] == 1'b0) begin
          fail("OVERFLOW never set");
        end
      end
    join
    repeat (2000) @(posedge clk);
    if (received_count < expected_total) begin
      fail($sformatf("only %0d beats left before the overflow test stopped", received_count));
    end
    expect_register(ADDR_STATUS, 16'((commits % 256) << 8) | 16'h0001);
    reg_write(ADDR_COMMIT, COMMIT_CLEAR);
    commits++;
    wait_commit("CLEAR");
    expect_register(ADDR_STATUS, 16'((commits % 256) << 8));
  endtask

  // registers run
  task automatic test_registers();
    logic [15:0] value;
    logic [7:0] unmapped [10] = '{8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h15, 8'h42, 8'h85, 8'hFF};
    logic [7:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_APPLIED, ADDR_LEARNED_P1, ADDR_LEARNED_P2,
                                   ADDR_BLOCKS, ADDR_DROPS};
    note("reset values");
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 16'h0000);
    expect_register(ADDR_ALPHA, 16'h0000);
    expect_register(ADDR_P1, 16'h0000);
    expect_register(ADDR_P2, 16'h0000);
    expect_register(ADDR_COMMIT, 16'h0000);
    expect_register(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_APPLIED, 16'h0000);
    expect_register(ADDR_LEARNED_P1, 16'h0000);
    expect_register(ADDR_LEARNED_P2, 16'h0000);
    expect_register(ADDR_BLOCKS, 16'h0000);
    expect_register(ADDR_DROPS, 16'h0000);

    ring_settle();
    note("holding registers");
    reg_write(ADDR_CTRL, 16'hFFFF);
    reg_write(ADDR_ALPHA, 16'hFFFF);
    reg_write(ADDR_P1, 16'hFFFF);
    reg_write(ADDR_P2, 16'hFFFF);
    expect_register(ADDR_CTRL, 16'h0001);
    expect_register(ADDR_ALPHA, 16'h003F);
    expect_register(ADDR_P1, 16'h03FF);
    expect_register(ADDR_P2, 16'h03FF);
    reg_write(ADDR_CTRL, 16'hAAAA);
    reg_write(ADDR_ALPHA, 16'h5555);
    reg_write(ADDR_P1, 16'hAAAA);
    reg_write(ADDR_P2, 16'h5555);
    expect_register(ADDR_CTRL, 16'h0000);
    expect_register(ADDR_ALPHA, 16'h0015);
    expect_register(ADDR_P1, 16'h02AA);
    expect_register(ADDR_P2, 16'h0155);
    reg_write(ADDR_CTRL, 16'h5555);
    reg_write(ADDR_ALPHA, 16'hAAAA);
    reg_write(ADDR_P1, 16'h5555);
    reg_write(ADDR_P2, 16'hAAAA);
    expect_register(ADDR_CTRL, 16'h0001);
    expect_register(ADDR_ALPHA, 16'h002A);
    expect_register(ADDR_P1, 16'h0155);
    expect_register(ADDR_P2, 16'h02AA);

    ring_settle();
    note("unmapped addresses");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 16'hFFFF);
      expect_register(unmapped[i], 16'h0000);
    end
    expect_register(ADDR_CTRL, 16'h0001);
    expect_register(ADDR_ALPHA, 16'h002A);
    expect_register(ADDR_P1, 16'h0155);
    expect_register(ADDR_P2, 16'h02AA);

    ring_settle();
    note("read-only registers");
    foreach (read_only[i]) begin
      reg_write(read_only[i], 16'hFFFF);
    end
    reg_write(ADDR_COMMIT, 16'hFFFC);
    ring_wait(24);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_APPLIED, 16'h0000);
    expect_register(ADDR_LEARNED_P1, 16'h0000);
    expect_register(ADDR_LEARNED_P2, 16'h0000);
    expect_register(ADDR_BLOCKS, 16'h0000);
    expect_register(ADDR_DROPS, 16'h0000);
    expect_register(ADDR_COMMIT, 16'h0000);

    ring_settle();
    note("commit and clear");
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
    commits++;
    wait_commit("LOAD");
    reg_write(ADDR_COMMIT, COMMIT_CLEAR);
    commits++;
    wait_commit("CLEAR");
    expect_register(ADDR_APPLIED, 16'h0000);
    expect_register(ADDR_ALPHA, 16'h002A);

    ring_settle();
    note("COMMIT_COUNT through its wrap");
    while (commits < 255) begin
      reg_write(ADDR_COMMIT, COMMIT_LOAD);
      commits++;
      poll_register(ADDR_COMMIT, 16'hFFFF, 16'h0000, "commit in the wrap loop");
    end
    wait_commit("commit 255");
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
    commits++;
    wait_commit("commit 256");

    ring_settle();
    note("malformed frames");
    ring_word(16'h8000 | ADDR_ALPHA);
    ring_idle();
    drops++;
    ring_word(16'h8000 | ADDR_ALPHA);
    ring_word(16'h0011);
    ring_word(16'h0022);
    ring_idle();
    drops++;
    ring_word(ADDR_ID);
    ring_word(16'h0000);
    ring_word(16'h8000 | ADDR_P1);
    ring_word(16'h0033);
    ring_idle();
    drops++;
    ring_wait(4);
    expect_drops();
    expect_register(ADDR_ALPHA, 16'h002A);
    expect_register(ADDR_P1, 16'h0155);

    ring_settle();
    note("frames for later stations");
    results.delete();
    ring_send(1'b1, 5, ADDR_ALPHA, 16'h0007);
    ring_send(1'b0, 1, ADDR_ID, 16'h1357);
    ring_send(1'b1, 127, ADDR_P2, 16'h0001);
    ring_send(1'b0, 64, ADDR_CTRL, 16'h2468);
    ring_settle();
    if (results.size() != 0) begin
      fail("a frame for a later station was executed");
    end
    expect_register(ADDR_ALPHA, 16'h002A);
    expect_register(ADDR_P2, 16'h02AA);

    ring_settle();
    note("reads answered in order");
    results.delete();
    ring_send(1'b0, 0, ADDR_ID, 16'h0000);
    ring_send(1'b1, 0, ADDR_ALPHA, 16'h0009);
    ring_send(1'b0, 0, ADDR_ALPHA, 16'h0000);
    ring_send(1'b0, 0, ADDR_P2, 16'h0000);
    ring_settle();
    if (results.size() != 3) begin
      fail($sformatf("%0d answers to 3 back-to-back reads", results.size()));
    end else begin
      if (results[0] !== ID_VALUE || results[1] !== 16'h0009 || results[2] !== 16'h02AA) begin
        fail($sformatf("back-to-back reads gave %h %h %h", results[0], results[1], results[2]));
      end
    end
    expect_drops();
    reg_read(ADDR_STATUS, value);
    if (value !== 16'((commits % 256) << 8)) begin
      fail($sformatf("STATUS %h at the end", value));
    end
  endtask

  // Power up with both resets low from time 0. The core reset is released after 4 clk cycles and the ring reset
  // after 6 ring_clk cycles, so the core leaves its reset before the ring reset has reached the ring side.
  task automatic power_up_on();
    rst_n = 1'b0;
    idle_input();
    scan_en = 1'b0;
    scan_in = '0;
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Arm the output monitor here, since rst_n was low for fewer edges than it waits for. The core's own
        // reset is still on at this edge.
        repeat (CORE_SETTLE) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (6) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    note("resets released from power-up");
  endtask

  // power_up run
  task automatic test_power_up();
    load_case("power_up");
    if (case_config[0] != 0 || case_config[1] != 0 || case_config[2] != 0 || case_config[3] != 0) begin
      fail("case power_up does not hold the reset set");
    end

    // Wait for a status snapshot taken after both resets
    ring_wait(SNAPSHOT_WAIT);
    note("status with no commit since power-up");
    expect_register(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_APPLIED, 16'h0000);
    expect_register(ADDR_COMMIT, 16'h0000);
    expect_register(ADDR_BLOCKS, 16'h0000);
    ring_settle();

    note("stream with the reset set");
    open_stream(out_count);
    send_stream(PACE_AVERAGE, in_count);
    finish_stream(8000);
    expect_register(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_APPLIED, 16'h0000);
  endtask

  // back_to_back run
  task automatic test_back_to_back();
    load_case("back_to_back");
    configure(case_config);
    open_stream(out_count);

    // Send a beat in every cycle until the bound is reached, so every tile finds its next window ready
    burst_from = 0;
    burst_to = 2 * in_count;
    measure_from = 4 * 256;
    measure_to = measure_from + 8 * 256;
    if (in_count < EXCESS_LIMIT / (RATE_SCALE - STRIDE) + 256) begin
      fail($sformatf("case back_to_back of %0d beats ends before the bound is reached", in_count));
    end
    note($sformatf("full rate from cycle 0, measure cycles %0d to %0d", measure_from, measure_to));
    send_stream(PACE_WORKLOAD, in_count);
    note($sformatf("largest excess over the average %0d/256 beats", max_excess));
    if (max_excess < EXCESS_LIMIT - RATE_SCALE) begin
      fail("the stream never reached the bound");
    end
    finish_stream(8000);

    // Tiles with no idle cycle between windows give exactly S/8 beats in every 32 cycles
    note($sformatf("%0d beats in %0d cycles", measure_beats, measure_cycles));
    if (measure_cycles != 8 * 256 || measure_beats * LANES * 256 != 8 * STRIDE * measure_cycles) begin
      fail($sformatf("%0d beats in %0d cycles, so the windows did not run back to back", measure_beats,
                     measure_cycles));
    end
    expect_no_overflow();
  endtask

  // Queue COMMIT = CLEAR, then LOAD and CLEAR, with the given idle ring cycles before each of the last two.
  function automatic void clear_load_clear(input int lead, input int gap);
    reg_write(ADDR_COMMIT, COMMIT_CLEAR);
    repeat (lead - 1) ring_idle();
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
    repeat (gap - 1) ring_idle();
    reg_write(ADDR_COMMIT, COMMIT_CLEAR);
  endfunction

  task automatic wait_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (received_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received_count < count) begin
      fail($sformatf("%0d of %0d beats after %0d cycles", received_count, count, waited));
    end
  endtask

  // commit_merge run: a CLEAR behind a pending LOAD must not lose it
  task automatic test_commit_merge();
    logic [15:0] value;
    logic [7:0] taken;
    int segment;
    int first;
    int window;
    int lead;
    int gap;
    bit second;
    load_case("commit_merge");
    load_sibling("commit_merge_b");

    // Hold the first handshake with a core reset, so that the LOAD is still pending when the last CLEAR comes
    note("CLEAR, LOAD and CLEAR while the core is held in reset");
    write_set(case_config);
    ring_settle();
    core_reset_begin();
    wait_core_settle();
    reg_write(ADDR_COMMIT, COMMIT_CLEAR);
    ring_settle();
    reg_write(ADDR_COMMIT, COMMIT_LOAD);
    ring_settle();
    reg_write(ADDR_COMMIT, COMMIT_CLEAR);
    ring_settle();
    expect_register(ADDR_COMMIT, 16'h0001);
    ring_settle();
    core_reset_end();
    @(negedge clk);
    idle_input();
    commits = 2;
    wait_commit("commits held over the core reset");
    expect_register(ADDR_APPLIED, 16'h0000);
    note("stream that must use the committed set from window 0");
    open_stream(out_count);
    send_stream(PACE_AVERAGE, in_count);
    finish_stream(8000);

    // Start again from set b and commit between segments of the stream, while the core runs. With the input
    // paused every complete window has been dispatched, so a set must apply from the first incomplete one.
    note("core reset, then CLEAR, LOAD and CLEAR between segments of the stream");
    core_reset_begin();
    wait_core_settle();
    core_reset_end();
    @(negedge clk);
    idle_input();
    commits = 0;
    configure(case_config_b);
    open_stream(out_count);
    window_table = 1'b1;
    foreach (window_second[i]) begin
      window_second[i] = 1'b1;
    end
    segment = (in_count - WINDOW_BEATS) / (MERGE_ATTEMPTS + 1);
    if (segment < WINDOW_BEATS) begin
      fail($sformatf("case commit_merge of %0d beats is too short for %0d attempts", in_count, MERGE_ATTEMPTS));
    end
    first = 0;
    window = 0;
    for (int attempt = 0; attempt <= MERGE_ATTEMPTS; attempt++) begin
      send_segment(PACE_AVERAGE, first, attempt == MERGE_ATTEMPTS ? in_count - first : segment);
      first += segment;
      wait_beats(windows_of(first) * STRIDE_BEATS, 8000);
      expect_register(ADDR_APPLIED, 16'(window));
      if (attempt == MERGE_ATTEMPTS) begin
        break;
      end

      // Alternate the sets, and step the LOAD through the handshake of the CLEAR before it
      second = attempt % 2 == 1;
      lead = attempt % 6 + 1;
      gap = attempt / 6 + 1;
      window = windows_of(first);
      if (second) begin
        write_set(case_config_b);
      end else begin
        write_set(case_config);
      end
      ring_settle();
      clear_load_clear(lead, gap);
      ring_settle();
      poll_register(ADDR_COMMIT, 16'hFFFF, 16'h0000, "CLEAR, LOAD and CLEAR");
      ring_wait(24);
      reg_read(ADDR_STATUS, value);
      taken = value[15:8] - 8'(commits);
      commits += taken;
      note($sformatf("CLEAR, %0d idle, LOAD, %0d idle, CLEAR: %0d sets taken, set %s due from window %0d", lead,
                     gap, taken, second ? "b" : "a", window));
      if (taken < 8'd2 || taken > 8'd3) begin
        fail($sformatf("COMMIT_COUNT rose by %0d for three commits, expected 2 or 3", taken));
      end
      for (int i = window; i < $size(window_second); i++) begin
        window_second[i] = second;
      end
    end
    finish_stream(8000);
    expect_no_overflow();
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
    if (test_name == "power_up") begin
      power_up_on();
    end else begin
      power_on();
    end
    case (test_name)
      "workload": test_workload();
      "bursts": test_bursts();
      "one_bank": test_one_bank();
      "noise_free": test_learning("noise_free");
      "const_error": test_learning("const_error");
      "window_start": test_window_start();
      "learn_gap": test_learn_gap();
      "commit": test_commit();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "overflow": test_overflow();
      "registers": test_registers();
      "power_up": test_power_up();
      "back_to_back": test_back_to_back();
      "commit_merge": test_commit_merge();
      default: fail({"unknown test ", test_name});
    endcase
    if (test_name != "registers" && test_name != "ring_reset") begin
      expect_drops();
    end
    ring_settle();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
