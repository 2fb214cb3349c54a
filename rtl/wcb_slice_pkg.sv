package wcb_slice_pkg;

  // op as held in the pipeline
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] group;
    logic [2:0] first_lane;
    logic [2:0] last_lane;
    logic [7:0] first_mask;
    logic [7:0] last_mask;
    logic [4:0] inc;
    logic       rule;
  } slice_op_t;

  // one pass of an op in P3 and P4
  typedef struct packed {
    logic            valid;
    slice_op_t       op;
    logic            first_pass;
    logic            last_pass;
    logic [7:0]      lanes;
    logic [127:0]    entries;
    logic [1:0]      slot_valid;
    logic [1:0][2:0] slot_lane;
    logic [1:0]      slot_reserved;
    logic [1:0][8:0] slot_pointer;
  } slice_pass_t;

  // last fragment writes of one bank
  typedef struct packed {
    logic        valid;
    logic [7:0]  group;
    logic [2:0]  lane;
    logic [31:0] data;
  } slice_write_t;

  // index entry fields
  localparam int ENTRY_SPLIT = 15;
  localparam int ENTRY_BANK = 9;

endpackage
