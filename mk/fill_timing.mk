# timing of the filled layouts, unfilled and with the fill as grounded metal (specification, section Metal fill)
BUILD ?= build
FILL_TIMING ?= $(BUILD)/fill_timing
FILL_TIMING_LEVELS := wcb_slice wcb_top wcb_top_eco1
FILL_TIMING_MODES := func shift
FILL_TIMING_CORNERS := slow fast
FILL_TIMING_VARIANTS := unfilled filled
FILL_TIMING_TOPS := wcb_top wcb_top_eco1
FILL_TIMING_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
# the slice's layers under the top's TopMetal2 wires, over the whole slice, and those beside the top's wires along
# the slice's edges, within FILL_TIMING_EDGE_BAND um of it
FILL_TIMING_BLOCK_LAYERS := Metal5 TopMetal1
FILL_TIMING_EDGE_LAYERS := Metal2 Metal3 Metal4
FILL_TIMING_EDGE_BAND := 5
FILL_TIMING_SDC_wcb_slice := constraints/wcb_slice
FILL_TIMING_SDC_wcb_top := constraints/wcb_top
FILL_TIMING_SDC_wcb_top_eco1 := constraints/wcb_top
FILL_TIMING_NETLIST_wcb_top := $(BUILD)/wcb_top/final.v
FILL_TIMING_NETLIST_wcb_top_eco1 := $(BUILD)/wcb_top_eco1/final.v
FILL_TIMING_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the platform's cell views, as sign-off reads them
FILL_TIMING_LEFS_wcb_slice := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach memory,256x32 512x32,$(FILL_TIMING_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_$(memory)_c2_bm_bist.lef)
FILL_TIMING_LEFS_wcb_top := $(FILL_TIMING_LEFS_wcb_slice) $(BUILD)/wcb_slice/wcb_slice.lef
FILL_TIMING_LEFS_wcb_top_eco1 := $(FILL_TIMING_LEFS_wcb_top)
fill_timing_cells = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach memory,256x32 512x32,$(FILL_TIMING_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_$(memory)_c2_bm_bist_$(2).lib)
FILL_TIMING_LIBS_wcb_slice_slow := $(call fill_timing_cells,slow_1p08V_125C,slow_1p08V_125C)
FILL_TIMING_LIBS_wcb_slice_fast := $(call fill_timing_cells,fast_1p32V_m40C,fast_1p32V_m55C)
# each copy of a top with the slice's hand-off view of the same end, the filled copy with the grounded one
FILL_TIMING_LIBS_wcb_slice_unfilled_slow := $(FILL_TIMING_LIBS_wcb_slice_slow)
FILL_TIMING_LIBS_wcb_slice_unfilled_fast := $(FILL_TIMING_LIBS_wcb_slice_fast)
FILL_TIMING_LIBS_wcb_slice_filled_slow := $(FILL_TIMING_LIBS_wcb_slice_slow)
FILL_TIMING_LIBS_wcb_slice_filled_fast := $(FILL_TIMING_LIBS_wcb_slice_fast)
FILL_TIMING_LIBS_wcb_top_unfilled_slow := $(FILL_TIMING_LIBS_wcb_slice_slow) $(BUILD)/wcb_slice/views/wcb_slice_slow_unfilled.lib
FILL_TIMING_LIBS_wcb_top_unfilled_fast := $(FILL_TIMING_LIBS_wcb_slice_fast) $(BUILD)/wcb_slice/views/wcb_slice_fast_unfilled.lib
FILL_TIMING_LIBS_wcb_top_filled_slow := $(FILL_TIMING_LIBS_wcb_slice_slow) $(BUILD)/wcb_slice/views/wcb_slice_slow_grounded.lib
FILL_TIMING_LIBS_wcb_top_filled_fast := $(FILL_TIMING_LIBS_wcb_slice_fast) $(BUILD)/wcb_slice/views/wcb_slice_fast_grounded.lib
FILL_TIMING_LIBS_wcb_top_eco1_unfilled_slow := $(FILL_TIMING_LIBS_wcb_top_unfilled_slow)
FILL_TIMING_LIBS_wcb_top_eco1_unfilled_fast := $(FILL_TIMING_LIBS_wcb_top_unfilled_fast)
FILL_TIMING_LIBS_wcb_top_eco1_filled_slow := $(FILL_TIMING_LIBS_wcb_top_filled_slow)
FILL_TIMING_LIBS_wcb_top_eco1_filled_fast := $(FILL_TIMING_LIBS_wcb_top_filled_fast)
# the fill's guard of a top, timed on an unfilled copy as sign-off times it
FILL_TIMING_LIBS_wcb_top_slow := $(FILL_TIMING_LIBS_wcb_top_unfilled_slow)
FILL_TIMING_LIBS_wcb_top_eco1_slow := $(FILL_TIMING_LIBS_wcb_top_unfilled_slow)
# setup at the slow corner, hold at the fast one
FILL_TIMING_SIDE_slow := max
FILL_TIMING_SIDE_fast := min

