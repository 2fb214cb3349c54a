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

  localparam int STORE = FEEDER_DEPTH - 2;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int SLOTS = 2 ** POINTER_BITS;
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [SLOTS-1:0][WIDTH-1:0] entries;
  logic [STORE-1:0]            entry_clk;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       stored;

  logic             next_valid;
  logic [WIDTH-1:0] next_data;
  logic             next_take;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_clk;
  logic             head_free;
  logic             head_clk;
  logic             refill;
  logic             push_to_store;

  // next op for the head, from the store or straight from the distributor
  assign next_valid = push | (stored != '0);
  assign next_data = (stored != '0) ? entries[read_pointer] : push_data;

  // The skid register turns the ready seen by the store into a register, so the slice's op_ready reaches only
  // the head register's gate, the valid bits and the freed pulse.
  assign next_take = next_valid & ~skid_valid;
  assign refill = next_take & (stored != '0);
  assign push_to_store = push & (skid_valid | (stored != '0));
  assign head_free = ~head_valid | head_ready;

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

  // skid register
  wcb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(next_take & head_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= next_data;
  end

  // head register drives the slice
  wcb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free & (skid_valid | next_valid)),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : next_data;
  end

  // pointers, count and freed entries
  // the distributor counts free entries itself from the freed pulses, to keep this end of the run out of its
  // issue decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      stored <= '0;
      freed <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | next_valid;
      skid_valid <= ~head_free & (skid_valid | next_valid);
      stored <= stored + COUNT_BITS'(push_to_store) - COUNT_BITS'(refill);
      freed <= head_valid & head_ready;
    end
  end

  // a store of one entry needs no pointers
  if (STORE > 1) begin : gen_pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push_to_store) begin
          write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (refill) begin
          read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end
  end else begin : gen_single
    assign write_pointer = '0;
    assign read_pointer = '0;
  end

  // The distributor counts free entries one edge late, and a push into a full store would wrap the count and
  // drop an op, so it must never come. Unknown states before the first reset do not count.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (push_to_store && !refill && stored == COUNT_BITS'(STORE)) !== 1'b1)
    else $error("push into a full feeder store");

endmodule
