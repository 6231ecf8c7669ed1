# lockstep runs of the gated sources beside the same sources without release 1.3's gates, on the locked bench and on
# resets of our own
include tools/shadow.mk

SHADOW := $(LP)/shadow
SHADOW_REFERENCE ?= $(LP)/reference
SHADOW_PERIOD ?= 0.8
SHADOW_ONLY ?=
shadow_sources = python3 tests/shadow/shadow_sources.py $(1) --gated $(LP)/design.json --reference $(SHADOW_REFERENCE) \
  --out $(SHADOW)

# The reference is made from the committed patches, so that a fault planted in LP/src stays out of it. The gates
# that the port repairs added stay in it, with the kit's model of the gate cell as in the gated copy, so the lockstep
# runs do not judge those three gates.
$(LP)/reference/design.json: $(BUILD)/hash/lp_src.sha256 tests/shadow/reference_sources.py
	@rm -rf $(LP)/reference && mkdir -p $(LP)/reference
	@cp -r rtl tb model design.json $(LP)/reference
	@for patch in $(LP_PATCHES); do patch -s -t -p1 -d $(LP)/reference < $$patch || exit 1; done
	@cp $(LP)/reference/rtl/txagg_clock_gate.sv $(LP)/reference/clock_gate.sv
	@python3 tests/shadow/reference_sources.py $(LP)/reference --gating eco/lp_rtl.patch
	@mv $(LP)/reference/clock_gate.sv $(LP)/reference/rtl/txagg_clock_gate.sv
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"].insert(0, "rtl/txagg_clock_gate.sv"); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

.PHONY: lp-shadow
lp-shadow: $(LP)/design.json $(SHADOW_REFERENCE)/design.json $(LP)/cells/cells.v
	@rm -rf $(SHADOW) && mkdir -p $(SHADOW)/scopes_run
	@$(call shadow_sources,copies)
	@cd $(SHADOW)/scopes_run && $(SHADOW_SIMULATE) shadow_scopes $$(cat ../scopes.files) $(CURDIR)/$(LP)/cells/cells.v \
	  $(addprefix $(CURDIR)/,$(MODEL_FILES)) ../scopes_top.sv > scopes.log 2>&1 || (tail -20 scopes.log; exit 1)
	@$(call shadow_sources,wrapper) --scopes $(SHADOW)/scopes_run/scopes.log
	@SHADOW_SIMULATE="$(SHADOW_SIMULATE)" python3 tests/shadow/run_shadow.py --design $(LP)/design.json --shadow $(SHADOW) \
	  --cells $(LP)/cells/cells.v --runs tests/shadow/runs.txt --out $(SHADOW)/runs --period $(SHADOW_PERIOD) \
	  --threads $(THREADS) --only "$(SHADOW_ONLY)"
