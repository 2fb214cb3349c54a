include = "signoff/wcb_top.limits.toml"
name = "wcb_top_eco1"
patience = 4
design = "build/eco1/design.json"

[files]
synth = "build/wcb_top_eco1/synth.v"
def = "build/wcb_top_eco1/final.def"
gds = "build/wcb_top_eco1/final.gds"

# the routed top of release 1.1 before fill, which the ECO starts from
[frozen]
start = "build/wcb_top/9_eco.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds the split-pixel peak registers and their snapshot bits to the routed top of release 1.1, in free rows, and keeps every pin, the outline and the place of every cell of the start"

[decks]
# the rule set of a release, since the level has over 10,000 cells
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/wcb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/cells/sram_2p.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/cells/sram_2p.sv"]

[[macro]]
name = "wcb_slice"
lef = "build/wcb_slice/wcb_slice.lef"
gds = "build/wcb_slice/final.gds"
lib = { slow = "build/wcb_slice/views/wcb_slice_slow_unfilled.lib", typical = "build/wcb_slice/views/wcb_slice_typ_unfilled.lib", fast = "build/wcb_slice/views/wcb_slice_fast_unfilled.lib" }

[[allow]]
what = "constant_output"
names = ["ahb_readyout", "ahb_resp"]
reason = "the register slave has no wait states and never answers with an error, so HREADYOUT is tied high and HRESP to OKAY, as the interface manual specifies"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_size", "ahb_burst", "ahb_prot"]
reason = "the registers are 32-bit words at word addresses and every transfer is taken as a single word access whatever its size, burst and protection, and HTRANS[1] alone tells an active transfer from IDLE and BUSY"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the flops' resets and the logic that the synchronized reset feeds take rst_n straight from the port, which the tester holds inactive for the whole shift and capture; its arrival is bounded by set_max_delay in the shift constraints"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_cdc.request", "u_snapshot_cdc.acknowledge", "u_clear_cdc.request", "core_ready"]
reason = "request and acknowledge levels of the snapshot and clear handshakes, and the core-ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_cdc.hold_data*"]
reason = "the hold register is loaded before the request rises and stays unchanged until the acknowledge returns, and the bus side captures it only on the synchronized request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the stitching rewires each slice's scan_in from its tie to the top's chain, which the slice reads only in shift mode, so it is held at 0 for the comparison"

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Goals derived before the layout run, from the patch netlist and the stage's trial placement up to its first
# global route (make eco1-trial, run r22 on the configuration of this commit):
#   patch netlist (177 flops, 2 clock gate copies, 503 logic cells)                 682
#   buffers that isolate patch inputs of more than four loads (scan_en, reset)        2
#   clock: 14 leaves of the new clk flops, 2 gate copy roots and 13 of their leaves,
#     9 taps beside the release clock nets that they join                            38
#   scan enable tree at fanout 8                                                     30
#   reset tree at fanout 8                                                           16
#   repeaters on the read data and the decode's selects up the centre column        42
#   repeaters from slices 0 and 3's held copy to the foot of the column             15
#   buffers on the scan path between new flops                                       3
#   buffers on the other long nets of the patch logic                               35
#   delay cells on the held copy's inputs, one for each pair that the trial puts
#     short of its port's hold budget                                                5
#   hold buffers, one for each new flop that the trial puts within 0.1 ns of hold    7
#   cells added                                                                    875
# Nets rerouted: the 990 own and touched nets of the trial, and at most run r20's rate of 0.6 moved release wires for
# each of them (594), 1,584 in all. Cells moved, removed and resized stay 0.
[[goal]]
figure = "cells_added"
max = 875

[[goal]]
figure = "nets_rerouted"
max = 1584

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
