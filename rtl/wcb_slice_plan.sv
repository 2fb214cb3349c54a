module wcb_slice_plan
  import wcb_pkg::*;
  import wcb_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              p1_valid,
  input  slice_op_t         p1_op,
  input  logic [127:0]      index_data,
  input  logic [3:0]        history_valid,
  input  logic [3:0][7:0]   history_groups,
  input  logic [3:0][3:0]   history_written,
  input  logic [3:0][127:0] history_results,
  input  slice_pass_t       p3_pass,
  input  slice_pass_t       p4_pass,
  input  logic [1:0]        next_valid,
  input  logic [1:0][8:0]   next_pointer,
  input  logic [9:0]        free_count0,
  input  logic [9:0]        free_count1,
  output logic              accept,
  output slice_pass_t       pass_out,
  output logic [1:0]        fragment_read,
  output logic [1:0][8:0]   fragment_address,
  output logic [1:0]        take
);

  logic            valid;
  slice_op_t       op;
  logic            first;
  logic [7:0]      remaining;
  logic [127:0]    saved_entries;
  logic [7:0][1:0] saved_candidate;
  logic [7:0]      saved_reserve;
  logic [7:0]      saved_prefer;
  logic [3:0][4:0] source;
  logic [7:0][1:0] pending;
  logic            more_free1;
  logic            more_free1_after0;
  logic            more_free1_after1;

  logic [7:0]      p1_in_range;
  logic [63:0]     p1_lane_mask;
  logic [7:0]      p1_edge;
  logic [7:0]      p1_full;
  logic [7:0]      edge_range;
  logic [7:0]      full_range;
  logic [7:0]      cover_range;
  logic            stencil_op;
  logic            cover_op;
  logic [127:0]    read_entries;
  logic [127:0]    fresh_entries;
  logic [3:0]      history_hit_p1;
  logic [3:0]      history_hit_held;
  logic [3:0]      p4_words;
  logic [3:0][3:0] written_next;
  logic [3:0][4:0] source_p1;
  logic [3:0][4:0] source_held;
  logic [7:0][1:0] pending_next;
  logic [7:0]      split;
  logic [7:0]      bank;
  logic [7:0][1:0] fresh_candidate;
  logic [7:0]      edge_lane;
  logic [7:0]      fresh_slot;
  logic [7:0]      plain;
  logic [7:0]      fresh_reserve;
  logic [7:0]      fresh_prefer;
  logic [3:0]      split_count0;
  logic [3:0]      split_count1;
  logic            first_choice;
  logic            second_choice;

  logic [127:0]    entries;
  logic [7:0][1:0] candidate;
  logic [7:0]      reserve;
  logic [7:0]      remaining_now;
  logic [7:0]      selected;
  logic [1:0]      taken;
  logic [1:0][2:0] slot_lane;
  logic [1:0]      slot_read;
  logic [1:0]      slot_reserved;
  logic            last;
  logic [3:0][7:0]       prefer_try;
  logic [3:0][7:0][1:0]  want_try;
  logic [3:0][7:0]       use_reserve_try;
  logic [3:0][7:0]       reserve_bank_try;
  logic [3:0][7:0]       selected_try;
  logic [3:0][1:0]       taken_try;
  logic [3:0][1:0][2:0]  slot_lane_try;
  logic [3:0][1:0]       slot_reserved_try;
  logic [3:0]            last_try;
  logic [1:0]            choice_taken;

  // lane classes in P1
  wcb_slice_lane_mask u_lane_mask (
    .first_lane(p1_op.first_lane),
    .last_lane(p1_op.last_lane),
    .first_mask(p1_op.first_mask),
    .last_mask(p1_op.last_mask),
    .in_range(p1_in_range),
    .lane_mask(p1_lane_mask)
  );

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] mask;
      mask = p1_lane_mask[8*lane +: 8];
      p1_edge[lane] = p1_in_range[lane] && mask != 8'h00 && mask != 8'hFF;
      p1_full[lane] = p1_in_range[lane] && mask == 8'hFF;
    end
  end

  assign stencil_op = valid && op.kind == OP_STENCIL;
  assign cover_op = valid && op.kind == OP_COVER;

  // index view after every op that has left P4, later passes refresh the kept view
  // Each word comes whole from one source, and a read that met a write to its word at the same edge is never used.
  assign read_entries = first ? index_data : saved_entries;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      fresh_entries[32*word +: 32] = {32{source[word][4]}} & read_entries[32*word +: 32];
      for (int e = 0; e < 4; e++) begin
        fresh_entries[32*word +: 32] = fresh_entries[32*word +: 32] | ({32{source[word][e]}} & history_results[e][32*word +: 32]);
      end
    end
  end

  // history entries that match the op in P2 next cycle, after this cycle's push
  always_comb begin
    logic push;
    push = p4_pass.valid && p4_pass.first_pass;
    history_hit_p1[0] = push ? p4_pass.op.group == p1_op.group : history_valid[0] && history_groups[0] == p1_op.group;
    history_hit_held[0] = push ? p4_pass.op.group == op.group : history_valid[0] && history_groups[0] == op.group;
    for (int e = 1; e < 4; e++) begin
      if (push) begin
        history_hit_p1[e] = history_valid[e-1] && history_groups[e-1] == p1_op.group;
        history_hit_held[e] = history_valid[e-1] && history_groups[e-1] == op.group;
      end else begin
        history_hit_p1[e] = history_valid[e] && history_groups[e] == p1_op.group;
        history_hit_held[e] = history_valid[e] && history_groups[e] == op.group;
      end
    end
  end

  // newest source of every word, chosen a cycle ahead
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
      source_p1[word] = 5'b10000;
      source_held[word] = 5'b10000;
      for (int e = 3; e >= 0; e--) begin
        if (history_hit_p1[e] && written_next[e][word]) begin
          source_p1[word] = 5'(1 << e);
        end
        if (history_hit_held[e] && written_next[e][word]) begin
          source_held[word] = 5'(1 << e);
        end
      end
    end
  end

  // banks that passes still in P3 and P4 may leave a pixel in, taken a cycle ahead
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pending_next[lane] = 2'b00;
      for (int b = 0; b < 2; b++) begin
        if (pass_out.valid && pass_out.op.group == p1_op.group && pass_out.slot_valid[b] && pass_out.slot_lane[b] == 3'(lane)) begin
          pending_next[lane][b] = 1'b1;
        end
        if (p3_pass.valid && p3_pass.op.group == p1_op.group && p3_pass.slot_valid[b] && p3_pass.slot_lane[b] == 3'(lane)) begin
          pending_next[lane][b] = 1'b1;
        end
      end
    end
  end

  // lane needs
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      split[lane] = fresh_entries[16*lane + ENTRY_SPLIT];
      bank[lane] = fresh_entries[16*lane + ENTRY_BANK];
      fresh_candidate[lane] = pending[lane];
      if (split[lane]) begin
        fresh_candidate[lane][bank[lane]] = 1'b1;
      end
      edge_lane[lane] = stencil_op && edge_range[lane];
      fresh_slot[lane] = edge_lane[lane] || (cover_op && cover_range[lane] && fresh_candidate[lane] != 2'b00);
      plain[lane] = 1'b0;
      if (stencil_op) begin
        plain[lane] = full_range[lane];
      end
      if (cover_op) begin
        plain[lane] = cover_range[lane] && fresh_candidate[lane] == 2'b00;
      end
      fresh_reserve[lane] = edge_lane[lane] && (!split[lane] || pending[lane] != 2'b00);
    end
  end

  // bank for a new split, fewer split pixels of the group first
  always_comb begin
    split_count0 = 4'd0;
    split_count1 = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (split[lane] && !bank[lane]) begin
        split_count0 = split_count0 + 4'd1;
      end
      if (split[lane] && bank[lane]) begin
        split_count1 = split_count1 + 4'd1;
      end
    end
  end

  // Both choices come from the difference of the counts alone, the second without waiting for the first.
  always_comb begin
    logic signed [4:0] difference;
    difference = $signed({1'b0, split_count1}) - $signed({1'b0, split_count0});
    if (difference >= 5'sd2) begin
      first_choice = 1'b0;
      second_choice = 1'b0;
    end else if (difference == 5'sd1) begin
      first_choice = 1'b0;
      second_choice = more_free1_after0;
    end else if (difference == 5'sd0) begin
      first_choice = more_free1;
      second_choice = !more_free1;
    end else if (difference == -5'sd1) begin
      first_choice = 1'b1;
      second_choice = more_free1_after1;
    end else begin
      first_choice = 1'b1;
      second_choice = 1'b1;
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (fresh_candidate[lane] != 2'b00) begin
        fresh_prefer[lane] = !fresh_candidate[lane][0];
      end else begin
        fresh_prefer[lane] = seen ? second_choice : first_choice;
        if (fresh_reserve[lane]) begin
          seen = 1'b1;
        end
      end
    end
  end

  // plan of the first cycle is kept for later passes
  assign entries = fresh_entries;
  assign candidate = first ? fresh_candidate : saved_candidate;
  assign reserve = first ? fresh_reserve : saved_reserve;
  assign remaining_now = first ? fresh_slot : remaining;

  // The pass is planned for all four outcomes of the two bank choices, which come late from the split counts,
  // and the choices only select the result.
  always_comb begin
    logic [7:0] seen_before;
    logic       seen;
    seen = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      seen_before[lane] = seen;
      if (fresh_candidate[lane] == 2'b00 && fresh_reserve[lane]) begin
        seen = 1'b1;
      end
    end
    for (int choice = 0; choice < 4; choice++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!first) begin
          prefer_try[choice][lane] = saved_prefer[lane];
        end else if (fresh_candidate[lane] != 2'b00) begin
          prefer_try[choice][lane] = !fresh_candidate[lane][0];
        end else begin
          prefer_try[choice][lane] = seen_before[lane] ? choice[1] : choice[0];
        end
      end
    end
  end

  // banks each lane needs in this pass
  always_comb begin
    for (int choice = 0; choice < 4; choice++) begin
      for (int lane = 0; lane < 8; lane++) begin
        want_try[choice][lane] = candidate[lane];
        use_reserve_try[choice][lane] = 1'b0;
        reserve_bank_try[choice][lane] = prefer_try[choice][lane];
        if (reserve[lane]) begin
          if (next_valid[prefer_try[choice][lane]]) begin
            use_reserve_try[choice][lane] = 1'b1;
          end else if (next_valid[!prefer_try[choice][lane]]) begin
            use_reserve_try[choice][lane] = 1'b1;
            reserve_bank_try[choice][lane] = !prefer_try[choice][lane];
          end
        end
        if (use_reserve_try[choice][lane]) begin
          want_try[choice][lane][reserve_bank_try[choice][lane]] = 1'b1;
        end
      end
    end
  end

  // pass selection: the lowest lane of each bank, or the lowest lane alone when it needs both
  always_comb begin
    logic [2:0] lowest;
    logic       lowest_both;
    logic [1:0] found;
    lowest = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (remaining_now[lane]) begin
        lowest = 3'(lane);
      end
    end
    for (int choice = 0; choice < 4; choice++) begin
      lowest_both = remaining_now[lowest] && want_try[choice][lowest] == 2'b11;
      found = 2'b00;
      slot_lane_try[choice] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int lane = 7; lane >= 0; lane--) begin
          if (remaining_now[lane] && want_try[choice][lane] == 2'(1 << b)) begin
            found[b] = 1'b1;
            slot_lane_try[choice][b] = 3'(lane);
          end
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        selected_try[choice][lane] = remaining_now[lane] && want_try[choice][lane] == 2'b00;
      end
      if (lowest_both) begin
        taken_try[choice] = 2'b11;
        slot_lane_try[choice][0] = lowest;
        slot_lane_try[choice][1] = lowest;
        selected_try[choice][lowest] = 1'b1;
      end else begin
        taken_try[choice] = found;
        for (int b = 0; b < 2; b++) begin
          if (found[b]) begin
            selected_try[choice][slot_lane_try[choice][b]] = 1'b1;
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        slot_reserved_try[choice][b] = taken_try[choice][b] && use_reserve_try[choice][slot_lane_try[choice][b]]
                                    && reserve_bank_try[choice][slot_lane_try[choice][b]] == 1'(b);
      end
    end
  end

  // The pass is the last when no bank is wanted by two lanes and no lane that wants both banks has a lower lane
  // still waiting, which is what the selection below takes.
  always_comb begin
    logic [1:0][7:0] needs;
    logic [7:0]      both;
    for (int choice = 0; choice < 4; choice++) begin
      for (int lane = 0; lane < 8; lane++) begin
        needs[0][lane] = remaining_now[lane] && want_try[choice][lane][0];
        needs[1][lane] = remaining_now[lane] && want_try[choice][lane][1];
        both[lane] = remaining_now[lane] && want_try[choice][lane] == 2'b11;
      end
      last_try[choice] = 1'b1;
      for (int lane = 1; lane < 8; lane++) begin
        for (int b = 0; b < 2; b++) begin
          if (needs[b][lane] && |(needs[b] & 8'((1 << lane) - 1))) begin
            last_try[choice] = 1'b0;
          end
        end
        if (both[lane] && |(remaining_now & 8'((1 << lane) - 1))) begin
          last_try[choice] = 1'b0;
        end
      end
    end
  end

  // plan of the chosen banks
  assign choice_taken = first ? {second_choice, first_choice} : 2'd0;
  assign selected = selected_try[choice_taken];
  assign taken = taken_try[choice_taken];
  assign slot_lane = slot_lane_try[choice_taken];
  assign slot_reserved = slot_reserved_try[choice_taken];
  assign last = last_try[choice_taken];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_read[b] = taken[b] && entries[16*slot_lane[b] + ENTRY_SPLIT] && entries[16*slot_lane[b] + ENTRY_BANK] == 1'(b);
    end
  end

  assign accept = !valid || last;

  // pass to P3
  always_comb begin
    pass_out.valid = valid;
    pass_out.op = op;
    pass_out.first_pass = first;
    pass_out.last_pass = last;
    pass_out.lanes = selected | (first ? plain : 8'd0);
    pass_out.entries = entries;
    pass_out.slot_valid = taken;
    pass_out.slot_lane = slot_lane;
    pass_out.slot_reserved = slot_reserved;
    pass_out.slot_pointer = next_pointer;
  end

  assign take = valid ? slot_reserved : 2'b00;

  // fragment reads on port A
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fragment_read[b] = valid && slot_read[b];
      fragment_address[b] = entries[16*slot_lane[b] +: 9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      remaining <= 8'd0;
    end else if (accept) begin
      valid <= p1_valid;
      first <= 1'b1;
      remaining <= 8'd0;
    end else begin
      first <= 1'b0;
      remaining <= remaining_now & ~selected;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op <= p1_op;
      edge_range <= (p1_op.kind == OP_STENCIL && p1_op.inc != 5'd0) ? p1_edge : 8'd0;
      full_range <= (p1_op.kind == OP_STENCIL && p1_op.inc != 5'd0) ? p1_full : 8'd0;
      cover_range <= (p1_op.kind == OP_COVER) ? p1_in_range : 8'd0;
      pending <= pending_next;
      source <= source_p1;
    end else begin
      source <= source_held;
    end
    if (first) begin
      saved_entries <= fresh_entries;
      saved_candidate <= fresh_candidate;
      saved_reserve <= fresh_reserve;
      saved_prefer <= fresh_prefer;
    end
    more_free1 <= free_count1 > free_count0;
    more_free1_after0 <= {1'b0, free_count1} + 11'd1 > {1'b0, free_count0};
    more_free1_after1 <= {1'b0, free_count1} > {1'b0, free_count0} + 11'd1;
  end

endmodule
