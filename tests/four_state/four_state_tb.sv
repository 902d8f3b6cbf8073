// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int ACTED_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 1400;
  localparam int LATE_CYCLES = 700;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_SETTLE = 4;
  localparam int REPORT_LIMIT = 5;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ALPHA = 8'h02;
  localparam logic [7:0] ADDR_P1 = 8'h03;
  localparam logic [7:0] ADDR_P2 = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [15:0] ID_VALUE = 16'h4D4C;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        eq_valid = 1'b0;
  logic [63:0] eq_sample = 'x;
  logic        det_valid;
  logic [15:0] det_symbol;
  logic [47:0] det_error;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [5:0]  scan_out;

  mlse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .det_valid      (det_valid),
    .det_symbol     (det_symbol),
    .det_error      (det_error),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (6'b0),
    .scan_out       (scan_out)
  );

  // Run the two clocks out of phase, since they are asynchronous
  always #0.5555 clk = ~clk;

  initial begin
    #1.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // Check the control outputs once both resets have acted
  logic checking = 1'b0;
  logic x_inputs;
  int   core_checked = 0;
  int   ring_checked = 0;
  int   core_unknown = 0;
  int   ring_unknown = 0;
  int   wrong_reads = 0;
  int   beats = 0;
  int   replies = 0;
  int   id_reads = 0;
  int   frames = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_checked++;
      if ($isunknown(det_valid)) begin
        core_unknown++;
        if (core_unknown <= REPORT_LIMIT) $display("[four_state] X on det_valid at %0t ps", $time);
      end
      if (det_valid === 1'b1) beats++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) begin
        ring_unknown++;
        if (ring_unknown <= REPORT_LIMIT) $display("[four_state] X on ring_out_valid at %0t ps", $time);
      end
    end
  end

  // Send one input beat or an idle cycle. Samples are unknown while eq_valid
  // is low, because the block must ignore them then.
  task automatic input_cycle(input int cycle);
    @(negedge clk);
    eq_valid = cycle % 32 < 28;
    eq_sample = eq_valid ? {$urandom, $urandom} : 'x;
    if (x_inputs && cycle % 200 == 100) eq_valid = 1'bx;
  endtask

  // Send one ring frame, a header and a data word between idle cycles
  task automatic ring_frame(input logic write, input logic [7:0] address, input logic [15:0] data);
    frames++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 7'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = x_inputs ? 1'bx : 1'b0;
    ring_in_data = 'x;
    repeat (6) @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Count ring replies and check that reads of ID return its value
  logic header_seen = 1'b0;
  logic [7:0] header_address;
  logic header_read;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && !header_seen) begin
      header_seen = 1'b1;
      header_address = ring_out_data[7:0];
      header_read = !ring_out_data[15];
    end else if (ring_out_valid === 1'b1) begin
      header_seen = 1'b0;
      replies++;
      if (header_read && header_address == ADDR_ID) begin
        id_reads++;
        if (ring_out_data !== ID_VALUE) begin
          wrong_reads++;
          $display("[four_state] ID read %h, not %h", ring_out_data, ID_VALUE);
        end
      end
    end else begin
      header_seen = 1'b0;
    end
  end

  task automatic ring_accesses();
    repeat (RING_SETTLE) @(negedge ring_clk);
    ring_frame(1'b1, ADDR_ALPHA, 16'd38);
    ring_frame(1'b1, ADDR_P1, 16'd64);
    ring_frame(1'b1, ADDR_P2, 16'h03E0);
    ring_frame(1'b1, ADDR_COMMIT, 16'h0001);
    ring_frame(1'b0, ADDR_ID, 16'h0000);
    ring_frame(1'b0, ADDR_STATUS, 16'h0000);
  endtask

  initial begin
    // Leave the valid inputs unknown in some cycles with +x_inputs, a variant that must fail
    x_inputs = $test$plusargs("x_inputs");
    if (x_inputs) $display("[four_state] leaving eq_valid and ring_in_valid unknown in some cycles");

    // Assert both resets and start checking once they have acted
    $display("[four_state] resets asserted");
    repeat (ACTED_CYCLES) @(negedge ring_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("[four_state] resets released at %0t ps", $time);

    // Send traffic while the ring writes and commits a set
    fork
      for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) input_cycle(cycle);
      ring_accesses();
    join
    $display("[four_state] %0d output beats after the first traffic", beats);

    // Reset the core alone in mid-traffic, then the ring alone
    fork
      begin
        for (int cycle = 0; cycle < LATE_CYCLES; cycle++) begin
          if (cycle == 100) rst_n = 1'b0;
          if (cycle == 100 + CORE_RESET_CYCLES) rst_n = 1'b1;
          input_cycle(cycle);
        end
      end
      begin
        repeat (30) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_SETTLE) @(negedge ring_clk);
        ring_frame(1'b0, ADDR_ID, 16'h0000);
      end
    join
    @(negedge clk);
    eq_valid = 1'b0;
    repeat (400) @(negedge clk);

    // Report
    $display("[four_state] checked %0d clk cycles of det_valid and %0d ring_clk cycles of ring_out_valid",
             core_checked, ring_checked);
    $display("[four_state] %0d output beats, %0d of %0d ring frames returned, %0d ID reads", beats, replies, frames,
             id_reads);
    $display("[four_state] det_valid unknown in %0d cycles, ring_out_valid in %0d", core_unknown, ring_unknown);
    if (core_unknown != 0 || ring_unknown != 0) begin
      $display("FOUR_STATE FAIL: a control output was unknown after reset");
    end else if (beats == 0 || replies != frames || id_reads != 2 || wrong_reads != 0) begin
      $display("FOUR_STATE FAIL: the traffic or the ring accesses did not come back as sent");
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

endmodule
