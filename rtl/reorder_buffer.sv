// Reorder banks and output

module reorder_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gather_valid,
  input  logic [2:0]  gather_tile,
  input  logic [63:0] gather_word,
  output logic        det_valid,
  output logic [15:0] det_symbol,
  output logic [47:0] det_error
);

  localparam int TILES = mlse_pkg::TILES;
  localparam int LANES = mlse_pkg::LANES;
  localparam int STRIDE_WORDS = mlse_pkg::STRIDE_WORDS;
  localparam int BANKS = 4;

  // From the last word of window w to the first of window w + 8
  localparam int NEXT_WINDOW_STEP = STRIDE_WORDS * (TILES - 1) + 1;

  logic [8:0]  tile_address [TILES];
  logic [4:0]  tile_count [TILES];
  logic [TILES-1:0] tile_parity;
  logic [8:0]  write_address;
  logic [2:0]  out_tile;
  logic        out_parity;
  logic [4:0]  out_count;
  logic [8:0]  out_address;
  logic        out_written;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [63:0] bank_data [BANKS];
  logic [63:0] result;

  // Place result word j of window w at 28w + j
  assign write_address = tile_address[gather_tile];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        tile_address[t] <= 9'(STRIDE_WORDS * t);
        tile_count[t] <= '0;
        tile_parity[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (gather_valid && gather_tile == 3'(t)) begin
          if (tile_count[t] == 5'(STRIDE_WORDS - 1)) begin
            tile_address[t] <= tile_address[t] + 9'(NEXT_WINDOW_STEP);
            tile_count[t] <= '0;
            tile_parity[t] <= !tile_parity[t];
          end else begin
            tile_address[t] <= tile_address[t] + 9'd1;
            tile_count[t] <= tile_count[t] + 5'd1;
          end
        end
      end
    end
  end

  // Read the next word in stream order once an earlier cycle has written it.
  // The owning tile is either still on that window or one window ahead.
  assign out_written = tile_parity[out_tile] != out_parity || tile_count[out_tile] > out_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tile <= '0;
      out_parity <= 1'b0;
      out_count <= '0;
      out_address <= '0;
    end else if (out_written) begin
      out_address <= out_address + 9'd1;
      if (out_count == 5'(STRIDE_WORDS - 1)) begin
        out_count <= '0;
        out_tile <= out_tile + 3'd1;
        if (out_tile == 3'(TILES - 1)) begin
          out_parity <= !out_parity;
        end
      end else begin
        out_count <= out_count + 5'd1;
      end
    end
  end

  // Drive the banks, both ports held off during scan shift
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_tp_128x64 u_sram (
      .clk           (clk),
      .write         (gather_valid && write_address[1:0] == 2'(b) && !scan_en),
      .write_address (write_address[8:2]),
      .write_data    (gather_word),
      .read          (out_written && out_address[1:0] == 2'(b) && !scan_en),
      .read_address  (out_address[8:2]),
      .read_data     (bank_data[b])
    );
  end

  // Register the beat, zero while not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= out_written;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= out_address[1:0];
  end

  assign result = bank_data[read_bank];

  always_ff @(posedge clk) begin
    if (!rst_n || !read_valid) begin
      det_valid <= 1'b0;
      det_symbol <= '0;
      det_error <= '0;
    end else begin
      det_valid <= 1'b1;
      for (int i = 0; i < LANES; i++) begin
        det_symbol[2 * i +: 2] <= result[8 * i + 6 +: 2];
        det_error[6 * i +: 6] <= result[8 * i +: 6];
      end
    end
  end

endmodule
