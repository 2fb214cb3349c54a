# each level's LEF abstract against its own routed DEF and GDS
# The views are read where make signoff left them and are no prerequisites, so that a missing view fails the check
# instead of starting a layout run.
BUILD ?= build
PYTHON_EXE ?= python3
VIEW_CHECKS ?= $(BUILD)/view_checks
ABSTRACT_LEVELS := wcb_slice wcb_top wcb_top_eco1
ABSTRACT_TOP_LAYER_wcb_slice := TopMetal1
ABSTRACT_TOP_LAYER_wcb_top := TopMetal2
ABSTRACT_TOP_LAYER_wcb_top_eco1 := TopMetal2
ABSTRACT_CHECK = $(PYTHON_EXE) scripts/view_abstract.py --tech-lef $(TECH_LEF) --map $(LAYER_MAP)
abstract_check_level = $(ABSTRACT_CHECK) --level $(1) --lef $(BUILD)/$(1)/views/$(1).lef --def $(BUILD)/$(1)/final.def \
  --gds $(BUILD)/$(1)/views/$(1).gds --top-layer $(ABSTRACT_TOP_LAYER_$(1)) --report $(VIEW_CHECKS)/$(1)_abstract.txt

.PHONY: view-abstract view-abstract-bad $(addprefix view-abstract-,$(ABSTRACT_LEVELS))

# every level is checked before the target fails
view-abstract:
	status=0; \
	$(foreach level,$(ABSTRACT_LEVELS),$(call abstract_check_level,$(level)) || status=1; ) \
	exit $$status

$(addprefix view-abstract-,$(ABSTRACT_LEVELS)): view-abstract-%:
	$(call abstract_check_level,$*)

# a LEF with one pin moved by a track and one with an obstruction cut short must each fail for that reason
# The small block of the case generator must pass first. ABSTRACT_BAD_BASE=wcb_slice takes the slice's views of
# BUILD instead, whose LEF fails other items as well.
ABSTRACT_BAD := $(VIEW_CHECKS)/abstract_bad
ABSTRACT_BAD_BASE ?= synthetic
ifeq ($(ABSTRACT_BAD_BASE),synthetic)
ABSTRACT_BAD_INPUTS = --def $(ABSTRACT_BAD)/view_case.def --gds $(ABSTRACT_BAD)/view_case.gds --top-layer TopMetal1
ABSTRACT_BAD_LEF = $(ABSTRACT_BAD)/view_case.lef
ABSTRACT_BAD_PIN := op_valid
ABSTRACT_BAD_CUT := 5
else
ABSTRACT_BAD_INPUTS = --def $(BUILD)/$(ABSTRACT_BAD_BASE)/final.def --gds $(BUILD)/$(ABSTRACT_BAD_BASE)/views/$(ABSTRACT_BAD_BASE).gds \
  --top-layer $(ABSTRACT_TOP_LAYER_$(ABSTRACT_BAD_BASE))
ABSTRACT_BAD_LEF = $(BUILD)/$(ABSTRACT_BAD_BASE)/views/$(ABSTRACT_BAD_BASE).lef
ABSTRACT_BAD_PIN := clk
ABSTRACT_BAD_CUT := 10
endif

view-abstract-bad:
	rm -rf $(ABSTRACT_BAD)
	mkdir -p $(ABSTRACT_BAD)
ifeq ($(ABSTRACT_BAD_BASE),synthetic)
	$(PYTHON_EXE) tests/cases/views/abstract_cases.py synthetic --out $(ABSTRACT_BAD)
	$(ABSTRACT_CHECK) --level view_case --lef $(ABSTRACT_BAD_LEF) $(ABSTRACT_BAD_INPUTS) --report $(ABSTRACT_BAD)/good.txt
endif
	$(PYTHON_EXE) tests/cases/views/abstract_cases.py mutate --lef $(ABSTRACT_BAD_LEF) --tech-lef $(TECH_LEF) \
	  --pin $(ABSTRACT_BAD_PIN) --moved $(ABSTRACT_BAD)/pin_moved.lef --obs-layer Metal3 --cut $(ABSTRACT_BAD_CUT) --short $(ABSTRACT_BAD)/obs_short.lef
	@if $(ABSTRACT_CHECK) --level pin_moved --lef $(ABSTRACT_BAD)/pin_moved.lef $(ABSTRACT_BAD_INPUTS) \
	  --report $(ABSTRACT_BAD)/pin_moved.txt > $(ABSTRACT_BAD)/pin_moved.log 2>&1; then \
	  echo "pin_moved: the check passed a moved pin"; false; \
	elif grep "^MISS pins: $(ABSTRACT_BAD_PIN): shape Metal4" $(ABSTRACT_BAD)/pin_moved.log; then \
	  echo "pin_moved: failed as expected"; \
	else \
	  tail -20 $(ABSTRACT_BAD)/pin_moved.log; echo "pin_moved: the check failed for another reason"; false; \
	fi
	@if $(ABSTRACT_CHECK) --level obs_short --lef $(ABSTRACT_BAD)/obs_short.lef $(ABSTRACT_BAD_INPUTS) \
	  --report $(ABSTRACT_BAD)/obs_short.txt > $(ABSTRACT_BAD)/obs_short.log 2>&1; then \
	  echo "obs_short: the check passed a short obstruction"; false; \
	elif grep "^MISS Metal3: " $(ABSTRACT_BAD)/obs_short.log; then \
	  echo "obs_short: failed as expected"; \
	else \
	  tail -20 $(ABSTRACT_BAD)/obs_short.log; echo "obs_short: the check failed for another reason"; false; \
	fi
