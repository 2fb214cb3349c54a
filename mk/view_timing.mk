# timing views against the routed layouts that they describe
VIEW_CHECKS ?= $(BUILD)/view_checks
VIEW_LEVELS := wcb_slice wcb_top wcb_top_eco1
VIEW_TOPS := wcb_top wcb_top_eco1
VIEW_TIMING := python3 scripts/view_timing.py
VIEW_SESSION := scripts/view_timing.tcl
VIEW_CASES := tests/cases/views

VIEW_SDC_wcb_slice := $(SDC_DIR)/wcb_slice/func.sdc
VIEW_SDC_wcb_top := $(SDC_DIR)/wcb_top/func.sdc
VIEW_SDC_wcb_top_eco1 := $(SDC_DIR)/wcb_top/func.sdc
VIEW_ABSTRACT_SDC_wcb_slice := $(BUILD)/wcb_slice/abstract.sdc
VIEW_ABSTRACT_SDC_wcb_top := $(BUILD)/wcb_top/abstract.sdc
VIEW_ABSTRACT_SDC_wcb_top_eco1 := $(BUILD)/wcb_top/abstract.sdc

# Each view is held to the copy of make fill-timing that it was written from, and inside a top the slice's view of
# the same end stands for the slices. The driving cells' slews are taken once per level and corner, from the
# unfilled copy, because both the sessions and the check read every arc at the slews of that file.
view_spef = $(FILL_TIMING)/$(1)/$(call view_copy,$(3))/$(2).spef
view_slice_lib = $(if $(filter wcb_slice,$(1)),,SLICE_VIEW=$(BUILD)/wcb_slice/views/wcb_slice_$(2)_$(3).lib)
view_session = cd $(CURDIR) && LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) CORNER=$(2) VIEW_MODE=$(4) \
  RESULTS=$(5) ROUTED_SPEF=$(call view_spef,$(1),$(2),$(3)) $(call view_slice_lib,$(1),$(2),$(3)) $(6) $(PNR_RUN) \
  $(VIEW_SESSION) > $(5:.txt=.log) 2>&1 || { tail -20 $(5:.txt=.log); exit 1; }
view_inputs = $(BUILD)/$(1)/final.odb $(FILL_TIMING)/$(1)/$(call view_copy,$(3))/slow.spef \
  $(if $(filter wcb_slice,$(1)),,$(BUILD)/wcb_slice/views/wcb_slice_$(2)_$(3).lib) $(VIEW_SESSION)

.PHONY: view-timing view-timing-bad

# the driving cells' slews of one level at one corner
define view_slews
$(VIEW_CHECKS)/$(1)_$(2)_slews.txt: $(call view_inputs,$(1),$(2),unfilled) $(VIEW_SDC_$(1))
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),unfilled,slews,$$@,SDC_FILE=$(VIEW_SDC_$(1)))
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_slews,$(level),$(corner)))))

# one view, of a level at one corner and one end: every arc as the view was written
define view_arcs
$(VIEW_CHECKS)/$(1)_$(2)_$(3)_arcs.txt: $(VIEW_CHECKS)/$(1)_$(2)_slews.txt $(call view_inputs,$(1),$(2),$(3)) \
  $(VIEW_ABSTRACT_SDC_$(1))
	$$(call view_session,$(1),$(2),$(3),arcs,$$@,SDC_FILE=$(VIEW_ABSTRACT_SDC_$(1)) SLEWS=$$<)

.PHONY: view-arcs-$(1)-$(2)-$(3)
view-arcs-$(1)-$(2)-$(3): $(VIEW_CHECKS)/$(1)_$(2)_$(3)_arcs.txt $(BUILD)/$(1)/views/$(1)_$(2)_$(3).lib
	$(VIEW_TIMING) arcs --view $(BUILD)/$(1)/views/$(1)_$(2)_$(3).lib --slews $(VIEW_CHECKS)/$(1)_$(2)_slews.txt \
	  --arcs $$< --sdc $(VIEW_ABSTRACT_SDC_$(1)) --title "$(1) $(2) $(3): arcs of the view against the routed layout" \
	  --report $(VIEW_CHECKS)/$(1)_$(2)_$(3)_arcs.rpt --key view-timing-$(1)-$(2)-$(3)-arcs --pending $(PENDING) \
	  --summary $(VIEW_CHECKS)/$(1)_$(2)_$(3)_arcs.json
endef

# a top at one corner and one end: the slice's view inside the top against flat timing of both levels, and the top's
# view alone in a wrapper against the routed top
define view_top
$(VIEW_CHECKS)/$(1)_$(2)_$(3)_slice_context.txt: $(call view_inputs,$(1),$(2),$(3)) $(VIEW_SDC_$(1))
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),$(3),slice_context,$$@,SDC_FILE=$(VIEW_SDC_$(1)) SLICE_INSTANCES="$(SLICE_INSTANCES)")

