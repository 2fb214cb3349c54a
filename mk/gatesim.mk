include tools/sim.mk

GATESIM ?= build/gatesim
GATE_STAGE ?= 5_place
GATE_NETLIST_wcb_slice ?= build/wcb_slice/$(GATE_STAGE).v
GATE_NETLIST_wcb_top ?= build/wcb_top/$(GATE_STAGE).v

.PHONY: scan-shift gate-x-check scan-shift-bad gate-x-check-bad scan-shift-wcb_slice scan-shift-wcb_top \
  gate-x-check-wcb_slice gate-x-check-wcb_top

# scan shift through every chain: level, netlist, block netlists, folder
scan_shift = mkdir -p $(4) && \
  { python3 scripts/scan_shift.py prepare --top $(1) --netlist $(2) $(addprefix --block ,$(3)) --out $(4) \
    > $(4)/chains.txt; status=$$?; cat $(4)/chains.txt; test $$status -eq 0; } && \
  { $(call gate_sim,$(1)_scan_tb,$(4),tb/gate/wcb_scan_tester.sv tb/gate/$(1)_scan_tb.sv $(3) $(2),$(4)/scan.log) \
    || { tail -20 $(4)/scan.log; false; }; } && \
  { python3 scripts/scan_shift.py check --chains $(4)/chains.json --log $(4)/scan.log > $(4)/report.txt; \
    status=$$?; cat $(4)/report.txt; test $$status -eq 0; }

scan-shift: scan-shift-wcb_slice scan-shift-wcb_top

scan-shift-wcb_slice: $(GATE_NETLIST_wcb_slice)
	@$(call scan_shift,wcb_slice,$(GATE_NETLIST_wcb_slice),,$(GATESIM)/wcb_slice/scan)

scan-shift-wcb_top: $(GATE_NETLIST_wcb_top) $(GATE_NETLIST_wcb_slice)
	@$(call scan_shift,wcb_top,$(GATE_NETLIST_wcb_top),$(GATE_NETLIST_wcb_slice),$(GATESIM)/wcb_top/scan)

# four-state run from an unknown state: level, netlist, block netlists, folder
x_check = mkdir -p $(4) && \
  { $(call gate_sim,$(1)_x_tb,$(4),$(3) $(2) tb/gate/$(1)_x_tb.sv,$(4)/x.log); \
    status=$$?; grep '^X CHECK' $(4)/x.log | head -40; test $$status -eq 0 || tail -20 $(4)/x.log; \
    test $$status -eq 0 && grep -q '^X CHECK PASS' $(4)/x.log && ! grep -q '^X CHECK FAIL' $(4)/x.log; }

gate-x-check: gate-x-check-wcb_slice gate-x-check-wcb_top

gate-x-check-wcb_slice: $(GATE_NETLIST_wcb_slice)
	@$(call x_check,wcb_slice,$(GATE_NETLIST_wcb_slice),,$(GATESIM)/wcb_slice/x)

gate-x-check-wcb_top: $(GATE_NETLIST_wcb_top) $(GATE_NETLIST_wcb_slice)
	@$(call x_check,wcb_top,$(GATE_NETLIST_wcb_top),$(GATE_NETLIST_wcb_slice),$(GATESIM)/wcb_top/x)

# Each bad input is an edit of the slice netlist, run alone and inside the top, and its first line gives the
# failure that the check must report. A run that fails in any other way, or an edit that changes nothing, fails
# the target.
GATE_BAD = $(GATESIM)/bad
GATE_CASES = tests/cases/gate

bad_netlist = mkdir -p $(GATE_BAD) && sed -f $(GATE_CASES)/$(1).sed $(GATE_NETLIST_wcb_slice) > $(GATE_BAD)/$(1).v && \
  { ! cmp -s $(GATE_NETLIST_wcb_slice) $(GATE_BAD)/$(1).v || { echo "$(1): the edit matches nothing"; false; }; }
