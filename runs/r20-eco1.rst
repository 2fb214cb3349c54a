Run r20: ECO 1 on the routed top of release 1.1
================================================

The main build of release 1.1 (rebuilt unchanged from commit 33f9ecc, so its databases equal run r19's), then the
ECO stage ``make eco1-layout`` on ``build/wcb_top/9_eco.odb``, the routed top before fill, with the patch netlist of
``eco/eco1/wcb_eco1_patch.sv``. Each trial below changed the stage's scripts and was judged at global route before
it was routed; the last one is the layout of record, which ``make eco1-layout-final``, ``make views-wcb_top_eco1``,
``signoff run signoff/wcb_top_eco1.toml --record`` and ``make eco1-checks`` then took to the hand-off.

.. image:: img/wcb_top_eco1_zoom_r20.png
   :width: 640

The 896 cells that the stage added are marked in magenta over the routed top (slices light blue, queue macros dark
blue, cells tan). The new registers and most of their logic stand at the foot of the centre column; the buffers
along the south strip carry the slices' ``stat_held`` to it, those up the column carry the read data to the
``ahb_rdata`` pins at the north edge.

Trials
------

The patch netlist has 471 cells: 132 flops, four 11-bit comparators, the peak and snapshot selects and the read
decode. The stage splices it in, finds every release net by query, and places each new cell at the centre of the
cells that it meets before the detailed placer legalizes it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement of the new cells
     - Setup at global route
     - Routed
     - Finding
   * - a
     - centre of all neighbours, slice pins included
     - -3.245 ns, 7,331 tracks over
     - -5.59 ns, two detailed routes of 16 and 21 minutes
     - cells spread from slice pins to release registers; the comparator's stages stood hundreds of um apart
   * - b
     - as a, clk leaves on the hold gate's leaf net
     - -4.83 ns
     - not routed
     - the leaves were not the cause
   * - c
     - slice nets pull to the slice pins alone
     - -7.12 ns
     - not routed
     - registers went to the column, logic to the pins
   * - d
     - registers below each slice's ``stat_held`` pins
     - -0.078 ns, 2,372 over
     - -0.31 ns after repair, 805 cells
     - the rows there are full: registers legalized up to 800 um away (split_peak from x 17 to 3764 um)
   * - e
     - registers at the foot of the column, slice nets still pulling
     - -0.48 ns
     - not routed
     - logic still stretched to the pins
   * - f
     - registers at the foot of the column, slice nets not pulling
     - +0.487 ns, 2,445 over
     - +0.280 ns, hold +0.060 ns, 725 cells
     - timing met; slice budget of ``stat_held`` missed by 1.388 ns
   * - g
     - as f, patch repaired to a setup margin of 1.7 ns
     - as f
     - +0.270 ns, hold +0.060 ns, 896 cells
     - budget missed by 0.437 ns; kept
   * - h
     - as f, margin 2.4 ns
     - as f
     - 949 cells
     - budget missed by 0.761 ns; dropped

The foot of the column holds 53,000 um2 of free rows within 400 um of the slices' south edge, the most of the die
(a map of free row area in 200 um bins from ``build/wcb_top/9_eco.def``), while the south strip below each slice
has 1,000 to 3,500 um2 per bin. With the registers there and the slice nets left out of the pull, the patch stays
within 250 um, and the detailed route of the stage takes under a second.

The slices' budget for ``stat_held`` leaves the top 4.0 ns of the cycle. The path from ``u_slice2/stat_held[0]``
of trial g reads, from the slice pin:

::

  3.874 ^ u_slice2/stat_held[0] (wcb_slice)
  4.480 ^ load_slew14624/X (sg13g2_buf_4)
  5.449 ^ eco1_cell0493/Y (sg13g2_a221oi_1)
  6.448 ^ eco1_cell0505/Y (sg13g2_a22oi_1)
  7.129 ^ rebuffer14910/X (sg13g2_buf_2)
  7.601 v eco1_cell0517/X (sg13g2_mux2_1)
  7.603 v u_snapshot_cdc.hold_data[284]$_DFF_P_/D (sg13g2_sdfrbpq_1)

3.7 ns of comparator, select and wire, where the hold register of release 1.1 took only a wire. Start cells and nets
are held during repair, so a larger setup margin reaches only the new logic; 1.7 ns gained 0.95 ns for 171 more
cells, 2.4 ns lost ground. The rest stays open (``eco1-boundary-timing-setup``, review row E4).

The copied clock gates left the equivalence checker INCONCLUSIVE: it pairs a copy with the RTL's one gate only when
registers are paired by name. With each copy replaced by a buffer of its original's gated clock the same netlist was
EQUIVALENT in 4 seconds, so the equivalence script in ``tools/`` now does that, after it has held each copy's clock, enable and test
enable to the original's through buffers (``make eco1-equivalence-bad`` moves an enable and sees it refused).

Results of record
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top (run r19)
     - ECO 1 top (run r20)
   * - Cells added, moved, resized, removed (sign-off)
     - 
     - 895, 0, 0, 0 (stage's list: 896)
   * - Nets rerouted (sign-off)
     - 
     - 1,771
   * - Setup, slow, func (stage)
     - +0.270 ns
     - +0.270 ns
   * - Setup and hold (sign-off)
     - +0.396 ns, +0.090 ns
     - +0.404 ns, +0.087 ns
   * - Power, typical corner (sign-off)
     - 227.9 mW
     - 228.3 mW
   * - Hold, fast (stage)
     - +0.060 ns
     - +0.060 ns
   * - Flat timing over both levels
     - +0.157 ns, hold +0.058 ns
     - +0.157 ns, hold +0.058 ns
   * - Slice budgets, four contexts
     - setup +0.469 ns, hold +0.008 ns
     - setup -0.437 ns (12 ports, open), hold +0.025 ns
   * - Scan chains
     - 4,092, 4,152, 4,142, 4,102, 740, 307
     - 4,092, 4,152, 4,142, 4,102, 828, 351
   * - Latency, RTL and routed netlist
     - 12 and 2 cycles
     - 12 and 2 cycles
   * - Equivalence with the RTL (own script)
     - EQUIVALENT
     - EQUIVALENT to the patched RTL

The worst paths of the stage's reports, before the ECO (``timing/eco_start.rpt``, the release's routed top with
its own extraction) and after it (``timing/final.rpt`` of the ECO level):

::

  before  max u_span_queue.u_queue_high.u_macro -> u_span_queue.u_queue_high.rd_data[2]   +0.27
  after   max u_span_queue.u_queue_high.u_macro -> u_span_queue.u_queue_high.rd_data[2]   +0.27
  before  min u_tex_pipe.east_data[17] -> tex_out_data[17]                                 +0.06
  after   min cov_ready -> u_cov_merge.cov_valid                                            +0.08

No path of the new logic is among the five worst of any group. Timed alone on the ECO's final database with its
slow extraction, the worst setup path into a new register ends at ``u_snapshot_cdc.hold_data[284]`` with +1.49 ns
(a session of the slow corner only; hold of the new registers there is at least +0.87 ns).

The sign-off run of the ECO configuration (``--record``, which wrote its 16 figures into ``runs/signoff.csv``):

::

  PASS  slack        48 of 48 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  frozen       4 of 4 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        8 of 10 items passed
          fail cells_added: 895 (at most 300) [open: ...]
          fail nets_rerouted: 1771 (at most 450) [open: ...]
  SIGNOFF OPEN wcb_top_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
  figures: synth_cells=10219 die_area_um2=6.992e+06 power_mw=228.27 setup_slack_ns=0.40385 hold_slack_ns=0.087175

The slice's run on the same build gave SIGNOFF PASS (29 passed) with run r19's figures. ``make eco1-checks`` passed
but for the slice budgets' setup, which is listed: grid drop 0.923% (VDD) and 0.931% (VSS) over both levels, worst
grid segment 70.5% of its limit, no TopMetal2 line over 5 um, four-state run with 0 unknown, latency 12 and 2 on the
patched RTL and the routed netlist, chains measured by shifting, route gate clean, EQUIVALENT.

Not run or not met here: the goals on cells added (895 against the plan's 300) and nets rerouted (1,771 against 450)
and the slices' ``stat_held`` setup budget are open in ``signoff/pending``. A clear that set a peak to 0 instead of
the held count would differ only at the edge after the clear edge, which the bench cannot place, so no bench run
tells it from the design (a wrong-RTL probe run during the bench's writing, kept out of the repository).
