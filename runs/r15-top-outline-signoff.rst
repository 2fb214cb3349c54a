Run r15: first sign-off of the new top
======================================

``make signoff`` on the main build of run r14 (commit 4911ed0 with the design review's first edits uncommitted):
the views and GDS of both levels, a whole ``signoff run`` of each, then the project's own checks. The slice was
rebuilt for its 10 reset credits; its layout is otherwise that of run r12.

::

  wcb_slice
  FAIL  crossings    4 of 5 items passed
  SIGNOFF FAIL wcb_slice (not signed off): 27 passed; failed: crossings, record
  figures: synth_cells=26052 setup_slack_ns=0.25172 hold_slack_ns=0.076117 power_mw=48.768

  wcb_top
  FAIL  electrical   18 of 19 items passed
  FAIL  slack        47 of 48 items passed
  FAIL  ir           0 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF FAIL wcb_top (not signed off): 26 passed; failed: ir, slack, electrical, levels, record
  figures: synth_cells=9756 die_area_um2=6.992e+06 setup_slack_ns=-0.031561 hold_slack_ns=0.068809 power_mw=231.84

The die-area goal passed (6.992 mm2). Each miss, its cause and the fix of run r16:

- Crossings, slice. With ``scan_en`` free in ``shift``, the functional paths behind the scan muxes are timed, and
  ``rst_n`` reaches the flops' reset pins and the logic behind the reset bypass straight from the port. The
  configurations of both levels now list ``rst_n`` in ``shift`` with the scheme ``other`` and its reason.
- IR, top: 11.32% on VDD and 5.09% on VSS, in the west edge column, whose VDD Metal4 stripe ran 0.5 um from
  ``u_slice0``: the power grid dropped the 31 stacks from that stripe to the TopMetal2 straps (31 on VSS, 2 on
  VDD), so the column's rows were fed down the stripe from the strips. The pair now stands in the middle of each
  edge column with 3 um between the stripes, where each stack's 1.9 um TopMetal1 pad keeps its spacing; the grid
  builds 31 stacks a stripe. The grid also reported rails along the slices' south and north edges with no via up
  (PDN-0257): the rows that touched the slices had a rail beyond the end of every TopMetal1 strap. Those rows are
  now cut, which leaves the die as it was.
- Slack, top: ``u_span_queue.u_queue_high.rd_data[31]`` and ``[30]`` missed setup by 0.032 ns at the slow corner.
  The macro's read data (6.92 ns access) reaches the capture register through its enable mux alone, so repair had
  nothing to change, and the flow's extraction read +0.049 ns. The paths out of the capture registers keep over
  1.17 ns, so the top's ECO step now puts a ``sg13g2_dlygate4sd1_1`` in front of the capture registers' clock pins
  on each leaf, in an incremental round of its own before the routed repair.
- Electrical, top: ``ahb_wdata[0]`` drove two gates with no port buffer and ``hresetn`` three buffers, after the
  repairs before the route had moved them. Before the global route every input with loads now gets one buffer
  beside its pin, kept with the net from the pin.
- Levels and record follow from the slice's failure and from the new figures, which ``--record`` takes once the
  sign-off passes.

The own checks did not run to the end: the routed repair script was being edited during the run and the slice's
repair stage stopped on it. ``make grid-current`` read the drop over both levels as 11.385% on VDD and 5.166% on
VSS against 3%.

The design review of the new floorplan also asked for two edits before the next run: the scan chain that holds the
texture registers and the column's flops is now stitched region by region, where bands across the die had made it
step over the slices about 190 times, and the texture drivers and east registers take their tracks' rows before
the west registers do.
