Run r10: the registers of both levels held to what the pipeline needs
=====================================================================

The die of run r07 is 7.503 mm2 against the 7 mm2 cap, and synthesis and repair settings cannot close the gap
(run r09). This run takes the cells down in the RTL, with the die miss as the reason for the change, and measures
the result at synthesis and placement with the floorplan scripts of run r11. Function, ``LANES`` = 8 and the goals
are unchanged, and the bench, coverage and mutant runs under sign-off pass at both levels.

Slice
-----

Four groups of registers held copies of what other registers or counters already give: the per-lane source
registers of P2 and P4, which the whole-word forwarding now keeps per index word (40 flops), the history's
written bits (16), a coverage register that duplicated ``res_data`` (64) and the held-pointer count behind
``stat_held``, which the free-space count already gives (11). The slice keeps 3,189 flops of 3,320.

Top
---

The feeders were sized for a deeper loop than they have. With the slice's ``op_ready`` now reaching only the head's
gate and valid bits, a push at one edge can be taken by the slice at the next, and the distributor counts the freed
entry one edge later, so a feeder needs three entries (head, skid register and one stored entry) for one op per
cycle. ``FEEDER_DEPTH`` falls from 8 to 3, and the feeder columns from 16 rows to 6. The collectors keep 12 entries,
one of them the new input register: the credit loop measured in the testbench is 10 cycles, and a trial with 10
credits and 10 entries gave the same throughput, but the slice sets its reset credit count from the same constant,
so a smaller collector waits for a slice change that the bench's timing windows (one window failed at 10) must
follow.

Results
-------

Synthesis figures are the flat netlists of the flow. The outline is the floorplan scripts' (runs r08 and r11),
from the cell area after the scan swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run r07 RTL)
     - After
   * - Slice: synthesized cells, area
     - 26,368, 382,752 um2
     - 26,047, 374,687 um2
   * - Slice: flops
     - 3,320
     - 3,189
   * - Slice: cells after the scan swap
     - 455,113 um2
     - 444,394 um2
   * - Slice outline
     - 861.60 x 1712.34 um (1.475 mm2)
     - 856.80 x 1701.00 um (1.457 mm2)
   * - Top: synthesized cells, area
     - 12,559, 363,985 um2
     - 10,969, 314,983 um2
   * - Top: flops
     - 6,095
     - 5,299
   * - Top: cells after the scan swap (north strip, south strip, column)
     - 498,298 um2 (174,344, 261,722, 62,232)
     - 432,214 um2 (108,512, 261,976, 61,726)
   * - Top die
     - 3785.76 x 1939.14 um (7.34 mm2, run r11)
     - 3766.56 x 1927.80 um (7.26 mm2)

The die follows the slices and the strips. The north strip stays 25 rows, because the wires that cross it (the
texture bus and the slices' op pins) set its height, not its cells, and the south strip stays 30 rows for the
collectors' bit columns. The die therefore falls by 0.08 mm2, to 7.26 mm2, and stays over the cap. These outlines
were taken before the slice's keep-out counted both halos of the fragment column (review row SLICE-KEEPOUT); with
it, run r12 has a slice of 858.72 x 1704.78 um (1.464 mm2) and a die of 7.290 mm2.
