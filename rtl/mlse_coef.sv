// Coefficient unit

module mlse_coef
  import mlse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          disp_valid,
  output logic [ALPHA_BITS-1:0]         next_alpha,
  output logic [COEF_BITS-1:0]          next_p1,
  output logic [COEF_BITS-1:0]          next_p2,
  output logic                          next_hold,
  input  logic                          out_valid,
  input  logic [LANES*ERROR_BITS-1:0]   out_error,
  input  logic                          overflow_event,
  input  logic                          cfg_valid,
  input  logic [28:0]                   cfg_word,
  output logic [63:0]                   status_word
);

  localparam int BLOCK_BEATS = 65536 / LANES;
  localparam int POSITION_BITS = $clog2(BLOCK_BEATS);
  localparam logic [POSITION_BITS-1:0] STRIDE_STEP = POSITION_BITS'(STRIDE_WORDS);
  localparam logic [POSITION_BITS-1:0] TARGET_FROM = POSITION_BITS'(BLOCK_BEATS - STRIDE_WORDS);
  localparam int TARGET_DELAY = 16;

  // accumulate and solve
  logic                        block_end;
  logic [26:0]                 total_r0;
  logic signed [26:0]          total_r1;
  logic signed [26:0]          total_r2;
  logic                        solve_done;
  logic                        solve_singular;
  logic signed [COEF_BITS-1:0] learned_p1;
  logic signed [COEF_BITS-1:0] learned_p2;

  coef_correlate u_correlate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .out_valid (out_valid),
    .out_error (out_error),
    .block_end (block_end),
    .total_r0  (total_r0),
    .total_r1  (total_r1),
    .total_r2  (total_r2)
  );

  coef_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (block_end),
    .total_r0   (total_r0),
    .total_r1   (total_r1),
    .total_r2   (total_r2),
    .done       (solve_done),
    .singular   (solve_singular),
    .learned_p1 (learned_p1),
    .learned_p2 (learned_p2)
  );

  // decode the committed set
  logic                  set_clear;
  logic                  set_load;
  logic                  set_learn;
  logic [ALPHA_BITS-1:0] set_alpha;
  logic [COEF_BITS-1:0]  set_p1;
  logic [COEF_BITS-1:0]  set_p2;

  assign set_clear = cfg_valid & cfg_word[28];
  assign set_load = cfg_valid & cfg_word[27];
  assign set_learn = cfg_word[26];
  assign set_alpha = cfg_word[25:20];
  assign set_p1 = cfg_word[19:10];
  assign set_p2 = cfg_word[9:0];

  // hold the last loaded set
  // next_alpha is itself the loaded alpha, because a set applies from the
  // first dispatch after it arrives whatever the mode.
  logic                 fixed_learn;
  logic [COEF_BITS-1:0] fixed_p1;
  logic [COEF_BITS-1:0] fixed_p2;
  logic                 load_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_learn <= 1'b0;
      next_alpha <= '0;
      fixed_p1 <= '0;
      fixed_p2 <= '0;
    end else if (set_load) begin
      fixed_learn <= set_learn;
      next_alpha <= set_alpha;
      fixed_p1 <= set_p1;
      fixed_p2 <= set_p2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= set_load | (load_pending & ~disp_valid);
    end
  end

  // count dispatched windows
  logic [15:0] window_index;
  logic [15:0] applied_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_index <= '0;
      applied_window <= '0;
    end else if (disp_valid) begin
      window_index <= window_index + 1'b1;
      if (load_pending) begin
        applied_window <= window_index;
      end
    end
  end

  // find target windows
  // position is the first output beat of window (next - 16) modulo one block,
  // so the next window is a target when that earlier window holds a block end.
  logic                     past_lead;
  logic [POSITION_BITS-1:0] position;
  logic                     past_lead_next;
  logic [POSITION_BITS-1:0] position_next;
  logic                     target;
  logic                     target_next;

  assign past_lead_next = past_lead | (disp_valid & window_index[3:0] == 4'(TARGET_DELAY - 1));
  assign position_next = disp_valid & past_lead ? position + STRIDE_STEP : position;
  assign target = past_lead & position >= TARGET_FROM;
  assign target_next = past_lead_next & position_next >= TARGET_FROM;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      past_lead <= 1'b0;
      position <= '0;
    end else begin
      past_lead <= past_lead_next;
      position <= position_next;
    end
  end

  // apply the learned set from its target window
  logic                 ready;
  logic                 ready_next;
  logic [COEF_BITS-1:0] applied_p1;
  logic [COEF_BITS-1:0] applied_p2;
  logic [COEF_BITS-1:0] applied_p1_next;
  logic [COEF_BITS-1:0] applied_p2_next;

  assign ready_next = solve_done | (ready & ~(disp_valid & target));
  assign applied_p1_next = disp_valid & target ? learned_p1 : applied_p1;
  assign applied_p2_next = disp_valid & target ? learned_p2 : applied_p2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      applied_p1 <= '0;
      applied_p2 <= '0;
    end else begin
      ready <= ready_next;
      applied_p1 <= applied_p1_next;
      applied_p2 <= applied_p2_next;
    end
  end

  // choose the coefficients of the next window
  logic                 learn_next;
  logic [COEF_BITS-1:0] fixed_p1_next;
  logic [COEF_BITS-1:0] fixed_p2_next;

  assign learn_next = set_load ? set_learn : fixed_learn;
  assign fixed_p1_next = set_load ? set_p1 : fixed_p1;
  assign fixed_p2_next = set_load ? set_p2 : fixed_p2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_p1 <= '0;
      next_p2 <= '0;
      next_hold <= 1'b0;
    end else begin
      if (!learn_next) begin
        next_p1 <= fixed_p1_next;
        next_p2 <= fixed_p2_next;
      end else if (target_next) begin
        next_p1 <= learned_p1;
        next_p2 <= learned_p2;
      end else begin
        next_p1 <= applied_p1_next;
        next_p2 <= applied_p2_next;
      end
      next_hold <= target_next & ~ready_next;
    end
  end

  // keep the status
  logic        overflow;
  logic        singular;
  logic [7:0]  commit_count;
  logic [15:0] block_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      singular <= 1'b0;
      commit_count <= '0;
      block_count <= '0;
    end else begin
      overflow <= overflow_event | (overflow & ~set_clear);
      singular <= solve_singular | (singular & ~set_clear);
      commit_count <= commit_count + 8'(cfg_valid);
      block_count <= block_count + 16'(solve_done);
    end
  end

  assign status_word = {overflow, singular, commit_count, applied_window,
                        learned_p1, learned_p2, block_count, 2'b00};

endmodule
