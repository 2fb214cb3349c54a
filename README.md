# Aldeyjarfoss-WCB

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel, applies stencil spans from the edge
walker and turns cover spans into 8-bit coverage masks for the blender, 32 pixels per cycle at 125 MHz. It is built
in IHP SG13G2 as a top level (`wcb_top`) around four identical hardened slices (`wcb_slice`), with 26 two-port
SRAMs in all. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst).

![Routed top level of run r19: TopMetal2 carries the texture bus over the slices, Metal3 the strips' buses, TopMetal1 the centre column's wires](runs/img/wcb_top_layers.png)

State: release 1.3, which is release 1.1 with ECO 1, the split-pixel peak registers SPLIT_PEAK[0..3] at 0x050 and ID
32'h5743_4202, made as a functional ECO on the routed top of release 1.1 (the RTL, bench and scripts of release 1.1
stay as they were, and `make` still rebuilds its database). Release 1.3 is declared on commit e359c99: `make
signoff` from a clean checkout (run r24) gives SIGNOFF PASS for the slice (29 passed), the release 1.1 top (31
passed) and the ECO 1 top (32 passed), and `signoff run --release` passes on all three. The project's own checks pass
on all three layouts. The commits after e359c99 change only documents, pictures of its layout and a report that
reads it (`make eco1-held-paths`, run r25 with the scripts of commit a4f5efd).

Release 1.2 (commit da45987, run r21) made ECO 1 with the peak logic on the slices' `stat_held` ports: its
comparator and selects took up to 3.7 ns where release 1.1 had a wire, 12 ports missed the 4.0 ns that the slices
leave the top, and its goals on cells added and nets rerouted came from an estimate that left items out, so its
ECO top was not signed off. Release 1.3 builds the same registers again from the same start. `stat_held` now goes
into a held copy of 44 flops beside the release hold bits and nothing else, the peak register runs one edge behind
from that copy, and the bus side returns max(captured peak bits, captured held count); every read returns what
release 1.2 returns, cycle for cycle. The layout stage places the copy by its hold bits, clocks it ahead of them
through taps on the release clock tree, holds each port to its release 1.1 hold margin with delay cells where short,
and routes the changed nets with every other wire held, so release wires move only where they lie over a new pin.
Its goals were derived from the patch netlist and a trial placement before the layout run (section ECO 1 of the
specification). Run r22 built it ([runs/r22-eco1-revised.rst](runs/r22-eco1-revised.rst)), and run r24 rebuilt it
from a clean checkout ([runs/r24-release.rst](runs/r24-release.rst)); the ECO cells are marked in
[runs/img/wcb_top_eco1.png](runs/img/wcb_top_eco1.png) and the moved release wires in
[runs/img/wcb_top_eco1_moved.png](runs/img/wcb_top_eco1_moved.png). Release 1.1 (commit 7b6cf4d, run r19) stays
signed off, and its layout is built unchanged beside the ECO's.

## Targets and results

