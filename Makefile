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
MODEL_FILES := $(foreach macro,$(shell $(call design,d["macros"])),tb/macros/$(macro).sv) 

include tools/tools.mk

# The functional SDC and the settings of the speed grade built: release 1.0's unless a grade names its own. Each
# stage reads them from the environment and hashes the files that are chosen. A grade's settings file sources
# flow/settings.tcl, and FLOW_SETTINGS_BASE names any settings file between the two, so all of them are hashed.
FUNC_SDC ?= constraints/func.sdc
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_SETTINGS_BASE ?=
export FUNC_SDC FLOW_SETTINGS
settings_files = $(sort flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_BASE))
OPENROAD ?= openroad
KLAYOUT ?= klayout

synth_inputs = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
floorplan_inputs = $(BUILD)/synth/txagg.v $(FUNC_SDC) $(settings_files) flow/clock_trace.tcl \
  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk $(PIN_SOURCE)
place_inputs = $(BUILD)/floorplan/txagg.odb $(FUNC_SDC) $(settings_files) flow/clock_trace.tcl \
  flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/clock_gates.tcl tools/tools.mk
cts_inputs = $(BUILD)/place/txagg.odb $(FUNC_SDC) $(settings_files) flow/cts.tcl flow/clock_gates.tcl tools/tools.mk
route_inputs = $(BUILD)/cts/txagg.odb $(FUNC_SDC) $(settings_files) flow/route.tcl tools/tools.mk
eco_inputs = $(BUILD)/route/txagg.odb $(FUNC_SDC) $(settings_files) flow/eco.tcl tools/tools.mk
finish_inputs = $(BUILD)/eco/txagg.odb $(FUNC_SDC) constraints/shift.sdc $(settings_files) flow/finish.tcl \
  tools/tools.mk
gds_inputs = $(BUILD)/final/txagg.def flow/gds.py
views_inputs = $(BUILD)/final/txagg.def $(BUILD)/place/scan_chains.txt $(FUNC_SDC) constraints/shift.sdc \
  $(settings_files) flow/clock_trace.tcl flow/views.tcl tools/tools.mk
picture_inputs = $(BUILD)/final/txagg.def $(settings_files) flow/picture.tcl

.PHONY: all synth floorplan place cts route eco finish gds views picture check-floorplan equiv xcheck ci ci-function ci-layout ci-smpdu-function ci-grade-function ci-lp-function signoff bump-sources model sim \
  clean FORCE

all: place

synth: $(BUILD)/synth/txagg.v
floorplan: $(BUILD)/floorplan/txagg.odb
place: $(BUILD)/place/txagg.odb
cts: $(BUILD)/cts/txagg.odb
route: $(BUILD)/route/txagg.odb
eco: $(BUILD)/eco/txagg.odb
finish: $(BUILD)/final/txagg.def
gds: $(BUILD)/final/txagg.gds
views: $(BUILD)/views/txagg.lef smpdu-views grade-views lp13-views lp131-views lp-views
picture: doc/layout.png

# content hashes
$(BUILD)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_inputs)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/hash/floorplan.sha256: $(BUILD)/synth/txagg.v
$(BUILD)/hash/place.sha256: $(BUILD)/floorplan/txagg.odb
$(BUILD)/hash/cts.sha256: $(BUILD)/place/txagg.odb
$(BUILD)/hash/route.sha256: $(BUILD)/cts/txagg.odb
$(BUILD)/hash/eco.sha256: $(BUILD)/route/txagg.odb
$(BUILD)/hash/finish.sha256: $(BUILD)/eco/txagg.odb
$(BUILD)/hash/gds.sha256 $(BUILD)/hash/views.sha256 $(BUILD)/hash/picture.sha256: $(BUILD)/final/txagg.def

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
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	  || (tail -20 $(BUILD)/place/place.log; rm -f $(BUILD)/place/txagg.odb $(BUILD)/place/txagg.def $(BUILD)/place/txagg.v; exit 1)
	@cat $(BUILD)/place/figures.txt

