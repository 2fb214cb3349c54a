Run r02: first placement of the slice, without timing repair
============================================================

The slice of commit 260da01 was placed with the flow of commit e71afb1: floorplan, scan swap, grid, global
placement, scan stitching and detailed placement, with ``repair_design`` as the only repair.

::

  [INFO DPL-0009] Utilization: 81.2%
  placed worst slack: -8.704 ns, total negative slack: -4301.268 ns
  Startpoint: u_update.last_write[43]$_DFF_PN0_
  Endpoint: u_update.slot_history[64]$_DFF_P_
     1    0.10    1.81    1.55   15.68 v _47420_/Y (sg13g2_nand4_1)
                                 -8.70   slack (VIOLATED)

Diagnosis. Global placement ignored timing, and nothing resized the weak gates that synthesis left on the long
P4 loop (40 logic levels, nand2_1 gates driving 0.17 pF). Repair buffering alone took the legalizer's figure to
81.2%.

Fix. Global placement became timing-driven and two stages were added: design-rule repair and setup repair with a
0.3 ns margin (run r03). The RTL's P4 loop is shortened separately.

Not checked in this run: hold, clock tree, routing.
