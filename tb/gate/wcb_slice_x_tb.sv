`timescale 1ns/1ps
module wcb_slice_x_tb;

  localparam real CLOCK_NS = 8.0;
  localparam real RESET_NS = 60.0;
  localparam int INIT_CYCLES_MAX = 300;
  localparam int OPS = 1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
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

  // the reset is asserted at 1 ns and released 1 ns before a rising edge
  initial begin
    #2.0;
    forever #(CLOCK_NS / 2) clk = ~clk;
  end

  // control and status outputs, known from the end of the reset on
  bit checking = 1'b0;
  bit known_start = 1'b0;
  int unknown_count = 0;
  int checked_edges = 0;

  task automatic expect_known(input string name, input logic [63:0] value, input bit known);
    if (!known) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("X CHECK FAIL %s unknown (%b) at %0t ps", name, value, $time);
        $error("%s unknown", name);
      end
    end
  endtask

  task automatic check_outputs();
    expect_known("op_ready", 64'(op_ready), !$isunknown(op_ready));
    expect_known("res_valid", 64'(res_valid), !$isunknown(res_valid));
    expect_known("res_data", res_data, !$isunknown(res_data));
    expect_known("stat_clamp", 64'(stat_clamp), !$isunknown(stat_clamp));
    expect_known("stat_dry", 64'(stat_dry), !$isunknown(stat_dry));
    expect_known("stat_held", 64'(stat_held), !$isunknown(stat_held));
    expect_known("stat_init_done", 64'(stat_init_done), !$isunknown(stat_init_done));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_edges++;
      check_outputs();
    end
  end

  // the collector's side: one credit back for each result, a few cycles later
  int credits_owed = 0;
  int results = 0;

  always @(negedge clk) begin
    if (checking && res_valid === 1'b1) begin
      results++;
      credits_owed++;
    end
    res_credit <= 1'b0;
    if (credits_owed > 0 && $urandom_range(0, 3) != 0) begin
      credits_owed--;
      res_credit <= 1'b1;
    end
  end

  task automatic random_op();
    op_kind = 2'($urandom_range(0, 9) < 6 ? 0 : $urandom_range(1, 3));
    op_tile = 1'($urandom);
    op_y = 6'($urandom_range(0, 3));
    op_half = 1'($urandom);
    op_first_lane = 3'($urandom);
    op_last_lane = 3'($urandom_range(op_first_lane, 7));
    op_first_mask = 8'($urandom);
    op_last_mask = ($urandom_range(0, 3) == 0) ? 8'hFF : 8'($urandom);
    op_inc = 5'($urandom);
    op_rule = 1'($urandom);
  endtask

  int seed = 1;
  int sent = 0;
  int wait_cycles = 0;
  bit taken = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // core reset of the specification's minimum length, from an unknown state
    #0.5;
    if (!$isunknown(op_ready) || !$isunknown(res_valid) || !$isunknown(stat_init_done)) begin
      $display("X CHECK FAIL the run did not start from an unknown state");
      $error("known start");
      known_start = 1'b1;
    end
    #0.5;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #0;
    check_outputs();
    checking = 1'b1;

    while (op_ready !== 1'b1 && wait_cycles < INIT_CYCLES_MAX) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (op_ready !== 1'b1) begin
      $display("X CHECK FAIL op_ready not raised within %0d cycles of the reset", INIT_CYCLES_MAX);
      $error("no op_ready");
    end
    $display("X CHECK op_ready rose %0d cycles after the reset", wait_cycles);

    // ops with random stalls and a counter clear now and then
    wait_cycles = 0;
    while (sent < OPS && wait_cycles < 20 * OPS) begin
      @(negedge clk);
      wait_cycles++;
      if (taken) begin
        sent++;
        op_valid = 1'b0;
      end
      stat_clear = ($urandom_range(0, 99) == 0);
      if (!op_valid && sent < OPS && $urandom_range(0, 3) != 0) begin
        random_op();
        op_valid = 1'b1;
      end
      taken = op_valid && op_ready === 1'b1;
    end
    op_valid = 1'b0;
    stat_clear = 1'b0;
    repeat (60) @(negedge clk);

    $display("X CHECK %0d ops sent, %0d results, %0d edges checked, %0d unknown outputs", sent, results,
             checked_edges, unknown_count);
    if (unknown_count == 0 && sent == OPS && results > 0 && !known_start) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
