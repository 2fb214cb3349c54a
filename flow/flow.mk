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
SLICE_ABSTRACT := $(BUILD)/wcb_slice/wcb_slice.lef $(foreach corner,slow typ fast,$(BUILD)/wcb_slice/wcb_slice_$(corner).lib)

# one layout session: level, stage script
layout_run = cd $(CURDIR) && LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(3) \
  $(PNR_RUN) flow/lib/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

# stages of one level: level, extra floorplan inputs, block LEFs for the check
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

$(BUILD)/$(1)/global_place.stamp: $(BUILD)/$(1)/3_grid.odb $(SDC_DIR)/$(1)/func.sdc FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/global_place.tcl
$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/global_place.stamp
	$$(call layout_run,$(1),global_place,$(SDC_DIR)/$(1)/func.sdc)

$(BUILD)/$(1)/scan_stitch.stamp: $(BUILD)/$(1)/4_1_global.odb FORCE
	@python3 scripts/content_stamp.py $$@ $$< $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/scan_stitch.tcl
$(BUILD)/$(1)/4_2_stitch.odb: $(BUILD)/$(1)/scan_stitch.stamp
	$$(call layout_run,$(1),scan_stitch)

$(BUILD)/$(1)/repair_design.stamp: $(BUILD)/$(1)/4_2_stitch.odb $(SDC_DIR)/$(1)/func.sdc FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/repair_design.tcl
$(BUILD)/$(1)/4_3_resize.odb: $(BUILD)/$(1)/repair_design.stamp
	$$(call layout_run,$(1),repair_design,$(SDC_DIR)/$(1)/func.sdc)

$(BUILD)/$(1)/repair_timing.stamp: $(BUILD)/$(1)/4_3_resize.odb $(SDC_DIR)/$(1)/func.sdc FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/repair_timing.tcl
$(BUILD)/$(1)/4_4_repair.odb: $(BUILD)/$(1)/repair_timing.stamp
	$$(call layout_run,$(1),repair_timing,$(SDC_DIR)/$(1)/func.sdc)

$(BUILD)/$(1)/detail_place.stamp: $(BUILD)/$(1)/4_4_repair.odb $(SDC_DIR)/$(1)/func.sdc FORCE
	@python3 scripts/content_stamp.py $$@ $$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/lib/detail_place.tcl
$(BUILD)/$(1)/5_place.odb $(BUILD)/$(1)/5_place.def &: $(BUILD)/$(1)/detail_place.stamp
	$$(call layout_run,$(1),detail_place,$(SDC_DIR)/$(1)/func.sdc)

$(IMAGES)/$(1)_place.png: $(BUILD)/$(1)/5_place.def scripts/layout_picture.py $(3)
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$$< -rd "lefs=$(KIT_LEFS) $(3)" -rd image_file=$$@ \
	  -rd image_width=$(IMAGE_WIDTH_$(1)) > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

# trial global route of the placed layout, for congestion
$(BUILD)/$(1)/trial_route.log: $(BUILD)/$(1)/5_place.odb flow/lib/trial_route.tcl
	$$(call layout_run,$(1),trial_route)
	@grep -E 'GRT-9011|^Total' $$@

check-floorplan-$(1): $(BUILD)/$(1)/5_place.def $(BUILD)/$(1)/3_grid.odb $(3)
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/5_place.def \
	  --start-def $(BUILD)/$(1)/3_grid.def --setup flow/$(1)/setup.tcl --pending signoff/pending $(addprefix --lef ,$(3))
endef

$(eval $(call layout_level,wcb_slice,))
$(eval $(call layout_level,wcb_top,$(SLICE_ABSTRACT),$(BUILD)/wcb_slice/wcb_slice.lef))

# slice abstract for the top
# Each corner is written in a session of its own, from constraints without driving cells, because a view
# written with several corners loaded takes the slow clock-to-output and a driving cell adds its delay to every arc.
$(BUILD)/wcb_slice/abstract.sdc: $(SDC_DIR)/wcb_slice/func.sdc
	grep -v set_driving_cell $< > $@

$(BUILD)/wcb_slice/wcb_slice.lef: $(BUILD)/wcb_slice/5_place.odb flow/lib/abstract.tcl
	$(call layout_run,wcb_slice,abstract,$(BUILD)/wcb_slice/abstract.sdc)

$(BUILD)/wcb_slice/wcb_slice_%.lib: $(BUILD)/wcb_slice/5_place.odb $(BUILD)/wcb_slice/abstract.sdc flow/lib/timing_view.tcl
	cd $(CURDIR) && LEVEL=wcb_slice BUILD_ROOT=$(BUILD) THREADS=$(THREADS) CORNER=$* \
	  SDC_FILE=$(BUILD)/wcb_slice/abstract.sdc $(PNR_RUN) flow/lib/timing_view.tcl \
	  > $(BUILD)/wcb_slice/timing_view_$*.log 2>&1 || { tail -20 $(BUILD)/wcb_slice/timing_view_$*.log; exit 1; }

.PHONY: floorplan place picture trial-route check-floorplan check-floorplan-wcb_slice check-floorplan-wcb_top FORCE
floorplan: $(BUILD)/wcb_slice/1_floorplan.odb $(BUILD)/wcb_top/1_floorplan.odb
place: $(BUILD)/wcb_slice/5_place.odb $(BUILD)/wcb_top/5_place.odb
picture: $(IMAGES)/wcb_slice_place.png $(IMAGES)/wcb_top_place.png
trial-route: $(BUILD)/wcb_slice/trial_route.log $(BUILD)/wcb_top/trial_route.log
check-floorplan: check-floorplan-wcb_slice check-floorplan-wcb_top
	python3 scripts/check_floorplan.py --level wcb_slice --def tests/cases/floorplan_bad.def \
	  --setup flow/wcb_slice/setup.tcl --expect-failure
FORCE:
