source [file join [file dirname [info script]] .. wcb_top setup.tcl]

# the routed top of release 1.1 before fill
set eco_start_level wcb_top
set eco_start_stage 9_eco

# The ECO's cells carry its name, and its nets too where the patch netlist names them by number.
set eco_prefix eco1
set eco_buffer sg13g2_buf_2
set eco_leaf_buffer sg13g2_buf_8
set eco_root_buffer sg13g2_buf_16
set eco_leaf_size 8
# a patch input with more loads than this takes one buffer from the release net, so that net gains one load
set eco_isolation_loads 4

# new flops join the chains of their own clock
set eco_chains {
  clk {scan_in[4]}
  hclk {scan_in[5]}
}

set eco_clock_branches {}
set eco_clock_reserve 0

# setup margin of the repair on the patch
# A slice's stat_held leaves the top 4.0 ns of the cycle (the slice's output budget), while the comparator and
# wires on it took 5.4 ns in run r20 and still met timing through the new registers' later clock. Start cells and
# nets are held during repair, so a margin this large reaches only the new logic and its nets.
set eco_patch_setup_margin 1.7
