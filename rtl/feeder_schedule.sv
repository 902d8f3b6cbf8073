// Read schedule and window dispatch

module feeder_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] written_count,
  input  logic        next_hold,
  input  logic [5:0]  next_alpha,
  input  logic [9:0]  next_p1,
  input  logic [9:0]  next_p2,
  input  logic [7:0]  seed,
  output logic        disp_valid,
  output logic [10:0] retire_word,
  output logic        request_valid,
  output logic [9:0]  request_address,
  output logic        request_start,
  output logic [2:0]  request_tile,
  output logic [7:0]  request_seed,
  output logic [5:0]  request_alpha,
  output logic [9:0]  request_p1,
  output logic [9:0]  request_p2
);

  localparam int TILES = mlse_pkg::TILES;
  localparam int WINDOW_WORDS = mlse_pkg::WINDOW_WORDS;
  localparam int STRIDE_WORDS = mlse_pkg::STRIDE_WORDS;

  logic [2:0]       slot;
  logic [TILES-1:0] active;
  logic [9:0]       address [TILES];
  logic [4:0]       count [TILES];
  logic [2:0]       dispatch_tile;
  logic [10:0]      dispatch_word;
  logic [10:0]      backlog;
  logic             window_ready;
  logic             slot_active;
  logic             last_read;

  // Step the read slot through the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // Dispatch the next window once all of its words are written
  assign backlog = written_count - dispatch_word;
  assign window_ready = backlog >= 11'(WINDOW_WORDS);
  assign slot_active = active[slot];
  assign disp_valid = !slot_active && dispatch_tile == slot && window_ready && !next_hold;
  assign last_read = slot_active && count[slot] == 5'(WINDOW_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_tile <= '0;
      dispatch_word <= '0;
      retire_word <= '0;
    end else begin
      if (disp_valid) begin
        dispatch_tile <= dispatch_tile + 3'd1;
        dispatch_word <= dispatch_word + 11'(STRIDE_WORDS);
      end
      if (last_read) begin
        retire_word <= retire_word + 11'(STRIDE_WORDS);
      end
    end
  end

  // Track each tile's window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (slot == 3'(t)) begin
          if (disp_valid) begin
            active[t] <= 1'b1;
          end else if (last_read) begin
            active[t] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (slot == 3'(t)) begin
        if (disp_valid) begin
          address[t] <= dispatch_word[9:0] + 10'd1;
          count[t] <= 5'd1;
        end else if (slot_active) begin
          address[t] <= address[t] + 10'd1;
          count[t] <= count[t] + 5'd1;
        end
      end
    end
  end

  // Register the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_start <= 1'b0;
    end else begin
      request_valid <= slot_active || disp_valid;
      request_start <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= slot_active ? address[slot] : dispatch_word[9:0];
    request_tile <= slot;
  end

  // Take the window settings at dispatch
  always_ff @(posedge clk) begin
    if (disp_valid) begin
      request_seed <= seed;
      request_alpha <= next_alpha;
      request_p1 <= next_p1;
      request_p2 <= next_p2;
    end
  end

endmodule
