Run r08: slice floorplan from the data flow, and repair after routing
=====================================================================

The slice of run r07 missed setup by 1.863 ns at sign-off, on index and fragment write nets that the router had
detoured over the macros. Its macro column took 708 um of the 867 um core and left a 149 um band beside it, so
every wire between the index pairs in the north, the fragment pair in the south and the logic of P2 to P4 crossed
that band or went over the macros. This run replaces the arrangement and adds a repair stage on the routed layout.
Both were built on the netlist of run r07 (RTL of commit e7da925) in a private build with 8 threads.

Floorplan
---------

The macros now lie on their side in three columns, index 0 over index 1 at the west edge with its pins east, the
fragment pair in the middle and index 2 over index 3 at the east edge, both with their pins west (section Slice
outline of the specification). The logic of each lane pair stands in a band beside the data pins of its own index
macro, and both bands run the full height of the macros. The macros' Metal4 supply pins now run west to east and
are taken by the TopMetal1 straps that cross them, so Metal5 carries no supply in the slice and is left to the
wires that cross the fragment column. Capture flops west of a macro are placed at the width of their scan twins,
which the scan swap puts in their place.

The nets across each cut of the placed layout against the tracks there (``make cut-wires``), and the overflow of a
trial global route:

::

  cut north strip to the macro rows | total | 309 | 3054 tracks
  cut west band at the middle | total | 603 | 695 tracks
  cut fragment column | total | 913 | 2939 tracks
  cut east band at the middle | total | 370 | 574 tracks
  cut macro rows to the south strip | total | 707 | 3054 tracks

  r07 placement: Total  897525  322485  35.93%  4 / 8 / 5643
    Tightest area (360.0, 892.8) (388.8, 921.6) um: 146% of what detailed routing can fill; 15.8% of the die is above 100%.
  r08 placement: Total  867073  292717  33.76%  2 / 3 / 87
    Tightest area (230.4, 806.4) (259.2, 835.2) um: 113% of what detailed routing can fill; 3.1% of the die is above 100%.

TopMetal1, which carried the wires over the old column, fell from 71% to 24% of its capacity. The tightest place is
the middle of the west band, where the plan and the write selection of both banks meet.

Repair after routing
--------------------

The new stage (``flow/lib/eco.tcl``, stage ``9_eco``) opens the routed database and repairs setup, slew, load and
fanout in the functional mode on extracted wires, with incremental global and detailed routes and a new extraction
for each round, and keeps a round only when it gains (the router's own command, through ``tools/``). It then checks
hold in shift mode and repairs it the same way if it misses, and writes the router's violations and the antenna
check. The stage runs at both levels ahead of fill. Run on the routed slice of run r07, it took sign-off's setup
slack from -1.863 ns (67 endpoints) to -0.397 ns (11 endpoints) in 142 s, and left one load of 301.8 fF against
300 fF. A first setting that told the repair to read 12% more capacitance on the wires near the target (the slow
corner's spread) stuck at -1.65 ns after 18 rounds and was dropped. The repair's extraction is nominal, so the
hook adds 0.4 ns to the slow-corner margin of 0.1 ns that the flow asks for.

Results
-------

.. image:: img/wcb_slice_route_r08.png
   :width: 250

Macros blue, cells orange, gcells that the global route filled beyond capacity red (vertical layers) and green
(horizontal layers, over the fragment column, where the TopMetal1 straps' vias to the macros' supply pins take
Metal5 tracks).

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Slice outline
     - 866.88 x 1723.68 um (1.494 mm2)
     - 861.60 x 1712.34 um (1.475 mm2)
   * - Placed worst slack (slow, ideal clocks)
     - +0.343 ns
     - +0.332 ns
   * - Global route, tracks over the adjusted capacity
     - 5,918
     - 130
   * - Global route worst slack, before and after its repair
     - -2.413 / -0.284 ns
     - -0.103 / -0.084 ns
   * - Detailed route
     - 62 min, 3 rip-up calls, 0 violations
     - 41 s, 0 violations
   * - Routed worst slack, nominal extraction
     - -1.450 ns
     - -0.024 ns
   * - After the repair stage, slow corner's extraction (the flow's 1.12 scale)
     - not run
     - -0.091 ns
   * - Sign-off setup, slow, func
     - -1.863 ns (67 endpoints)
     - +0.045 ns
   * - Sign-off hold, fast
     - +0.095 ns
     - +0.085 ns
   * - Sign-off electrical (slew, load, fanout)
     - 9 pins over
     - none

The worst path of r07 ran from ``u_update.last_merge[1]`` to ``g_index[1]`` ``B_DIN[19]`` through ``inv_1`` and
``a21o_1`` cells into 0.14 to 0.37 pF of detoured wire. The worst path of r08 before the repair runs from
``u_update.p4_valid`` through P4's slot selection to ``u_update.slot_view[22]``, 20 cells deep, where ``nand2_1``
and ``inv_1`` cells drive 0.11 pF and their slews reach 0.7 to 1.1 ns. It is a logic path of the update, not a
detour.

A whole ``signoff run`` of the slice on this build (configuration of the same commit, private copy pointing at the
build) passed 26 checks, DRC, LVS, antenna, grid, IR drop and the repaired timing among them. Slack and electrical
fail only because their rows in ``signoff/pending`` no longer match a miss, and the record fails because
``runs/signoff.csv`` still holds the figures of run r07:

::

  FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row wcb_slice:electrical: remove the row
  FAIL  slack        39 of 40 items passed
          fail pending/*: nothing fails under the pending row wcb_slice:slack: remove the row
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  FAIL  record       16 of 18 items passed
          fail setup_slack_ns: 0.045181, recorded as -1.8629 (within 0.16)
  figures: die_area_um2=1.4754e+06 cell_area_um2=5.0189e+05 wire_length_um=2.1999e+06 power_mw=51.708
    setup_slack_ns=0.045181 hold_slack_ns=0.085022

The rows go with the next full pass, which also takes the RTL changes that follow. Without the hook, the stage runs
one plain incremental round of OpenROAD commands. That path was not run.
