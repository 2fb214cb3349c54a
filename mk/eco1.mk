# ECO 1 on the routed top of release 1.1
ECO1 := $(BUILD)/eco1
ECO1_LEVEL := wcb_top_eco1
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_DESIGN := $(ECO1)/design.json
RTL_wcb_top_eco1 = $(call design_list,$(ECO1_DESIGN),files)

.PHONY: eco1-sources eco1-synth eco1-layout eco1-layout-final eco1-budgets eco1-sources-bad eco1-trial

# patched copy of the sources
eco1-sources: $(ECO1_DESIGN)

$(ECO1)/sources.stamp: FORCE
	@mkdir -p $(ECO1)
	@python3 scripts/content_stamp.py $@ scripts/eco_sources.py design.json $(ECO1_PATCHES) \
	  $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort)

$(ECO1_DESIGN): $(ECO1)/sources.stamp
	python3 scripts/eco_sources.py --design design.json --out $(ECO1) $(ECO1_PATCHES)

# synthesis of the patched rtl, the reference of the ECO's equivalence
eco1-synth: $(BUILD)/$(ECO1_LEVEL)/synth.v

$(BUILD)/$(ECO1_LEVEL)/synth.stamp: $(ECO1_DESIGN) FORCE
	@python3 scripts/content_stamp.py $@ tools/synth.tcl constraints/wcb_top/func.sdc $(ECO1_DESIGN) $(RTL_wcb_top_eco1)

$(BUILD)/$(ECO1_LEVEL)/synth.v: $(BUILD)/$(ECO1_LEVEL)/synth.stamp
	@rm -f $@
	$(SYNTH) tools/synth.tcl wcb_top -out $(BUILD)/$(ECO1_LEVEL) -threads $(THREADS) $(addprefix -blackbox ,$(BLACKBOXES_wcb_top)) \
	  $(RTL_wcb_top_eco1) > $(BUILD)/$(ECO1_LEVEL)/synth.log 2>&1 || { tail -20 $(BUILD)/$(ECO1_LEVEL)/synth.log; exit 1; }
	@cat $(BUILD)/$(ECO1_LEVEL)/synth.stat

# the logic that the ECO adds, synthesized on its own with ports for the nets that it meets
ECO1_PATCH_SOURCES := rtl/wcb_pkg.sv rtl/wcb_clock_gate.sv eco/eco1/wcb_eco1_snapshot_bits.sv eco/eco1/wcb_eco1_patch.sv
ECO1_PATCH := $(BUILD)/$(ECO1_LEVEL)/patch

$(ECO1_PATCH)/synth.stamp: FORCE
	@mkdir -p $(ECO1_PATCH)
	@python3 scripts/content_stamp.py $@ tools/synth.tcl eco/eco1/patch.sdc $(ECO1_PATCH_SOURCES)

$(ECO1_PATCH)/synth.v: $(ECO1_PATCH)/synth.stamp
	@rm -f $@
	$(SYNTH) tools/synth.tcl wcb_eco1_patch -out $(ECO1_PATCH) -sdc eco/eco1/patch.sdc -threads $(THREADS) \
	  $(ECO1_PATCH_SOURCES) > $(ECO1_PATCH)/synth.log 2>&1 || { tail -20 $(ECO1_PATCH)/synth.log; exit 1; }
	@cat $(ECO1_PATCH)/synth.stat

$(ECO1_PATCH)/patch_cells.tcl: $(ECO1_PATCH)/synth.v $(BUILD)/$(ECO1_LEVEL)/synth.v scripts/eco_patch_cells.py
	python3 scripts/eco_patch_cells.py --patch $< --reference $(BUILD)/$(ECO1_LEVEL)/synth.v --out $@

# the slice port budgets' margins on release 1.1's flat timing, which the stage keeps at the held copy's ports
ECO1_PORT_MARGINS := $(BUILD)/$(ECO1_LEVEL)/release_port_margins.txt

RELEASE_FLAT := $(BUILD)/physical/flat_final

