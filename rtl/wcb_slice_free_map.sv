module wcb_slice_free_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       take,
  input  logic [1:0] release_valid,
  input  logic [8:0] release_pointer0,
  input  logic [8:0] release_pointer1,
  output logic       next_valid,
  output logic [8:0] next_pointer,
  output logic [9:0] free_count
);

  logic [15:0][31:0] bitmap;
  logic [15:0]       word_any;
  logic              any_free;
  logic [3:0]        found_word;
  logic [15:0]       first_word;
  logic [15:0][31:0] lowest_bit;
  logic [15:0][4:0]  lowest_index;
  logic [4:0]        found_bit;
  logic              load;
  logic [1:0]        queue_count;
  logic [8:0]        queue_second;
  logic [15:0]       word_enable;
  logic [15:0]       word_clk;
  logic              take_seen;
  logic [1:0]        count_kept;
  logic [1:0]        count_taken;
  logic [8:0]        pointer_taken;
  logic [8:0]        pointer_kept;
  logic [8:0]        second_kept;
  logic              reset_hold;

  // first free pointer, word then bit
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_any[w] = |bitmap[w];
    end
  end

  assign any_free = |word_any;

  // first free word, one-hot
  always_comb begin
    found_word = 4'd0;
    for (int w = 0; w < 16; w++) begin
      first_word[w] = word_any[w] && (word_any & 16'((32'd1 << w) - 32'd1)) == 16'd0;
      if (first_word[w]) begin
        found_word = found_word | 4'(w);
      end
    end
  end

  // lowest free bit of every word
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      lowest_index[w] = 5'd0;
      for (int b = 0; b < 32; b++) begin
        lowest_bit[w][b] = bitmap[w][b] && (bitmap[w] & 32'((64'd1 << b) - 64'd1)) == 32'd0;
        if (lowest_bit[w][b]) begin
          lowest_index[w] = lowest_index[w] | 5'(b);
        end
      end
    end
  end

  always_comb begin
    found_bit = 5'd0;
    for (int w = 0; w < 16; w++) begin
      if (first_word[w]) begin
        found_bit = found_bit | lowest_index[w];
      end
    end
  end

  // two pointers are kept ready. The refill looks at registered state only, so the late take just steers the queue.
  assign load = queue_count != 2'd2 && any_free;
  assign next_valid = queue_count != 2'd0;

  // queue for both outcomes of the take
  assign count_kept = queue_count + 2'(load);
  assign count_taken = queue_count + 2'(load) - 2'd1;
  assign pointer_taken = (queue_count == 2'd2) ? queue_second : {found_word, found_bit};
  assign pointer_kept = (queue_count == 2'd0) ? {found_word, found_bit} : next_pointer;
  assign second_kept = (queue_count == 2'd1) ? {found_word, found_bit} : queue_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= take ? count_taken : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    next_pointer <= take ? pointer_taken : pointer_kept;
    queue_second <= take ? queue_second : second_kept;
  end

  // bitmap words behind their own clock gates
  // The gates stay open during reset and for one cycle after it, so the words take their reset value even where
  // reset was low from power-up and never fell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_enable[w] = reset_hold
                    || (load && first_word[w])
                    || (release_valid[0] && release_pointer0[8:5] == 4'(w))
                    || (release_valid[1] && release_pointer1[8:5] == 4'(w));
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic [31:0] word_next;
    logic [31:0] word;

    always_comb begin
      word_next = word;
      if (load && first_word[w]) begin
        word_next = word & ~lowest_bit[w];
      end
      if (release_valid[0] && release_pointer0[8:5] == 4'(w)) begin
        word_next[release_pointer0[4:0]] = 1'b1;
      end
      if (release_valid[1] && release_pointer1[8:5] == 4'(w)) begin
        word_next[release_pointer1[4:0]] = 1'b1;
      end
    end

    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(word_enable[w]),
      .test_enable(scan_en),
      .gated_clk(word_clk[w])
    );

    always_ff @(posedge word_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'hFFFF_FFFF;
      end else begin
        word <= word_next;
      end
    end

    assign bitmap[w] = word;
  end

  // reservable entries, counted a cycle late to keep the take off this path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
      free_count <= 10'd512;
    end else begin
      take_seen <= take;
      free_count <= free_count + 10'(release_valid[0]) + 10'(release_valid[1]) - 10'(take_seen);
    end
  end

endmodule
