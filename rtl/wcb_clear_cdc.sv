module wcb_clear_cdc (
  input  logic hclk,
  input  logic hresetn,
  input  logic start,
  input  logic snapshot_captured,
  input  logic snapshot_acknowledge,
  output logic busy,
  input  logic clk,
  input  logic rst_n,
  output logic clear_pulse,
  output logic clear_acknowledge
);

  logic request;
  logic request_synced;
  logic acknowledge_seen;
  logic done;

  // bus side: the acknowledge comes back inside the snapshot, so the snapshot
  // that carries it already holds the cleared counters
  assign done = request & snapshot_captured & snapshot_acknowledge;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      busy <= 1'b0;
      request <= 1'b0;
      acknowledge_seen <= 1'b1;
    end else begin
      busy <= start | (busy & ~done);

      if (done) begin
        request <= 1'b0;
      end else if (busy && !acknowledge_seen) begin
        request <= 1'b1;
      end

      if (snapshot_captured) begin
        acknowledge_seen <= snapshot_acknowledge;
      end
    end
  end

  // core side, four-phase
  wcb_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pulse <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else begin
      clear_pulse <= request_synced & ~clear_acknowledge & ~clear_pulse;
      clear_acknowledge <= clear_pulse | (clear_acknowledge & request_synced);
    end
  end

endmodule
