BUILD ?= build
THREADS ?= 4
KLAYOUT ?= klayout
KIT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach memory,256x32 512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_$(memory)_c2_bm_bist.lef)
SDC_DIR ?= constraints
IMAGES ?= runs/img
IMAGE_WIDTH_wcb_slice := 300
IMAGE_WIDTH_wcb_top := 640

LAYOUT_COMMON := flow/lib/kit.tcl flow/lib/geometry.tcl
REPAIR_CORNERS := CORNERS="slow fast"
VIEW_CORNERS := slow typ fast
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach memory,256x32 512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_$(memory)_c2_bm_bist.gds)

# Metal fill of every level's GDS. The memories and the slices keep their own layers, and TopMetal2, which holds the
# top's straps and the texture wires, is left unfilled.
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_TIMING ?= $(BUILD)/fill_timing
FILL_BLOCKS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist wcb_slice
# The guard file of the routed level (mk/fill_timing.mk) names the wires that the fill keeps further from. The tops'
# Metal3 fill also keeps off the Metal4 clock wires above it, which the slice's Metal3 density can't afford.
FILL_CLOCK_ABOVE_wcb_top := Metal3
FILL_CLOCK_ABOVE_wcb_top_eco1 := Metal3
metal_fill = $(KLAYOUT) -zz -r scripts/metal_fill.py -rd in_file=$(1) -rd out_file=$(2) -rd "layers=$(FILL_LAYERS)" \
  -rd "block_cells=$(FILL_BLOCKS)" -rd guard_file=$(4) -rd clock_above_from=$(FILL_CLOCK_ABOVE_$(5)) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

SLICE_ABSTRACT := $(BUILD)/wcb_slice/wcb_slice.lef $(foreach corner,slow typ fast,$(BUILD)/wcb_slice/wcb_slice_$(corner).lib)

# one layout session: level, stage script
layout_run = cd $(CURDIR) && LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(3) $(4) \
  $(PNR_RUN) flow/lib/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

# hand-off timing views at both ends of the fill, a session for each corner: the unfilled copy of make fill-timing,
# as sign-off extracts the layout, and the filled copy, whose fill is grounded metal; typ is each copy's nominal
# extraction
VIEW_ENDS := unfilled grounded
VIEW_LOGS ?= $(BUILD)
view_copy = $(if $(filter grounded,$(1)),filled,unfilled)
handoff_timing_files = $(foreach corner,$(VIEW_CORNERS),$(foreach end,$(VIEW_ENDS),\
  $(1)_$(corner)_$(end).lib $(1)_$(corner)_$(end).spef))

# one level at one end: level, end, constraints without driving cells; a top reads the slice's view of the same end
define handoff_views
$(BUILD)/$(1)/views/$(1)_%_$(2).lib: $(BUILD)/$(1)/final.odb $(FILL_TIMING)/$(1)/$(call view_copy,$(2))/slow.spef $(3) \
  $(if $(filter wcb_slice,$(1)),,$(BUILD)/wcb_slice/views/wcb_slice_%_$(2).lib) flow/lib/views.tcl flow/lib/abstract_lef.tcl
	@mkdir -p $$(@D) $(VIEW_LOGS)/$(1)
	cd $(CURDIR) && LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) CORNER=$$* SDC_FILE=$(3) VIEW_END=$(2) \
	  VIEW_SPEF=$(FILL_TIMING)/$(1)/$(call view_copy,$(2))/$$*.spef \
	  $(if $(filter wcb_slice,$(1)),,SLICE_VIEW=$(BUILD)/wcb_slice/views/wcb_slice_$$*_$(2).lib) $(PNR_RUN) \
	  flow/lib/views.tcl > $(VIEW_LOGS)/$(1)/views_$$*_$(2).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(1)/views_$$*_$(2).log; exit 1; }

$(BUILD)/$(1)/views/$(1)_%_$(2).spef: $(FILL_TIMING)/$(1)/$(call view_copy,$(2))/slow.spef
	@mkdir -p $$(@D)
	cp $(FILL_TIMING)/$(1)/$(call view_copy,$(2))/$$*.spef $$@
endef

# stages of one level: level, block views that the stages read, block LEFs, block GDS
define layout_level
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/tracks.tcl \
	  flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call layout_run,$(1),floorplan)

$(BUILD)/$(1)/scan_swap.stamp: $(BUILD)/$(1)/1_floorplan.odb FORCE
	@python3 scripts/content_stamp.py $$@ $$< $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/scan_swap.tcl
$(BUILD)/$(1)/2_scan_swap.odb: $(BUILD)/$(1)/scan_swap.stamp
	$$(call layout_run,$(1),scan_swap)

