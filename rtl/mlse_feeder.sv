// Sample feeder

module mlse_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        eq_valid,
  input  logic [63:0] eq_sample,
  output logic        disp_valid,
  input  logic        next_hold,
  input  logic [5:0]  next_alpha,
  input  logic [9:0]  next_p1,
  input  logic [9:0]  next_p2,
  output logic        overflow_event,
  output logic [7:0]  smp_load,
  output logic [7:0]  win_start,
  output logic [71:0] west_word,
  output logic [7:0]  west_seed,
  output logic [5:0]  west_alpha,
  output logic [9:0]  west_p1,
  output logic [9:0]  west_p2,
  output logic [71:0] east_word,
  output logic [7:0]  east_seed,
  output logic [5:0]  east_alpha,
  output logic [9:0]  east_p1,
  output logic [9:0]  east_p2
);

  logic        write_valid;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic [10:0] written_count;
  logic [10:0] retire_word;
  logic        seed_push;
  logic [7:0]  seed_sample;
  logic [7:0]  seed;
  logic        request_valid;
  logic [9:0]  request_address;
  logic        request_start;
  logic [2:0]  request_tile;
  logic [7:0]  request_seed;
  logic [5:0]  request_alpha;
  logic [9:0]  request_p1;
  logic [9:0]  request_p2;
  logic        access_valid;
  logic [63:0] fetch_word;
  logic [7:0]  center_load;
  logic [7:0]  center_start;
  logic [71:0] center_word;
  logic [7:0]  center_seed;
  logic [5:0]  center_alpha;
  logic [9:0]  center_p1;
  logic [9:0]  center_p2;

  feeder_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .read_valid     (request_valid),
    .read_bank      (request_address[1:0]),
    .retire_word    (retire_word),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .written_count  (written_count),
    .seed_push      (seed_push),
    .seed_sample    (seed_sample),
    .overflow_event (overflow_event)
  );

  feeder_seeds u_seeds (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (seed_push),
    .push_sample (seed_sample),
    .pop         (disp_valid),
    .head        (seed)
  );

  feeder_schedule u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .written_count   (written_count),
    .next_hold       (next_hold),
    .next_alpha      (next_alpha),
    .next_p1         (next_p1),
    .next_p2         (next_p2),
    .seed            (seed),
    .disp_valid      (disp_valid),
    .retire_word     (retire_word),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_start   (request_start),
    .request_tile    (request_tile),
    .request_seed    (request_seed),
    .request_alpha   (request_alpha),
    .request_p1      (request_p1),
    .request_p2      (request_p2)
  );

  feeder_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_address (request_address),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .access_valid    (access_valid),
    .fetch_word      (fetch_word)
  );

  feeder_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_start (request_start),
    .request_tile  (request_tile),
    .request_seed  (request_seed),
    .request_alpha (request_alpha),
    .request_p1    (request_p1),
    .request_p2    (request_p2),
    .access_valid  (access_valid),
    .fetch_word    (fetch_word),
    .center_load   (center_load),
    .center_start  (center_start),
    .center_word   (center_word),
    .center_seed   (center_seed),
    .center_alpha  (center_alpha),
    .center_p1     (center_p1),
    .center_p2     (center_p2)
  );

  // West half feeds tiles 0 to 3
  feeder_broadcast u_west (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .center_load  (center_load[3:0]),
    .center_start (center_start[3:0]),
    .center_word  (center_word),
    .center_seed  (center_seed),
    .center_alpha (center_alpha),
    .center_p1    (center_p1),
    .center_p2    (center_p2),
    .smp_load     (smp_load[3:0]),
    .win_start    (win_start[3:0]),
    .smp_word     (west_word),
    .smp_seed     (west_seed),
    .coef_alpha   (west_alpha),
    .coef_p1      (west_p1),
    .coef_p2      (west_p2)
  );

  // East half feeds tiles 4 to 7
  feeder_broadcast u_east (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .center_load  (center_load[7:4]),
    .center_start (center_start[7:4]),
    .center_word  (center_word),
    .center_seed  (center_seed),
    .center_alpha (center_alpha),
    .center_p1    (center_p1),
    .center_p2    (center_p2),
    .smp_load     (smp_load[7:4]),
    .win_start    (win_start[7:4]),
    .smp_word     (east_word),
    .smp_seed     (east_seed),
    .coef_alpha   (east_alpha),
    .coef_p1      (east_p1),
    .coef_p2      (east_p2)
  );

endmodule