bad_level_netlist = $(if $(filter wcb_top,$(2)),$(GATE_NETLIST_wcb_top),$(GATE_BAD)/$(1).v)
bad_block_netlist = $(if $(filter wcb_top,$(2)),$(GATE_BAD)/$(1).v)

# bad case: name, check, level
expect_failure = $(call bad_netlist,$(1)) && \
  if ( $(call $(2),$(3),$(call bad_level_netlist,$(1),$(3)),$(call bad_block_netlist,$(1),$(3)),$(GATE_BAD)/$(1)_$(3)) ) \
    > $(GATE_BAD)/$(1)_$(3).log 2>&1; then \
    echo "$(1) in $(3): the check passed a bad netlist"; false; \
  elif grep -Eq "^$$(sed -n 's/^\# expect: //p' $(GATE_CASES)/$(1).sed)" $(GATE_BAD)/$(1)_$(3).log; then \
    echo "$(1) in $(3): failed as expected"; \
  else \
    tail -20 $(GATE_BAD)/$(1)_$(3).log; echo "$(1) in $(3): failed without the expected report"; false; \
  fi

scan-shift-bad: $(GATE_NETLIST_wcb_slice) $(GATE_NETLIST_wcb_top)
	@$(call expect_failure,slice_chain_cut,scan_shift,wcb_slice)
	@$(call expect_failure,slice_chain_cut,scan_shift,wcb_top)
	@$(call expect_failure,slice_scan_enable_cut,scan_shift,wcb_slice)
	@$(call expect_failure,slice_scan_enable_cut,scan_shift,wcb_top)

gate-x-check-bad: $(GATE_NETLIST_wcb_slice) $(GATE_NETLIST_wcb_top)
	@$(call expect_failure,slice_init_done_reset_cut,x_check,wcb_slice)
	@$(call expect_failure,slice_init_done_reset_cut,x_check,wcb_top)

# fixed latencies: the bench's latency run on the rtl and on the top's netlist with the slices' netlists inside
LATENCY_RUNS = rtl netlist
LATENCY_FILES_rtl = $(RTL_wcb_top)
LATENCY_FILES_netlist = $(GATE_NETLIST_wcb_slice) $(GATE_NETLIST_wcb_top)
LATENCY_BENCH_DIR ?= tb
LATENCY_BENCH = $(LATENCY_BENCH_DIR)/wcb_tb_pkg.sv $(LATENCY_BENCH_DIR)/wcb_tb.sv

.PHONY: latency latency-bad $(addprefix latency-,$(LATENCY_RUNS))

latency: $(addprefix latency-,$(LATENCY_RUNS))

$(addprefix latency-,$(LATENCY_RUNS)): latency-%:
	@mkdir -p $(GATESIM)/latency
	@{ $(call gate_sim,wcb_tb,$(LATENCY_BENCH_DIR),$(LATENCY_BENCH) $(LATENCY_FILES_$*) +test=latency,$(GATESIM)/latency/$*.log) \
	  && grep -q '^BENCH PASS' $(GATESIM)/latency/$*.log; } || { tail -20 $(GATESIM)/latency/$*.log; false; }
	@sed -n 's/^FIGURE \(.*_latency_cycles\) \(.*\)/$* \1 \2/p' $(GATESIM)/latency/$*.log

# a top netlist whose east texture register is cut off must fail the latency run
latency-bad: $(GATE_NETLIST_wcb_top) $(GATE_NETLIST_wcb_slice)
	@mkdir -p $(GATE_BAD)
	@sed -f $(GATE_CASES)/top_texture_valid_tied.sed $(GATE_NETLIST_wcb_top) > $(GATE_BAD)/top_texture_valid_tied.v
	@! cmp -s $(GATE_NETLIST_wcb_top) $(GATE_BAD)/top_texture_valid_tied.v || { echo "top_texture_valid_tied: the edit matches nothing"; false; }
	@if $(MAKE) --no-print-directory latency-netlist GATESIM=$(GATE_BAD) GATE_NETLIST_wcb_top=$(GATE_BAD)/top_texture_valid_tied.v \
	  > $(GATE_BAD)/top_texture_valid_tied.log 2>&1; then \
	  echo "top_texture_valid_tied: the latency run passed a bad netlist"; false; \
	elif grep -Eq "^$$(sed -n 's/^# expect: //p' $(GATE_CASES)/top_texture_valid_tied.sed)" $(GATE_BAD)/latency/netlist.log; then \
	  echo "top_texture_valid_tied: failed as expected"; \
	else \
	  tail -20 $(GATE_BAD)/top_texture_valid_tied.log; echo "top_texture_valid_tied: failed without the expected report"; false; \
	fi

