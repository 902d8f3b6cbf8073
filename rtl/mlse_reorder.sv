// Output reorder

module mlse_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       res_valid,
  input  logic [7:0][63:0] res_word,
  output logic             det_valid,
  output logic [15:0]      det_symbol,
  output logic [47:0]      det_error
);

  logic        gather_valid;
  logic [2:0]  gather_tile;
  logic [63:0] gather_word;

  reorder_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_word     (res_word),
    .gather_valid (gather_valid),
    .gather_tile  (gather_tile),
    .gather_word  (gather_word)
  );

  reorder_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .gather_valid (gather_valid),
    .gather_tile  (gather_tile),
    .gather_word  (gather_word),
    .det_valid    (det_valid),
    .det_symbol   (det_symbol),
    .det_error    (det_error)
  );

endmodule
