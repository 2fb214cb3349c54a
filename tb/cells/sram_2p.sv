// simulation models of the kit's two-port SRAMs for the project's own runs
// The kit leaves a read undefined when the other port writes the same word at the same edge. Such a read returns
// the inverted old word here, so that a design which uses it fails in two-state and four-state simulation alike.
// Both ports are taken to share one clock, as in every wrapper, so each port compares the other's pins at its edge.
module wcb_sram_2p_model #(
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    a_clk,
  input  logic                    a_enable,
  input  logic                    a_write,
  input  logic                    a_read,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [31:0]             a_data,
  input  logic [31:0]             a_mask,
  output logic [31:0]             a_out,
  input  logic                    b_clk,
  input  logic                    b_enable,
  input  logic                    b_write,
  input  logic                    b_read,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [31:0]             b_data,
  input  logic [31:0]             b_mask,
  output logic [31:0]             b_out
);

  logic [31:0] memory [WORDS];
  int          collisions;

  initial begin
    collisions = 0;
  end

  // port A
  always @(posedge a_clk) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end
    if (a_enable && a_read) begin
      if (b_enable && b_write && b_address == a_address) begin
        a_out <= ~memory[a_address];
        collisions = collisions + 1;
      end else begin
        a_out <= memory[a_address];
      end
    end
  end

  // port B
  always @(posedge b_clk) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end
    if (b_enable && b_read) begin
      if (a_enable && a_write && a_address == b_address) begin
        b_out <= ~memory[b_address];
        collisions = collisions + 1;
      end else begin
        b_out <= memory[b_address];
      end
    end
  end

  final begin
    $display("SRAM %m: %0d colliding reads", collisions);
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  wcb_sram_2p_model #(
    .WORDS(256),
    .ADDRESS_BITS(8)
  ) u_model (
    .a_clk(A_CLK),
    .a_enable(A_MEN),
    .a_write(A_WEN),
    .a_read(A_REN),
    .a_address(A_ADDR),
    .a_data(A_DIN),
    .a_mask(A_BM),
    .a_out(A_DOUT),
    .b_clk(B_CLK),
    .b_enable(B_MEN),
    .b_write(B_WEN),
    .b_read(B_REN),
    .b_address(B_ADDR),
    .b_data(B_DIN),
    .b_mask(B_BM),
    .b_out(B_DOUT)
  );

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  wcb_sram_2p_model #(
    .WORDS(512),
    .ADDRESS_BITS(9)
  ) u_model (
    .a_clk(A_CLK),
    .a_enable(A_MEN),
    .a_write(A_WEN),
    .a_read(A_REN),
    .a_address(A_ADDR),
    .a_data(A_DIN),
    .a_mask(A_BM),
    .a_out(A_DOUT),
    .b_clk(B_CLK),
    .b_enable(B_MEN),
    .b_write(B_WEN),
    .b_read(B_REN),
    .b_address(B_ADDR),
    .b_data(B_DIN),
    .b_mask(B_BM),
    .b_out(B_DOUT)
  );

endmodule
