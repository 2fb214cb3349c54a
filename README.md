# Aldeyjarfoss-WCB

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel, applies stencil spans from the edge
walker and turns cover spans into 8-bit coverage masks for the blender, 32 pixels per cycle at 125 MHz. It is built
in IHP SG13G2 as a top level (`wcb_top`) around four identical hardened slices (`wcb_slice`), with 26 two-port
SRAMs in all. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst) and the design review in [doc/design_review.rst](doc/design_review.rst).

![Placed top level](runs/img/wcb_top_place.png)

State: trial netlist. Both levels are synthesized and placed at full size; nothing is routed and nothing is
signed off.

## Targets and results

Figures are from run r04 (layout of commit c013c2b) and from the bench on commit fdfb9d1; the runs table is in
[runs/runs.rst](runs/runs.rst). Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup
uncertainty, after placement with ideal clocks: no clock tree, hold or routing yet.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 8 ns | placed worst slack +0.342 ns (slice), +0.339 ns (top) | met at placement |
| Cover latency | at most 14 cycles | 11 cycles | met |
| Texture latency | exactly 2 cycles | 2 cycles | met |
| Throughput | at least 31.5 pixels per cycle | 31.86 | met |
| Die area | at most 7 mm2 | 7.387 mm2 (3831.84 x 1927.80 um) | **missed** |
| Aspect | about 2:1 | 1.99:1 | met |
| Starting utilization | 62% slice, 64% top | 61.9% slice, 59.3% top | **missed at the top** |
| Plain channels between slices | at most 30 um | 30.00 um | met |
| Routing layers | slice to TopMetal1, top to TopMetal2 | as set | met |
| Cells | about 24,000 per slice, 18,000 top | 26,368 and 12,559 synthesized | recorded |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 and 17 of 20 (one proved equivalent) | met |
| Static IR drop | 2% slice, 1% top | not measured | open |
| Hold, clock tree, routing, DRC, LVS | sign-off | not run | open |


## What is closed and what is open

Closed in this state of the design:

- The specification, the interface manual and the review table, with the rules settled while building.
- The reference model with its unit tests and vectors, and the two Murphi models (`make model`).
- The RTL of both levels with all 26 SRAMs at full size, `LANES` = 8. The slice comes to 26,368 cells against
  the estimate of 24,000, and 4 lanes would halve the throughput below the locked goal.
- The testbench: twelve runs pass under `signoff run --only lock,design,bench` at both levels.
- Constraints for both levels and both modes; synthesis, floorplan, power grid, scan swap and stitching, and
  placement at both levels, with placed slack met at the slow corner. Both placed netlists prove equal to the RTL.
- CI (`.ci/run`, which runs `make -k ci`).

Open, each with its figure in `signoff/pending` where a check fails:

- The die is 7.387 mm2 against the 7 mm2 cap. The slice cells after scan swap take 455,000 um2 against the
  400,000 um2 planned, so the four slices alone take 5.98 mm2; the fix has to come from the slice's area.
- The top's utilization is 59.3% against 64%, from the free rows below the queue macros in the centre column.
- Congestion at a trial global route: 14.9% of the slice and 16.7% of the top above 100%. Nothing is routed.
- Mutant survivors: four (a pass-count change in the plan, two in the history, one in the plan) are not caught yet; two of them change no output for a reset of legal length, by reasoning, not by proof.
- The pool guard G = 8 per bank rests on the RTL's derivation and the bench's pool run; the Murphi slice model uses
  a different reservation scheme and did not confirm it at full size.
- The SRAMs have no conflict handling: the slice relies on a read that meets a masked write to the same word on the
  other port returning good data on the bits not written (forwarding covers the written pixel).
- Not run yet: clock trees, hold, routing, GDS, hand-off views, a whole `signoff run`, coverage, gate-level and
  scan shift simulation, IR drop and current density, flat timing and the slice budgets from the top's timing.


## Building and testing

The project needs the `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the design off), the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, the bench under sign-off at both levels, mutants, synthesis and placement of both levels, the floorplan check, equivalence of the placed netlists and the early sign-off run on both placed layouts |
| `make synth`, `make place`, `make picture` | single flow steps; `build/LEVEL/` keeps a database and a DEF after each stage |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make bench` | `signoff run --only lock,design,bench` on `wcb_top` |

`.ci/run` runs `make ci` on a clean checkout. `build/` is never committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and `tb/pending` |
| `model/` | the bit-exact reference model, its vector generator and the Murphi models |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: a small Tcl library and setup, floorplan, grid, clock and ECO files per level |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `runs/` | the runs table, one record per run that decided something, and the pictures |
| `doc/` | specification, interface and review |
