Run r25: the kit's extra DRC rules on release 1.3's ECO top, and where stat_held spends its margin
==================================================================================================

``make extra-drc-wcb_top_eco1`` in the clone of run r24 (commit e359c99), with the machine to itself: sign-off's
``drc`` alone on a copy of ``signoff/wcb_top_eco1.toml`` with ``decks.extra_rules = true``, its own ``--out``
(``build/extra_rules/wcb_top_eco1``). The layout is run r24's: the routed DEF that sign-off read is the one that runs
r22 and r24 built byte for byte.

::

  PASS  drc          3 of 3 items passed, 1146 s
          note: black boxes, not checked inside: wcb_slice (passed in build/signoff/wcb_slice/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

  gds/wires  pass  0 shapes of the database are missing from the GDS
  gds/cells  pass  0 cells differ between the GDS and the database
  deck       pass  ran 862 KLayout rules

The run's verdict line reads SIGNOFF PARTIAL, since ``--only drc`` leaves every other check unrun; the sign-off
of record is run r24's. Each of the nine decks (extra0 to extra5, front, back and wells) wrote a report with no
marker. Not checked here: metal density (the block draws no fill), and the inside of the slice and of the SRAMs,
which the run takes as black boxes; the slice passed the same rules in run r20.

Where the ``stat_held`` ports spend their release 1.1 setup margin
------------------------------------------------------------------

``make eco1-held-paths`` in the same clone (scripts of commit a4f5efd, on run r24's layouts): flat sessions over both
levels, one corner each, with the worst path into each port's release hold bit and its held copy, on the release 1.1
top at the slow corner and on the ECO top at both corners. Setup slack is the whole path's at the slow corner; the
slice side of each path is the same in both tops, so a port's loss in slack equals its loss in budget margin
(``u_slice3/stat_held[2]``: -0.82 ns here, +2.259 to +1.436 ns in ``make eco1-budgets``).

::

  port                      release hold bit     copy    loss  data later  lead slow  lead fast
  u_slice0/stat_held[6]       +4.73    +4.25    +4.10   -0.63       +0.59      +0.48      +0.21
  u_slice2/stat_held[1]       +4.51    +3.98    +3.50   -1.01       +0.64      +0.45      +0.16
  u_slice2/stat_held[8]       +3.76    +3.78    +3.11   -0.65       +0.06      +0.65      +0.25
  u_slice3/stat_held[2]       +4.13    +3.78    +3.31   -0.82       +0.40      +0.43      +0.19
  u_slice3/stat_held[9]       +4.07    +4.08    +3.67   -0.40       +0.01      +0.38      +0.17

  loss            -0.40 to -1.01 ns
  data later      +0.01 to +0.64 ns, over 0.1 ns at 24 ports
  copy lead       slow +0.36 to +0.65 ns, fast +0.12 to +0.25 ns
  held copy is the worse endpoint at 44 of 44 ports

Two causes, on every port:

- The held copy's clock comes 0.36 to 0.65 ns ahead of its hold bit's at the slow corner, against 0.12 to 0.25 ns at
  the fast corner. The hold bits' clock passes four stages more than the copy's (``u_hold_gate`` and the five
  buffers of the gated clock's own tree, against the copy's tap and leaf buffer), and every stage is slower at the
  slow corner. The stage aimed the copy's leaves 0.03 to 0.18 ns ahead by an estimate at the fast corner, where hold
  is judged, so setup at the slow corner pays the difference. The report's logs give the clock stages of
  ``split_held_copy[35]`` and ``hold_data[243]`` (copy: 10 release buffers, ``eco1_clock_tap_3``,
  ``eco1_clk_leaf_3``, 10.15 ns at the slow corner; hold bit: 10 release buffers,
  ``u_snapshot_cdc.u_hold_gate.u_cell``, 5 buffers of its gated tree, 10.58 ns).
- The data reach the hold bit later on 24 ports, by over 0.1 ns: where the held copy stands away from its hold
  bit, a buffer drives the longer net to both (``u_slice3/stat_held[2]``: one more ``sg13g2_buf_2`` with 0.14 pF,
  +0.40 ns), and on ``u_slice0/stat_held[6]`` the delay cell in front of hold bit [214] that holds the port's hold
  margin (+0.59 ns).

A copy clocked through as many stages as its hold bit, a clock gate among them, would arrive with it at both corners,
and a copy beside its hold bit would need no buffer; the rows there have no gap as wide as a scan flop. A copy whose
clock is delayed by its branch's data delay at both corners, fed by a tap beside its hold bit, would leave each port
only the load of one more input pin, so no change that adds a register on every ``stat_held`` net keeps each port's
margin to the picosecond. Neither is in release 1.3, so the per-port reading of the margin kept stays open. Not run: the same split for the hold side (the
budgets in four contexts give it: worst +0.072 ns, above release 1.1's +0.008 ns).
