Release 1.0
===========

Release 1.0 of ``txagg`` is built from commit ``56a0c02``, tagged ``v1.0``.
A fresh clone of that commit with an empty build folder ran
``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release`` (run r12): the
flow from synthesis to GDS, the hand-off views, the sign-off command with
the release bars, and the project's own checks. The routed DEF and the GDS
of r12 are byte for byte those of r11, so every figure of r11 holds for the
release.

Verdict
-------

::

  Note: [FLOW-046] the latest path runs from u_pack.operand_q[10]$_DFF_P_/QN to u_pack.u_budget.high_q[27]$_DFF_P_/D, by a timing of the whole that report_checks repeats with longer wires and less repair; report_estimate (in the flow synth_estimate.txt) shows the paths, figures and operators behind FLOW-040
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        18 of 18 items passed, 29 s
  PASS  coverage     3 of 3 items passed, 33 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    7 of 7 items passed, 86 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 189 s
  PASS  crossings    9 of 9 items passed, 328 s
  PASS  equiv        6 of 6 items passed, 720 s
  PASS  lvs          7 of 7 items passed, 893 s
  PASS  grid         7 of 7 items passed, 1106 s
  PASS  gatesim      20 of 20 items passed, 1246 s
  PASS  power        8 of 8 items passed, 1483 s
  PASS  rtl          7 of 7 items passed, 1522 s
  PASS  mutants      2 of 2 items passed, 1549 s
  PASS  electrical   13 of 13 items passed, 1584 s
  PASS  parasitics   3 of 3 items passed, 1586 s
  PASS  corners      11 of 11 items passed, 1591 s
  PASS  slack        36 of 36 items passed, 1596 s
  PASS  ir           2 of 2 items passed, 1899 s
  PASS  macros       27 of 27 items passed, 1928 s
  PASS  drc          3 of 3 items passed, 2005 s
  PASS  exceptions   3 of 3 items passed, 3545 s
  PASS  constrained  19 of 19 items passed, 3547 s
  PASS  clocks       25 of 25 items passed, 3547 s
  PASS  sdc          27 of 27 items passed, 3548 s
  PASS  routing      6 of 6 items passed, 3780 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_stream_bytes_per_cycle=16 synth_cells=1.019e+05 die_area_um2=66665 core_area_um2=65532 cell_area_um2=21400 wire_length_um=9.8601e+05 power_mw=197.45 period_ns=0.94118 setup_slack_ns=0.087916 hold_slack_ns=0.006653 timed_endpoints=1.4526e+05 exceptions=33 excepted_endpoints=1326 max_delays_ns=0.6
  SIGNOFF PASS txagg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` (r11)
and found them within its bounds.

Figures against the README
--------------------------

The release run's figures equal those of r11, which the README gives, so no
figure of the README had to be corrected.

=============================  ==================  ==================
Figure                         README (r11)        Release (r12)
=============================  ==================  ==================
Setup slack, SS                +87.9 ps            +87.9 ps
Hold slack, FF                 +6.7 ps             +6.7 ps
Static drop VDD, VSS           1.72%, 2.64%        1.72%, 2.64%
Power at TT                    197.4 mW            197.4 mW
Cells after synthesis          101,904             101,904
Standard-cell area             21,400 um2          21,400 um2
Die area                       66,665 um2          66,665 um2
Stream rate                    16 bytes per cycle  16 bytes per cycle
Hold buffers, SLVT             3.72%, 5.43%        3.72%, 5.43%
clk_core skew, insertion (SS)  29.7, 310.9 ps      29.7, 310.9 ps
Mutants caught                 28 of 30 (r11)      29 of 30
=============================  ==================  ==================

Only the mutant count moved, because the bench run ``flush_held`` joined the
bench after r11 and catches mutant 16.

Own checks
----------

All five passed on the released layout and netlist.

=================  ==============================================================
Check              Result on the released layout
=================  ==============================================================
check_chains       16 chains of 2,171 to 2,172 flops, 5 DLLx1 lockups, every
                   domain change through a lockup in the order clk_phy2,
                   clk_phy5, clk_phy6, clk_apb, clk_noc, clk_core, PASS
cell_shares        hold buffers 3.72% of standard-cell area (limit 10%), SLVT
                   5.43% of cells (limit 25%), PASS
clock_report       skew at most 29.7 ps (clk_core, SS), clk_core insertion
                   281.2 to 310.9 ps at SS, PASS
scan-sim           SCAN PASS, 16 chains, 4,126 bits through every chain of the
                   routed netlist
xcheck             XCHECK PASS, 3,221 samples
=================  ==============================================================

Hold buffers and delay cells of the routed netlist, counted by
``scripts/cell_shares.tcl`` of ``b3e0314`` on the released layout:

======================  ======  ==========
Cell                    Count   Area (um2)
======================  ======  ==========
BUFx2_ASAP7_75t_L       6,779   494.2
BUFx4_ASAP7_75t_L       2,954   301.5
BUFx2_ASAP7_75t_SL      2       0.1
delay cells (HB)        0       0.0
total                   9,735   795.8
======================  ======  ==========

That is 3.72% of the 21,399.9 um2 of standard cells (119,460 cells).

The chain check on the released layout, and the same check on a bad chain
order, made by ``tests/cases/chain_without_lockup.tcl`` from the same layout
(chain 0 joined from clk_apb to clk_noc around its lockup latch):

::

  scan: domain order clk_phy2 clk_phy5 clk_phy6 clk_apb clk_noc clk_core, lockup cell DLLx1_ASAP7_75t_L
  chain  0 length 2171 inverted 1 lockups 4  clk_phy2:583 clk_phy5:583 clk_phy6:583 clk_apb:222 clk_noc:200
  chain  0 lockup scan_lockup_0_clk_phy5 clk_phy2>clk_phy5
  chain  0 lockup scan_lockup_0_clk_phy6 clk_phy5>clk_phy6
  chain  0 lockup scan_lockup_0_clk_apb clk_phy6>clk_apb
  chain  0 lockup scan_lockup_0_clk_noc clk_apb>clk_noc
  chain  1 length 2171 inverted 1 lockups 1  clk_noc:1342 clk_core:829
  chain  1 lockup scan_lockup_1_clk_core clk_noc>clk_core
  chain  2 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  3 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  4 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  5 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  6 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  7 length 2172 inverted 0 lockups 0  clk_core:2172
  chain  8 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  9 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 10 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 11 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 12 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 13 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 14 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 15 length 2172 inverted 0 lockups 0  clk_core:2172
  scan: 34738 scan flops, 5 lockup latches, 16 chains of 2171 to 2172 flops
  scan: order written to build/scan/chain_order.txt
  check_chains: PASS

::

  scan: domain order clk_phy2 clk_phy5 clk_phy6 clk_apb clk_noc clk_core, lockup cell DLLx1_ASAP7_75t_L
  MISS chain 0 goes from clk_apb to clk_noc at u_rxdma.stage_south\[36\]$_DFF_P_ without a lockup latch
  chain  0 length 2171 inverted 1 lockups 3  clk_phy2:583 clk_phy5:583 clk_phy6:583 clk_apb:222 clk_noc:200
  chain  0 lockup scan_lockup_0_clk_phy5 clk_phy2>clk_phy5
  chain  0 lockup scan_lockup_0_clk_phy6 clk_phy5>clk_phy6
  chain  0 lockup scan_lockup_0_clk_apb clk_phy6>clk_apb
  chain  1 length 2171 inverted 1 lockups 1  clk_noc:1342 clk_core:829
  chain  1 lockup scan_lockup_1_clk_core clk_noc>clk_core
  chain  2 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  3 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  4 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  5 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  6 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  7 length 2172 inverted 0 lockups 0  clk_core:2172
  chain  8 length 2171 inverted 1 lockups 0  clk_core:2171
  chain  9 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 10 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 11 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 12 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 13 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 14 length 2171 inverted 1 lockups 0  clk_core:2171
  chain 15 length 2172 inverted 0 lockups 0  clk_core:2172
  MISS lockup latch scan_lockup_0_clk_noc is on no chain
  scan: 34738 scan flops, 5 lockup latches, 16 chains of 2171 to 2172 flops
  scan: order written to /var/cache/txagg-bad/order.txt
  check_chains: FAIL, 2 misses

Views built and read back
-------------------------

``make views`` wrote every view of ``doc/integration.rst`` into
``build/views`` of the clean checkout: the routed database and its DEF, the
GDS, the LEF abstract, the four timing models (SS and FF, ``func`` and
``shift``), the routed netlist, the SPEF under both corner names, the SDC of
each mode, the scan chain order and the pin file.

The LEF and each timing model were then read once into a fresh OpenROAD
session, with ``txagg`` as a black box in a small top netlist, and clocks
and scan port delays set as a top would set them. This was a one-off
reading and is not a committed test.

===================  =================================================================
Item                 Found
===================  =================================================================
LEF                  a BLOCK of 315.738 x 211.14 um, 1,025 signal pins, VDD (POWER)
                     and VSS (GROUND) with 58 M9 shapes each, obstructions on M1
                     to M9 and the threshold layers
Functional models    1,025 pin bits in 20 buses, clock pins on all six clocks;
(SS and FF)          arcs: 924 clock-to-output, 563 setup, 528 hold, 6 each of
                     minimum and maximum clock tree path, period and pulse width.
                     From the top: setup from every ``scan_in``, no hold (the
                     functional constraints exclude hold from ``scan_in``), and
                     every ``scan_out`` timed
Shift models         the same pins and clocks; 924 clock-to-output, 544 setup,
(SS and FF)          544 hold. Every chain has setup and hold arcs from
                     ``scan_in`` and a clock-to-output arc to ``scan_out``, each
                     on the clock root of its first or last flop (16 of 16).
                     From the top all 16 are timed both ways
===================  =================================================================

In the shift model at SS, ``scan_in[0]`` needs its data held 178.1 ps after
the edge at ``clk_phy2`` (114.5 ps at FF), because the port's budget counts
from the clock's arrival at the registers, and ``scan_out[15]`` changes
486.4 ps after the edge at ``clk_core``.

Not looked at in the read-back: the SDC and SPEF files, the GDS, the
accuracy of the functional arcs against timing of the block with its
parasitics, and the abstract in a real top placement or route.

What was not checked
--------------------

* The drc check runs the kit's deck on a draw of 141 of the die's 704
  windows. On the released layout four draws passed: the release run's own
  and three runs of ``signoff run --only drc`` with ``--seed`` 2, 3 and 4.
  Counted by the extent of each window, they cover 361 distinct windows, so
  343 of the 704 have not been checked on this layout.
* ``scan_en`` and ``test_mode`` have no arcs in any timing model, since both
  modes hold them by case analysis.
* The kit has no layout for its SRAM stand-ins, so their cells in the GDS are
  empty and the layout checks take them as their LEF pins.
* Timing through the SRAM macros and the power and static drop rest on the
  macros' typical-only views and stated power, so they are estimates.
* Mutants 12 and 100 survive the bench (``doc/testbench.rst``); 16 was
  caught by ``flush_held`` in this run's mutant check.
* The Murphi model of the window pipeline is cut down to finish in five
  minutes (``doc/unit_window.rst``), and ``make model`` is not part of CI or
  of this run.
