module wcb_feeder
  import wcb_pkg::*;
#(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             freed,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready
);

  localparam int STORE = FEEDER_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int SLOTS = 2 ** POINTER_BITS;

  logic [SLOTS-1:0][WIDTH-1:0] entries;
  logic [STORE-1:0]            entry_clk;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       stored;

  logic pop;
  logic head_free;
  logic push_to_head;
  logic push_to_store;
  logic refill;
  logic head_load;
  logic head_clk;

  assign pop = head_valid & head_ready;
  assign head_free = ~head_valid | pop;
  assign push_to_head = push & head_free & (stored == '0);
  assign push_to_store = push & ~push_to_head;
  assign refill = head_free & (stored != '0);
  assign head_load = push_to_head | refill;

  // entry bank, written on every push because the slot under the write pointer
  // is always free, so the far end of the distributor run only meets one gate
  for (genvar e = 0; e < STORE; e++) begin : gen_entry
    wcb_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= push_data;
    end

    assign entries[e] = value;
  end

  // slots past the depth read as zero so every pointer value is defined
  for (genvar e = STORE; e < SLOTS; e++) begin : gen_spare
    assign entries[e] = '0;
  end

  // head register drives the slice
  wcb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (stored != '0) ? entries[read_pointer] : push_data;
  end

  // pointers, count and freed entries
  // the distributor counts free entries itself from the freed pulses, to keep this end of the run out of its
  // issue decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      freed <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      if (push_to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + {{POINTER_BITS{1'b0}}, push_to_store} - {{POINTER_BITS{1'b0}}, refill};
      freed <= pop;
    end
  end

endmodule
