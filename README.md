# Aldeyjarfoss-WCB

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel, applies stencil spans from the edge
walker and turns cover spans into 8-bit coverage masks for the blender, 32 pixels per cycle at 125 MHz. It is built
in IHP SG13G2 as a top level (`wcb_top`) around four identical hardened slices (`wcb_slice`), with 26 two-port
SRAMs in all. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst).

![Routed top level, run r12 (run r13 rebuilt it unchanged)](runs/img/wcb_top_route.png)

State: release 1.0. `make signoff` from a clean checkout of commit 87090e4 (run r13) gives SIGNOFF PASS for the
slice and SIGNOFF OPEN for the top, whose only open item is its die area: 7.290 mm2 against the 7 mm2 cap, with
its utilization of 57.6% against 64%, both listed in `signoff/pending`. The top is therefore not signed off. The
commits after 87090e4 change documents only. The RTL changed after the freeze declared at commit e7da925, each
change with a reason: whole-word index forwarding (the SRAMs define no read that meets a write to the same word),
registered handshakes at the top (slice budgets missed in run r07) and registers held to what the pipeline needs
(the die area).

## Targets and results

Figures are from run r13, `make signoff` on a clean checkout of commit 87090e4, which reproduced run r12 to the
last digit; the runs table is in [runs/runs.rst](runs/runs.rst) and the records in
[runs/r13-release.rst](runs/r13-release.rst) and [runs/r12-closure.rst](runs/r12-closure.rst). Slack is sign-off's, at the slow corner (1.08 V, 125 C) for setup
and the fast corner for hold, on its own extraction with 5% derates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, slice | 8 ns | setup +0.223 ns, hold +0.098 ns | met |
| Core clock, top | 8 ns | setup +0.247 ns, hold +0.100 ns, with each slice's timing view inside | met |
| Flat timing, both levels | met | every bus meets; worst setup +0.173 ns, hold +0.086 ns at the fast corner | met |
| Slice budgets in four contexts | met | every port within budget, worst setup margin +0.379 ns, hold +0.069 ns | met |
| Cover latency | at most 14 cycles | 12 cycles on the RTL and on the routed netlists | met |
| Texture latency | exactly 2 cycles | 2 cycles on the RTL and on the routed netlists | met |
| Throughput | at least 31.5 pixels per cycle | 31.85 | met |
| Die area | at most 7 mm2 | 7.290 mm2 (3774.24 x 1931.58 um), best of three attempts | **missed** |
| Aspect | about 2:1 | 1.95:1 | met |
| Starting utilization | 62% slice, 64% top | 62.4% slice, 57.6% top | **missed at the top** |
| Plain channels between slices | at most 30 um | 10.00 um | met |
| Static IR drop | 3% over both levels (2% slice, 1% top) | 0.087% slice, 0.851% top, 0.936% together on the worse rail | met |
| Grid current density | within the LEF's DC limits | worst segment at 47.7% of its limit | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no line wider than 5 um | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | met |
| Slew, load, fanout | within limits | clean at both levels | met |
| Coverage | 90% of lines and branches | 100% at both levels | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top list 29 of 30 and 18 of 20 (one more proved equivalent by sign-off); slice list 26 of 30 and 18 of 20 | met |
| Scan | every flop on a chain | slice 3,189 flops on one chain; top chains of 1,181, 1,037, 1,035, 1,175, 568 and 307 flops of its own with the slices inside, lengths measured by shifting | met |
| Cells | about 24,000 per slice, 18,000 top | 26,101 and 10,969 synthesized | recorded |

## What is closed and what is open

Closed in this state of the design:

- The specification, the interface manual, the integration notes and the review table, with the slice's track
  budget, the bus plan, the slice budgets and the pin table generated from the routed build (`doc/generated/`).
- The reference model with its unit tests and vectors, and the two Murphi models (`make model`); the slice model
  plans reservations as the slice does and passes with the guard G = 8.
