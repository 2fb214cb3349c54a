module wcb_top
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         span_valid,
  output logic         span_ready,
  input  logic [63:0]  span_data,
  output logic         cov_valid,
  input  logic         cov_ready,
  output logic [255:0] cov_data,
  input  logic         tex_in_valid,
  input  logic [143:0] tex_in_data,
  output logic         tex_out_valid,
  output logic [143:0] tex_out_data,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int OP_WIDTH = 38;
  localparam int SNAPSHOT_WIDTH = 1 + 32 + 16 + 32 + SLICES * (16 + 16 + 11);

  logic core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] collector_rst_n;
  logic merge_rst_n;
  logic core_ready;
  logic clear_pulse;
  logic clear_acknowledge;

  logic        queue_valid;
  logic [63:SPAN_RESERVED_HI+1] queue_data;
  logic        queue_malformed;
  logic        queue_skip;
  logic        queue_single_quad;
  logic [7:0]  queue_touched;
  logic        queue_pop;
  logic [31:0] accepted_count;
  logic [15:0] dropped_count;
  logic [31:0] beats_count;

  logic [SLICES-1:0]           push;
  logic [SLICES-1:0][1:0]      push_kind;
  logic                        push_tile;
  logic [5:0]                  push_y;
  logic                        push_half;
  logic [SLICES-1:0][2:0]      push_first_lane;
  logic [SLICES-1:0][2:0]      push_last_lane;
  logic [SLICES-1:0][7:0]      push_first_mask;
  logic [SLICES-1:0][7:0]      push_last_mask;
  logic [4:0]                  push_inc;
  logic                        push_rule;
  logic [SLICES-1:0][OP_WIDTH-1:0] push_op;
  logic [SLICES-1:0]           feeder_freed;

  logic [SLICES-1:0]           op_valid;
  logic [SLICES-1:0]           op_ready;
  logic [SLICES-1:0][OP_WIDTH-1:0] op_word;
  logic [SLICES-1:0][1:0]      op_kind;
  logic [SLICES-1:0]           op_tile;
  logic [SLICES-1:0][5:0]      op_y;
  logic [SLICES-1:0]           op_half;
  logic [SLICES-1:0][2:0]      op_first_lane;
  logic [SLICES-1:0][2:0]      op_last_lane;
  logic [SLICES-1:0][7:0]      op_first_mask;
  logic [SLICES-1:0][7:0]      op_last_mask;
  logic [SLICES-1:0][4:0]      op_inc;
  logic [SLICES-1:0]           op_rule;

  logic [SLICES-1:0]           res_valid;
  logic [SLICES-1:0][63:0]     res_data;
  logic [SLICES-1:0]           res_credit;
  logic [SLICES-1:0]           collector_valid;
  logic [SLICES-1:0][63:0]     collector_data;
  logic                        take;

  logic [SLICES-1:0][15:0]     stat_clamp;
  logic [SLICES-1:0][15:0]     stat_dry;
  logic [SLICES-1:0][10:0]     stat_held;
  logic [SLICES-1:0]           stat_init_done;
  logic [SLICES-1:0]           slice_scan_out;

  logic [SNAPSHOT_WIDTH-1:0]   snapshot_source;
  logic [SNAPSHOT_WIDTH-1:0]   snapshot_data;
  logic                        snapshot_captured;
  logic                        snapshot_acknowledge;
  logic [31:0]                 snapshot_accepted;
  logic [15:0]                 snapshot_dropped;
  logic [31:0]                 snapshot_beats;
  logic [SLICES-1:0][15:0]     snapshot_clamp;
  logic [SLICES-1:0][15:0]     snapshot_dry;
  logic [SLICES-1:0][10:0]     snapshot_held;
  logic                        clear_busy;
  logic                        clear_start;

  // core reset and readiness
  wcb_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // release stages beside the slices, collectors and merge
  // far units take the core reset from a stage of their own to keep each reset tree local, at the cost of
  // two more edges before release
  for (genvar s = 0; s < SLICES; s++) begin : gen_region_reset
    wcb_reset_sync u_slice_reset_sync (
      .clk(clk),
      .rst_n_in(core_rst_n),
      .scan_mode(scan_mode),
      .rst_n_out(slice_rst_n[s])
    );

    wcb_reset_sync u_collector_reset_sync (
      .clk(clk),
      .rst_n_in(core_rst_n),
      .scan_mode(scan_mode),
      .rst_n_out(collector_rst_n[s])
    );
  end

  wcb_reset_sync u_merge_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(merge_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &stat_init_done;
    end
  end

  // span input and queue
  wcb_span_queue u_span_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .clear_counters(clear_pulse),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .out_valid(queue_valid),
    .out_data(queue_data),
    .out_malformed(queue_malformed),
    .out_skip(queue_skip),
    .out_single_quad(queue_single_quad),
    .out_touched(queue_touched),
    .out_pop(queue_pop),
    .accepted_count(accepted_count)
  );

  // quads to the feeders
  wcb_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_counters(clear_pulse),
    .span_valid(queue_valid),
    .span_data(queue_data),
    .span_malformed(queue_malformed),
    .span_skip(queue_skip),
    .span_single_quad(queue_single_quad),
    .span_touched(queue_touched),
    .span_pop(queue_pop),
    .feeder_freed(feeder_freed),
    .op_valid(push),
    .op_kind(push_kind),
    .op_tile(push_tile),
    .op_y(push_y),
    .op_half(push_half),
    .op_first_lane(push_first_lane),
    .op_last_lane(push_last_lane),
    .op_first_mask(push_first_mask),
    .op_last_mask(push_last_mask),
    .op_inc(push_inc),
    .op_rule(push_rule),
    .dropped_count(dropped_count)
  );

  // op word layout, the same at feeder input and output
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      push_op[s] = {push_kind[s], push_tile, push_y, push_half, push_first_lane[s], push_last_lane[s],
                    push_first_mask[s], push_last_mask[s], push_inc, push_rule};
      {op_kind[s], op_tile[s], op_y[s], op_half[s], op_first_lane[s], op_last_lane[s],
       op_first_mask[s], op_last_mask[s], op_inc[s], op_rule[s]} = op_word[s];
    end
  end

  // op queues above the slices
  wcb_feeder #(
    .WIDTH(OP_WIDTH)
  ) u_feeder0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .push(push[0]),
    .push_data(push_op[0]),
    .freed(feeder_freed[0]),
    .head_valid(op_valid[0]),
    .head_data(op_word[0]),
    .head_ready(op_ready[0])
  );

  wcb_feeder #(
    .WIDTH(OP_WIDTH)
  ) u_feeder1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .push(push[1]),
    .push_data(push_op[1]),
    .freed(feeder_freed[1]),
    .head_valid(op_valid[1]),
    .head_data(op_word[1]),
    .head_ready(op_ready[1])
  );

  wcb_feeder #(
    .WIDTH(OP_WIDTH)
  ) u_feeder2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .push(push[2]),
    .push_data(push_op[2]),
    .freed(feeder_freed[2]),
    .head_valid(op_valid[2]),
    .head_data(op_word[2]),
    .head_ready(op_ready[2])
  );

  wcb_feeder #(
    .WIDTH(OP_WIDTH)
  ) u_feeder3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .push(push[3]),
    .push_data(push_op[3]),
    .freed(feeder_freed[3]),
    .head_valid(op_valid[3]),
    .head_data(op_word[3]),
    .head_ready(op_ready[3])
  );

  // slices, west to east
  wcb_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .op_valid(op_valid[0]),
    .op_ready(op_ready[0]),
    .op_kind(op_kind[0]),
    .op_tile(op_tile[0]),
    .op_y(op_y[0]),
    .op_half(op_half[0]),
    .op_first_lane(op_first_lane[0]),
    .op_last_lane(op_last_lane[0]),
    .op_first_mask(op_first_mask[0]),
    .op_last_mask(op_last_mask[0]),
    .op_inc(op_inc[0]),
    .op_rule(op_rule[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .res_credit(res_credit[0]),
    .stat_clamp(stat_clamp[0]),
    .stat_dry(stat_dry[0]),
    .stat_held(stat_held[0]),
    .stat_init_done(stat_init_done[0]),
    .stat_clear(clear_pulse),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[0]),
    .scan_out(slice_scan_out[0])
  );

  wcb_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .op_valid(op_valid[1]),
    .op_ready(op_ready[1]),
    .op_kind(op_kind[1]),
    .op_tile(op_tile[1]),
    .op_y(op_y[1]),
    .op_half(op_half[1]),
    .op_first_lane(op_first_lane[1]),
    .op_last_lane(op_last_lane[1]),
    .op_first_mask(op_first_mask[1]),
    .op_last_mask(op_last_mask[1]),
    .op_inc(op_inc[1]),
    .op_rule(op_rule[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .res_credit(res_credit[1]),
    .stat_clamp(stat_clamp[1]),
    .stat_dry(stat_dry[1]),
    .stat_held(stat_held[1]),
    .stat_init_done(stat_init_done[1]),
    .stat_clear(clear_pulse),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1]),
    .scan_out(slice_scan_out[1])
  );

  wcb_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .op_valid(op_valid[2]),
    .op_ready(op_ready[2]),
    .op_kind(op_kind[2]),
    .op_tile(op_tile[2]),
    .op_y(op_y[2]),
    .op_half(op_half[2]),
    .op_first_lane(op_first_lane[2]),
    .op_last_lane(op_last_lane[2]),
    .op_first_mask(op_first_mask[2]),
    .op_last_mask(op_last_mask[2]),
    .op_inc(op_inc[2]),
    .op_rule(op_rule[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .res_credit(res_credit[2]),
    .stat_clamp(stat_clamp[2]),
    .stat_dry(stat_dry[2]),
    .stat_held(stat_held[2]),
    .stat_init_done(stat_init_done[2]),
    .stat_clear(clear_pulse),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[2]),
    .scan_out(slice_scan_out[2])
  );

  wcb_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .op_valid(op_valid[3]),
    .op_ready(op_ready[3]),
    .op_kind(op_kind[3]),
    .op_tile(op_tile[3]),
    .op_y(op_y[3]),
    .op_half(op_half[3]),
    .op_first_lane(op_first_lane[3]),
    .op_last_lane(op_last_lane[3]),
    .op_first_mask(op_first_mask[3]),
    .op_last_mask(op_last_mask[3]),
    .op_inc(op_inc[3]),
    .op_rule(op_rule[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .res_credit(res_credit[3]),
    .stat_clamp(stat_clamp[3]),
    .stat_dry(stat_dry[3]),
    .stat_held(stat_held[3]),
    .stat_init_done(stat_init_done[3]),
    .stat_clear(clear_pulse),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3]),
    .scan_out(slice_scan_out[3])
  );

  // result queues below the slices
  wcb_collector u_collector0 (
    .clk(clk),
    .rst_n(collector_rst_n[0]),
    .scan_en(scan_en),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .head_valid(collector_valid[0]),
    .head_data(collector_data[0]),
    .take(take),
    .res_credit(res_credit[0])
  );

  wcb_collector u_collector1 (
    .clk(clk),
    .rst_n(collector_rst_n[1]),
    .scan_en(scan_en),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .head_valid(collector_valid[1]),
    .head_data(collector_data[1]),
    .take(take),
    .res_credit(res_credit[1])
  );

  wcb_collector u_collector2 (
    .clk(clk),
    .rst_n(collector_rst_n[2]),
    .scan_en(scan_en),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .head_valid(collector_valid[2]),
    .head_data(collector_data[2]),
    .take(take),
    .res_credit(res_credit[2])
  );

  wcb_collector u_collector3 (
    .clk(clk),
    .rst_n(collector_rst_n[3]),
    .scan_en(scan_en),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .head_valid(collector_valid[3]),
    .head_data(collector_data[3]),
    .take(take),
    .res_credit(res_credit[3])
  );

  // coverage beats
  wcb_cov_merge u_cov_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .scan_en(scan_en),
    .clear_counters(clear_pulse),
    .head_valid(collector_valid),
    .head_data(collector_data),
    .take(take),
    .cov_valid(cov_valid),
    .cov_ready(cov_ready),
    .cov_data(cov_data),
    .beats_count(beats_count)
  );

  // texture pass-through
  wcb_tex_pipe u_tex_pipe (
    .clk(clk),
    .tex_in_valid(tex_in_valid),
    .tex_in_data(tex_in_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_data(tex_out_data)
  );

  // counters and status to the bus side
  assign snapshot_source = {clear_acknowledge, stat_held, stat_dry, stat_clamp, beats_count, dropped_count,
                            accepted_count};

  wcb_snapshot_cdc #(
    .WIDTH(SNAPSHOT_WIDTH)
  ) u_snapshot_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .source_data(snapshot_source),
    .hclk(hclk),
    .hresetn(hresetn),
    .captured_data(snapshot_data),
    .captured(snapshot_captured)
  );

  assign {snapshot_acknowledge, snapshot_held, snapshot_dry, snapshot_clamp, snapshot_beats, snapshot_dropped,
          snapshot_accepted} = snapshot_data;

  wcb_clear_cdc u_clear_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .start(clear_start),
    .snapshot_captured(snapshot_captured),
    .snapshot_acknowledge(snapshot_acknowledge),
    .busy(clear_busy),
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_pulse(clear_pulse),
    .clear_acknowledge(clear_acknowledge)
  );

  // bus registers
  wcb_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .core_ready(core_ready),
    .snapshot_captured(snapshot_captured),
    .snapshot_accepted(snapshot_accepted),
    .snapshot_dropped(snapshot_dropped),
    .snapshot_beats(snapshot_beats),
    .snapshot_clamp(snapshot_clamp),
    .snapshot_dry(snapshot_dry),
    .snapshot_held(snapshot_held),
    .clear_busy(clear_busy),
    .clear_start(clear_start)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