$(BUILD)/$(1)/grid.stamp: $(BUILD)/$(1)/2_scan_swap.odb FORCE
	@python3 scripts/content_stamp.py $$@ $$< $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/grid.tcl flow/$(1)/grid.tcl
$(BUILD)/$(1)/3_grid.odb: $(BUILD)/$(1)/grid.stamp
	$$(call layout_run,$(1),grid)

$(BUILD)/$(1)/global_place.stamp: $(BUILD)/$(1)/3_grid.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/global_place.tcl
$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/global_place.stamp
	$$(call layout_run,$(1),global_place,$(SDC_DIR)/$(1)/func.sdc)

$(BUILD)/$(1)/scan_stitch.stamp: $(BUILD)/$(1)/4_1_global.odb FORCE
	@python3 scripts/content_stamp.py $$@ $$< $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/scan_stitch.tcl
$(BUILD)/$(1)/4_2_stitch.odb: $(BUILD)/$(1)/scan_stitch.stamp
	$$(call layout_run,$(1),scan_stitch)

$(BUILD)/$(1)/repair_design.stamp: $(BUILD)/$(1)/4_2_stitch.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/repair_design.tcl
$(BUILD)/$(1)/4_3_resize.odb: $(BUILD)/$(1)/repair_design.stamp
	$$(call layout_run,$(1),repair_design,$(SDC_DIR)/$(1)/func.sdc)

$(BUILD)/$(1)/repair_timing.stamp: $(BUILD)/$(1)/4_3_resize.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/repair_timing.tcl
$(BUILD)/$(1)/4_4_repair.odb: $(BUILD)/$(1)/repair_timing.stamp
	$$(call layout_run,$(1),repair_timing,$(SDC_DIR)/$(1)/func.sdc)

$(BUILD)/$(1)/detail_place.stamp: $(BUILD)/$(1)/4_4_repair.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/detail_place.tcl
$(BUILD)/$(1)/5_place.odb $(BUILD)/$(1)/5_place.def &: $(BUILD)/$(1)/detail_place.stamp
	$$(call layout_run,$(1),detail_place,$(SDC_DIR)/$(1)/func.sdc)

$(BUILD)/$(1)/clock_tree.stamp: $(BUILD)/$(1)/5_place.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
	  flow/lib/clock_tree.tcl
$(BUILD)/$(1)/6_cts.odb $(BUILD)/$(1)/6_cts.def &: $(BUILD)/$(1)/clock_tree.stamp
	$$(call layout_run,$(1),clock_tree,$(SDC_DIR)/$(1)/func.sdc,$(REPAIR_CORNERS))

$(BUILD)/$(1)/global_route.stamp: $(BUILD)/$(1)/6_cts.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/$(1)/pre_route.tcl \
	  $(wildcard flow/$(1)/route_guides.tcl) flow/lib/global_route.tcl
$(BUILD)/$(1)/7_groute.odb $(BUILD)/$(1)/7_groute.def &: $(BUILD)/$(1)/global_route.stamp
	$$(call layout_run,$(1),global_route,$(SDC_DIR)/$(1)/func.sdc,$(REPAIR_CORNERS))

$(BUILD)/$(1)/detail_route.stamp: $(BUILD)/$(1)/7_groute.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/detail_route.tcl
$(BUILD)/$(1)/8_route.odb $(BUILD)/$(1)/8_route.def &: $(BUILD)/$(1)/detail_route.stamp
	$$(call layout_run,$(1),detail_route,$(SDC_DIR)/$(1)/func.sdc,$(REPAIR_CORNERS))

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/8_route.odb $(SDC_DIR)/$(1)/func.sdc $(SDC_DIR)/$(1)/shift.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
	  flow/lib/eco.tcl $(ROUTED_REPAIR_HOOK)
$(BUILD)/$(1)/9_eco.odb $(BUILD)/$(1)/9_eco.def &: $(BUILD)/$(1)/eco.stamp
	$$(call layout_run,$(1),eco,$(SDC_DIR)/$(1)/func.sdc,$(REPAIR_CORNERS) SHIFT_SDC_FILE=$(SDC_DIR)/$(1)/shift.sdc)

$(BUILD)/$(1)/finish.stamp: $(BUILD)/$(1)/9_eco.odb $(SDC_DIR)/$(1)/func.sdc $(2) FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/finish.tcl
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/final_$(corner).spef) &: $(BUILD)/$(1)/finish.stamp
	$$(call layout_run,$(1),finish,$(SDC_DIR)/$(1)/func.sdc,$(REPAIR_CORNERS))

