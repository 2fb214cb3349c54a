# shift-mode constraints beside the functional ones, and the run and commit in every hand-off view
VIEW_COMMIT := $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)

define view_extras
$(BUILD)/$(1)/views/$(1)_shift.sdc: $(BUILD)/$(1)/final.odb $(SDC_DIR)/$(1)/shift.sdc scripts/mode_sdc.tcl
	@mkdir -p $$(@D)
	cd $(CURDIR) && LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(SDC_DIR)/$(1)/shift.sdc SDC_OUT=$$@ \
	  $(PNR_RUN) scripts/mode_sdc.tcl > $(BUILD)/$(1)/views_shift.log 2>&1 || { tail -20 $(BUILD)/$(1)/views_shift.log; exit 1; }

views-$(1): $(BUILD)/$(1)/views/$(1)_shift.sdc
	python3 scripts/stamp_views.py --run $(RUN) --commit $(VIEW_COMMIT) $$^
endef
$(foreach level,wcb_slice wcb_top,$(eval $(call view_extras,$(level))))
