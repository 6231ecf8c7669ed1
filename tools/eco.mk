# Command lines of the release 1.1 ECO (eco/): synthesis of the patched RTL, and the router on the ECO's own build
# folder. Kept apart from tools.mk, which every stage of release 1.0 hashes.
SYNTHESIZE_ECO = $(GATESYN) tools/synth.tcl $(ECO)/synth $(THREADS) $(ECO_RTL_FILES)
LAYOUT_ECO = THREADS=$(THREADS) BUILD_DIR=$(ECO) $(LAYPNR) -threads $(THREADS) -exit