$(BUILD)/cts/txagg.odb: $(BUILD)/hash/cts.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -20 $(BUILD)/cts/cts.log; exit 1)
	@cat $(BUILD)/cts/clocks.txt $(BUILD)/cts/figures.txt

# global route, repair and detailed route; the stage stops after the global route if that overflows
$(BUILD)/route/txagg.odb: $(BUILD)/hash/route.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -20 $(BUILD)/route/route.log; exit 1)
	@cat $(BUILD)/route/figures.txt

$(BUILD)/eco/txagg.odb: $(BUILD)/hash/eco.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -20 $(BUILD)/eco/eco.log; exit 1)
	@cat $(BUILD)/eco/figures.txt

# the final layout, netlist and parasitics, timed in each mode
$(BUILD)/final/txagg.odb $(BUILD)/final/txagg.v $(BUILD)/final/txagg.spef: $(BUILD)/final/txagg.def
$(BUILD)/final/txagg.def: $(BUILD)/hash/finish.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/finish.tcl > $(BUILD)/final/finish_func.log 2>&1 || (tail -20 $(BUILD)/final/finish_func.log; exit 1)
	MODE=shift $(LAYOUT) flow/finish.tcl > $(BUILD)/final/finish_shift.log 2>&1 || (tail -20 $(BUILD)/final/finish_shift.log; exit 1)
	@cat $(BUILD)/final/figures_func.txt $(BUILD)/final/figures_shift.txt

$(BUILD)/final/txagg.gds: $(BUILD)/hash/gds.sha256
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/final/txagg.def -rd gds_file=$@ > $(BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/final/gds.log; exit 1)
	@tail -1 $(BUILD)/final/gds.log

# hand-off views, one session for each corner and mode; the first also writes the layout views and scan chains
$(BUILD)/views/txagg.lef: $(BUILD)/hash/views.sha256 $(BUILD)/final/txagg.gds
	@mkdir -p $(@D)
	@rm -f $@
	CORNER=slow MODE=func $(LAYOUT) flow/views.tcl > $(BUILD)/views/slow_func.log 2>&1 || (tail -20 $(BUILD)/views/slow_func.log; rm -f $@; exit 1)
	CORNER=fast MODE=func $(LAYOUT) flow/views.tcl > $(BUILD)/views/fast_func.log 2>&1 || (tail -20 $(BUILD)/views/fast_func.log; rm -f $@; exit 1)
	CORNER=slow MODE=shift $(LAYOUT) flow/views.tcl > $(BUILD)/views/slow_shift.log 2>&1 || (tail -20 $(BUILD)/views/slow_shift.log; rm -f $@; exit 1)
	CORNER=fast MODE=shift $(LAYOUT) flow/views.tcl > $(BUILD)/views/fast_shift.log 2>&1 || (tail -20 $(BUILD)/views/fast_shift.log; rm -f $@; exit 1)
	@grep -h "^views:" $(BUILD)/views/slow_func.log

doc/layout.png: $(BUILD)/hash/picture.sha256
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/final/picture.log; exit 1)

check-floorplan: $(BUILD)/place/txagg.odb
	LAYOUT=$(BUILD)/place/txagg.def BUILD_DIR=$(BUILD) $(OPENROAD) -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "MISS|PENDING|^outline|^scan|^spares|check_floorplan" $(BUILD)/place/check_floorplan.log; exit $$status

# the scan-stitched netlist of placement against the RTL, in functional mode
equiv: $(BUILD)/place/txagg.odb
	@mkdir -p $(BUILD)/equiv
	$(EQUIVALENCE) > $(BUILD)/equiv/equiv.log 2>&1; status=$$?; tail -1 $(BUILD)/equiv/equiv.log; exit $$status

