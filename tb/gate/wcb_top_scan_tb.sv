`timescale 1ns/1ps
module wcb_top_scan_tb;

  `include "scan_chains.svh"

  logic          clk;
  logic          rst_n = 1'b1;
  logic          hclk;
  logic          hresetn = 1'b1;
  logic          span_valid = 1'b0;
  logic          span_ready;
  logic [63:0]   span_data = '0;
  logic          cov_valid;
  logic          cov_ready = 1'b0;
  logic [255:0]  cov_data;
  logic          tex_in_valid = 1'b0;
  logic [143:0]  tex_in_data = '0;
  logic          tex_out_valid;
  logic [143:0]  tex_out_data;
  logic          ahb_sel = 1'b0;
  logic [11:0]   ahb_addr = '0;
  logic [1:0]    ahb_trans = '0;
  logic          ahb_write = 1'b0;
  logic [2:0]    ahb_size = '0;
  logic [2:0]    ahb_burst = '0;
  logic [3:0]    ahb_prot = '0;
  logic [31:0]   ahb_wdata = '0;
  logic          ahb_ready = 1'b1;
  logic          ahb_readyout;
  logic          ahb_resp;
  logic [31:0]   ahb_rdata;
  logic          scan_en;
  logic          scan_mode = 1'b1;
  logic [5:0]    scan_in;
  logic [5:0]    scan_out;

  wcb_top dut (.*);

  // both clocks shift at the same 40 ns period
  logic shift_clock;
  assign clk = shift_clock;
  assign hclk = shift_clock;

  wcb_scan_tester #(
    .CHAINS(CHAINS),
    .LONGEST(LONGEST),
    .SHIFT_CYCLES(SHIFT_CYCLES)
  ) u_tester (
    .clock(shift_clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .probe_d(probe_d),
    .probe_q(probe_q),
    .probe_clock(probe_clock)
  );

  // shift mode holds both reset pins high
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    u_tester.run(seed);
    $finish;
  end

endmodule
