Run r18: both levels signed off with the top inside the 7 mm2 cap
=================================================================

The main build of commit 3fc1c15 (every TopMetal2 strap drawn to both die edges with its pins, texture tracks from
the straps' true centres), ``make views gds RUN=r18``, then ``signoff run --record`` on the slice and the top and the
project's own checks. The slice is the layout of runs r15 to r17, rebuilt unchanged.

.. image:: img/wcb_top_route.png
   :width: 640

Macros and slices blue, cells orange, routing cells that the global route filled beyond capacity red (vertical
layers) and green (horizontal layers).

::

  wcb_slice
  SIGNOFF PASS wcb_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: synth_cells=26052 die_area_um2=1.4639e+06 power_mw=48.768 setup_slack_ns=0.25172 hold_slack_ns=0.076117

  wcb_top
  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: synth_cells=9756 die_area_um2=6.992e+06 power_mw=227.89 setup_slack_ns=0.39646 hold_slack_ns=0.089964

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wcb_slice``
     - ``wcb_top``
   * - Die
     - 858.72 x 1704.78 um (1.464 mm2)
     - 3773.28 x 1853.04 um (6.992 mm2)
   * - Starting utilization (floorplan check)
     - 62.3%
     - 54.2%
   * - Synthesized cells
     - 26,052
     - 9,756
   * - Setup, slow, func (sign-off)
     - +0.252 ns
     - +0.396 ns
   * - Hold, fast (sign-off)
     - +0.076 ns
     - +0.090 ns
   * - Static IR drop (sign-off)
     - 0.07%
     - 0.86% (0.93% over both levels)
   * - Power, typical corner (sign-off)
     - 48.8 mW
     - 227.9 mW

The global route of the top left 226 tracks over the adjusted capacity, 0.3% of the die above 100%, and the detailed
route and the repair after routing ended with no violation; 144 of the 145 texture wires are single TopMetal2 runs
between their edge registers.

The project's own checks on this build: flat timing over both levels met at both corners (setup +0.157 ns, hold
+0.058 ns at the fast corner, 29 buses), boundary timing put every slice port within its budget in all four
contexts (worst setup margin +0.469 ns at ``u_slice0/stat_clear``, hold +0.008 ns at ``u_slice0/stat_held[6]``), the
scan chains shifted at both levels (slice 3,189 flops; top chains 4,092, 4,152, 4,142, 4,102, 740 and 307), the
four-state netlist runs saw no unknown control output, the routed netlists of both levels are equivalent to the RTL
(the slice's check without the control rule), the latency run gave 12 and 2 cycles on the RTL and on the routed
netlists, the route gate passed at both levels, TopMetal2 spacing had no line wider than 5 um, and ``make
grid-current`` put the drop over both levels at 0.929% on the worse rail and the top's worst grid segment at 66.5% of
its DC limit. The floorplan check passed at both levels but for the top's utilization, 54.2% against 64%, which
stays open in ``signoff/pending``. The grid current check first stopped on the top's supply pins, which now have
several ports, and was mended (ff4f772) and run again on the same build.

Not run: the kit's extra DRC rules and metal density (TopMetal2 density is left to the chip), and ``signoff run
--release``, which the release run makes on a clean checkout.