# every control output known from reset on; XCHECK_ARGS=+no_reset must fail
xcheck:
	@mkdir -p $(BUILD)/xcheck
	$(XCHECK) > $(BUILD)/xcheck/xcheck.log 2>&1; status=$$?; grep -E "XCHECK|ERROR" $(BUILD)/xcheck/xcheck.log | head -20; \
	  grep -q "XCHECK PASS" $(BUILD)/xcheck/xcheck.log && exit $$status; exit 1

# landing checks
# Each step runs even when an earlier one failed, with its own log in BUILD/ci, and the last line counts the results.
# The steps after placement take the placed database as it is, so that a failed placement is not run twice.
# The checks of function run beside the layout steps, with their own share of the cores. Every configuration gets
# lock, design and bench; the layout steps run for release 1.0, whose stages every release shares, and for release
# 1.3, after the checks of function. Release 1.0's floorplan is made first, since the later layouts take its pins.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= 6
ci_placed = -o $(BUILD)/place/txagg.odb
ci_function = signoff run signoff/txagg.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/ci-function
ci_early = signoff run signoff/txagg.toml --early $(BUILD)/place/txagg.def -j $(THREADS) --out $(BUILD)/signoff/ci-early
ci_lp_early = signoff run signoff/txagg_lp.toml --early $(LP)/place/txagg.def -j $(FUNCTION_THREADS) \
  --out $(BUILD)/signoff/ci-lp-early
define ci_step
	@start=$$(date +%s); if $(2) > $(BUILD)/ci/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	  echo "$(1) $$result in $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci/steps.txt; \
	  if [ $$result = failed ]; then tail -15 $(BUILD)/ci/$(1).log; fi; tail -1 $(BUILD)/ci/steps.txt
endef

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/steps.txt
	$(call ci_step,floorplan-base,$(MAKE) --no-print-directory floorplan)
	@$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@passed=$$(grep -c " passed in " $(BUILD)/ci/steps.txt); failed=$$(grep -c " failed in " $(BUILD)/ci/steps.txt); \
	  echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; [ $$failed -eq 0 ]

ci-function:
	$(call ci_step,function,$(ci_function))
	$(call ci_step,smpdu-function,$(MAKE) --no-print-directory ci-smpdu-function)
	$(call ci_step,grade-function,$(MAKE) --no-print-directory ci-grade-function)
	$(call ci_step,lp-function,$(MAKE) --no-print-directory ci-lp-function)
	$(call ci_step,lp-place,$(MAKE) --no-print-directory lp-place)
	$(call ci_step,lp-equiv,$(MAKE) --no-print-directory lp-equiv)
	$(call ci_step,lp-early,$(ci_lp_early))
	$(call ci_step,lp-floorplan,$(MAKE) --no-print-directory lp-check-floorplan)

# release 1.1: the patched RTL and bench of the ECO
ci-smpdu-function: smpdu-src
	signoff run signoff/txagg_smpdu.toml --only lock,design,bench -j 2 --out $(BUILD)/signoff/ci-smpdu

# release 1.2: the same sources and bench as 1.1, with the grade's design file and limits
ci-grade-function: grade-src
	signoff run signoff/txagg_1250.toml --only lock,design,bench -j 2 --out $(BUILD)/signoff/ci-grade

# release 1.3.1: the repaired gated sources with the bench and its cases
ci-lp-function: lp-src
	signoff run signoff/txagg_lp.toml --only lock,design,bench -j 2 --out $(BUILD)/signoff/ci-lp

ci-layout:
	$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck)
	$(call ci_step,place,$(MAKE) --no-print-directory place)
	$(call ci_step,equiv,$(MAKE) --no-print-directory $(ci_placed) equiv)
	$(call ci_step,early,$(ci_early))
	$(call ci_step,floorplan,$(MAKE) --no-print-directory $(ci_placed) check-floorplan)