$(VIEW_CHECKS)/$(1)_$(2)_$(3)_flat.txt: $(BUILD)/$(1)/final.v $(FILL_TIMING)/$(1)/$(call view_copy,$(3))/slow.spef \
  $(BUILD)/wcb_slice/final.v $(FILL_TIMING)/wcb_slice/$(call view_copy,$(3))/slow.spef $(VIEW_SDC_$(1)) $(VIEW_SESSION)
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),$(3),flat,$$@,SDC_FILE=$(VIEW_SDC_$(1)) SLICE_INSTANCES="$(SLICE_INSTANCES)" \
	  TOP_NETLIST=$(BUILD)/$(1)/final.v TOP_SPEF=$(call view_spef,$(1),$(2),$(3)) \
	  SLICE_NETLIST=$(BUILD)/wcb_slice/final.v SLICE_SPEF=$(call view_spef,wcb_slice,$(2),$(3)))

$(VIEW_CHECKS)/$(1)_$(2)_$(3)_ports.txt: $(call view_inputs,$(1),$(2),$(3)) $(VIEW_SDC_$(1))
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),$(3),top_ports,$$@,SDC_FILE=$(VIEW_SDC_$(1)))

$(VIEW_CHECKS)/$(1)_$(2)_$(3)_wrapper.v: $(BUILD)/$(1)/views/$(1)_$(2)_$(3).lib scripts/view_timing.py scripts/liberty_view.py
	@mkdir -p $(VIEW_CHECKS)
	$(VIEW_TIMING) wrapper --view $$< --top $(1)_view_context --out $$@

$(VIEW_CHECKS)/$(1)_$(2)_$(3)_alone.txt: $(VIEW_CHECKS)/$(1)_$(2)_$(3)_wrapper.v $(VIEW_CHECKS)/$(1)_$(2)_$(3)_ports.txt \
  $(BUILD)/$(1)/views/$(1)_$(2)_$(3).lib
	$$(call view_session,$(1),$(2),$(3),top_view,$$@,SDC_FILE=$(VIEW_SDC_$(1)) VIEW=$(BUILD)/$(1)/views/$(1)_$(2)_$(3).lib \
	  WRAPPER=$$< WRAPPER_TOP=$(1)_view_context PORT_RESULTS=$(VIEW_CHECKS)/$(1)_$(2)_$(3)_ports.txt)

.PHONY: view-context-$(1)-$(2)-$(3)
view-context-$(1)-$(2)-$(3): $(VIEW_CHECKS)/$(1)_$(2)_$(3)_alone.txt $(VIEW_CHECKS)/$(1)_$(2)_$(3)_ports.txt \
  $(VIEW_CHECKS)/$(1)_$(2)_slews.txt
	$(VIEW_TIMING) top-context --view $(BUILD)/$(1)/views/$(1)_$(2)_$(3).lib --level $(1) --sdc $(VIEW_SDC_$(1)) \
	  --slews $(VIEW_CHECKS)/$(1)_$(2)_slews.txt --routed $(VIEW_CHECKS)/$(1)_$(2)_$(3)_ports.txt --alone $$< \
	  --title "$(1) $(2) $(3): ports of the view in a wrapper against the routed layout" \
	  --report $(VIEW_CHECKS)/$(1)_$(2)_$(3)_context.rpt --key view-timing-$(1)-$(2)-$(3)-context --pending $(PENDING) \
	  --summary $(VIEW_CHECKS)/$(1)_$(2)_$(3)_context.json
endef

# the slice's ports in both tops at one corner and one end
define view_slice_context
.PHONY: view-context-wcb_slice-$(1)-$(2)
view-context-wcb_slice-$(1)-$(2): $(foreach top,$(VIEW_TOPS),$(VIEW_CHECKS)/$(top)_$(1)_$(2)_slice_context.txt \
  $(VIEW_CHECKS)/$(top)_$(1)_$(2)_flat.txt) $(BUILD)/wcb_slice/views/wcb_slice_$(1)_$(2).lib
	$(VIEW_TIMING) slice-context --view $(BUILD)/wcb_slice/views/wcb_slice_$(1)_$(2).lib --slice-sdc $(VIEW_ABSTRACT_SDC_wcb_slice) \
	  $(foreach top,$(VIEW_TOPS),--pair $(top) $(VIEW_CHECKS)/$(top)_$(1)_$(2)_slice_context.txt $(VIEW_CHECKS)/$(top)_$(1)_$(2)_flat.txt) \
	  --title "wcb_slice $(1) $(2): slice ports with the view inside each top against flat timing" \
	  --report $(VIEW_CHECKS)/wcb_slice_$(1)_$(2)_context.rpt --key view-timing-wcb_slice-$(1)-$(2)-context \
	  --pending $(PENDING) --summary $(VIEW_CHECKS)/wcb_slice_$(1)_$(2)_context.json
endef

$(foreach corner,$(VIEW_CORNERS),$(foreach end,$(VIEW_ENDS),\
  $(foreach level,$(VIEW_LEVELS),$(eval $(call view_arcs,$(level),$(corner),$(end))))\
  $(foreach top,$(VIEW_TOPS),$(eval $(call view_top,$(top),$(corner),$(end))))\
  $(eval $(call view_slice_context,$(corner),$(end)))))

