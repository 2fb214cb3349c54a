`timescale 1ns/1ps
module wcb_slice_idle_tb;

  localparam real CLOCK_NS = 8.0;
  localparam real RESET_NS = 60.0;
  localparam int INIT_CYCLES_MAX = 300;
  localparam int SETTLE_CYCLES = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_in = 1'b0;
  logic        scan_out;

  wcb_slice dut (.*);

  initial begin
    #2.0;
    forever #(CLOCK_NS / 2) clk = ~clk;
  end

  int window_cycles = 1000;
  string dump_file = "idle.vcd";
  int wait_cycles = 0;

  initial begin
    void'($value$plusargs("cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", dump_file));

    // core reset, then the index map clear
    #(RESET_NS);
    rst_n = 1'b1;
    while (stat_init_done !== 1'b1 && wait_cycles < INIT_CYCLES_MAX) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (stat_init_done !== 1'b1) begin
      $display("IDLE FAIL stat_init_done not raised within %0d cycles of the reset", INIT_CYCLES_MAX);
      $error("no stat_init_done");
      $finish;
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (op_ready !== 1'b1 || res_valid !== 1'b0) begin
      $display("IDLE FAIL op_ready %b and res_valid %b after the clear", op_ready, res_valid);
      $error("not idle");
      $finish;
    end

    // the window, from a falling edge over whole cycles
    $display("IDLE init_done after %0d cycles, window of %0d cycles from %0t ps", wait_cycles, window_cycles, $time);
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    repeat (window_cycles) @(negedge clk);
    $dumpoff;
    $display("IDLE window ends at %0t ps", $time);
    if (res_valid !== 1'b0 || op_ready !== 1'b1) begin
      $display("IDLE FAIL the slice left idle in the window");
      $error("not idle");
    end else begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
