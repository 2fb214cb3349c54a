Run r04: floorplans reworked after the review, both levels placed
=================================================================

Flow of commit c013c2b on the RTL of commit fdfb9d1 (slice) and e7da925 (top), both levels in one build, with a
trial global route after placement (``make trial-route``: layer adjustments 0.65 on Metal2, 0.5 on Metal3, 0.15
above).

Causes and fixes. A review of the centre-column floorplan and run r03 found that the north strip had been sized
by crediting the column's free area to north cells, so feeders 1 and 2 landed about 1.9 mm from their slices;
that the 145 texture pins at 0.84 um pitch reached below the 38 um strip beside the slices' bodies; that about 307
wires crossed the strip against about 185 tracks; and that the SRAM read captures and the texture registers were
placed far from their pins and edges. The north strip is now sized from its own cells at 64% and from the wires
that cross it (233 wires at 70% of Metal3 and Metal5, about 70 um, after the slice status pins moved to the south
edge); feeders, collectors and texture registers are fenced; the texture pins sit inside the strip at 0.42 um
pitch on Metal3 and Metal5; every read capture flop is fixed beside its output pin, and the scan swap now keeps
each flop's place and fence. In the slice, one tie cell per tied pin (one tie net had run to 1,300 pins along the
macros), a 32 um pin channel and signals up to TopMetal1 cut the congestion. Wider pin channels made it worse:
60 um gave 31.6% of the die above 100% and 80 um gave 32.1%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wcb_slice`` r03
     - ``wcb_slice`` r04
     - ``wcb_top`` r03
     - ``wcb_top`` r04
   * - Placed cells
     - 33,918
     - 31,936
     - 16,017
     - 16,133
   * - Die (um)
     - 861.12 x 1712.34
     - 866.88 x 1723.68
     - 3839.04 x 1859.76
     - 3831.84 x 1927.80
   * - Die area (mm2)
     - 1.475
     - 1.494
     - 7.14
     - 7.387
   * - Utilization, plan's definition
     - 61.9%
     - 61.9%
     - 63.6%
     - 59.3%
   * - Placed WNS / TNS (ns)
     - -1.41 / -205
     - +0.342 / 0
     - -0.45 / -2.3
     - +0.339 / 0
   * - Share of the die above 100% at global route
     - 27%
     - 14.9%
     - 12.1%
     - 16.7%

::

  repair_timing: worst slack 0.342 ns, total negative slack 0.0 ns, 31942 cells, utilization 64.4%
  [INFO GRT-9011] Tightest area (172.8, 993.6) (201.6, 1022.4) um: 147% of what detailed routing can fill; 14.9% of the die is above 100%.
  die area               open  7.387 mm2 (cap 7.0 mm2) (floorplan-wcb_top-die-area)
  utilization            open  59.3% of 840328 um2 free rows (target 64%, cells 498298 um2) (floorplan-wcb_top-utilization)

Both placed netlists prove equal to the RTL in functional mode. ``make check-floorplan`` passes the slice and
reports two open items at the top. Without the open-item list the same top layout fails the new die-area and
utilization checks (exit 1), which is how the die-area check was seen to fail. ``signoff run --early`` on both
placed DEFs: sdc, constrained and exceptions pass at both levels.

Open. The top is 7.387 mm2 against the 7 mm2 cap: the four slices alone take 5.98 mm2, because the slice cells
after scan swap and tie cells take 455,000 um2 against the 400,000 um2 planned. The top's utilization is 59.3%
against 64%, from the free rows below the stacked queue macros in the centre column (about 86,000 um2), the
wire-sized north strip and the collector fences' share. The top's worst congestion, 1802% near (2059, 130) um, is
horizontal Metal3 in the south strip by slice 2's south-west corner, where the collector fences meet the 256
coverage wires. Not run: clock tree, hold, detailed routing.
