# Aldeyjarfoss-WCB

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel, applies stencil spans from the edge
walker and turns cover spans into 8-bit coverage masks for the blender, 32 pixels per cycle at 125 MHz. It is built
in IHP SG13G2 as a top level (`wcb_top`) around four identical hardened slices (`wcb_slice`), with 26 two-port
SRAMs in all. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst).

![Routed top level of run r19: TopMetal2 carries the texture bus over the slices, Metal3 the strips' buses, TopMetal1 the centre column's wires](runs/img/wcb_top_layers.png)

State: release 1.2, which is release 1.1 with ECO 1, the split-pixel peak registers SPLIT_PEAK[0..3] at 0x050 and ID
32'h5743_4202, made as a functional ECO on the routed top of release 1.1 (the RTL, bench and scripts of release 1.1
stay as they were, and `make` still rebuilds its database). Release 1.2 is declared on commit da45987: `make signoff`
from a clean checkout (run r21) gives SIGNOFF PASS for the slice and for the release 1.1 top, and SIGNOFF OPEN for
the ECO 1 top, whose only failing items are its own goals on cells added and nets rerouted, listed in
`signoff/pending`; every sign-off check of the ECO top passes. `signoff run --release` passes on the slice and the
release 1.1 top and fails on the ECO top, because a release allows nothing open. The ECO 1 top is therefore not signed off. The project's own checks pass on
all three layouts but for the items listed below, the ECO's miss of the slices' `stat_held` budget among them.
The commits after da45987 change only documents.

ECO 1 changed, on the routed top of release 1.1 before fill: 895 cells added (132 flops, the patch's comparators,
selects and read decode, their clock leaves, two copies of the snapshot clock gates, fanout buffers and repair),
none moved, resized or removed, 1,771 nets rerouted, setup +0.270 ns and hold +0.060 ns in the stage (as before:
+0.270 ns and +0.060 ns), flat timing over both levels +0.157 ns and +0.058 ns as before, and the routed netlist
EQUIVALENT to the patched RTL (run r20, [runs/r20-eco1.rst](runs/r20-eco1.rst); the ECO cells are marked in
[runs/img/wcb_top_eco1.png](runs/img/wcb_top_eco1.png)). Release 1.1 (commit 7b6cf4d, run r19) stays signed off, and
its layout is built unchanged beside the ECO's.

## Targets and results

Figures of release 1.1 are from run r19, `make signoff` on a clean checkout of commit 7b6cf4d, which reproduced run
r18 (commit 3fc1c15) to the last digit, and run r21 (commit da45987) gave them again; the runs table is in [runs/runs.rst](runs/runs.rst) and the records in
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

The ECO 1 top (release 1.2) keeps the die, the pins, the grid and every cell of release 1.1; its figures are from
run r21, `make signoff` on a clean checkout of commit da45987, which reproduced run r20's layout byte for byte.

