// Configuration crossing into clk

module ring_config_crossing (
  input  logic        ring_clk,
  input  logic        station_rst_n,
  input  logic        commit,
  input  logic [28:0] commit_set,
  output logic        busy,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  output logic        cfg_valid,
  output logic [28:0] cfg_word
);

  // keep the pending set and the one in flight
  // The set in flight has no reset, so a ring reset cannot change it while the
  // core may still be taking it.
  logic        pending;
  logic [28:0] pending_set;
  logic [28:0] held_set;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        launch;

  synchronizer u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign launch = pending & ~request & ~acknowledge_seen;
  // Busy ends once the core holds the set. The return half of the handshake
  // only delays a later commit, which waits as pending and reads busy.
  assign busy = pending | (request & ~acknowledge_seen);

  always_ff @(posedge ring_clk) begin
    if (!station_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= commit | (pending & ~launch);
      request <= launch | (request & ~acknowledge_seen);
    end
  end

  // merge a commit into the pending set
  // Its command bits add to the pending ones, and its values replace the
  // pending values only with LOAD, so that a CLEAR alone neither drops a
  // pending LOAD nor sends values that were never committed with LOAD.
  logic merge;

  assign merge = pending & ~launch;

  always_ff @(posedge ring_clk) begin
    if (commit) begin
      pending_set[28:27] <= commit_set[28:27] | (pending_set[28:27] & {2{merge}});
      if (commit_set[27] || !merge) begin
        pending_set[26:0] <= commit_set[26:0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      held_set <= pending_set;
    end
  end

  // take the set in clk
  // The ring reset port is also synchronized here, and a set is taken only
  // while it is high. The request flop keeps its power-up value until the
  // ring reset reaches it through the station's synchronizer, which can be
  // after the core has left its own reset.
  logic request_seen;
  logic ring_ready;
  logic take;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  synchronizer u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_ready)
  );

  assign take = request_seen & ~acknowledge & rst_n & ring_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      cfg_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_word <= held_set;
    end
  end

endmodule
