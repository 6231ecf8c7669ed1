r17: whole sign-off of the grade with release 1.0's pins
========================================================

The layout of commit ``26eef1f`` (release 1.1's sources at 800 ps, pins
copied from release 1.0's floorplan, no spare sets) was judged by ``signoff
run signoff/txagg_1250.toml -j 4``. It ran 91 minutes, beside other work on
the machine.

::

  PASS  frozen       4 of 4 items passed, 643 s
  PASS  ir           2 of 2 items passed, 2592 s
  FAIL  electrical   12 of 13 items passed, 2210 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: ba_data[3], rst_phy5_n
  PASS  slack        36 of 36 items passed, 2220 s
  FAIL  record       runs/signoff.csv has no row for txagg_1250: run once with --record, and commit it
  SIGNOFF FAIL txagg_1250 (not signed off): 28 passed; failed: electrical, record

Every other check passed: bench, coverage, mutants, gatesim, equiv, rtl,
crossings, slack and corners, clocks, sdc, constrained and exceptions,
placement, routing, grid, drc and lvs. The record check fails until a run
with ``--record`` writes the grade's rows.

=================================  ==========================  ==========================
Figure                             Release 1.0 (r11, 941 ps)   r17 (800 ps)
=================================  ==========================  ==========================
Setup at SS, functional            +87.9 ps                    +70.1 ps
Hold, worst (FF)                   +6.7 ps                     +6.2 ps (shift)
Router's last setup at SS          +87.9 ps                    +61.4 ps
Power at TT                        197.4 mW                    218.6 mW
Static drop, VDD and VSS           1.72%, 2.64%                1.90%, 2.83%
Cell area                          21,400 um2                  21,627 um2
Wire length                        986,006 um                  995,850 um
=================================  ==========================  ==========================

The worst clk_core path at SS runs from ``ba_data[51]`` (330 ps outside the
block) through the port buffer and six AO22 cells of the block-ack beat's
lane select into ``u_window.beat[56]``. The router's last timing read it
8.7 ps worse than sign-off's extraction, so the setup margin of 50 ps has
room. The static drop is within 3% on both rails with the grid of release
1.0, and row G3's change to the grid is not needed (estimates, from the
macros' stated power).

The port check: in the grade's netlist, ``ba_data[3]`` drives its port
buffer and two AO22 gates, and ``rst_phy5_n`` drives the first stage of a
reset synchronizer beside a buffer named ``rebuffer7496``. Both nets held one
port buffer after ``buffer_ports`` and were split by later repair: the
reset's net already within the placement stage, the data bit's in a later
stage (its placed netlist still had the port buffer alone). Release 1.0 has no such net, because its
ports have more slack at 941 ps.

Fix: in the grade, every port net that holds only its port buffer after
``buffer_ports`` is marked dont-touch, so no later repair changes it. Made
for every grade, the same change moved release 1.0's layout (DEF sha256
``3e5a9c9f...`` in place of ``ba2898fe...``), so it is a setting of the grade
(``hold_port_nets``) and release 1.0 keeps its layout. The next layout (r18)
has no port on logic, by the netlist's ports read one by one, and adds the
spare sets of row G4.