$(ECO1_PORT_MARGINS): $(RELEASE_FLAT)_slow.txt $(RELEASE_FLAT)_fast.txt scripts/boundary_timing.py
	@mkdir -p $(@D)
	python3 scripts/boundary_timing.py --slow $(RELEASE_FLAT)_slow.txt --fast $(RELEASE_FLAT)_fast.txt \
	  --config $(SLICE_CONFIG) --pending signoff/pending --margins $@.part > $(@D)/release_port_margins.log
	mv $@.part $@

# the ECO on the routed top of release 1.1 before fill, then fill, parasitics, GDS and views as for any level
$(BUILD)/$(ECO1_LEVEL)/eco.stamp: $(BUILD)/wcb_top/9_eco.odb $(ECO1_PATCH)/patch_cells.tcl $(SDC_DIR)/wcb_top/func.sdc \
  $(SDC_DIR)/wcb_top/shift.sdc $(SLICE_ABSTRACT) $(ECO1_PORT_MARGINS) FORCE
	@python3 scripts/content_stamp.py $@ $(filter-out FORCE,$^) $(LAYOUT_COMMON) flow/wcb_top/setup.tcl \
	  flow/$(ECO1_LEVEL)/setup.tcl flow/$(ECO1_LEVEL)/eco.tcl flow/lib/functional_eco.tcl flow/lib/held_route.tcl \
	  scripts/def_wiring_match.py scripts/eco_wire_changes.py \
	  $(foreach corner,slow fast,$(BUILD)/wcb_top/9_eco_$(corner).spef)
$(BUILD)/$(ECO1_LEVEL)/9_eco.odb $(BUILD)/$(ECO1_LEVEL)/9_eco.def $(BUILD)/$(ECO1_LEVEL)/eco_cells.txt &: \
  $(BUILD)/$(ECO1_LEVEL)/eco.stamp
	$(call layout_run,$(ECO1_LEVEL),functional_eco,$(SDC_DIR)/wcb_top/func.sdc,$(REPAIR_CORNERS) \
	  SHIFT_SDC_FILE=$(SDC_DIR)/wcb_top/shift.sdc ECO_PORT_MARGINS=$(ECO1_PORT_MARGINS) \
	  HELD_ROUTE_RUN="$(PNR_RUN) flow/lib/held_route.tcl")

eco1-layout: $(BUILD)/$(ECO1_LEVEL)/9_eco.odb

# the stage up to its first global route in a folder of its own, which counts the cells and nets that the goals
# are derived from
ECO1_TRIAL := $(BUILD)/eco1_trial

eco1-trial: $(BUILD)/wcb_top/9_eco.odb $(ECO1_PATCH)/patch_cells.tcl $(ECO1_PORT_MARGINS) $(SLICE_ABSTRACT)
	rm -rf $(ECO1_TRIAL)
	mkdir -p $(ECO1_TRIAL)/$(ECO1_LEVEL)/patch
	ln -s $(abspath $(BUILD)/wcb_top) $(ECO1_TRIAL)/wcb_top
	ln -s $(abspath $(BUILD)/wcb_slice) $(ECO1_TRIAL)/wcb_slice
	cp $(ECO1_PATCH)/patch_cells.tcl $(ECO1_TRIAL)/$(ECO1_LEVEL)/patch/
	cd $(CURDIR) && LEVEL=$(ECO1_LEVEL) BUILD_ROOT=$(ECO1_TRIAL) THREADS=$(THREADS) SDC_FILE=$(SDC_DIR)/wcb_top/func.sdc \
	  $(REPAIR_CORNERS) SHIFT_SDC_FILE=$(SDC_DIR)/wcb_top/shift.sdc ECO_PORT_MARGINS=$(ECO1_PORT_MARGINS) ECO_STOP=global_route \
	  $(PNR_RUN) flow/lib/functional_eco.tcl > $(ECO1_TRIAL)/$(ECO1_LEVEL)/functional_eco.log 2>&1 \
	  || { tail -20 $(ECO1_TRIAL)/$(ECO1_LEVEL)/functional_eco.log; exit 1; }
	grep -E '^(patch: [0-9]+ cells|patch: [0-9]+ clock buffers|eco_place: [0-9]+ nets changed|pace eco_place_groute worst|inventory eco_place_groute)' \
	  $(ECO1_TRIAL)/$(ECO1_LEVEL)/functional_eco.log | tee $(ECO1_TRIAL)/items.txt

