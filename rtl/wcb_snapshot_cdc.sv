module wcb_snapshot_cdc #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] source_data,
  input  logic             hclk,
  input  logic             hresetn,
  output logic [WIDTH-1:0] captured_data,
  output logic             captured
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             load;
  logic             hold_clk;
  logic [WIDTH-1:0] hold_data;
  logic             capture;
  logic             capture_clk;

  // source side: load, raise the request, wait for both acknowledge edges
  wcb_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      request <= 1'b0;
    end else begin
      load <= ~load & ~request & ~acknowledge_synced;
      request <= load | (request & ~acknowledge_synced);
    end
  end

  // the hold register has no reset and loads only from a register, so a core
  // reset never changes it under a capture
  wcb_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= source_data;
  end

  // capture side
  wcb_sync u_request_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(request),
    .q(request_synced)
  );

  assign capture = request_synced & ~acknowledge;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
      captured <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      captured <= capture;
    end
  end

  // captured copy keeps its value through the bus reset
  wcb_clock_gate u_capture_gate (
    .clk(hclk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_data <= hold_data;
  end

endmodule
