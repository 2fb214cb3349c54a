`timescale 1ns/1ps
module wcb_slice_scan_tb;

  `include "scan_chains.svh"

  logic        clk;
  logic        rst_n = 1'b1;
  logic        op_valid = 1'b0;
  logic        op_ready;
  logic [1:0]  op_kind = '0;
  logic        op_tile = 1'b0;
  logic [5:0]  op_y = '0;
  logic        op_half = 1'b0;
  logic [2:0]  op_first_lane = '0;
  logic [2:0]  op_last_lane = '0;
  logic [7:0]  op_first_mask = '0;
  logic [7:0]  op_last_mask = '0;
  logic [4:0]  op_inc = '0;
  logic        op_rule = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_credit = 1'b0;
  logic [15:0] stat_clamp;
  logic [15:0] stat_dry;
  logic [10:0] stat_held;
  logic        stat_init_done;
  logic        stat_clear = 1'b0;
  logic        scan_en;
  logic        scan_mode = 1'b1;
  logic        scan_in;
  logic        scan_out;

  wcb_slice dut (.*);

  wcb_scan_tester #(
    .CHAINS(CHAINS),
    .LONGEST(LONGEST),
    .SHIFT_CYCLES(SHIFT_CYCLES)
  ) u_tester (
    .clock(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .probe_d(probe_d),
    .probe_q(probe_q),
    .probe_clock(probe_clock)
  );

  // shift mode holds the reset pin high
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    u_tester.run(seed);
    $finish;
  end

endmodule
