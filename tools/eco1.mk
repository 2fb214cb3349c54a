# ECO 1: equivalence of the routed netlist with the patched rtl, and its bad input
.PHONY: eco1-equivalence eco1-equivalence-bad

ECO1_CLONED_GATES := --cloned-gate u_snapshot_cdc.u_hold_gate_eco1.u_cell=u_snapshot_cdc.u_hold_gate.u_cell \
  --cloned-gate u_snapshot_cdc.u_capture_gate_eco1.u_cell=u_snapshot_cdc.u_capture_gate.u_cell
eco1-equivalence: $(BUILD)/$(ECO1_LEVEL)/eqcheck_final.log

$(BUILD)/$(ECO1_LEVEL)/eqcheck_final.stamp: $(BUILD)/$(ECO1_LEVEL)/final.v $(BUILD)/$(ECO1_LEVEL)/synth.v FORCE
	@python3 scripts/content_stamp.py $@ tools/eqcheck.py $(BUILD)/$(ECO1_LEVEL)/final.v $(ECO1_DESIGN) $(RTL_wcb_top_eco1)

$(BUILD)/$(ECO1_LEVEL)/eqcheck_final.log: $(BUILD)/$(ECO1_LEVEL)/eqcheck_final.stamp
	$(EQCHECK_RUN) --top wcb_top --netlist $(BUILD)/$(ECO1_LEVEL)/final.v --stages $(BUILD)/$(ECO1_LEVEL)/stages \
	  --work $(BUILD)/$(ECO1_LEVEL)/eqcheck_final --log $@ $(ECO1_CLONED_GATES) $(addprefix --clock ,$(CLOCKS_wcb_top)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_wcb_top)) $(addprefix --tie-box-pin ,$(TIED_BOX_PINS_wcb_top)) \
	  --constant scan_en=0 --constant scan_mode=0 --drop scan_out $(RTL_wcb_top_eco1)

# a copied gate whose enable comes from another net must stop the equivalence script before the checker runs
ECO1_EQ_BAD := $(BUILD)/eco1_equivalence_bad

eco1-equivalence-bad: $(BUILD)/$(ECO1_LEVEL)/final.v
	@mkdir -p $(ECO1_EQ_BAD)
	sed '/u_hold_gate_eco1\.u_cell/,/;/ s/\.GATE([^)]*)/.GATE(scan_mode)/' $< > $(ECO1_EQ_BAD)/final.v
	@! cmp -s $< $(ECO1_EQ_BAD)/final.v || { echo "gate_enable_moved: the edit matches nothing"; false; }
	@if $(EQCHECK_RUN) --top wcb_top --netlist $(ECO1_EQ_BAD)/final.v --work $(ECO1_EQ_BAD)/work --log $(ECO1_EQ_BAD)/eqcheck.log \
	  $(ECO1_CLONED_GATES) $(addprefix --clock ,$(CLOCKS_wcb_top)) $(addprefix --blackbox ,$(BLACKBOXES_wcb_top)) \
	  $(addprefix --tie-box-pin ,$(TIED_BOX_PINS_wcb_top)) --constant scan_en=0 --constant scan_mode=0 --drop scan_out \
	  $(RTL_wcb_top_eco1) > $(ECO1_EQ_BAD)/run.log 2>&1; then \
	  echo "gate_enable_moved: the equivalence passed a copied gate with another enable"; false; \
	elif grep -q "takes GATE from .* which no buffer chain joins" $(ECO1_EQ_BAD)/run.log; then \
	  echo "gate_enable_moved: refused as expected"; \
	else \
	  tail -20 $(ECO1_EQ_BAD)/run.log; echo "gate_enable_moved: failed for another reason"; false; \
	fi

