source [file join [file dirname [info script]] kit.tcl]
open_stage 4_2_stitch
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_progress "before repair"

# a buffer at every switching port, so the outside sees one known load and drive
# The ports' wires run far along the strips, so the port buffers are as strong as the driving cell assumed outside.
buffer_ports -buffer_cell sg13g2_buf_4

# slew, load and fanout, the scan controls among them
repair_limits
detailed_placement
estimate_parasitics -placement
report_progress "repair_design"

save_stage 4_3_resize
