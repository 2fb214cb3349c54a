# Aldeyjarfoss-WCB

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel, applies stencil spans from the edge
walker and turns cover spans into 8-bit coverage masks for the blender, 32 pixels per cycle at 125 MHz. It is built
in IHP SG13G2 as a top level (`wcb_top`) around four identical hardened slices (`wcb_slice`), with 26 two-port
SRAMs in all. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst).

![Routed top level, run r18 (run r19 rebuilt it unchanged)](runs/img/wcb_top_route.png)

State: release 1.1. `make signoff` from a clean checkout of commit 7b6cf4d (run r19) gives SIGNOFF PASS for the
slice and for the top, and `signoff run --release` passes at both levels; the top's die is 6.992 mm2 against the
7 mm2 cap. The project's own checks pass but for the top's starting utilization, 54.2% against 64%, which stays
listed in `signoff/pending`. The commits after 7b6cf4d change only documents and the reason text of that row. The top was laid out again from a
track budget of its own (run r14): the texture bus runs over the slices on TopMetal2 between registers in columns of
rows at the die's west and east edges, the slices abut in pairs, the north strip holds only its own cells and wires,
and the collectors hold 10 entries, the measured credit loop. The RTL changed after the freeze declared at commit
e7da925, each change with a reason: whole-word index forwarding (the SRAMs define no read that meets a write to the
same word), registered handshakes at the top (slice budgets missed in run r07), registers held to what the pipeline
needs and collectors of 10 entries (the die area).

## Targets and results

Figures are from run r19, `make signoff` on a clean checkout of commit 7b6cf4d, which reproduced run r18 (commit
3fc1c15) to the last digit; the runs table is in [runs/runs.rst](runs/runs.rst) and the records in
[runs/r19-release.rst](runs/r19-release.rst) and [runs/r18-top-signoff.rst](runs/r18-top-signoff.rst). Slack is sign-off's, at the slow corner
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

Open, each with its figure in `signoff/pending` where a check reads it:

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
- Not run: the kit's extra DRC rules and metal density (the block draws no TopMetal2 fill, which the integration
  notes leave to the chip); the plain incremental round of the repair stage that runs without the router's hook.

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
| `tests/cases/` | vectors and bad inputs written by the project |
| `mk/` | make rules of the project's own netlist and physical checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: a small Tcl library and setup, floorplan, grid, clock and ECO files per level |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `scripts/` | the project's own checks, the GDS merge, the layout pictures and the content stamps |
| `runs/` | the runs table, one record per run that decided something, and the pictures |
| `doc/` | specification, interface, integration notes and review |
