# arrival of the core reset's assertion at every asynchronous reset pin, at the slow corner in func, on the fill
# copies of make fill-timing: each level alone (a top with the slice's view of the same end, to the slices' rst_n
# pins) and each top flat with its four slices
RESET_ARRIVAL := $(BUILD)/reset_arrival
RESET_ARRIVAL_LIMIT := 8.0
RESET_ARRIVAL_SOURCES := rst_n hresetn
RESET_ARRIVAL_CASES := tests/cases/reset_arrival
RESET_ARRIVAL_RUN = RESET_SOURCES="$(RESET_ARRIVAL_SOURCES)" RESET_LIMIT=$(RESET_ARRIVAL_LIMIT) $(PNR_RUN) scripts/reset_arrival.tcl

define reset_arrival_level
$(RESET_ARRIVAL)/$(1)_$(2).txt: $(FILL_TIMING)/$(1)/$(2)/slow.spef $(FILL_TIMING_SDC_$(1))/func.sdc scripts/reset_arrival.tcl \
  $(filter $(BUILD)/%,$(FILL_TIMING_LIBS_$(1)_$(2)_slow))
	@mkdir -p $$(@D)
	RESET_NAME=$(1) RESET_LIBS="$(FILL_TIMING_LIBS_$(1)_$(2)_slow)" RESET_DB=$(FILL_TIMING)/$(1)/$(2)/layout.odb \
	  RESET_SDC=$(FILL_TIMING_SDC_$(1))/func.sdc RESET_SPEF=$(FILL_TIMING)/$(1)/$(2)/slow.spef \
	  RESET_BLOCK_PINS="$(if $(filter wcb_slice,$(1)),,$(addsuffix /rst_n,$(SLICE_INSTANCES)))" RESET_OUT=$$@ \
	  $(RESET_ARRIVAL_RUN) > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
endef

define reset_arrival_flat
$(RESET_ARRIVAL)/$(1)_flat_$(2).txt: $(FILL_TIMING)/$(1)/$(2)/slow.spef $(FILL_TIMING)/wcb_slice/$(2)/slow.spef \
  $(FILL_TIMING_NETLIST_$(1)) $(BUILD)/wcb_slice/final.v $(FLAT_SDC_wcb_top) scripts/reset_arrival.tcl
	@mkdir -p $$(@D)
	RESET_NAME=$(1)_flat RESET_LIBS="$(FILL_TIMING_LIBS_wcb_slice_slow)" \
	  RESET_NETLISTS="$(BUILD)/wcb_slice/final.v $(FILL_TIMING_NETLIST_$(1))" RESET_TOP=wcb_top RESET_SDC=$(FLAT_SDC_wcb_top) \
	  RESET_SPEF="$(FILL_TIMING)/$(1)/$(2)/slow.spef $(foreach slice,$(SLICE_INSTANCES),$(slice)=$(FILL_TIMING)/wcb_slice/$(2)/slow.spef)" \
	  RESET_BLOCK_PINS= RESET_OUT=$$@ $(RESET_ARRIVAL_RUN) > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
endef

$(foreach level,$(FILL_TIMING_LEVELS),$(foreach variant,$(FILL_TIMING_VARIANTS),\
  $(eval $(call reset_arrival_level,$(level),$(variant)))))
$(foreach top,$(FILL_TIMING_TOPS),$(foreach variant,$(FILL_TIMING_VARIANTS),\
  $(eval $(call reset_arrival_flat,$(top),$(variant)))))

RESET_ARRIVAL_END_unfilled := unfilled
RESET_ARRIVAL_END_filled := grounded
reset_arrival_sessions = $(foreach level,$(FILL_TIMING_LEVELS) $(addsuffix _flat,$(FILL_TIMING_TOPS)),\
  $(foreach variant,$(FILL_TIMING_VARIANTS),--session $(level):$(RESET_ARRIVAL_END_$(variant))=$(RESET_ARRIVAL)/$(level)_$(variant).txt))

.PHONY: reset-arrival reset-arrival-table reset-arrival-bad

