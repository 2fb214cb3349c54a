module wcb_distributor
  import wcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear_counters,
  input  logic                 span_valid,
  input  logic [63:SPAN_RESERVED_HI+1] span_data,
  input  logic                 span_malformed,
  input  logic                 span_skip,
  input  logic                 span_single_quad,
  input  logic [2*SLICES-1:0]  span_touched,
  output logic                 span_pop,
  input  logic [SLICES-1:0]    feeder_freed,
  output logic [SLICES-1:0]    op_valid,
  output logic [SLICES-1:0][1:0] op_kind,
  output logic                 op_tile,
  output logic [5:0]           op_y,
  output logic                 op_half,
  output logic [SLICES-1:0][2:0] op_first_lane,
  output logic [SLICES-1:0][2:0] op_last_lane,
  output logic [SLICES-1:0][7:0] op_first_mask,
  output logic [SLICES-1:0][7:0] op_last_mask,
  output logic [4:0]           op_inc,
  output logic                 op_rule,
  output logic [15:0]          dropped_count
);

  localparam int CREDIT_BITS = $clog2(FEEDER_DEPTH + 1);

  logic       cover_span;
  logic [5:0] first_x;
  logic [4:0] last_x;
  logic [7:0] first_mask;
  logic [7:0] last_mask;
  logic       second_half;
  logic       last_quad;
  logic       feeders_ready;
  logic       issue;
  logic       dropped;

  logic [SLICES-1:0] touched;
  logic [SLICES-1:0] needed;
  logic [SLICES-1:0] holds_first;
  logic [SLICES-1:0] holds_last;
  logic [SLICES-1:0] feeder_space;
  logic [SLICES-1:0][CREDIT_BITS-1:0] feeder_credits;
  logic [SLICES-1:0][CREDIT_BITS-1:0] feeder_credits_next;

  // span fields
  assign cover_span = span_data[SPAN_KIND];
  assign op_tile = span_data[SPAN_TILE];
  assign op_y = span_data[SPAN_Y_HI:SPAN_Y_LO];
  assign first_x = span_data[SPAN_FIRST_X_HI:SPAN_FIRST_X_LO];
  assign last_x = span_data[SPAN_LAST_X_HI-1:SPAN_LAST_X_LO];
  assign op_inc = span_data[SPAN_INC_HI:SPAN_INC_LO];
  assign op_rule = span_data[SPAN_RULE];
  assign first_mask = span_data[SPAN_FIRST_MASK_HI:SPAN_FIRST_MASK_LO];
  assign last_mask = span_data[SPAN_LAST_MASK_HI:SPAN_LAST_MASK_LO];

  // quad walk
  // the second quad of a span is always its last and never holds its first pixel, which lets the walk
  // register alone select between them
  assign op_half = second_half | first_x[5];
  assign last_quad = second_half | span_single_quad;

  // per-slice ops
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      holds_first[s] = ~second_half & (first_x[4:3] == 2'(s));
      holds_last[s] = last_quad & (last_x[4:3] == 2'(s));
      touched[s] = second_half ? span_touched[SLICES + s] : span_touched[s];
      needed[s] = cover_span | touched[s];
      op_kind[s] = !touched[s] ? OP_EMPTY : cover_span ? OP_COVER : OP_STENCIL;
      op_first_lane[s] = holds_first[s] ? first_x[2:0] : 3'd0;
      op_last_lane[s] = holds_last[s] ? last_x[2:0] : 3'd7;
      op_first_mask[s] = holds_first[s] ? first_mask : 8'hff;
      op_last_mask[s] = holds_last[s] ? last_mask : 8'hff;
    end
  end

  // issue and pop
  assign feeders_ready = &(feeder_space | ~needed);
  assign issue = span_valid & ~span_skip & feeders_ready;
  assign op_valid = {SLICES{issue}} & needed;
  assign span_pop = span_valid & (span_skip | (feeders_ready & last_quad));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else if (span_pop) begin
      second_half <= 1'b0;
    end else if (issue) begin
      second_half <= 1'b1;
    end
  end

  // free feeder entries
  // a count takes a push at once and a pop one edge late from the freed pulse, and never overstates the room
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      feeder_credits_next[s] = feeder_credits[s] - CREDIT_BITS'(op_valid[s]) + CREDIT_BITS'(feeder_freed[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        feeder_credits[s] <= CREDIT_BITS'(FEEDER_DEPTH);
        feeder_space[s] <= 1'b1;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        feeder_credits[s] <= feeder_credits_next[s];
        feeder_space[s] <= (feeder_credits_next[s] != '0);
      end
    end
  end

  // malformed spans
  assign dropped = span_valid & span_malformed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (clear_counters) begin
      dropped_count <= '0;
    end else if (dropped && dropped_count != 16'hffff) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

endmodule
