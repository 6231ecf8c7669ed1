r03: first placement of the full design
=======================================

Synthesis, floorplan with the power grid and scan swap, first global
placement, stitching of the 16 chains, port buffers, repair and detailed
placement, at 8 threads, about 10 minutes in all.

=======================  ================
Figure                   Value
=======================  ================
Cells after synthesis    97,475
Cells after placement    103,763
Standard-cell area       18,992 um2
Core                     308.61 x 205.74 um
Utilization              58.9%
SLVT share of cells      1.2%
Worst setup slack        +35.3 ps (bounded crossing, clk_apb to clk_core)
clk_core                 +55.0 ps
clk_noc                  +228 ps
clk_apb                  +299 ps
=======================  ================

The worst clk_core path is the scheduler's tournament: from a key of the
summary through 28 levels of OA332/AO32 cells into a pick register of the
tree, 834 ps of data path. It has about 5.8% of the period left before clock
skew, which the tree will take. The window manager's search, which met by
3 ps in its own synthesis, is the next candidate.

Not run: clock tree, routing, hold. The testbench did not pass on this
commit, so the layout is of RTL that still changes.