# fill, parasitics and netlist of the ECO layout, by the finishing stage of every level
$(BUILD)/$(ECO1_LEVEL)/finish.stamp: $(BUILD)/$(ECO1_LEVEL)/9_eco.odb $(SDC_DIR)/wcb_top/func.sdc $(SLICE_ABSTRACT) FORCE
	@python3 scripts/content_stamp.py $@ $(filter-out FORCE,$^) $(LAYOUT_COMMON) flow/wcb_top/setup.tcl \
	  flow/$(ECO1_LEVEL)/setup.tcl flow/lib/finish.tcl
$(BUILD)/$(ECO1_LEVEL)/final.odb $(BUILD)/$(ECO1_LEVEL)/final.def $(BUILD)/$(ECO1_LEVEL)/final.v $(BUILD)/$(ECO1_LEVEL)/final.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(ECO1_LEVEL)/final_$(corner).spef) &: $(BUILD)/$(ECO1_LEVEL)/finish.stamp
	$(call layout_run,$(ECO1_LEVEL),finish,$(SDC_DIR)/wcb_top/func.sdc,$(REPAIR_CORNERS))

$(BUILD)/$(ECO1_LEVEL)/merged.gds: $(BUILD)/$(ECO1_LEVEL)/final.def scripts/merge_gds.py $(BUILD)/wcb_slice/wcb_slice.lef \
  $(BUILD)/wcb_slice/final.gds
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$< -rd "lefs=$(TECH_LEF) $(KIT_LEFS) $(BUILD)/wcb_slice/wcb_slice.lef" \
	  -rd "gds_files=$(BUILD)/wcb_slice/final.gds $(KIT_GDS)" -rd layer_map=$(LAYER_MAP) -rd out_file=$@ \
	  > $(BUILD)/$(ECO1_LEVEL)/final_gds.log 2>&1 || { tail -20 $(BUILD)/$(ECO1_LEVEL)/final_gds.log; exit 1; }

$(BUILD)/$(ECO1_LEVEL)/final.gds: $(BUILD)/$(ECO1_LEVEL)/merged.gds $(BUILD)/$(ECO1_LEVEL)/fill_guard.txt scripts/metal_fill.py
	$(call metal_fill,$<,$@,$(BUILD)/$(ECO1_LEVEL)/fill.log,$(BUILD)/$(ECO1_LEVEL)/fill_guard.txt,$(ECO1_LEVEL))

# hand-off views of the ECO top, under the level's own name, a session for each corner
ECO1_VIEWS := $(BUILD)/$(ECO1_LEVEL)/views

# both ends of the fill, as at the other levels
$(eval $(call handoff_views,$(ECO1_LEVEL),unfilled,$(BUILD)/wcb_top/abstract.sdc))
$(eval $(call handoff_views,$(ECO1_LEVEL),grounded,$(BUILD)/wcb_top/abstract.sdc))

$(ECO1_VIEWS)/$(ECO1_LEVEL).lef: $(ECO1_VIEWS)/$(ECO1_LEVEL)_slow_unfilled.lib

$(foreach view,gds v sdc,$(ECO1_VIEWS)/$(ECO1_LEVEL).$(view)): $(ECO1_VIEWS)/$(ECO1_LEVEL).%: $(BUILD)/$(ECO1_LEVEL)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/$(ECO1_LEVEL)_shift.sdc: $(BUILD)/$(ECO1_LEVEL)/final.odb $(SDC_DIR)/wcb_top/shift.sdc scripts/mode_sdc.tcl
	@mkdir -p $(@D)
	cd $(CURDIR) && LEVEL=$(ECO1_LEVEL) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(SDC_DIR)/wcb_top/shift.sdc SDC_OUT=$@ \
	  $(PNR_RUN) scripts/mode_sdc.tcl > $(BUILD)/$(ECO1_LEVEL)/views_shift.log 2>&1 || { tail -20 $(BUILD)/$(ECO1_LEVEL)/views_shift.log; exit 1; }

views-$(ECO1_LEVEL): $(foreach view,gds lef v sdc,$(ECO1_VIEWS)/$(ECO1_LEVEL).$(view)) $(ECO1_VIEWS)/$(ECO1_LEVEL)_shift.sdc \
  $(addprefix $(ECO1_VIEWS)/,$(call handoff_timing_files,$(ECO1_LEVEL)))
	python3 scripts/stamp_views.py --run $(RUN) --commit $(VIEW_COMMIT) $^