.PHONY: fill-timing fill-timing-bad fill-timing-bound-bad fill-timing-results

# the fill's guard of each level: clock nets and the nets of setup paths under FILL_GUARD_SLACK at the slow corner,
# timed on an unfilled copy with sign-off's extraction; the fill stage of the layout reads it
FILL_GUARD_SLACK := 0.5
define fill_guard_level
$(BUILD)/$(1)/fill_guard.txt: $(BUILD)/$(1)/final.def $(FILL_TIMING_SDC_$(1))/func.sdc scripts/fill_extract.tcl \
  scripts/fill_guard.tcl $(filter-out $(FILL_TIMING_KIT)/% $(FLOW_HOME)/%,$(FILL_TIMING_LEFS_$(1)) $(FILL_TIMING_LIBS_$(1)_slow))
	@mkdir -p $(BUILD)/$(1)/guard
	FILL_STEP=copy FILL_LEFS="$(FILL_TIMING_LEFS_$(1))" FILL_DEF=$(BUILD)/$(1)/final.def FILL_SHAPES= \
	  FILL_OUT=$(BUILD)/$(1)/guard $(PNR_RUN) scripts/fill_extract.tcl > $(BUILD)/$(1)/guard/copy.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/guard/copy.log; exit 1; }
	FILL_STEP=extract FILL_OUT=$(BUILD)/$(1)/guard $(PNR_RUN) scripts/fill_extract.tcl > $(BUILD)/$(1)/guard/extract.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/guard/extract.log; exit 1; }
	GUARD_DB=$(BUILD)/$(1)/guard/layout.odb GUARD_LIBS="$(FILL_TIMING_LIBS_$(1)_slow)" \
	  GUARD_SDC=$(FILL_TIMING_SDC_$(1))/func.sdc GUARD_SPEF=$(BUILD)/$(1)/guard/slow.spef GUARD_SLACK=$(FILL_GUARD_SLACK) \
	  GUARD_OUT=$$@ $(PNR_RUN) scripts/fill_guard.tcl > $(BUILD)/$(1)/guard/guard.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/guard/guard.log; exit 1; }
	tail -1 $(BUILD)/$(1)/guard/guard.log
endef
$(foreach level,$(FILL_TIMING_LEVELS),$(eval $(call fill_guard_level,$(level))))

# one level: the fill's shapes from the GDS, both copies, their extraction and the timing of every mode and corner
# The shapes of a case in tests/cases can stand in for the GDS's (FILL_TIMING_SHAPES_EDIT), for the bad input.
define fill_timing_level
$(FILL_TIMING)/$(1)/shapes.txt: $(BUILD)/$(1)/final.gds scripts/fill_shapes.py
	@mkdir -p $$(@D)
	$(KLAYOUT) -zz -r scripts/fill_shapes.py -rd in_file=$(BUILD)/$(1)/final.gds -rd out_file=$$@.part \
	  -rd count_file=$(FILL_TIMING)/$(1)/gds_counts.txt -rd "layers=$(FILL_TIMING_FILL_LAYERS)" \
	  $(if $(filter wcb_slice,$(1)),,-rd block_cells=wcb_slice -rd "block_layers=$(FILL_TIMING_BLOCK_LAYERS)" \
	  -rd "edge_layers=$(FILL_TIMING_EDGE_LAYERS)" -rd edge_band=$(FILL_TIMING_EDGE_BAND)) \
	  > $(FILL_TIMING)/$(1)/shapes.log 2>&1 || { tail -20 $(FILL_TIMING)/$(1)/shapes.log; exit 1; }
	$(if $(FILL_TIMING_SHAPES_EDIT),$(FILL_TIMING_SHAPES_EDIT) $$@.part)
	mv $$@.part $$@
endef

