r04: first clock tree and route, on a trial netlist
===================================================

The clock-tree, routing, ECO and finishing stages were developed on a
placement of an earlier netlist (the r02 working copy, before the bench
passed), so these figures show what the flow does, not the design as it
stands. Runs were judged at the clock tree and at global route, and detailed
routing started only once global route had no overflow and setup was met.

Clock trees. Hanging the 29 SRAM clock pins on existing register leaves
clocked the macros 60 to 80 ps late (up to 380 ps insertion on clk_core). The
SRAM clock pins are now taken off before the tree and each gets its own
BUFx16f leaf from the net one level above the register leaves, and clk_core is
rooted at a BUFx12f in the die centre.

========  ========================  =========  ===========================  =========
Clock     Insertion after CTS (ps)  Skew (ps)  Insertion after route (ps)   Skew (ps)
========  ========================  =========  ===========================  =========
clk_core  308.4 to 341.5            33.1       267.6 to 298.0               30.4
clk_noc   304.6 to 322.7            18.1       292.2 to 307.9               15.6
clk_phy6  307.5 to 317.9            10.4       302.1 to 313.3               11.2
clk_phy5  310.1 to 327.3            17.1       303.9 to 320.0               16.1
clk_phy2  305.4 to 314.1            8.7        296.7 to 308.3               11.6
clk_apb   305.7 to 315.4            9.8        302.4 to 313.3               10.9
========  ========================  =========  ===========================  =========

Shift-mode hold. With each tree built alone, hold repair of the shift mode put
10,876 hold buffers on the chain hops between domains and cost clk_core 80 ps
of setup. Delaying the five smaller trees at their roots to the clk_core mean
(5 to 8 BUFx4 each) brought that to 4,334 buffers with clk_core setup met.

Global route. Layer adjustments of 0.45, 0.3 and 0.15 on M2 to M4 left 27
overflowing edges; 0.2 on M2 and 0.1 on M3, with M4 to M7 free, gave none.

=================  ===========  ============  =============  ========  =======
Step               Setup (ps)   Hold SS (ps)  Hold FF (ps)   Overflow  Markers
=================  ===========  ============  =============  ========  =======
global route       +31.8        +20.5         +2.5           0         -
detailed route     +38.8        +24.2         +0.5           0         4
=================  ===========  ============  =============  ========  =======

Detailed routing took 3 minutes 14 seconds and 5.9 GB. The four markers are
M4 spacing and short errors where the two rows of block-ack bitmaps are
stacked flush: pin ``rd_out[0]`` of the upper macro lies 48 nm above its
bottom edge, against the lower macro's obstruction. The floorplan now needs a
gap between those rows. Read by OpenSTA on the extracted parasitics, the
functional hold was -1.6 ps at the write data of a staging bank, and the
shift-mode setup failed by 344 ps on the combinational path from
``apb_psel`` to ``apb_pready``, which the shift mode's port budgets leave no
time for; PREADY and PSLVERR are now registered.
