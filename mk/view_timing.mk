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

# The views are written from the filled copies of make fill-timing, so the routed layout is timed with the same
# parasitics: the filled copy's, with the slice's hand-off view inside a top.
view_spef = $(FILL_TIMING)/$(1)/filled/$(2).spef
view_session = cd $(CURDIR) && LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) CORNER=$(2) VIEW_MODE=$(3) \
  RESULTS=$(4) ROUTED_SPEF=$(call view_spef,$(1),$(2)) BLOCK_LIB_DIR=views $(5) $(PNR_RUN) $(VIEW_SESSION) \
  > $(4:.txt=.log) 2>&1 || { tail -20 $(4:.txt=.log); exit 1; }

.PHONY: view-timing view-timing-bad

# one level at one corner: the driving cells' slews, then every arc as the view was written
define view_level_corner
$(VIEW_CHECKS)/$(1)_$(2)_slews.txt: $(BUILD)/$(1)/final.odb $(FILL_TIMING)/$(1)/filled/slow.spef $(VIEW_SDC_$(1)) $(VIEW_SESSION)
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),slews,$$@,SDC_FILE=$(VIEW_SDC_$(1)))

$(VIEW_CHECKS)/$(1)_$(2)_arcs.txt: $(VIEW_CHECKS)/$(1)_$(2)_slews.txt $(VIEW_ABSTRACT_SDC_$(1))
	$$(call view_session,$(1),$(2),arcs,$$@,SDC_FILE=$(VIEW_ABSTRACT_SDC_$(1)) SLEWS=$$<)

.PHONY: view-arcs-$(1)-$(2)
view-arcs-$(1)-$(2): $(VIEW_CHECKS)/$(1)_$(2)_arcs.txt $(BUILD)/$(1)/views/$(1)_$(2).lib
	$(VIEW_TIMING) arcs --view $(BUILD)/$(1)/views/$(1)_$(2).lib --slews $(VIEW_CHECKS)/$(1)_$(2)_slews.txt \
	  --arcs $$< --sdc $(VIEW_ABSTRACT_SDC_$(1)) --title "$(1) $(2): arcs of the view against the routed layout" \
	  --report $(VIEW_CHECKS)/$(1)_$(2)_arcs.rpt --key view-timing-$(1)-$(2)-arcs --pending $(PENDING) \
	  --summary $(VIEW_CHECKS)/$(1)_$(2)_arcs.json
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_level_corner,$(level),$(corner)))))

# a top at one corner: the slice's view inside the top against flat timing of both levels, and the top's view alone
# in a wrapper against the routed top
define view_top_corner
$(VIEW_CHECKS)/$(1)_$(2)_slice_context.txt: $(BUILD)/$(1)/final.odb $(FILL_TIMING)/$(1)/filled/slow.spef \
  $(BUILD)/wcb_slice/views/wcb_slice_$(2).lib $(VIEW_SDC_$(1)) $(VIEW_SESSION)
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),slice_context,$$@,SDC_FILE=$(VIEW_SDC_$(1)) SLICE_INSTANCES="$(SLICE_INSTANCES)")

$(VIEW_CHECKS)/$(1)_$(2)_flat.txt: $(BUILD)/$(1)/final.v $(FILL_TIMING)/$(1)/filled/slow.spef $(BUILD)/wcb_slice/final.v \
  $(FILL_TIMING)/wcb_slice/filled/slow.spef $(VIEW_SDC_$(1)) $(VIEW_SESSION)
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),flat,$$@,SDC_FILE=$(VIEW_SDC_$(1)) SLICE_INSTANCES="$(SLICE_INSTANCES)" \
	  TOP_NETLIST=$(BUILD)/$(1)/final.v TOP_SPEF=$(call view_spef,$(1),$(2)) \
	  SLICE_NETLIST=$(BUILD)/wcb_slice/final.v SLICE_SPEF=$(call view_spef,wcb_slice,$(2)))

