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

  logic cov_clk;
  logic beat_sent;

  // one entry from every collector per beat
  assign take = (&head_valid) & (~cov_valid | cov_ready);

  // coverage register
  wcb_clock_gate u_cov_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(cov_clk)
  );

  always_ff @(posedge cov_clk) begin
    cov_data <= head_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_valid <= 1'b0;
    end else begin
      cov_valid <= take | (cov_valid & ~cov_ready);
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
