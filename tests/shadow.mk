# lockstep runs of the gated sources beside release 1.1's, on the locked bench and on resets of our own
include tools/shadow.mk

SHADOW := $(LP)/shadow
SHADOW_REFERENCE ?= $(ECO)/src
SHADOW_PERIOD ?= 0.8
SHADOW_ONLY ?=
shadow_sources = python3 tests/shadow/shadow_sources.py $(1) --gated $(LP)/design.json --reference $(SHADOW_REFERENCE) \
  --out $(SHADOW)

.PHONY: lp-shadow
lp-shadow: $(LP)/design.json $(ECO)/design.json $(LP)/cells/cells.v
	@rm -rf $(SHADOW) && mkdir -p $(SHADOW)/scopes_run
	@$(call shadow_sources,copies)
	@cd $(SHADOW)/scopes_run && $(SHADOW_SIMULATE) shadow_scopes $$(cat ../scopes.files) $(CURDIR)/$(LP)/cells/cells.v \
	  $(addprefix $(CURDIR)/,$(MODEL_FILES)) ../scopes_top.sv > scopes.log 2>&1 || (tail -20 scopes.log; exit 1)
	@$(call shadow_sources,wrapper) --scopes $(SHADOW)/scopes_run/scopes.log
	@SHADOW_SIMULATE="$(SHADOW_SIMULATE)" python3 tests/shadow/run_shadow.py --design $(LP)/design.json --shadow $(SHADOW) \
	  --cells $(LP)/cells/cells.v --runs tests/shadow/runs.txt --out $(SHADOW)/runs --period $(SHADOW_PERIOD) \
	  --threads $(THREADS) --only "$(SHADOW_ONLY)"
