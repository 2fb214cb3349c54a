========
Commands
========

Aldeyjarfoss-WCB is built, checked and signed off by make from its own checkout. The slice ``wcb_slice``, the top
``wcb_top`` of release 1.1 and the ECO 1 top ``wcb_top_eco1`` of release 1.3 are built side by side under
``build/``, which is never committed. ``.ci/run`` runs ``make ci`` on a clean checkout.

The project needs the installed ``signoff`` command, which is the sign-off of record, so only its SIGNOFF PASS signs
the design off. It also needs the IHP SG13G2 kit in ``$PDK_ROOT``, Verilator, Python 3 and the synthesis, layout,
simulation and equivalence tools listed in the Tools page in ``tools/``, which also gives their versions and the
tool that runs each step. The mutant proofs need Yosys with its ``read_slang`` frontend, yosys-smtbmc and z3, and
the Murphi models need the Debian package rumur.

Main commands
=============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command. It runs the model's unit tests, the bench, coverage and mutants under sign-off, and the
       bad inputs of the physical checks. It takes the flow of both levels through routing, views and GDS and then
       runs the route gate, the equivalence of the routed netlists, the floorplan check, the early sign-off runs
       and the scan shift and unknown-state simulations of the routed netlists. For ECO 1 it runs the patched
       model's tests, the ECO's bench and its bad inputs, and the ECO stage with its route gate, floorplan check,
       equivalence proof and the bad input of the wiring match. It then checks the timing views of all three
       levels against their layouts, with both bad inputs, the bad inputs of the abstract check, and the timing of
       the filled layouts with its bad input. On a clean checkout ``build/`` grew to 5.7 GB (CI on commit cc08a26,
       recorded with run r29: 1,165 s at ``-j2`` and 8 threads), and a disk with less free space than that stops
       the extraction or the layout stages with "no space left on device".
   * - ``make signoff``
     - Rebuilds both levels and the ECO 1 top to filled GDS and views, runs ``signoff run`` on ``wcb_slice``,
       ``wcb_top`` and ``wcb_top_eco1``, and then the project's own checks on the release 1.1 layouts and on the
       ECO's, the checks of the views among them. It runs outside CI.
   * - ``make extra-drc-NAME``
     - Sign-off's drc with the kit's extra rules, on a copy of ``signoff/NAME.toml``.
   * - ``make density-drc-NAME``
     - Sign-off's drc with the kit's density rules, on a copy of ``signoff/NAME.toml``.

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make synth``, ``place``, ``cts``, ``route``, ``eco``, ``final``, ``gds``, ``views``
     - The flow steps. ``build/LEVEL/`` keeps a database and a DEF after each stage, and ``build/LEVEL/views/``
       the hand-off views, each stating the run (``RUN=NAME``) and the commit that made it.
   * - ``make picture``, ``make route-picture``
     - Layout pictures of the placed and the routed levels.
   * - ``make readme-picture``, ``eco1-picture``, ``fill-picture``
     - ``readme-picture`` draws the routed top with its TopMetal2, TopMetal1 and Metal3 wires,
       ``eco1-picture`` draws the ECO top with its cells marked, with the held route's congestion and with the
       release wires that it moved, and ``fill-picture`` draws a window of the slice's Metal2 and Metal5 with their
       fill and one of the top's Metal4 and Metal5 at a clock wire.

Checks
======

