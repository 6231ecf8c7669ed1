r27: whole sign-off of release 1.3
===================================

Run r27 is the whole sign-off of release 1.3's layout with the gates' reach
of 15 um (r26's fix) at commit ``c5f4f40``: ``make signoff
SIGNOFF_RELEASES=1.3 LP_SIGNOFF_ARGS=--record SIGNOFF_THREADS=12``, about
62 minutes with the views and the own checks. Before the sign-off the make
placed and built the trees of releases 1.0 and 1.2 again, since their stages
hash ``flow/clock_gates.tcl``; their trees came out byte for byte, so their
routed layouts and DEFs stand as released.

Verdict::

  SIGNOFF PASS txagg_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
  figures: bench_stream_bytes_per_cycle=16 synth_cells=1.0364e+05 die_area_um2=66665 core_area_um2=65532
    cell_area_um2=22517 wire_length_um=1.0558e+06 power_mw=136.99 period_ns=0.8 setup_slack_ns=0.036906
    hold_slack_ns=0.008151 timed_endpoints=1.4582e+05 exceptions=33 excepted_endpoints=1328 max_delays_ns=0.6

``--record`` wrote the 14 main figures to ``runs/signoff.csv`` in place of
r26's. The worst items::

  setup/func/SS 0.036906 ns (at least 0), ba_data[62] to u_window.beat[47]$_DFFE_PP_/D
  hold/func/FF 0.008151 ns (at least 0), u_staging.buffer_data[0][41]$_DFFE_PP_/QN to u_staging.g_bank[0].u_sram.u_macro/wd_in[41]
  hold/shift/FF 0.008151 ns (at least 0), (the same path)
  slew/func/TT 53.583 ps (at most 60), u_sched.g_bank[1].g_head_gate[3].capture_q[12]$_DFF_P_/CLK; 0 of 34912 pins over
  drop/VDD 1.5887 % (at most 3), 11.1 mV at clkbuf_gates_0 (99.576, 51.03)
  drop/VSS 1.6683 % (at most 3), 11.7 mV at clkbuf_leaf_180_clk_core_centre13493 (20.844, 189.54)
  goals power_mw 136.99 (at most 160)
  mutants 28 of 30 and 17 of 20 caught
  faults fault_gate_without_reset and fault_ring_gated both caught

The worst setup path is a block-ack data port into the window manager's
beat register, the class that bound release 1.2 (+64.3 ps there); the
moved capture registers and the larger hold margins left +36.9 ps. The worst
hold is a staging write into its SRAM, whose macro pin is gated.

Power at TT on the workload, from sign-off's figures and
``scripts/power_parts.py`` on ``power/instances.tsv`` of r23 and r27:

==================================  ==============  ==============
Part (mW)                           Release 1.2     Release 1.3
==================================  ==============  ==============
total                               219.0           137.0
macros, by Liberty                  83.73           8.51
macros, stated (55 mW)              55.0            55.0
scan flops                          51.89           46.59
clock trees and gate buffers        22.80           20.91
clock gates (141)                   none            0.19
logic, repair and hold buffers,     5.57            5.80
spares
==================================  ==============  ==============

Of the 82.0 mW saved, 75.2 mW is the macros' Liberty power, which rests on
the kit's memory model charging every clock edge (an estimate); the
registers and the trees give 6.9 mW. The static drop fell from 1.87% and
2.83% to 1.59% and 1.67% on VDD and VSS; the early line through the sign-off
points had given about 2.3% on VSS at 160 mW.

The own checks of the layout and the runs that ``make signoff`` adds all
passed::

  scan: 34869 scan flops, 5 lockup latches, 16 chains of 2179 to 2180 flops
  check_chains: PASS
  hold share 6.07% of standard-cell area, limit 10.0%
  slvt cells 9646, 7.28% of standard cells, limit 25.0%
  slow  clk_core  sinks  31401  insertion  272.1 mean  303.6 max  326.7  skew  54.6 ps
  fast  clk_core  sinks  31401  insertion  167.1 mean  190.6 max  209.0  skew  41.9 ps
  slow  clk_noc   sinks   1555  insertion  318.2 mean  335.2 max  341.4  skew  23.2 ps
  clock_report: PASS
  SCAN PASS 16 chains, 2179 to 2180 flops, 4123 bits checked
  XCHECK PASS 3221 samples   (the gated RTL)
  XCHECK PASS 3221 samples   (the final netlist)

Every other domain's skew lies between 6.4 and 13.6 ps. The hand-off views
were read back once (``VIEWS=build/lp/views openroad -exit
scripts/read_views.tcl``: LEF 315.738 x 211.140 um with 1025 signal pins,
four models of 1045 pins, the netlist with 141 gates and its parasitics at
800 ps, 1,800 spare cells all in the netlist: PASS), and the LEF and pin list
equal release 1.0's (``cmp``).

Not checked here: the release bars (``--release``), which the release run
applies in a fresh clone (``release_1.3.rst``).
