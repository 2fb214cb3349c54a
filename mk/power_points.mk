# idle and scan-shift power of every level beside sign-off's workload power, at the three corners
# Each corner's figures come from its run of record: sign-off's own run at slow, and the power check's runs at
# typical and fast (mk/power.mk), whose report, activity and parasitics the sessions read.
POINTS := $(BUILD)/power_points
POINT_LEVELS := wcb_slice wcb_top wcb_top_eco1
POINT_CORNERS := slow typ fast
# The session came within 0.02% of sign-off's workload at the slice and 0.14% at the tops, whose slice view is newer
# than the one in sign-off's run. The kit's own revision of the cell Liberty gave 0.6% more and the router's engine
# 10% less, which 0.5% refuses.
POINT_TOLERANCE := 0.5
POINT_RUN_slow ?= $(SIGNOFF_REPORTS)
POINT_RUN_typ ?= $(POWER_CORNER_OUT)/typ
POINT_RUN_fast ?= $(POWER_CORNER_OUT)/fast

# The router's own power engine gave the slice's workload 43.72 mW against sign-off's 48.77 mW at the typical
# corner, about 5 mW short in the flops' internal power, so the sessions run in OpenROAD, the engine of sign-off's
# power check, and read the platform's cell Liberty that sign-off reads.
POINT_SESSION ?= openroad -no_init -no_splash -exit -threads 1
POINT_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
POINT_LEFS := $(TECH_LEF) $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach memory,256x32 512x32,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_$(memory)_c2_bm_bist.lef)

POINT_MODULE_wcb_slice := wcb_slice
POINT_MODULE_wcb_top := wcb_top
POINT_MODULE_wcb_top_eco1 := wcb_top
POINT_SDC_wcb_slice := constraints/wcb_slice
POINT_SDC_wcb_top := constraints/wcb_top
POINT_SDC_wcb_top_eco1 := constraints/wcb_top
POINT_NETLIST = $(BUILD)/$(1)/final.v
POINT_BLOCKS_wcb_top = $(BUILD)/wcb_slice/final.v
POINT_BLOCKS_wcb_top_eco1 = $(BUILD)/wcb_slice/final.v

.PHONY: power-points power-points-bad

power-points: $(POINTS)/results.json

# inputs from other stages and runs, read through content stamps, so that these rules never start a layout stage
# or a sign-off run and a missing input stops them
POINT_SLICE_VIEW = $(BUILD)/wcb_slice/views/wcb_slice_$(1)_unfilled.lib
POINT_SPEF = $(POINT_RUN_$(2))/$(1)/parasitics/$(POWER_CORNER_$(2)).spef

define point_stamps
$(POINTS)/$(1)/netlist.stamp: FORCE
	@python3 scripts/content_stamp.py $$@ $(call POINT_NETLIST,$(1)) $(POINT_BLOCKS_$(1)) $(if $(POINT_BLOCKS_$(1)),$$(RTL_wcb_slice))

$(POINTS)/$(1)/workload_source.stamp: FORCE
	@python3 scripts/content_stamp.py $$@ $(POINT_RUN_typ)/$(1)/activity/activity.tcl $(POINT_RUN_typ)/$(1)/report.json \
	  $(if $(POINT_BLOCKS_$(1)),$(POINT_RUN_typ)/wcb_slice/report.json)

$(foreach corner,$(POINT_CORNERS),$(POINTS)/$(1)/layout_$(corner).stamp): $(POINTS)/$(1)/layout_%.stamp: FORCE
	@python3 scripts/content_stamp.py $$@ $(call POINT_NETLIST,$(1)) $$(call POINT_SPEF,$(1),$$*) \
	  $(if $(POINT_BLOCKS_$(1)),$$(call POINT_SLICE_VIEW,$$*) $(BUILD)/wcb_slice/wcb_slice.lef)
endef
$(foreach level,$(POINT_LEVELS),$(eval $(call point_stamps,$(level))))

$(POINTS)/reports.stamp: FORCE
	@python3 scripts/content_stamp.py $@ $(foreach corner,$(POINT_CORNERS),$(foreach level,$(POINT_LEVELS),$(POINT_RUN_$(corner))/$(level)/report.json))

# Each simulation takes one thread, as each session does, so that make -j4 keeps to four threads.
$(foreach level,$(POINT_LEVELS),$(POINTS)/$(level)/idle/idle.vcd $(POINTS)/$(level)/shift/load.vcd): SIM_THREADS := 1

