MODEL_OUT := build/model
MODEL_THREADS ?= 2
MODEL_TIME ?= 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
RUMUR ?= rumur
MODELS := wcb_slice_pipe wcb_top_flow

.PHONY: model model-variants
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin $(MODEL_OUT)/%.m

# a run passes only when the verifier finishes in time and reports no error
model: $(foreach m,$(MODELS),$(MODEL_OUT)/$(m).pass)

$(MODEL_OUT)/%.c: model/%.m
	mkdir -p $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	rm -f $@
	timeout $(MODEL_TIME) $< > $(MODEL_OUT)/$*.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/$*.log
	tail -n 3 $(MODEL_OUT)/$*.log
	touch $@

# each variant brings back a fault from the design review, so it must fail with a trace
model-variants: $(MODEL_OUT)/history_by_cycle.fail $(MODEL_OUT)/credit_at_p4.fail $(MODEL_OUT)/guard_1.fail \
  $(MODEL_OUT)/input_unheld.fail

$(MODEL_OUT)/history_by_cycle.m: model/wcb_slice_pipe.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  AGE_BY_CYCLE: false;/  AGE_BY_CYCLE: true;/' $< > $@
	grep -q "AGE_BY_CYCLE: true;" $@

$(MODEL_OUT)/guard_1.m: model/wcb_slice_pipe.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  GUARD: 8;/  GUARD: 1;/' $< > $@
	grep -q "GUARD: 1;" $@

$(MODEL_OUT)/credit_at_p4.m: model/wcb_top_flow.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  CREDIT_AT_P0: true;/  CREDIT_AT_P0: false;/' $< > $@
	grep -q "CREDIT_AT_P0: false;" $@

$(MODEL_OUT)/input_unheld.m: model/wcb_top_flow.m
	mkdir -p $(MODEL_OUT)
	sed 's/^      queue_room := collector\[s\].count < COLLECTOR_DEPTH - 1;/      queue_room := true;/' $< > $@
	grep -q "queue_room := true;" $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	rm -f $@
	! timeout $(MODEL_TIME) $< > $(MODEL_OUT)/$*.log 2>&1
	grep -q "error trace for the error" $(MODEL_OUT)/$*.log
	grep -A 2 "error trace for the error" $(MODEL_OUT)/$*.log
	touch $@
