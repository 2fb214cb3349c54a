include = "signoff/wcb_slice.limits.toml"
patience = 2
design = "designs/wcb_slice.json"

[files]
synth = "build/wcb_slice/synth.v"
def = "build/wcb_slice/final.def"
gds = "build/wcb_slice/final.gds"

[decks]
# the rule set of a release, since the level has over 10,000 cells
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/wcb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_slice/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/cells/sram_2p.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/cells/sram_2p.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[timing.port]]
name = "op_ready"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_credit"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [-0.2, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stat_clear"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the slice releases the reset that it receives through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the flops' resets and the logic that the synchronized reset feeds take rst_n straight from the port, which the tester holds inactive for the whole shift and capture; its arrival is bounded by set_max_delay in the shift constraints"
