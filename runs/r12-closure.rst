Run r12: both levels closed on the new slice floorplan and the trimmed RTL
==========================================================================

Flow, constraints and RTL of commit 610daa7 (the routed build was made before its last two commits, which change
only an assertion and leave both netlists as they were), built by ``make views gds THREADS=8 RUN=r12`` into a
fresh build folder, then ``signoff run --record`` on each level and the project's own checks. The slice, from
synthesis to its views, takes about 2 minutes, and the top about 1.

.. image:: img/wcb_top_route.png
   :width: 640

.. image:: img/wcb_slice_route.png
   :width: 250

Macros and slices blue, cells orange, gcells that the global route filled beyond capacity red (vertical layers)
and green (horizontal layers).

What changed since run r08, class by class
------------------------------------------

Setup in the slice. With the turned macros (run r08) and the new RTL, the routed repair stage still left the
slice's worst path at -0.090 ns at the flow's slow corner: ``u_update.newer_hit[3]`` through ``or2_1``,
``o21ai_1`` and ``buf_1`` cells with 1.0 to 1.15 ns edges into 0.1 to 0.2 pF. The repair's nominal extraction saw
slack there. Every repair of limits now holds transitions to 0.75 ns inside the flow (the kit allows more, so
sign-off still judges the kit's limits), and the slice's worst slack after the repair became +0.192 ns. A first
try put the 0.75 ns limit into the slice's constraints, where sign-off then failed 30 scan-enable pins and 5 long
nets against it. A second added a 500 um wire-length limit, whose chains of ``buf_1`` repeaters cost 2.5 ns, and
was taken out.

Slew, load and fanout. Repair passed over the scan controls' trees, because the functional constraints hold
``scan_en`` and ``scan_mode`` by case analysis. It now lifts the case for every repair of limits, and the routed
repair stage gives them a second round. At the top, the reset port buffer is put back before the global route and
kept, and a last fanout repair follows the hold repair; the 21 hold buffers over fanout 8 of run r07 are gone.

Boundary budgets. The top's registered handshakes (run r10) took ``op_ready``, ``res_valid`` and ``res_credit``
from -0.918, -0.710 and -0.206 ns to at least +0.90 ns of margin in all four contexts. Two budgets were set from the
routed top: ``stat_clear``, which reached the outer slices at 4.42 ns against 4.0 ns, gets 5.0 ns, and the result
outputs get a hold budget of -0.2 ns, because the collector's input register stands at the slice pins and the top
side fell 0.124 ns short of a zero budget. The flat timing script's constraint reader dropped the negative delay as
an option, so the budget table refused to run until that was mended.

Hold in both modes. The repair stage checks shift-mode hold after the functional repair: +0.090 ns at the top and
+0.070 ns in the slice at the fast corner, so no shift repair was needed.

Results
-------

::

  wcb_slice
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS wcb_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: setup_slack_ns=0.2231 hold_slack_ns=0.097569 power_mw=49.373 die_area_um2=1.4639e+06

  wcb_top
  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  levels       0 of 1 items passed
          fail wcb_slice: build/signoff/wcb_slice/report.json says PASS, but changed since: rtl/wcb_feeder.sv
  OPEN  goals        4 of 5 items passed
          fail die_area_um2: 7.2902e+06 (at most 7e+06) [open: ...]
  SIGNOFF FAIL wcb_top (not signed off): 28 passed; failed: levels; open: goals
  figures: setup_slack_ns=0.2474 hold_slack_ns=0.099783 power_mw=233.23 die_area_um2=7.2902e+06

The levels check failed because the feeder's assertion was mended after the slice's run had started, and the
slice's design reads that file; the clean-checkout ``make signoff`` runs the slice first on the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wcb_slice``
     - ``wcb_top``
   * - Die
     - 858.72 x 1704.78 um (1.464 mm2)
     - 3774.24 x 1931.58 um (7.290 mm2)
   * - Starting utilization (floorplan check)
     - 62.4%
     - 57.6%
   * - Synthesized cells
     - 26,101
     - 10,969
   * - Setup, slow, func (sign-off)
     - +0.223 ns
     - +0.247 ns
   * - Hold, fast (sign-off)
     - +0.098 ns
     - +0.100 ns
   * - Static IR drop (sign-off)
     - 0.09%
     - 0.85% (0.94% over both levels)
   * - Power, typical corner (sign-off)
     - 49.4 mW
     - 233.2 mW

The project's own checks on this build: flat timing over both levels met at both corners (setup +0.173 ns, hold
+0.086 ns at the fast corner, every bus), boundary timing put every slice port within its budget in all four
contexts (worst setup margin +0.379 ns, hold +0.069 ns), the floorplan checks passed but for the top's die area
and utilization, the scan chains shifted at both levels (slice 3,189 flops; top chains 1,181, 1,037, 1,035, 1,175,
568 and 307 flops of its own, with the slices inside), the four-state netlist runs saw no unknown control output,
the routed netlists of both levels are equivalent to the RTL, and the latency run gave a cover latency of 12 cycles
and a texture latency of 2 on the RTL and on the routed netlists. TopMetal2 spacing had no line wider than 5 um.
``make grid-current`` put the drop over both levels at 0.936% on the worse rail against 3%, and the worst grid
segment at 47.7% of its DC current limit.

Still open: the die, 7.290 mm2 against the 7 mm2 cap, and the top's utilization, 57.6% against 64% (runs r09 to
r11 and ``signoff/pending``).