VIEW_PARTS := $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(foreach end,$(VIEW_ENDS),\
  $(level)_$(corner)_$(end)_arcs $(level)_$(corner)_$(end)_context)))

# tables of the run of record for the integration notes, from the summaries that view-timing leaves, and the largest
# differences between the views of the two ends
.PHONY: view-tables view-ends
view-tables: view-ends
	$(VIEW_TIMING) tables --run $(RUN) --arcs $(foreach part,$(filter %_arcs,$(VIEW_PARTS)),$(VIEW_CHECKS)/$(part).txt) \
	  --summaries $(foreach part,$(VIEW_PARTS),$(VIEW_CHECKS)/$(part).json) \
	  --out-latency $(GENERATED)/view_latency.rst --out-checks $(GENERATED)/view_checks.rst

view-ends: $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/$(level)_$(corner)_slews.txt \
  $(foreach end,$(VIEW_ENDS),$(BUILD)/$(level)/views/$(level)_$(corner)_$(end).lib)))
	python3 scripts/view_ends.py --run $(RUN) --out $(GENERATED)/view_ends.rst \
	  $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),--view $(level) $(corner) \
	  $(BUILD)/$(level)/views/$(level)_$(corner)_unfilled.lib $(BUILD)/$(level)/views/$(level)_$(corner)_grounded.lib \
	  $(VIEW_CHECKS)/$(level)_$(corner)_slews.txt $(VIEW_ABSTRACT_SDC_$(level))))

view-timing: $(foreach corner,$(VIEW_CORNERS),$(foreach end,$(VIEW_ENDS),\
  $(foreach level,$(VIEW_LEVELS),view-arcs-$(level)-$(corner)-$(end)) \
  $(foreach level,wcb_slice $(VIEW_TOPS),view-context-$(level)-$(corner)-$(end))))

# bad inputs: the slice's slow view as a writer that counts the clock port's driving cell would write it, and the
# same view with one setup arc moved by 0.05 ns, both against the routed slice's arcs
# The router's own writer leaves driving cells out, so its view from the constraints with their driving cells is the
# released one. The first input therefore moves every arc of clk by the delay that the driving cell gives at clk.
VIEW_BAD := $(VIEW_CHECKS)/bad

$(VIEW_BAD)/wcb_slice_slow_written.lib: $(call view_inputs,wcb_slice,slow,unfilled) $(VIEW_SDC_wcb_slice)
	@mkdir -p $(VIEW_BAD)
	$(call view_session,wcb_slice,slow,unfilled,write_view,$(VIEW_BAD)/wcb_slice_slow_driver.txt,SDC_FILE=$(VIEW_SDC_wcb_slice) \
	  VIEW_OUT=$@)

$(VIEW_BAD)/wcb_slice_slow_driven.lib: $(VIEW_BAD)/wcb_slice_slow_written.lib $(VIEW_CASES)/edit_arc.py
	python3 $(VIEW_CASES)/edit_arc.py --view $< --clock clk \
	  --clock-delay $$(awk '$$1 == "clock_driver" && $$2 == "clk" { print $$3 }' $(VIEW_BAD)/wcb_slice_slow_driver.txt) --out $@

$(VIEW_BAD)/wcb_slice_slow_edited.lib: $(BUILD)/wcb_slice/views/wcb_slice_slow_unfilled.lib $(VIEW_CASES)/edit_arc.py
	@mkdir -p $(VIEW_BAD)
	python3 $(VIEW_CASES)/edit_arc.py --view $< --pin op_valid --type setup_rising --table rise_constraint --add 0.05 --out $@

view-timing-bad: $(VIEW_BAD)/wcb_slice_slow_driven.lib $(VIEW_BAD)/wcb_slice_slow_edited.lib \
  $(VIEW_CHECKS)/wcb_slice_slow_unfilled_arcs.txt
	$(VIEW_TIMING) arcs --view $(VIEW_BAD)/wcb_slice_slow_driven.lib --slews $(VIEW_CHECKS)/wcb_slice_slow_slews.txt \
	  --arcs $(VIEW_CHECKS)/wcb_slice_slow_unfilled_arcs.txt --sdc $(VIEW_ABSTRACT_SDC_wcb_slice) \
	  --title "bad: wcb_slice slow view with the driving cell of clk in every arc" --report $(VIEW_BAD)/driven.rpt \
	  --expect-failure "to clk: view"
	$(VIEW_TIMING) arcs --view $(VIEW_BAD)/wcb_slice_slow_edited.lib --slews $(VIEW_CHECKS)/wcb_slice_slow_slews.txt \
	  --arcs $(VIEW_CHECKS)/wcb_slice_slow_unfilled_arcs.txt --sdc $(VIEW_ABSTRACT_SDC_wcb_slice) \
	  --title "bad: wcb_slice slow view with one arc edited" --report $(VIEW_BAD)/edited.rpt \
	  --expect-failure "op_valid setup rise to clk"
