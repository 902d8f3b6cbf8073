// Sample buffer banks

module feeder_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [9:0]  request_address,
  input  logic        write_valid,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  output logic        access_valid,
  output logic [63:0] fetch_word
);

  localparam int BANKS = 4;

  logic [63:0] bank_data [BANKS];
  logic [1:0]  access_bank;
  logic        fetch_clock;

  // Drive the banks, reads first
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = request_valid && request_address[1:0] == 2'(b);
    assign write_here = write_valid && write_address[1:0] == 2'(b);

    // Hold the chip enable off during scan shift
    sram_sp_256x64 u_sram (
      .clk        (clk),
      .enable     ((read_here || write_here) && !scan_en),
      .write      (write_here),
      .address    (read_here ? request_address[9:2] : write_address[9:2]),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // Capture the word one cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= request_address[1:0];
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (access_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_word <= bank_data[access_bank];
  end

endmodule
