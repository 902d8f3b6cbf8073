// Read-path post-filter

module feeder_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_start,
  input  logic [2:0]  request_tile,
  input  logic [7:0]  request_seed,
  input  logic [5:0]  request_alpha,
  input  logic [9:0]  request_p1,
  input  logic [9:0]  request_p2,
  input  logic        access_valid,
  input  logic [63:0] fetch_word,
  output logic [7:0]  center_load,
  output logic [7:0]  center_start,
  output logic [71:0] center_word,
  output logic [7:0]  center_seed,
  output logic [5:0]  center_alpha,
  output logic [9:0]  center_p1,
  output logic [9:0]  center_p2
);

  localparam int TILES = mlse_pkg::TILES;
  localparam int LANES = mlse_pkg::LANES;

  logic              access_start;
  logic [2:0]        access_tile;
  logic [33:0]       access_settings;
  logic              fetch_valid;
  logic              fetch_start;
  logic [2:0]        fetch_tile;
  logic [33:0]       fetch_settings;
  logic [5:0]        fetch_alpha;
  logic [7:0]        fetch_previous;
  logic [5:0]        alpha_of_tile [TILES];
  logic [7:0]        last_sample [TILES];
  logic signed [7:0] sample [LANES];
  logic signed [7:0] previous [LANES];
  logic signed [6:0] alpha;
  logic signed [14:0] scaled [LANES];
  logic              product_clock;
  logic              product_valid;
  logic              product_start;
  logic [2:0]        product_tile;
  logic [33:0]       product_settings;
  logic signed [7:0] product_sample [LANES];
  logic signed [7:0] product_rounded [LANES];
  logic signed [8:0] filtered [LANES];
  logic              center_clock;

  // Keep alpha for the whole window of each tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (request_start && request_tile == 3'(t)) begin
        alpha_of_tile[t] <= request_alpha;
      end
    end
  end

  // Align the window settings with the fetched word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_start <= 1'b0;
    end else begin
      access_start <= request_start;
      fetch_valid <= access_valid;
      fetch_start <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    access_tile <= request_tile;
    access_settings <= {request_seed, request_alpha, request_p1, request_p2};
    fetch_tile <= access_tile;
    fetch_settings <= access_settings;
  end

  // Take the previous sample from the last word of the same window, or the seed
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (fetch_valid && fetch_tile == 3'(t)) begin
        last_sample[t] <= fetch_word[63:56];
      end
    end
  end

  // Look up the tile's alpha and previous sample a cycle ahead, off the multiplier path
  always_ff @(posedge clk) begin
    fetch_alpha <= alpha_of_tile[access_tile];
    fetch_previous <= access_start ? access_settings[33:26] : last_sample[access_tile];
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      sample[i] = fetch_word[8 * i +: 8];
    end
    previous[0] = fetch_previous;
    for (int i = 1; i < LANES; i++) begin
      previous[i] = sample[i - 1];
    end
  end

  // Scale the previous sample by alpha and round
  assign alpha = {1'b0, fetch_alpha};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      scaled[i] = alpha * previous[i] + 15'sd32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
    end else begin
      product_valid <= fetch_valid;
      product_start <= fetch_start;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (fetch_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_tile <= fetch_tile;
    product_settings <= fetch_settings;
    for (int i = 0; i < LANES; i++) begin
      product_sample[i] <= sample[i];
      product_rounded[i] <= scaled[i][13:6];
    end
  end

  // Add and register for the broadcast
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      filtered[i] = product_sample[i] + product_rounded[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_load <= '0;
      center_start <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        center_load[t] <= product_valid && product_tile == 3'(t);
        center_start[t] <= product_start && product_tile == 3'(t);
      end
    end
  end

  clock_gate u_center_gate (
    .clk         (clk),
    .enable      (product_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (center_clock)
  );

  always_ff @(posedge center_clock) begin
    for (int i = 0; i < LANES; i++) begin
      center_word[9 * i +: 9] <= filtered[i];
    end
    {center_seed, center_alpha, center_p1, center_p2} <= product_settings;
  end

endmodule
