# Command lines of synthesis (gatesyn), the router (laypnr), the simulator (poppy) and the equivalence checker
# (eqcheck). The Makefile names only the variables below.
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTHESIZE = $(GATESYN) tools/synth.tcl $(BUILD)/synth $(THREADS) $(RTL_FILES)
LAYOUT = THREADS=$(THREADS) BUILD_DIR=$(BUILD) $(LAYPNR) -threads $(THREADS) -exit
SIMULATE = $(POPPY) sim --threads $(THREADS) --top $(BENCH_TOP) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) +test=$(TEST) +seed=$(SEED)
