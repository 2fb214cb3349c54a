module wcb_cov_merge
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear_counters,
  input  logic [SLICES-1:0]        head_valid,
  input  logic [SLICES-1:0][63:0]  head_data,
  output logic                     take,
  output logic                     cov_valid,
  input  logic                     cov_ready,
  output logic [255:0]             cov_data,
  output logic [31:0]              beats_count
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         cov_free;
  logic         cov_load;
  logic         skid_load;
  logic         cov_clk;
  logic         skid_clk;
  logic         beat_sent;

  // one entry from every collector per beat
  // the merge watches the skid register and never cov_ready, which keeps the port input at the two output
  // registers and starts the run to the far collectors from flops
  assign take = (&head_valid) & ~skid_valid;

  // coverage register and skid behind it
  assign cov_free = ~cov_valid | cov_ready;
  assign cov_load = cov_free & (skid_valid | take);
  assign skid_load = take & ~cov_free;

  wcb_clock_gate u_cov_gate (
    .clk(clk),
    .enable(cov_load),
    .test_enable(scan_en),
    .gated_clk(cov_clk)
  );

  always_ff @(posedge cov_clk) begin
    cov_data <= skid_valid ? skid_data : head_data;
  end

  wcb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      cov_valid <= cov_load | (cov_valid & ~cov_ready);
      skid_valid <= skid_load | (skid_valid & ~cov_free);
    end
  end

  // beats sent, counted a cycle late to keep the port path short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= cov_valid & cov_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_count <= '0;
    end else if (clear_counters) begin
      beats_count <= '0;
    end else if (beat_sent) begin
      beats_count <= beats_count + 32'd1;
    end
  end

endmodule
