module wcb_tb;

  import wcb_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5743_4201;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h00C;
  localparam int COUNTERS = 11;
  localparam int READY_EARLIEST = 258;
  localparam int READY_LATEST = 270;
  localparam real SNAPSHOT_NS = 400.0;
  localparam int CLEAR_HCLK_CYCLES = 60;
  localparam real RESET_MINIMUM_NS = 60.0;

  // power-up style, chosen before time zero because a reset held low from then on must never fall
  function automatic string power_style();
    string style;
    string name;
    int    number;
    if ($value$plusargs("power_up=%s", style)) begin
      return style;
    end
    name = "directed";
    number = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", number));
    if (name == "resets") begin
      return (number % 2 == 1) ? "low" : "scan";
    end
    return "falling";
  endfunction

  string power_up = power_style();

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = (power_up == "falling");
  logic hresetn = (power_up == "falling");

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
  logic [1:0]    ahb_trans = 2'b00;
  logic          ahb_write = 1'b0;
  logic [2:0]    ahb_size = 3'b010;
  logic [2:0]    ahb_burst = 3'b000;
  logic [3:0]    ahb_prot = 4'b0011;
  logic [31:0]   ahb_wdata = '0;
  logic          ahb_ready = 1'b1;
  logic          ahb_readyout;
  logic          ahb_resp;
  logic [31:0]   ahb_rdata;
  logic          scan_en = 1'b0;
  logic          scan_mode = (power_up == "scan");
  logic [5:0]    scan_in = '0;
  logic [5:0]    scan_out;

  wcb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .cov_valid(cov_valid),
    .cov_ready(cov_ready),
    .cov_data(cov_data),
    .tex_in_valid(tex_in_valid),
    .tex_in_data(tex_in_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_data(tex_out_data),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string       test_name = "directed";
  int          seed = 1;
  real         clk_period = 8.0;
  real         hclk_period = 20.0;
  real         hclk_phase = 0.0;
  real         watchdog_ns = 400000.0;
  longint unsigned random_state = 64'h0;

  // traffic knobs
  int span_gap_percent = 0;
  int cov_ready_percent = 100;
  int cov_stall_left = 0;
  int tex_valid_percent = 50;
  int ahb_foreign_percent = 0;

  // scoreboard state
  span_model   model;
  logic [63:0] span_queue [$];
  longint      clk_edges = 0;
  longint      beats_taken = 0;
  longint      first_accept_edge = -1;
  longint      last_accept_edge = -1;
  longint      last_beat_edge = -1;
  bit          beat_marked = 1'b0;
  longint      marked_beat_edge = -1;
  longint      released_edges = 0;
  bit          ready_seen = 1'b0;
  real         ready_time = 0.0;
  real         history_time [256];
  longint      history_accepted [256];
  longint      history_beats [256];
  bit          cov_hold_check = 1'b0;
  logic [255:0] cov_held_data = '0;
  bit          failed = 1'b0;
  bit          trace = 1'b0;
  bit          powered = 1'b0;

  // texture history
  logic [144:0] tex_history [4];
  longint       tex_edges = 0;
  longint       tex_in_edge = -1;
  longint       tex_out_edge = -1;
  bit           tex_pulse = 1'b0;

  // register expectations
  logic [31:0] scratch_expected = '0;
  longint      reference_low [COUNTERS];
  longint      reference_high [COUNTERS];
  bit          clear_pending = 1'b0;
  bit          clear_quiet = 1'b0;
  bit          counters_unknown = 1'b0;
  bit          core_quiet_zone = 1'b1;
  bit          bus_checked = 1'b0;
  bit          read_phase = 1'b0;
  real         clear_write_time = 0.0;
  real         settled_time = -1.0;
  bit          ahb_busy = 1'b0;
  bit          background_run = 1'b0;
  bit          background_done = 1'b1;

  // bus transfer list
  bit          op_write [32];
  logic [11:0] op_address [32];
  logic [31:0] op_wdata [32];
  logic [31:0] op_rdata [32];
  real         op_time [32];

  // random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_bit();
    logic [31:0] value;
    value = random32();
    return value[0];
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [7:0] random_mask();
    int pick;
    pick = random_range(0, 99);
    if (pick < 40) begin
      return 8'hFF;
    end
    if (pick < 48) begin
      return 8'h00;
    end
    return 8'(random32());
  endfunction

  function automatic logic [7:0] partial_mask();
    logic [7:0] mask;
    mask = 8'(random32());
    while (mask == 8'h00 || mask == 8'hFF) begin
      mask = 8'(random32());
    end
    return mask;
  endfunction

  // failure report
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, time %0t)", message, test_name, seed, $time);
      $error("%s", message);
      $finish;
    end
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    #1;
    #(clk_period / 2.0);
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.5);
    #(hclk_phase);
    forever begin
      hclk = ~hclk;
      #(hclk_period / 2.0);
    end
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired (rst_n %b, hresetn %b, span_ready %b, %0d spans waiting, %0d beats due, bus busy %b)",
                   rst_n, hresetn, span_ready, span_queue.size(), model.beats.size(), ahb_busy));
  end

  // counter bookkeeping
  function automatic longint cumulative(input int counter);
    case (counter)
      0: return model.accepted;
      1: return model.dropped;
      2: return beats_taken;
      3, 4, 5, 6: return model.clamped[counter - 3];
      default: return model.refused[counter - 7];
    endcase
  endfunction

  function automatic logic [11:0] counter_address(input int counter);
    case (counter)
      0: return 12'h010;
      1: return 12'h014;
      2: return 12'h018;
      3, 4, 5, 6: return 12'(12'h020 + 4 * (counter - 3));
      default: return 12'(12'h030 + 4 * (counter - 7));
    endcase
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      0: return "SPANS_ACCEPTED";
      1: return "SPANS_DROPPED";
      2: return "BEATS_SENT";
      3, 4, 5, 6: return $sformatf("CLAMP_COUNT[%0d]", counter - 3);
      default: return $sformatf("DRY_COUNT[%0d]", counter - 7);
    endcase
  endfunction

  function automatic longint counter_value(input int counter, input longint count);
    if (count < 0) begin
      count = 0;
    end
    if (counter == 0 || counter == 2) begin
      return count % 64'h1_0000_0000;
    end
    return (count > 65535) ? 65535 : count;
  endfunction

  function automatic void set_references(input int counter, input bit low, input bit high);
    if (low) begin
      reference_low[counter] = cumulative(counter);
    end
    if (high) begin
      reference_high[counter] = cumulative(counter);
    end
  endfunction

  // clk side monitor and drivers
  always @(posedge clk) begin
    clk_edges++;

    // span port
    if (rst_n) begin
      released_edges++;
    end else begin
      released_edges = 0;
    end
    // a reset low from time zero clears the port registers at the first edge
    if (clk_edges > 1 && !rst_n && span_ready) begin
      fail("span_ready high during rst_n");
    end
    if (powered && span_ready && released_edges < READY_EARLIEST) begin
      fail($sformatf("span_ready high %0d cycles after rst_n, before the index maps can be cleared", released_edges));
    end
    if (powered && span_ready && !ready_seen) begin
      ready_seen = 1'b1;
      ready_time = $realtime;
    end
    if (powered && span_ready) begin
      core_quiet_zone = 1'b0;
    end
    history_time[clk_edges % 256] = $realtime;
    history_accepted[clk_edges % 256] = model.accepted;
    history_beats[clk_edges % 256] = beats_taken;
    if (span_valid && span_ready) begin
      if (trace) begin
        $display("trace span %0d %h edge %0d", model.accepted + 1, span_data, clk_edges);
      end
      model.apply(span_data);
      last_accept_edge = clk_edges;
      if (first_accept_edge < 0) begin
        first_accept_edge = clk_edges;
      end
    end
    if (!span_valid || span_ready) begin
      if (span_queue.size() > 0 && !chance(span_gap_percent)) begin
        span_valid <= 1'b1;
        span_data <= span_queue.pop_front();
      end else begin
        span_valid <= 1'b0;
        span_data <= {random32(), random32()};
      end
    end

    // coverage port
    if (clk_edges > 1 && !rst_n && cov_valid) begin
      fail("cov_valid high during rst_n");
    end
    if (cov_hold_check && rst_n) begin
      if (!cov_valid) begin
        fail("cov_valid dropped before cov_ready");
      end else if (cov_data != cov_held_data) begin
        fail("cov_data changed while cov_valid was high and cov_ready low");
      end
    end
    if (powered && rst_n && cov_valid && cov_ready) begin
      if (trace) begin
        $display("trace beat %0d %h edge %0d", beats_taken, cov_data, clk_edges);
      end
      if (model.beats.size() == 0) begin
        fail($sformatf("unexpected coverage beat %h", cov_data));
      end else begin
        logic [255:0] expected;
        expected = model.beats.pop_front();
        if (cov_data != expected) begin
          fail($sformatf("coverage beat %0d: expected %h seen %h (differs in %h)", beats_taken, expected, cov_data,
                         expected ^ cov_data));
        end
      end
      beats_taken++;
      last_beat_edge = clk_edges;
      if (beat_marked) begin
        beat_marked = 1'b0;
        marked_beat_edge = clk_edges;
      end
    end
    cov_hold_check = powered && rst_n && cov_valid && !cov_ready;
    cov_held_data = cov_data;
    if (cov_stall_left > 0) begin
      cov_ready <= 1'b0;
      cov_stall_left--;
    end else begin
      cov_ready <= chance(cov_ready_percent);
    end

    // texture pass-through
    if (tex_edges >= 2) begin
      logic [144:0] sent;
      sent = tex_history[(tex_edges - 2) % 4];
      if (tex_out_valid != sent[144]) begin
        fail($sformatf("tex_out_valid %b, expected %b from two cycles earlier", tex_out_valid, sent[144]));
      end else if (tex_out_data != sent[143:0]) begin
        fail($sformatf("tex_out_data %h, expected %h", tex_out_data, sent[143:0]));
      end
    end
    if (tex_in_valid && tex_in_edge < 0) begin
      tex_in_edge = clk_edges;
    end
    if (tex_out_valid && tex_in_edge >= 0 && tex_out_edge < 0) begin
      tex_out_edge = clk_edges;
    end
    tex_history[tex_edges % 4] = {tex_in_valid, tex_in_data};
    tex_edges++;
    tex_in_valid <= tex_pulse || chance(tex_valid_percent);
    tex_pulse = 1'b0;
    tex_in_data <= {16'(random32()), random32(), random32(), random32(), random32()};
  end

  // hclk side monitor
  always @(negedge hclk) begin
    if (bus_checked && !read_phase && ahb_rdata != 0) begin
      fail($sformatf("ahb_rdata %h outside a read data phase", ahb_rdata));
    end
  end

  always @(posedge hclk) begin
    read_phase = hresetn && ahb_sel && ahb_trans[1] && ahb_ready && !ahb_write;
    if (bus_checked) begin
      if (ahb_readyout != 1'b1) begin
        fail("ahb_readyout low");
      end
      if (ahb_resp != 1'b0) begin
        fail("ahb_resp not OKAY");
      end
    end
    if (!hresetn) begin
      bus_checked = 1'b1;
    end
  end

  // bus transfers, driven 1 ns after a rising edge of hclk
  function automatic bit at_bus_step();
    real since;
    real cycles;
    since = $realtime - (0.5 + hclk_phase) - 1.0;
    cycles = $floor(since / hclk_period + 0.5);
    return since >= 0.0 && since - hclk_period * cycles < 0.001 && since - hclk_period * cycles > -0.001;
  endfunction

  task automatic bus_step();
    @(posedge hclk);
    #(1.0);
  endtask

  task automatic ahb_lock();
    if (!at_bus_step()) begin
      bus_step();
    end
    while (ahb_busy) begin
      bus_step();
    end
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  task automatic drive_address(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] address);
    ahb_sel = select;
    ahb_trans = trans;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = 3'b010;
    ahb_burst = chance(50) ? 3'b000 : 3'b001;
    ahb_prot = 4'(random32());
  endtask

  // one bus cycle, with read data taken in the middle of the data phase
  task automatic bus_cycle(input int data_op);
    @(negedge hclk);
    if (data_op >= 0 && !op_write[data_op]) begin
      op_rdata[data_op] = ahb_rdata;
    end
    bus_step();
  endtask

  task automatic ahb_run(input int count);
    int data_op;
    data_op = -1;
    for (int i = 0; i <= count; i++) begin
      if (i < count && chance(ahb_foreign_percent)) begin
        drive_address(1'b0, 2'b10, random_bit(), 12'(random32()));
        ahb_ready = 1'b1;
        ahb_wdata = (data_op >= 0 && op_write[data_op]) ? op_wdata[data_op] : random32();
        bus_cycle(data_op);
        data_op = -1;
        repeat (random_range(1, 3)) begin
          drive_address(1'b1, 2'b10, op_write[i], op_address[i]);
          ahb_ready = 1'b0;
          ahb_wdata = random32();
          bus_cycle(-1);
        end
      end
      if (i < count) begin
        drive_address(1'b1, 2'b10, op_write[i], op_address[i]);
        op_time[i] = $realtime + hclk_period - 1.0;
      end else begin
        drive_address(chance(50), 2'b00, random_bit(), ADDRESS_SCRATCH);
      end
      ahb_ready = 1'b1;
      ahb_wdata = (data_op >= 0 && op_write[data_op]) ? op_wdata[data_op] : random32();
      bus_cycle(data_op);
      data_op = (i < count) ? i : -1;
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    ahb_lock();
    op_write[0] = 1'b0;
    op_address[0] = address;
    ahb_run(1);
    data = op_rdata[0];
    ahb_unlock();
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    ahb_lock();
    op_write[0] = 1'b1;
    op_address[0] = address;
    op_wdata[0] = data;
    ahb_run(1);
    if (address == ADDRESS_SCRATCH) begin
      scratch_expected = data;
    end
    ahb_unlock();
  endtask

  // register read checks
  function automatic bit counters_checkable();
    return !counters_unknown && !clear_pending;
  endfunction

  function automatic longint counted_before(input int counter, input real moment);
    for (int back = 1; back < 250; back++) begin
      longint edge_index;
      edge_index = clk_edges - back;
      if (edge_index >= 0 && history_time[edge_index % 256] <= moment) begin
        return (counter == 0) ? history_accepted[edge_index % 256] : history_beats[edge_index % 256];
      end
    end
    return -1;
  endfunction

  task automatic check_read(input logic [11:0] address, input logic [31:0] data, input string where,
                            input real address_time = -1.0);
    int counter;
    counter = -1;
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_address(k) == address) begin
        counter = k;
      end
    end
    if (address == ADDRESS_ID) begin
      if (data != ID_VALUE) begin
        fail($sformatf("%s: ID read %h", where, data));
      end
    end else if (address == ADDRESS_STATUS) begin
      if (data[31:2] != 0 || (core_quiet_zone && data[0])) begin
        fail($sformatf("%s: STATUS read %h", where, data));
      end
    end else if (address == ADDRESS_CONTROL) begin
      if (data[31:1] != 0) begin
        fail($sformatf("%s: CONTROL read %h", where, data));
      end
    end else if (address == ADDRESS_SCRATCH) begin
      if (data != scratch_expected) begin
        fail($sformatf("%s: SCRATCH expected %h seen %h", where, scratch_expected, data));
      end
    end else if (counter >= 0) begin
      longint high;
      high = counter_value(counter, cumulative(counter) - reference_low[counter]);
      if ((counter != 0 && counter != 2 && data[31:16] != 0) || (core_quiet_zone && data != 0)) begin
        fail($sformatf("%s: %s read %h", where, counter_name(counter), data));
      end
      if (counters_checkable() && longint'(data) > high) begin
        fail($sformatf("%s: %s read %0d, more than the %0d counted so far", where, counter_name(counter), data, high));
      end
      if ((counter == 0 || counter == 2) && counters_checkable() && address_time > 0.0 && settled_time >= 0.0
          && address_time - SNAPSHOT_NS > settled_time) begin
        longint then;
        longint low;
        then = counted_before(counter, address_time - SNAPSHOT_NS);
        low = counter_value(counter, then - reference_high[counter]);
        if (then >= 0 && longint'(data) < low) begin
          fail($sformatf("%s: %s read %0d, but %0d were counted 400 ns before", where, counter_name(counter), data,
                         low));
        end
      end
    end else if (address >= 12'h040 && address <= 12'h04C) begin
      if (data[31:11] != 0 || (core_quiet_zone && data != 0)) begin
        fail($sformatf("%s: SPLIT_HELD read %h", where, data));
      end
    end else if (data != 0) begin
      fail($sformatf("%s: unmapped offset %h read %h", where, address, data));
    end
  endtask

  function automatic logic [11:0] random_address();
    int pick;
    pick = random_range(0, 9);
    if (pick < 7) begin
      return 12'(4 * random_range(0, 19));
    end
    if (pick < 9) begin
      return 12'(4 * random_range(20, 40));
    end
    return 12'(4 * random_range(0, 1023));
  endfunction

  // random register traffic, issued as one pipelined group
  task automatic ahb_random_group();
    int count;
    count = random_range(1, 6);
    ahb_lock();
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = random_range(0, 99);
      op_address[i] = random_address();
      op_write[i] = 1'b0;
      op_wdata[i] = random32();
      if (pick < 30) begin
        op_write[i] = 1'b1;
        op_address[i] = ADDRESS_SCRATCH;
      end else if (pick < 40) begin
        op_write[i] = 1'b1;
        while (op_address[i] == ADDRESS_SCRATCH || op_address[i] == ADDRESS_CONTROL) begin
          op_address[i] = random_address();
        end
      end else if (pick < 45) begin
        op_write[i] = 1'b1;
        op_address[i] = ADDRESS_CONTROL;
        op_wdata[i] = random32() & 32'hFFFF_FFFE;
      end
    end
    ahb_run(count);
    for (int i = 0; i < count; i++) begin
      if (op_write[i]) begin
        if (op_address[i] == ADDRESS_SCRATCH) begin
          scratch_expected = op_wdata[i];
        end
      end else begin
        logic [31:0] scratch_then;
        scratch_then = scratch_expected;
        for (int j = 0; j < i; j++) begin
          if (op_write[j] && op_address[j] == ADDRESS_SCRATCH) begin
            scratch_then = op_wdata[j];
          end
        end
        if (op_address[i] == ADDRESS_SCRATCH) begin
          if (op_rdata[i] != scratch_then) begin
            fail($sformatf("SCRATCH expected %h seen %h", scratch_then, op_rdata[i]));
          end
        end else begin
          check_read(op_address[i], op_rdata[i], "register traffic", op_time[i]);
        end
      end
    end
    ahb_unlock();
  endtask

  task automatic background_start();
    background_run = 1'b1;
    background_done = 1'b0;
    fork
      begin
        while (background_run) begin
          repeat (random_range(1, 12)) @(posedge hclk);
          if (background_run) begin
            ahb_random_group();
          end
        end
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic background_stop();
    background_run = 1'b0;
    while (!background_done) begin
      @(posedge hclk);
    end
  endtask

  // exact register check once the core is idle
  task automatic check_registers(input string where);
    logic [31:0] data;
    longint      deadline;
    bit          matched;
    string       report;
    deadline = clk_edges + longint'((SNAPSHOT_NS + 24.0 * hclk_period) / clk_period);
    matched = 1'b0;
    while (!matched) begin
      matched = 1'b1;
      report = "";
      ahb_lock();
      op_write[0] = 1'b0;
      op_address[0] = ADDRESS_STATUS;
      for (int k = 0; k < COUNTERS; k++) begin
        op_write[1 + k] = 1'b0;
        op_address[1 + k] = counter_address(k);
      end
      for (int s = 0; s < 4; s++) begin
        op_write[12 + s] = 1'b0;
        op_address[12 + s] = 12'(12'h040 + 4 * s);
      end
      op_write[16] = 1'b0;
      op_address[16] = ADDRESS_ID;
      op_write[17] = 1'b0;
      op_address[17] = ADDRESS_SCRATCH;
      op_write[18] = 1'b0;
      op_address[18] = ADDRESS_CONTROL;
      op_write[19] = 1'b0;
      op_address[19] = 12'h01C;
      ahb_run(20);
      if (op_rdata[0] == 32'h3 && settled_time < 0.0) begin
        settled_time = op_time[0];
      end
      if (op_rdata[0] != 32'h3) begin
        matched = 1'b0;
        report = {report, $sformatf(" STATUS %h", op_rdata[0])};
      end
      for (int k = 0; k < COUNTERS; k++) begin
        longint low;
        longint high;
        low = counter_value(k, cumulative(k) - reference_high[k]);
        high = counter_value(k, cumulative(k) - reference_low[k]);
        if (longint'(op_rdata[1 + k]) < low || longint'(op_rdata[1 + k]) > high) begin
          matched = 1'b0;
          report = {report, $sformatf(" %s expected %0d..%0d seen %0d", counter_name(k), low, high, op_rdata[1 + k])};
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (op_rdata[12 + s] != 32'(model.held[s])) begin
          matched = 1'b0;
          report = {report, $sformatf(" SPLIT_HELD[%0d] expected %0d seen %0d", s, model.held[s], op_rdata[12 + s])};
        end
      end
      if (op_rdata[16] != ID_VALUE || op_rdata[17] != scratch_expected || op_rdata[18] != 0 || op_rdata[19] != 0) begin
        matched = 1'b0;
        report = {report, $sformatf(" ID %h SCRATCH %h (expected %h) CONTROL %h unmapped %h", op_rdata[16], op_rdata[17],
                                    scratch_expected, op_rdata[18], op_rdata[19])};
      end
      ahb_unlock();
      if (!matched && clk_edges > deadline) begin
        fail($sformatf("%s: registers after the core went idle:%s", where, report));
      end
      if (!matched) begin
        repeat (8) @(posedge hclk);
      end
    end
  endtask

  // clear_counters request
  task automatic clear_request(input bit quiet);
    clear_quiet = quiet;
    for (int k = 0; k < COUNTERS; k++) begin
      if (quiet || k == 0 || k == 2) begin
        set_references(k, 1'b1, 1'b0);
      end
    end
    clear_pending = 1'b1;
    bus_write(ADDRESS_CONTROL, 32'h1);
    clear_write_time = $realtime;
  endtask

  task automatic clear_wait(input string where);
    logic [31:0] data;
    real         start;
    data = 32'h1;
    while (data[0]) begin
      bus_read(ADDRESS_CONTROL, data);
      check_read(ADDRESS_CONTROL, data, where);
      start = (ready_seen && ready_time > clear_write_time) ? ready_time : clear_write_time;
      if (data[0] && ready_seen && $realtime > start + hclk_period * real'(CLEAR_HCLK_CYCLES + 4)) begin
        fail($sformatf("%s: CONTROL.clear_counters still 1 after %0d hclk cycles", where, CLEAR_HCLK_CYCLES));
      end
    end
    for (int k = 0; k < COUNTERS; k++) begin
      set_references(k, clear_quiet, 1'b1);
    end
    clear_pending = 1'b0;
  endtask

  task automatic clear_counters(input string where);
    logic [31:0] data;
    clear_request(1'b1);
    bus_read(ADDRESS_CONTROL, data);
    if (data != 32'h1) begin
      fail($sformatf("%s: CONTROL read %h in the cycle after the clear request", where, data));
    end
    clear_wait(where);
  endtask

  // traffic helpers
  task automatic send(input logic [63:0] word);
    span_queue.push_back(word);
  endtask

  task automatic wait_sent();
    longint deadline;
    deadline = clk_edges + 40000;
    while (span_queue.size() > 0 || span_valid) begin
      @(posedge clk);
      if (clk_edges > deadline) begin
        fail($sformatf("spans not taken (%0d waiting, span_ready %b)", span_queue.size(), span_ready));
      end
    end
  endtask

  task automatic wait_queue_below(input int level);
    longint deadline;
    deadline = clk_edges + 40000;
    while (span_queue.size() > level) begin
      @(posedge clk);
      if (clk_edges > deadline) begin
        fail($sformatf("spans not taken (%0d waiting, span_ready %b)", span_queue.size(), span_ready));
      end
    end
  endtask

  task automatic wait_beats();
    longint deadline;
    deadline = clk_edges + 40000;
    while (model.beats.size() > 0) begin
      @(posedge clk);
      if (clk_edges > deadline) begin
        fail($sformatf("%0d coverage beats missing", model.beats.size()));
      end
    end
  endtask

  // a cover span behind all work proves every slice idle
  task automatic drain();
    send(cover_span(1'b1, 63, 24, 39, 1'b0, 8'hFF, 8'hFF));
    wait_sent();
    wait_beats();
    repeat (8) @(posedge clk);
  endtask

  task automatic sweep(input bit every_row);
    for (int row = 0; row < ROWS; row++) begin
      if (every_row || model.touched[row]) begin
        send(cover_span(row[6], row % 64, 0, 63, random_bit(), 8'hFF, 8'hFF));
        model.touched[row] = 1'b0;
      end
    end
  endtask

  // resets
  task automatic settle_after_edge();
    // move off the clk edge so that no sample races the asynchronous reset
    @(posedge clk);
    #(clk_period * 0.125 + clk_period * 0.25 * real'(random_range(0, 100)) / 100.0);
  endtask

  task automatic core_reset_begin();
    rst_n = 1'b0;
    if (trace) begin
      $display("trace core reset edge %0d", clk_edges);
    end
    settled_time = -1.0;
    model.clear_state();
    cov_hold_check = 1'b0;
    ready_seen = 1'b0;
    for (int k = 0; k < COUNTERS; k++) begin
      set_references(k, 1'b1, 1'b1);
    end
    if (clear_pending) begin
      clear_quiet = 1'b0;
    end
    fork
      begin
        #(hclk_period * 3.0 - 0.5);
        if (!rst_n) begin
          core_quiet_zone = 1'b1;
        end
      end
    join_none
  endtask

  task automatic core_reset(input real length_ns);
    settle_after_edge();
    core_reset_begin();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset_begin();
    ahb_lock();
    hresetn = 1'b0;
    settled_time = -1.0;
    drive_address(1'b1, 2'b10, 1'b1, ADDRESS_SCRATCH);
    ahb_wdata = random32();
    scratch_expected = '0;
    if (clear_pending) begin
      counters_unknown = 1'b1;
      clear_pending = 1'b0;
    end
  endtask

  task automatic bus_reset_end();
    hresetn = 1'b1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_unlock();
  endtask

  // one hclk cycle of hresetn, then a write and read in the first cycles after it
  task automatic bus_reset(input int cycles, input bit access_after);
    logic [31:0] value;
    bus_reset_begin();
    repeat (cycles) bus_step();
    bus_reset_end();
    if (access_after) begin
      int pick;
      value = random32();
      pick = rst_n ? random_range(0, 2) : random_range(0, 1);
      ahb_lock();
      if (pick == 2) begin
        // a clear written in the first cycle is carried out
        for (int k = 0; k < COUNTERS; k++) begin
          set_references(k, k == 0 || k == 2, 1'b0);
        end
        clear_quiet = 1'b0;
        clear_pending = 1'b1;
        counters_unknown = 1'b0;
        op_write[0] = 1'b1;
        op_address[0] = ADDRESS_CONTROL;
        op_wdata[0] = 32'h1;
        op_write[1] = 1'b0;
        op_address[1] = ADDRESS_CONTROL;
        op_write[2] = 1'b0;
        op_address[2] = ADDRESS_SCRATCH;
        ahb_run(3);
        clear_write_time = op_time[0];
        if (op_rdata[1] != 32'h1 || op_rdata[2] != 0) begin
          fail($sformatf("first transfers after hresetn: CONTROL %h after a clear request, SCRATCH %h", op_rdata[1],
                         op_rdata[2]));
        end
        ahb_unlock();
        clear_wait("clear in the first cycle after hresetn");
        ahb_lock();
      end else if (pick == 1) begin
        op_write[0] = 1'b1;
        op_address[0] = ADDRESS_SCRATCH;
        op_wdata[0] = value;
        op_write[1] = 1'b0;
        op_address[1] = ADDRESS_SCRATCH;
        op_write[2] = 1'b0;
        op_address[2] = ADDRESS_CONTROL;
        ahb_run(3);
        if (op_rdata[1] != value || op_rdata[2] != 0) begin
          fail($sformatf("first transfers after hresetn: SCRATCH %h (wrote %h), CONTROL %h", op_rdata[1], value,
                         op_rdata[2]));
        end
        scratch_expected = value;
      end else begin
        op_write[0] = 1'b0;
        op_address[0] = ADDRESS_SCRATCH;
        op_write[1] = 1'b1;
        op_address[1] = ADDRESS_SCRATCH;
        op_wdata[1] = value;
        op_write[2] = 1'b0;
        op_address[2] = ADDRESS_ID;
        op_write[3] = 1'b0;
        op_address[3] = ADDRESS_SCRATCH;
        ahb_run(4);
        if (op_rdata[0] != 0 || op_rdata[2] != ID_VALUE || op_rdata[3] != value) begin
          fail($sformatf("first transfers after hresetn: SCRATCH %h then %h (wrote %h), ID %h", op_rdata[0],
                         op_rdata[3], value, op_rdata[2]));
        end
        scratch_expected = value;
      end
      ahb_unlock();
    end
  endtask

  task automatic wait_core_ready(input string where);
    logic [31:0] data;
    longint      deadline;
    while (!span_ready) begin
      @(posedge clk);
      if (released_edges > READY_LATEST) begin
        fail($sformatf("%s: span_ready still low %0d cycles after rst_n", where, released_edges));
      end
    end
    deadline = clk_edges + 400;
    data = '0;
    while (data != 32'h3) begin
      bus_read(ADDRESS_STATUS, data);
      if (data == 32'h3 && settled_time < 0.0) begin
        settled_time = op_time[0];
      end
      if (data[31:2] != 0) begin
        fail($sformatf("%s: STATUS read %h", where, data));
      end
      if (data != 32'h3 && clk_edges > deadline) begin
        fail($sformatf("%s: STATUS read %h long after span_ready rose", where, data));
      end
    end
  endtask

  task automatic power_on();
    if (power_up == "falling") begin
      // Assert the resets only after a few clock edges, so that every reset net, the released core reset included,
      // has a falling edge.
      repeat (3) @(posedge clk);
      #(1.0);
      rst_n = 1'b0;
      hresetn = 1'b0;
    end else begin
      // Both resets are low from time zero and never fall, so a flop behind a clock gate is cleared only where the
      // gate is open during reset. The scan style also takes the core reset straight from the pin at first, so
      // that the reset synchronizers cannot make a falling edge either.
      repeat (3) @(posedge clk);
      #(1.0);
      scan_mode = 1'b0;
    end
    powered = 1'b1;
    core_quiet_zone = 1'b1;
    for (int k = 0; k < COUNTERS; k++) begin
      reference_low[k] = 0;
      reference_high[k] = 0;
    end
    repeat (4) bus_step();
    hresetn = 1'b1;
    settle_after_edge();
    rst_n = 1'b1;
    wait_core_ready("power-on");
    if (power_up != "falling") begin
      // the first ops after power-up go to the highest and lowest group addresses, which a register left at its
      // start value would match
      send(cover_span(1'b1, 63, 32, 63, 1'b0, 8'hFF, 8'hFF));
      send(cover_span(1'b0, 0, 0, 31, 1'b1, 8'hFF, 8'hFF));
      wait_sent();
      wait_beats();
    end
  endtask

  // random traffic
  function automatic logic [63:0] random_span(input int hot_rows);
    bit         tile;
    int         y;
    int         first_x;
    int         last_x;
    int         style;
    logic [63:0] word;
    tile = random_bit();
    y = (hot_rows > 0 && chance(70)) ? random_range(0, hot_rows - 1) : random_range(0, 62);
    style = random_range(0, 99);
    if (style < 40) begin
      first_x = random_range(0, 63);
      last_x = first_x + random_range(0, 7 - first_x % 8);
    end else if (style < 70) begin
      first_x = random_range(0, 63);
      last_x = first_x + random_range(0, 20);
    end else if (style < 90) begin
      first_x = random_range(0, 31);
      last_x = random_range(first_x, 63);
    end else begin
      first_x = 0;
      last_x = 63;
    end
    if (last_x > 63) begin
      last_x = 63;
    end
    if (chance(30)) begin
      word = cover_span(tile, y, first_x, last_x, random_bit(), random_mask(), random_mask());
    end else begin
      word = stencil_span(tile, y, first_x, last_x, chance(8) ? 0 : random_range(-16, 15), random_mask(),
                          random_mask());
      word[38] = random_bit();
    end
    if (chance(3)) begin
      if (chance(50) && first_x != last_x) begin
        word[55:50] = 6'(last_x);
        word[49:44] = 6'(first_x);
      end else begin
        word[21:0] = 22'(1 << random_range(0, 21));
      end
    end
    return word;
  endfunction

  task automatic random_traffic(input int spans, input int hot_rows);
    int sent;
    sent = 0;
    while (sent < spans) begin
      send(random_span(hot_rows));
      sent++;
      if (span_queue.size() > 24) begin
        wait_queue_below(random_range(0, 12));
      end
      if (chance(1)) begin
        cov_stall_left = random_range(20, 300);
      end
    end
  endtask

  // a span that merges a pixel holding two values, or zero when none does
  function automatic logic [63:0] merge_span(input bit tile, input int y, input int x);
    int         index;
    logic [4:0] first_value;
    logic [4:0] other_value;
    logic [7:0] mask;
    bit         two_values;
    index = span_model::pixel_index(tile, y, x);
    if (!model.split[index]) begin
      return '0;
    end
    first_value = model.samples[index][4:0];
    other_value = first_value;
    two_values = 1'b1;
    mask = '0;
    for (int s = 0; s < 8; s++) begin
      logic [4:0] value;
      value = model.samples[index][5*s +: 5];
      if (value == first_value) begin
        mask[s] = 1'b1;
      end else if (other_value == first_value || value == other_value) begin
        other_value = value;
      end else begin
        two_values = 1'b0;
      end
    end
    if (!two_values) begin
      return '0;
    end
    return stencil_span(tile, y, x, x, int'(other_value - first_value), mask, mask);
  endfunction

  // directed cases
  task automatic directed_masks();
    // one-pixel spans take first AND last, two-pixel spans each their own
    send(stencil_span(1'b0, 5, 9, 9, 3, 8'hF3, 8'h3F));
    send(stencil_span(1'b0, 5, 14, 15, -2, 8'h0F, 8'hF0));
    send(stencil_span(1'b0, 5, 20, 27, 1, 8'h00, 8'hFF));
    send(stencil_span(1'b1, 5, 0, 63, 7, 8'h81, 8'h18));
    send(cover_span(1'b0, 5, 8, 16, 1'b0, 8'hFF, 8'hFF));
    send(cover_span(1'b0, 5, 20, 20, 1'b1, 8'h5A, 8'h3C));
    send(cover_span(1'b0, 5, 21, 27, 1'b1, 8'hF0, 8'h0F));
    send(cover_span(1'b1, 5, 0, 0, 1'b1, 8'h8F, 8'hF8));
    send(cover_span(1'b1, 5, 1, 62, 1'b0, 8'hE7, 8'h7E));
    send(cover_span(1'b1, 5, 63, 63, 1'b1, 8'hFF, 8'hFF));
    // clamp and modulo-32 base
    send(stencil_span(1'b0, 6, 0, 0, -16, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 6, 9, 9, 15, 8'hFF, 8'hFF));
    send(stencil_span(1'b0, 6, 9, 9, 1, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 6, 17, 17, 10, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 6, 17, 17, 10, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 6, 26, 26, 9, 8'h01, 8'h01));
    send(stencil_span(1'b0, 6, 26, 26, 9, 8'h03, 8'h03));
    send(stencil_span(1'b0, 6, 26, 26, -8, 8'h80, 8'h80));
    send(stencil_span(1'b0, 6, 40, 47, -16, 8'hAA, 8'h55));
    send(cover_span(1'b0, 6, 0, 31, 1'b0, 8'hFF, 8'hFF));
    send(stencil_span(1'b0, 6, 0, 0, -16, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 6, 9, 9, 15, 8'hFF, 8'hFF));
    send(stencil_span(1'b0, 6, 9, 9, 1, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 6, 17, 17, 10, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 6, 17, 17, 10, 8'h0F, 8'h0F));
    send(cover_span(1'b0, 6, 0, 31, 1'b1, 8'hFF, 8'hFF));
    send(cover_span(1'b0, 6, 32, 63, 1'b1, 8'hFF, 8'hFF));
    // split then merge, and cover with a partial mask on a split pixel
    send(stencil_span(1'b1, 7, 3, 3, 5, 8'h33, 8'h33));
    send(stencil_span(1'b1, 7, 3, 3, -5, 8'h33, 8'h33));
    send(stencil_span(1'b1, 7, 4, 5, 2, 8'h0F, 8'hF0));
    send(stencil_span(1'b1, 7, 4, 5, 2, 8'hF0, 8'h0F));
    send(stencil_span(1'b1, 7, 12, 12, 4, 8'h01, 8'h01));
    send(cover_span(1'b1, 7, 0, 12, 1'b0, 8'h3C, 8'h03));
    // malformed and empty spans
    send(stencil_span(1'b0, 8, 10, 9, 3, 8'hFF, 8'hFF));
    send(cover_span(1'b0, 8, 40, 2, 1'b0, 8'hFF, 8'hFF));
    send(stencil_span(1'b0, 8, 0, 7, 3, 8'hFF, 8'hFF) | 64'h1);
    send(cover_span(1'b0, 8, 0, 7, 1'b0, 8'hFF, 8'hFF) | 64'h20_0000);
    send(stencil_span(1'b0, 8, 0, 63, 0, 8'h0F, 8'hF0));
    send(cover_span(1'b0, 8, 0, 63, 1'b0, 8'hFF, 8'hFF));
    // stencil and cover of one group back to back, both tiles interleaved
    for (int i = 0; i < 12; i++) begin
      send(stencil_span(i[0], 9, 16, 23, random_range(-16, 15), partial_mask(), partial_mask()));
      send(stencil_span(i[0], 9, 18, 21, random_range(-16, 15), partial_mask(), 8'hFF));
      if (i % 3 == 2) begin
        send(cover_span(i[1], 9, 16, 23, random_bit(), random_mask(), random_mask()));
      end
    end
    drain();
    check_registers("mask and clamp cases");
  endtask

  // multi-pass op between two stencils of one group
  task automatic directed_history();
    for (int distance = 1; distance <= 6; distance++) begin
      for (int place = 1; place < distance; place++) begin
        int far_row;
        far_row = 10 + (distance * 7 + place) % 40;
        for (int x = 0; x < 8; x++) begin
          send(stencil_span(1'b0, far_row, x, x, random_range(1, 15), partial_mask(), 8'hFF));
        end
        drain();
        send(stencil_span(1'b0, 50, 0, 7, 3, 8'hFF, 8'hFF));
        for (int k = 1; k < distance; k++) begin
          if (k == place) begin
            if (distance % 2 == 0) begin
              send(cover_span(1'b0, far_row, 0, 7, 1'b0, 8'hFF, 8'hFF));
            end else begin
              send(stencil_span(1'b0, far_row, 0, 7, 2, 8'hFF, 8'hFF));
            end
          end else begin
            send(stencil_span(1'b1, 51 + k, 0, 7, 1, 8'hFF, 8'hFF));
          end
        end
        send(stencil_span(1'b0, 50, 0, 7, 5, 8'hFF, 8'hFF));
        send(cover_span(1'b0, 50, 0, 7, 1'b0, 8'hFF, 8'hFF));
        send(cover_span(1'b0, far_row, 0, 7, 1'b0, 8'hFF, 8'hFF));
        wait_sent();
      end
    end
    drain();
    for (int k = 1; k < 6; k++) begin
      send(cover_span(1'b1, 51 + k, 0, 7, 1'b1, 8'hFF, 8'hFF));
    end
    drain();
    check_registers("op history cases");
  endtask

  // two split pixels of one group must land in different banks, in every slice and with either lane made first
  task automatic directed_banks();
    int ops;
    ops = 48;
    for (int slice = 0; slice < 4; slice++) begin
      for (int order = 0; order < 2; order++) begin
        int     base_x;
        int     low_lane;
        int     high_lane;
        longint start;
        longint cycles;
        base_x = 8 * slice + 32 * order;
        low_lane = 1 + order;
        high_lane = 5;
        if (order == 0) begin
          send_settled(stencil_span(1'b1, 20, base_x + low_lane, base_x + low_lane, 1, 8'h0F, 8'h0F));
          send_settled(stencil_span(1'b1, 20, base_x + high_lane, base_x + high_lane, 1, 8'hF0, 8'hF0));
        end else begin
          send_settled(stencil_span(1'b1, 20, base_x + high_lane, base_x + high_lane, 1, 8'hF0, 8'hF0));
          send_settled(stencil_span(1'b1, 20, base_x + low_lane, base_x + low_lane, 1, 8'h0F, 8'h0F));
        end
        drain();
        repeat (4) @(posedge clk);
        start = clk_edges;
        for (int i = 0; i < ops; i++) begin
          send(stencil_span(1'b1, 20, base_x, base_x + 7, 1, 8'hFF, 8'hFF));
        end
        send(cover_span(1'b1, 20, base_x, base_x + 7, 1'b1, 8'hFF, 8'hFF));
        wait_sent();
        wait_beats();
        cycles = last_beat_edge - start;
        $display("bank case: %0d ops on a group of slice %0d with two split pixels took %0d cycles", ops, slice, cycles);
        if (cycles > ops + 24) begin
          fail($sformatf("%0d ops on a group of slice %0d with one split pixel per bank took %0d cycles", ops, slice,
                         cycles));
        end
      end
    end
    check_registers("bank case");
  endtask

  // three split pixels made one at a time in lanes 2, 5 and 3, so two of them share a bank
  logic [7:0] split_mask [8];

  task automatic split_three(input bit tile, input int y, input int base_x);
    int lanes [3];
    lanes = '{2, 5, 3};
    foreach (lanes[i]) begin
      split_mask[lanes[i]] = partial_mask();
      send_settled(stencil_span(tile, y, base_x + lanes[i], base_x + lanes[i], 1, split_mask[lanes[i]],
                                split_mask[lanes[i]]));
    end
  endtask

  // history across a two-pass op
  task automatic directed_two_pass_history();
    for (int slice = 0; slice < 4; slice++) begin
      int base_x;
      base_x = 8 * slice + 32 * (slice % 2);
      split_three(1'b0, 58, base_x);
      send(stencil_span(1'b0, 59, base_x, base_x + 7, 1, 8'hFF, 8'hFF));
      send(cover_span(1'b0, 58, base_x, base_x + 7, random_bit(), 8'hFF, 8'hFF));
      send(stencil_span(1'b0, 59, base_x, base_x + 7, 1, 8'hFF, 8'hFF));
      // even-odd tells +2 from a lost or repeated increment
      send(cover_span(1'b0, 59, base_x, base_x + 7, 1'b1, 8'hFF, 8'hFF));
      wait_sent();
    end
    drain();
    check_registers("history across a two-pass op");
  endtask

  // The bank of the third split follows the free counts, so the pair that shares a bank is lanes 2 and 3 or
  // lanes 3 and 5. Each case is run for both pairs, with either pixel of the pair as pixel a.
  function automatic int pair_lane(input int variant, input bit first);
    int low;
    int high;
    low = variant[0] ? 3 : 2;
    high = variant[0] ? 5 : 3;
    return (variant[1] == first) ? low : high;
  endfunction

  // reading a split made by an op still in P4
  task automatic directed_split_in_p4();
    for (int variant = 0; variant < 8; variant++) begin
      int         base_x;
      int         a;
      int         b;
      logic [7:0] mask_a;
      logic [7:0] mask_b;
      logic [7:0] mask_again;
      base_x = 8 * (variant % 4) + 32 * variant[2];
      a = pair_lane(variant, 1'b1);
      b = pair_lane(variant, 1'b0);
      split_three(1'b0, 60, base_x);
      // the complement merges pixel a in the first stencil
      mask_a = variant[2] ? ~split_mask[a] : partial_mask();
      mask_b = partial_mask();
      mask_again = partial_mask();
      if (a < b) begin
        send(stencil_span(1'b0, 60, base_x + a, base_x + b, 1, mask_a, mask_b));
      end else begin
        send(stencil_span(1'b0, 60, base_x + b, base_x + a, 1, mask_b, mask_a));
      end
      send(stencil_span(1'b0, 61, base_x, base_x + 7, 1, partial_mask(), partial_mask()));
      send(stencil_span(1'b0, 60, base_x + a, base_x + a, 1, mask_again, mask_again));
      send(cover_span(1'b0, 60, base_x, base_x + 7, 1'b1, 8'hFF, 8'hFF));
      send(cover_span(1'b0, 61, base_x, base_x + 7, 1'b1, 8'hFF, 8'hFF));
      wait_sent();
    end
    drain();
    check_registers("reading a split made by an op still in P4");
  endtask

  // a cover ahead freeing a pointer in the bank read next
  task automatic directed_cover_frees_ahead();
    for (int variant = 0; variant < 8; variant++) begin
      int         base_x;
      int         a;
      int         b;
      logic [7:0] mask_a;
      base_x = 8 * (variant % 4) + 32 * (1 - variant[2]);
      a = pair_lane(variant, 1'b1);
      b = pair_lane(variant, 1'b0);
      split_three(1'b0, 62, base_x);
      mask_a = partial_mask();
      send(cover_span(1'b0, 62, base_x + a, base_x + a, random_bit(), 8'hFF, 8'hFF));
      if (a < b) begin
        send(stencil_span(1'b0, 62, base_x + a, base_x + b, 1, mask_a, 8'hFF));
      end else begin
        send(stencil_span(1'b0, 62, base_x + b, base_x + a, 1, 8'hFF, mask_a));
      end
      send(cover_span(1'b0, 62, base_x, base_x + 7, 1'b1, 8'hFF, 8'hFF));
      wait_sent();
    end
    drain();
    check_registers("a cover ahead freeing a pointer");
  endtask

  // No base fits samples of about -14, 0 and +12, so the base is the signed minimum, here sample 4 alone.
  task automatic directed_signed_minimum();
    for (int round = 0; round < 4; round++) begin
      bit tile;
      tile = round[0];
      for (int x = 0; x < 64; x++) begin
        logic [7:0] high_mask;
        logic [7:0] middle_mask;
        int         zero_sample;
        int         high_sample;
        int         low;
        if (chance(50)) begin
          // the lowest of the other samples comes after sample 4, every sample before it is high
          zero_sample = random_range(5, 7);
          high_mask = (8'h0F | (8'hE0 & ~(8'hFF << zero_sample)) | (8'(random32()) & (8'hFE << zero_sample)));
          middle_mask = 8'h00;
        end else begin
          zero_sample = random_range(0, 6);
          zero_sample = zero_sample + (zero_sample >= 4 ? 1 : 0);
          high_sample = random_range(0, 6);
          high_sample = high_sample + (high_sample >= 4 ? 1 : 0);
          if (high_sample == zero_sample) begin
            high_sample = (zero_sample == 7) ? 0 : (zero_sample == 3 ? 5 : zero_sample + 1);
          end
          high_mask = (8'(random32()) | (8'h01 << high_sample)) & ~(8'h01 << zero_sample) & 8'hEF;
          middle_mask = (round < 2) ? 8'h00 : 8'(random32()) & ~high_mask & ~(8'h01 << zero_sample) & 8'hEF;
        end
        low = random_range(-16, -12);
        send(stencil_span(tile, 30, x, x, low, 8'h10 | middle_mask, 8'h10 | middle_mask));
        if (middle_mask != 0) begin
          // other negative samples above the minimum
          send(stencil_span(tile, 30, x, x, random_range(3, 8), middle_mask, middle_mask));
        end
        send(stencil_span(tile, 30, x, x, random_range(8, 15), high_mask, high_mask));
      end
      send(cover_span(tile, 30, 0, 63, round[1], 8'hFF, 8'hFF));
      wait_sent();
    end
    drain();
    check_registers("signed minimum as base");
  endtask

  // every sample cleared or set alone in the one pixel and in the last pixel of a span, in every slice and lane
  task automatic directed_edge_masks();
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int x = 0; x < 64; x++) begin
          logic [7:0] mask;
          int         increment;
          mask = chance(60) ? ~(8'h01 << bit_index) : 8'h01 << bit_index;
          increment = random_range(1, 15) * (random_bit() ? 1 : -1);
          if (kind == 0 || x == 0) begin
            if (x % 2 == 0) begin
              send(stencil_span(1'(kind), 34 + bit_index, x, x, increment, mask, 8'hFF));
            end else begin
              send(stencil_span(1'(kind), 34 + bit_index, x, x, increment, 8'hFF, mask));
            end
          end else begin
            send(stencil_span(1'(kind), 34 + bit_index, random_range(x > 6 ? x - 6 : 0, x - 1), x, increment, 8'hFF,
                              mask));
          end
        end
        send(cover_span(1'(kind), 34 + bit_index, 0, 63, random_bit(), 8'hFF, 8'hFF));
        if (span_queue.size() > 32) begin
          wait_queue_below(8);
        end
      end
    end
    drain();
    check_registers("edge masks in every lane");
  endtask

  // A lane that an op leaves out keeps its older history entry, so a later op of the group must not take the lane's
  // value from the newer entry, which holds another group's data for it.
  task automatic directed_partial_history();
    for (int slice = 0; slice < 4; slice++) begin
      for (int fill = 0; fill < 6; fill++) begin
        for (int variant = 0; variant < 2; variant++) begin
          int         base_x;
          int         lane;
          logic [7:0] mask;
          base_x = 8 * slice + 32 * variant;
          lane = (variant == 0) ? 4 : random_range(0, 7);
          mask = partial_mask();
          send_settled(stencil_span(1'b0, 36, base_x + lane, base_x + lane, random_range(1, 15), mask, mask));
          send(stencil_span(1'b0, 37, base_x + lane, base_x + lane, random_range(1, 15), 8'hFF, 8'hFF));
          if (lane > 0) begin
            send(stencil_span(1'b0, 36, base_x, base_x + lane - 1, random_range(1, 15), 8'hFF, 8'hFF));
          end else begin
            send(stencil_span(1'b0, 36, base_x + 1, base_x + 7, random_range(1, 15), 8'hFF, 8'hFF));
          end
          for (int k = 0; k < fill; k++) begin
            send(stencil_span(1'b1, 36 + k, base_x, base_x + 7, random_range(1, 15), 8'hFF, 8'hFF));
          end
          mask = random_bit() ? 8'hFF : partial_mask();
          send(stencil_span(1'b0, 36, base_x + lane, base_x + lane, random_range(1, 15), mask, mask));
          send(cover_span(1'b0, 36, base_x, base_x + 7, 1'b1, 8'hFF, 8'hFF));
          send(cover_span(1'b0, 37, base_x, base_x + 7, 1'b1, 8'hFF, 8'hFF));
          wait_sent();
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      send(cover_span(1'b1, 36 + k, 0, 63, 1'b1, 8'hFF, 8'hFF));
    end
    drain();
    check_registers("lanes left out of a history entry");
  endtask

  // A cover of a group whose lanes 0 to L are split takes two or more passes, and lane L goes in the last. An
  // older stencil of the group that leaves lane L out stands at each distance ahead of the cover, with ops of other
  // groups between, so a later pass must take lane L from the cover's own index view and never from that entry.
  task automatic directed_later_pass_history();
    for (int last_lane = 2; last_lane < 8; last_lane++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        for (int lane = 0; lane <= last_lane; lane++) begin
          for (int slice = 0; slice < 4; slice++) begin
            logic [7:0] mask;
            mask = partial_mask();
            send(stencil_span(1'b1, 24, 8 * slice + lane, 8 * slice + lane, random_range(1, 15), mask, mask));
          end
          wait_sent();
          repeat (16) @(posedge clk);
        end
        send(stencil_span(1'b1, 25, 0, 31, random_range(1, 15), 8'hFF, 8'hFF));
        for (int slice = 0; slice < 4; slice++) begin
          send(stencil_span(1'b1, 24, 8 * slice, 8 * slice + last_lane - 1, random_range(1, 15), 8'hFF, 8'hFF));
        end
        for (int k = 1; k < distance; k++) begin
          send(stencil_span(1'b1, 26 + k % 4, 0, 31, random_range(1, 15), 8'hFF, 8'hFF));
        end
        send(cover_span(1'b1, 24, 0, 31, random_bit(), 8'hFF, 8'hFF));
        wait_sent();
        repeat (20) @(posedge clk);
      end
    end
    drain();
    check_registers("history of a later pass");
  endtask

  // Partial masks on two neighbouring split pixels, one in each bank, must cost no cycle over full masks, whichever
  // bank holds the lower lane. Pixels are split in pairs, so neighbours sit in different banks, and odd groups pair
  // the lanes the other way round. One or two pixels of a bank are merged again, so that the banks' split counts
  // differ by -2 to +2.
  task automatic directed_one_pass_per_bank();
    logic [7:0] merged [9];
    merged = '{8'h00, 8'h01, 8'h02, 8'h05, 8'h0A, 8'h80, 8'h40, 8'hA0, 8'h50};
    for (int group = 0; group < 18; group++) begin
      for (int step = 0; step < 8; step++) begin
        int lane;
        lane = (group % 2 == 0) ? step : step ^ 1;
        for (int slice = 0; slice < 4; slice++) begin
          send(stencil_span(1'b1, 42 + group, 8 * slice + lane, 8 * slice + lane, 5, 8'h0F, 8'h0F));
        end
        wait_sent();
        repeat (16) @(posedge clk);
      end
    end
    for (int group = 0; group < 18; group++) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (merged[group / 2][lane]) begin
            send(stencil_span(1'b1, 42 + group, 8 * slice + lane, 8 * slice + lane, -5, 8'h0F, 8'h0F));
          end
        end
      end
    end
    drain();
    for (int slice = 0; slice < 4; slice++) begin
      longint cycles [2];
      int     ops;
      for (int partial = 0; partial < 2; partial++) begin
        longint start;
        logic [7:0] low_mask;
        logic [7:0] high_mask;
        low_mask = partial ? 8'h01 : 8'hFF;
        high_mask = partial ? 8'h80 : 8'hFF;
        ops = 0;
        repeat (4) @(posedge clk);
        start = clk_edges;
        for (int round = 0; round < 2; round++) begin
          for (int lane = 0; lane < 7; lane++) begin
            for (int group = 0; group < 18; group++) begin
              if (!merged[group / 2][lane] && !merged[group / 2][lane + 1]) begin
                send(stencil_span(1'b1, 42 + group, 8 * slice + lane, 8 * slice + lane + 1, (round == 0) ? 1 : -1,
                                  low_mask, high_mask));
                ops++;
              end
            end
          end
        end
        send(cover_span(1'b1, 60, 8 * slice, 8 * slice + 7, 1'b0, 8'hFF, 8'hFF));
        wait_sent();
        wait_beats();
        cycles[partial] = last_beat_edge - start;
      end
      $display("one pass per bank: %0d ops on slice %0d took %0d cycles with full masks and %0d with partial masks",
               ops, slice, cycles[0], cycles[1]);
      if (cycles[1] > cycles[0]) begin
        fail($sformatf("%0d ops with one slot lane in each bank on slice %0d took %0d cycles, %0d with full masks", ops,
                       slice, cycles[1], cycles[0]));
      end
    end
    for (int group = 0; group < 18; group++) begin
      send(cover_span(1'b1, 42 + group, 0, 31, 1'b1, 8'hFF, 8'hFF));
    end
    drain();
    check_registers("one pass per bank");
  endtask

  // Lanes 0 and 7 of a group of slice 0 are split 16 apart and clamped to 14, and every +2 on samples 0 to 3 then
  // spreads them by 16 again. 32,800 such ops take the clamp counter to its limit, and a clear restarts it.
  task automatic directed_clamp_saturation();
    longint clamped_before;
    clamped_before = model.clamped[0];
    send(stencil_span(1'b0, 3, 0, 7, -16, 8'h0F, 8'h0F));
    send(stencil_span(1'b0, 3, 0, 7, -2, 8'h0F, 8'h0F));
    for (int op = 0; op < 32800; op++) begin
      send(stencil_span(1'b0, 3, 0, 7, 2, 8'h0F, 8'h0F));
      if (span_queue.size() > 64) begin
        wait_queue_below(32);
      end
    end
    drain();
    if (model.clamped[0] - clamped_before < 65535) begin
      fail($sformatf("saturation case clamped only %0d pixels", model.clamped[0] - clamped_before));
    end
    check_registers("clamp counter at its limit");
    clear_counters("clamp counter at its limit");
    send(stencil_span(1'b0, 3, 0, 0, 2, 8'h0F, 8'h0F));
    drain();
    check_registers("clamp counter after a clear");
  endtask

  task automatic test_directed();
    directed_masks();
    directed_history();
    directed_banks();
    directed_two_pass_history();
    directed_split_in_p4();
    directed_cover_frees_ahead();
    directed_signed_minimum();
    directed_edge_masks();
    directed_partial_history();
    directed_later_pass_history();
    directed_one_pass_per_bank();
    directed_clamp_saturation();
    sweep(1'b0);
    drain();
    check_registers("directed end");
  endtask

  task automatic test_random();
    span_gap_percent = random_range(0, 2) * 20;
    cov_ready_percent = 100 - random_range(0, 2) * 35;
    tex_valid_percent = random_range(10, 90);
    ahb_foreign_percent = 20;
    background_start();
    for (int round = 0; round < 4; round++) begin
      random_traffic(600, 4 + round * 4);
      if (round == 1) begin
        background_stop();
        drain();
        check_registers("random traffic");
        clear_counters("random traffic");
        check_registers("after clear_counters");
        background_start();
      end
      if (round == 2) begin
        sweep(1'b0);
      end
    end
    background_stop();
    sweep(1'b0);
    drain();
    check_registers("random end");
  endtask

  task automatic test_stalls();
    span_gap_percent = 10;
    cov_ready_percent = 60;
    // narrow cover spans behind a long stall
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) begin
        send(stencil_span(i[0], i, random_range(0, 7), 7, random_range(-16, 15), partial_mask(), 8'hFF));
      end
      wait_sent();
      cov_stall_left = 400 + round * 100;
      for (int i = 0; i < 30; i++) begin
        int first_x;
        first_x = (round == 1) ? 8 * random_range(0, 7) : 0;
        send(cover_span(i[0], i % 6, first_x, first_x + random_range(0, 7 - first_x % 8), random_bit(),
                        random_mask(), random_mask()));
      end
      wait_beats();
    end
    // a full stall fills the 512-entry queue behind the collectors
    begin
      longint accepted_before;
      longint last_count;
      int     quiet_cycles;
      wait_beats();
      repeat (20) @(posedge clk);
      cov_stall_left = 1000000;
      span_gap_percent = 0;
      accepted_before = model.accepted;
      for (int i = 0; i < 640; i++) begin
        int first_x;
        first_x = 8 * random_range(0, 7);
        send(cover_span(i[0], 40 + i % 8, first_x, first_x + random_range(0, 7), random_bit(), random_mask(),
                        random_mask()));
      end
      last_count = model.accepted;
      quiet_cycles = 0;
      while (quiet_cycles < 200) begin
        @(posedge clk);
        quiet_cycles = (model.accepted == last_count) ? quiet_cycles + 1 : 0;
        last_count = model.accepted;
      end
      $display("a full stall took %0d cover spans", model.accepted - accepted_before);
      if (model.accepted - accepted_before < 510 || model.accepted - accepted_before > 576) begin
        fail($sformatf("%0d cover spans taken during a full cov_ready stall, expected 510 to 576",
                       model.accepted - accepted_before));
      end
      cov_stall_left = 0;
      span_gap_percent = 10;
      wait_sent();
      wait_beats();
    end

    // random stalls and gaps with mixed traffic
    cov_ready_percent = 30;
    random_traffic(400, 6);
    cov_ready_percent = 90;
    random_traffic(200, 6);
    sweep(1'b0);
    drain();
    check_registers("stalls end");
  endtask

  // one-pixel spans in slice 0 whose own undo restores the pixel, tracked per group and lane
  int          pixel_increment [160][8];
  logic [7:0]  pixel_mask [160][8];
  bit          pixel_split [160][8];

  function automatic logic [63:0] slice0_split(input int group, input int lane);
    pixel_increment[group][lane] = random_range(1, 15);
    pixel_mask[group][lane] = partial_mask();
    pixel_split[group][lane] = 1'b1;
    return stencil_span(group[0], (group / 2) % 64, 32 * (group / 128) + lane, 32 * (group / 128) + lane,
                        pixel_increment[group][lane], pixel_mask[group][lane], 8'hFF);
  endfunction

  function automatic logic [63:0] slice0_merge(input int group, input int lane);
    pixel_split[group][lane] = 1'b0;
    return stencil_span(group[0], (group / 2) % 64, 32 * (group / 128) + lane, 32 * (group / 128) + lane,
                        -pixel_increment[group][lane], pixel_mask[group][lane], 8'hFF);
  endfunction

  task automatic send_settled(input logic [63:0] word);
    send(word);
    wait_sent();
    repeat (16) @(posedge clk);
  endtask

  function automatic logic [63:0] slice0_stencil(input int group, input int low_lane, input int high_lane,
                                                 input int increment);
    return stencil_span(group[0], (group / 2) % 64, 32 * (group / 128) + low_lane, 32 * (group / 128) + high_lane,
                        increment, pixel_mask[group][low_lane], pixel_mask[group][high_lane]);
  endfunction

  // a step that leaves both pixels split and unclamped, up on the high lane and down on the low lane
  function automatic int safe_step(input int group, input int low_lane, input int high_lane);
    int steps [6];
    steps = '{1, -1, 2, -2, 3, -3};
    foreach (steps[i]) begin
      logic [4:0] high_delta;
      logic [4:0] low_delta;
      high_delta = 5'(pixel_increment[group][high_lane] + steps[i]);
      low_delta = 5'(pixel_increment[group][low_lane] - steps[i]);
      if (high_delta != 0 && high_delta != 16 && low_delta != 0 && low_delta != 16) begin
        return steps[i];
      end
    end
    return 0;
  endfunction

  // A stencil right behind another on the same split pixel reserves a spare for a possible merge. The pixel's
  // own bank is full, so the spare goes to the other bank and the lane needs both, alone or after a lower lane.
  task automatic pool_spare_in_other_bank(input int held);
    for (int round = 0; round < 24; round++) begin
      int group;
      int high_lane;
      int step;
      group = 1 + 5 * round;
      high_lane = 3 + 2 * (round % 3);
      step = safe_step(group, 1, high_lane);
      send(slice0_stencil(group, high_lane, high_lane, step));
      if (round % 2 == 0) begin
        send(slice0_stencil(group, high_lane, high_lane, -step));
      end else begin
        send(slice0_stencil(group, 1, high_lane, -step));
        send(slice0_stencil(group, 1, 1, step));
      end
    end
    drain();
    if (model.held[0] != held) begin
      fail($sformatf("spare case left %0d split pixels, not %0d", model.held[0], held));
    end
    check_registers("stencils back to back on a full bank");
  endtask

  // new splits sent to a full fragment bank while the pool is far from dry
  task automatic pool_full_bank();
    int filled;
    int fresh;
    filled = 129;
    fresh = 16;
    for (int group = 0; group < filled + fresh; group++) begin
      for (int lane = 0; lane < 8; lane++) begin
        pixel_split[group][lane] = 1'b0;
      end
    end

    // After the first split one bank always holds more, so each later group starts in the emptier bank and its
    // lanes alternate by the group rule. Merging the even lanes leaves four per group in the fuller bank, which
    // reaches 512 in the last group while the slice holds 513. Each split waits until the one before has left the
    // pipeline, because a bank choice made against splits still in flight may differ.
    send_settled(slice0_split(0, 0));
    for (int group = 1; group < filled; group++) begin
      for (int lane = 0; lane < 8; lane++) begin
        send_settled(slice0_split(group, lane));
      end
      for (int lane = 0; lane < 8; lane += 2) begin
        send(slice0_merge(group, lane));
      end
      if (span_queue.size() > 32) begin
        wait_queue_below(8);
      end
    end
    drain();
    if (model.held[0] != 1 + 4 * (filled - 1)) begin
      fail($sformatf("full bank case built %0d split pixels, not %0d", model.held[0], 1 + 4 * (filled - 1)));
    end
    check_registers("one fragment bank full");
    pool_spare_in_other_bank(1 + 4 * (filled - 1));

    // fresh groups, whose second split picks the full bank by the group rule
    for (int group = filled; group < filled + fresh; group++) begin
      if (group % 2 == 0) begin
        for (int lane = 0; lane < 8; lane++) begin
          send_settled(slice0_split(group, lane));
        end
      end else begin
        // two new splits in one op, then the lanes between them
        pixel_increment[group][0] = random_range(1, 15);
        pixel_mask[group][0] = partial_mask();
        pixel_increment[group][7] = pixel_increment[group][0];
        pixel_mask[group][7] = partial_mask();
        pixel_split[group][0] = 1'b1;
        pixel_split[group][7] = 1'b1;
        send(stencil_span(group[0], (group / 2) % 64, 32 * (group / 128), 32 * (group / 128) + 7,
                          pixel_increment[group][0], pixel_mask[group][0], pixel_mask[group][7]));
        for (int lane = 1; lane < 7; lane++) begin
          send(slice0_split(group, lane));
        end
      end
    end

    // frees and splits back to back with the bank at or near full
    for (int round = 0; round < 300; round++) begin
      int group;
      int lane;
      if (chance(50)) begin
        group = random_range(1, filled - 1);
        lane = 2 * random_range(0, 3) + 1;
      end else begin
        group = random_range(1, filled + fresh - 1);
        lane = random_range(0, 7);
      end
      send(pixel_split[group][lane] ? slice0_merge(group, lane) : slice0_split(group, lane));
      if (span_queue.size() > 32) begin
        wait_queue_below(8);
      end
    end
    drain();
    check_registers("splits with a full fragment bank");
    sweep(1'b0);
    drain();
    check_registers("full bank case end");
  endtask

  // pool at C - 1 with split, merge and split again
  task automatic pool_less_one();
    for (int variant = 0; variant < 2; variant++) begin
      longint refused_before;
      logic [63:0] word;
      refused_before = model.refused[0];
      if (variant == 0) begin
        word = merge_span(1'b1, 61, 4);
        if (word == 0) begin
          fail("pool case found no pixel to merge");
        end
        send(word);
        drain();
        if (model.held[0] != CAPACITY - 1) begin
          fail($sformatf("pool case holds %0d split pixels, not %0d", model.held[0], CAPACITY - 1));
        end
        check_registers("pool at capacity less one");
      end else begin
        // the cover frees the split left by the first round, back to back with the stencils behind it
        send(cover_span(1'b0, 40, 32, 39, 1'b1, 8'hFF, 8'hFF));
      end
      send(stencil_span(1'b0, 40, 32, 39, 1, 8'h0F, 8'h0F));
      send(stencil_span(1'b0, 40, 32, 39, 1, 8'hF0, 8'h0F));
      send(stencil_span(1'b0, 40, 32, 39, 1, 8'h0F, 8'h0F));
      drain();
      if (model.held[0] != CAPACITY || model.refused[0] - refused_before != 3) begin
        fail($sformatf("pool case ends with %0d split pixels and %0d refused, not %0d and 3", model.held[0],
                       model.refused[0] - refused_before, CAPACITY));
      end
      check_registers("split, merge and split again at capacity less one");
    end
  endtask

  // Every slice is filled to its capacity, so that every free-map word is taken. Halfway, pairs of stencils on one
  // split pixel make the second reserve for a merge that does not happen, so reservations come back in the middle
  // words. Pixels that merged on the way are split again.
  task automatic pool_every_slice(input string where);
    for (int group = 0; group < CAPACITY / 8; group++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int k = 0; k < 4; k++) begin
          send(stencil_span(group[0], group / 2, 8 * slice + k, 8 * slice + 7 - k, random_range(1, 15), partial_mask(),
                            partial_mask()));
        end
      end
      if (span_queue.size() > 32) begin
        wait_queue_below(8);
      end
      if (group == 40) begin
        for (int round = 0; round < 48; round++) begin
          int old_group;
          int x;
          old_group = random_range(0, 39);
          for (int slice = 0; slice < 4; slice++) begin
            x = 8 * slice + random_range(0, 7);
            send(stencil_span(old_group[0], old_group / 2, x, x, random_range(1, 15), partial_mask(), 8'hFF));
            send(stencil_span(old_group[0], old_group / 2, x, x, random_range(1, 15), partial_mask(), 8'hFF));
          end
          if (span_queue.size() > 32) begin
            wait_queue_below(8);
          end
        end
      end
    end
    drain();
    for (int group = 0; group < CAPACITY / 8; group++) begin
      for (int x = 0; x < 32; x++) begin
        if (!model.split[span_model::pixel_index(group[0], group / 2, x)]) begin
          send(stencil_span(group[0], group / 2, x, x, random_range(1, 15), partial_mask(), 8'hFF));
        end
      end
    end
    drain();
    for (int slice = 0; slice < 4; slice++) begin
      if (model.held[slice] != CAPACITY) begin
        fail($sformatf("%s: slice %0d holds %0d split pixels, not %0d", where, slice, model.held[slice], CAPACITY));
      end
    end
    check_registers(where);
    for (int x = 0; x < 32; x++) begin
      send(stencil_span(1'b1, 63, x, x, random_range(1, 15), partial_mask(), 8'hFF));
      send(stencil_span(1'b0, 63, 32 + x, 32 + x, -random_range(1, 15), partial_mask(), 8'hFF));
    end
    drain();
    check_registers({where, ", refused splits"});
    sweep(1'b0);
    drain();
    check_registers({where, ", freed"});
  endtask

  task automatic pool_fill_slice0(input string where);
    for (int group = 0; group < CAPACITY / 8; group++) begin
      bit tile;
      int y;
      int base_x;
      tile = group[0];
      y = (group / 2) % 64;
      base_x = 32 * ((group / 128) % 2);
      for (int k = 0; k < 4; k++) begin
        send(stencil_span(tile, y, base_x + k, base_x + 7 - k, random_range(1, 15), partial_mask(), partial_mask()));
      end
      if (span_queue.size() > 32) begin
        wait_queue_below(8);
      end
    end
    drain();
    if (model.held[0] != CAPACITY) begin
      fail($sformatf("pool case built %0d split pixels, not %0d", model.held[0], CAPACITY));
    end
    check_registers(where);
  endtask

  // Each op offers two would-split lanes to a full pool, so 32,768 ops take the pool-dry counter of slice 0 to
  // its limit. The clear that follows shows that the counter starts again from 0.
  task automatic pool_dry_saturation();
    longint refused_before;
    pool_fill_slice0("pool full again");
    refused_before = model.refused[0];
    for (int op = 0; op < 32800; op++) begin
      send(stencil_span(1'b1, 63, 0, 7, (op % 2 == 0) ? 3 : -3, 8'h0F, 8'hF0));
      if (span_queue.size() > 64) begin
        wait_queue_below(32);
      end
    end
    drain();
    if (model.refused[0] - refused_before < 65535) begin
      fail($sformatf("saturation case refused only %0d lanes", model.refused[0] - refused_before));
    end
    check_registers("pool-dry counter at its limit");
    clear_counters("pool-dry counter at its limit");
    send(stencil_span(1'b1, 63, 0, 7, 3, 8'h0F, 8'hFF));
    drain();
    check_registers("pool-dry counter after a clear");
    sweep(1'b0);
    drain();
    check_registers("pool-dry case end");
  endtask

  // fill slice 0 to its capacity, then free and split back to back
  task automatic test_pool();
    pool_full_bank();
    pool_fill_slice0("pool full");
    pool_less_one();
    // a merge frees room for the next op only, never for its own would-split lane
    for (int round = 0; round < 8; round++) begin
      logic [63:0] word;
      logic [63:0] pair;
      word = merge_span(1'b0, round, 4);
      if (word == 0) begin
        fail("pool case found no pixel to merge");
      end
      send(word);
      send(stencil_span(1'b0, round, 32 + round, 32 + round, 3, partial_mask(), 8'hFF));
      pair = merge_span(1'b0, round, 3);
      if (pair == 0) begin
        fail("pool case found no pixel to merge");
      end
      pair[49:44] = 6'd4;
      pair[29:22] = partial_mask();
      send(pair);
      send(stencil_span(1'b1, round, 32 + round, 32 + round, -5, partial_mask(), 8'hFF));
    end
    drain();
    check_registers("pool merges and splits");
    // frees and splits back to back
    for (int round = 0; round < 300; round++) begin
      int pick;
      bit tile;
      int y;
      int x;
      logic [63:0] word;
      pick = random_range(0, 99);
      tile = random_bit();
      y = random_range(0, 62);
      x = 32 * random_range(0, 1) + random_range(0, 7);
      if (pick < 35) begin
        word = merge_span(tile, y, x);
        send(word != 0 ? word : stencil_span(tile, y, x, x, random_range(-16, 15), partial_mask(), partial_mask()));
      end else if (pick < 75) begin
        send(stencil_span(tile, y, x, x, random_range(-16, 15), partial_mask(), partial_mask()));
      end else if (pick < 85) begin
        send(cover_span(tile, y, x - x % 8, x - x % 8 + 7, random_bit(), random_mask(), random_mask()));
      end else begin
        send(stencil_span(tile, y, x, x - x % 8 + 7, random_range(-16, 15), random_mask(), random_mask()));
      end
      if (span_queue.size() > 16) begin
        wait_queue_below(4);
      end
    end
    drain();
    check_registers("pool churn");
    sweep(1'b0);
    drain();
    check_registers("pool end");
    pool_every_slice("every slice full");
    pool_every_slice("every slice full again");
    pool_dry_saturation();
  endtask

  // resets in mid-traffic, alone and together
  task automatic test_resets();
    logic [31:0] data;
    tex_valid_percent = 100;
    span_gap_percent = 20;
    cov_ready_percent = 70;
    bus_write(ADDRESS_SCRATCH, random32());
    for (int round = 0; round < 7; round++) begin
      span_gap_percent = 20;
      random_traffic(random_range(20, 120), 6);
      span_gap_percent = 0;
      send(random_span(6));
      send(random_span(6));
      case (round % 7)
        0, 4: begin
          // core alone, at minimum length, with spans still offered
          core_reset(RESET_MINIMUM_NS);
          bus_read(ADDRESS_SCRATCH, data);
          check_read(ADDRESS_SCRATCH, data, "first read after rst_n");
          bus_read(12'h010, data);
          check_read(12'h010, data, "first counter read after rst_n");
          bus_read(ADDRESS_STATUS, data);
          check_read(ADDRESS_STATUS, data, "first status read after rst_n");
          send(stencil_span(1'b0, 1, 0, 7, 1, 8'h0F, 8'hFF));
          send(cover_span(1'b0, 1, 0, 7, 1'b0, 8'hFF, 8'h0F));
          wait_core_ready("rst_n alone");
        end
        1, 5: begin
          // bus alone for one hclk cycle
          bus_reset(1, 1'b1);
        end
        2: begin
          // both together, core released first
          fork
            core_reset(RESET_MINIMUM_NS);
            bus_reset(1, 1'b0);
          join
          bus_reset(1, 1'b1);
          wait_core_ready("both resets");
        end
        3: begin
          // both together, bus released last, with a long core reset read from the bus
          settle_after_edge();
          core_reset_begin();
          bus_reset(3, 1'b1);
          repeat (4) @(posedge hclk);
          bus_read(12'h018, data);
          check_read(12'h018, data, "read during rst_n");
          bus_read(ADDRESS_STATUS, data);
          check_read(ADDRESS_STATUS, data, "status during rst_n");
          #(RESET_MINIMUM_NS);
          rst_n = 1'b1;
          wait_core_ready("long core reset");
        end
        default: begin
          // random point of random traffic
          repeat (random_range(0, 40)) @(posedge clk);
          core_reset(RESET_MINIMUM_NS + real'(random_range(0, 200)));
          wait_core_ready("random core reset");
        end
      endcase
      wait_sent();
      wait_beats();
    end

    // core reset while the coverage register and its skid hold different beats
    // The merge loads its coverage register only with a taken beat, so cov_data must keep the unsent beat through
    // the reset. A skid left full at reset would load its own beat at the first edge and send it after the release.
    send(cover_span(1'b1, 62, 0, 63, 1'b0, 8'hFF, 8'hFF));
    send(stencil_span(1'b1, 62, 0, 31, 1, 8'hFF, 8'hFF));
    wait_sent();
    wait_beats();
    cov_stall_left = 1000000;
    send(cover_span(1'b1, 62, 0, 63, 1'b0, 8'hFF, 8'hFF));
    for (int row = 0; row < 3; row++) begin
      send(cover_span(1'b0, row, 0, 63, random_bit(), 8'hFF, 8'hFF));
    end
    wait_sent();
    repeat (100) @(posedge clk);
    if (!cov_valid || model.beats.size() < 3 || cov_data != model.beats[0] || model.beats[0] == model.beats[1]) begin
      fail($sformatf("stalled coverage port not set up before rst_n (cov_valid %b, %0d beats due)", cov_valid,
                     model.beats.size()));
    end
    begin
      logic [255:0] unsent;
      unsent = cov_data;
      settle_after_edge();
      core_reset_begin();
      cov_stall_left = 0;
      cov_ready_percent = 100;
      #(RESET_MINIMUM_NS);
      rst_n = 1'b1;
      repeat (20) begin
        @(posedge clk);
        if (cov_valid || cov_data != unsent) begin
          fail($sformatf("cov_data changed across rst_n without a beat (cov_valid %b, %h, was %h)", cov_valid,
                         cov_data, unsent));
        end
      end
    end
    wait_core_ready("core reset behind a stalled coverage port");
    send(stencil_span(1'b0, 2, 0, 15, 3, 8'hFF, 8'hFF));
    send(cover_span(1'b0, 2, 0, 31, 1'b0, 8'hFF, 8'hFF));
    wait_sent();
    wait_beats();

    sweep(1'b0);
    drain();
    check_registers("resets end");
  endtask

  // resets in each cycle of a clear request and of a snapshot refresh
  task automatic test_cdc();
    longint transfer_edges;
    longint start;
    logic [31:0] data;
    tex_valid_percent = 100;
    // size of one clear request, as seen from the clk side
    random_traffic(30, 4);
    drain();
    start = clk_edges;
    clear_counters("clear timing");
    transfer_edges = clk_edges - start;
    $display("clear request completes within %0d clk cycles", transfer_edges);
    for (int offset = 0; offset <= transfer_edges + 4; offset++) begin
      random_traffic(8, 4);
      drain();
      check_registers("before core reset");
      clear_request(1'b1);
      repeat (offset) @(posedge clk);
      core_reset(RESET_MINIMUM_NS);
      bus_read(12'h010, data);
      check_read(12'h010, data, "first counter read after rst_n");
      send(stencil_span(1'b1, 2, 0, 3, 1, 8'h0F, 8'hFF));
      wait_core_ready("rst_n during clear_counters");
      clear_wait("rst_n during clear_counters");
      drain();
      check_registers("rst_n during clear_counters");
    end
    for (int offset = 0; offset <= transfer_edges / 2 + 4; offset++) begin
      // hresetn in each hclk cycle of a clear request
      random_traffic(6, 4);
      drain();
      clear_request(1'b1);
      repeat (offset) @(posedge hclk);
      bus_reset(1, 1'b1);
      if (counters_unknown) begin
        clear_counters("clear after hresetn");
        counters_unknown = 1'b0;
      end
      check_registers("hresetn during clear_counters");
      // hresetn alone at each phase of a snapshot refresh, which must not clear
      random_traffic(4, 4);
      drain();
      repeat (offset % 8) @(posedge hclk);
      bus_reset(1, 1'b1);
      check_registers("hresetn during a snapshot refresh");
    end
    sweep(1'b0);
    drain();
    check_registers("cdc end");
  endtask

  task automatic test_latency();
    longint accept_edge;
    longint latency;
    tex_valid_percent = 0;
    for (int round = 0; round < 6; round++) begin
      int first_x;
      first_x = 8 * round + random_range(0, 7);
      repeat (40) @(posedge clk);
      beat_marked = 1'b1;
      send(cover_span(round[0], 12 + round, first_x, random_range(first_x, 63), round[1], 8'hFF, 8'hFF));
      wait_sent();
      accept_edge = last_accept_edge;
      wait_beats();
      latency = marked_beat_edge - accept_edge;
      if (round == 0) begin
        $display("FIGURE cover_latency_cycles %0d", latency);
      end
      if (latency != 12) begin
        fail($sformatf("cover latency %0d cycles, expected 12", latency));
      end
    end
    repeat (10) @(posedge clk);
    tex_in_edge = -1;
    tex_out_edge = -1;
    tex_pulse = 1'b1;
    repeat (8) @(posedge clk);
    $display("FIGURE texture_latency_cycles %0d", tex_out_edge - tex_in_edge);
    if (tex_out_edge - tex_in_edge != 2) begin
      fail($sformatf("texture latency %0d cycles, expected 2", tex_out_edge - tex_in_edge));
    end
    drain();
    check_registers("latency end");
  endtask

  // sustained quad-aligned stencil and cover traffic over both tiles
  task automatic test_workload();
    longint updates_before;
    longint beats_before;
    real    rate;
    tex_valid_percent = 50;
    repeat (20) @(posedge clk);
    updates_before = model.pixel_updates;
    first_accept_edge = -1;
    for (int pass = 0; pass < 9; pass++) begin
      bit stencil_tile;
      stencil_tile = pass[0];
      for (int y = 0; y < 64; y++) begin
        if (pass < 8) begin
          send(stencil_span(stencil_tile, y, 0, 63, random_range(1, 15), random_mask(), random_mask()));
          send(stencil_span(stencil_tile, y, 32 * (y % 2), 32 * (y % 2) + 31, random_range(-16, -1), random_mask(),
                            random_mask()));
        end
        if (pass > 0) begin
          send(cover_span(!stencil_tile, y, 0, 63, random_bit(), 8'hFF, 8'hFF));
        end
        if (span_queue.size() > 64) begin
          wait_queue_below(32);
        end
      end
    end
    wait_sent();
    wait_beats();
    rate = real'(model.pixel_updates - updates_before) / real'(last_beat_edge - first_accept_edge);
    $display("workload: %0d pixel updates in %0d cycles", model.pixel_updates - updates_before,
             last_beat_edge - first_accept_edge);
    $display("FIGURE pixels_per_cycle %0.2f", rate);
    drain();
    check_registers("workload end");
  endtask

  // register map, clear_counters under traffic and bus wait states
  task automatic test_registers();
    logic [31:0] data;
    ahb_foreign_percent = 40;
    for (int i = 0; i < 40; i++) begin
      ahb_random_group();
    end
    for (int k = 0; k < 32; k++) begin
      bus_write(ADDRESS_SCRATCH, 32'h1 << k);
      bus_read(ADDRESS_SCRATCH, data);
      check_read(ADDRESS_SCRATCH, data, "walking one");
      bus_write(ADDRESS_SCRATCH, ~(32'h1 << k));
      bus_read(ADDRESS_SCRATCH, data);
      check_read(ADDRESS_SCRATCH, data, "walking zero");
    end
    // idle transfers and writes to read-only offsets change nothing
    ahb_lock();
    drive_address(1'b1, 2'b00, 1'b1, ADDRESS_SCRATCH);
    bus_step();
    drive_address(1'b1, 2'b00, 1'b1, ADDRESS_CONTROL);
    ahb_wdata = 32'hFFFF_FFFF;
    bus_step();
    ahb_sel = 1'b0;
    ahb_wdata = 32'hFFFF_FFFF;
    bus_step();
    ahb_unlock();
    random_traffic(60, 4);
    drain();
    for (int k = 0; k < 20; k++) begin
      bus_write(12'(4 * k), 32'hFFFF_FFFE);
      if (12'(4 * k) == ADDRESS_SCRATCH) begin
        scratch_expected = 32'hFFFF_FFFE;
      end
    end
    check_registers("after writes to read-only offsets");
    clear_counters("quiet clear");
    check_registers("after quiet clear");
    // clear against traffic: increments after the clear count
    background_start();
    for (int round = 0; round < 4; round++) begin
      random_traffic(40, 4);
      background_stop();
      clear_request(1'b0);
      random_traffic(10, 4);
      clear_wait("clear under traffic");
      background_start();
      random_traffic(30, 4);
      background_stop();
      drain();
      check_registers("clear under traffic");
      background_start();
    end
    background_stop();
    sweep(1'b0);
    drain();
    check_registers("registers end");
  endtask

  // replay of the reference model's vector files
  task automatic read_hex(input string path, output logic [255:0] words [$]);
    int    file;
    int    code;
    string line;
    logic [255:0] word;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
    end
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code > 0 && line.len() > 8 && line.substr(0, 1) != "//") begin
        code = $sscanf(line, "%h", word);
        words.push_back(word);
      end
    end
    $fclose(file);
  endtask

  task automatic replay_case(input string name);
    logic [255:0] spans [$];
    logic [255:0] reference [$];
    int          file;
    int          code;
    string       counter;
    longint      value;
    logic [31:0] data;
    read_hex({"tests/cases/", name, ".spans.hex"}, spans);
    read_hex({"tests/cases/", name, ".beats.hex"}, reference);
    if (spans.size() == 0) begin
      fail($sformatf("no spans in tests/cases/%s.spans.hex", name));
    end
    core_reset(RESET_MINIMUM_NS);
    model.recorded.delete();
    model.recording = 1'b1;
    wait_core_ready("vector replay");
    foreach (spans[i]) begin
      send(spans[i][63:0]);
      if (span_queue.size() > 32) begin
        wait_queue_below(8);
      end
    end
    wait_sent();
    wait_beats();
    model.recording = 1'b0;
    if (model.recorded.size() != reference.size()) begin
      fail($sformatf("%s: the bench model gives %0d beats, the file %0d", name, model.recorded.size(),
                     reference.size()));
    end
    foreach (reference[i]) begin
      if (model.recorded[i] != reference[i]) begin
        fail($sformatf("%s: beat %0d of the file %h, bench model %h", name, i, reference[i], model.recorded[i]));
      end
    end

    // counters of the file against the bench model
    file = $fopen({"tests/cases/", name, ".counters.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read tests/cases/%s.counters.txt", name));
    end
    while ($fscanf(file, "%s %d", counter, value) == 2) begin
      longint expected;
      expected = -1;
      for (int k = 0; k < COUNTERS; k++) begin
        string label;
        label = (k == 0) ? "spans_accepted" : (k == 1) ? "spans_dropped" : (k == 2) ? "beats_sent" :
                (k < 7) ? $sformatf("clamp_count_%0d", k - 3) : $sformatf("dry_count_%0d", k - 7);
        if (counter == label) begin
          expected = counter_value(k, cumulative(k) - reference_low[k]);
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (counter == $sformatf("split_held_%0d", s)) begin
          expected = model.held[s];
        end
      end
      if (expected != value) begin
        fail($sformatf("%s: %s is %0d in the file, %0d in the bench model", name, counter, value, expected));
      end
    end
    $fclose(file);
    check_registers({"vector case ", name});
    $display("replayed %s: %0d spans, %0d beats", name, spans.size(), reference.size());
  endtask

  task automatic test_vectors();
    string names [$];
    names = '{"directed", "random_1", "random_2", "random_3", "pool_fill"};
    foreach (names[i]) begin
      replay_case(names[i]);
    end
  endtask

  // one span file, such as a shortened failing run, with its beats and counters checked
  task automatic test_replay();
    string        path;
    logic [255:0] spans [$];
    if (!$value$plusargs("spans=%s", path)) begin
      fail("+test=replay needs +spans=FILE");
    end
    read_hex(path, spans);
    foreach (spans[i]) begin
      send(spans[i][63:0]);
    end
    wait_sent();
    wait_beats();
    check_registers({"replay of ", path});
    sweep(1'b0);
    drain();
    check_registers("replay end");
  endtask

  initial begin
    real period;
    for (int k = 0; k < COUNTERS; k++) begin
      reference_low[k] = 0;
      reference_high[k] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      tex_history[i] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    hclk_phase = hclk_period * real'(random_range(0, 999)) / 1000.0;
    model = new();
    case (test_name)
      "resets", "cdc", "pool": watchdog_ns = 1500000.0;
      "directed": watchdog_ns = 1000000.0;
      default: watchdog_ns = 600000.0;
    endcase
    power_on();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "stalls": test_stalls();
      "pool": test_pool();
      "resets": test_resets();
      "cdc": test_cdc();
      "latency": test_latency();
      "workload": test_workload();
      "registers": test_registers();
      "vectors": test_vectors();
      "replay": test_replay();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d spans, %0d coverage beats, %0d clk cycles", model.accepted, beats_taken, clk_edges);
    $display("BENCH PASS");
    $finish;
  end

endmodule
