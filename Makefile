THREADS ?= 4
# name of the run of record, written into the hand-off views and the generated tables
RUN ?= unnamed
SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: all bench bench-slice bench-bad mutants coverage early check-model ci ci-function ci-flow signoff
all: place

include tools/tools.mk
include flow/flow.mk
include mk/gatesim.mk
include mk/physical.mk
include mk/views.mk
include mk/view_timing.mk
include mk/view_abstract.mk
include mk/fill_timing.mk
include mk/reset_arrival.mk
include mk/power.mk
include mk/power_points.mk
include mk/proofs.mk
include mk/eco1.mk
include tools/eco1.mk
include mk/eco1_bench.mk
-include model/model.mk
include mk/pictures.mk

# rtl and bench checks of the sign-off command, each in its own folder
bench:
	$(SIGNOFF) run signoff/wcb_top.toml --only lock,design,bench --out $(CI_OUT)/top_bench

bench-slice:
	$(SIGNOFF) run signoff/wcb_slice.toml --only lock,design,bench --out $(CI_OUT)/slice_bench

# The same bench on a copy of the sources whose index is forwarded by pixel must fail, because the SRAM models
# corrupt the reads that meet a write to the same word.
BENCH_BAD := build/bench_bad

bench-bad:
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)/copy
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(BENCH_BAD)/copy
	patch -s -p1 -d $(BENCH_BAD)/copy < tests/cases/index_forward_by_pixel.patch
	@if (cd $(BENCH_BAD)/copy && $(SIGNOFF) run signoff/wcb_slice.toml --only bench --out ../report) > $(BENCH_BAD)/bench.log 2>&1; then \
	  echo "index_forward_by_pixel: the bench passed a bad copy"; false; \
	elif grep -q "fail run/.*BENCH FAIL" $(BENCH_BAD)/bench.log; then \
	  grep -c "fail run/" $(BENCH_BAD)/bench.log | sed 's/$$/ runs failed as expected/'; \
	else \
	  tail -20 $(BENCH_BAD)/bench.log; echo "index_forward_by_pixel: the bench failed without a failed run"; false; \
	fi
	rm -rf $(BENCH_BAD)/feeder
	mkdir -p $(BENCH_BAD)/feeder
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(BENCH_BAD)/feeder
	patch -s -p1 -d $(BENCH_BAD)/feeder < tests/cases/feeder_overflow.patch
	@if (cd $(BENCH_BAD)/feeder && $(SIGNOFF) run signoff/wcb_top.toml --only bench --out ../feeder_report) \
	  > $(BENCH_BAD)/feeder_bench.log 2>&1; then \
	  echo "feeder_overflow: the bench passed a bad copy"; false; \
	elif grep -q "Assertion failed.*push into a full feeder store" $(BENCH_BAD)/feeder_bench.log; then \
	  echo "feeder_overflow: the feeder's assertion failed as expected"; \
	else \
	  tail -20 $(BENCH_BAD)/feeder_bench.log; echo "feeder_overflow: the bench failed without the feeder's assertion"; false; \
	fi

mutants:
	$(SIGNOFF) run signoff/wcb_top.toml --only mutants --out $(CI_OUT)/top_mutants

coverage:
	$(SIGNOFF) run signoff/wcb_top.toml --only coverage --out $(CI_OUT)/top_coverage
	$(SIGNOFF) run signoff/wcb_slice.toml --only coverage --out $(CI_OUT)/slice_coverage

# constraints and taps on the placed layouts
early: build/wcb_slice/5_place.def build/wcb_top/5_place.def
	$(SIGNOFF) run signoff/wcb_slice.toml --early build/wcb_slice/5_place.def --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/wcb_top.toml --early build/wcb_top/5_place.def --out $(CI_OUT)/top_early

check-model:
	python3 -m unittest discover -s model

# CI: the function checks beside the flow through detailed routing at both levels, then the checks of the routed
# layouts, the filled GDS and its timing, which the views are written from; .ci/run gives make two jobs, so one
# sign-off run and one layout step run side by side
ci: ci-function ci-flow

ci-function: check-model bench bench-slice coverage mutants physical-bad credit-loop credit-loop-bad \
  eco1-model-check eco1-bench eco1-bench-bad eco1-sources-bad power-points-bad

# ECO 1 follows the release's routed top, through its own stage and its equivalence proof
ci-flow: route-check equivalence-final check-floorplan early eco1-route-check eco1-equivalence eco1-equivalence-bad \
  eco1-floorplan eco1-wiring-match-bad view-timing view-timing-bad view-abstract-bad fill-timing fill-timing-bad
	$(MAKE) scan-shift gate-x-check latency latency-bad GATE_STAGE=final

# sign-off of record: both levels and the ECO 1 top rebuilt to GDS and views, the command on each, then the project's
# own checks on each
SIGNOFF_OWN_CHECKS := route-check equivalence-final check-floorplan scan-shift gate-x-check latency physical view-timing \
  view-timing-bad view-abstract view-abstract-bad fill-timing fill-timing-bad reset-arrival reset-arrival-bad

signoff:
	$(MAKE) views gds eco1-layout-final
	status=0; \
	$(SIGNOFF) run signoff/wcb_slice.toml || status=1; \
	$(SIGNOFF) run signoff/wcb_top.toml || status=1; \
	$(SIGNOFF) run signoff/wcb_top_eco1.toml || status=1; \
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) GATE_STAGE=final || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	exit $$status

# drc with the kit's extra rules, which a release of this size leaves out, on a copy of a configuration
EXTRA_DRC := build/extra_rules

extra-drc-%: signoff/%.toml
	@mkdir -p $(EXTRA_DRC)
	sed 's/^extra_rules = false$$/extra_rules = true/' $< > $(EXTRA_DRC)/$*.toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC)/$*.toml
	$(SIGNOFF) run $(EXTRA_DRC)/$*.toml --only drc --out $(EXTRA_DRC)/$*

# drc with the kit's density rules, which the filled layout is handed over with, on a copy of a configuration
DENSITY_DRC := build/density_rules

density-drc-%: signoff/%.toml
	@mkdir -p $(DENSITY_DRC)
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' $< > $(DENSITY_DRC)/$*.toml
	grep -q '^density = true$$' $(DENSITY_DRC)/$*.toml
	$(SIGNOFF) run $(DENSITY_DRC)/$*.toml --only drc --out $(DENSITY_DRC)/$*
