module wcb_slice_history (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic                  update,
  input  logic [7:0]            group,
  input  logic [3:0]            words,
  input  logic [127:0]          entries,
  output logic [3:0]            valid,
  output logic [3:0][7:0]       groups,
  output logic [3:0][3:0]       written,
  output logic [3:0][127:0]     results
);

  logic [3:0] enable;
  logic [3:0] entry_clk;
  logic       reset_hold;

  // gates open through reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // newest op in entry 0, passes of one op update it in place
  assign enable[0] = push || update || reset_hold;
  assign enable[1] = push || reset_hold;
  assign enable[2] = push || reset_hold;
  assign enable[3] = push || reset_hold;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(enable[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );
  end

  always_ff @(posedge entry_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      written[0] <= 4'd0;
    end else if (push) begin
      valid[0] <= 1'b1;
      written[0] <= words;
    end else begin
      written[0] <= written[0] | words;
    end
  end

  always_ff @(posedge entry_clk[0]) begin
    if (push) begin
      groups[0] <= group;
    end
    for (int word = 0; word < 4; word++) begin
      if (words[word]) begin
        results[0][32*word +: 32] <= entries[32*word +: 32];
      end
    end
  end

  for (genvar e = 1; e < 4; e++) begin : g_older
    logic         entry_valid;
    logic [3:0]   entry_written;
    logic [7:0]   entry_group;
    logic [127:0] entry_result;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        entry_written <= 4'd0;
      end else begin
        entry_valid <= valid[e-1];
        entry_written <= written[e-1];
      end
    end

    always_ff @(posedge entry_clk[e]) begin
      entry_group <= groups[e-1];
      entry_result <= results[e-1];
    end

    assign valid[e] = entry_valid;
    assign written[e] = entry_written;
    assign groups[e] = entry_group;
    assign results[e] = entry_result;
  end

endmodule
