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
physical-bad: flat-timing-bad boundary-timing-bad grid-current-bad power-corners-bad tm2-spacing-bad check-floorplan-top-bad bus-plan-bad slice-budgets-bad pin-table-bad \
  cut-wires-bad reset-arrival-bad

# flat timing of both levels: the top's and the slice's netlists linked, each slice instance with the slice's
# parasitics, one session a corner, setup from slow and hold from both
FLAT_SDC_wcb_top ?= constraints/wcb_top/func.sdc
FLAT_SDC_wcb_slice ?= constraints/wcb_slice/func.sdc
SLICE_CONFIG ?= signoff/wcb_slice.toml

define flat_session
$(1)_$(2).txt: $(3) $(BUILD)/wcb_slice/final.v $(4) $(5) $(6) $(FLAT_SDC_wcb_top) $(FLAT_SDC_wcb_slice) scripts/flat_timing.tcl \
  scripts/capture_times.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	CORNER=$(2) SLICE_INSTANCES="$(SLICE_INSTANCES)" CLOCK_TREE=1 \
	  TOP_NETLIST=$(strip $(3)) SLICE_NETLIST=$(BUILD)/wcb_slice/final.v TOP_SPEF=$(strip $(4)) SLICE_SPEF=$(strip $(5)) \
	  TOP_SDC=$(FLAT_SDC_wcb_top) SLICE_SDC=$(FLAT_SDC_wcb_slice) \
	  RESULTS=$$@.part REPORT=$(1)_$(2).rpt ENDPOINTS=$(1)_$(2)_endpoints.txt $(PNR_RUN) scripts/flat_timing.tcl \
	  > $(1)_$(2).log 2>&1 || { tail -20 $(1)_$(2).log; exit 1; }
	CORNER=$(2) SLICE_INSTANCES="$(SLICE_INSTANCES)" CLOCK_TREE=1 \
	  TOP_NETLIST=$(strip $(3)) SLICE_NETLIST=$(BUILD)/wcb_slice/final.v TOP_SPEF=$(strip $(4)) SLICE_SPEF=$(strip $(5)) \
	  TOP_SDC=$(FLAT_SDC_wcb_top) SLICE_SDC=$(FLAT_SDC_wcb_slice) PORT_PATHS=$(1)_$(2)_ports.txt \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(1)_$(2)_ports.log 2>&1 || { tail -20 $(1)_$(2)_ports.log; exit 1; }
	mv $$@.part $$@
endef

# The flat timing of record reads the fill copies of make fill-timing, sign-off's extraction of each top and of the
# slice without fill and with the fill grounded. The release top is also timed on the layout's own parasitics,
# for the ECO stage alone, which holds the held copy's ports to the margins that release 1.1 kept there.
FILL_TIMING ?= $(BUILD)/fill_timing
FLAT_TOPS := wcb_top wcb_top_eco1
flat_results = $(FILL_TIMING)/$(1)/$(2)/flat/flat_final
flat_files = $(foreach variant,unfilled filled,$(foreach corner,slow fast,$(call flat_results,$(1),$(variant))_$(corner).txt))
flat_ends = --unfilled $(call flat_results,$(1),unfilled)_slow.txt $(call flat_results,$(1),unfilled)_fast.txt \
  --grounded $(call flat_results,$(1),filled)_slow.txt $(call flat_results,$(1),filled)_fast.txt

LAYOUT_FLAT := $(BUILD)/physical/flat_final
$(foreach corner,slow fast,$(eval $(call flat_session,$(LAYOUT_FLAT),$(corner),$(BUILD)/wcb_top/final.v,\
  $(BUILD)/wcb_top/final_$(corner).spef,$(BUILD)/wcb_slice/final_$(corner).spef)))

.PHONY: $(foreach top,$(FLAT_TOPS),flat-timing-$(top) boundary-timing-$(top))

flat-timing: $(foreach top,$(FLAT_TOPS),flat-timing-$(top))
boundary-timing: $(foreach top,$(FLAT_TOPS),boundary-timing-$(top))

define flat_checks
flat-timing-$(1): $(call flat_files,$(1))
	python3 scripts/flat_timing.py $(call flat_ends,$(1)) --top $(1) --name flat-timing-$(1) --pending $(PENDING)

boundary-timing-$(1): $(call flat_files,$(1))
	python3 scripts/boundary_timing.py $(call flat_ends,$(1)) --top $(1) --config $(SLICE_CONFIG) --name boundary-timing-$(1) \
	  --pending $(PENDING)
endef
$(foreach top,$(FLAT_TOPS),$(eval $(call flat_checks,$(top))))

flat-timing-bad:
	python3 scripts/flat_timing.py --unfilled $(PHYSICAL_CASES)/flat_bad_slow.txt $(PHYSICAL_CASES)/flat_bad_fast.txt \
	  --grounded $(PHYSICAL_CASES)/flat_bad_slow.txt $(PHYSICAL_CASES)/flat_bad_fast.txt --expect-failure

boundary-timing-bad:
	python3 scripts/boundary_timing.py --unfilled $(PHYSICAL_CASES)/flat_bad_slow.txt $(PHYSICAL_CASES)/flat_bad_fast.txt \
	  --grounded $(PHYSICAL_CASES)/flat_bad_slow.txt $(PHYSICAL_CASES)/flat_bad_fast.txt --config $(SLICE_CONFIG) --expect-failure
	python3 scripts/boundary_timing.py --unfilled $(PHYSICAL_CASES)/mixed_unfilled_slow.txt \
	  $(PHYSICAL_CASES)/mixed_unfilled_fast.txt --grounded $(PHYSICAL_CASES)/mixed_grounded_slow.txt \
	  $(PHYSICAL_CASES)/mixed_grounded_fast.txt --config $(SLICE_CONFIG) --expect-failure \
	  --expect-miss mixed-setup --expect-miss mixed-hold

