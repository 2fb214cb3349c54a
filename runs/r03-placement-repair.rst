Run r03: timing-driven placement with repair, both levels
=========================================================

Flow of commit 98c17bf on both levels in one build. The slice RTL was the working tree between commits 260da01
and the next slice commit (27,140 cells); the top RTL was that of commit 57e7049.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization, plan's definition
     - WNS before repair (ns)
     - WNS / TNS placed (ns)
     - WNS / TNS at a trial global route (ns)
   * - ``wcb_slice``
     - 861.12 x 1712.34
     - 61.9%
     - -6.26
     - -1.41 / -205
     - -2.81 / -570
   * - ``wcb_top``
     - 3839.04 x 1859.76 (7.14 mm2)
     - 63.6%
     - -1.62
     - -0.45 / -2.3
     - -1.20 / -24.7

Worst paths. In the slice, ``u_update.slot_history[1]`` to ``slot_history[65]`` at -1.41 ns through about 45 logic
levels of the P4 update loop; 166 endpoints fail, mostly ``u_history.results``, ``slot_history``, ``stat_clamp``
and the fragment read captures. In the top:

::

  Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
  Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
                         -6.84    0.91   library setup time
                                 -0.45   slack (VIOLATED)

The slice's timing view charges 6.84 ns of setup on ``rst_n`` because the reset runs through a buffer tree about
14 levels deep inside the slice. The span queue's write from its input register to the lower queue macro, about
1 mm south, misses by 0.64 ns at global route, and the queue macro read to its capture register by 0.29 ns.

Congestion at the trial global route: in the slice 28% of the die lies above 100%, worst 375% in the pin channels
of the macro column; in the top 640% at the east edge of the north strip, where 145 texture pins at 0.84 um pitch
reach below the 38 um strip.

Checks. ``make check-floorplan`` passed on both levels and failed on the bad case. ``signoff run --early`` on
both placed DEFs gave SIGNOFF PARTIAL with nothing failed.

Not met: placed slack within 0.4 ns at the slice, the 7 mm2 cap, routability. Not run: clock tree, hold, routing.