reset-arrival: $(foreach level,$(FILL_TIMING_LEVELS) $(addsuffix _flat,$(FILL_TIMING_TOPS)),\
  $(foreach variant,$(FILL_TIMING_VARIANTS),$(RESET_ARRIVAL)/$(level)_$(variant).txt))
	python3 scripts/reset_arrival.py $(reset_arrival_sessions) --limit $(RESET_ARRIVAL_LIMIT) --pending $(PENDING) \
	  --run $(RUN) --table $(RESET_ARRIVAL)/reset_arrival.rst

# the table that the integration notes include, named by RUN
reset-arrival-table: reset-arrival
	cp $(RESET_ARRIVAL)/reset_arrival.rst $(GENERATED)/reset_arrival.rst

# a synchronizer and one register behind it must pass through the second stage's clear arc; the same with 24
# delay cells in the reset tree must miss the bound, and a reset pin driven from a data input must be refused
RESET_ARRIVAL_CASE = RESET_LIBS=$(FILL_TIMING_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib RESET_TOP=reset_case \
  RESET_SDC=$(RESET_ARRIVAL_CASES)/case.sdc RESET_SPEF= RESET_BLOCK_PINS= $(RESET_ARRIVAL_RUN)

reset-arrival-bad:
	@mkdir -p $(RESET_ARRIVAL)/cases
	for case in synchronizer long_tree loose_reset; do \
	  RESET_NAME=$$case RESET_NETLISTS=$(RESET_ARRIVAL_CASES)/$$case.v RESET_OUT=$(RESET_ARRIVAL)/cases/$$case.txt \
	    $(RESET_ARRIVAL_CASE) > $(RESET_ARRIVAL)/cases/$$case.log 2>&1 || { tail -20 $(RESET_ARRIVAL)/cases/$$case.log; exit 1; }; \
	done
	python3 scripts/reset_arrival.py --session case:none=$(RESET_ARRIVAL)/cases/synchronizer.txt --without-parasitics \
	  | tee $(RESET_ARRIVAL)/cases/synchronizer.check
	grep -q "through the clear arcs of sync2$$" $(RESET_ARRIVAL)/cases/synchronizer.check
	python3 scripts/reset_arrival.py --session case:none=$(RESET_ARRIVAL)/cases/long_tree.txt --without-parasitics \
	  --expect-failure --expect-miss case
	python3 scripts/reset_arrival.py --session case:none=$(RESET_ARRIVAL)/cases/loose_reset.txt --without-parasitics \
	  --expect-failure --expect-miss case-none-unreached

# the cells on the worst path of the slice alone and of the ECO top alone, with the fill grounded, marked on their
# layouts
RESET_PICTURE_LEVELS := wcb_slice wcb_top_eco1

.PHONY: reset-arrival-picture
reset-arrival-picture: $(foreach level,$(RESET_PICTURE_LEVELS),$(IMAGES)/reset_path_$(level).png)

define reset_arrival_picture
$(IMAGES)/reset_path_$(1).png: $(RESET_ARRIVAL)/$(1)_filled.txt $(BUILD)/$(1)/final.def scripts/layout_picture.py \
  $(BUILD)/wcb_slice/wcb_slice.lef
	@mkdir -p $(IMAGES)
	awk '$$$$1 == "point" && $$$$2 == "rst_n" && $$$$4 ~ /\// { sub("/[^/]*$$$$", "", $$$$4); print $$$$4 }' $$< | uniq \
	  > $(RESET_ARRIVAL)/$(1)_path_cells.txt
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/$(1)/final.def -rd "lefs=$$(PICTURE_LEFS)" \
	  -rd image_file=$$@ -rd image_width=$(IMAGE_WIDTH_$(if $(filter wcb_slice,$(1)),wcb_slice,wcb_top)) \
	  -rd marked_file=$(RESET_ARRIVAL)/$(1)_path_cells.txt -rd "marked_label=cells on the worst rst_n path" \
	  > $(RESET_ARRIVAL)/$(1)_picture.log 2>&1 || { tail -20 $(RESET_ARRIVAL)/$(1)_picture.log; exit 1; }
endef
$(foreach level,$(RESET_PICTURE_LEVELS),$(eval $(call reset_arrival_picture,$(level))))