# drop shares and current density of both grids, from the sign-off runs of both levels
GRID_REPORT_wcb_slice ?= $(SIGNOFF_REPORTS)/wcb_slice
GRID_REPORT_wcb_top ?= $(SIGNOFF_REPORTS)/wcb_top
GRID_DEF_wcb_slice ?= $(BUILD)/wcb_slice/final.def
GRID_DEF_wcb_top ?= $(BUILD)/wcb_top/final.def

grid-current:
	python3 scripts/grid_current.py --tech-lef $(TECH_LEF) $(addprefix --lef ,$(PHYSICAL_LEFS)) \
	  $(foreach level,wcb_slice wcb_top,--level $(level)=$(GRID_REPORT_$(level))=$(GRID_DEF_$(level))) --pending $(PENDING) \
	  $(if $(GRID_LABEL),--label $(GRID_LABEL))

grid-current-bad:
	python3 scripts/grid_current.py --tech-lef $(TECH_LEF) \
	  $(foreach level,wcb_slice wcb_top,--level $(level)=$(PHYSICAL_CASES)/grid_bad/$(level)=$(PHYSICAL_CASES)/grid_bad/grid.def) \
	  --expect-failure
	@mkdir -p $(PHYSICAL)
	python3 scripts/grid_current.py --tech-lef $(TECH_LEF) \
	  --level wcb_slice=$(PHYSICAL_CASES)/grid_bad/wcb_slice=$(PHYSICAL_CASES)/grid_bad/grid.def \
	  --level wcb_top=$(PHYSICAL_CASES)/grid_corner_bad/wcb_top=$(PHYSICAL_CASES)/grid_bad/grid.def \
	  --expect-failure > $(PHYSICAL)/grid_corner_bad.log
	@grep -q "^corner  *MISS  wcb_slice at slow_1p08V_125C, wcb_top at typ_1p20V_25C$$" $(PHYSICAL)/grid_corner_bad.log \
	  && echo "grid_corner_bad: the runs at two corners were refused" \
	  || { cat $(PHYSICAL)/grid_corner_bad.log; echo "grid_corner_bad: not refused for the corners"; false; }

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

# bus plan and slice budgets of each routed top with its flat timing at both ends of the fill, written into
# doc/generated for the documents to include
BUS_DEF ?= $(BUILD)/wcb_top/final.def
BUS_SLICE_DEF ?= $(BUILD)/wcb_slice/final.def
GENERATED ?= doc/generated
TABLE_SUFFIX_wcb_top :=
TABLE_SUFFIX_wcb_top_eco1 := _eco1
TOP_TITLE_wcb_top := release 1.1 top (``wcb_top``)
TOP_TITLE_wcb_top_eco1 := ECO top (``wcb_top_eco1``)
BUS_PLAN_CHECK := python3 scripts/bus_plan.py --slice-def $(BUS_SLICE_DEF) $(addprefix --lef ,$(PHYSICAL_LEFS))

.PHONY: bus-plan bus-plan-bad slice-budgets slice-budgets-bad pin-table pin-table-bad \
  $(foreach top,$(FLAT_TOPS),bus-plan-$(top) slice-budgets-$(top))

bus-plan: $(foreach top,$(FLAT_TOPS),bus-plan-$(top))
slice-budgets: $(foreach top,$(FLAT_TOPS),slice-budgets-$(top))

define generated_tables
bus-plan-$(1): $(call flat_files,$(1))
	$(BUS_PLAN_CHECK) --def $(BUILD)/$(1)/final.def $(call flat_ends,$(1)) --title '$(TOP_TITLE_$(1))' --run $(RUN) \
	  --out $(GENERATED)/bus_plan$(TABLE_SUFFIX_$(1)).rst

slice-budgets-$(1): $(call flat_files,$(1))
	python3 scripts/slice_budgets.py --def $(BUILD)/$(1)/final.def $(addprefix --lef ,$(PHYSICAL_LEFS)) $(call flat_ends,$(1)) \
	  --config $(SLICE_CONFIG) --title '$(TOP_TITLE_$(1))' --run $(RUN) --out $(GENERATED)/slice_budgets$(TABLE_SUFFIX_$(1)).rst
endef
$(foreach top,$(FLAT_TOPS),$(eval $(call generated_tables,$(top))))

bus-plan-bad:
	$(BUS_PLAN_CHECK) --def $(BUS_DEF) --unfilled $(PHYSICAL_CASES)/flat_sections_missing_slow.txt \
	  $(PHYSICAL_CASES)/flat_sections_missing_fast.txt --grounded $(PHYSICAL_CASES)/flat_sections_missing_slow.txt \
	  $(PHYSICAL_CASES)/flat_sections_missing_fast.txt --run bad --expect-missing "bus texture"

slice-budgets-bad:
	python3 scripts/slice_budgets.py --unfilled $(PHYSICAL_CASES)/flat_sections_missing_slow.txt \
	  $(PHYSICAL_CASES)/flat_sections_missing_fast.txt --grounded $(PHYSICAL_CASES)/flat_sections_missing_slow.txt \
	  $(PHYSICAL_CASES)/flat_sections_missing_fast.txt --run bad --expect-missing "ports of u_slice0"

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
