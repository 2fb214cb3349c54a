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
  logic [31:0]       found_bits;
  logic [4:0]        found_bit;
  logic              load;
  logic [1:0]        queue_count;
  logic [8:0]        queue_second;
  logic [15:0]       word_enable;
  logic [15:0]       word_clk;
  logic              take_seen;

  // first free pointer, word then bit
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_any[w] = |bitmap[w];
    end
  end

  assign any_free = |word_any;

  always_comb begin
    found_word = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (word_any[w]) begin
        found_word = 4'(w);
      end
    end
  end

  assign found_bits = bitmap[found_word];

  always_comb begin
    found_bit = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (found_bits[b]) begin
        found_bit = 5'(b);
      end
    end
  end

  // two pointers are kept ready. The refill looks at registered state only, so the late take just steers the queue.
  assign load = queue_count != 2'd2 && any_free;
  assign next_valid = queue_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(load) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_pointer <= (queue_count == 2'd2) ? queue_second : {found_word, found_bit};
    end else if (queue_count == 2'd0) begin
      next_pointer <= {found_word, found_bit};
    end
    if (queue_count == 2'd1 && !take) begin
      queue_second <= {found_word, found_bit};
    end
  end

  // bitmap words behind their own clock gates
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_enable[w] = (load && found_word == 4'(w))
                    || (release_valid[0] && release_pointer0[8:5] == 4'(w))
                    || (release_valid[1] && release_pointer1[8:5] == 4'(w));
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic [31:0] word_next;
    logic [31:0] word;

    always_comb begin
      word_next = word;
      if (load && found_word == 4'(w)) begin
        word_next[found_bit] = 1'b0;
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
