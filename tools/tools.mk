# Command lines of synthesis (gatesyn), the router (laypnr), the simulator (poppy) and the equivalence checker
# (eqcheck). The Makefile names only the variables below.
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTHESIZE = $(GATESYN) tools/synth.tcl $(BUILD)/synth $(THREADS) $(RTL_FILES)
LAYOUT = THREADS=$(THREADS) BUILD_DIR=$(BUILD) $(LAYPNR) -threads $(THREADS) -exit
SIMULATE = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --top $(BENCH_TOP) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) +test=$(TEST) +seed=$(SEED)
# one run of the bench on files named in full, with the top module named first
BENCH_RUN = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --top
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh $(BUILD) $(THREADS) $(RTL_FILES)
XCHECK = $(POPPY) sim --threads $(THREADS) --top txagg_xcheck_tb $(RTL_FILES) $(MODEL_FILES) tb/txagg_xcheck_tb.sv $(XCHECK_ARGS)
SCAN_SIM = $(POPPY) sim --threads $(THREADS) --top txagg_scan_tb -nospecify +incdir+$(BUILD)/scan $(BUILD)/scan/cells.v $(MODEL_FILES) $(NETLIST) tb/txagg_scan_tb.sv
