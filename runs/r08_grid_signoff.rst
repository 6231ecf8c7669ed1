r08: whole sign-off with the new supply grid
============================================

The whole flow ran from an empty build folder on commit ``9642c24``: the RTL
of ``a143a97``, the supply grid of r07 (attempt 2b with the macro grid ending
at the macros' edges), the route and ECO stages that route the nets of
leftover markers again, and the ECO stage that strengthens the drivers of
the test-port trees. ``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
then ran the whole sign-off (every group) in 61 minutes, and the project's
own checks after it.

==============================  ==================================
Figure                          Value
==============================  ==================================
Cells after synthesis           101,650 (sign-off's count)
Standard cells, routed          119,729, 21,456 um2
Utilization                     61.2% without fillers
Global-route overflow           0
Router markers                  0 (route and ECO stages)
ECO                             no hold buffer (no pin below 0 ps);
                                one INVx1 of the scan enable tree
                                made INVx2 (299.3 to 216.4 ps)
Setup slack, SS                 +36.6 ps (sign-off)
Hold slack, FF                  -0.8 ps (sign-off), +3.0 ps (flow)
Static drop                     VDD 1.73%, VSS 2.65% (estimate)
Power                           197.0 mW (sign-off, workload run)
Hold buffers                    9,604, 3.65% of standard-cell area
SLVT                            3.11% of standard cells
==============================  ==================================

Sign-off verdict: ``SIGNOFF FAIL``, 26 checks passed, two failed:

::

  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.000814 ns (at least 0), u_regs.u_core.table_wdata[25]$_DFFE_PP_/QN
             to u_sched.g_bank[0].u_state.u_macro/wd_in[25]; 1 of 72128 endpoints miss
        fail hold/shift/FF: -0.000814 ns (at least 0), the same path
  FAIL  drc          3 of 4 items passed
        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
             perpendicular to the M1 length' at (184.44, 17.14) in txagg; stock blocks have none
  PASS  ir           2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  gatesim      14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs, equiv, rtl, crossings, structure, placement, grid, power, macros,
        parasitics, corners, clocks, sdc, bench, coverage, design, lock, size, goals

Both open items of r05 are closed here: the slew of the scan enable tree
passes (13 of 13 electrical items) and the static drop is under 3% on both
rails. Two new misses came up, and each changed the flow:

* Hold. The flow's extraction read the SRAM data pin at +3.0 ps and the
  ECO buffered only pins below 0 ps. The ECO now buffers every register and
  macro data pin under 8 ps whose setup slack takes a buffer, and repeats
  after routing and extracting again, up to three rounds.
* DRC. The router had drawn a vertical M1 jog from 17.127 to 17.163 um
  across the B pin of an XOR2x2 (instance ``_152384_``), whose pin there is
  an 18 nm horizontal bar over a V0 of the cell; the jog and the two via
  pads at its ends widened the M1 over that V0. Detailed routing started on
  M1; it now starts on M2, as the platform's stock flow does, and pins are
  reached by vias from M2. The deck ran on 141 of the die's 704 windows, so
  other such jogs may have stood outside them; with no M1 wire none can.

The next run (r09) is the whole sign-off of the flow with both changes.