| Target | Specification or plan | Measured on the ECO 1 top | State |
|---|---|---|---|
| Core clock, top | 8 ns | setup +0.404 ns, hold +0.087 ns | met |
| Flat timing, both levels | met | worst setup +0.157 ns, hold +0.058 ns at the fast corner | met |
| Slice budgets in four contexts | met | hold within budget (worst +0.025 ns); setup: 12 `stat_held` ports over it, worst -0.437 ns | **missed** |
| Cover and texture latency | at most 14, exactly 2 cycles | 12 and 2 on the patched RTL and the ECO's routed netlist | met |
| Equivalence with the patched RTL | proved | EQUIVALENT (own script) and sign-off's equiv and rtl checks pass | met |
| Frozen start | pins, pin order, outline, placement kept | kept: 0 cells moved, resized or removed | met |
| Cells added | under 300 (plan's estimate) | 895 | **missed** |
| Nets rerouted | about 450 (from the plan's estimate) | 1,771 | **missed** |
| Static IR drop, grid current, TopMetal2 spacing | as release 1.1 | 0.857% at the top, 0.931% over both levels; worst grid segment at 70.5% of its limit; no TopMetal2 line over 5 um | met |
| DRC, LVS, antennas, routing | clean | clean; the kit's extra DRC rules pass too (`make extra-drc-wcb_top_eco1`, no marker) | met |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% of lines and branches; 29 of 30 and 18 of 20, no survivor in the new logic | met |
| Scan | every flop on a chain, no new port | chains of 4,092, 4,152, 4,142, 4,102, 828 and 351 flops, measured by shifting | met |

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

- ECO 1 (release 1.2): the RTL, model, vector and bench changes as patches in `eco/eco1/` that `make eco1-sources`
  applies to a copy under `build/eco1/`; the ECO stage on the routed top of release 1.1 before fill
  (`make eco1-layout`, `flow/lib/functional_eco.tcl`), fill, GDS and views (`make views-wcb_top_eco1`), its proof
  of equivalence with the patched RTL, and its own sign-off configuration with a frozen table
  (`signoff/wcb_top_eco1.toml`). The ECO's bench passes all twelve runs on the patched RTL and on the ECO's routed
  netlist, with 100% coverage and no surviving mutant in the new logic, and fails on a copy whose snapshot takes the
  peak register alone; the frozen bench still passes on the frozen RTL. The project's own checks run on the ECO
  layout too (`make eco1-checks`).

Open, each with its figure in `signoff/pending` where a check reads it:

- ECO 1 misses the slices' budget for `stat_held`: the comparator that the plan puts on that port takes up to
  3.7 ns where release 1.1 had a wire, so 12 ports, the worst at the low bits of the counts, exceed the 4.0 ns that the slices
  leave the top, by up to 0.437 ns; flat timing over both levels still meets through the new registers' later
  clock (review row E4).
- ECO 1 adds 895 cells against the plan's estimate of under 300 and reroutes 1,771 nets against 450 (review rows E5
  and E6); no start cell is moved, resized or removed.
- The equivalence checker takes the ECO's two copied clock gates only when merged by the project's script, which
  first holds their inputs to the originals' (review row E8).
- A clear that set a peak to 0 rather than to the held count would differ only at the edge after the clear edge,
  which the bench cannot place, so no run tells it from the design.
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
  on the slice (`make extra-drc-wcb_slice`, 3 of 3 items, run r20) and on the ECO
  top (`make extra-drc-wcb_top_eco1`, 3 of 3 items, no marker in any deck, on run r20's layout, which run r21 rebuilt
  byte for byte). A first run on the ECO top ended ERROR when the kernel killed one deck for memory while other runs
  shared the machine; the second ran alone and passed.

## Building and testing

The project needs the `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the design off), the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. The
mutant proofs need Yosys with its `read_slang` frontend, yosys-smtbmc and z3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, bench, coverage and mutants under sign-off, the bad inputs of the physical checks, and the flow of both levels through routing, views and GDS, then the route gate, equivalence of the routed netlists, the floorplan check, the early sign-off runs and the scan shift and unknown-state simulations of the routed netlists; for ECO 1 the patched model's tests, its bench and bad input, and the ECO stage with its route gate, floorplan check and equivalence proof |
| `make signoff` | rebuilds both levels and the ECO 1 top to GDS and views, runs `signoff run` on `wcb_slice`, `wcb_top` and `wcb_top_eco1`, and then the project's own checks on the release 1.1 layouts and on the ECO's; outside CI |
| `make eco1-sources`, `eco1-synth`, `eco1-layout`, `eco1-layout-final`, `views-wcb_top_eco1` | ECO 1: the patched copy of the sources, its synthesis, the ECO stage on the routed top of release 1.1, fill with GDS, and the ECO top's hand-off views |
| `make eco1-checks`, `eco1-equivalence`, `eco1-budgets`, `eco1-floorplan`, `eco1-route-check` | the project's own checks on the ECO layout (`eco1-checks` runs them all, with scan shift, the four-state run, latency and the physical checks) |
| `make eco1-bench`, `eco1-coverage`, `eco1-mutants`, `eco1-model-check`, `eco1-bench-bad`, `eco1-equivalence-bad`, `eco1-sources-bad` | the ECO's bench, coverage and mutants under sign-off, the patched model's tests, and the bad inputs of its bench, its equivalence script and its source copy |
| `make extra-drc-NAME` | sign-off's drc with the kit's extra rules on a copy of `signoff/NAME.toml` |
| `make readme-picture`, `eco1-picture` | the routed top drawn with its TopMetal2, TopMetal1 and Metal3 wires, and the ECO top with its cells marked |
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