$(VIEW_CHECKS)/$(1)_$(2)_ports.txt: $(BUILD)/$(1)/final.odb $(FILL_TIMING)/$(1)/filled/slow.spef $(VIEW_SDC_$(1)) $(VIEW_SESSION)
	@mkdir -p $(VIEW_CHECKS)
	$$(call view_session,$(1),$(2),top_ports,$$@,SDC_FILE=$(VIEW_SDC_$(1)))

$(VIEW_CHECKS)/$(1)_$(2)_wrapper.v: $(BUILD)/$(1)/views/$(1)_$(2).lib scripts/view_timing.py scripts/liberty_view.py
	@mkdir -p $(VIEW_CHECKS)
	$(VIEW_TIMING) wrapper --view $$< --top $(1)_view_context --out $$@

$(VIEW_CHECKS)/$(1)_$(2)_alone.txt: $(VIEW_CHECKS)/$(1)_$(2)_wrapper.v $(VIEW_CHECKS)/$(1)_$(2)_ports.txt \
  $(BUILD)/$(1)/views/$(1)_$(2).lib
	$$(call view_session,$(1),$(2),top_view,$$@,SDC_FILE=$(VIEW_SDC_$(1)) VIEW=$(BUILD)/$(1)/views/$(1)_$(2).lib \
	  WRAPPER=$$< WRAPPER_TOP=$(1)_view_context PORT_RESULTS=$(VIEW_CHECKS)/$(1)_$(2)_ports.txt)

.PHONY: view-context-$(1)-$(2)
view-context-$(1)-$(2): $(VIEW_CHECKS)/$(1)_$(2)_alone.txt $(VIEW_CHECKS)/$(1)_$(2)_ports.txt $(VIEW_CHECKS)/$(1)_$(2)_slews.txt
	$(VIEW_TIMING) top-context --view $(BUILD)/$(1)/views/$(1)_$(2).lib --level $(1) --sdc $(VIEW_SDC_$(1)) \
	  --slews $(VIEW_CHECKS)/$(1)_$(2)_slews.txt --routed $(VIEW_CHECKS)/$(1)_$(2)_ports.txt --alone $$< \
	  --title "$(1) $(2): ports of the view in a wrapper against the routed layout" \
	  --report $(VIEW_CHECKS)/$(1)_$(2)_context.rpt --key view-timing-$(1)-$(2)-context --pending $(PENDING) \
	  --summary $(VIEW_CHECKS)/$(1)_$(2)_context.json
endef
$(foreach top,$(VIEW_TOPS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_top_corner,$(top),$(corner)))))

# the slice's ports in both tops at one corner
define view_slice_corner
.PHONY: view-context-wcb_slice-$(1)
view-context-wcb_slice-$(1): $(foreach top,$(VIEW_TOPS),$(VIEW_CHECKS)/$(top)_$(1)_slice_context.txt $(VIEW_CHECKS)/$(top)_$(1)_flat.txt) \
  $(BUILD)/wcb_slice/views/wcb_slice_$(1).lib
	$(VIEW_TIMING) slice-context --view $(BUILD)/wcb_slice/views/wcb_slice_$(1).lib --slice-sdc $(VIEW_ABSTRACT_SDC_wcb_slice) \
	  $(foreach top,$(VIEW_TOPS),--pair $(top) $(VIEW_CHECKS)/$(top)_$(1)_slice_context.txt $(VIEW_CHECKS)/$(top)_$(1)_flat.txt) \
	  --title "wcb_slice $(1): slice ports with the view inside each top against flat timing" \
	  --report $(VIEW_CHECKS)/wcb_slice_$(1)_context.rpt --key view-timing-wcb_slice-$(1)-context --pending $(PENDING) \
	  --summary $(VIEW_CHECKS)/wcb_slice_$(1)_context.json
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_slice_corner,$(corner))))