# the [power] sources of signoff/txagg.toml, from the floorplan's M9 straps
bump-sources: $(BUILD)/floorplan/txagg.odb
	@LAYOUT=$(BUILD)/floorplan/txagg.def $(OPENROAD) -exit scripts/bump_sources.tcl 2>/dev/null | grep -E '^(#|sources|  \[|\])' 

model:
	scripts/run_models.sh

sim:
	@mkdir -p $(BUILD)/sim
	$(SIMULATE)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final \
	  $(BUILD)/views $(BUILD)/hash $(BUILD)/sim $(BUILD)/smpdu

FORCE:

# chain order, cell shares and clock tree of a layout, and a shift through the chains of its netlist
# DEF is the layout checked and NETLIST its netlist. The clock figures are skipped on the placed layout, and
# take the parasitics of SPEF where it is given, else an estimate from placement.
DEF ?= $(BUILD)/place/txagg.def
NETLIST ?= $(BUILD)/place/txagg.v
SPEF ?=
SCAN_ORDER ?= $(BUILD)/scan/chain_order.txt
CHAIN_SPREAD ?= 1
own_check = LAYOUT=$(DEF) ORDER=$(SCAN_ORDER) SPEF=$(SPEF) CHAIN_SPREAD=$(CHAIN_SPREAD) BUILD_DIR=$(BUILD) $(OPENROAD) -exit \
  scripts/$(1).tcl > $(BUILD)/own-checks/$(1).log 2>&1; \
  status=$$?; grep -E "^(MISS|chain |scan:|cells:|standard|delay|hold|slvt|utilization|slow|fast|clocks:|$(1):)" \
  $(BUILD)/own-checks/$(1).log | head -60; exit $$status

.PHONY: own-checks check-chains cell-shares clock-report scan-sim
own-checks:
	@mkdir -p $(BUILD)/own-checks
	@$(if $(filter $(BUILD)/place/txagg.def,$(DEF)),echo "own-checks: $(DEF) is the placed layout and has no clock tree to report";)
	@status=0; for step in check-chains cell-shares $(if $(filter $(BUILD)/place/txagg.def,$(DEF)),,clock-report); do \
	  $(MAKE) --no-print-directory $$step || status=1; done; exit $$status
check-chains cell-shares clock-report:
	@mkdir -p $(BUILD)/own-checks
	@$(call own_check,$(subst -,_,$@))

scan-sim:
	@mkdir -p $(BUILD)/scan
	python3 scripts/scan_bench.py $(SCAN_ORDER) $(BUILD)/scan
	$(SCAN_SIM) > $(BUILD)/scan/scan_sim.log 2>&1; status=$$?; grep -iE "^SCAN|error" $(BUILD)/scan/scan_sim.log | head -20; \
	  grep -q "SCAN PASS" $(BUILD)/scan/scan_sim.log && exit $$status; exit 1

