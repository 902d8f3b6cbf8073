// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  wclk,
  rclk,
  wen_in,
  ren_in,
  waddr_in,
  raddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input             wclk;
  input             rclk;
  input             wen_in;
  input             ren_in;
  input  [6:0]      waddr_in;
  input  [6:0]      raddr_in;
  input  [63:0]     wdata_in;
  input  [63:0]     wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] memory [0:127];

  // write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
