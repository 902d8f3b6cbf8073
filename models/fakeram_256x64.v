// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input             clk;
  input             ce_in;
  input             we_in;
  input  [7:0]      addr_in;
  input  [63:0]     wd_in;
  output reg [63:0] rd_out;

  reg [63:0] memory [0:255];

  // Keep rd_out after a write or an idle cycle, so that only a read changes it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