# GDS of the routed layout with every cell's own layout, then metal fill
$(BUILD)/$(1)/merged.gds: $(BUILD)/$(1)/final.def scripts/merge_gds.py $(3) $(4)
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$$< -rd "lefs=$(TECH_LEF) $(KIT_LEFS) $(3)" \
	  -rd "gds_files=$(4) $(KIT_GDS)" -rd layer_map=$(LAYER_MAP) -rd out_file=$$@ \
	  > $(BUILD)/$(1)/final_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/final_gds.log; exit 1; }

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/merged.gds $(BUILD)/$(1)/fill_guard.txt scripts/metal_fill.py
	$$(call metal_fill,$$<,$$@,$(BUILD)/$(1)/fill.log,$(BUILD)/$(1)/fill_guard.txt,$(1))

# hand-off views, a session for each corner
$(BUILD)/$(1)/abstract.sdc: $(SDC_DIR)/$(1)/func.sdc
	grep -v set_driving_cell $$< > $$@

# The layout views, from the routed layout's own parasitics, are those that the top's layout was built against.
$(BUILD)/$(1)/layout_views/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_%.spef $(BUILD)/$(1)/abstract.sdc \
  flow/lib/views.tcl flow/lib/abstract_lef.tcl
	@mkdir -p $$(@D)
	cd $(CURDIR) && LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) CORNER=$$* SDC_FILE=$(BUILD)/$(1)/abstract.sdc \
	  VIEW_DIR=layout_views $(PNR_RUN) flow/lib/views.tcl > $(BUILD)/$(1)/layout_views_$$*.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/layout_views_$$*.log; exit 1; }

$(call handoff_views,$(1),unfilled,$(BUILD)/$(1)/abstract.sdc)
$(call handoff_views,$(1),grounded,$(BUILD)/$(1)/abstract.sdc)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow_unfilled.lib

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/views/$(1).sdc: $(BUILD)/$(1)/final.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

views-$(1): $(foreach view,$(1).gds $(1).lef $(1).v $(1).sdc $(call handoff_timing_files,$(1)),$(BUILD)/$(1)/views/$(view))

# router violations and final slack against the open items
route-check-$(1): $(BUILD)/$(1)/final.def
	python3 scripts/route_gate.py --level $(1) --violations $(BUILD)/$(1)/9_eco_drc.rpt \
	  --timing $(BUILD)/$(1)/timing/final.rpt --pending signoff/pending

$(IMAGES)/$(1)_place.png: $(BUILD)/$(1)/5_place.def scripts/layout_picture.py $(3)
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$$< -rd "lefs=$(KIT_LEFS) $(3)" -rd image_file=$$@ \
	  -rd image_width=$(IMAGE_WIDTH_$(1)) > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

# the routed layout with the global route's overfull gcells over it
$(IMAGES)/$(1)_route.png: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/7_groute.odb scripts/layout_picture.py $(3)
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$$< -rd "lefs=$(KIT_LEFS) $(3)" -rd image_file=$$@ \
	  -rd congestion_file=$(BUILD)/$(1)/7_groute_congestion.rpt -rd image_width=$(IMAGE_WIDTH_$(1)) \
	  > $(BUILD)/$(1)/route_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/route_picture.log; exit 1; }

# trial global route of the placed layout, for congestion
$(BUILD)/$(1)/trial_route.log: $(BUILD)/$(1)/5_place.odb flow/lib/trial_route.tcl
	$$(call layout_run,$(1),trial_route)
	@grep -E 'GRT-9011|^Total' $$@

check-floorplan-$(1): $(BUILD)/$(1)/5_place.def $(BUILD)/$(1)/3_grid.odb $(3)
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/5_place.def \
	  --start-def $(BUILD)/$(1)/3_grid.def --setup flow/$(1)/setup.tcl --pending signoff/pending $(addprefix --lef ,$(3))
endef

$(eval $(call layout_level,wcb_slice,,,))
$(eval $(call layout_level,wcb_top,$(SLICE_ABSTRACT),$(BUILD)/wcb_slice/wcb_slice.lef,$(BUILD)/wcb_slice/final.gds))

# slice abstract for the top
# Sign-off takes it from the routed slice. ABSTRACT_STAGE=6_cts takes it from the placed slice with its clock
# tree, which has the same outline, pins and obstructions, so that both levels can be routed side by side.
# Each corner is written in a session of its own, from constraints without driving cells, because a view
# written with several corners loaded takes the slow clock-to-output and a driving cell adds its delay to every arc.
ABSTRACT_STAGE ?= final
ifeq ($(ABSTRACT_STAGE),final)
# The slow corner's session writes the abstract too, so the copy follows that view. The top's layout reads the slice's
# layout views.
$(BUILD)/wcb_slice/wcb_slice.lef: $(BUILD)/wcb_slice/layout_views/wcb_slice_slow.lib
	cp $(BUILD)/wcb_slice/layout_views/wcb_slice.lef $@

$(BUILD)/wcb_slice/wcb_slice_%.lib: $(BUILD)/wcb_slice/layout_views/wcb_slice_%.lib
	cp $< $@
