module wcb_ahb_regs
  import wcb_pkg::*;
(
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    ahb_sel,
  input  logic [11:0]             ahb_addr,
  input  logic [1:0]              ahb_trans,
  input  logic                    ahb_write,
  input  logic [31:0]             ahb_wdata,
  input  logic                    ahb_ready,
  output logic                    ahb_readyout,
  output logic                    ahb_resp,
  output logic [31:0]             ahb_rdata,
  input  logic                    core_ready,
  input  logic                    snapshot_captured,
  input  logic [31:0]             snapshot_accepted,
  input  logic [15:0]             snapshot_dropped,
  input  logic [31:0]             snapshot_beats,
  input  logic [SLICES-1:0][15:0] snapshot_clamp,
  input  logic [SLICES-1:0][15:0] snapshot_dry,
  input  logic [SLICES-1:0][10:0] snapshot_held,
  input  logic                    clear_busy,
  output logic                    clear_start
);

  localparam logic [31:0] ID_VALUE = 32'h5743_4201;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_SCRATCH = 10'h003;

  logic        core_ready_synced;
  logic        snapshot_valid;
  logic        core_visible;
  logic        read_phase;
  logic        write_phase;
  logic [9:0]  phase_word;
  logic [31:0] scratch;
  logic [31:0] core_value;
  logic [31:0] read_value;
  logic        write_now;

  // zero wait states, never an error
  assign ahb_readyout = 1'b1;
  assign ahb_resp = 1'b0;

  // status from the core
  wcb_sync u_core_ready_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_ready),
    .q(core_ready_synced)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_valid <= 1'b0;
    end else if (!core_ready_synced) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_captured) begin
      snapshot_valid <= 1'b1;
    end
  end

  assign core_visible = core_ready_synced & snapshot_valid;

  // address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      phase_word <= '0;
    end else if (ahb_ready) begin
      read_phase <= ahb_sel & ahb_trans[1] & ~ahb_write;
      write_phase <= ahb_sel & ahb_trans[1] & ahb_write;
      phase_word <= ahb_addr[11:2];
    end
  end

  // data phase writes
  assign write_now = write_phase & ahb_ready;
  assign clear_start = write_now & (phase_word == WORD_CONTROL) & ahb_wdata[0];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      scratch <= '0;
    end else if (write_now && phase_word == WORD_SCRATCH) begin
      scratch <= ahb_wdata;
    end
  end

  // read data
  always_comb begin
    case (phase_word[9:2])
      8'h01: begin
        case (phase_word[1:0])
          2'd0: core_value = snapshot_accepted;
          2'd1: core_value = {16'd0, snapshot_dropped};
          2'd2: core_value = snapshot_beats;
          default: core_value = '0;
        endcase
      end
      8'h02: core_value = {16'd0, snapshot_clamp[phase_word[1:0]]};
      8'h03: core_value = {16'd0, snapshot_dry[phase_word[1:0]]};
      8'h04: core_value = {21'd0, snapshot_held[phase_word[1:0]]};
      default: core_value = '0;
    endcase
  end

  always_comb begin
    case (phase_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {30'd0, snapshot_valid, core_ready_synced};
      WORD_CONTROL: read_value = {31'd0, clear_busy};
      WORD_SCRATCH: read_value = scratch;
      default: read_value = core_visible ? core_value : 32'd0;
    endcase
  end

  assign ahb_rdata = read_phase ? read_value : 32'd0;

endmodule
