# Aldeyjarfoss-WCB

Aldeyjarfoss-WCB is the compressed winding-count buffer of an instrument-cluster vector GPU. It holds the
per-sample winding counts of two 64x64-pixel tiles with 8 samples per pixel, applies stencil spans from the edge
walker and turns cover spans into 8-bit coverage masks for the blender, 32 pixels per cycle at 125 MHz. It is built
in IHP SG13G2 as a top level (`wcb_top`) around four identical hardened slices (`wcb_slice`), with 26 two-port SRAMs
in all. The [specification](doc/specification.rst), [interface manual](doc/interface.rst),
[integration notes](doc/integration.rst) and [design review](doc/design_review.rst) are in `doc/`.

![Routed top of run r19, TopMetal2, TopMetal1 and Metal3](runs/img/wcb_top_layers.png)

## State

Release 1.3.4 gives power and drop at three corners and keeps the tops' Metal3 fill off Metal4 clock wires. Run
r32 declared it on commit 51f950d (clean-checkout `make signoff`, `--release`). Run r33 repeated `make signoff` on
48e3b60, whose checks time the core reset's assertion to every flop. Later commits: documents.

| Level | Release | Run r33 | `--release`, r32 |
|---|---|---|---|
| `wcb_slice` | 1.1 to 1.3.4 | SIGNOFF PASS, 29 passed | PASS |
| `wcb_top` | 1.1 | SIGNOFF PASS, 31 passed | PASS |
| `wcb_top_eco1` | 1.3 to 1.3.4 | SIGNOFF PASS, 32 passed | PASS |

## Targets and results

Slack is sign-off's: setup at the slow corner (1.08 V, 125 C), hold at the fast one. Rows with fill are `make
fill-timing`'s: the worse end, then the ends mixed. Figures are run r32's, the core reset's run r33's. Misses in bold.

| Target | Specification | Slice | Top 1.1 | ECO top 1.3 |
|---|---|---|---|---|
| Core clock, setup and hold | 8 ns | +0.252, +0.076 ns | +0.396, +0.090 ns | +0.178, +0.079 ns |
| With fill, worse end; mixed | met | +0.244, +0.077; +0.235, +0.076 ns | +0.359, +0.090; +0.342, +0.090 ns | +0.131, +0.081; +0.129, +0.080 ns |
| Flat, worse end; mixed | met | | +0.097, +0.045; +0.095, +0.036 ns | +0.028, +0.059; +0.026, +0.052 ns |
| Slice budgets, worse end; mixed | met | | +0.348, **-0.001; -0.010 ns** | +0.204, +0.009; +0.177, **-0.003 ns** |
| `stat_held` setup, worst per context | +0.469 ns, each port's release 1.1 margin | | +2.346, +2.834, +2.361, +2.204 ns | +1.873, +2.206, +1.583, +1.376 ns, **0.40 to 0.98 ns short per port** |
| Core reset assertion, worse end | 8 ns to every flop | 5.455 ns | **8.902, flat 9.816 ns** | **8.998, flat 9.820 ns** |
| Cover, texture latency | at most 14, exactly 2 cycles | | 12, 2 | 12, 2 |
| Throughput | at least 31.5 pixels per cycle | | 31.85 | 31.85 |
| Die, aspect | at most 7 mm2, about 2:1 | | 6.992 mm2, 2.04:1 | as 1.1 |
| Starting utilization | 62% slice, 64% top | 62.3% | **54.2%** | as 1.1 |
| Channels between slices | at most 30 um | | none, the slices abut in pairs | as 1.1 |
| Static drop, slow corner | 3% (2% slice, 1% top) | 0.076% | 0.877%, 0.953% over both | 0.880%, 0.956% over both |
| Grid current, fast corner | LEF's DC limits | | 74.3% of the limit | 76.5% |
| Workload power, slow; fast | | 40.4; 60.5 mW | 189.5; 281.8 mW | 190.3; 283.0 mW |
| TopMetal2 spacing | 5 um beside lines over 5 um | | no line over 5 um | no line over 5 um |
| DRC, LVS, antennas, routing, slew, load, fanout | clean | clean, filled | clean, filled | clean, filled |
| Metal density | kit's rules | **global Metal2 32.30%** | **global Metal2 33.51%** | **global Metal2 33.28%** |
| Views against layouts, both ends | within tolerance | **2 fast arcs, 17 pins** | **120 fast arcs, 5 ports** | **118 fast arcs, 5 ports** |
| Coverage, lines and branches | 90% | 100% | 100% | 100% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Scan chains | every flop on a chain | 3,189 | 4,092, 4,152, 4,142, 4,102, 740, 307 | 4,092, 4,152, 4,142, 4,102, 873, 351 |
| Equivalence to the RTL | proved | pass | EQUIVALENT | EQUIVALENT |
| ECO cells moved, resized, removed | 0 | | | 0 |
| ECO cells added | 875 | | | 872 |
| ECO nets rerouted | 1,584 | | | 1,376, 377 release wires moved |
| Cells synthesized | about 24,000, 18,000 | 26,052 | 9,756 | 10,276 |

## Open items

- The misses in bold above: top utilization ([run r18](runs/r18-top-signoff.rst)), `stat_held` setup
  ([run r32](runs/r32-release.rst)), the core reset's assertion (integration notes, Resets), and the Metal2
  density, slice hold budgets and view checks (integration notes, Known limitations).
- 26 of the 44 held copy bits stand 50 to 690 um from their hold bits (specification, ECO 1).
- The router's repair added 8 hold buffers where the ECO goal has 7 ([run r22](runs/r22-eco1-revised.rst)).
- The ECO's copied clock gates are proved equal only after the project's merge (design review, E8).
- The 1.1 bench fails on the ECO RTL's ID check (integration notes, Releases 1.2 and 1.3).
- The pool guard G = 8 is shown enough but not the smallest (specification, Model checking).
- The routed slice is proved equal without the control rule (tools/README.rst, Equivalence).
- In `shift` no run checks the synchronizers' first stages at a capture (design review, EDGE-SHIFT-RACE).
- The north strip's 55% track share is measured, not derived (design review, EDGE-NORTH-WIRES).
- The SDC sets no clock-path transition limit (integration notes, Known limitations).
- Not run: the plain repair round ([run r24](runs/r24-release.rst)).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI run: model, bench, coverage, mutants, all three levels to filled GDS with their checks |
| `make signoff` | rebuilds all three levels to filled GDS and views, runs `signoff run` on each, then the project's own checks |

[doc/commands.rst](doc/commands.rst) lists every command. The project needs the installed `signoff` command, whose
SIGNOFF PASS alone signs the design off, and the tools in [tools/README.rst](tools/README.rst).
