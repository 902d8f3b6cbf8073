// Core reset

module mlse_reset (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n
);

  logic       released;
  logic [3:0] stretch;

  synchronizer u_sync (
    .clk (clk),
    .d   (rst_n_raw),
    .q   (released)
  );

  // Count 15 edges after the release and raise the core reset at the next,
  // which makes the beat presented at edge 18 the first one accepted.
  always_ff @(posedge clk) begin
    if (!released) begin
      stretch <= '0;
      rst_n <= 1'b0;
    end else begin
      if (stretch != 4'd15) begin
        stretch <= stretch + 4'd1;
      end
      rst_n <= stretch == 4'd15;
    end
  end

endmodule
