THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# tool commands
SYNTH := gatesyn
PNR := laypnr
PNR_RUN := $(PNR) -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy
EQCHECK := eqcheck

# the router's extraction goes on over a short that it finds, so that a layout with an open router violation
# still gets its views
export EXTRACT_OPTIONS := -allow_connection_faults

# the router's own repair of a routed layout, in place of the plain incremental round
export ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
EQCHECK_RUN := python3 tools/eqcheck.py --threads $(THREADS) --synthesis $(SYNTH) --checker $(EQCHECK)

LEVELS := wcb_slice wcb_top
DESIGN_wcb_top := design.json
DESIGN_wcb_slice := designs/wcb_slice.json
BLACKBOXES_wcb_top := wcb_slice
TIED_BOX_PINS_wcb_top := scan_in
CLOCKS_wcb_top := clk hclk
CLOCKS_wcb_slice := clk
# The placed and routed slice are checked without the control rule (see eqcheck.py).
LAYOUT_EQCHECK_wcb_slice := --no-control-rule

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2) 2>/dev/null)
RTL_wcb_top = $(call design_list,$(DESIGN_wcb_top),files)
RTL_wcb_slice = $(call design_list,$(DESIGN_wcb_slice),files)
INC_wcb_top = $(call design_list,$(DESIGN_wcb_top),inc)
INC_wcb_slice = $(call design_list,$(DESIGN_wcb_slice),inc)

.PHONY: synth synth-units equivalence equivalence-place equivalence-final FORCE

# synthesis
synth: build/wcb_slice/synth.v build/wcb_top/synth.v

$(foreach level,$(LEVELS),build/$(level)/synth.stamp): build/%/synth.stamp: FORCE
	@python3 scripts/content_stamp.py $@ tools/synth.tcl constraints/$*/func.sdc $(DESIGN_$*) $(RTL_$*)

build/%/synth.v: build/%/synth.stamp
	@rm -f $@
	$(SYNTH) tools/synth.tcl $* -threads $(THREADS) $(addprefix -blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix -include ,$(INC_$*)) $(RTL_$*) > build/$*/synth.log 2>&1 \
	  || { tail -20 build/$*/synth.log; exit 1; }
	@cat build/$*/synth.stat

# area by unit, from a build that keeps every module
synth-units: build/wcb_slice/units/units.tsv build/wcb_top/units/units.tsv

build/%/units/units.tsv: build/%/synth.stamp
	$(SYNTH) tools/synth.tcl $* -threads $(THREADS) -out build/$*/units -units $(addprefix -blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix -include ,$(INC_$*)) $(RTL_$*) > build/$*/units.log 2>&1 \
	  || { tail -20 build/$*/units.log; exit 1; }
	@column -t $@

# equivalence against the rtl
equivalence: build/wcb_slice/eqcheck.log build/wcb_top/eqcheck.log

$(foreach level,$(LEVELS),build/$(level)/eqcheck.stamp): build/%/eqcheck.stamp: FORCE build/%/synth.v
	@python3 scripts/content_stamp.py $@ tools/eqcheck.py build/$*/synth.v $(DESIGN_$*) $(RTL_$*)

build/%/eqcheck.log: build/%/eqcheck.stamp
	$(EQCHECK_RUN) --top $* --netlist build/$*/synth.v --stages build/$*/stages --work build/$*/eqcheck --log $@ \
	  $(addprefix --clock ,$(CLOCKS_$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  --constant scan_en=0 --constant scan_mode=0 --drop scan_out $(addprefix --include ,$(INC_$*)) $(RTL_$*)

# equivalence of the placed netlist
equivalence-place: build/wcb_slice/eqcheck_place.log build/wcb_top/eqcheck_place.log

LEF_wcb_top = build/wcb_slice/wcb_slice.lef

$(foreach level,$(LEVELS),build/$(level)/place_netlist.stamp): build/%/place_netlist.stamp: FORCE
	@python3 scripts/content_stamp.py $@ tools/def_netlist.tcl build/$*/5_place.def $(LEF_$*)

build/%/5_place.v: build/%/place_netlist.stamp
	LEVEL=$* EXTRA_LEF="$(LEF_$*)" $(PNR_RUN) tools/def_netlist.tcl > build/$*/5_place_netlist.log 2>&1 \
	  || { tail -20 build/$*/5_place_netlist.log; exit 1; }

$(foreach level,$(LEVELS),build/$(level)/eqcheck_place.stamp): build/%/eqcheck_place.stamp: FORCE build/%/5_place.v build/%/synth.v
	@python3 scripts/content_stamp.py $@ tools/eqcheck.py build/$*/5_place.v $(DESIGN_$*) $(RTL_$*)

build/%/eqcheck_place.log: build/%/eqcheck_place.stamp
	$(EQCHECK_RUN) --top $* --netlist build/$*/5_place.v --stages build/$*/stages --work build/$*/eqcheck_place --log $@ $(LAYOUT_EQCHECK_$*) \
	  $(addprefix --clock ,$(CLOCKS_$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) $(addprefix --tie-box-pin ,$(TIED_BOX_PINS_$*)) \
	  --constant scan_en=0 --constant scan_mode=0 --drop scan_out $(addprefix --include ,$(INC_$*)) $(RTL_$*)

# equivalence of the routed netlist
equivalence-final: build/wcb_slice/eqcheck_final.log build/wcb_top/eqcheck_final.log

$(foreach level,$(LEVELS),build/$(level)/eqcheck_final.stamp): build/%/eqcheck_final.stamp: FORCE build/%/final.v build/%/synth.v
	@python3 scripts/content_stamp.py $@ tools/eqcheck.py build/$*/final.v $(DESIGN_$*) $(RTL_$*)

build/%/eqcheck_final.log: build/%/eqcheck_final.stamp
	$(EQCHECK_RUN) --top $* --netlist build/$*/final.v --stages build/$*/stages --work build/$*/eqcheck_final --log $@ $(LAYOUT_EQCHECK_$*) \
	  $(addprefix --clock ,$(CLOCKS_$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) $(addprefix --tie-box-pin ,$(TIED_BOX_PINS_$*)) \
	  --constant scan_en=0 --constant scan_mode=0 --drop scan_out $(addprefix --include ,$(INC_$*)) $(RTL_$*)