eco1-layout-final: views-$(ECO1_LEVEL) $(BUILD)/$(ECO1_LEVEL)/final.gds

# the project's own checks on the ECO layout: the same targets, given the ECO's netlist, parasitics, layout,
# sign-off report, rtl and bench
ECO1_SIGNOFF_REPORT ?= $(SIGNOFF_REPORTS)/$(ECO1_LEVEL)
ECO1_CHECK_VARS = GATE_STAGE=final GATE_NETLIST_wcb_top=$(BUILD)/$(ECO1_LEVEL)/final.v GATESIM=$(BUILD)/gatesim_eco1 \
  PHYSICAL=$(BUILD)/physical_eco1 GRID_REPORT_wcb_top=$(ECO1_SIGNOFF_REPORT) GRID_DEF_wcb_top=$(BUILD)/$(ECO1_LEVEL)/final.def \
  TM2_LAYOUT=$(BUILD)/$(ECO1_LEVEL)/final.gds LATENCY_BENCH_DIR=$(ECO1)/tb 'LATENCY_FILES_rtl=$(RTL_wcb_top_eco1)'

.PHONY: eco1-checks eco1-route-check eco1-floorplan eco1-wiring-match-bad

eco1-checks: eco1-route-check eco1-equivalence eco1-floorplan
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift-wcb_top gate-x-check-wcb_top latency $(ECO1_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k physical $(ECO1_CHECK_VARS) || status=1; \
	exit $$status

eco1-route-check: $(BUILD)/$(ECO1_LEVEL)/final.def
	python3 scripts/route_gate.py --level $(ECO1_LEVEL) --violations $(BUILD)/$(ECO1_LEVEL)/9_eco_drc.rpt \
	  --timing $(BUILD)/$(ECO1_LEVEL)/timing/final.rpt --pending signoff/pending

# the floorplan and scan targets of the top, held on the ECO's layout before fill
eco1-floorplan: $(BUILD)/$(ECO1_LEVEL)/9_eco.def $(BUILD)/wcb_top/3_grid.odb $(BUILD)/wcb_slice/wcb_slice.lef
	python3 scripts/check_floorplan.py --level wcb_top --def $(BUILD)/$(ECO1_LEVEL)/9_eco.def \
	  --start-def $(BUILD)/wcb_top/3_grid.def --setup flow/wcb_top/setup.tcl --pending signoff/pending \
	  --lef $(BUILD)/wcb_slice/wcb_slice.lef

# nets whose wiring the ECO changed, to be read against the goal nets_rerouted
.PHONY: eco1-wire-report

eco1-wire-report: $(BUILD)/wcb_top/9_eco.def $(BUILD)/$(ECO1_LEVEL)/9_eco.def scripts/eco_wire_changes.py
	python3 scripts/eco_wire_changes.py --start $(BUILD)/wcb_top/9_eco.def --eco $(BUILD)/$(ECO1_LEVEL)/9_eco.def \
	  --out $(BUILD)/$(ECO1_LEVEL)/wire_changes.txt

# the held route's wiring match must refuse a copy in which one routed net's wire has moved
ECO1_WIRING_BAD := $(BUILD)/eco1_wiring_match_bad

eco1-wiring-match-bad: $(BUILD)/$(ECO1_LEVEL)/9_eco.odb
	@rm -rf $(ECO1_WIRING_BAD)
	@mkdir -p $(ECO1_WIRING_BAD)
	python3 scripts/def_wiring_match.py --expected $(BUILD)/$(ECO1_LEVEL)/eco_route_held.out.def \
	  --actual $(BUILD)/$(ECO1_LEVEL)/eco_route_held.out.def --nets $(BUILD)/$(ECO1_LEVEL)/eco_route_held.nets
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  net = re.search(r"\n    - (eco1_\S+) .*?\+ ROUTED (\S+) \( (\d+) ", text, re.S); \
	  start = net.start(3); open(sys.argv[2], "w").write(text[:start] + str(int(net.group(3)) + 480) + text[net.end(3):])' \
	  $(BUILD)/$(ECO1_LEVEL)/eco_route_held.out.def $(ECO1_WIRING_BAD)/moved.def
	@if python3 scripts/def_wiring_match.py --expected $(BUILD)/$(ECO1_LEVEL)/eco_route_held.out.def \
	  --actual $(ECO1_WIRING_BAD)/moved.def --nets $(BUILD)/$(ECO1_LEVEL)/eco_route_held.nets > $(ECO1_WIRING_BAD)/run.log 2>&1; then \
	  echo "wire_moved: the match passed a moved wire"; false; \
	elif grep -q "is wired differently" $(ECO1_WIRING_BAD)/run.log; then \
	  echo "wire_moved: refused as expected"; \
	else \
	  cat $(ECO1_WIRING_BAD)/run.log; echo "wire_moved: failed for another reason"; false; \
	fi

# the slices' port budgets alone, in the four contexts of the ECO top
eco1-budgets: boundary-timing-$(ECO1_LEVEL)

# a patch that does not apply exactly must stop the source copy
ECO1_SOURCES_BAD := $(BUILD)/eco1_sources_bad

eco1-sources-bad:
	@rm -rf $(ECO1_SOURCES_BAD)
	@mkdir -p $(ECO1_SOURCES_BAD)
	@if python3 scripts/eco_sources.py --design design.json --out $(ECO1_SOURCES_BAD)/copy $(ECO1_PATCHES) \
	  tests/cases/eco1_stale.patch > $(ECO1_SOURCES_BAD)/run.log 2>&1; then \
	  echo "eco1_stale: the copy took a patch that does not apply"; false; \
	elif grep -q "eco1_stale.patch does not apply exactly" $(ECO1_SOURCES_BAD)/run.log; then \
	  echo "eco1_stale: refused as expected"; \
	else \
	  tail -20 $(ECO1_SOURCES_BAD)/run.log; echo "eco1_stale: failed for another reason"; false; \
	fi

# where each stat_held port spends the setup margin that it had in release 1.1: worst paths into its hold bit and its
# held copy, flat over both levels on the fill copies without and with grounded fill, on the release 1.1 top at the
# slow corner and on the ECO top at both corners
ECO1_HELD_PATHS := $(BUILD)/physical_eco1/held_copy_paths

define held_paths_run
$(ECO1_HELD_PATHS)_$(1)_$(2)_$(3).log: $(FILL_TIMING_NETLIST_$(4)) $(FILL_TIMING)/$(4)/$(3)/slow.spef $(BUILD)/wcb_slice/final.v \
  $(FILL_TIMING)/wcb_slice/$(3)/slow.spef constraints/wcb_top/func.sdc scripts/held_copy_paths.tcl
	@mkdir -p $$(@D)
	CORNER=$(2) SLICE_INSTANCES="$(SLICE_INSTANCES)" TOP_NETLIST=$(FILL_TIMING_NETLIST_$(4)) \
	  TOP_SPEF=$(FILL_TIMING)/$(4)/$(3)/$(2).spef SLICE_NETLIST=$(BUILD)/wcb_slice/final.v \
	  SLICE_SPEF=$(FILL_TIMING)/wcb_slice/$(3)/$(2).spef TOP_SDC=constraints/wcb_top/func.sdc \
	  $(PNR_RUN) scripts/held_copy_paths.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach variant,unfilled filled,$(eval $(call held_paths_run,release,slow,$(variant),wcb_top)) \
  $(foreach corner,slow fast,$(eval $(call held_paths_run,eco,$(corner),$(variant),$(ECO1_LEVEL)))))
held_paths_logs = $(ECO1_HELD_PATHS)_$(1)_unfilled.log $(ECO1_HELD_PATHS)_$(1)_filled.log

$(ECO1_HELD_PATHS).txt: $(foreach run,release_slow eco_slow eco_fast,$(call held_paths_logs,$(run))) scripts/held_copy_paths.py
	python3 scripts/held_copy_paths.py --release-slow $(call held_paths_logs,release_slow) \
	  --eco-slow $(call held_paths_logs,eco_slow) --eco-fast $(call held_paths_logs,eco_fast) --out $@

.PHONY: eco1-held-paths
eco1-held-paths: $(ECO1_HELD_PATHS).txt
