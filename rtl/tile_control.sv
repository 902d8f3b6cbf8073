// Tile step sequencing and gate enables

module tile_control
  import mlse_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       smp_load,
  input  logic       win_start,
  input  logic       load,
  input  logic       start,
  output logic [2:0] lane,
  output logic       datapath_enable,
  output logic       product_enable,
  output logic       slope_enable,
  output logic       variant_enable,
  output logic       history_enable,
  output logic       line_enable,
  output logic       result_enable,
  output logic       window_first,
  output logic       first_step,
  output logic       second_step,
  output logic       start_metric,
  output logic       alpha_load,
  output logic       first_payload,
  output logic       word_end,
  output logic       res_valid
);

  localparam int DEPTH_WORDS = SURVIVOR_DEPTH / LANES;

  // A loaded word keeps the datapath busy for its eight steps and the nine
  // stages behind the sample select
  localparam int DRAIN_CYCLES = LANES + 9;

  logic [2:0] lane_count;
  logic [4:0] word_count;
  logic [4:0] word_index;
  logic       payload_word;
  logic       payload;
  logic [4:0] drain;
  logic       output_first;
  logic       output_last;
  logic [4:1] first_delay;
  logic [8:1] output_first_delay;
  logic [9:1] output_last_delay;

  // Count lanes from each load. The count runs on between windows, since
  // every load of this tile falls in the same phase of eight.
  assign lane = load ? 3'd0 : lane_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_count <= '0;
    end else begin
      lane_count <= lane + 3'd1;
    end
  end

  // Count words within the window
  assign word_index = start ? '0 : word_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_count <= '0;
    end else if (load) begin
      word_count <= word_index + 5'd1;
    end
  end

  // Mark words whose steps release a decision at depth D
  assign payload = load ? (word_index >= 5'(DEPTH_WORDS)) : payload_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload_word <= 1'b0;
    end else begin
      payload_word <= payload && (lane != 3'd7);
    end
  end

  // Flag step 0, step D and the last step of each result word
  assign window_first = load && start;
  assign output_first = load && (word_index == 5'(DEPTH_WORDS));
  assign output_last = payload && (lane == 3'd7);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_delay <= '0;
      output_first_delay <= '0;
      output_last_delay <= '0;
    end else begin
      first_delay <= {first_delay[3:1], window_first};
      output_first_delay <= {output_first_delay[7:1], output_first};
      output_last_delay <= {output_last_delay[8:1], output_last};
    end
  end

  assign first_step = first_delay[1];
  assign second_step = first_delay[2];
  assign start_metric = first_delay[4];
  assign alpha_load = output_first_delay[7];
  assign first_payload = output_first_delay[8];
  assign word_end = output_last_delay[9] && reset_n;

  // Hold the datapath clock while a loaded word is in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= '0;
    end else if (load) begin
      drain <= 5'(DRAIN_CYCLES - 1);
    end else if (drain != '0) begin
      drain <= drain - 5'd1;
    end
  end

  // Open every gate while in reset so that its flops see the reset edges
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      datapath_enable <= 1'b1;
      product_enable <= 1'b1;
      slope_enable <= 1'b1;
      variant_enable <= 1'b1;
      history_enable <= 1'b1;
      line_enable <= 1'b1;
      result_enable <= 1'b1;
    end else begin
      datapath_enable <= smp_load || load || (drain > 5'd1);
      product_enable <= (smp_load && win_start) || window_first;
      slope_enable <= window_first || first_delay[1];
      variant_enable <= window_first || first_delay[1] || first_delay[2];
      history_enable <= |first_delay[3:1];
      line_enable <= datapath_enable && (lane == 3'd6);
      result_enable <= output_last_delay[8] || output_last_delay[9];
    end
  end

  // Flag a result word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= output_last_delay[9];
    end
  end

  // Gate rules, checked in simulation only. Bit k of a history is cycle t - k,
  // and a load or a window start counts only if no reset came after it.
  function automatic logic seen(
    input logic [17:1] events,
    input logic [17:1] running,
    input int          first,
    input int          last
  );
    logic clear;
    logic found;
    clear = 1'b1;
    found = 1'b0;
    for (int k = 1; k <= 17; k++) begin
      if (k >= 3) begin
        clear = clear && running[k-1];
      end
      if (k >= first && k <= last) begin
        found = found || (events[k] && clear);
      end
    end
    return found;
  endfunction

  // Open every gate after a cycle in reset. The properties are written
  // without implication, which Icarus cannot parse, and $past of a constant
  // reads 0 until that many cycles have run.
  gates_open_in_reset: assert property (@(posedge clk)
    !$past(1'b1) || $past(reset_n) ||
    (datapath_enable && product_enable && slope_enable && variant_enable &&
     history_enable && line_enable && result_enable));

  // Open each gate in its cycles after a load or a window start, and only then
  gates_follow_loads: assert property (@(posedge clk)
    !$past(1'b1, 17) || !$past(reset_n) ||
      datapath_enable == seen(
        {$past(smp_load, 17), $past(smp_load, 16), $past(smp_load, 15), $past(smp_load, 14),
         $past(smp_load, 13), $past(smp_load, 12), $past(smp_load, 11), $past(smp_load, 10),
         $past(smp_load, 9), $past(smp_load, 8), $past(smp_load, 7), $past(smp_load, 6),
         $past(smp_load, 5), $past(smp_load, 4), $past(smp_load, 3), $past(smp_load, 2),
         $past(smp_load, 1)},
        {$past(reset_n, 17), $past(reset_n, 16), $past(reset_n, 15), $past(reset_n, 14),
         $past(reset_n, 13), $past(reset_n, 12), $past(reset_n, 11), $past(reset_n, 10),
         $past(reset_n, 9), $past(reset_n, 8), $past(reset_n, 7), $past(reset_n, 6),
         $past(reset_n, 5), $past(reset_n, 4), $past(reset_n, 3), $past(reset_n, 2),
         $past(reset_n, 1)}, 1, 17) &&
      line_enable == (seen(
        {$past(smp_load, 17), $past(smp_load, 16), $past(smp_load, 15), $past(smp_load, 14),
         $past(smp_load, 13), $past(smp_load, 12), $past(smp_load, 11), $past(smp_load, 10),
         $past(smp_load, 9), $past(smp_load, 8), $past(smp_load, 7), $past(smp_load, 6),
         $past(smp_load, 5), $past(smp_load, 4), $past(smp_load, 3), $past(smp_load, 2),
         $past(smp_load, 1)},
        {$past(reset_n, 17), $past(reset_n, 16), $past(reset_n, 15), $past(reset_n, 14),
         $past(reset_n, 13), $past(reset_n, 12), $past(reset_n, 11), $past(reset_n, 10),
         $past(reset_n, 9), $past(reset_n, 8), $past(reset_n, 7), $past(reset_n, 6),
         $past(reset_n, 5), $past(reset_n, 4), $past(reset_n, 3), $past(reset_n, 2),
         $past(reset_n, 1)}, 8, 8) || seen(
        {$past(smp_load, 17), $past(smp_load, 16), $past(smp_load, 15), $past(smp_load, 14),
         $past(smp_load, 13), $past(smp_load, 12), $past(smp_load, 11), $past(smp_load, 10),
         $past(smp_load, 9), $past(smp_load, 8), $past(smp_load, 7), $past(smp_load, 6),
         $past(smp_load, 5), $past(smp_load, 4), $past(smp_load, 3), $past(smp_load, 2),
         $past(smp_load, 1)},
        {$past(reset_n, 17), $past(reset_n, 16), $past(reset_n, 15), $past(reset_n, 14),
         $past(reset_n, 13), $past(reset_n, 12), $past(reset_n, 11), $past(reset_n, 10),
         $past(reset_n, 9), $past(reset_n, 8), $past(reset_n, 7), $past(reset_n, 6),
         $past(reset_n, 5), $past(reset_n, 4), $past(reset_n, 3), $past(reset_n, 2),
         $past(reset_n, 1)}, 16, 16)));

  gates_follow_starts: assert property (@(posedge clk)
    !$past(1'b1, 17) || !$past(reset_n) ||
      product_enable == seen(
        {12'd0, $past(smp_load && win_start, 5), $past(smp_load && win_start, 4),
         $past(smp_load && win_start, 3), $past(smp_load && win_start, 2),
         $past(smp_load && win_start, 1)},
        {12'd0, $past(reset_n, 5), $past(reset_n, 4), $past(reset_n, 3), $past(reset_n, 2),
         $past(reset_n, 1)}, 1, 2) &&
      slope_enable == seen(
        {12'd0, $past(smp_load && win_start, 5), $past(smp_load && win_start, 4),
         $past(smp_load && win_start, 3), $past(smp_load && win_start, 2),
         $past(smp_load && win_start, 1)},
        {12'd0, $past(reset_n, 5), $past(reset_n, 4), $past(reset_n, 3), $past(reset_n, 2),
         $past(reset_n, 1)}, 2, 3) &&
      variant_enable == seen(
        {12'd0, $past(smp_load && win_start, 5), $past(smp_load && win_start, 4),
         $past(smp_load && win_start, 3), $past(smp_load && win_start, 2),
         $past(smp_load && win_start, 1)},
        {12'd0, $past(reset_n, 5), $past(reset_n, 4), $past(reset_n, 3), $past(reset_n, 2),
         $past(reset_n, 1)}, 2, 4) &&
      history_enable == seen(
        {12'd0, $past(smp_load && win_start, 5), $past(smp_load && win_start, 4),
         $past(smp_load && win_start, 3), $past(smp_load && win_start, 2),
         $past(smp_load && win_start, 1)},
        {12'd0, $past(reset_n, 5), $past(reset_n, 4), $past(reset_n, 3), $past(reset_n, 2),
         $past(reset_n, 1)}, 3, 5));

  // Open the result gate to load a word and to clear it a cycle later
  result_gate_follows_results: assert property (@(posedge clk)
    !$past(1'b1, 2) || !$past(reset_n) || !$past(reset_n, 2) ||
    $past(result_enable) == (res_valid || $past(res_valid)));

endmodule
