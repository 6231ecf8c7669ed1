r25: first routed layouts of release 1.3
========================================

Run r25 takes the flow of the placed trial (r24, t6) through routing, the
ECO stage and finishing (``make lp``, 8 threads, 3.3 minutes from the tree to
GDS), and then judges the layout in parts before the whole sign-off. It
ended with one change to the flow: gates keep the registers that the RTL
gives them.

Layout A: banks dealt out by location
-------------------------------------

The layout of r24's t6 at commit ``4826cec``. The router's own timing after
the ECO stage, and the project's clock report and cell shares on the routed
layout::

  after setup_wns_ps 59.9 hold_wns_ps 11.5 hold_misses 0 test_tree_slew_ps 278.4 router_violations 0
  slow  clk_core  sinks  31401  insertion  252.7 mean  295.2 max  320.6  skew  67.9 ps
  hold share 5.15% of standard-cell area, limit 10.0%
  slvt cells 11190, 8.69% of standard cells, limit 25.0%

Sign-off on parts of it (``--only power,ir,slack,clocks,electrical,sdc,
constrained,exceptions,goals``, stopped after the first four had passed, when
the layout was replaced)::

  PASS  power        8 of 8 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed      (VDD 1.29%, VSS 1.91%)

The power check's ``instances.tsv`` sums to 82.28 mW by Liberty
(``scripts/power_parts.py``), so with the macros' stated 55 mW the workload
draws about 137.3 mW against release 1.2's 219.0 mW: the macros' Liberty
power fell from 83.73 to 8.51 mW, the registers' from 51.89 to 46.58 mW and
the trees' from 22.80 to 21.25 mW, and the 141 gates draw 0.19 mW.

``--only equiv,rtl,crossings`` on the placed layout (``-D
layout=build/lp/place/txagg.def``) failed::

  PASS  crossings    9 of 9 items passed
  FAIL  equiv        5 of 6 items passed
        fail macros: 4 of 3274 macro inputs differ from the synthesised netlist:
        u_fetch.u_fabric_fifo.g_128.u_ram.u_low/rclk, .../u_low/wclk, .../u_high/rclk, .../u_high/wclk
  FAIL  rtl          4 of 6 items passed
        error registers: 268 of 34913 registers' next states are undecided, with differences elsewhere

The fabric FIFO's two write gates share clock, enable and test enable, and
so do its two read gates, so the placement dealt their macro pins out as
one bank and swapped the low and high pins between the gates. The function
is the same, but the checks pair a macro pin with its driver by name. The
project's own equivalence check (``make equiv`` on the placed netlist)
ended with no answer (exit 2, 6,466 registers of the reference left
unknown), while the synthesized netlist of the same sources, whose gates
keep the RTL's registers, proved equal to the RTL.

Layout B: macro gates kept
--------------------------

Gates that drive a macro pin were left out of the dealing, in a build folder
of its own. The router's timing after the ECO stage was setup +66.0 ps and
hold +11.1 ps, and the equivalence check again ended with no answer (5,867
registers unknown), also with ``clock_gates: as_enables`` in its job. A
register moved to another gate of its bank is not proved, so dealing the
registers out cannot stay.

Layout C: the RTL's split
-------------------------

Without any dealing, the tree stage read 65.5 ps of skew on clk_core
(319.3 to 384.8 ps), against 69.8 ps with it; the head capture of scheduler
bank 1 keeps gates whose registers span about 67 by 80 um, and their
registers arrive 43 ps apart on the placement estimate. Routed at commit
``ce6ef38``::

  after setup_wns_ps 63.1 hold_wns_ps 11.1 hold_misses 0 test_tree_slew_ps 266.3 router_violations 0
  func slow setup_wns_ps 63.1 hold_wns_ps 23.1
  func fast setup_wns_ps 219.0 hold_wns_ps 11.1
  shift fast setup_wns_ps 1933.1 hold_wns_ps 11.1
  scan: 34869 scan flops, 5 lockup latches, 16 chains of 2179 to 2180 flops
  slow  clk_core  sinks  31401  insertion  273.2 mean  305.6 max  328.7  skew  55.5 ps
  fast  clk_core  sinks  31401  insertion  164.9 mean  191.1 max  207.9  skew  43.0 ps
  hold share 5.24% of standard-cell area, limit 10.0%
  slvt cells 9291, 7.20% of standard cells, limit 25.0%

``make equiv`` on its placed netlist: EQUIVALENT (exit 0), mode replace with
free registers, ``scan_en`` and ``test_mode`` held at 0.

=============================  ==============  ==============  ==============
Figure                         A (dealt)       C (RTL split)   Release 1.2
=============================  ==============  ==============  ==============
Router's setup at SS           +59.9 ps        +63.1 ps        +65.7 ps
Router's hold at FF            +11.5 ps        +11.1 ps        +8.0 ps
clk_core insertion at SS       320.6 ps        328.7 ps        315.3 ps
Skew on clk_core at SS         67.9 ps         55.5 ps         31.3 ps
Hold buffers                   5.15%           5.24%           3.48%
SLVT cells                     8.69%           7.20%           8.27%
Placed netlist proved equal    no answer       yes             yes
=============================  ==============  ==============  ==============

The hold share rose from 3.48% with the 3 and 8 ps larger margins; the
skew stays within 80 ps and the insertion within 350 ps. Layout C goes to
the whole sign-off (r26).
