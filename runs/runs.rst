Runs
====

One row per run that decided something; each has a record beside this file. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, with ideal clocks before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - slice / top
     - synthesis
     - -2.60 / -0.26
     - -365 / -3.6
     - not run
     - not run
     - not run
     - cells 0.396 / 0.346 mm2
   * - r02
     - slice
     - detailed placement, no timing repair
     - -8.70
     - -4301
     - not run
     - not run
     - not run
     - die 928.8 x 1587.6 um
   * - r03
     - slice
     - detailed placement, repaired
     - -1.41
     - -205
     - not run
     - 28% of the die above 100% at a trial global route
     - not run
     - die 861.1 x 1712.3 um
   * - r03
     - top
     - detailed placement, repaired
     - -0.45
     - -2.3
     - not run
     - worst 640% at the east edge of the north strip
     - not run
     - die 3839.0 x 1859.8 um, 7.14 mm2
   * - r04
     - slice
     - detailed placement, repaired
     - +0.342
     - 0
     - not run
     - 14.9% of the die above 100% at a trial global route
     - not run
     - die 866.9 x 1723.7 um
   * - r04
     - top
     - detailed placement, repaired
     - +0.339
     - 0
     - not run
     - 16.7% of the die above 100% at a trial global route
     - not run
     - die 3831.8 x 1927.8 um, 7.387 mm2
