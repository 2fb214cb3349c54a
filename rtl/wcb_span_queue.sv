module wcb_span_queue
  import wcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        clear_counters,
  input  logic        span_valid,
  output logic        span_ready,
  input  logic [63:0] span_data,
  output logic        out_valid,
  output logic [63:SPAN_RESERVED_HI+1] out_data,
  output logic        out_malformed,
  output logic        out_skip,
  output logic        out_single_quad,
  output logic [7:0]  out_touched,
  input  logic        out_pop,
  output logic [31:0] accepted_count
);

  localparam int DEPTH = 512;

  logic        accept;
  logic [5:0]  first_x;
  logic [5:0]  last_x;
  logic [21:0] input_flags;
  logic [7:0]  touched_groups;
  logic [63:0] stored_word;
  logic        input_clk;
  logic        input_valid;
  logic [63:0] input_data;

  logic [8:0]  write_address;
  logic [8:0]  write_address_next;
  logic [8:0]  read_address;
  logic [8:0]  read_address_next;
  logic [9:0]  stored_count;
  logic [9:0]  stored_count_next;
  logic        stored_any;
  logic        stored_one;
  logic        write_enable;
  logic        read_enable;
  logic        read_pending;

  logic        head_valid;
  logic [63:0] head_data;
  logic        bypass_valid;
  logic [63:0] bypass_data;
  logic        bypass_clk;
  logic [63:0] out_word;

  logic        pop_bypass;
  logic        pop_head;
  logic        bypass_free;
  logic        head_stays;
  logic        move_head;
  logic        older_waiting;
  logic        input_to_bypass;
  logic        bypass_load;
  logic        bypass_valid_next;
  logic        head_valid_next;

  // input register
  assign accept = span_valid & span_ready;

  wcb_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= span_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // span checks and the quads' slice sets are decoded into the reserved field on the
  // way in, so the distributor's issue logic ahead of the long runs stays shallow
  assign first_x = input_data[SPAN_FIRST_X_HI:SPAN_FIRST_X_LO];
  assign last_x = input_data[SPAN_LAST_X_HI:SPAN_LAST_X_LO];

  always_comb begin
    for (int group = 0; group < 2 * SLICES; group++) begin
      touched_groups[group] = (first_x[5:3] <= 3'(group)) & (3'(group) <= last_x[5:3]);
    end
  end

  always_comb begin
    input_flags = '0;
    input_flags[0] = (last_x < first_x) | (input_data[SPAN_RESERVED_HI:0] != '0);
    input_flags[1] = input_flags[0] | (~input_data[SPAN_KIND] & (input_data[SPAN_INC_HI:SPAN_INC_LO] == 5'd0));
    input_flags[2] = (first_x[5] == last_x[5]);
    input_flags[3 +: SLICES] = first_x[5] ? touched_groups[SLICES +: SLICES] : touched_groups[0 +: SLICES];
    input_flags[3 + SLICES +: SLICES] = touched_groups[SLICES +: SLICES];
  end

  assign stored_word = {input_data[63:SPAN_RESERVED_HI+1], input_flags};

  // output stage: bypass register is always older than the head
  assign pop_bypass = out_pop & bypass_valid;
  assign pop_head = out_pop & ~bypass_valid;
  assign bypass_free = ~bypass_valid | pop_bypass;
  assign head_stays = head_valid & ~pop_head;
  assign move_head = bypass_free & head_stays;
  assign older_waiting = head_valid | read_pending | stored_any;
  assign input_to_bypass = input_valid & bypass_free & ~older_waiting;
  assign bypass_load = move_head | input_to_bypass;

  assign bypass_valid_next = bypass_load | (bypass_valid & ~pop_bypass);
  assign head_valid_next = read_pending | (head_stays & ~move_head);

  // queue macros
  assign write_enable = input_valid & ~input_to_bypass;

  // a read is started only while at most one output slot stays taken, so the
  // capture two edges later always finds the head free or moving to the bypass
  assign read_enable = stored_any & ~(bypass_valid_next & head_valid_next);

  wcb_sram_2p_512x32 u_queue_low (
    .clk(clk),
    .rd_en(read_enable),
    .rd_addr(read_address),
    .rd_data(head_data[31:0]),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data(stored_word[31:0]),
    .wr_mask(32'hffff_ffff)
  );

  wcb_sram_2p_512x32 u_queue_high (
    .clk(clk),
    .rd_en(read_enable),
    .rd_addr(read_address),
    .rd_data(head_data[63:32]),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data(stored_word[63:32]),
    .wr_mask(32'hffff_ffff)
  );

  // addresses, count and empty flag
  // the next addresses and both neighbours of the count come from the registers alone and the enables
  // only select, to keep the pop decision off the carry chains
  assign write_address_next = write_address + 9'd1;
  assign read_address_next = read_address + 9'd1;
  assign stored_one = (stored_count == 10'd1);

  always_comb begin
    case ({write_enable, read_enable})
      2'b10: stored_count_next = stored_count + 10'd1;
      2'b01: stored_count_next = stored_count - 10'd1;
      default: stored_count_next = stored_count;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored_count <= '0;
      stored_any <= 1'b0;
      read_pending <= 1'b0;
      head_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      if (write_enable) begin
        write_address <= write_address_next;
      end
      if (read_enable) begin
        read_address <= read_address_next;
      end
      stored_count <= stored_count_next;
      stored_any <= write_enable | (stored_any & ~(read_enable & stored_one));
      read_pending <= read_enable;
      head_valid <= head_valid_next;
      bypass_valid <= bypass_valid_next;
    end
  end

  // bypass register
  wcb_clock_gate u_bypass_gate (
    .clk(clk),
    .enable(bypass_load),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= head_valid ? head_data : stored_word;
  end

  assign out_valid = bypass_valid | head_valid;
  assign out_word = bypass_valid ? bypass_data : head_data;
  assign out_data = out_word[63:SPAN_RESERVED_HI+1];
  assign out_malformed = out_word[0];
  assign out_skip = out_word[1];
  assign out_single_quad = out_word[2];
  assign out_touched = out_word[3 +: 2 * SLICES];

  // ready leaves room for the two spans that can still arrive after it falls, and
  // is judged from registers alone to keep the pop logic off this path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ready <= 1'b0;
    end else begin
      span_ready <= core_ready & ((stored_count + {9'd0, input_valid}) <= 10'(DEPTH - 2));
    end
  end

  // spans accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
    end else if (clear_counters) begin
      accepted_count <= '0;
    end else if (input_valid) begin
      accepted_count <= accepted_count + 32'd1;
    end
  end

endmodule
