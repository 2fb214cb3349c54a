BUILD ?= build
PHYSICAL ?= $(BUILD)/physical
SIGNOFF_REPORTS ?= $(BUILD)/signoff
PENDING ?= signoff/pending
PHYSICAL_CASES := tests/cases/physical
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PHYSICAL_LEFS ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach memory,256x32 512x32,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_$(memory)_c2_bm_bist.lef) \
  $(BUILD)/wcb_slice/wcb_slice.lef

.PHONY: physical physical-bad flat-timing boundary-timing grid-current tm2-spacing \
  flat-timing-bad boundary-timing-bad grid-current-bad tm2-spacing-bad check-floorplan-top-bad

physical: flat-timing boundary-timing grid-current tm2-spacing
physical-bad: flat-timing-bad boundary-timing-bad grid-current-bad tm2-spacing-bad check-floorplan-top-bad bus-plan-bad slice-budgets-bad pin-table-bad \
  cut-wires-bad

# inputs of the flat session
# FLAT_SOURCE=placed times the placed levels with wires estimated from placement and ideal clocks, until the
# routed netlists and SPEF of the hand-off views exist.
FLAT_SOURCE ?= final
ifeq ($(FLAT_SOURCE),placed)
FLAT_NETLIST_wcb_top ?= $(BUILD)/wcb_top/5_place.v
FLAT_NETLIST_wcb_slice ?= $(BUILD)/wcb_slice/5_place.v
FLAT_SPEF_wcb_top_slow ?= $(PHYSICAL)/wcb_top_placed.spef
FLAT_SPEF_wcb_top_fast ?= $(PHYSICAL)/wcb_top_placed.spef
FLAT_SPEF_wcb_slice_slow ?= $(PHYSICAL)/wcb_slice_placed.spef
FLAT_SPEF_wcb_slice_fast ?= $(PHYSICAL)/wcb_slice_placed.spef
FLAT_CLOCK_TREE ?= 0
else
FLAT_NETLIST_wcb_top ?= $(BUILD)/wcb_top/final.v
FLAT_NETLIST_wcb_slice ?= $(BUILD)/wcb_slice/final.v
FLAT_SPEF_wcb_top_slow ?= $(BUILD)/wcb_top/final_slow.spef
FLAT_SPEF_wcb_top_fast ?= $(BUILD)/wcb_top/final_fast.spef
FLAT_SPEF_wcb_slice_slow ?= $(BUILD)/wcb_slice/final_slow.spef
FLAT_SPEF_wcb_slice_fast ?= $(BUILD)/wcb_slice/final_fast.spef
FLAT_CLOCK_TREE ?= 1
endif
FLAT_SDC_wcb_top ?= constraints/wcb_top/func.sdc
FLAT_SDC_wcb_slice ?= constraints/wcb_slice/func.sdc
SLICE_CONFIG ?= signoff/wcb_slice.toml
FLAT_RESULTS = $(PHYSICAL)/flat_$(FLAT_SOURCE)

$(PHYSICAL)/%_placed.spef: $(BUILD)/%/5_place.odb scripts/flat_timing.tcl
	@mkdir -p $(PHYSICAL)
	PLACED_DB=$< SPEF_OUT=$@ EXTRA_LEF="$(LEF_$*)" $(PNR_RUN) scripts/flat_timing.tcl > $(PHYSICAL)/$*_placed_spef.log 2>&1 \
	  || { tail -20 $(PHYSICAL)/$*_placed_spef.log; exit 1; }

