// Status crossing into ring_clk

module ring_status_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [61:0] core_status,
  input  logic        ring_clk,
  input  logic        station_rst_n,
  output logic [61:0] status
);

  // ask for a snapshot whenever the last one is home
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic arrive;

  synchronizer u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign arrive = request & acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (!station_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= ~acknowledge_seen;
    end
  end

  // take the snapshot in clk
  // The acknowledge has no core reset, so a core reset never drops it while
  // the ring side may still be copying the snapshot.
  logic        request_seen;
  logic        capture;
  logic        snapshot_clk;
  logic [61:0] snapshot;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = request_seen & ~acknowledge & rst_n;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen & (acknowledge | rst_n);
  end

  // Neither gate below is forced open in reset, because their flops have no
  // reset and loading them in reset would break the held-data crossing.
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= core_status;
  end

  // copy it into ring_clk
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    status <= snapshot;
  end

endmodule