# credit loop: the bench's latency and workload runs on the rtl with a monitor bound into every slice
# Each slice must see the loop of the specification, and in the workload run no cover or empty op may wait for a
# credit, because the collector depth is sized to the loop with none to spare.
CREDIT_LOOP_CYCLES = 10
CREDIT_LOOP_RUNS = latency workload

.PHONY: credit-loop credit-loop-bad $(addprefix credit-loop-,$(CREDIT_LOOP_RUNS))

credit-loop: $(addprefix credit-loop-,$(CREDIT_LOOP_RUNS))

$(addprefix credit-loop-,$(CREDIT_LOOP_RUNS)): credit-loop-%:
	@mkdir -p $(GATESIM)/credit_loop
	@{ $(call gate_sim,wcb_tb,tb,tb/wcb_tb_pkg.sv tb/wcb_tb.sv $(RTL_wcb_top) tests/credit_monitor.sv +test=$*,$(GATESIM)/credit_loop/$*.log) \
	  && grep -q '^BENCH PASS' $(GATESIM)/credit_loop/$*.log; } || { tail -20 $(GATESIM)/credit_loop/$*.log; false; }
	@sed -n 's/^CREDIT_LOOP wcb_tb\.dut\.\(u_slice[0-3]\)\.u_credit_monitor /$* \1 /p' $(GATESIM)/credit_loop/$*.log
	@awk -v run=$* -v expected=$(CREDIT_LOOP_CYCLES) ' \
	  $$1 == "CREDIT_LOOP" { lines++; slice = $$2; sub(/^wcb_tb\.dut\./, "", slice); sub(/\.u_credit_monitor$$/, "", slice); \
	    if ($$4 == 0) { print run ": " slice " returned no credit"; bad = 1 } \
	    if ($$6 != expected) { print run ": " slice " has a shortest loop of " $$6 " cycles, expected " expected; bad = 1 } \
	    if (run == "workload" && $$10 != 0) { print run ": " slice " waited " $$10 " cycles for a credit"; bad = 1 } } \
	  END { if (lines != 4) { print run ": " lines + 0 " slice monitors reported, expected 4"; bad = 1 } exit bad }' \
	  $(GATESIM)/credit_loop/$*.log

# the same runs on a copy whose collectors and credits are one short of the loop must fail
CREDIT_BAD := build/credit_bad

credit-loop-bad:
	rm -rf $(CREDIT_BAD)
	mkdir -p $(CREDIT_BAD)/copy
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(CREDIT_BAD)/copy
	patch -s -p1 -d $(CREDIT_BAD)/copy < tests/cases/collector_depth_9.patch
	@if $(MAKE) --no-print-directory -C $(CREDIT_BAD)/copy credit-loop GATESIM=../report > $(CREDIT_BAD)/credit_loop.log 2>&1; then \
	  echo "collector_depth_9: the credit loop passed a bad copy"; false; \
	elif grep -q "^workload: u_slice[0-3] waited [1-9][0-9]* cycles for a credit" $(CREDIT_BAD)/credit_loop.log; then \
	  echo "collector_depth_9: the workload waited for credits as expected"; \
	else \
	  tail -20 $(CREDIT_BAD)/credit_loop.log; echo "collector_depth_9: the credit loop failed without a credit wait"; false; \
	fi
