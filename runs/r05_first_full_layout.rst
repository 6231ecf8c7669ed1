r05: first routed layout of the integrated design
=================================================

The whole flow ran on the RTL of commit ``a143a97`` with the flow of
``e711d48``: synthesis, floorplan, scan swap, placement and stitching, clock
trees, global and detailed route, the hold ECO, finishing and the GDS, at 8
threads in about 11 minutes from the floorplan on. Sign-off then ran every
check but the function group (``--only logic,timing,layout,decks,project``).

Two earlier attempts on this RTL stopped, and each changed the flow:

* Global route left one overflowing gcell edge at the south mouth of the pin
  channel between the second and third staging pairs, for every seed tried.
  Each channel carries the pins of two banks; the bottom 8 um of every channel
  now has a soft placement blockage, and the next global route had no
  overflow.
* The clock-tree stage stopped on its own 350 ps limit with clk_core at
  351.7 ps on the placement estimate. The limit binds on the extracted layout
  (291.3 ps below), so the stage now reports it and the clock report of the
  routed layout holds it.

==============================  ==================================
Figure                          Value
==============================  ==================================
Cells after synthesis           101,671 (34,775 registers)
Standard cells, routed          118,826, 21,434 um2
Core, die                       313.58 x 208.98 um, 315.74 x 211.14 um
Utilization                     61.1% without fillers
Global-route overflow           0
Router markers                  0
Hold buffers                    8,507, 3.26% of standard-cell area
SLVT                            3.20% of standard cells
clk_core insertion at SS        252.4 to 291.3 ps, skew 38.9 ps
Worst skew, other clocks (SS)   25.1 ps (clk_phy6)
Scan chains                     16 of 2,171 to 2,172 flops, 5 lockups
==============================  ==================================

Sign-off, as far as it ran:

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    9 of 9 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  power        8 of 8 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 21 pins over; worst u_staging.bank_capture[3][37]$_DFF_P_/SE 0.3272 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.9024 % (at most 3), 27.3 mV at u_phy5.u_fifo.g_64.u_ram.u_high (249.838, 15.024)
        fail drop/VSS: 4.8667 % (at most 3), 34.1 mV at u_fetch.u_fabric_fifo.g_128.u_ram.u_high (5.26, 193.008)
  PASS  macros       27 of 27 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       25 of 25 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          27 of 27 items passed

The checks drc and routing were still running when this record was written,
and the function group (bench, coverage, mutants) ran apart from this run: on
the same RTL, CI's run of lock, design, bench, coverage and mutants passed
(mutants 27 of 30 and 18 of 20). Gate-level simulation has not been run.

The static drop is over the limit on both rails, at the north-west fabric
FIFO and at a 5 GHz PHY FIFO, both small two-clock macros at 2 mW each on
the corners of their groups; the macro power is the specification's stated
figure, so the drop is an estimate.

Setup and hold were met in both modes at SS and FF: functional hold at FF
+10.7 ps, shift hold at FF +0.9 ps. The slew misses are all on the scan
enable tree, whose repair ran only after the clock tree: repair at global
route now includes the nets that case analysis holds, with a 10% slew
margin. Result in the next run.
