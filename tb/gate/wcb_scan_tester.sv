`timescale 1ns/1ps
module wcb_scan_tester #(
  parameter int CHAINS = 1,
  parameter int LONGEST = 1,
  parameter int SHIFT_CYCLES = 1,
  parameter real PERIOD_NS = 40.0
) (
  output logic                clock,
  output logic                scan_en,
  output logic [CHAINS-1:0]   scan_in,
  input  logic [CHAINS-1:0]   scan_out,
  input  logic [LONGEST-1:0]  probe_d [CHAINS],
  input  logic [LONGEST-1:0]  probe_q [CHAINS],
  input  logic [LONGEST-1:0]  probe_clock [CHAINS]
);

  // cycle c is kept in bit SHIFT_CYCLES-1-c, so that a record prints in shift order
  logic [SHIFT_CYCLES-1:0] load_in [CHAINS];
  logic [SHIFT_CYCLES-1:0] load_out [CHAINS];
  logic [SHIFT_CYCLES-1:0] unload_in [CHAINS];
  logic [SHIFT_CYCLES-1:0] unload_out [CHAINS];
  logic [LONGEST-1:0]      expected [CHAINS];
  logic [LONGEST-1:0]      captured [CHAINS];
  logic [LONGEST-1:0]      d_before [CHAINS];
  logic [LONGEST-1:0]      q_before [CHAINS];
  logic [LONGEST-1:0]      clock_high [CHAINS];

  // one shift edge, inputs set and outputs read in the low phase
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #(PERIOD_NS / 2 - 1.0);
    seen = scan_out;
    #1.0;
    clock = 1'b1;
    #(PERIOD_NS / 2);
    clock = 1'b0;
  endtask

  function automatic logic [LONGEST-1:0] position_order(input logic [LONGEST-1:0] value);
    logic [LONGEST-1:0] result;
    for (int position = 0; position < LONGEST; position++) begin
      result[LONGEST-1-position] = value[position];
    end
    return result;
  endfunction

  task automatic run(input int seed);
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    clock = 1'b0;
    scan_en = 1'b1;
    void'($urandom(seed));

    // load
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      bits = $urandom;
      shift_cycle(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        load_in[chain][SHIFT_CYCLES-1-cycle] = bits[chain];
        load_out[chain][SHIFT_CYCLES-1-cycle] = seen[chain];
      end
    end

    // capture with the scan enable low for one edge
    scan_en = 1'b0;
    #(PERIOD_NS / 2 - 1.0);
    d_before = probe_d;
    q_before = probe_q;
    #1.0;
    clock = 1'b1;
    #(PERIOD_NS / 4);
    clock_high = probe_clock;
    captured = probe_q;
    #(PERIOD_NS / 4);
    clock = 1'b0;
    scan_en = 1'b1;

    // A flop whose gate stayed closed keeps its state. One with an unknown clock is left to the unload check,
    // because its state then follows every change of its data input.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LONGEST; position++) begin
        if (clock_high[chain][position] === 1'b1) begin
          expected[chain][position] = d_before[chain][position];
        end else if (clock_high[chain][position] === 1'b0) begin
          expected[chain][position] = q_before[chain][position];
        end else begin
          expected[chain][position] = captured[chain][position];
        end
      end
    end

    // unload while a second pattern goes in
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      bits = $urandom;
      shift_cycle(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload_in[chain][SHIFT_CYCLES-1-cycle] = bits[chain];
        unload_out[chain][SHIFT_CYCLES-1-cycle] = seen[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %0d load_in %b", chain, load_in[chain]);
      $display("SCAN %0d load_out %b", chain, load_out[chain]);
      $display("SCAN %0d expect %b", chain, position_order(expected[chain]));
      $display("SCAN %0d capture %b", chain, position_order(captured[chain]));
      $display("SCAN %0d clocked %b", chain, position_order(clock_high[chain]));
      $display("SCAN %0d unload_in %b", chain, unload_in[chain]);
      $display("SCAN %0d unload_out %b", chain, unload_out[chain]);
    end
    $display("SCAN DONE");
  endtask

endmodule
