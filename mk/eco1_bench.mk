# testbench, model and vectors of ECO 1 on the patched copy
ECO1_BENCH := $(BUILD)/eco1_bench
ECO1_BAD := $(BUILD)/eco1_bench_bad
ECO1_CONFIG := signoff/wcb_top_eco1.toml

.PHONY: eco1-bench eco1-model-check eco1-coverage eco1-mutants eco1-bench-bad

eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only design,bench --out $(ECO1_BENCH)/bench

eco1-model-check: $(ECO1_DESIGN)
	cd $(ECO1) && python3 -m unittest discover -s model

eco1-coverage: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only coverage --out $(ECO1_BENCH)/coverage

eco1-mutants: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only mutants --out $(ECO1_BENCH)/mutants

# The ECO's bench on a copy whose snapshot takes the peak register alone must fail in the directed run, where a
# read of SPLIT_PEAK right after SPLIT_HELD during a ramp finds the peak below the held count.
ECO1_BAD_PATCH := tests/cases/eco1_peak_register_alone.patch

eco1-bench-bad: $(ECO1_DESIGN)
	rm -rf $(ECO1_BAD)
	mkdir -p $(ECO1_BAD)/copy/build
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO1_BAD)/copy
	cp -r $(ECO1) $(ECO1_BAD)/copy/build/eco1
	patch -s -p1 -d $(ECO1_BAD)/copy/build/eco1 < $(ECO1)/$(ECO1_BAD_PATCH)
	@if (cd $(ECO1_BAD)/copy && $(SIGNOFF) run $(ECO1_CONFIG) --only bench --out ../report) > $(ECO1_BAD)/bench.log 2>&1; then \
	  echo "eco1_peak_register_alone: the bench passed a bad copy"; false; \
	elif grep -q "fail run/test=directed.*SPLIT_PEAK\[[0-3]\] read [0-9]* after SPLIT_HELD\[[0-3]\] read" $(ECO1_BAD)/bench.log; then \
	  grep -o "fail run/test=directed.*read [0-9]*" $(ECO1_BAD)/bench.log | head -1; \
	  echo "eco1_peak_register_alone: the directed run failed as expected"; \
	else \
	  tail -20 $(ECO1_BAD)/bench.log; echo "eco1_peak_register_alone: the bench failed without the directed run's peak check"; false; \
	fi
