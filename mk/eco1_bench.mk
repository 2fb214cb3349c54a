# testbench, model and vectors of ECO 1 on the patched copy
ECO1_BENCH := $(BUILD)/eco1_bench
ECO1_BAD := $(BUILD)/eco1_bench_bad
ECO1_CONFIG := signoff/wcb_top_eco1.toml

.PHONY: eco1-bench eco1-model-check eco1-coverage eco1-mutants eco1-bench-bad $(addprefix eco1-bench-bad-,$(ECO1_BAD_CASES))

eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only design,bench --out $(ECO1_BENCH)/bench

eco1-model-check: $(ECO1_DESIGN)
	cd $(ECO1) && python3 -m unittest discover -s model

eco1-coverage: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only coverage --out $(ECO1_BENCH)/coverage

eco1-mutants: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only mutants --out $(ECO1_BENCH)/mutants

# The ECO's bench on two bad copies. One returns the captured peak bits without the max, and must fail the directed
# run, where a read of SPLIT_PEAK right after SPLIT_HELD during a ramp finds the peak below the held count. The
# other loads 0 at a clear, and must fail the peak assertion of the RTL.
ECO1_BAD_CASES := eco1_peak_without_max eco1_clear_loads_zero
ECO1_BAD_EXPECT_eco1_peak_without_max := fail run/test=directed.*SPLIT_PEAK\[[0-3]\] read [0-9]* after SPLIT_HELD\[[0-3]\] read
ECO1_BAD_EXPECT_eco1_clear_loads_zero := split-pixel peak of slice [0-3] below the held count

eco1-bench-bad: $(addprefix eco1-bench-bad-,$(ECO1_BAD_CASES))

eco1-bench-bad-%: $(ECO1_DESIGN)
	rm -rf $(ECO1_BAD)/$*
	mkdir -p $(ECO1_BAD)/$*/copy/build
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO1_BAD)/$*/copy
	cp -r $(ECO1) $(ECO1_BAD)/$*/copy/build/eco1
	patch -s -p1 -d $(ECO1_BAD)/$*/copy/build/eco1 < $(ECO1)/tests/cases/$*.patch
	@if (cd $(ECO1_BAD)/$*/copy && $(SIGNOFF) run $(ECO1_CONFIG) --only bench --out ../report) > $(ECO1_BAD)/$*/bench.log 2>&1; then \
	  echo "$*: the bench passed a bad copy"; false; \
	elif grep -q "$(ECO1_BAD_EXPECT_$*)" $(ECO1_BAD)/$*/bench.log; then \
	  grep -o "$(ECO1_BAD_EXPECT_$*).*" $(ECO1_BAD)/$*/bench.log | head -1; \
	  echo "$*: the bench failed as expected"; \
	else \
	  tail -20 $(ECO1_BAD)/$*/bench.log; echo "$*: the bench failed for another reason"; false; \
	fi
