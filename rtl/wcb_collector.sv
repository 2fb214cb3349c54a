module wcb_collector
  import wcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        take,
  output logic        res_credit
);

  localparam int STORE = COLLECTOR_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int SLOTS = 2 ** POINTER_BITS;

  logic [SLOTS-1:0][63:0] entries;
  logic [STORE-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;

  logic pop;
  logic head_free;
  logic result_to_head;
  logic result_to_store;
  logic refill;
  logic head_load;
  logic head_clk;

  // the slice's credits keep the total at or below the depth
  assign pop = head_valid & take;
  assign head_free = ~head_valid | pop;
  assign result_to_head = res_valid & head_free & (stored == '0);
  assign result_to_store = res_valid & ~result_to_head;
  assign refill = head_free & (stored != '0);
  assign head_load = result_to_head | refill;

  // entry bank
  for (genvar e = 0; e < STORE; e++) begin : gen_entry
    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(result_to_store && write_pointer == POINTER_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= res_data;
    end

    assign entries[e] = value;
  end

  // slots past the depth read as zero so every pointer value is defined
  for (genvar e = STORE; e < SLOTS; e++) begin : gen_spare
    assign entries[e] = '0;
  end

  // head register, loaded straight from the slice when empty
  wcb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (stored != '0) ? entries[read_pointer] : res_data;
  end

  // pointers, count and credit return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      res_credit <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      if (result_to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + {{POINTER_BITS{1'b0}}, result_to_store} - {{POINTER_BITS{1'b0}}, refill};
      res_credit <= pop;
    end
  end

endmodule