# the whole sign-off of every release, each followed by the project's own checks of its layout: release 1.0 on
# signoff/txagg.toml, release 1.1 (the ECO) on signoff/txagg_smpdu.toml, release 1.2 (the 1.25 GHz grade) on
# signoff/txagg_1250.toml and release 1.3.1 (the gated grade with its port repairs) on signoff/txagg_lp.toml. Every step runs,
# one sign-off at a time, and any failure fails the target. SIGNOFF_ARGS=--record writes the main figures to
# runs/signoff.csv; SMPDU_SIGNOFF_ARGS, GRADE_SIGNOFF_ARGS and LP_SIGNOFF_ARGS give the later releases other
# arguments, and SIGNOFF_RELEASES picks the releases.
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?=
SMPDU_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_RELEASES ?= 1.0 1.1 1.2 1.3
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
# The ECO adds one flop to each PHY domain, which only chain 0 holds, so that chain ends three flops longer than
# the shortest; that costs two more shift cycles than release 1.0.
SMPDU_CHAIN_SPREAD ?= 3
signoff: $(BUILD)/final/txagg.gds views grade-views lp-views
	@status=0; \
	if echo "$(SIGNOFF_RELEASES)" | grep -qw "1.0"; then \
	  signoff run signoff/txagg.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory own-checks DEF=$(BUILD)/final/txagg.def SPEF=$(BUILD)/final/txagg.spef || status=1; \
	  $(MAKE) --no-print-directory scan-sim NETLIST=$(BUILD)/final/txagg.v SCAN_ORDER=$(BUILD)/scan/chain_order.txt || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	fi; \
	if echo "$(SIGNOFF_RELEASES)" | grep -qw "1.1"; then \
	  signoff run signoff/txagg_smpdu.toml -j $(SIGNOFF_THREADS) $(SMPDU_SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(ECO) own-checks DEF=$(ECO)/final/txagg.def SPEF=$(ECO)/final/txagg.spef \
	    CHAIN_SPREAD=$(SMPDU_CHAIN_SPREAD) || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(ECO) scan-sim NETLIST=$(ECO)/final/txagg.v SCAN_ORDER=$(ECO)/scan/chain_order.txt \
	    || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(ECO) xcheck RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	fi; \
	if echo "$(SIGNOFF_RELEASES)" | grep -qw "1.2"; then \
	  signoff run signoff/txagg_1250.toml -j $(SIGNOFF_THREADS) $(GRADE_SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(GRADE) $(GRADE_VARS) own-checks DEF=$(GRADE)/final/txagg.def \
	    SPEF=$(GRADE)/final/txagg.spef || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(GRADE) $(GRADE_VARS) scan-sim NETLIST=$(GRADE)/final/txagg.v \
	    SCAN_ORDER=$(GRADE)/scan/chain_order.txt || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(GRADE) $(GRADE_VARS) xcheck RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	fi; \
	if echo "$(SIGNOFF_RELEASES)" | grep -qw "1.3"; then \
	  signoff run signoff/txagg_lp.toml -j $(SIGNOFF_THREADS) $(LP_SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(LP) $(LP_VARS) own-checks DEF=$(LP)/final/txagg.def \
	    SPEF=$(LP)/final/txagg.spef || status=1; \
	  $(MAKE) --no-print-directory BUILD=$(LP) $(LP_VARS) scan-sim NETLIST=$(LP)/final/txagg.v \
	    SCAN_ORDER=$(LP)/scan/chain_order.txt || status=1; \
	  $(MAKE) --no-print-directory lp-xcheck || status=1; \
	fi; \
	exit $$status

# release 1.1: the S-MPDU change as an ECO on the routed database of release 1.0
# The patched RTL and bench live in ECO/src, a copy of the sources with eco/*.patch applied, and ECO/design.json
# names them from the project's root. The ECO stage starts from the released database, and the last stages, the
# GDS and the views are those of release 1.0, run on the ECO's folder.
ECO := $(BUILD)/smpdu
ECO_PATCHES := eco/smpdu_rtl.patch eco/smpdu_tests.patch
ECO_RTL_FILES = $(addprefix $(ECO)/src/,$(RTL_FILES))
include tools/eco.mk

smpdu_src_inputs = $(ECO_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv) $(wildcard model/*.sv)
smpdu_synth_inputs = $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/eco.mk
smpdu_patch_inputs = $(BUILD)/final/txagg.v $(ECO)/synth/txagg.v eco/cone_patch.py
smpdu_eco_inputs = $(ECO)/patch/patch.tcl $(BUILD)/final/txagg.odb $(BUILD)/place/scan_chains.txt constraints/func.sdc \
  constraints/shift.sdc flow/settings.tcl eco/smpdu.tcl tools/eco.mk
$(BUILD)/hash/smpdu_synth.sha256: $(ECO)/design.json
$(BUILD)/hash/smpdu_patch.sha256: $(BUILD)/final/txagg.v $(ECO)/synth/txagg.v
$(BUILD)/hash/smpdu_eco.sha256: $(ECO)/patch/patch.tcl $(BUILD)/final/txagg.odb

.PHONY: smpdu smpdu-src smpdu-views
smpdu: $(ECO)/final/txagg.gds
smpdu-src: $(ECO)/design.json

$(ECO)/design.json: $(BUILD)/hash/smpdu_src.sha256
	@rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	@cp -r rtl tb model design.json $(ECO)/src
	@for patch in $(ECO_PATCHES); do patch -s -t -p1 -d $(ECO)/src < $$patch || exit 1; done
	@python3 -c 'import json, sys; src = sys.argv[1]; d = json.load(open(src + "/design.json")); \
	  d["files"] = [src + "/" + f for f in d["files"]]; d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = src + "/" + d["model"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO)/src $@
	@echo "smpdu: sources patched in $(ECO)/src"

$(ECO)/synth/txagg.v: $(BUILD)/hash/smpdu_synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIZE_ECO) > $(ECO)/synth/synth.log 2>&1 || (tail -20 $(ECO)/synth/synth.log; exit 1)

$(ECO)/patch/patch.tcl: $(BUILD)/hash/smpdu_patch.sha256
	python3 eco/cone_patch.py $(BUILD)/final/txagg.v $(ECO)/synth/txagg.v $(FLOW_HOME)/platforms/asap7/lib/NLDM $(ECO)/patch

$(ECO)/eco/txagg.odb: $(BUILD)/hash/smpdu_eco.sha256
	@mkdir -p $(@D)
	START=$(BUILD)/final/txagg.odb START_CHAINS=$(BUILD)/place/scan_chains.txt $(LAYOUT_ECO) eco/smpdu.tcl \
	  > $(ECO)/eco/eco.log 2>&1 || (tail -20 $(ECO)/eco/eco.log; exit 1)
	@cat $(ECO)/eco/figures.txt

# the stages after the ECO are release 1.0's, on the ECO's folder
$(ECO)/final/txagg.gds: $(ECO)/eco/txagg.odb FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/eco/txagg.odb $(ECO)/final/txagg.gds
smpdu-views: $(ECO)/final/txagg.gds
	@$(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/eco/txagg.odb $(ECO)/views/txagg.lef


# release 1.2: the 1.25 GHz speed grade
# The grade is release 1.1's function, the patched sources of smpdu-src, laid out anew in GRADE by the stages of
# release 1.0. constraints/func_1250.sdc sets clk_core at 800 ps, flow/settings_1250.tcl adds the spare sets and
# the held port nets, and PIN_SOURCE hands the floorplan release 1.0's pins. The outline, macros and supply grid
# follow from the same settings, so the grade is a drop-in replacement.
GRADE := $(BUILD)/g1250
GRADE_VARS = FUNC_SDC=constraints/func_1250.sdc FLOW_SETTINGS=flow/settings_1250.tcl
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE) $(GRADE_VARS) RTL_FILES="$(ECO_RTL_FILES)" \
  PIN_SOURCE=$(BUILD)/floorplan/txagg.def

.PHONY: grade grade-src grade-place grade-views grade-picture
grade: $(GRADE)/final/txagg.gds
grade-src: $(GRADE)/design.json

$(GRADE)/design.json: $(ECO)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $< $@ --config flow/settings_1250.tcl --sdc constraints/func_1250.sdc
	@echo "grade: $@ names the patched sources with clk_core at 0.8 ns"

grade-place: $(GRADE)/design.json $(BUILD)/floorplan/txagg.odb
	@$(grade_make) $(GRADE)/place/txagg.odb
$(GRADE)/final/txagg.gds: $(GRADE)/design.json $(BUILD)/floorplan/txagg.odb FORCE
	@$(grade_make) $@
grade-views: $(GRADE)/final/txagg.gds
	@$(grade_make) $(GRADE)/views/txagg.lef
grade-picture: $(GRADE)/final/txagg.gds
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(GRADE) IMAGE=doc/layout_1250.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(GRADE)/final/picture.log 2>&1 || (tail -20 $(GRADE)/final/picture.log; exit 1)


# release 1.3.1: clock gating of the 1.25 GHz grade, with the port repairs
# The sources are release 1.1's patched copy with eco/lp_rtl.patch (release 1.3's gates) and the port repairs
# and their bench cases on top, in LP/src, and the layout is the grade's, laid out anew in LP with the gates
# placed and hung on the trees by flow/clock_gates.tcl. signoff/txagg_lp.toml judges it.
LP := $(BUILD)/lp
LP_PATCHES := $(ECO_PATCHES) eco/lp_rtl.patch eco/ports_rtl.patch eco/ports_tests.patch eco/noc_starts_rtl.patch \
  eco/noc_starts_tests.patch
LP_VARS = FUNC_SDC=constraints/func_1250.sdc FLOW_SETTINGS=flow/settings_lp132.tcl \
  FLOW_SETTINGS_BASE="flow/settings_1250.tcl flow/settings_lp.tcl"
# the settings of releases 1.3 and 1.3.1
LP131_VARS = FUNC_SDC=constraints/func_1250.sdc FLOW_SETTINGS=flow/settings_lp.tcl FLOW_SETTINGS_BASE=flow/settings_1250.tcl
lp_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP)/design.json)
lp_make = $(MAKE) --no-print-directory BUILD=$(LP) $(LP_VARS) RTL_FILES="$(lp_files)" \
  PIN_SOURCE=$(BUILD)/floorplan/txagg.def

lp_src_inputs = $(LP_PATCHES) flow/settings_lp132.tcl design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv) $(wildcard model/*.sv) \
  scripts/grade_design.py

.PHONY: lp lp-src lp-place lp-equiv lp-check-floorplan lp-views lp-picture lp-sim lp-xcheck
lp: $(LP)/final/txagg.gds
lp-src: $(LP)/design.json

# the gated sources in folder $(1), with patches $(2), laid out with settings $(3)
define lp_sources
	@rm -rf $(1)/src && mkdir -p $(1)/src
	@cp -r rtl tb model design.json $(1)/src
	@for patch in $(2); do patch -s -t -p1 -d $(1)/src < $$patch || exit 1; done
	@python3 scripts/grade_design.py $(1)/src/design.json $(1)/design.json --prefix $(1)/src \
	  --add-file rtl/txagg_clock_gate.sv --config $(3) --sdc constraints/func_1250.sdc
	@python3 scripts/grade_design.py $(1)/src/design.json $(1)/design_1062.json --prefix $(1)/src \
	  --add-file rtl/txagg_clock_gate.sv --config $(3) --sdc constraints/func_1250.sdc --period 0.941176
endef

$(LP)/design.json: $(BUILD)/hash/lp_src.sha256
	$(call lp_sources,$(LP),$(LP_PATCHES),flow/settings_lp132.tcl)
	@echo "lp: $@ names the gated sources in $(LP)/src with clk_core at 0.8 ns, design_1062.json at 0.941176 ns"

lp-place: $(LP)/design.json $(BUILD)/floorplan/txagg.odb
	@$(lp_make) $(LP)/place/txagg.odb

# the placed database as it is, as CI takes it; the file list of the gated sources is read once they exist
lp-equiv: $(LP)/design.json
	@$(lp_make) -o $(LP)/place/txagg.odb equiv
lp-check-floorplan: $(LP)/design.json
	@$(lp_make) -o $(LP)/place/txagg.odb check-floorplan
$(LP)/final/txagg.gds: $(LP)/design.json $(BUILD)/floorplan/txagg.odb FORCE
	@$(lp_make) $@
lp-views: $(LP)/final/txagg.gds
	@$(lp_make) $(LP)/views/txagg.lef
lp-picture: $(LP)/final/txagg.gds
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(LP) IMAGE=doc/layout_lp.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(LP)/final/picture.log 2>&1 || (tail -20 $(LP)/final/picture.log; exit 1)

# release 1.3.1 as released, without the repairs of the TXOP start order and the doomed PPDU, laid out in LP131
LP131 := $(BUILD)/lp131
LP131_PATCHES := $(ECO_PATCHES) eco/lp_rtl.patch eco/ports_rtl.patch eco/ports_tests.patch
lp131_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP131)/design.json)
lp131_make = $(MAKE) --no-print-directory BUILD=$(LP131) $(LP131_VARS) RTL_FILES="$(lp131_files)" \
  PIN_SOURCE=$(BUILD)/floorplan/txagg.def
lp131_src_inputs = $(LP131_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv) $(wildcard model/*.sv) \
  scripts/grade_design.py

.PHONY: lp131-views
$(LP131)/design.json: $(BUILD)/hash/lp131_src.sha256
	$(call lp_sources,$(LP131),$(LP131_PATCHES),flow/settings_lp.tcl)
	@echo "lp131: $@ names release 1.3.1's gated sources in $(LP131)/src"
$(LP131)/final/txagg.gds: $(LP131)/design.json $(BUILD)/floorplan/txagg.odb FORCE
	@$(lp131_make) $@
lp131-views: $(LP131)/final/txagg.gds
	@$(lp131_make) $(LP131)/views/txagg.lef

# release 1.3 as released, without the port repairs, laid out in LP13 for its views
LP13 := $(BUILD)/lp13
LP13_PATCHES := $(ECO_PATCHES) eco/lp_rtl.patch
lp13_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP13)/design.json)
lp13_make = $(MAKE) --no-print-directory BUILD=$(LP13) $(LP131_VARS) RTL_FILES="$(lp13_files)" \
  PIN_SOURCE=$(BUILD)/floorplan/txagg.def
lp13_src_inputs = $(LP13_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv) $(wildcard model/*.sv) \
  scripts/grade_design.py

.PHONY: lp13-views
$(LP13)/design.json: $(BUILD)/hash/lp13_src.sha256
	$(call lp_sources,$(LP13),$(LP13_PATCHES),flow/settings_lp.tcl)
	@echo "lp13: $@ names release 1.3's gated sources in $(LP13)/src"
$(LP13)/final/txagg.gds: $(LP13)/design.json $(BUILD)/floorplan/txagg.odb FORCE
	@$(lp13_make) $@
lp13-views: $(LP13)/final/txagg.gds
	@$(lp13_make) $(LP13)/views/txagg.lef

# the gated sources in the simulator: LP_TEST and SEED pick the run, LP_PERIOD the clk_core period in ns
LP_TEST ?= workload
LP_PERIOD ?= 0.8
$(LP)/cells/cells.v: scripts/cell_models.py scripts/scan_bench.py
	python3 scripts/cell_models.py $@
lp-sim: $(LP)/design.json $(LP)/cells/cells.v
	@mkdir -p $(LP)/sim
	cd $(LP)/sim && $(BENCH_RUN) $(BENCH_TOP) \
	  $(addprefix $(CURDIR)/,$(lp_files) $(LP)/cells/cells.v $(MODEL_FILES)) \
	  $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(LP)/design.json)) \
	  +test=$(LP_TEST) +seed=$(SEED) +period_ns=$(LP_PERIOD)

# every control output known from reset on, on the gated sources and on release 1.3.1's final netlist
lp-xcheck: $(LP)/design.json $(LP)/cells/cells.v
	@$(MAKE) --no-print-directory BUILD=$(LP) xcheck RTL_FILES="$(lp_files) $(LP)/cells/cells.v"
	@$(MAKE) --no-print-directory BUILD=$(LP)/netlist xcheck RTL_FILES="-nospecify $(LP)/cells/cells.v $(LP)/final/txagg.v"

# lockstep runs of the gated sources beside release 1.1's
include tests/shadow.mk
