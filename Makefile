THREADS ?= 4
SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: all bench bench-slice mutants coverage early check-model ci signoff
all: place

include tools/tools.mk
include flow/flow.mk
include mk/gatesim.mk
include mk/physical.mk
-include model/model.mk

# rtl and bench checks of the sign-off command, each in its own folder
bench:
	$(SIGNOFF) run signoff/wcb_top.toml --only lock,design,bench --out $(CI_OUT)/top_bench

bench-slice:
	$(SIGNOFF) run signoff/wcb_slice.toml --only lock,design,bench --out $(CI_OUT)/slice_bench

mutants:
	$(SIGNOFF) run signoff/wcb_top.toml --only mutants --out $(CI_OUT)/top_mutants

coverage:
	$(SIGNOFF) run signoff/wcb_top.toml --only coverage --out $(CI_OUT)/top_coverage
	$(SIGNOFF) run signoff/wcb_slice.toml --only coverage --out $(CI_OUT)/slice_coverage

# constraints and taps on the placed layouts
early: build/wcb_slice/5_place.def build/wcb_top/5_place.def
	$(SIGNOFF) run signoff/wcb_slice.toml --early build/wcb_slice/5_place.def --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/wcb_top.toml --early build/wcb_top/5_place.def --out $(CI_OUT)/top_early

check-model:
	python3 -m unittest discover -s model

ci: check-model bench bench-slice mutants place check-floorplan eqcheck-place early
