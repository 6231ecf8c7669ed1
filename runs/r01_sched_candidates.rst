r01: first synthesis and SCHED_CANDIDATES
=========================================

The full design was synthesized at the slow corner, LVT with SLVT logic
allowed, once for each of the three values of ``SCHED_CANDIDATES`` that the
plan allows, before any layout. The parameter is set once, to the value that
brings the cell count nearest 50,000.

=================  ======  =========  ==========  ===================
SCHED_CANDIDATES   Cells   Registers  Area um2    Worst slack (ideal)
=================  ======  =========  ==========  ===================
8                  95,009  32,755     33,578      -417 ps
16                 94,118  32,953     33,732      -351 ps
32                 98,534  33,402     34,252      -345 ps
=================  ======  =========  ==========  ===================

Area includes the 18,383 um2 of macros. 16 gives the fewest cells and stays
the default. Every value is nearly twice the planned 50,000 cells. The
registers explain most of it: the scheduler's 512-entry summary alone holds
about 12,800 flops (16-bit deficit, session, enable and the two exclusion
flags for each TID), and the window manager and the stream hold about 3,900
and 2,100. The limit on the synthesized netlist (1.5 times the locked 100,000)
is met; the count against the planned 50,000 stays open in the README.

The worst slacks of this run came from the raw reset ports through the
test-mode bypass of the reset synchronizers (record r02), not from clk_core
logic, whose worst path met by 92 ps with ideal clocks and wires estimated by
fanout.