Figures of release 1.1 are from run r19, `make signoff` on a clean checkout of commit 7b6cf4d, which reproduced run
r18 (commit 3fc1c15) to the last digit, and runs r21 (commit da45987) and r24 (commit e359c99) gave them again; the runs table is in [runs/runs.rst](runs/runs.rst) and the records in
[runs/r21-release.rst](runs/r21-release.rst), [runs/r19-release.rst](runs/r19-release.rst) and [runs/r18-top-signoff.rst](runs/r18-top-signoff.rst). Slack is sign-off's, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold, on its own extraction with 5% derates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, slice | 8 ns | setup +0.252 ns, hold +0.076 ns | met |
| Core clock, top | 8 ns | setup +0.396 ns, hold +0.090 ns, with each slice's timing view inside | met |
| Flat timing, both levels | met | every bus meets; worst setup +0.157 ns, hold +0.058 ns at the fast corner | met |
| Slice budgets in four contexts | met | every port within budget, worst setup margin +0.469 ns, hold +0.008 ns | met |
| Cover latency | at most 14 cycles | 12 cycles on the RTL and on the routed netlists | met |
| Texture latency | exactly 2 cycles | 2 cycles on the RTL and on the routed netlists | met |
| Throughput | at least 31.5 pixels per cycle | 31.85 | met |
| Die area | at most 7 mm2 | 6.992 mm2 (3773.28 x 1853.04 um) | met |
| Aspect | about 2:1 | 2.04:1 | met |
| Starting utilization | 62% slice, 64% top | 62.3% slice, 54.2% top | **missed at the top** |
| Plain channels between slices | at most 30 um | none, the slices abut in pairs | met |
| Static IR drop | 3% over both levels (2% slice, 1% top) | 0.073% slice, 0.856% top, 0.929% together on the worse rail | met |
| Grid current density | within the LEF's DC limits | worst segment at 66.5% of its limit | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no line wider than 5 um | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | met |
| Slew, load, fanout | within limits | clean at both levels | met |
| Coverage | 90% of lines and branches | 100% at both levels | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top list 29 of 30 and 18 of 20; slice list 26 of 30 and 18 of 20 (sign-off proved one more equivalent in three of the four) | met |
| Scan | every flop on a chain | slice 3,189 flops on one chain; top chains of 4,092, 4,152, 4,142, 4,102, 740 and 307 flops, lengths measured by shifting | met |
| Cells | about 24,000 per slice, 18,000 top | 26,052 and 9,756 synthesized | recorded |

The ECO 1 top of release 1.3 keeps the die, the pins, the grid and every cell of release 1.1; its figures are from
run r24, `make signoff` on a clean checkout of commit e359c99, which rebuilt run r22's layout byte for byte.