# idle: the slice's netlist alone, and each top's netlist with the slices' rtl, which runs faster than their netlists
# and is not dumped
$(POINTS)/wcb_slice/idle/idle.vcd: tb/gate/wcb_slice_idle_tb.sv $(POINTS)/wcb_slice/netlist.stamp
	@mkdir -p $(@D)
	@{ $(call gate_sim,wcb_slice_idle_tb,$(@D),$< $(call POINT_NETLIST,wcb_slice) +vcd=$@.part,$(@D)/sim.log) \
	  && grep -q '^IDLE PASS' $(@D)/sim.log; } \
	  || { tail -20 $(@D)/sim.log; false; }
	@grep '^IDLE' $(@D)/sim.log
	mv $@.part $@

define idle_top
$(POINTS)/$(1)/idle/idle.vcd: tb/gate/wcb_top_idle_tb.sv $(POINTS)/$(1)/netlist.stamp
	@mkdir -p $$(@D)
	@{ $$(call gate_sim,wcb_top_idle_tb,$$(@D),tb/gate/wcb_top_idle_tb.sv $$(RTL_wcb_slice) $(call POINT_NETLIST,$(1)) \
	  +vcd=$$@.part,$$(@D)/sim.log) && grep -q '^IDLE PASS' $$(@D)/sim.log; } || { tail -20 $$(@D)/sim.log; false; }
	@grep '^IDLE' $$(@D)/sim.log
	mv $$@.part $$@
endef
$(foreach level,wcb_top wcb_top_eco1,$(eval $(call idle_top,$(level))))

# scan shift: the scan shift simulation of make scan-shift inside a wrapper that dumps its load phase, judged as
# that run is
define shift_level
$(POINTS)/$(1)/shift/load.vcd: $(POINTS)/$(1)/netlist.stamp tb/gate/wcb_scan_tester.sv \
  tb/gate/$(POINT_MODULE_$(1))_scan_tb.sv tb/gate/$(POINT_MODULE_$(1))_scan_power_tb.sv scripts/scan_shift.py
	@mkdir -p $$(@D)
	@python3 scripts/scan_shift.py prepare --top $(POINT_MODULE_$(1)) --netlist $(call POINT_NETLIST,$(1)) \
	  $(addprefix --block ,$(POINT_BLOCKS_$(1))) --out $$(@D) > $$(@D)/chains.txt || { cat $$(@D)/chains.txt; false; }
	@$$(call gate_sim,$(POINT_MODULE_$(1))_scan_power_tb,$$(@D),tb/gate/wcb_scan_tester.sv \
	  tb/gate/$(POINT_MODULE_$(1))_scan_tb.sv tb/gate/$(POINT_MODULE_$(1))_scan_power_tb.sv $(POINT_BLOCKS_$(1)) $(call POINT_NETLIST,$(1)) +load_vcd=$$@.part,$$(@D)/scan.log) \
	  || { tail -20 $$(@D)/scan.log; false; }
	@python3 scripts/scan_shift.py check --chains $$(@D)/chains.json --log $$(@D)/scan.log > $$(@D)/report.txt \
	  || { cat $$(@D)/report.txt; false; }
	@tail -1 $$(@D)/report.txt
	mv $$@.part $$@
endef
$(foreach level,$(POINT_LEVELS),$(eval $(call shift_level,$(level))))

# activities: the dumps by net, sign-off's workload by pin, each refused without its mode's clocks
define point_activity
$(POINTS)/$(1)/idle.act: $(POINTS)/$(1)/idle/idle.vcd $(POINT_SDC_$(1))/func.sdc scripts/power_points.py
	python3 scripts/power_points.py activity --vcd $$< --sdc $(POINT_SDC_$(1))/func.sdc --out $$@ \
	  --summary $(POINTS)/$(1)/idle.json

$(POINTS)/$(1)/shift.act: $(POINTS)/$(1)/shift/load.vcd $(POINT_SDC_$(1))/shift.sdc scripts/power_points.py
	python3 scripts/power_points.py activity --vcd $$< --sdc $(POINT_SDC_$(1))/shift.sdc --out $$@ \
	  --summary $(POINTS)/$(1)/shift.json

$(POINTS)/$(1)/workload.act: $(POINTS)/$(1)/workload_source.stamp $(POINT_SDC_$(1))/func.sdc scripts/power_points.py
	python3 scripts/power_points.py activity --signoff $(POINT_RUN_typ)/$(1)/activity/activity.tcl --sdc $(POINT_SDC_$(1))/func.sdc --out $$@ \
	  --summary $(POINTS)/$(1)/workload.json
endef
$(foreach level,$(POINT_LEVELS),$(eval $(call point_activity,$(level))))

