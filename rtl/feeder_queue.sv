// Sample write queue

module feeder_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        eq_valid,
  input  logic [63:0] eq_sample,
  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [10:0] retire_word,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [63:0] write_data,
  output logic [10:0] written_count,
  output logic        seed_push,
  output logic [7:0]  seed_sample,
  output logic        overflow_event
);

  localparam int STRIDE_WORDS = mlse_pkg::STRIDE_WORDS;

  // The port register is the fourth entry of the write queue, since a beat
  // can be written in the cycle after it arrives.
  localparam int HELD = 3;

  logic              stage_valid;
  logic [63:0]       stage_word;
  logic [10:0]       next_index;
  logic [4:0]        stride_phase;
  logic [HELD-1:0]   held_valid;
  logic [10:0]       held_index [HELD];
  logic [63:0]       held_word [HELD];
  logic [63:0]       slot_data [HELD];
  logic [10:0]       distance;
  logic              room;
  logic [HELD-1:0]   held_eligible;
  logic              stage_eligible;
  logic [HELD-1:0]   held_pick;
  logic              stage_pick;
  logic              accept;
  logic [HELD-1:0]   shift;
  logic [1:0]        held_count;
  logic [1:0]        stage_slot;
  logic [HELD-1:0]   stage_load;
  logic [HELD-1:0]   slot_load;
  logic [HELD-1:0]   slot_clock;
  logic [HELD-1:0]   new_valid;
  logic [10:0]       new_index [HELD];
  logic [10:0]       accepted_index;

  // Register the beat at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= eq_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= eq_sample;
  end

  // Check that the beat overwrites no word of an unfinished window
  assign distance = next_index - retire_word;
  assign room = distance < 11'd1024;

  // Find the oldest beat outside the read bank
  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      held_eligible[i] = held_valid[i] && !(read_valid && held_index[i][1:0] == read_bank);
    end
  end

  assign stage_eligible = stage_valid && room && !(read_valid && next_index[1:0] == read_bank);

  always_comb begin
    held_pick[0] = held_eligible[0];
    held_pick[1] = held_eligible[1] && !held_eligible[0];
    held_pick[2] = held_eligible[2] && !held_eligible[1] && !held_eligible[0];
  end

  assign stage_pick = stage_eligible && held_eligible == '0;
  assign write_valid = held_eligible != '0 || stage_eligible;

  // Drop the new beat when the queue is full and nothing can be written
  assign accept = stage_valid && room && !(held_valid == '1 && !write_valid);

  always_comb begin
    if (held_pick[0]) begin
      write_address = held_index[0][9:0];
      write_data = held_word[0];
    end else if (held_pick[1]) begin
      write_address = held_index[1][9:0];
      write_data = held_word[1];
    end else if (held_pick[2]) begin
      write_address = held_index[2][9:0];
      write_data = held_word[2];
    end else begin
      write_address = next_index[9:0];
      write_data = stage_word;
    end
  end

  // Close the gap left by the written entry
  assign shift[0] = held_pick[0];
  assign shift[1] = held_pick[0] || held_pick[1];
  assign shift[2] = held_pick != '0;

  assign held_count = 2'(held_valid[0]) + 2'(held_valid[1]) + 2'(held_valid[2]);
  assign stage_slot = held_count - 2'(held_pick != '0);

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      stage_load[i] = accept && !stage_pick && stage_slot == 2'(i);
    end
  end

  always_comb begin
    for (int i = 0; i < HELD - 1; i++) begin
      new_valid[i] = shift[i] ? held_valid[i + 1] : held_valid[i];
      new_index[i] = shift[i] ? held_index[i + 1] : held_index[i];
    end
    new_valid[HELD - 1] = shift[HELD - 1] ? 1'b0 : held_valid[HELD - 1];
    new_index[HELD - 1] = held_index[HELD - 1];
    for (int i = 0; i < HELD; i++) begin
      if (stage_load[i]) begin
        new_valid[i] = 1'b1;
        new_index[i] = next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= new_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HELD; i++) begin
      held_index[i] <= new_index[i];
    end
  end

  // Gate each held word by its load
  always_comb begin
    for (int i = 0; i < HELD - 1; i++) begin
      slot_load[i] = stage_load[i] || (shift[i] && held_valid[i + 1]);
    end
    slot_load[HELD - 1] = stage_load[HELD - 1];
  end

  always_comb begin
    for (int i = 0; i < HELD - 1; i++) begin
      slot_data[i] = stage_load[i] ? stage_word : held_word[i + 1];
    end
    slot_data[HELD - 1] = stage_word;
  end

  for (genvar i = 0; i < HELD; i++) begin : g_slot
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[i])
    );

    always_ff @(posedge slot_clock[i]) begin
      word <= slot_data[i];
    end

    assign held_word[i] = word;
  end

  // Advance the stream index and the oldest unwritten word
  assign accepted_index = next_index + 11'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
      written_count <= '0;
      stride_phase <= '0;
      overflow_event <= 1'b0;
    end else begin
      next_index <= accepted_index;
      written_count <= new_valid[0] ? new_index[0] : accepted_index;
      if (accept) begin
        stride_phase <= stride_phase == 5'(STRIDE_WORDS - 1) ? '0 : stride_phase + 5'd1;
      end
      overflow_event <= stage_valid && !accept;
    end
  end

  // Keep the last sample before each window start
  assign seed_push = accept && stride_phase == 5'(STRIDE_WORDS - 1);
  assign seed_sample = stage_word[63:56];

endmodule