| Target | Specification or goal | Measured on the ECO 1 top | State |
|---|---|---|---|
| Core clock, top | 8 ns | setup +0.178 ns (the ECO's own `split_peak[36]` to `split_peak[39]`), hold +0.079 ns | met |
| Flat timing, both levels | met | worst setup +0.090 ns, hold +0.058 ns at the fast corner | met |
| Slice budgets in four contexts | met | every port within budget; worst setup margin +0.291 ns (`u_slice0/stat_clear`), hold +0.070 ns (`u_slice2/res_data[29]`) | met |
| `stat_held` budget, worst of each context | at least +0.469 ns, release 1.1's margin on every port | setup +1.948, +2.219, +1.623, +1.436 ns; hold +0.072, +0.159, +0.177, +0.122 ns | met; each port's own release 1.1 margin **missed** by 0.40 to 1.01 ns (run r25, open) |
| Cover and texture latency | at most 14, exactly 2 cycles | 12 and 2 on the patched RTL and the ECO's routed netlist | met |
| Equivalence with the patched RTL | proved | EQUIVALENT (own script) and sign-off's equiv and rtl checks pass | met |
| Frozen start | pins, pin order, outline, placement kept | kept: 0 cells moved, resized or removed | met |
| Cells added | 875, the sum of the items below | 872 | met |
| Nets rerouted | 1,584: 990 own and touched nets and at most 0.6 moved release wires each | 1,376, of which 377 are moved release wires (0.38 per own or touched net) | met |
| Static IR drop, grid current, TopMetal2 spacing | as release 1.1 | 0.859% at the top, 0.932% over both levels; worst grid segment at 68.5% of its limit; no TopMetal2 line over 5 um | met |
| DRC, LVS, antennas, routing | clean | clean | met |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% of lines and branches; 29 of 30 and 18 of 20, no survivor in the new logic | met |
| Scan | every flop on a chain, no new port | chains of 4,092, 4,152, 4,142, 4,102, 873 and 351 flops, measured by shifting | met |

Cells added by item, each counted from the patch netlist and the stage's trial up to its first global route
(`make eco1-trial`) for the goal, and from the layout for run r22:

| Item | Goal | Run r22 |
|---|---|---|
| patch netlist (177 flops, 2 clock gate copies, 503 logic cells) | 682 | 682 |
| buffers that isolate `scan_en` and the core reset | 2 | 2 |
| clock: leaves, gate copy roots and leaves, taps on release clock nets | 38 | 38 |
| `scan_en` and core reset trees | 46 | 46 |
| repeaters of the read data and the decode's selects up the column | 42 | 42 |
| repeaters from the held copy of slices 0 and 3 to the foot of the column | 15 | 15 |
| buffers on the scan path and the other long nets of the patch | 38 | 38 |
| delay cells on the held copy's inputs | 5 | 1 |
| hold buffers | 7 | 8 |
| total | 875 | 872 |

## What is closed and what is open

Closed in this state of the design:

- The specification, the interface manual, the integration notes and the review table, with the track budgets of
  the slice and the top, the bus plan, the slice budgets and the pin table generated from the routed build
  (`doc/generated/`).
- The reference model with its unit tests and vectors, and the two Murphi models (`make model`); the slice model
  plans reservations as the slice does and passes with the guard G = 8.
- The RTL of both levels with all 26 SRAMs at full size and `LANES` = 8. The index is forwarded and written by
  whole words, so no read that meets a write to the same word is used; the testbench's SRAM models corrupt such
  reads in every run. The feeder asserts that no push reaches a full store. The collectors and the slices' reset
  credits equal the credit loop, which `make credit-loop` measures at 10 cycles.
- The testbench: twelve runs pass at both levels, with 100% line and branch coverage and no exclusion.
- The flow at both levels through clock trees, routing, a repair stage on the routed layout (`make eco`), fill,
  GDS and the hand-off views (`make views gds`), each view stating its run and commit.
- Both levels, signed off by `signoff run` (SIGNOFF PASS, and PASS under `--release`), the top within the 7 mm2 cap.
- `scan_en` is timed at its port in `shift` against the scan ports' budget, and a delay chain at the root of the
  top's tree meets its hold; the integration notes state that budget.
- The project's own checks on the routed data: scan shift through every chain, the four-state netlist run, flat
  timing, boundary timing, grid current, TopMetal2 spacing, utilization and channels, the latency run, the track
  budgets and the route gate, each seen to fail on a bad input kept under `tests/cases/`.
- The mutant survivors of the history (valid bits and the history gate during reset) and slot 1 of P4 taking a
  fresh pixel without testing its split bit are proved equal to the design at the slice's pins by one-step
  induction on yosys-smtbmc with z3 (`make mutant-proofs`), each tool run under a time limit. They are numbered as
  in the top's lists in which they survived; the numbers move with the RTL.

- ECO 1 (release 1.3): the RTL, model, vector and bench changes as patches in `eco/eco1/` that `make eco1-sources`
  applies to a copy under `build/eco1/`; the ECO stage on the routed top of release 1.1 before fill
  (`make eco1-layout`, `flow/lib/functional_eco.tcl` with its held route `flow/lib/held_route.tcl`), fill, GDS and
  views (`make views-wcb_top_eco1`), its proof of equivalence with the patched RTL, and its own sign-off
  configuration with a frozen table and goals derived before the layout run (`signoff/wcb_top_eco1.toml`,
  `make eco1-trial`). The ECO's bench passes all twelve runs on the patched RTL and on the ECO's routed netlist, with
  100% coverage and no surviving mutant in the new logic. An assertion in the patched RTL holds each peak register's
  next state to the held copy, and `make eco1-bench-bad` sees the directed run fail on a copy whose bus side
  drops the max and the assertion fail on a copy whose clear loads 0. The frozen bench still passes on the frozen
  RTL. The project's own checks run on the ECO layout too (`make eco1-checks`), the slices' budgets in four contexts
  among them, and `make eco1-wire-report` lists the wiring that the ECO changed.

Open, each with its figure in `signoff/pending` where a check reads it:

- The rows of the south strip are full around many of the release hold bits, with no gap as wide as a scan flop, so
  26 of the 44 bits of the held copy stand 50 to 690 um from their hold bits rather than beside them (run r22); the
  slices' budgets hold with them.
- The `stat_held` ports keep more setup margin than the +0.469 ns that release 1.1 kept on every port, but less than
  their own release 1.1 margins, by 0.40 to 1.01 ns (worst of a slice +1.436 ns against +2.259 ns), so read port by
  port the margin kept is missed. Run r25 (`make eco1-held-paths`, [runs/r25-extra-drc.rst](runs/r25-extra-drc.rst))
  split the loss: the held copy's clock comes 0.36 to 0.65 ns ahead of its hold bit's at the slow corner (0.12 to
  0.25 ns at the fast corner, where the stage aimed it), since the hold bits' clock passes four more stages,
  `u_hold_gate` among them; and on 24 ports the data reach the hold bit over 0.1 ns later, through a buffer that
  drives the longer net to a copy standing away (up to +0.64 ns) or the delay cell that holds
  `u_slice0/stat_held[6]`'s hold margin. A copy whose clock is delayed by its branch's data delay at both corners,
  fed by a tap beside its hold bit, would leave each port only the load of one more input pin; no change that adds
  a register on every `stat_held` net keeps each port's margin to the picosecond. `stat_clear` went from +0.469 ns
  to +0.291 ns through release wires rerouted beside its nets.
- The router's repair pads hold paths that meet too narrowly; on the scan paths between new flops it added 8 buffers
  where the goal's hold item, one buffer for each new flop within 0.1 ns of hold in the trial, counted 7.
- The equivalence checker takes the ECO's two copied clock gates only when merged by the project's script, which
  first holds their inputs to the originals' (review row E8).
- The frozen bench fails on the ECO RTL at its first ID check (it expects 32'h5743_4201); the ECO's bench takes the
  ID from the patched model, and no configuration runs the frozen bench on the ECO RTL.

- The top's starting utilization is 54.2% against 64%. The north strip is as high as the wires that cross it need
  (12 rows, where its cells and the row cut beside the slices need 10), the centre column as wide as the wires
  along it need, and the edge columns hold the texture stations over the slices' height.
- The pool guard G = 8 is enough in the model, but that no smaller guard serves rests on the derivation alone
  (runs of 3 ops pass down to G = 2).
- The routed slice is checked for equivalence without the checker's control rule, which ends INCONCLUSIVE on a
  free-map bit whose set net placement buffered; sign-off's own equivalence check of the slice passes.
- In `shift` the two clocks are timed in phase and hold is left out only at the synchronizers' first stages; on a
  capture pulse such a stage may take the new value, which no run checks (review row EDGE-SHIFT-RACE).
- The north strip is sized from the slices' pins with 55% of its tracks for the wires that cross it, a share
  measured on runs r14 and r16 rather than derived (review row EDGE-NORTH-WIRES); the die keeps 7,961 um2 of room.
- The SDC sets no clock-path transition limit, so clock slew is measured only by sign-off's slew check.
- Not run: metal density (the block draws no TopMetal2 fill, which the integration notes leave to the chip); the
  plain incremental round of the repair stage that runs without the router's hook. The kit's extra DRC rules pass
  on the slice (`make extra-drc-wcb_slice`, 3 of 3 items, run r20) and on release 1.3's ECO top (run r24's layout,
  `make extra-drc-wcb_top_eco1`, 3 of 3 items, 862 rules, no marker, run r25,
  [runs/r25-extra-drc.rst](runs/r25-extra-drc.rst)); the release 1.1 top was not run with them.

## Building and testing

The project needs the `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the design off), the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. The
mutant proofs need Yosys with its `read_slang` frontend, yosys-smtbmc and z3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, bench, coverage and mutants under sign-off, the bad inputs of the physical checks, and the flow of both levels through routing, views and GDS, then the route gate, equivalence of the routed netlists, the floorplan check, the early sign-off runs and the scan shift and unknown-state simulations of the routed netlists; for ECO 1 the patched model's tests, its bench and bad inputs, and the ECO stage with its route gate, floorplan check, equivalence proof and the wiring match's bad input |
| `make signoff` | rebuilds both levels and the ECO 1 top to GDS and views, runs `signoff run` on `wcb_slice`, `wcb_top` and `wcb_top_eco1`, and then the project's own checks on the release 1.1 layouts and on the ECO's; outside CI |
| `make eco1-sources`, `eco1-synth`, `eco1-layout`, `eco1-layout-final`, `views-wcb_top_eco1` | ECO 1: the patched copy of the sources, its synthesis, the ECO stage on the routed top of release 1.1, fill with GDS, and the ECO top's hand-off views |
| `make eco1-checks`, `eco1-equivalence`, `eco1-budgets`, `eco1-floorplan`, `eco1-route-check` | the project's own checks on the ECO layout (`eco1-checks` runs them all, with scan shift, the four-state run, latency and the physical checks) |
| `make eco1-trial`, `eco1-wire-report`, `eco1-wiring-match-bad` | the ECO stage up to its first global route, which counts the items of the goals; the nets whose wiring the ECO changed, by kind and place; the bad input of the held route's wiring match |
| `make eco1-held-paths` | the worst paths into each `stat_held` port's hold bit and held copy on both tops, with each port's loss against release 1.1 split into data and clock arrival (a report, no verdict) |
| `make eco1-bench`, `eco1-coverage`, `eco1-mutants`, `eco1-model-check`, `eco1-bench-bad`, `eco1-equivalence-bad`, `eco1-sources-bad` | the ECO's bench, coverage and mutants under sign-off, the patched model's tests, and the bad inputs of its bench, its equivalence script and its source copy |
| `make extra-drc-NAME` | sign-off's drc with the kit's extra rules on a copy of `signoff/NAME.toml` |
| `make readme-picture`, `eco1-picture` | the routed top drawn with its TopMetal2, TopMetal1 and Metal3 wires, and the ECO top with its cells marked, with the held route's congestion and with the release wires that it moved |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | flow steps; `build/LEVEL/` keeps a database and a DEF after each stage, and `build/LEVEL/views/` the hand-off views, each stating the run (`RUN=NAME`) and commit that made it |
| `make picture`, `make route-picture` | layout pictures of the placed and routed levels |
| `make cut-wires` | the nets across each cut of the placed slice and the placed top against the tracks there (`cut-wires-wcb_slice`, `cut-wires-wcb_top`; `TOP_CUT_DB` names another placed top) |
| `make credit-loop` | the credit loop of every slice measured on the RTL in the testbench's latency and workload runs; fails unless it is 10 cycles and no op waits for a credit |
| `make top-track-budget` | the top's track budget table of the placed top, written to `doc/generated/` and named by `RUN` |
| `make bench-bad` | the testbench on copies with a known fault (SRAM collision used, feeder overflow), which must fail |
| `make scan-shift`, `gate-x-check`, `flat-timing`, `boundary-timing`, `grid-current`, `tm2-spacing`, `check-floorplan`, `route-check` | the project's own checks (`GATE_STAGE=final` for the routed netlists) |
| `make bus-plan`, `slice-budgets`, `pin-table` | the bus plan, the slice budget table and the pin table of a routed build, written to `doc/generated/` for the documents, named by `RUN` |
| `make latency` | the testbench's latency case on the RTL and on the routed netlists (`GATE_STAGE=final`), printing both fixed latencies of each |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only` on the bench, coverage and mutants |
| `make mutant-proofs`, `make mutant-proof NUMBER=n` | the equivalence proofs of the surviving mutants and their bad input, or the proof of mutant n of a sign-off run's list (`MUTANT_LIST`) |

`.ci/run` runs `make ci` on a clean checkout. `build/` is never committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the netlist benches of the scan shift and unknown-state checks |
| `model/` | the bit-exact reference model, its vector generator and the Murphi models |
| `eco/` | ECO 1: the patches of the RTL, model, vectors and bench, and the patch netlist's source and constraints |
| `tests/cases/` | vectors and bad inputs written by the project |
| `mk/` | make rules of the project's own netlist and physical checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: a small Tcl library and setup, floorplan, grid, clock and ECO files per level |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `scripts/` | the project's own checks, the GDS merge, the layout pictures and the content stamps |
| `runs/` | the runs table, one record per run that decided something, and the pictures |
| `doc/` | specification, interface, integration notes and review |
