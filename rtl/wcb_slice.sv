module wcb_slice
  import wcb_pkg::*;
  import wcb_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [1:0]  op_kind,
  input  logic        op_tile,
  input  logic [5:0]  op_y,
  input  logic        op_half,
  input  logic [2:0]  op_first_lane,
  input  logic [2:0]  op_last_lane,
  input  logic [7:0]  op_first_mask,
  input  logic [7:0]  op_last_mask,
  input  logic [4:0]  op_inc,
  input  logic        op_rule,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_credit,
  output logic [15:0] stat_clamp,
  output logic [15:0] stat_dry,
  output logic [10:0] stat_held,
  output logic        stat_init_done,
  input  logic        stat_clear,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_in,
  output logic        scan_out
);

  logic slice_rst_n;

  // local release keeps the top's reset path off the slice's reset tree
  wcb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(slice_rst_n)
  );

  slice_op_t         op_in;
  logic              op_fire;
  slice_op_t [1:0]   buffer;
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_count_next;
  logic [1:0]        count_if_free;
  logic [1:0]        count_if_held;

  logic              p0_valid;
  slice_op_t         p0_op;
  logic              p0_free;
  logic              p0_advance;
  logic              p0_load;
  logic              p1_valid;
  slice_op_t         p1_op;
  logic              p1_free;
  logic              p2_accept;
  logic [3:0]        credits;
  logic [3:0]        credits_kept;
  logic [3:0]        credits_spent;
  logic              needs_credit;

  logic              init_active;
  logic [7:0]        init_address;

  logic [127:0]      index_read_data;
  logic [3:0]        update_index_write;
  logic [7:0]        update_index_address;
  logic [127:0]      update_index_data;
  logic [127:0]      update_index_mask;
  logic [3:0]        index_write;
  logic [7:0]        index_write_address;
  logic [127:0]      index_write_data;
  logic [127:0]      index_write_mask;

  logic [1:0][31:0]  fragment_read_data;
  logic [1:0]        fragment_read;
  logic [1:0][8:0]   fragment_read_address;
  logic [1:0]        fragment_write;
  logic [1:0][8:0]   fragment_write_address;
  logic [1:0][31:0]  fragment_write_data;
  logic [1:0][31:0]  fragment_write_mask;

  logic [3:0]        history_valid;
  logic [3:0][7:0]   history_groups;
  logic [3:0][3:0]   history_written;
  logic [3:0][127:0] history_results;
  logic              history_push;
  logic              history_update;
  logic [7:0]        history_group;
  logic [3:0]        history_words;
  logic [127:0]      history_entries;

  slice_pass_t       pass_p2;
  slice_pass_t       p3_pass;
  slice_pass_t       p4_pass;
  logic [1:0]        take;
  logic [1:0]        next_valid;
  logic [1:0][8:0]   next_pointer;
  logic [1:0][9:0]   free_count;
  logic [1:0][1:0]   release_valid;
  logic [1:0][8:0]   free_pointer;
  logic [1:0][8:0]   return_pointer;

  assign scan_out = 1'b0;

  // op in
  always_comb begin
    op_in.kind = op_kind;
    op_in.group = {op_tile, op_y, op_half};
    op_in.first_lane = op_first_lane;
    op_in.last_lane = op_last_lane;
    op_in.first_mask = op_first_mask;
    op_in.last_mask = op_last_mask;
    op_in.inc = op_inc;
    op_in.rule = op_rule;
  end

  assign op_fire = op_valid && op_ready;

  // two-entry buffer in front of P0, bypassed when empty
  assign p0_free = !p0_valid || p0_advance;
  assign p0_load = p0_free && (buffer_count != 2'd0 || op_fire);

  // buffer count and ready
  assign count_if_free = (buffer_count == 2'd0) ? 2'd0 : buffer_count - 2'd1 + 2'(op_fire);
  assign count_if_held = buffer_count + 2'(op_fire);
  assign buffer_count_next = p0_free ? count_if_free : count_if_held;

  always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      buffer_count <= 2'd0;
      op_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      op_ready <= !init_active && (p0_free ? count_if_free != 2'd2 : count_if_held != 2'd2);
    end
  end

  // Both entries load without waiting for the pop, and an entry outside the count is a don't-care.
  always_ff @(posedge clk) begin
    if (p0_free || buffer_count == 2'd0) begin
      buffer[0] <= (buffer_count == 2'd2) ? buffer[1] : op_in;
    end
    if (op_fire) begin
      buffer[1] <= op_in;
    end
  end

  // P0, an op that gives a result starts only on a credit
  assign needs_credit = p0_op.kind != OP_STENCIL;
  assign p1_free = !p1_valid || p2_accept;
  assign p0_advance = p0_valid && p1_free && (!needs_credit || credits != 4'd0);
  assign credits_kept = credits + 4'(res_credit);
  assign credits_spent = credits - 4'd1 + 4'(res_credit);

  always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      credits <= 4'(COLLECTOR_DEPTH);
    end else begin
      if (p0_free) begin
        p0_valid <= p0_load;
      end
      if (p1_free) begin
        p1_valid <= p0_advance;
      end
      credits <= (p0_advance && needs_credit) ? credits_spent : credits_kept;
    end
  end

  // An op register loads whenever its stage frees, and the valid bit tells whether it holds an op.
  always_ff @(posedge clk) begin
    if (p0_free) begin
      p0_op <= (buffer_count != 2'd0) ? buffer[0] : op_in;
    end
    if (p1_free) begin
      p1_op <= p0_op;
    end
  end

  // index map clear after reset
  always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
      stat_init_done <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_active <= 1'b0;
        stat_init_done <= 1'b1;
      end
    end
  end

  assign index_write = init_active ? 4'hF : update_index_write;
  assign index_write_address = init_active ? init_address : update_index_address;
  assign index_write_data = init_active ? 128'd0 : update_index_data;
  assign index_write_mask = init_active ? {128{1'b1}} : update_index_mask;

  // index macros, pixels 2m and 2m+1 in macro m
  for (genvar m = 0; m < 4; m++) begin : g_index
    wcb_sram_2p_256x32 u_index (
      .clk(clk),
      .rd_en(p0_advance),
      .rd_addr(p0_op.group),
      .rd_data(index_read_data[32*m +: 32]),
      .wr_en(index_write[m]),
      .wr_addr(index_write_address),
      .wr_data(index_write_data[32*m +: 32]),
      .wr_mask(index_write_mask[32*m +: 32])
    );
  end

  // P2
  wcb_slice_plan u_plan (
    .clk(clk),
    .rst_n(slice_rst_n),
    .p1_valid(p1_valid),
    .p1_op(p1_op),
    .index_data(index_read_data),
    .history_valid(history_valid),
    .history_groups(history_groups),
    .history_written(history_written),
    .history_results(history_results),
    .p3_pass(p3_pass),
    .p4_pass(p4_pass),
    .next_valid(next_valid),
    .next_pointer(next_pointer),
    .free_count0(free_count[0]),
    .free_count1(free_count[1]),
    .accept(p2_accept),
    .pass_out(pass_p2),
    .fragment_read(fragment_read),
    .fragment_address(fragment_read_address),
    .take(take)
  );

  // fragment banks and their free maps
  for (genvar b = 0; b < 2; b++) begin : g_bank
    wcb_sram_2p_512x32 u_fragment (
      .clk(clk),
      .rd_en(fragment_read[b]),
      .rd_addr(fragment_read_address[b]),
      .rd_data(fragment_read_data[b]),
      .wr_en(fragment_write[b]),
      .wr_addr(fragment_write_address[b]),
      .wr_data(fragment_write_data[b]),
      .wr_mask(fragment_write_mask[b])
    );

    wcb_slice_free_map u_free_map (
      .clk(clk),
      .rst_n(slice_rst_n),
      .scan_en(scan_en),
      .take(take[b]),
      .release_valid(release_valid[b]),
      .release_pointer0(free_pointer[b]),
      .release_pointer1(return_pointer[b]),
      .next_valid(next_valid[b]),
      .next_pointer(next_pointer[b]),
      .free_count(free_count[b])
    );
  end

  // P3 and P4
  wcb_slice_update u_update (
    .clk(clk),
    .rst_n(slice_rst_n),
    .pass_in(pass_p2),
    .fragment_data(fragment_read_data),
    .history_valid(history_valid),
    .history_groups(history_groups),
    .history_written(history_written),
    .history_results(history_results),
    .stat_clear(stat_clear),
    .p3_pass(p3_pass),
    .p4_pass(p4_pass),
    .history_push(history_push),
    .history_update(history_update),
    .history_group(history_group),
    .history_words(history_words),
    .history_entries(history_entries),
    .index_write(update_index_write),
    .index_address(update_index_address),
    .index_data(update_index_data),
    .index_mask(update_index_mask),
    .fragment_write(fragment_write),
    .fragment_address(fragment_write_address),
    .fragment_write_data(fragment_write_data),
    .fragment_mask(fragment_write_mask),
    .release_valid(release_valid),
    .free_pointer(free_pointer),
    .return_pointer(return_pointer),
    .res_valid(res_valid),
    .res_data(res_data),
    .stat_clamp(stat_clamp),
    .stat_dry(stat_dry),
    .stat_held(stat_held)
  );

  wcb_slice_history u_history (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .push(history_push),
    .update(history_update),
    .group(history_group),
    .words(history_words),
    .entries(history_entries),
    .valid(history_valid),
    .groups(history_groups),
    .written(history_written),
    .results(history_results)
  );

endmodule
