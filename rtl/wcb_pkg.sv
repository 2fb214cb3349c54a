package wcb_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int SLICES = 4;
  localparam int GROUP_ADDR_BITS = 8;

  // op kinds
  localparam logic [1:0] OP_STENCIL = 2'd0;
  localparam logic [1:0] OP_COVER = 2'd1;
  localparam logic [1:0] OP_EMPTY = 2'd2;

  // span word fields
  localparam int SPAN_KIND = 63;
  localparam int SPAN_TILE = 62;
  localparam int SPAN_Y_HI = 61;
  localparam int SPAN_Y_LO = 56;
  localparam int SPAN_FIRST_X_HI = 55;
  localparam int SPAN_FIRST_X_LO = 50;
  localparam int SPAN_LAST_X_HI = 49;
  localparam int SPAN_LAST_X_LO = 44;
  localparam int SPAN_INC_HI = 43;
  localparam int SPAN_INC_LO = 39;
  localparam int SPAN_RULE = 38;
  localparam int SPAN_FIRST_MASK_HI = 37;
  localparam int SPAN_FIRST_MASK_LO = 30;
  localparam int SPAN_LAST_MASK_HI = 29;
  localparam int SPAN_LAST_MASK_LO = 22;
  localparam int SPAN_RESERVED_HI = 21;

  // credit loop between slice and collector
  localparam int COLLECTOR_DEPTH = 10;
  localparam int FEEDER_DEPTH = 3;

  // fragment pool
  localparam int FRAG_GUARD = 8;
  localparam int FRAG_CAPACITY = 1024 - 2 * FRAG_GUARD;

endpackage