- The RTL of both levels with all 26 SRAMs at full size and `LANES` = 8. The index is forwarded and written by
  whole words, so no read that meets a write to the same word is used; the testbench's SRAM models corrupt such
  reads in every run. The feeder asserts that no push reaches a full store.
- The testbench: twelve runs pass at both levels, with 100% line and branch coverage and no exclusion.
- The flow at both levels through clock trees, routing, a repair stage on the routed layout (`make eco`), fill,
  GDS and the hand-off views (`make views gds`), each view stating its run and commit.
- The slice, signed off by `signoff run` (SIGNOFF PASS); the top's timing, electrical, DRC, LVS, IR drop and every
  other check but its die-area goal.
- The project's own checks on the routed data: scan shift through every chain, the four-state netlist run, flat
  timing, boundary timing, grid current, TopMetal2 spacing, utilization and channels, the latency run and the route
  gate, each seen to fail on a bad input kept under `tests/cases/`.
- The mutant survivors 12, 91 and 104 (history valid bits and the history gate during reset) and 109 (slot 1 of P4
  taking a fresh pixel without testing its split bit) are proved equal to the design at the slice's pins by
  one-step induction on yosys-smtbmc with z3 (`make mutant-proofs`). They are numbered as in the top's lists in
  which they survived. The numbers move with the RTL, and the release run's list no longer draws mutant 109.

Open, each with its figure in `signoff/pending` where sign-off reads it:

- The die is 7.290 mm2 against the 7 mm2 cap. Three attempts were measured: synthesis and repair settings (run
  r09, no silicon area), the registers held to the pipeline's needs (run r10, -0.05 mm2) and the top floorplan
  (run r11, -0.08 mm2). The four slices take 5.86 mm2, half of it SRAMs with their halos, and the top's strips are
  as high as the wires across the north strip and the collectors' bit columns in the south strip need.
- The top's utilization is 57.6% against 64%: its north strip is as high as its wires need and its cells fell by a
  third with the 3-entry feeders.
- The pool guard G = 8 is enough in the model, but that no smaller guard serves rests on the derivation alone
  (runs of 3 ops pass down to G = 2).
- The `scan_en` tree still reaches its flops before the clock when its case analysis is lifted (hold -2.49 ns at the slow corner), so the
  integration notes ask that `scan_en` change no earlier than 2.5 ns after a clock edge at the pins.
- The SDC sets no clock-path transition limit, so clock slew is measured only by sign-off's slew check.
- Not run: the kit's extra DRC rules and metal density; the plain incremental round of the repair stage that runs
  without the router's hook was run once on run r08's slice and gained nothing.

## Building and testing

The project needs the `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the design off), the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. The
mutant proofs need Yosys with its `read_slang` frontend, yosys-smtbmc and z3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, bench, coverage and mutants under sign-off, the bad inputs of the physical checks, and the flow of both levels through routing, views and GDS, then the route gate, equivalence of the routed netlists, the floorplan check, the early sign-off runs and the scan shift and unknown-state simulations of the routed netlists |
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff run` on `wcb_slice` and then `wcb_top`, and then the project's own checks; outside CI |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views` | flow steps; `build/LEVEL/` keeps a database and a DEF after each stage, and `build/LEVEL/views/` the hand-off views, each stating the run (`RUN=NAME`) and commit that made it |
| `make picture`, `make route-picture` | layout pictures of the placed and routed levels |
| `make cut-wires` | the nets across each cut of the placed slice and the placed top against the tracks there (`cut-wires-wcb_slice`, `cut-wires-wcb_top`; `TOP_CUT_DB` names another placed top) |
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
| `tests/cases/` | vectors and bad inputs written by the project |
| `mk/` | make rules of the project's own netlist and physical checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: a small Tcl library and setup, floorplan, grid, clock and ECO files per level |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `scripts/` | the project's own checks, the GDS merge, the layout pictures and the content stamps |
| `runs/` | the runs table, one record per run that decided something, and the pictures |
| `doc/` | specification, interface, integration notes and review |
