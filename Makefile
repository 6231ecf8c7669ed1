# The build follows design.json and rebuilds a stage only when the content of its inputs changes: each stage
# depends on a file of hashes that is rewritten only when a hash differs.
BUILD ?= build
THREADS ?= 8
TEST ?= workload
SEED ?= 1

design = python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))'
RTL_FILES := $(shell $(call design,d["files"]))
BENCH_TOP := $(shell $(call design,[d["bench"]["top"]]))
BENCH_FILES := $(shell $(call design,d["bench"]["files"]))
MODEL_FILES := $(foreach macro,$(shell $(call design,d["macros"])),tb/macros/$(macro).sv) $(wildcard tb/cells/*.sv)

include tools/tools.mk
OPENROAD ?= openroad

synth_inputs = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
floorplan_inputs = $(BUILD)/synth/txagg.v constraints/func.sdc flow/settings.tcl flow/clock_trace.tcl \
  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk
place_inputs = $(BUILD)/floorplan/txagg.odb constraints/func.sdc flow/settings.tcl flow/clock_trace.tcl \
  flow/place.tcl flow/scan_stitch.tcl tools/tools.mk

.PHONY: all synth floorplan place check-floorplan bump-sources model sim clean FORCE

all: place

synth: $(BUILD)/synth/txagg.v
floorplan: $(BUILD)/floorplan/txagg.odb
place: $(BUILD)/place/txagg.odb

# content hashes
$(BUILD)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_inputs)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/hash/floorplan.sha256: $(BUILD)/synth/txagg.v
$(BUILD)/hash/place.sha256: $(BUILD)/floorplan/txagg.odb

$(BUILD)/synth/txagg.v: $(BUILD)/hash/synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E "FLOW-040|OUT-012" $(BUILD)/synth/synth.log || true

$(BUILD)/floorplan/txagg.odb: $(BUILD)/hash/floorplan.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan/floorplan.log; exit 1)
	@grep -E "^outline|^scan|^corridor" $(BUILD)/floorplan/floorplan.log

$(BUILD)/place/txagg.odb: $(BUILD)/hash/place.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; exit 1)
	@cat $(BUILD)/place/figures.txt

check-floorplan: $(BUILD)/place/txagg.odb
	LAYOUT=$(BUILD)/place/txagg.def $(OPENROAD) -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "MISS|^outline|^scan|check_floorplan" $(BUILD)/place/check_floorplan.log; exit $$status

# the [power] sources of signoff/txagg.toml, from the floorplan's M9 straps
bump-sources: $(BUILD)/floorplan/txagg.odb
	@LAYOUT=$(BUILD)/floorplan/txagg.def $(OPENROAD) -exit scripts/bump_sources.tcl 2>/dev/null | grep -E "^(#|sources)"

model:
	scripts/run_models.sh

sim:
	@mkdir -p $(BUILD)/sim
	$(SIMULATE)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/hash $(BUILD)/sim

FORCE:
