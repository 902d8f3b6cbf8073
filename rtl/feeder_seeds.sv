// Window seed queue

module feeder_seeds (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_sample,
  input  logic       pop,
  output logic [7:0] head
);

  // One entry for every window that the sample buffer can hold ahead of the
  // oldest unfinished window, so the queue never limits the buffer.
  localparam int DEPTH = 1024 / mlse_pkg::STRIDE_WORDS + 1;

  logic [7:0] entry [DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       first_window;

  // Store a seed
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_sample;
    end
  end

  // Window 0 takes a zero seed and pops nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      first_window <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 6'(DEPTH - 1) ? '0 : write_pointer + 6'd1;
      end
      if (pop) begin
        first_window <= 1'b0;
        if (!first_window) begin
          read_pointer <= read_pointer == 6'(DEPTH - 1) ? '0 : read_pointer + 6'd1;
        end
      end
    end
  end

  assign head = first_window ? 8'd0 : entry[read_pointer];

endmodule
