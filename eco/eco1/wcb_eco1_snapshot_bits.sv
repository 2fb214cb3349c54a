// Hold and captured copies of the snapshot bits that ECO 1 adds, on clones of the two snapshot clock gates
module wcb_eco1_snapshot_bits
  import wcb_pkg::*;
(
  input  logic                    hold_gate_clk,
  input  logic                    load,
  input  logic                    capture_gate_clk,
  input  logic                    capture,
  input  logic                    scan_en,
  input  logic [SLICES-1:0][10:0] source_data,
  output logic [SLICES-1:0][10:0] peak_captured
);

  localparam int LOW = 253;
  localparam int HIGH = LOW + SLICES * 11 - 1;

  logic             hold_clk;
  logic             capture_clk;
  logic [HIGH:LOW]  hold_data;
  logic [HIGH:LOW]  captured_data;

  wcb_clock_gate u_hold_gate_eco1 (
    .clk(hold_gate_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= source_data;
  end

  wcb_clock_gate u_capture_gate_eco1 (
    .clk(capture_gate_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_data <= hold_data;
  end

  assign peak_captured = captured_data;

endmodule
