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

  localparam int STORE = COLLECTOR_DEPTH - 2;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int SLOTS = 2 ** POINTER_BITS;
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [SLOTS-1:0][63:0] entries;
  logic [STORE-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;

  logic        input_valid;
  logic [63:0] input_data;
  logic        input_load;
  logic        input_clk;
  logic        store_full;
  logic        store_write;
  logic        pop;
  logic        head_free;
  logic        input_to_head;
  logic        input_to_store;
  logic        refill;
  logic        head_clk;
  logic        credit_taken;

  // The input register is one of the entries that the slice's credits count, so it holds a result while the
  // store is full. It loads in every other cycle, so the slice's res_valid reaches this register and no gate.
  assign store_full = (stored == COUNT_BITS'(STORE));
  assign input_load = ~input_valid | ~store_full;

  wcb_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_load),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= res_data;
  end

  // the slice's credits keep the total at or below the depth
  assign pop = head_valid & take;
  assign head_free = ~head_valid | pop;
  assign input_to_head = input_valid & head_free & (stored == '0);
  assign input_to_store = input_valid & ~store_full & ~input_to_head;
  assign refill = head_free & (stored != '0);

  // entry bank, written whenever the input register holds a result and the store has room, because the slot
  // under the write pointer is then free, so no gate waits for the merge
  assign store_write = input_valid & ~store_full;

  for (genvar e = 0; e < STORE; e++) begin : gen_entry
    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(store_write && write_pointer == POINTER_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= input_data;
    end

    assign entries[e] = value;
  end

  // slots past the depth read as zero so every pointer value is defined
  for (genvar e = STORE; e < SLOTS; e++) begin : gen_spare
    assign entries[e] = '0;
  end

  // head register, loaded straight from the input register when the store is empty
  wcb_clock_gate u_head_gate (
    .clk(clk),
    .enable(input_to_head | refill),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (stored != '0) ? entries[read_pointer] : input_data;
  end

  // pointers, count and credit return
  // The credit is registered twice, so that the second register can stand at the slice's pin while the first
  // takes the merge's take from the centre.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credit_taken <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      if (input_load) begin
        input_valid <= res_valid;
      end
      head_valid <= input_to_head | refill | (head_valid & ~pop);
      if (input_to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(input_to_store) - COUNT_BITS'(refill);
      credit_taken <= pop;
      res_credit <= credit_taken;
    end
  end

endmodule
