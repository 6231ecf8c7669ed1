r26: first whole sign-off of release 1.3
========================================

Run r26 is the whole sign-off of r25's layout C (the RTL's split of the
banks) at commit ``ce6ef38``: ``make signoff SIGNOFF_RELEASES=1.3
LP_SIGNOFF_ARGS=--record SIGNOFF_THREADS=12``, 57.2 minutes with the views
and the own checks. It failed on one check::

  SIGNOFF FAIL txagg_lp (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, record
  FAIL  clocks       23 of 25 items passed
        fail slew/func/TT: 71.995 ps (at most 60), u_sched.g_bank[1].g_head_gate[3].capture_q[20]$_DFF_P_/CLK; 26 of 34912 pins over
        fail slew/shift/TT: 71.995 ps (at most 60), (the same pin); 26 of 34912 pins over
  PASS  faults       2 of 2 items passed
  figures: power_mw=137.43 setup_slack_ns=0.070215 hold_slack_ns=0.008637 ir_drop_pct=1.5694

Everything else passed: the bench, coverage, mutants (28 of 30 and 17 of
20), the gate-level runs, equiv and rtl, structure and crossings, frozen
(ports, pins, pin order and outline of release 1.0), drc, lvs, routing,
slack in both modes at every corner (gating checks included), power, ir
and the goals (power 137.43 mW of at most 160). The own checks passed
(16 chains of 2,179 to 2,180 flops, hold buffers 5.24%, SLVT 7.20%, clk_core
insertion 328.7 ps and skew 55.5 ps), and so did the scan shift simulation
of the routed netlist and the four-state check of the gated RTL and of the
final netlist. ``--record`` wrote the 14 main figures to ``runs/signoff.csv``.

The 26 pins are the registers of two head capture gates of scheduler bank
1 (``g_head_gate[1]`` and ``[3]``), whose registers stood where their
readers pulled them, over 67 by 80 um. A gate drives its registers without
a buffer under it, so its clock net spans the whole spread. A stage of
clock-pin slew at TT (OpenROAD on the final DEF and SPEF) read the same
pins at 70 to 71 ps; no other clock pin of the layout passed 55 ps.

Fix
---

The placement now moves a gate's registers in to within a reach of its
centroid on either axis, before the gate is placed there. Two layouts were
made (8 threads, 4 minutes each from synthesis to GDS):

=============================  ==============  ==============  ==============
Figure                         r26 (no reach)  reach 20 um     reach 15 um
=============================  ==============  ==============  ==============
Registers moved in             0               84              304
Worst clock-pin slew at TT     71.0 ps         58.6 ps         under 55 ps
Router's setup at SS           +63.1 ps        +50.5 ps        +43.2 ps
Router's hold at FF            +11.1 ps        +11.2 ps        +11.4 ps
clk_core insertion at SS       328.7 ps        334.1 ps        326.7 ps
Skew on clk_core at SS         55.5 ps         51.6 ps         54.6 ps
Hold buffers                   5.24%           5.83%           6.07%
=============================  ==============  ==============  ==============

At 20 um the worst pin kept only 1.4 ps to the limit, against the 1 ps by
which sign-off read r26's worst pin above this script, so the reach is
15 um. The moved registers cost setup slack on their data paths, which the
repairs keep positive. The layout with a reach of 15 um goes to the next
whole sign-off (r27).

The mutants drawn on the gated sources leave five survivors, two in the
draw over all modules (6, 10) and three in control logic (91, 100, 104);
``doc/testbench.rst`` gives their reasons.