define fill_timing_copy
$(FILL_TIMING)/$(1)/$(2)/slow.spef: $(if $(filter filled,$(2)),$(FILL_TIMING)/$(1)/shapes.txt) scripts/fill_extract.tcl \
  $(BUILD)/$(1)/final.def $(filter $(BUILD)/%,$(FILL_TIMING_LEFS_$(1)))
	@mkdir -p $$(@D)
	rm -f $$(@D)/*.spef $$(@D)/counts.txt
	FILL_STEP=copy FILL_LEFS="$(FILL_TIMING_LEFS_$(1))" FILL_DEF=$(BUILD)/$(1)/final.def \
	  FILL_SHAPES=$(if $(filter filled,$(2)),$(FILL_TIMING)/$(1)/shapes.txt) FILL_OUT=$$(@D) \
	  $(PNR_RUN) scripts/fill_extract.tcl > $$(@D)/copy.log 2>&1 || { tail -20 $$(@D)/copy.log; exit 1; }
	FILL_STEP=extract FILL_OUT=$$(@D) $(PNR_RUN) scripts/fill_extract.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -20 $$(@D)/extract.log; exit 1; }
	test -f $$(@D)/fast.spef

# the extraction writes the nominal and fast SPEF beside the slow one, for rules that read them by name
$(FILL_TIMING)/$(1)/$(2)/typ.spef $(FILL_TIMING)/$(1)/$(2)/fast.spef: $(FILL_TIMING)/$(1)/$(2)/slow.spef
	test -f $$@
endef

define fill_timing_sta
$(FILL_TIMING)/$(1)/$(2)/sta_$(3)_$(4).txt: $(FILL_TIMING)/$(1)/$(2)/slow.spef $(FILL_TIMING_SDC_$(1))/$(3).sdc scripts/fill_sta.tcl \
  scripts/capture_times.tcl \
  $(filter $(BUILD)/%,$(FILL_TIMING_LIBS_$(1)_$(2)_$(4)))
	STA_DB=$(FILL_TIMING)/$(1)/$(2)/layout.odb STA_LIBS="$(FILL_TIMING_LIBS_$(1)_$(2)_$(4))" \
	  STA_SDC=$(FILL_TIMING_SDC_$(1))/$(3).sdc STA_SPEF=$(FILL_TIMING)/$(1)/$(2)/$(4).spef \
	  STA_SIDES=$(FILL_TIMING_SIDE_$(4)) STA_OUT=$$@ $(PNR_RUN) scripts/fill_sta.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -20 $$(@:.txt=.log); exit 1; }
endef

$(foreach level,$(FILL_TIMING_LEVELS),$(eval $(call fill_timing_level,$(level))))
$(foreach level,$(FILL_TIMING_LEVELS),$(foreach variant,$(FILL_TIMING_VARIANTS),\
  $(eval $(call fill_timing_copy,$(level),$(variant)))))
$(foreach level,$(FILL_TIMING_LEVELS),$(foreach variant,$(FILL_TIMING_VARIANTS),\
  $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(eval $(call fill_timing_sta,$(level),$(variant),$(mode),$(corner)))))))

FILL_TIMING_STA := $(foreach level,$(FILL_TIMING_LEVELS),$(foreach variant,$(FILL_TIMING_VARIANTS),\
  $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),\
  $(FILL_TIMING)/$(level)/$(variant)/sta_$(mode)_$(corner).txt))))

# flat timing of both levels at each top, with each slice instance's parasitics of the same variant, and the slice
# budgets in its four contexts; make flat-timing, boundary-timing, bus-plan and slice-budgets read the same sessions
define fill_timing_flat
$(foreach corner,slow fast,$(eval $(call flat_session,$(FILL_TIMING)/$(1)/$(2)/flat/flat_final,$(corner),\
  $(FILL_TIMING_NETLIST_$(1)),$(FILL_TIMING)/$(1)/$(2)/$(corner).spef,$(FILL_TIMING)/wcb_slice/$(2)/$(corner).spef,\
  $(FILL_TIMING)/$(1)/$(2)/slow.spef $(FILL_TIMING)/wcb_slice/$(2)/slow.spef)))

$(FILL_TIMING)/$(1)/$(2)/flat/margins.txt: $(FILL_TIMING)/$(1)/$(2)/flat/flat_final_slow.txt \
  $(FILL_TIMING)/$(1)/$(2)/flat/flat_final_fast.txt scripts/boundary_timing.py scripts/flat_timing.py $(SLICE_CONFIG)
	python3 scripts/boundary_timing.py --slow $$(@D)/flat_final_slow.txt --fast $$(@D)/flat_final_fast.txt \
	  --config $(SLICE_CONFIG) --top "$(1), $(2)" --name fill-timing-budgets --margins $$@.part > $$(@D)/budgets.txt 2>&1 \
	  || { cat $$(@D)/budgets.txt; echo "fill-timing: slice budgets of $(1), $(2): see above"; }
	test -f $$@.part && mv $$@.part $$@
endef
$(foreach top,$(FILL_TIMING_TOPS),$(foreach variant,$(FILL_TIMING_VARIANTS),$(eval $(call fill_timing_flat,$(top),$(variant)))))

FILL_TIMING_FLAT := $(foreach top,$(FILL_TIMING_TOPS),$(foreach variant,$(FILL_TIMING_VARIANTS),\
  $(FILL_TIMING)/$(top)/$(variant)/flat/margins.txt))

fill-timing-results: $(FILL_TIMING_STA) $(FILL_TIMING_FLAT)

# the tables and the verdict; RUN names the run in the generated table
fill-timing: fill-timing-results
	python3 scripts/fill_timing.py --root $(FILL_TIMING) --levels "$(FILL_TIMING_LEVELS)" --tops "$(FILL_TIMING_TOPS)" \
	  --modes "$(FILL_TIMING_MODES)" --fill-layers "$(FILL_TIMING_FILL_LAYERS)" --block-layers "$(FILL_TIMING_BLOCK_LAYERS) $(FILL_TIMING_EDGE_LAYERS)" \
	  $(foreach level,$(FILL_TIMING_LEVELS),--def $(level)=$(BUILD)/$(level)/final.def) \
	  --run $(RUN) --pending $(PENDING) --report $(FILL_TIMING)/report.txt --table $(FILL_TIMING)/fill_timing.rst

# the count must refuse a filled copy of the slice made from its shape list with every Metal3 fill box left out
FILL_TIMING_BAD := $(FILL_TIMING)/bad_copy

fill-timing-bad: $(FILL_TIMING)/wcb_slice/shapes.txt fill-timing-bound-bad
	@rm -rf $(FILL_TIMING_BAD)
	@mkdir -p $(FILL_TIMING_BAD)
	python3 tests/cases/fill_timing/drop_layer.py --layer Metal3 $< $(FILL_TIMING_BAD)/shapes.txt
	FILL_STEP=copy FILL_LEFS="$(FILL_TIMING_LEFS_wcb_slice)" FILL_DEF=$(BUILD)/wcb_slice/final.def \
	  FILL_SHAPES=$(FILL_TIMING_BAD)/shapes.txt FILL_OUT=$(FILL_TIMING_BAD) $(PNR_RUN) scripts/fill_extract.tcl \
	  > $(FILL_TIMING_BAD)/copy.log 2>&1 || { tail -20 $(FILL_TIMING_BAD)/copy.log; exit 1; }
	FILL_STEP=extract FILL_OUT=$(FILL_TIMING_BAD) $(PNR_RUN) scripts/fill_extract.tcl > $(FILL_TIMING_BAD)/extract.log 2>&1 \
	  || { tail -20 $(FILL_TIMING_BAD)/extract.log; exit 1; }
	python3 scripts/fill_timing.py --counts-only $(FILL_TIMING)/wcb_slice/gds_counts.txt $(FILL_TIMING_BAD)/counts.txt \
	  --fill-layers "$(FILL_TIMING_FILL_LAYERS)" --expect-failure > $(FILL_TIMING_BAD)/check.log 2>&1 \
	  || { cat $(FILL_TIMING_BAD)/check.log; echo "metal3_left_out: the count passed a copy without Metal3 fill"; exit 1; }
	@if grep -q "^miss: copy: Metal3 has 0 fill boxes in the copy" $(FILL_TIMING_BAD)/check.log; then \
	  echo "metal3_left_out: refused as expected"; \
	else \
	  cat $(FILL_TIMING_BAD)/check.log; echo "metal3_left_out: failed for another reason"; exit 1; \
	fi

# the mixed bound must refuse the slice's grounded results at fast with one endpoint's capture clock moved later by
# its hold bound and 10 ps
FILL_BOUND_BAD := $(FILL_TIMING)/bad_bound

fill-timing-bound-bad: $(FILL_TIMING)/wcb_slice/unfilled/sta_func_fast.txt $(FILL_TIMING)/wcb_slice/filled/sta_func_fast.txt
	@rm -rf $(FILL_BOUND_BAD)
	@mkdir -p $(FILL_BOUND_BAD)
	python3 tests/cases/fill_timing/late_capture.py $^ $(FILL_BOUND_BAD)/grounded.txt > $(FILL_BOUND_BAD)/case.log
	python3 scripts/fill_timing.py --bound-only $< $(FILL_BOUND_BAD)/grounded.txt --side min --expect-failure \
	  > $(FILL_BOUND_BAD)/check.log 2>&1 || { cat $(FILL_BOUND_BAD)/check.log; echo "late_capture: the bound passed"; exit 1; }
	@if grep -qF "at $$(sed -n 's/^endpoint //p' $(FILL_BOUND_BAD)/case.log)" $(FILL_BOUND_BAD)/check.log; then \
	  echo "late_capture: refused as expected"; \
	else \
	  cat $(FILL_BOUND_BAD)/check.log; echo "late_capture: failed for another reason"; exit 1; \
	fi

# what each part of a top's filled copy adds to the top's nets: its own fill, then the slices' TopMetal1, Metal5 and
# the band of Metal2 to Metal4 along their edges, each copy extracted as the others (integration notes, section
# Metal fill and timing)
FILL_PARTS_TOP ?= wcb_top
FILL_PARTS := $(FILL_TIMING)/parts_$(FILL_PARTS_TOP)

fill-timing-parts: $(FILL_TIMING)/$(FILL_PARTS_TOP)/filled/slow.spef
	@rm -rf $(FILL_PARTS)
	@mkdir -p $(FILL_PARTS)
	grep -v '^block ' $(FILL_TIMING)/$(FILL_PARTS_TOP)/shapes.txt > $(FILL_PARTS)/own.txt
	grep -E '^(fill|block \S+ TopMetal1) ' $(FILL_TIMING)/$(FILL_PARTS_TOP)/shapes.txt > $(FILL_PARTS)/topmetal1.txt
	grep -E '^(fill|block \S+ (TopMetal1|Metal5)) ' $(FILL_TIMING)/$(FILL_PARTS_TOP)/shapes.txt > $(FILL_PARTS)/metal5.txt
	for part in own topmetal1 metal5; do \
	  FILL_STEP=copy FILL_LEFS="$(FILL_TIMING_LEFS_$(FILL_PARTS_TOP))" FILL_DEF=$(BUILD)/$(FILL_PARTS_TOP)/final.def \
	    FILL_SHAPES=$(FILL_PARTS)/$$part.txt FILL_OUT=$(FILL_PARTS)/$$part $(PNR_RUN) scripts/fill_extract.tcl \
	    > $(FILL_PARTS)/$$part.log 2>&1 || { tail -20 $(FILL_PARTS)/$$part.log; exit 1; }; \
	  FILL_STEP=extract FILL_OUT=$(FILL_PARTS)/$$part $(PNR_RUN) scripts/fill_extract.tcl >> $(FILL_PARTS)/$$part.log 2>&1 \
	    || { tail -20 $(FILL_PARTS)/$$part.log; exit 1; }; \
	done
	python3 scripts/fill_timing.py --parts $(FILL_TIMING)/$(FILL_PARTS_TOP)/unfilled/typ.spef \
	  "own fill=$(FILL_PARTS)/own/typ.spef" "slices' TopMetal1=$(FILL_PARTS)/topmetal1/typ.spef" \
	  "slices' Metal5=$(FILL_PARTS)/metal5/typ.spef" \
	  "slices' Metal2 to Metal4 band=$(FILL_TIMING)/$(FILL_PARTS_TOP)/filled/typ.spef" | tee $(FILL_PARTS)/parts.txt

# what the fill adds to each level's clock nets, at the typical corner, from the copies of make fill-timing
.PHONY: fill-clock-cap
fill-clock-cap: $(foreach level,$(FILL_TIMING_LEVELS),$(FILL_TIMING)/$(level)/filled/slow.spef)
	$(foreach level,$(FILL_TIMING_LEVELS),python3 scripts/clock_net_cap.py --level $(level) \
	  --def $(BUILD)/$(level)/final.def --unfilled $(FILL_TIMING)/$(level)/unfilled/typ.spef \
	  --filled $(FILL_TIMING)/$(level)/filled/typ.spef &&) true
