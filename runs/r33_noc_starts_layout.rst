r33: layout of release 1.3.2
============================

Release 1.3.2 is release 1.3.1 with ``eco/noc_starts_rtl.patch`` on its
sources (commit ``c3b017e``), laid out anew in ``build/lp`` by release
1.3.1's stages on release 1.0's floorplan, pins and grid, at ``THREADS=8``.
The patch changes the scheduler's request queue (the oldest entry whose
radio has room is taken, and the entries behind it move up) and the doomed
PPDU's end in the framing stream, so no flop of the clock trees moves and the
flow's settings stay release 1.3.1's. The one layout ran from synthesis to
GDS in ten minutes without a stop, and it is the layout that r34 signs off.

Figures
-------

==================================  ======================  ======================
Figure                              r29 layout 6 (1.3.1)    r33 (1.3.2)
==================================  ======================  ======================
cells after synthesis               117,681                 119,057
starting utilization (floorplan)    57.7%                   58.0%
clk_core tree, SS (flow)            70.2 ps skew            75.6 ps skew,
                                                            321.4 to 397.0 ps
global route, before repair         n/a                     -30.6 ps, overflow 0
global route, repaired              n/a                     +53.9 ps
setup at SS (flow, final)           +53.7 ps                +65.7 ps
hold at FF (flow, final)            +11.1 ps                +11.1 ps
router violations                   0                       0
DEF sha256                          ``d40ae1adef00``        ``0decf4ad0fbb``
==================================  ======================  ======================

The route stage's global route left two overflowing gcell edges with seed 2,
and seed 3 routed clean, as in r29. The tree's skew by the flow's own count
(75.6 ps) stays under the stage's limit of 80 ps; sign-off's clock checks
and the project's clock report judge the routed tree (r34). The cell count
rose by 1,376 over r29's sixth layout, more than the queue's shifting
multiplexers (about 250 cells) explain. r29's six layouts, whose sources
differed only in how the bitmaps and the parked walk were clocked, ranged
from 116,834 to 118,950 cells; the cause of the spread was not traced.

The abstract ``build/lp/views/txagg.lef`` equals release 1.0's
(``cmp``). In the same build folder, ``make lp131-views`` rebuilt release
1.3.1 as released in ``build/lp131``; its DEF is byte for byte r31's
(``d40ae1adef00``) and its LEF equals release 1.0's.

The floorplan check of the placed layout prints one pending item::

  PENDING starting utilization 58.0%, planned 54% (check_floorplan-lp-starting_utilization in signoff/pending)
  check_floorplan: PASS

A sign-off of the layout's groups alone (slack, power, ir, clocks) was
started beside the bench work and stopped after 17 minutes, once the bench
cases had landed, in favour of the whole sign-off r34; it reported nothing.
