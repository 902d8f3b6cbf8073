// Register ring station

module mlse_ring
  import mlse_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic [28:0] cfg_word,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 1:0 are always zero and are not carried across
  input  logic [63:0] status_word
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [15:0] IDENTITY = 16'h4D4C;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_ALPHA = 8'h02;
  localparam logic [7:0] ADDRESS_P1 = 8'h03;
  localparam logic [7:0] ADDRESS_P2 = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_APPLIED_WINDOW = 8'h09;
  localparam logic [7:0] ADDRESS_LEARNED_P1 = 8'h0A;
  localparam logic [7:0] ADDRESS_LEARNED_P2 = 8'h0B;
  localparam logic [7:0] ADDRESS_BLOCK_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h0D;

  // synchronize the ring reset
  logic station_rst_n;

  synchronizer u_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (station_rst_n)
  );

  // register each word and its history
  // These flops run through reset, so a run of words that began in reset is
  // still seen as one run when the reset ends.
  logic        first_valid;
  logic        second_valid;
  logic        third_valid;
  logic        first_accepted;
  logic        second_accepted;
  logic [15:0] first_data;
  logic [15:0] second_data;

  always_ff @(posedge ring_clk) begin
    first_valid <= ring_in_valid;
    second_valid <= first_valid;
    third_valid <= second_valid;
    first_accepted <= station_rst_n;
    second_accepted <= first_accepted;
    first_data <= ring_in_data;
    second_data <= first_data;
  end

  // frame on the idle after the data word
  // The trailing idle is taken from the port before its register, so the
  // header can leave three cycles after it arrived.
  logic       frame;
  logic       drop;
  logic       header_write;
  logic [6:0] header_hop;
  logic [7:0] header_address;
  logic       here;
  logic       write_here;

  assign frame = station_rst_n & ~ring_in_valid & first_valid & second_valid & ~third_valid
               & first_accepted & second_accepted;
  assign drop = station_rst_n & ~ring_in_valid & first_valid & ~frame;

  assign header_write = second_data[15];
  assign header_hop = second_data[14:8];
  assign header_address = second_data[7:0];
  assign here = frame & header_hop == '0;
  assign write_here = here & header_write;

  // count dropped runs
  logic [15:0] drop_count;

  always_ff @(posedge ring_clk) begin
    if (!station_rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'(drop);
    end
  end

  // write the holding registers
  logic                  ctrl_learn;
  logic [ALPHA_BITS-1:0] alpha;
  logic [COEF_BITS-1:0]  p1;
  logic [COEF_BITS-1:0]  p2;

  always_ff @(posedge ring_clk) begin
    if (!station_rst_n) begin
      ctrl_learn <= 1'b0;
      alpha <= '0;
      p1 <= '0;
      p2 <= '0;
    end else if (write_here) begin
      if (header_address == ADDRESS_CTRL) begin
        ctrl_learn <= first_data[0];
      end
      if (header_address == ADDRESS_ALPHA) begin
        alpha <= first_data[ALPHA_BITS-1:0];
      end
      if (header_address == ADDRESS_P1) begin
        p1 <= first_data[COEF_BITS-1:0];
      end
      if (header_address == ADDRESS_P2) begin
        p2 <= first_data[COEF_BITS-1:0];
      end
    end
  end

  // commit a set
  logic commit;
  logic busy;

  assign commit = write_here & header_address == ADDRESS_COMMIT & |first_data[1:0];

  ring_config_crossing u_config (
    .ring_clk      (ring_clk),
    .station_rst_n (station_rst_n),
    .commit        (commit),
    .commit_set    ({first_data[1:0], ctrl_learn, alpha, p1, p2}),
    .busy          (busy),
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_word      (cfg_word)
  );

  // bring the core status over
  logic [61:0] status;

  ring_status_crossing u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_status   (status_word[63:2]),
    .ring_clk      (ring_clk),
    .station_rst_n (station_rst_n),
    .status        (status)
  );

  // read a register
  // The header that leaves one cycle ahead of the data word still holds the
  // address, so it selects the read value.
  logic [7:0]           read_address;
  logic                 core_overflow;
  logic                 core_singular;
  logic [7:0]           commit_count;
  logic [15:0]          applied_window;
  logic [COEF_BITS-1:0] learned_p1;
  logic [COEF_BITS-1:0] learned_p2;
  logic [15:0]          block_count;
  logic [15:0]          read_value;

  assign read_address = ring_out_data[7:0];
  assign {core_overflow, core_singular, commit_count, applied_window,
          learned_p1, learned_p2, block_count} = status;

  always_comb begin
    case (read_address)
      ADDRESS_ID:             read_value = IDENTITY;
      ADDRESS_CTRL:           read_value = 16'(ctrl_learn);
      ADDRESS_ALPHA:          read_value = 16'(alpha);
      ADDRESS_P1:             read_value = 16'(p1);
      ADDRESS_P2:             read_value = 16'(p2);
      ADDRESS_COMMIT:         read_value = 16'(busy);
      ADDRESS_STATUS:         read_value = {commit_count, 6'b0, core_singular, core_overflow};
      ADDRESS_APPLIED_WINDOW: read_value = applied_window;
      ADDRESS_LEARNED_P1:     read_value = 16'(learned_p1);
      ADDRESS_LEARNED_P2:     read_value = 16'(learned_p2);
      ADDRESS_BLOCK_COUNT:    read_value = block_count;
      ADDRESS_DROP_COUNT:     read_value = drop_count;
      default:                read_value = '0;
    endcase
  end

  // pass the frame on
  logic data_due;
  logic read_due;

  always_ff @(posedge ring_clk) begin
    if (!station_rst_n) begin
      data_due <= 1'b0;
      read_due <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      data_due <= frame;
      read_due <= here & ~header_write;
      ring_out_valid <= frame | data_due;
      if (frame) begin
        ring_out_data <= {header_write, header_hop - 1'b1, header_address};
      end else if (read_due) begin
        ring_out_data <= read_value;
      end else if (data_due) begin
        ring_out_data <= second_data;
      end else begin
        ring_out_data <= '0;
      end
    end
  end

endmodule