Each of the project's own checks is seen to fail on a bad input kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make scan-shift``, ``gate-x-check``, ``flat-timing``, ``boundary-timing``, ``grid-current``,
       ``tm2-spacing``, ``check-floorplan``, ``route-check``
     - The project's own checks. ``GATE_STAGE=final`` runs them on the routed netlists. ``flat-timing`` and
       ``boundary-timing`` judge both tops (``flat-timing-TOP``, ``boundary-timing-TOP`` one) on the fill copies of
       ``make fill-timing`` at both ends.
   * - ``make view-timing``, ``make view-abstract``
     - Each level's timing views against its routed layout at every corner, and its LEF against its DEF and GDS
       (integration notes, section Timing views and corners), each end's views against that end's copy. ``make
       view-tables RUN=NAME`` writes the tables of those results and, through ``make view-ends``, of the
       differences between the ends' views into ``doc/generated``. ``make view-timing-bad`` and ``make view-abstract-bad`` run the bad
       inputs.
   * - ``make fill-timing``
     - Each level timed bare and with its metal fill as grounded metal, extracted as sign-off extracts: every mode at
       both corners, flat over both levels at the tops with the slice budgets, the clock trees, and the bound of
       every endpoint with the two ends mixed (integration notes, section Metal fill and timing). It writes
       ``build/fill_timing/report.txt`` and the table ``build/fill_timing/fill_timing.rst``, named by ``RUN``, which
       the documents take as ``doc/generated/fill_timing.rst``. ``make fill-timing-bad`` runs its two bad inputs, and
       ``make fill-timing-parts`` gives what each part of the fill adds to the top's nets, and ``make fill-clock-cap``
       what the fill adds to each level's clock nets at the typical corner.
   * - ``make reset-arrival``
     - The arrival of the falling ``rst_n`` at every asynchronous reset pin at the slow corner in ``func``, through
       the release stages' clear arcs and the reset trees, on the fill copies of ``make fill-timing`` at both ends:
       each level alone (a top to its own pins and the slices' ``rst_n`` pins) and each top flat with its four
       slices. It fails above 8 ns and on a reset pin that no reset port reaches, and writes the table
       ``build/reset_arrival/reset_arrival.rst``, named by ``RUN``, which ``make reset-arrival-table`` copies to
       ``doc/generated``. ``make reset-arrival-picture`` marks the cells of the worst path on the slice and the ECO
       top in ``runs/img``. ``make reset-arrival-bad`` runs it on a synchronizer with one register behind it, on the
       same with 24 delay cells in the tree and on a reset pin driven from a data input.
   * - ``make power-corners``, ``make grid-current-CORNER``
     - Power and drop of every level at the typical and fast corners (``power-CORNER-LEVEL`` one), each from a copy of
       its configuration whose limits name the corner, with its own folder under ``build/power_corners``. A top's
       copy counts each slice with the slice's run at the same corner. ``grid-current-slow``, ``-typ`` and
       ``-fast`` judge the drop over both levels and the grid's current at that corner, for both tops, the slow one
       from sign-off's own runs. ``make power-corners-bad`` and ``make grid-current-bad`` run the bad inputs.
   * - ``make latency``
     - The testbench's latency case on the RTL and on the routed netlists (``GATE_STAGE=final``), which prints
       both fixed latencies of each.
   * - ``make credit-loop``
     - The credit loop of every slice, measured on the RTL in the testbench's latency and workload runs. It fails
       unless the loop is 10 cycles and no op waits for a credit.
   * - ``make bench``, ``make coverage``, ``make mutants``
     - ``signoff run --only`` on the bench, coverage and mutants.
   * - ``make bench-bad``
     - The testbench on copies with a known fault (an SRAM collision used, a feeder overflow), which must fail.
   * - ``make mutant-proofs``, ``make mutant-proof NUMBER=n``
     - The equivalence proofs of the surviving mutants with their bad input, or the proof of mutant n of a
       sign-off run's list (``MUTANT_LIST``).
   * - ``make model``
     - The Murphi models, outside CI.

Reports for the documents
=========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make bus-plan``, ``slice-budgets``, ``pin-table``
     - The bus plan and the slice budget table of each top, and the pin table, of a routed build, written to
       ``doc/generated/`` and named by ``RUN``.
   * - ``make top-track-budget``
     - The track budget table of the placed top, written to ``doc/generated/`` and named by ``RUN``.
   * - ``make cut-wires``
     - The nets across each cut of the placed slice and the placed top against the tracks there
       (``cut-wires-wcb_slice``, ``cut-wires-wcb_top``). ``TOP_CUT_DB`` names another placed top.
   * - ``make power-points``
     - Idle and scan shift power of every level at the three corners beside sign-off's workload power, from
       netlist simulations and a power session with sign-off's engine, Liberty and parasitics, once the session
       has reproduced the workload's power at the typical corner. It writes ``build/power_points/results.json`` and
       ``doc/generated/power.rst``, named by ``RUN``. ``make power-points-bad`` gives it activities without a clock,
       which it must refuse.

ECO 1
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco1-sources``, ``eco1-synth``, ``eco1-layout``, ``eco1-layout-final``, ``views-wcb_top_eco1``
     - The patched copy of the sources, its synthesis, the ECO stage on the routed top of release 1.1, fill with
       GDS, and the ECO top's hand-off views.
   * - ``make eco1-checks``, ``eco1-equivalence``, ``eco1-budgets``, ``eco1-floorplan``, ``eco1-route-check``
     - The project's own checks on the ECO layout. ``eco1-checks`` runs them all, with scan shift, the
       four-state run, latency and the physical checks.
   * - ``make eco1-bench``, ``eco1-coverage``, ``eco1-mutants``, ``eco1-model-check``, ``eco1-bench-bad``,
       ``eco1-equivalence-bad``, ``eco1-sources-bad``
     - The ECO's bench, coverage and mutants under sign-off, the patched model's tests, and the bad inputs of its
       bench, its equivalence script and its source copy.
   * - ``make eco1-trial``
     - The ECO stage up to its first global route, which counts the items of the goals.
   * - ``make eco1-wire-report``
     - The nets whose wiring the ECO changed, by kind and by place.
   * - ``make eco1-wiring-match-bad``
     - The bad input of the held route's wiring match.
   * - ``make eco1-held-paths``
     - The worst paths into each ``stat_held`` port's hold bit and held copy on both tops, on the fill copies at
       both ends, with each port's loss against release 1.1 split into data and clock arrival. It is a report and
       gives no verdict.

Folders
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``
     - the top-level testbench and the netlist benches of the scan shift and unknown-state checks
   * - ``model/``
     - the bit-exact reference model, its vector generator and the Murphi models
   * - ``eco/``
     - ECO 1, with the patches of the RTL, model, vectors and bench, and the patch netlist's source and
       constraints
   * - ``tests/cases/``
     - vectors and bad inputs written by the project
   * - ``mk/``
     - make rules of the project's own netlist and physical checks
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - the layout flow, a small Tcl library with setup, floorplan, grid, clock and ECO files per level
   * - ``tools/``
     - everything that names the tools
   * - ``signoff/``
     - sign-off configurations, the locked limits and ``signoff/pending``
   * - ``scripts/``
     - the project's own checks, the GDS merge, the layout pictures and the content stamps
   * - ``runs/``
     - the runs table, one record per run that decided something, and the pictures
   * - ``doc/``
     - specification, interface manual, integration notes, design review and this page
