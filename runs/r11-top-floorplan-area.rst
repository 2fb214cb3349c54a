Run r11: the top floorplan for die area
=======================================

The top's die is 7.503 mm2 in run r07 against the die plan's 7 mm2 cap. This run measures what the top floorplan
alone can give, with the slice of run r08 (861.60 x 1712.34 um) and the netlists of run r07, in a private build
with 8 threads. The die is the floorplan script's outline, and each candidate was taken to a global route before
it was judged.

.. list-table::
   :header-rows: 1

   * - Top floorplan
     - Die (um)
     - Die area
     - Global route
   * - of run r07 (30 um channels, 15 um column gaps, north strip of 25 rows for its wires)
     - 3825.60 x 1939.14
     - 7.42 mm2
     - not run
   * - 10 um channels, 5 um column gaps, north strip of 20 rows, the texture bus left to TopMetal2 over the slices
     - 3756.00 x 1920.24
     - 7.21 mm2
     - trial route: 1,277 tracks over, most of them in the centre column
   * - 10 um channels, 15 um column gaps, north strip of 20 rows, the texture bus left to TopMetal2 over the slices
     - 3785.76 x 1920.24
     - 7.27 mm2
     - 2,013 tracks over after the clock tree and the slices' diodes, in the north strip's horizontal layers
   * - 10 um channels, 15 um column gaps, north strip of 25 rows (taken)
     - 3785.76 x 1939.14
     - 7.34 mm2
     - 15 tracks over, every edge with free tracks

The channels between ``u_slice0`` and ``u_slice1`` and between ``u_slice2`` and ``u_slice3`` carry no wire, because
the slices have pins only on their north and south edges, so 10 um (the rows cut 5 um from each slice) serve as
well as 30. The centre column needs its 15 um gaps beside the queue macros: with 5 um its north-south buses
overflowed. A north strip sized by its cells alone (20 rows) relies on the router taking the texture bus onto
TopMetal2 over the slices. It did not: the router kept the bus in the strip, whose horizontal layers then
overflowed by 2,013 tracks near the bus interface and the feeders, so that candidate was stopped before detailed
routing. The centre column's rows were left as they are, because they hold the span queue's and the bus
interface's logic beside the macros' pins.

The floorplan taken was routed to the end (detailed routing left no violation, and the repair after routing had
nothing to gain). ``signoff run --only slack,electrical`` on it found the top's own paths met (setup +0.150 ns,
hold +0.092 ns) and no electrical miss: the reset port buffer and the last fanout repair removed the r07 misses.
The slice view's own minimum period, -0.091 ns, is the slice's worst path as the flow's view carries it.

The top floorplan gives 0.08 mm2 of the 0.50 mm2 that the die must lose. The rest must come from the cells of
both levels (runs r09 and r10).
