# Aldeyjarfoss-WCB

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel, applies stencil spans from the edge
walker and turns cover spans into 8-bit coverage masks for the blender, 32 pixels per cycle at 125 MHz. It is built
in IHP SG13G2 as a top level (`wcb_top`) around four identical hardened slices (`wcb_slice`), with 26 two-port
SRAMs in all. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst).

![Routed top level, run r07](runs/img/wcb_top_route.png)

State: first full pass. Both levels are routed, filled and streamed to GDS from a clean checkout, and both have
been through a whole `signoff run`: `make signoff` on run r07's build gives SIGNOFF OPEN at both levels, with every
miss listed in `signoff/pending`, and the project's own checks pass or report only listed items. Neither level is
signed off. RTL freeze is declared at commit e7da925 (the RTL of
both levels, unchanged since): from here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from run r07 (flow of commit 02b07d0, sign-off configurations of commit a68779a, RTL of commit
e7da925); the runs table is in [runs/runs.rst](runs/runs.rst) and the record in
[runs/r07-first-full-pass.rst](runs/r07-first-full-pass.rst). Slack is sign-off's, at the slow corner (1.08 V,
125 C) for setup and the fast corner for hold, on its own extraction with 5% derates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, slice | 8 ns | setup -1.863 ns (67 endpoints, index write nets detoured over the macros), hold +0.095 ns | **missed** |
| Core clock, top | 8 ns | setup +0.236 ns, hold +0.059 ns on the top's paths; each slice's view gives a minimum period 2.24 ns over 8 ns | **missed through the slice** |
| Flat timing, both levels | met | every bus meets (worst +0.38 ns, queue to feeder 1); worst -2.239 ns inside the slices | **missed inside the slices** |
| Slice budgets in four contexts | met | 9 ports over the first budgets, worst `op_ready` -0.918 ns | **missed** |
| Cover latency | at most 14 cycles | 11 cycles | met |
| Texture latency | exactly 2 cycles | 2 cycles | met |
| Throughput | at least 31.5 pixels per cycle | 31.86 | met |
| Die area | at most 7 mm2 | 7.503 mm2 (3846.72 x 1950.48 um) | **missed** |
| Aspect | about 2:1 | 1.97:1 | met |
| Starting utilization | 62% slice, 64% top | 61.9% slice, 58.1% top | **missed at the top** |
| Plain channels between slices | at most 30 um | 30.00 um | met |
| Static IR drop | 3% over both levels (2% slice, 1% top) | 0.22% slice, 0.91% top, 1.13% together | met |
| Grid current density | within the LEF's DC limits | worst segment at 30.4% of its limit | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no line wider than 5 um | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | met |
| Slew, load, fanout | within limits | slice: 2 detoured nets over slew and load; top: 21 hold buffers over fanout 8, `rst_n` without a port buffer | **missed** |
| Coverage | 90% of lines and branches | 100% at both levels | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | met |
| Scan | every flop on a chain | 19,375 flops on 6 top chains (slices inside), lengths measured by shifting | met |
| Cells | about 24,000 per slice, 18,000 top | 26,368 and 12,559 synthesized; 113,055 logic cells over all levels | recorded |

Outline at RTL freeze, from the measured utilization: slice 866.88 x 1723.68 um (1.494 mm2) at 61.9%, top
3846.72 x 1950.48 um (7.503 mm2) at 58.1%.

## What is closed and what is open

Closed in this state of the design:

- The specification, the interface manual, the integration notes and the review table, with the bus plan (each
  bus's worst slack from flat routed timing) and the slice budgets with their derivation.
- The reference model with its unit tests and vectors, and the two Murphi models (`make model`).
- The RTL of both levels with all 26 SRAMs at full size, `LANES` = 8, frozen at commit e7da925.
- The testbench: twelve runs pass at both levels, with 100% line and branch coverage and no exclusion.
- The flow through clock trees, routing, fill, GDS and the hand-off views at both levels (`make views gds`), with
  no router violation at either level; DRC, LVS, antennas, grid and IR drop pass at both levels.
- The project's own checks on the routed data: scan shift through every chain, the four-state netlist run, flat
  timing, boundary timing, grid current, TopMetal2 spacing, utilization and channels, each seen to fail on a bad
  input kept under `tests/cases/`.
- CI through detailed routing at both levels, with coverage and mutants. The three mutants that survive the bench
  (history valid bits and the history gate during reset) are proved equal to the design at the slice's ports and
  macro pins (`make mutant-proofs`). A fourth survivor, P4's slot 1 taking a fresh pixel without testing its split
  bit, has no proof yet. Admission takes only uniform lanes, so it should be equal, but the one-step induction
  needs invariants that tie the index views of P3 and P4 to the history.

Open, each with its figure in `signoff/pending`:

- Slice timing: the macro column leaves a 150 um band for all north-south traffic, so the router detours the
  index and fragment write nets over the macros, and the flow has no repair after routing yet (-1.863 ns at
  sign-off, -2.240 ns in the flow, slew and load on two nets). This also fails the top's minimum period, flat
  timing and the top's levels check. The cure is a slice floorplan with room for that traffic and a repair stage
  after routing.
- Slice budgets: 9 ports over the first budgets in flat routed timing. Budgets set from flat placed timing were
  tried, but the slice synthesized against them did not pass global routing, so they wait on the slice floorplan.
- The die is 7.503 mm2 against the 7 mm2 cap: the four slices alone take 5.98 mm2, because the slice cells after
  scan swap take 455,000 um2 against the 400,000 um2 planned.
- The top's utilization is 58.1% against 64%: the north strip is sized by the wires that cross it.
- Top electrical: hold repair fans 21 buffers out to 11 loads, and `rst_n` has no port buffer.
- The pool guard G = 8 per bank is enough in the Murphi slice model, which now plans reservations as the slice
  does, but runs of 3 ops pass there down to G = 2, so that 8 is the smallest guard rests on the derivation alone.
- Not run: a repair or ECO after routing, shift-mode hold repair in the flow, the kit's extra DRC rules and metal
  density.
- The SDC sets no clock-path transition limit, so clock slew is measured only by sign-off's slew check.


## Building and testing

The project needs the `signoff` command (the sign-off of record: only its SIGNOFF PASS signs the design off), the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. The
mutant proofs need Yosys with its `read_slang` frontend, yosys-smtbmc and z3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, bench, coverage and mutants under sign-off, the bad inputs of the physical checks, and the flow of both levels through routing, views and GDS, then the route gate, equivalence of the routed netlists, the floorplan check, the early sign-off runs and the scan shift and unknown-state simulations of the routed netlists |
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff run` on `wcb_slice` and then `wcb_top`, and then the project's own checks; outside CI |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views` | flow steps; `build/LEVEL/` keeps a database and a DEF after each stage, and `build/LEVEL/views/` the hand-off views, each stating the run (`RUN=NAME`) and commit that made it |
| `make picture`, `make route-picture` | layout pictures of the placed and routed levels |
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