# one session a corner: setup from slow, hold from both
define flat_corner
$(FLAT_RESULTS)_$(1).txt: $(FLAT_NETLIST_wcb_top) $(FLAT_NETLIST_wcb_slice) $(FLAT_SPEF_wcb_top_$(1)) $(FLAT_SPEF_wcb_slice_$(1)) \
  $(FLAT_SDC_wcb_top) $(FLAT_SDC_wcb_slice) scripts/flat_timing.tcl scripts/capture_times.tcl
	@mkdir -p $(PHYSICAL)
	@rm -f $$@
	CORNER=$(1) SLICE_INSTANCES="$(SLICE_INSTANCES)" CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  TOP_NETLIST=$(FLAT_NETLIST_wcb_top) SLICE_NETLIST=$(FLAT_NETLIST_wcb_slice) \
	  TOP_SPEF=$(FLAT_SPEF_wcb_top_$(1)) SLICE_SPEF=$(FLAT_SPEF_wcb_slice_$(1)) \
	  TOP_SDC=$(FLAT_SDC_wcb_top) SLICE_SDC=$(FLAT_SDC_wcb_slice) \
	  RESULTS=$$@.part REPORT=$(FLAT_RESULTS)_$(1).rpt ENDPOINTS=$(FLAT_RESULTS)_$(1)_endpoints.txt $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_RESULTS)_$(1).log 2>&1 \
	  || { tail -20 $(FLAT_RESULTS)_$(1).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,slow fast,$(eval $(call flat_corner,$(corner))))

flat-timing: $(FLAT_RESULTS)_slow.txt $(FLAT_RESULTS)_fast.txt
	python3 scripts/flat_timing.py --slow $(FLAT_RESULTS)_slow.txt --fast $(FLAT_RESULTS)_fast.txt --pending $(PENDING)

BOUNDARY_NAME ?= boundary-timing

boundary-timing: $(FLAT_RESULTS)_slow.txt $(FLAT_RESULTS)_fast.txt
	python3 scripts/boundary_timing.py --slow $(FLAT_RESULTS)_slow.txt --fast $(FLAT_RESULTS)_fast.txt \
	  --config $(SLICE_CONFIG) --pending $(PENDING) --name $(BOUNDARY_NAME)

flat-timing-bad:
	python3 scripts/flat_timing.py --slow $(PHYSICAL_CASES)/flat_bad_slow.txt --fast $(PHYSICAL_CASES)/flat_bad_fast.txt \
	  --expect-failure

boundary-timing-bad:
	python3 scripts/boundary_timing.py --slow $(PHYSICAL_CASES)/flat_bad_slow.txt --fast $(PHYSICAL_CASES)/flat_bad_fast.txt \
	  --config $(SLICE_CONFIG) --expect-failure

# drop shares and current density of both grids, from the sign-off runs of both levels
GRID_REPORT_wcb_slice ?= $(SIGNOFF_REPORTS)/wcb_slice
GRID_REPORT_wcb_top ?= $(SIGNOFF_REPORTS)/wcb_top
GRID_DEF_wcb_slice ?= $(BUILD)/wcb_slice/final.def
GRID_DEF_wcb_top ?= $(BUILD)/wcb_top/final.def

grid-current:
	python3 scripts/grid_current.py --tech-lef $(TECH_LEF) $(addprefix --lef ,$(PHYSICAL_LEFS)) \
	  $(foreach level,wcb_slice wcb_top,--level $(level)=$(GRID_REPORT_$(level))=$(GRID_DEF_$(level))) --pending $(PENDING)

grid-current-bad:
	python3 scripts/grid_current.py --tech-lef $(TECH_LEF) \
	  $(foreach level,wcb_slice wcb_top,--level $(level)=$(PHYSICAL_CASES)/grid_bad/$(level)=$(PHYSICAL_CASES)/grid_bad/grid.def) \
	  --expect-failure

# TopMetal2 spacing of the top
TM2_LAYOUT ?= $(BUILD)/wcb_top/final.gds
TM2_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

tm2-spacing:
	python3 scripts/tm2_spacing.py --layout $(TM2_LAYOUT) --lef $(TECH_LEF) $(addprefix --lef ,$(PHYSICAL_LEFS)) \
	  --map $(TM2_LAYER_MAP) --pending $(PENDING)

tm2-spacing-bad:
	python3 scripts/tm2_spacing.py --layout $(PHYSICAL_CASES)/tm2_bad.def --lef $(TECH_LEF) --map $(TM2_LAYER_MAP) \
	  --expect-failure

