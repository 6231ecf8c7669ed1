r29: trial layouts of release 1.3.1
===================================

Release 1.3.1 is release 1.3 with ``eco/ports_rtl.patch`` on its gated
sources, laid out anew in ``build/lp`` by release 1.3's stages on release
1.0's floorplan, pins and grid, at ``THREADS=8``. The repair adds about 3,700
flops, 3,072 of them the retransmission bitmaps of the packer's three send
contexts, and synthesis went from 103,665 cells to between 116,834 and
118,950. Six layouts were run before the one that was signed off (r30); each
stopped at the first stage that failed.

Clock gates of the bitmaps
--------------------------

The first layout gave each 64-bit bitmap group a gate of its own, and the
clock tree stage stopped on clk_core's skew::

  clk_core sinks 35096 insertion_ps 303.3 to 414.8 skew_ps 111.5
  414.8 network latency u_pack.g_send[1].u_send.g_bank[1].bits_q[62]$_DFFE_PP_/CLK

Every other gate of the design drives at most 32 registers, so the second
layout split each group over two gates of 32. The skew fell only to 92.7 ps,
with bitmap registers still the latest (410.8 ps rising). A traced gate of
context 0 stands about 100 um east of the tree buffer that feeds its gate
buffer (x 205.6 and 305.2 um). Why the stage's raising of late gate buffers
did not bring these in was not worked out. The third layout put the bitmaps
on the free clock, and the tree met the skew limit (67.8 ps).

Global route
------------

The third layout stopped at global route with two overflowing gcell edges
at the die's south edge under staging bank 3 (x 94.0 to 95.2 um). The log
showed that only the first seed overflowed, and by one track on the
adjusted capacity, with free tracks left::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  route: seed 2 leaves 1 overflowing gcell edges
  [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category
  "Global route" are from an earlier global route; ...
  route: seed 3 leaves 1 overflowing gcell edges

Seeds 3 to 7 routed clean, but each wrote seed 2's markers into its report,
and ``flow/route.tcl`` counted them. The stage now clears the marker
category before each seed (commit ``86c8c5f``). Release 1.3's layout, whose
first seed routes clean, was rebuilt with the change in ``build/lp13`` and
its DEF is byte for byte r27's (``9ac21c021259``). The fourth layout, the
third's design, then routed with no overflow and no router violation.

The parked walk
---------------

The review of the patch (``doc/design_review.rst``, D4) found the window
manager's parked walk, 43 registers, behind one gate, above the 40 of the
gate rule. Split over two gates, its registers came first on the tree and
the clock tree stage stopped again::

  clk_core sinks 35141 insertion_ps 307.5 to 393.2 skew_ps 85.7
  264.3 network latency u_window.park_first_lane$_DFF_P_/CLK

The parked walk is loaded only in PARK and now takes the free clock. The
same layout also had the end-token FIFO's write side reset with the core
reset alone (D1), which changes no behaviour.

Figures
-------

====  ==============================  ========  ===========  =============  ========
Run   Design                          Cells     Tree skew    Stopped at     Setup
                                                (clk_core)
====  ==============================  ========  ===========  =============  ========
1     bitmap gates of 64              116,834   111.5 ps     clock tree     n/a
2     bitmap gates of 32              118,875   92.7 ps      clock tree     n/a
3     bitmaps on the free clock       118,721   67.8 ps      global route   +51.6 ps
                                                                            (tree)
4     as 3, route stage mended        118,721   67.8 ps      none, GDS      +61.6 ps
5     D1, park walk over two gates    118,950   85.7 ps      clock tree     n/a
6     D1, park walk on the free clock 117,681   70.2 ps      none, GDS      +53.7 ps
====  ==============================  ========  ===========  =============  ========

Layout 6 is r30's. Its routed layout has no router violation, setup
+53.7 ps at SS and hold +11.1 ps at FF by the flow's final report, and the
own clock report reads clk_core insertion 328.9 ps and skew 63.8 ps at SS.
Placement density after the tree is 66.5%, against release 1.3's 62%.
Layout 4 was not signed off. The cell counts are synthesis's.