# one session: level, point, corner, mode
# Idle and shift wait for the level's workload to be reproduced at the typical corner.
define point_session
$(POINTS)/$(1)/$(2)_$(3).txt: $(POINTS)/$(1)/$(2).act $(POINTS)/$(1)/layout_$(3).stamp $(POINT_SDC_$(1))/$(4).sdc \
  scripts/power_points.tcl $(if $(filter workload,$(2)),,$(POINTS)/$(1)/reproduced.json)
	@rm -f $$@
	LEVEL=$(POINT_MODULE_$(1)) CORNER=$(3) NETLIST=$(call POINT_NETLIST,$(1)) ACTIVITY=$$< RESULTS=$$@ \
	  SPEF=$(call POINT_SPEF,$(1),$(3)) SDC=$(POINT_SDC_$(1))/$(4).sdc \
	  OUTPUT_LOAD=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["output_load_pf"])' $(POINTS)/$(1)/$(2).json) \
	  CELL_LIB_DIR=$(POINT_CELL_LIBS) LEFS="$(POINT_LEFS) $(if $(filter wcb_slice,$(1)),,$(BUILD)/wcb_slice/wcb_slice.lef)" \
	  $(if $(filter wcb_slice,$(1)),,BLOCK_LIB=$(call POINT_SLICE_VIEW,$(3)) BLOCKS="$(SLICE_INSTANCES)") \
	  $(POINT_SESSION) scripts/power_points.tcl > $(POINTS)/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(POINTS)/$(1)/$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(POINT_LEVELS),$(eval $(call point_session,$(level),workload,typ,func)) \
  $(foreach corner,$(POINT_CORNERS),$(eval $(call point_session,$(level),idle,$(corner),func)) \
    $(eval $(call point_session,$(level),shift,$(corner),shift))))

# the workload at the typical corner within the tolerance of sign-off's figure, each slice copy of a top counted
# with the slice's own figure
define point_reproduction
$(POINTS)/$(1)/reproduced.json: $(POINTS)/$(1)/workload_typ.txt $(POINTS)/$(1)/workload_source.stamp scripts/power_points.py
	python3 scripts/power_points.py reproduce --level $(1) --session $$< --run $(POINT_RUN_typ) \
	  $(if $(filter wcb_slice,$(1)),,--block wcb_slice) --tolerance $(POINT_TOLERANCE) --out $$@
endef
$(foreach level,$(POINT_LEVELS),$(eval $(call point_reproduction,$(level))))

$(POINTS)/results.json: $(foreach level,$(POINT_LEVELS),$(foreach corner,$(POINT_CORNERS),$(POINTS)/$(level)/idle_$(corner).txt \
  $(POINTS)/$(level)/shift_$(corner).txt)) $(POINTS)/reports.stamp scripts/power_points.py
	@mkdir -p $(GENERATED)
	python3 scripts/power_points.py report --folder $(POINTS) --levels $(POINT_LEVELS) --block wcb_slice \
	  --run-slow $(POINT_RUN_slow) --run-typ $(POINT_RUN_typ) --run-fast $(POINT_RUN_fast) --run $(RUN) \
	  --commit $(VIEW_COMMIT) --tolerance $(POINT_TOLERANCE) --results $@ --doc $(GENERATED)/power.rst

# an activity without a clock of its mode must be refused: a slice dump whose clk holds still, and a top's
# activity in sign-off's form that leaves out hclk
POINT_CASES := tests/cases/power

power-points-bad:
	@mkdir -p $(POINTS)/bad
	@if python3 scripts/power_points.py activity --vcd $(POINT_CASES)/clock_stopped.vcd --sdc constraints/wcb_slice/func.sdc \
	  --out $(POINTS)/bad/clock_stopped.act --summary $(POINTS)/bad/clock_stopped.json > $(POINTS)/bad/clock_stopped.log 2>&1; then \
	  echo "clock_stopped: the activity was taken"; false; \
	elif grep -q '^FAIL the clock port clk of .* does not toggle' $(POINTS)/bad/clock_stopped.log; then \
	  echo "clock_stopped: refused as expected"; \
	else \
	  cat $(POINTS)/bad/clock_stopped.log; echo "clock_stopped: refused without the clock's report"; false; \
	fi
	@if python3 scripts/power_points.py activity --signoff $(POINT_CASES)/top_without_hclk.tcl --sdc constraints/wcb_top/func.sdc \
	  --out $(POINTS)/bad/top_without_hclk.act --summary $(POINTS)/bad/top_without_hclk.json > $(POINTS)/bad/top_without_hclk.log 2>&1; then \
	  echo "top_without_hclk: the activity was taken"; false; \
	elif grep -q '^FAIL the activity has no record of the clock port hclk' $(POINTS)/bad/top_without_hclk.log; then \
	  echo "top_without_hclk: refused as expected"; \
	else \
	  cat $(POINTS)/bad/top_without_hclk.log; echo "top_without_hclk: refused without the clock's report"; false; \
	fi