# plain channels of the top, seen to miss once
check-floorplan-top-bad:
	python3 scripts/check_floorplan.py --level wcb_top --def $(PHYSICAL_CASES)/floorplan_top_bad.def \
	  --setup flow/wcb_top/setup.tcl --lef $(PHYSICAL_CASES)/floorplan_top_bad.lef \
	  --expect-failure --expect-miss channels --expect-miss utilization

# bus plan and slice budgets of the routed layouts, written into doc/generated for the documents to include
BUS_DEF ?= $(BUILD)/wcb_top/final.def
BUS_SLICE_DEF ?= $(BUILD)/wcb_slice/final.def
GENERATED ?= doc/generated
BUS_PLAN_CHECK := python3 scripts/bus_plan.py --def $(BUS_DEF) --slice-def $(BUS_SLICE_DEF) $(addprefix --lef ,$(PHYSICAL_LEFS))

.PHONY: bus-plan bus-plan-bad slice-budgets slice-budgets-bad pin-table pin-table-bad

bus-plan: $(FLAT_RESULTS)_slow.txt $(FLAT_RESULTS)_fast.txt
	$(BUS_PLAN_CHECK) --slow $(FLAT_RESULTS)_slow.txt --fast $(FLAT_RESULTS)_fast.txt --run $(RUN) --out $(GENERATED)/bus_plan.rst

bus-plan-bad:
	$(BUS_PLAN_CHECK) --slow $(PHYSICAL_CASES)/flat_sections_missing_slow.txt \
	  --fast $(PHYSICAL_CASES)/flat_sections_missing_fast.txt --run bad --expect-missing "bus texture"

slice-budgets: $(FLAT_RESULTS)_slow.txt $(FLAT_RESULTS)_fast.txt
	python3 scripts/slice_budgets.py --def $(BUS_DEF) $(addprefix --lef ,$(PHYSICAL_LEFS)) --slow $(FLAT_RESULTS)_slow.txt \
	  --fast $(FLAT_RESULTS)_fast.txt --run $(RUN) --out $(GENERATED)/slice_budgets.rst

slice-budgets-bad:
	python3 scripts/slice_budgets.py --slow $(PHYSICAL_CASES)/flat_sections_missing_slow.txt \
	  --fast $(PHYSICAL_CASES)/flat_sections_missing_fast.txt --run bad --expect-missing "ports of u_slice0"

pin-table:
	python3 scripts/pin_table.py --def $(BUS_DEF) --run $(RUN) --out $(GENERATED)/pins.rst

pin-table-bad:
	python3 scripts/pin_table.py --def $(PHYSICAL_CASES)/pins_texture_bad.def --run bad --expect-failure

# track budget of the placed top, and a layout without slices, which the count must refuse
.PHONY: top-track-budget cut-wires-bad

top-track-budget: cut-wires-wcb_top
	python3 scripts/track_budget.py --report $(BUILD)/wcb_top/cut_wires.log --run $(RUN) --out $(GENERATED)/top_track_budget.rst

CUT_WIRES_BAD_LEFS := $(TECH_LEF) $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

cut-wires-bad:
	@mkdir -p $(PHYSICAL)
	@if LAYOUT_DEF=$(PHYSICAL_CASES)/cut_wires_no_slices.def LAYOUT_LEFS="$(CUT_WIRES_BAD_LEFS)" \
	  $(PNR_RUN) scripts/top_cut_wires.tcl > $(PHYSICAL)/cut_wires_bad.log 2>&1; then \
	  echo "cut_wires_no_slices: the track budget counted a layout without slices"; false; \
	elif grep -q "no instance of wcb_slice" $(PHYSICAL)/cut_wires_bad.log; then \
	  echo "cut_wires_no_slices: the track budget refused the layout as expected"; \
	else \
	  tail -20 $(PHYSICAL)/cut_wires_bad.log; echo "cut_wires_no_slices: the track budget failed for another reason"; false; \
	fi
	python3 scripts/track_budget.py --report $(PHYSICAL)/cut_wires_bad.log --run bad --expect-failure