# tables of the run of record for the integration notes, from the summaries that view-timing leaves
.PHONY: view-tables
view-tables:
	$(VIEW_TIMING) tables --run $(RUN) \
	  --arcs $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/$(level)_$(corner)_arcs.txt)) \
	  --summaries $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/$(level)_$(corner)_arcs.json \
	    $(VIEW_CHECKS)/$(level)_$(corner)_context.json)) \
	  --out-latency $(GENERATED)/view_latency.rst --out-checks $(GENERATED)/view_checks.rst

view-timing: $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),view-arcs-$(level)-$(corner))) \
  $(foreach level,wcb_slice $(VIEW_TOPS),$(foreach corner,$(VIEW_CORNERS),view-context-$(level)-$(corner)))

# bad inputs: the slice's slow view as a writer that counts the clock port's driving cell would write it, and the
# same view with one setup arc moved by 0.05 ns, both against the routed slice's arcs
# The router's own writer leaves driving cells out, so its view from the constraints with their driving cells is the
# released one. The first input therefore moves every arc of clk by the delay that the driving cell gives at clk.
VIEW_BAD := $(VIEW_CHECKS)/bad

$(VIEW_BAD)/wcb_slice_slow_written.lib: $(BUILD)/wcb_slice/final.odb $(FILL_TIMING)/wcb_slice/filled/slow.spef $(VIEW_SDC_wcb_slice) \
  $(VIEW_SESSION)
	@mkdir -p $(VIEW_BAD)
	$(call view_session,wcb_slice,slow,write_view,$(VIEW_BAD)/wcb_slice_slow_driver.txt,SDC_FILE=$(VIEW_SDC_wcb_slice) \
	  VIEW_OUT=$@)

$(VIEW_BAD)/wcb_slice_slow_driven.lib: $(VIEW_BAD)/wcb_slice_slow_written.lib $(VIEW_CASES)/edit_arc.py
	python3 $(VIEW_CASES)/edit_arc.py --view $< --clock clk \
	  --clock-delay $$(awk '$$1 == "clock_driver" && $$2 == "clk" { print $$3 }' $(VIEW_BAD)/wcb_slice_slow_driver.txt) --out $@

$(VIEW_BAD)/wcb_slice_slow_edited.lib: $(BUILD)/wcb_slice/views/wcb_slice_slow.lib $(VIEW_CASES)/edit_arc.py
	@mkdir -p $(VIEW_BAD)
	python3 $(VIEW_CASES)/edit_arc.py --view $< --pin op_valid --type setup_rising --table rise_constraint --add 0.05 --out $@

view-timing-bad: $(VIEW_BAD)/wcb_slice_slow_driven.lib $(VIEW_BAD)/wcb_slice_slow_edited.lib \
  $(VIEW_CHECKS)/wcb_slice_slow_arcs.txt
	$(VIEW_TIMING) arcs --view $(VIEW_BAD)/wcb_slice_slow_driven.lib --slews $(VIEW_CHECKS)/wcb_slice_slow_slews.txt \
	  --arcs $(VIEW_CHECKS)/wcb_slice_slow_arcs.txt --sdc $(VIEW_ABSTRACT_SDC_wcb_slice) \
	  --title "bad: wcb_slice slow view with the driving cell of clk in every arc" --report $(VIEW_BAD)/driven.rpt \
	  --expect-failure "to clk: view"
	$(VIEW_TIMING) arcs --view $(VIEW_BAD)/wcb_slice_slow_edited.lib --slews $(VIEW_CHECKS)/wcb_slice_slow_slews.txt \
	  --arcs $(VIEW_CHECKS)/wcb_slice_slow_arcs.txt --sdc $(VIEW_ABSTRACT_SDC_wcb_slice) \
	  --title "bad: wcb_slice slow view with one arc edited" --report $(VIEW_BAD)/edited.rpt \
	  --expect-failure "op_valid setup rise to clk"
