include = "signoff/wcb_top.limits.toml"
patience = 4
design = "design.json"

[files]
synth = "build/wcb_top/synth.v"
def = "build/wcb_top/final.def"
gds = "build/wcb_top/final.gds"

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
