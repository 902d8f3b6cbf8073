// MLSE detector slice

module mlse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eq_valid,
  input  logic [63:0] eq_sample,
  output logic        det_valid,
  output logic [15:0] det_symbol,
  output logic [47:0] det_error,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic             core_rst_n;
  logic             disp_valid;
  logic             next_hold;
  logic [5:0]       next_alpha;
  logic [9:0]       next_p1;
  logic [9:0]       next_p2;
  logic             overflow_event;
  logic             cfg_valid;
  logic [28:0]      cfg_word;
  logic [63:0]      status_word;
  logic [7:0]       smp_load;
  logic [7:0]       win_start;
  logic [71:0]      west_word;
  logic [7:0]       west_seed;
  logic [5:0]       west_alpha;
  logic [9:0]       west_p1;
  logic [9:0]       west_p2;
  logic [71:0]      east_word;
  logic [7:0]       east_seed;
  logic [5:0]       east_alpha;
  logic [9:0]       east_p1;
  logic [9:0]       east_p2;
  logic [7:0]       res_valid;
  logic [7:0][63:0] res_word;
  logic [8:0][3:0]  chain;

  mlse_reset u_reset (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst_n     (core_rst_n)
  );

  mlse_feeder u_feeder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .disp_valid     (disp_valid),
    .next_hold      (next_hold),
    .next_alpha     (next_alpha),
    .next_p1        (next_p1),
    .next_p2        (next_p2),
    .overflow_event (overflow_event),
    .smp_load       (smp_load),
    .win_start      (win_start),
    .west_word      (west_word),
    .west_seed      (west_seed),
    .west_alpha     (west_alpha),
    .west_p1        (west_p1),
    .west_p2        (west_p2),
    .east_word      (east_word),
    .east_seed      (east_seed),
    .east_alpha     (east_alpha),
    .east_p1        (east_p1),
    .east_p2        (east_p2)
  );

  // Tiles west to east
  mlse_tile u_tile0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[0]),
    .smp_seed   (west_seed),
    .smp_load   (smp_load[0]),
    .smp_word   (west_word),
    .coef_p1    (west_p1),
    .coef_p2    (west_p2),
    .coef_alpha (west_alpha),
    .res_valid  (res_valid[0]),
    .res_word   (res_word[0]),
    .scan_en    (scan_en),
    .scan_in    (chain[0]),
    .scan_out   (chain[1])
  );

  mlse_tile u_tile1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[1]),
    .smp_seed   (west_seed),
    .smp_load   (smp_load[1]),
    .smp_word   (west_word),
    .coef_p1    (west_p1),
    .coef_p2    (west_p2),
    .coef_alpha (west_alpha),
    .res_valid  (res_valid[1]),
    .res_word   (res_word[1]),
    .scan_en    (scan_en),
    .scan_in    (chain[7]),
    .scan_out   (chain[8])
  );

  mlse_tile u_tile2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[2]),
    .smp_seed   (west_seed),
    .smp_load   (smp_load[2]),
    .smp_word   (west_word),
    .coef_p1    (west_p1),
    .coef_p2    (west_p2),
    .coef_alpha (west_alpha),
    .res_valid  (res_valid[2]),
    .res_word   (res_word[2]),
    .scan_en    (scan_en),
    .scan_in    (chain[1]),
    .scan_out   (chain[2])
  );

  mlse_tile u_tile3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[3]),
    .smp_seed   (west_seed),
    .smp_load   (smp_load[3]),
    .smp_word   (west_word),
    .coef_p1    (west_p1),
    .coef_p2    (west_p2),
    .coef_alpha (west_alpha),
    .res_valid  (res_valid[3]),
    .res_word   (res_word[3]),
    .scan_en    (scan_en),
    .scan_in    (chain[6]),
    .scan_out   (chain[7])
  );

  mlse_tile u_tile4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[4]),
    .smp_seed   (east_seed),
    .smp_load   (smp_load[4]),
    .smp_word   (east_word),
    .coef_p1    (east_p1),
    .coef_p2    (east_p2),
    .coef_alpha (east_alpha),
    .res_valid  (res_valid[4]),
    .res_word   (res_word[4]),
    .scan_en    (scan_en),
    .scan_in    (chain[2]),
    .scan_out   (chain[3])
  );

  mlse_tile u_tile5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[5]),
    .smp_seed   (east_seed),
    .smp_load   (smp_load[5]),
    .smp_word   (east_word),
    .coef_p1    (east_p1),
    .coef_p2    (east_p2),
    .coef_alpha (east_alpha),
    .res_valid  (res_valid[5]),
    .res_word   (res_word[5]),
    .scan_en    (scan_en),
    .scan_in    (chain[5]),
    .scan_out   (chain[6])
  );

  mlse_tile u_tile6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[6]),
    .smp_seed   (east_seed),
    .smp_load   (smp_load[6]),
    .smp_word   (east_word),
    .coef_p1    (east_p1),
    .coef_p2    (east_p2),
    .coef_alpha (east_alpha),
    .res_valid  (res_valid[6]),
    .res_word   (res_word[6]),
    .scan_en    (scan_en),
    .scan_in    (chain[3]),
    .scan_out   (chain[4])
  );

  mlse_tile u_tile7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .win_start  (win_start[7]),
    .smp_seed   (east_seed),
    .smp_load   (smp_load[7]),
    .smp_word   (east_word),
    .coef_p1    (east_p1),
    .coef_p2    (east_p2),
    .coef_alpha (east_alpha),
    .res_valid  (res_valid[7]),
    .res_word   (res_word[7]),
    .scan_en    (scan_en),
    .scan_in    (chain[4]),
    .scan_out   (chain[5])
  );

  mlse_reorder u_reorder (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_word   (res_word),
    .det_valid  (det_valid),
    .det_symbol (det_symbol),
    .det_error  (det_error)
  );

  mlse_coef u_coef (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .next_alpha     (next_alpha),
    .next_p1        (next_p1),
    .next_p2        (next_p2),
    .next_hold      (next_hold),
    .out_valid      (det_valid),
    .out_error      (det_error),
    .overflow_event (overflow_event),
    .cfg_valid      (cfg_valid),
    .cfg_word       (cfg_word),
    .status_word    (status_word)
  );

  mlse_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_word       (cfg_word),
    .status_word    (status_word)
  );

  // Pass scan chains 0 to 3 through the tiles east along the even tiles and
  // back west along the odd ones (0, 2, 4, 6, 7, 5, 3, 1), so that both ends
  // of each chain lie beside the scan ports on the west edge and no tile-to-
  // port wire crosses the die. Chains 4 and 5 belong to the top's flops and
  // are stitched by the flow, so they are tied off here.
  assign chain[0] = scan_in[3:0];
  assign scan_out = {2'b00, chain[8]};

endmodule