else
$(BUILD)/wcb_slice/wcb_slice.lef: $(BUILD)/wcb_slice/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl flow/lib/abstract_lef.tcl
	$(call layout_run,wcb_slice,abstract,$(BUILD)/wcb_slice/abstract.sdc,ABSTRACT_STAGE=$(ABSTRACT_STAGE))

$(BUILD)/wcb_slice/wcb_slice_%.lib: $(BUILD)/wcb_slice/$(ABSTRACT_STAGE).odb $(BUILD)/wcb_slice/abstract.sdc flow/lib/timing_view.tcl
	cd $(CURDIR) && LEVEL=wcb_slice BUILD_ROOT=$(BUILD) THREADS=$(THREADS) CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  SDC_FILE=$(BUILD)/wcb_slice/abstract.sdc $(PNR_RUN) flow/lib/timing_view.tcl \
	  > $(BUILD)/wcb_slice/timing_view_$*.log 2>&1 || { tail -20 $(BUILD)/wcb_slice/timing_view_$*.log; exit 1; }
endif

.PHONY: floorplan place picture route-picture trial-route cut-wires cut-wires-wcb_slice cut-wires-wcb_top check-floorplan check-floorplan-wcb_slice check-floorplan-wcb_top FORCE \
  cts route eco final gds views views-wcb_slice views-wcb_top route-check route-check-wcb_slice route-check-wcb_top
floorplan: $(BUILD)/wcb_slice/1_floorplan.odb $(BUILD)/wcb_top/1_floorplan.odb
place: $(BUILD)/wcb_slice/5_place.odb $(BUILD)/wcb_top/5_place.odb
cts: $(BUILD)/wcb_slice/6_cts.odb $(BUILD)/wcb_top/6_cts.odb
route: $(BUILD)/wcb_slice/8_route.odb $(BUILD)/wcb_top/8_route.odb
eco: $(BUILD)/wcb_slice/9_eco.odb $(BUILD)/wcb_top/9_eco.odb
final: $(BUILD)/wcb_slice/final.odb $(BUILD)/wcb_top/final.odb
gds: $(BUILD)/wcb_slice/final.gds $(BUILD)/wcb_top/final.gds
views: views-wcb_slice views-wcb_top
route-check: route-check-wcb_slice route-check-wcb_top
	python3 scripts/route_gate.py --level wcb_slice --violations tests/cases/route_gate_bad.drc.rpt \
	  --timing tests/cases/route_gate_bad.timing.rpt --pending signoff/pending --expect-failure
picture: $(IMAGES)/wcb_slice_place.png $(IMAGES)/wcb_top_place.png
route-picture: $(IMAGES)/wcb_slice_route.png $(IMAGES)/wcb_top_route.png
trial-route: $(BUILD)/wcb_slice/trial_route.log $(BUILD)/wcb_top/trial_route.log

# nets across the cuts of each level against the tracks there, on the placed layouts
# TOP_CUT_DB can name the placed top of another build, which is then read as it is.
cut-wires: cut-wires-wcb_slice cut-wires-wcb_top

cut-wires-wcb_slice: $(BUILD)/wcb_slice/5_place.odb scripts/cut_wires.tcl
	cd $(CURDIR) && LAYOUT_DB=$< $(PNR_RUN) scripts/cut_wires.tcl > $(BUILD)/wcb_slice/cut_wires.log 2>&1 \
	  || { tail -20 $(BUILD)/wcb_slice/cut_wires.log; exit 1; }
	@grep '^cut' $(BUILD)/wcb_slice/cut_wires.log

TOP_CUT_DB ?= $(BUILD)/wcb_top/5_place.odb
cut-wires-wcb_top: $(TOP_CUT_DB) scripts/top_cut_wires.tcl flow/lib/kit.tcl flow/wcb_top/setup.tcl
	@mkdir -p $(BUILD)/wcb_top
	cd $(CURDIR) && LAYOUT_DB=$< $(PNR_RUN) scripts/top_cut_wires.tcl > $(BUILD)/wcb_top/cut_wires.log 2>&1 \
	  || { tail -20 $(BUILD)/wcb_top/cut_wires.log; exit 1; }
	@grep '^total' $(BUILD)/wcb_top/cut_wires.log
check-floorplan: check-floorplan-wcb_slice check-floorplan-wcb_top
	python3 scripts/check_floorplan.py --level wcb_slice --def tests/cases/floorplan_bad.def \
	  --setup flow/wcb_slice/setup.tcl --expect-failure
FORCE:

# the layout views are kept, since the top's copies of the slice's views follow them
.SECONDARY: $(foreach level,wcb_slice wcb_top,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/layout_views/$(level)_$(corner).lib))
