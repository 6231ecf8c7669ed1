r09: whole sign-off passes
==========================

The flow of commit ``a59636b`` (RTL of ``a143a97``) ran from the route stage
on, with the routes starting on M2 and the hold ECO in rounds, then
``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` ran the whole
sign-off (every group, both modes, SS, TT and FF with extracted parasitics)
in 67 minutes and the project's own checks after it. Every stage before the
route stage was that of r08, built from an empty build folder in the same
session. ``runs/signoff.csv`` holds the figures that this run recorded.

==============================  ==================================
Figure                          Value
==============================  ==================================
Cells after synthesis           101,650, 34,775 registers
Standard cells, routed          119,752, 21,457 um2
Core, die                       313.58 x 208.98 um, 315.74 x 211.14 um
                                (66,665 um2)
Utilization                     61.2% without fillers
Global-route overflow           0
Router markers                  0 (route and ECO stages)
ECO                             19, 3 and 1 hold buffers in three
                                rounds; one INVx1 of the scan enable
                                tree made INVx2 (290.0 to 217.6 ps)
Setup slack, SS                 +33.9 ps (functional mode)
Hold slack                      +6.3 ps (shift, FF), +7.1 ps
                                (functional, FF)
Static drop                     VDD 1.73% (12.1 mV), VSS 2.65%
                                (18.5 mV), both at the north-west
                                fabric FIFO (estimate)
Power                           197.0 mW at TT on the workload run,
                                128.1 mW of it in the macros (estimate)
Signal wire                     976,551 um on M2 to M7, none on M1
Hold buffers                    9,627, 3.66% of standard-cell area
SLVT                            3.11% of standard cells
clk_core insertion at SS        286.8 to 333.1 ps, skew 46.3 ps
Worst skew, other clocks (SS)   24.4 ps (clk_phy6)
Scan chains                     16 of 2,171 to 2,172 flops, 5 lockups
==============================  ==================================

Verdict and checks, from the run's report:

::

  PASS  lock, design, bench (15 of 15), coverage (3 of 3), mutants (2 of 2)
  PASS  gatesim      14 of 14 items passed
  PASS  size, structure, placement, crossings (9 of 9), grid, equiv, lvs, rtl
  PASS  power        8 of 8 items passed
  PASS  macros       27 of 27 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.7273 % (at most 3), 12.1 mV at u_fetch.u_fabric_fifo.g_128.u_ram.u_high
        drop/VSS: 2.6471 % (at most 3), 18.5 mV at u_fetch.u_fabric_fifo.g_128.u_ram.u_high
  PASS  drc          3 of 3 items passed
        note: the deck ran on 141 of the die's 704 windows; --seed draws others
  PASS  exceptions, clocks (25 of 25), constrained (19 of 19), sdc (27 of 27)
  PASS  routing      6 of 6 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS txagg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths: setup at SS from ``u_sched.back_quantum_q[1][0]`` to
``u_sched.ring_q[30][202]``; functional hold at FF from
``u_regs.u_core.table_wdata[31]`` to the TID state SRAM's ``wd_in[31]``;
shift hold at FF from ``scan_in[8]`` into the scheduler ring.

The deck ran on a sample of windows. The same layout, built in a second
checkout with the same flow files, passed drc on another draw of 141 windows
(``--seed 2``), and the layout of this run passed a third draw (``--seed 3``,
``signoff run --only drc``), as well as the draw of the whole run: at most
423 of the die's 704 windows have been checked.

The project's own checks of the final layout all passed: ``check_chains``
(16 chains, domain order and lockups), ``cell_shares`` (hold buffers 3.66%
against 10%, SLVT 3.11% against 25%), ``clock_report`` (table above), the
shift simulation through every chain of the final netlist (``SCAN PASS``,
4,127 bits) and the four-state check of the outputs after reset
(``XCHECK PASS``, 3,221 samples).

Setup slack fell from +88.7 ps in r05 to +33.9 ps. The worst path lies
inside the scheduler, between two of its registers; between the two runs
the supply grid changed (denser M5 over the macros, wider M8 and M9) and
the routes moved off M1. Which of these cost the slack was not analysed.
