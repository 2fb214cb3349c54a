`timescale 1ns/1ps
module wcb_top_scan_power_tb;

  wcb_top_scan_tb bench ();

  // the load phase, from the tester's first shift edge with scan_en high up to the capture, which lowers it
  string load_dump = "load.vcd";

  initial begin
    void'($value$plusargs("load_vcd=%s", load_dump));
    wait (bench.scan_en === 1'b1);
    $dumpfile(load_dump);
    $dumpvars(1, bench.dut);
    wait (bench.scan_en === 1'b0);
    $dumpoff;
  end

endmodule
