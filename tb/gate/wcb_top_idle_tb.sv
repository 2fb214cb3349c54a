`timescale 1ns/1ps
module wcb_top_idle_tb;

  localparam real CLOCK_NS = 8.0;
  localparam real BUS_CLOCK_NS = 20.0;
  localparam real RESET_NS = 60.0;
  localparam int READY_CYCLES_MAX = 300;
  localparam int SETTLE_CYCLES = 20;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          span_valid = 1'b0;
  logic          span_ready;
  logic [63:0]   span_data = '0;
  logic          cov_valid;
  logic          cov_ready = 1'b1;
  logic [255:0]  cov_data;
  logic          tex_in_valid = 1'b0;
  logic [143:0]  tex_in_data = '0;
  logic          tex_out_valid;
  logic [143:0]  tex_out_data;
  logic          ahb_sel = 1'b0;
  logic [11:0]   ahb_addr = '0;
  logic [1:0]    ahb_trans = '0;
  logic          ahb_write = 1'b0;
  logic [2:0]    ahb_size = 3'b010;
  logic [2:0]    ahb_burst = '0;
  logic [3:0]    ahb_prot = 4'b0011;
  logic [31:0]   ahb_wdata = '0;
  logic          ahb_ready = 1'b1;
  logic          ahb_readyout;
  logic          ahb_resp;
  logic [31:0]   ahb_rdata;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [5:0]    scan_in = '0;
  logic [5:0]    scan_out;

  wcb_top dut (.*);

  initial begin
    #2.0;
    forever #(CLOCK_NS / 2) clk = ~clk;
  end

  initial begin
    #3.0;
    forever #(BUS_CLOCK_NS / 2) hclk = ~hclk;
  end

  int window_cycles = 1000;
  string dump_file = "idle.vcd";
  int wait_cycles = 0;

  function automatic bit slices_ready();
    return dut.u_slice0.stat_init_done === 1'b1 && dut.u_slice1.stat_init_done === 1'b1
      && dut.u_slice2.stat_init_done === 1'b1 && dut.u_slice3.stat_init_done === 1'b1;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", dump_file));

    // the AHB reset across two hclk edges, the core reset at its minimum length
    @(posedge hclk);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    #(RESET_NS - $realtime);
    rst_n = 1'b1;

    // index map clear in every slice
    while ((span_ready !== 1'b1 || !slices_ready()) && wait_cycles < READY_CYCLES_MAX) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (span_ready !== 1'b1 || !slices_ready()) begin
      $display("IDLE FAIL span_ready or a slice's stat_init_done not raised within %0d cycles of the reset",
               READY_CYCLES_MAX);
      $error("not ready");
      $finish;
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (cov_valid !== 1'b0 || tex_out_valid !== 1'b0 || ahb_readyout !== 1'b1) begin
      $display("IDLE FAIL cov_valid %b, tex_out_valid %b, ahb_readyout %b after the clear", cov_valid,
               tex_out_valid, ahb_readyout);
      $error("not idle");
      $finish;
    end

    // the window, from a falling edge of clk over whole clk cycles
    $display("IDLE ready after %0d cycles, window of %0d cycles from %0t ps", wait_cycles, window_cycles, $time);
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    repeat (window_cycles) @(negedge clk);
    $dumpoff;
    $display("IDLE window ends at %0t ps", $time);
    if (cov_valid !== 1'b0 || tex_out_valid !== 1'b0 || span_ready !== 1'b1) begin
      $display("IDLE FAIL the top left idle in the window");
      $error("not idle");
    end else begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
