# the simulator for the shadow runs: one thread a run, with the top module named last
SHADOW_SIMULATE = $(POPPY) sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top
