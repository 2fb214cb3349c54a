`timescale 1ns/1ps
module wcb_top_x_tb;

  localparam real CLOCK_NS = 8.0;
  localparam real BUS_CLOCK_NS = 20.0;
  localparam real RESET_NS = 60.0;
  localparam int READY_CYCLES_MAX = 300;
  localparam int SPANS = 1000;
  localparam int BUS_TRANSFERS = 300;

  logic          clk = 1'b0;
  logic          rst_n = 1'bx;
  logic          hclk = 1'b0;
  logic          hresetn = 1'bx;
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

  // the core reset is released 1 ns before a rising edge of clk, and hclk runs on its own phase
  initial begin
    #2.0;
    forever #(CLOCK_NS / 2) clk = ~clk;
  end

  initial begin
    #3.0;
    forever #(BUS_CLOCK_NS / 2) hclk = ~hclk;
  end

  bit checking = 1'b0;
  bit known_start = 1'b0;
  int unknown_count = 0;
  int core_edges = 0;
  int bus_edges = 0;

  task automatic expect_known(input string name, input bit known);
    if (!known) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("X CHECK FAIL %s unknown at %0t ps", name, $time);
        $error("%s unknown", name);
      end
    end
  endtask

  // a slice's handshake and status ports as the top sees them
  task automatic check_slice(input string name, input logic slice_rst_n, input logic op_valid, input logic op_ready,
                             input logic res_valid, input logic [63:0] res_data, input logic res_credit,
                             input logic [15:0] stat_clamp, input logic [15:0] stat_dry, input logic [10:0] stat_held,
                             input logic stat_init_done, input logic stat_clear);
    expect_known({name, ".rst_n"}, !$isunknown(slice_rst_n));
    expect_known({name, ".op_valid"}, !$isunknown(op_valid));
    expect_known({name, ".op_ready"}, !$isunknown(op_ready));
    expect_known({name, ".res_valid"}, !$isunknown(res_valid));
    expect_known({name, ".res_data"}, !$isunknown(res_data));
    expect_known({name, ".res_credit"}, !$isunknown(res_credit));
    expect_known({name, ".stat_clamp"}, !$isunknown(stat_clamp));
    expect_known({name, ".stat_dry"}, !$isunknown(stat_dry));
    expect_known({name, ".stat_held"}, !$isunknown(stat_held));
    expect_known({name, ".stat_init_done"}, !$isunknown(stat_init_done));
    expect_known({name, ".stat_clear"}, !$isunknown(stat_clear));
  endtask

  task automatic check_core_outputs();
    expect_known("span_ready", !$isunknown(span_ready));
    expect_known("cov_valid", !$isunknown(cov_valid));
    expect_known("tex_out_valid", !$isunknown(tex_out_valid));
    expect_known("tex_out_data", !$isunknown(tex_out_data));
    if (cov_valid === 1'b1) begin
      expect_known("cov_data", !$isunknown(cov_data));
    end
    check_slice("u_slice0", dut.u_slice0.rst_n, dut.u_slice0.op_valid, dut.u_slice0.op_ready,
                dut.u_slice0.res_valid, dut.u_slice0.res_data, dut.u_slice0.res_credit, dut.u_slice0.stat_clamp,
                dut.u_slice0.stat_dry, dut.u_slice0.stat_held, dut.u_slice0.stat_init_done,
                dut.u_slice0.stat_clear);
    check_slice("u_slice1", dut.u_slice1.rst_n, dut.u_slice1.op_valid, dut.u_slice1.op_ready,
                dut.u_slice1.res_valid, dut.u_slice1.res_data, dut.u_slice1.res_credit, dut.u_slice1.stat_clamp,
                dut.u_slice1.stat_dry, dut.u_slice1.stat_held, dut.u_slice1.stat_init_done,
                dut.u_slice1.stat_clear);
    check_slice("u_slice2", dut.u_slice2.rst_n, dut.u_slice2.op_valid, dut.u_slice2.op_ready,
                dut.u_slice2.res_valid, dut.u_slice2.res_data, dut.u_slice2.res_credit, dut.u_slice2.stat_clamp,
                dut.u_slice2.stat_dry, dut.u_slice2.stat_held, dut.u_slice2.stat_init_done,
                dut.u_slice2.stat_clear);
    check_slice("u_slice3", dut.u_slice3.rst_n, dut.u_slice3.op_valid, dut.u_slice3.op_ready,
                dut.u_slice3.res_valid, dut.u_slice3.res_data, dut.u_slice3.res_credit, dut.u_slice3.stat_clamp,
                dut.u_slice3.stat_dry, dut.u_slice3.stat_held, dut.u_slice3.stat_init_done,
                dut.u_slice3.stat_clear);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_edges++;
      check_core_outputs();
    end
  end

  task automatic check_bus_outputs();
    expect_known("ahb_readyout", !$isunknown(ahb_readyout));
    expect_known("ahb_resp", !$isunknown(ahb_resp));
    expect_known("ahb_rdata", !$isunknown(ahb_rdata));
  endtask

  always @(negedge hclk) begin
    if (checking) begin
      bus_edges++;
      check_bus_outputs();
    end
  end

  // texture returns every cycle from time zero, since the pass-through has no reset
  always @(negedge clk) begin
    tex_in_valid <= 1'($urandom);
    tex_in_data <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  // the blender stalls now and then
  int beats = 0;

  always @(negedge clk) begin
    if (checking && cov_valid === 1'b1 && cov_ready) begin
      beats++;
    end
    cov_ready <= ($urandom_range(0, 3) != 0);
  end

  function automatic logic [63:0] random_span();
    logic [5:0] first_x;
    logic [5:0] last_x;
    logic [63:0] word;
    first_x = 6'($urandom);
    last_x = ($urandom_range(0, 19) == 0) ? 6'($urandom) : 6'($urandom_range(first_x, 63));
    word = '0;
    word[63] = ($urandom_range(0, 2) == 0);
    word[62] = 1'($urandom);
    word[61:56] = 6'($urandom_range(0, 3));
    word[55:50] = first_x;
    word[49:44] = last_x;
    word[43:39] = 5'($urandom);
    word[38] = 1'($urandom);
    word[37:30] = 8'($urandom);
    word[29:22] = 8'($urandom);
    if ($urandom_range(0, 29) == 0) begin
      word[21:0] = 22'($urandom);
    end
    return word;
  endfunction

  // single AHB transfers: reads over the register map, writes to SCRATCH and CONTROL
  int transfers = 0;

  task automatic bus_transfers();
    logic [31:0] write_data;
    bit          write;
    while (transfers < BUS_TRANSFERS) begin
      @(negedge hclk);
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_write = 1'b0;
      if ($urandom_range(0, 2) != 0) begin
        write = ($urandom_range(0, 4) == 0);
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_write = write;
        ahb_addr = write ? (($urandom_range(0, 1) == 0) ? 12'h008 : 12'h00C) : 12'(4 * $urandom_range(0, 20));
        write_data = $urandom;
        @(negedge hclk);
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_write = 1'b0;
        ahb_wdata = write_data;
        transfers++;
      end
    end
  endtask

  int seed = 1;
  int sent = 0;
  int wait_cycles = 0;
  bit taken = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets from an unknown state, the AHB reset released after an hclk edge, the core reset at its
    // minimum length
    #0.5;
    if (!$isunknown(span_ready) || !$isunknown(cov_valid) || !$isunknown(tex_out_valid)) begin
      $display("X CHECK FAIL the run did not start from an unknown state");
      $error("known start");
      known_start = 1'b1;
    end
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    #(1.0 + RESET_NS - $realtime);
    rst_n = 1'b1;
    #0;
    check_core_outputs();
    check_bus_outputs();
    checking = 1'b1;

    fork
      bus_transfers();
      begin
        while (span_ready !== 1'b1 && wait_cycles < READY_CYCLES_MAX) begin
          @(negedge clk);
          wait_cycles++;
        end
        if (span_ready !== 1'b1) begin
          $display("X CHECK FAIL span_ready not raised within %0d cycles of the reset", READY_CYCLES_MAX);
          $error("no span_ready");
        end
        $display("X CHECK span_ready rose %0d cycles after the reset", wait_cycles);

        // spans with random gaps
        wait_cycles = 0;
        while (sent < SPANS && wait_cycles < 40 * SPANS) begin
          @(negedge clk);
          wait_cycles++;
          if (taken) begin
            sent++;
            span_valid = 1'b0;
          end
          if (!span_valid && sent < SPANS && $urandom_range(0, 2) != 0) begin
            span_data = random_span();
            span_valid = 1'b1;
          end
          taken = span_valid && span_ready === 1'b1;
        end
        span_valid = 1'b0;
      end
    join
    repeat (200) @(negedge clk);

    $display("X CHECK %0d spans sent, %0d beats, %0d bus transfers, %0d clk and %0d hclk edges checked, %0d unknown",
             sent, beats, transfers, core_edges, bus_edges, unknown_count);
    if (unknown_count == 0 && sent == SPANS && beats > 0 && !known_start) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
