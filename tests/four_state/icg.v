// ICG model for four-state simulation

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  // Hold the enable in a latch that is open while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open = ENA | SE;
    end else if (CLK !== 1'b1) begin
      open = 1'bx;
    end
  end

  assign GCLK = CLK & open;
endmodule
