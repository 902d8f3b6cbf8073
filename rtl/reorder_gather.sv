// Result gather

module reorder_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       res_valid,
  input  logic [7:0][63:0] res_word,
  output logic             gather_valid,
  output logic [2:0]       gather_tile,
  output logic [63:0]      gather_word
);

  logic        west_valid;
  logic [1:0]  west_tile;
  logic [63:0] west_word;
  logic        west_clock;
  logic        east_valid;
  logic [1:0]  east_tile;
  logic [63:0] east_word;
  logic        east_clock;
  logic        gather_clock;

  // Merge each half beside its tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= res_valid[3:0] != '0;
      east_valid <= res_valid[7:4] != '0;
    end
  end

  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (res_valid[3:0] != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (west_clock)
  );

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (res_valid[7:4] != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  // A tile drives zero while it has no result, so an OR merges each half
  always_ff @(posedge west_clock) begin
    west_tile <= {res_valid[2] || res_valid[3], res_valid[1] || res_valid[3]};
    west_word <= res_word[0] | res_word[1] | res_word[2] | res_word[3];
  end

  always_ff @(posedge east_clock) begin
    east_tile <= {res_valid[6] || res_valid[7], res_valid[5] || res_valid[7]};
    east_word <= res_word[4] | res_word[5] | res_word[6] | res_word[7];
  end

  // Select the half with a result beside the reorder banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= west_valid || east_valid;
    end
  end

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (west_valid || east_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_tile <= east_valid ? {1'b1, east_tile} : {1'b0, west_tile};
    gather_word <= east_valid ? east_word : west_word;
  end

endmodule
