module wcb_slice_update
  import wcb_pkg::*;
  import wcb_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  slice_pass_t       pass_in,
  input  logic [1:0][31:0]  fragment_data,
  input  logic [3:0]        history_valid,
  input  logic [3:0][7:0]   history_groups,
  input  logic [3:0][3:0]   history_written,
  input  logic [3:0][127:0] history_results,
  input  logic              stat_clear,
  output slice_pass_t       p3_pass,
  output slice_pass_t       p4_pass,
  output logic              history_push,
  output logic              history_update,
  output logic [7:0]        history_group,
  output logic [3:0]        history_words,
  output logic [127:0]      history_entries,
  output logic [3:0]        index_write,
  output logic [7:0]        index_address,
  output logic [127:0]      index_data,
  output logic [127:0]      index_mask,
  output logic [1:0]        fragment_write,
  output logic [1:0][8:0]   fragment_address,
  output logic [1:0][31:0]  fragment_write_data,
  output logic [1:0][31:0]  fragment_mask,
  output logic [1:0][1:0]   release_valid,
  output logic [1:0][8:0]   free_pointer,
  output logic [1:0][8:0]   return_pointer,
  output logic              res_valid,
  output logic [63:0]       res_data,
  output logic [15:0]       stat_clamp,
  output logic [15:0]       stat_dry,
  output logic [10:0]       stat_held
);

  logic              p3_valid;
  slice_pass_t       p3_body;
  logic              p4_valid;
  slice_pass_t       p4_body;
  logic [3:0]        history_hit_next;
  logic [3:0]        p4_words;
  logic [3:0][3:0]   written_next;
  logic [3:0][4:0]   source_next;
  logic [3:0][4:0]   source;
  logic [7:0]        p3_in_range;
  logic [63:0]       p3_lane_mask;
  logic [1:0]        freed_seen;
  logic [1:0]        returned_seen;
  logic [1:0][8:0]   freed_pointer;
  logic [1:0][8:0]   returned_pointer;
  logic [1:0][1:0]   newer_hit;
  logic [1:0]        older_match;
  logic [1:0][1:0]   newer_hit_next;
  logic [1:0]        older_match_next;
  logic [1:0][4:0]   last_base;
  logic [1:0]        last_merge;
  logic [1:0][8:0]   last_pointer;
  logic [1:0][15:0]  slot_view;
  logic [1:0][15:0]  slot_view_next;
  slice_write_t [1:0] last_write;
  slice_write_t [1:0] older_write;

  logic [7:0]        in_range;
  logic [63:0]       lane_mask;
  logic              stencil_op;
  logic              cover_op;
  logic [127:0]      entries;
  logic [7:0]        uniform;
  logic [7:0]        uniform_next;
  logic [7:0]        partial;
  logic [7:0]        would_split;
  logic [10:0]       space;
  logic [3:0]        room;
  logic [7:0]        admitted_fresh;
  logic [7:0]        admitted_saved;
  logic [7:0]        admitted;
  logic [3:0]        admitted_count;
  logic [3:0]        refused_count;

  logic [1:0][15:0]  slot_entry_in;
  logic [1:0]        slot_split;
  logic [1:0][7:0]   slot_mask;
  logic [1:0]        owned;
  logic [1:0]        fresh;
  logic [1:0][31:0]  slot_fragment;
  logic [1:0][4:0]   slot_base;
  logic [1:0][4:0]   new_base;
  logic [1:0][31:0]  new_deltas;
  logic [1:0]        merge;
  logic [1:0]        clamp;
  logic [1:0][39:0]  samples;
  logic [1:0]        handled;
  logic [1:0]        freed;
  logic [1:0]        returned;
  logic [1:0]        clamped;
  logic [1:0][8:0]   write_pointer;
  logic [1:0][15:0]  slot_entry_out;
  logic [1:0][7:0]   slot_coverage;

  logic [127:0]      new_entries;
  logic [127:0]      plain_entries;
  logic [63:0]       pass_coverage;
  logic [63:0]       coverage_next;
  logic [10:0]       space_count;
  logic [3:0]        admitted_seen;
  logic [1:0]        release_count;
  logic [1:0]        release_next;
  logic [1:0]        clamped_seen;
  logic [3:0]        refused_seen;

  // P3 and P4 pass registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p3_valid <= pass_in.valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_body <= pass_in;
    p4_body <= p3_body;
    newer_hit <= newer_hit_next;
    older_match <= older_match_next;
    source <= source_next;
    uniform <= uniform_next;
    slot_view <= slot_view_next;
    in_range <= p3_in_range;
    lane_mask <= p3_lane_mask;
    for (int b = 0; b < 2; b++) begin
      slot_mask[b] <= p3_lane_mask[8*p3_pass.slot_lane[b] +: 8];
    end
  end

  // uniform lanes for admission
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [4:0] pick;
      logic [3:0] split;
      pick = source_next[lane/2];
      if (p4_pass.valid && p4_words[lane/2]) begin
        split[0] = new_entries[16*lane + ENTRY_SPLIT];
      end else begin
        split[0] = history_results[0][16*lane + ENTRY_SPLIT];
      end
      for (int e = 1; e < 4; e++) begin
        if (p4_pass.valid && p4_pass.first_pass) begin
          split[e] = history_results[e-1][16*lane + ENTRY_SPLIT];
        end else begin
          split[e] = history_results[e][16*lane + ENTRY_SPLIT];
        end
      end
      uniform_next[lane] = !((pick[4] && p3_pass.entries[16*lane + ENTRY_SPLIT]) || |(pick[3:0] & split));
    end
  end

  // slot pixel entries one stage early
  // The op now in P4 gives only its plain lanes here. Its slot pixels are forwarded from the slot registers.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [2:0]       lane;
      logic [4:0]       pick;
      logic [3:0][15:0] older;
      lane = p3_pass.slot_lane[b];
      pick = source_next[lane/2];
      if (p4_pass.valid && p4_words[lane/2]) begin
        older[0] = plain_entries[16*lane +: 16];
      end else begin
        older[0] = history_results[0][16*lane +: 16];
      end
      for (int e = 1; e < 4; e++) begin
        if (p4_pass.valid && p4_pass.first_pass) begin
          older[e] = history_results[e-1][16*lane +: 16];
        end else begin
          older[e] = history_results[e][16*lane +: 16];
        end
      end
      slot_view_next[b] = {16{pick[4]}} & p3_pass.entries[16*lane +: 16];
      for (int e = 0; e < 4; e++) begin
        slot_view_next[b] = slot_view_next[b] | ({16{pick[e]}} & older[e]);
      end
    end
  end

  always_comb begin
    p3_pass = p3_body;
    p3_pass.valid = p3_valid;
    p4_pass = p4_body;
    p4_pass.valid = p4_valid;
  end

  // forwarding matched one stage early
  // A pixel that the op ahead updates in a slot is taken from that slot's registers and not from its index
  // entry, so the slot history never waits for the sample update. Either bank can hold it after a fallback.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int other = 0; other < 2; other++) begin
        newer_hit_next[b][other] = p3_pass.slot_valid[b] && handled[other]
                                && p4_pass.op.group == p3_pass.op.group
                                && p4_pass.slot_lane[other] == p3_pass.slot_lane[b];
      end
      older_match_next[b] = p3_pass.slot_valid[b] && last_write[b].valid
                         && last_write[b].group == p3_pass.op.group
                         && last_write[b].lane == p3_pass.slot_lane[b];
    end
  end

  // lane masks and history matches one stage early
  wcb_slice_lane_mask u_lane_mask (
    .first_lane(p3_pass.op.first_lane),
    .last_lane(p3_pass.op.last_lane),
    .first_mask(p3_pass.op.first_mask),
    .last_mask(p3_pass.op.last_mask),
    .in_range(p3_in_range),
    .lane_mask(p3_lane_mask)
  );

  always_comb begin
    logic push;
    push = p4_pass.valid && p4_pass.first_pass;
    history_hit_next[0] = push ? p4_pass.op.group == p3_pass.op.group : history_valid[0] && history_groups[0] == p3_pass.op.group;
    for (int e = 1; e < 4; e++) begin
      if (push) begin
        history_hit_next[e] = history_valid[e-1] && history_groups[e-1] == p3_pass.op.group;
      end else begin
        history_hit_next[e] = history_valid[e] && history_groups[e] == p3_pass.op.group;
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      p4_words[word] = p4_pass.lanes[2*word +: 2] != 2'b00;
    end
  end

  always_comb begin
    logic push;
    push = p4_pass.valid && p4_pass.first_pass;
    if (push) begin
      written_next[0] = p4_words;
    end else if (p4_pass.valid) begin
      written_next[0] = history_written[0] | p4_words;
    end else begin
      written_next[0] = history_written[0];
    end
    for (int e = 1; e < 4; e++) begin
      written_next[e] = push ? history_written[e-1] : history_written[e];
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      source_next[word] = 5'b10000;
      for (int e = 3; e >= 0; e--) begin
        if (history_hit_next[e] && written_next[e][word]) begin
          source_next[word] = 5'(1 << e);
        end
      end
    end
  end

  assign stencil_op = p4_pass.valid && p4_pass.op.kind == OP_STENCIL;
  assign cover_op = p4_pass.valid && p4_pass.op.kind == OP_COVER;

  // final index forwarding
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      entries[32*word +: 32] = {32{source[word][4]}} & p4_pass.entries[32*word +: 32];
      for (int e = 0; e < 4; e++) begin
        entries[32*word +: 32] = entries[32*word +: 32] | ({32{source[word][e]}} & history_results[e][32*word +: 32]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] mask;
      mask = lane_mask[8*lane +: 8];
      partial[lane] = in_range[lane] && mask != 8'h00 && mask != 8'hFF;
      would_split[lane] = stencil_op && partial[lane] && p4_pass.op.inc != 5'd0 && uniform[lane];
    end
  end

  // pool admission in lane order from the in-order count
  // The free space register takes the admissions and frees of an op a cycle late, so the room of the next op is
  // found from registers alone.
  assign space = space_count - 11'(admitted_seen) + 11'(release_count);
  assign room = (space > 11'd8) ? 4'd8 : space[3:0];

  always_comb begin
    logic [3:0] rank;
    rank = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      admitted_fresh[lane] = would_split[lane] && rank < room;
      if (would_split[lane]) begin
        rank = rank + 4'd1;
      end
    end
  end

  assign admitted = p4_pass.first_pass ? admitted_fresh : admitted_saved;

  always_comb begin
    logic [3:0] wanted;
    wanted = 4'($countones(would_split));
    admitted_count = (wanted < room) ? wanted : room;
    refused_count = wanted - admitted_count;
    if (!p4_pass.first_pass) begin
      admitted_count = 4'd0;
      refused_count = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_pass.valid && p4_pass.first_pass) begin
      admitted_saved <= admitted_fresh;
    end
  end

  // one split pixel per bank and pass
  for (genvar b = 0; b < 2; b++) begin : g_slot
    // slot pixel entry
    always_comb begin
      slot_entry_in[b] = slot_view[b];
      for (int other = 0; other < 2; other++) begin
        if (newer_hit[b][other]) begin
          slot_entry_in[b] = last_merge[other] ? {11'd0, last_base[other]} : {1'b1, last_base[other], 1'(other), last_pointer[other]};
        end
      end
    end

    assign slot_split[b] = slot_entry_in[b][ENTRY_SPLIT];
    assign owned[b] = p4_pass.slot_valid[b] && slot_split[b] && slot_entry_in[b][ENTRY_BANK] == 1'(b);
    assign fresh[b] = stencil_op && p4_pass.slot_valid[b] && !slot_split[b]
                   && admitted[p4_pass.slot_lane[b]] && p4_pass.slot_reserved[b];

    // a uniform pixel enters the update as a split one with zero deltas
    always_comb begin
      if (newer_hit[b][0]) begin
        slot_fragment[b] = last_write[0].data;
      end else if (newer_hit[b][1]) begin
        slot_fragment[b] = last_write[1].data;
      end else if (!slot_view[b][ENTRY_SPLIT]) begin
        slot_fragment[b] = 32'd0;
      end else if (older_match[b] && older_write[b].valid) begin
        slot_fragment[b] = older_write[b].data;
      end else begin
        slot_fragment[b] = fragment_data[b];
      end
    end

    always_comb begin
      slot_base[b] = slot_view[b][ENTRY_SPLIT] ? slot_view[b][14:10] : slot_view[b][4:0];
      for (int other = 0; other < 2; other++) begin
        if (newer_hit[b][other]) begin
          slot_base[b] = last_base[other];
        end
      end
    end

    wcb_slice_sample_update u_sample_update (
      .base(slot_base[b]),
      .deltas(slot_fragment[b]),
      .mask(slot_mask[b]),
      .inc(stencil_op ? p4_pass.op.inc : 5'd0),
      .new_base(new_base[b]),
      .new_deltas(new_deltas[b]),
      .merge(merge[b]),
      .clamp(clamp[b]),
      .samples(samples[b])
    );

    assign handled[b] = stencil_op && (owned[b] || fresh[b]);
    assign freed[b] = owned[b] && (cover_op || (stencil_op && merge[b]));
    assign returned[b] = p4_pass.valid && p4_pass.slot_reserved[b] && !fresh[b];
    assign clamped[b] = stencil_op && (owned[b] || fresh[b]) && clamp[b];
    assign write_pointer[b] = owned[b] ? slot_entry_in[b][8:0] : p4_pass.slot_pointer[b];
    assign slot_entry_out[b] = merge[b] ? {11'd0, new_base[b]} : {1'b1, new_base[b], 1'(b), write_pointer[b]};

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        if (p4_pass.op.rule) begin
          slot_coverage[b][s] = slot_mask[b][s] && samples[b][5*s];
        end else begin
          slot_coverage[b][s] = slot_mask[b][s] && samples[b][5*s +: 5] != 5'd0;
        end
      end
    end

    // A merged pixel still writes its zero deltas to the pointer that it frees, so the write does not wait for
    // the merge test. Nothing reads that word before the pointer is reserved again.
    assign fragment_write[b] = handled[b];
    assign fragment_address[b] = write_pointer[b];
    assign fragment_write_data[b] = new_deltas[b];
    assign fragment_mask[b] = 32'hFFFF_FFFF;

    assign release_valid[b] = {returned_seen[b], freed_seen[b]};
    assign free_pointer[b] = freed_pointer[b];
    assign return_pointer[b] = returned_pointer[b];
  end

  // new index entries and coverage of every lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] entry;
      logic [7:0]  mask;
      logic [4:0]  count;
      logic        handled0;
      logic        handled1;
      logic        hit;
      entry = entries[16*lane +: 16];
      mask = lane_mask[8*lane +: 8];
      count = entry[4:0];
      handled0 = p4_pass.slot_valid[0] && p4_pass.slot_lane[0] == 3'(lane) && (owned[0] || fresh[0]);
      handled1 = p4_pass.slot_valid[1] && p4_pass.slot_lane[1] == 3'(lane) && (owned[1] || fresh[1]);
      if (!p4_pass.lanes[lane]) begin
        plain_entries[16*lane +: 16] = entry;
      end else if (cover_op) begin
        plain_entries[16*lane +: 16] = 16'd0;
      end else if (uniform[lane]) begin
        if (mask == 8'hFF || (partial[lane] && $countones(mask) > 4)) begin
          plain_entries[16*lane +: 16] = {11'd0, count + p4_pass.op.inc};
        end else begin
          plain_entries[16*lane +: 16] = entry;
        end
      end else begin
        if (mask == 8'hFF) begin
          plain_entries[16*lane +: 16] = {entry[15], entry[14:10] + p4_pass.op.inc, entry[9:0]};
        end else begin
          plain_entries[16*lane +: 16] = entry;
        end
      end

      if (cover_op || !p4_pass.lanes[lane]) begin
        new_entries[16*lane +: 16] = plain_entries[16*lane +: 16];
      end else if (handled0) begin
        new_entries[16*lane +: 16] = slot_entry_out[0];
      end else if (handled1) begin
        new_entries[16*lane +: 16] = slot_entry_out[1];
      end else begin
        new_entries[16*lane +: 16] = plain_entries[16*lane +: 16];
      end

      hit = p4_pass.op.rule ? count[0] : count != 5'd0;
      if (!cover_op || !p4_pass.lanes[lane]) begin
        pass_coverage[8*lane +: 8] = 8'd0;
      end else if (handled0) begin
        pass_coverage[8*lane +: 8] = slot_coverage[0];
      end else if (handled1) begin
        pass_coverage[8*lane +: 8] = slot_coverage[1];
      end else begin
        pass_coverage[8*lane +: 8] = mask & {8{hit}};
      end
    end
  end

  // index write on port B, whole words
  // The pixel that the pass leaves in a written word is written back as forwarded, and the history takes the word.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      index_write[macro] = p4_pass.valid && p4_words[macro];
      index_mask[32*macro +: 32] = {32{p4_words[macro]}};
    end
  end

  assign index_address = p4_pass.op.group;
  assign index_data = new_entries;

  // history of the last ops
  assign history_push = p4_pass.valid && p4_pass.first_pass;
  assign history_update = p4_pass.valid && !p4_pass.first_pass;
  assign history_group = p4_pass.op.group;
  assign history_words = p4_words;
  assign history_entries = new_entries;

  // last two fragment writes of each bank, aged every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= '0;
      older_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        last_write[b].valid <= handled[b];
        last_write[b].group <= p4_pass.op.group;
        last_write[b].lane <= p4_pass.slot_lane[b];
        last_write[b].data <= new_deltas[b];
      end
      older_write <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    last_base <= new_base;
    last_merge <= merge;
    last_pointer <= write_pointer;
  end

  // result of a cover or empty op after its last pass
  // The result register also gathers the coverage of the passes, which run in back-to-back cycles, so res_data
  // holds a result only in the cycle in which res_valid is high.
  assign coverage_next = (p4_pass.first_pass ? 64'd0 : res_data) | pass_coverage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else begin
      res_valid <= p4_pass.valid && p4_pass.last_pass && p4_pass.op.kind != OP_STENCIL;
      res_data <= coverage_next;
    end
  end

  // pointers go back to the free maps a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_seen <= 2'b00;
      returned_seen <= 2'b00;
    end else begin
      freed_seen <= freed;
      returned_seen <= returned;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      freed_pointer[b] <= slot_entry_in[b][8:0];
      returned_pointer[b] <= p4_pass.slot_pointer[b];
    end
  end

  // split pixels held, frees counted one cycle late
  assign release_next = 2'(freed[0]) + 2'(freed[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_count <= 11'(FRAG_CAPACITY);
      admitted_seen <= 4'd0;
      release_count <= 2'd0;
    end else begin
      space_count <= space;
      admitted_seen <= admitted_count;
      release_count <= release_next;
    end
  end

  assign stat_held = 11'(FRAG_CAPACITY) - space_count;

  // sticky counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped_seen <= 2'b00;
      refused_seen <= 4'd0;
    end else begin
      clamped_seen <= clamped;
      refused_seen <= refused_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_clamp <= 16'd0;
      stat_dry <= 16'd0;
    end else if (stat_clear) begin
      stat_clamp <= 16'd0;
      stat_dry <= 16'd0;
    end else begin
      if ({1'b0, stat_clamp} + 17'(clamped_seen[0]) + 17'(clamped_seen[1]) > 17'hFFFF) begin
        stat_clamp <= 16'hFFFF;
      end else begin
        stat_clamp <= stat_clamp + 16'(clamped_seen[0]) + 16'(clamped_seen[1]);
      end
      if ({1'b0, stat_dry} + 17'(refused_seen) > 17'hFFFF) begin
        stat_dry <= 16'hFFFF;
      end else begin
        stat_dry <= stat_dry + 16'(refused_seen);
      end
    end
  end

endmodule
