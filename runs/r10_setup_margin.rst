r10: why setup fell after r05, and the repair margin
=====================================================

Setup slack at SS fell from +88.7 ps in r05 to +36.6 ps in r08 and +33.9 ps
in r09. The worst paths of r05 and r09 were read from their sign-off reports,
and the nets of the r09 path were measured on the layout that its sign-off
exported.

Worst path of r05 (+88.7 ps): ``u_fetch.u_core.g_radio[1].u_radio.gen_addr_q[2]``
to ``gen_addr_q[34]``, 778 ps from the launch clock pin to D through 26
cells, 25 of them SLVT. The launch register's clock arrived 267.7 ps after the edge and the
capture register's 229.1 ps, 21 ps net of reconvergence.

Worst path of r09 (+33.9 ps): ``u_sched.back_quantum_q[1][0]`` to
``u_sched.ring_q[30][202]``, the deficit adder of the scheduler's ring.

=============================  ==========================================
Part of the path               r09
=============================  ==========================================
Data, clock pin to D           834 ps through 22 cells
Cells                          19 of 22 LVT, 12 of them full adders or
                               majority gates of the carry chain
Wire                           one net of 47 um (the start register's
                               inverter, fanout 16, 40.5 um on M6); the
                               other 19 nets under 10 um, on M2 and M3
Placement                      every cell of the chain inside a box of
                               5 x 10 um at (186, 69)
Clock                          launch 304.9 ps, capture 261.0 ps, so
                               30.2 ps against the path net of 13.7 ps
                               reconvergence
Hold buffer at the end         ``hold13648`` (BUFx2), 23.6 ps
=============================  ==========================================

The path does not detour. Only 4.3 um of its wire is on M5, none of it over
a macro, so the denser M5 straps over the macros did not cost this path. The
scheduler's logic on this path is not spread: the chain sits in one place.
The loss is in cell delay, in the clock tree's skew between two leaves of
clk_core (insertion 252.4 to 291.3 ps in r05, 286.8 to 333.1 ps in r09), and
in a hold buffer on a setup-critical endpoint.

The common cause is that the flow's setup repair aimed at 0 ps. The route
stage of r09 read +14.8 ps on global routes and stopped once every endpoint
was positive; hold repair then inserted buffers down to that same zero, and
sign-off ended 4 ps from the routed estimate (+30.1 ps). Which path ends up
worst, and by how much, then depends on where the estimate's error of a few
tens of ps falls, which moved with the grid change of r07 (placement and
clock tree both changed). In r05 the same adder was not among the five worst
paths of clk_core.

Fix: setup repair after the clock tree and on global routes aims at 50 ps
(``repair_timing -setup_margin 50``), and hold repair keeps that margin
(``-setup_margin`` on the hold repair too). The clock tree and the grid were
left as they were.

The run: the RTL of ``a923b3e`` (fixes F1 and F2) and the flow of
``b7616a8`` were built from synthesis to GDS in the project's build folder,
and ``signoff run --only slack,electrical,clocks`` was started on it; slack
and electrical passed, and clocks was stopped unfinished to free the cores
for the clean run (r11). The own checks ran in full.

=============================  ================  ================
Figure                         r09               r10
=============================  ================  ================
Cells after synthesis          101,650           101,925
Global route, before repair    +14.8 ps          +28.8 ps
Global route, after repair     +21.5 ps          +74.8 ps
Routed (flow)                  +30.1 ps          +82.8 ps
Setup slack, SS (sign-off)     +33.9 ps          +87.9 ps
Hold slack, FF (sign-off)      +6.3 ps           +6.7 ps
Standard cells, routed         119,752           119,460
Standard-cell area             21,457 um2        21,400 um2
Hold buffers                   9,627, 3.66%      9,735, 3.72%
SLVT                           3.11%             5.43%
clk_core insertion at SS       286.8 to 333.1    281.2 to 310.9
clk_core skew at SS            46.3 ps           29.7 ps
=============================  ================  ================

The worst setup path of r10 is the packer's budget adder
(``u_pack.u_budget.low_q[0]`` to ``u_pack.u_budget.budget[27]``), again a
compact carry chain of full adders with short M2 and M3 wires. The margin
cost 2.3 points of SLVT and 108 hold buffers, and took no standard-cell
area. Static drop and power were not run on r10; they are in r11.
