# power, drop and grid current at each corner: sign-off's own runs give the slow corner, and each level runs power
# and ir again at the typical and fast corners on a copy of its configuration, whose copy of the limits names that
# corner and nothing else. A top's copy counts each slice with the slice's run at the same corner. Sign-off counts
# a macro's report only from a whole run, so the copy also names that run's power in power.macro_mw.
POWER_CORNER_OUT ?= $(BUILD)/power_corners
POWER_CORNERS := typ fast
POWER_LEVELS := wcb_slice wcb_top wcb_top_eco1
POWER_CORNER_slow := slow_1p08V_125C
POWER_CORNER_typ := typ_1p20V_25C
POWER_CORNER_fast := fast_1p32V_m40C
POWER_LIMITS_wcb_slice := wcb_slice
POWER_LIMITS_wcb_top := wcb_top
POWER_LIMITS_wcb_top_eco1 := wcb_top
POWER_SIGNOFF_CORNER := slow

# each level's run of a corner, sign-off's own at its corner
power_report = $(if $(filter $(POWER_SIGNOFF_CORNER),$(1)),$(SIGNOFF_REPORTS)/$(2),$(POWER_CORNER_OUT)/$(1)/$(2))

.PHONY: power-corners $(foreach corner,slow $(POWER_CORNERS),grid-current-$(corner) \
  $(foreach level,$(POWER_LEVELS),power-$(corner)-$(level)))

power-corners: $(foreach corner,$(POWER_CORNERS),$(foreach level,$(POWER_LEVELS),power-$(corner)-$(level)))

define power_corner
$(POWER_CORNER_OUT)/$(1)/$(2).toml: signoff/$(2).toml signoff/$(POWER_LIMITS_$(2)).limits.toml \
  $(if $(filter wcb_slice,$(2)),,power-$(1)-wcb_slice)
	@mkdir -p $$(@D)
	sed 's/^corner = "$(POWER_CORNER_$(POWER_SIGNOFF_CORNER))"$$$$/corner = "$(POWER_CORNER_$(1))"/' \
	  signoff/$(POWER_LIMITS_$(2)).limits.toml > $(POWER_CORNER_OUT)/$(1)/$(2).limits.toml
	grep -q '^corner = "$(POWER_CORNER_$(1))"$$$$' $(POWER_CORNER_OUT)/$(1)/$(2).limits.toml
	sed -e 's|^include = "signoff/$(POWER_LIMITS_$(2)).limits.toml"$$$$|include = "$(POWER_CORNER_OUT)/$(1)/$(2).limits.toml"|' \
	  -e '/^name = "wcb_slice"$$$$/a report = "$(POWER_CORNER_OUT)/$(1)/wcb_slice/report.json"' $$< > $$@.part
	grep -q '^include = "$(POWER_CORNER_OUT)/$(1)/$(2).limits.toml"$$$$' $$@.part
	$(if $(filter wcb_slice,$(2)),,grep -q '^report = "$(POWER_CORNER_OUT)/$(1)/wcb_slice/report.json"$$$$' $$@.part)
	$(if $(filter wcb_slice,$(2)),,python3 scripts/power_macro.py $(POWER_CORNER_OUT)/$(1)/wcb_slice/report.json \
	  $(POWER_CORNER_$(1)) wcb_slice >> $$@.part)
	mv $$@.part $$@

power-$(1)-$(2): $(POWER_CORNER_OUT)/$(1)/$(2).toml
	$(SIGNOFF) run $$< --only power,ir --out $(POWER_CORNER_OUT)/$(1)/$(2)
endef
$(foreach corner,slow $(POWER_CORNERS),$(foreach level,$(POWER_LEVELS),$(eval $(call power_corner,$(corner),$(level)))))

# drop over both levels and the current of both grids at a corner, for each top
define grid_current_corner
grid-current-$(1):
	$(MAKE) --no-print-directory grid-current GRID_LABEL=$(1) GRID_REPORT_wcb_slice=$(call power_report,$(1),wcb_slice) \
	  GRID_REPORT_wcb_top=$(call power_report,$(1),wcb_top)
	$(MAKE) --no-print-directory grid-current GRID_LABEL=$(1)-eco1 GRID_REPORT_wcb_slice=$(call power_report,$(1),wcb_slice) \
	  GRID_REPORT_wcb_top=$(call power_report,$(1),wcb_top_eco1) GRID_DEF_wcb_top=$(BUILD)/wcb_top_eco1/final.def
endef
$(foreach corner,slow $(POWER_CORNERS),$(eval $(call grid_current_corner,$(corner))))

# the macro's power must come from a run at the same corner: a top's run at the typical corner, named as the slow
# corner's, must be refused
.PHONY: power-corners-bad
power-corners-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/power_macro.py $(PHYSICAL_CASES)/grid_corner_bad/wcb_top/report.json $(POWER_CORNER_slow) wcb_slice \
	  > $(BUILD)/power_macro_bad.log 2>&1; then \
	  echo "power_macro: a run at another corner was taken"; false; \
	elif grep -q "the power was not computed at $(POWER_CORNER_slow)" $(BUILD)/power_macro_bad.log; then \
	  echo "power_macro: the run at the typical corner was refused"; \
	else \
	  cat $(BUILD)/power_macro_bad.log; echo "power_macro: failed for another reason"; false; \
	fi
