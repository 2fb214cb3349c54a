// The logic that ECO 1 adds to the routed top, with a port for each net of the release 1.1 netlist that it
// meets. Register names follow the patched RTL, so that the ECO netlist pairs with it by name.
module wcb_eco1_patch
  import wcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [SLICES-1:0][10:0] stat_held,
  input  logic                    clear_pulse,
  input  logic                    hold_gate_clk,
  input  logic                    load,
  input  logic                    capture_gate_clk,
  input  logic                    capture,
  input  logic [SLICES-1:0][10:0] held_captured,
  input  logic                    read_phase,
  input  logic [9:0]              phase_word,
  input  logic                    core_ready_synced,
  input  logic                    snapshot_valid,
  input  logic [10:0]             base_rdata,
  output logic [10:0]             ahb_rdata
);

  logic [SLICES-1:0][10:0] split_held_copy;
  logic                    split_clear;
  logic [SLICES-1:0][10:0] split_peak;
  logic [SLICES-1:0][10:0] split_peak_next;
  logic [SLICES-1:0][10:0] peak_captured;
  logic [10:0]             peak_selected;
  logic [10:0]             held_selected;
  (* keep *) logic [10:0]  peak_max;
  (* keep *) logic         peak_read;
  logic                    id_read;

  // held copy and delayed clear
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      split_held_copy <= '0;
      split_clear <= 1'b0;
    end else begin
      split_held_copy <= stat_held;
      split_clear <= clear_pulse;
    end
  end

  // peak registers
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      split_peak_next[s] = (split_clear || split_held_copy[s] > split_peak[s]) ? split_held_copy[s] : split_peak[s];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      split_peak <= '0;
    end else begin
      split_peak <= split_peak_next;
    end
  end

  // snapshot bits above the release 1.1 snapshot
  wcb_eco1_snapshot_bits u_snapshot_cdc (
    .hold_gate_clk(hold_gate_clk),
    .load(load),
    .capture_gate_clk(capture_gate_clk),
    .capture(capture),
    .scan_en(scan_en),
    .source_data(split_peak_next),
    .peak_captured(peak_captured)
  );

  // read data
  // Release 1.1 reads 0 at 0x050 to 0x05C, so the peaks are ORed into its read data, and the ID's two low bits
  // change from 01 to 10. The max is kept apart from the OR, so that it stays beside the captured registers and
  // only its 11 bits run up to the read data drivers.
  assign peak_selected = peak_captured[phase_word[1:0]];
  assign held_selected = held_captured[phase_word[1:0]];
  assign peak_max = (held_selected > peak_selected) ? held_selected : peak_selected;
  assign peak_read = read_phase & core_ready_synced & snapshot_valid & (phase_word[9:2] == 8'h05);
  assign id_read = read_phase & (phase_word == 10'h000);

  assign ahb_rdata[0] = (base_rdata[0] & ~id_read) | (peak_read & peak_max[0]);
  assign ahb_rdata[1] = base_rdata[1] | id_read | (peak_read & peak_max[1]);
  assign ahb_rdata[10:2] = base_rdata[10:2] | ({9{peak_read}} & peak_max[10:2]);

endmodule
