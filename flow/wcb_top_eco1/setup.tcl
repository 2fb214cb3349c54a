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
set eco_leaf_span 120
# New leaves and gate copies join a release clock net through one tap buffer beside its driver. Leaves hung on
# release branches straight, with their wires, delayed the release's own leaves enough to take 21 of the slices'
# res_data ports up to 0.1 ns past their hold budget (run r22 trial).
set eco_tap_buffer sg13g2_buf_8
set eco_tap_delay 0.06
set eco_branch_leaves 4
# a patch input with more loads than this takes one buffer from the release net, so that net gains one load
set eco_isolation_loads 4

# The held copy's clock must come no later than the release hold bits' clock. Its leaves hang where the
# estimate puts it 0.03 to 0.18 ns before, from the branch's arrival, the leaf buffer's delay and 0.2 ns a
# millimetre of leaf wire at the fast corner (run r22's trial placement). Where the first route leaves the copy
# or its release hold bit with a hold slack that would take the port's budget margin of release 1.1 below
# 0.05 ns, that register gets a delay cell on its input, since rerouting the shared data net moves both. The
# 0.05 ns covers what the slice's own wires add in flat timing, which the stage does not see (run r22: 0.034 ns
# at u_slice0/stat_held[6]).
set eco_leaf_lead 0.03
set eco_leaf_window 0.15
set eco_leaf_delay 0.09
set eco_wire_delay 0.0002
set eco_pace_lead 0.05
set eco_delay_cell sg13g2_dlygate4sd1_1

# new flops join the chains of their own clock
set eco_chains {
  clk {scan_in[4]}
  hclk {scan_in[5]}
}

set eco_clock_branches {}
set eco_clock_reserve 0

# Changed nets are routed in a session of their own with every other wire held, so that a release wire moves only
# where it lies over a pin of a changed net.
set eco_held_route 1
# A held wire on these layers over a pin of a changed net is routed again, so that the pin keeps a way in. Where a
# pin is still shut in or a violation is left, the held route is tried again with the wires within 0.3 um, then
# 0.6 um, of pins released.
set held_release_halos {0.0 0.3 0.6}
set held_release_layers {Metal1 Metal2}
# New cells stand at least this far, in um, to the side of those layers' wires of clock nets and slice pin nets.
set eco_guard 0.3

# repair on the extracted wires of a routed round, in up to four rounds while setup or hold misses or the held
# copy's pace does
# Start cells and nets are held, so repair reaches only the new logic and its nets, and it repairs to zero: with
# the release's 0.05 ns hold margin, it put six buffers on a scan path between new flops that held 0.007 ns (run
# r22 trial).
set eco_patch_setup_margin 0.05
set eco_patch_hold_margin 0.0
# Repair pads endpoints that meet hold too narrowly for coupling and variation, and the goals count a buffer for
# each new flop that the trial puts within this many ns of hold.
set eco_hold_pad 0.1
set eco_routed_margin 0.02
set eco_repair_rounds 4
