Melanite-TXAGG integration notes
================================

The SoC top holds one instance of ``txagg``, a flat hard block of about 271 x
181 um in ASAP7. Its outline is set from the first synthesis and frozen at RTL
freeze. The fabric connects on the west edge, the MAC, APB and receive DMA on
the north edge, the three PHYs on the east edge, and the receive DMA's onward
bus and the test controller on the south edge. The ports and registers are
specified in the interface document, and the pin sides, port budgets and grid
in the plan.

Hand-off views
--------------

======================  ======================================================
View                    Contents
======================  ======================================================
Routed database         the block's final OpenROAD database
GDS                     the layout with the SRAM macros merged in
LEF                     outline, pins with layer and position, the VDD and VSS
                        straps on M9 as supply pins, obstructions on M1 to M8
Liberty                 a timing model of the block, one file for each corner
                        (SS and FF), functional mode
Netlist                 the routed Verilog netlist, with scan flops, lockup
                        latches and clock trees
SPEF                    the extracted parasitics of the routed block
SDC                     one file for each mode (``func`` and ``shift``)
Scan chain order        the flops of each chain from ``scan_in`` to
                        ``scan_out``, with the lockup latches and the inversion
                        from ``scan_in`` to each flop
Pin placement           edge, layer and position of every pin, the
                        pass-through pins included
======================  ======================================================

The views are produced by the Makefile from the routed database once the
layout exists. No layout has been made yet, so none of these views has been
delivered. Figures in the Liberty model that rest on the typical-only SRAM
views are estimates.

Clocks and resets
-----------------

The SoC must provide six mutually asynchronous clocks, each at its port.

=========  ==========  ==============  =====
Clock      Frequency   Source          Edge
=========  ==========  ==============  =====
clk_core   1.0625 GHz  SoC PLL         north
clk_noc    800 MHz     fabric PLL      west
clk_phy6   640 MHz     6 GHz radio     east
clk_phy5   320 MHz     5 GHz radio     east
clk_phy2   160 MHz     2.4 GHz radio   east
clk_apb    200 MHz     peripheral PLL  north
=========  ==========  ==============  =====

Port delays count from the mean clock arrival at the block's port registers,
so the SoC balances its own registers against the insertion delay that the
Liberty model gives for each clock (for clk_core at most 350 ps at SS). Each
PHY port must get its radio's clock, or that clock's phase, at the boundary,
because its budget is half the period each way.

Each domain has an active-low reset (``rst_core_n``, ``rst_noc_n``,
``rst_phy6_n``, ``rst_phy5_n``, ``rst_phy2_n``, ``rst_apb_n``) on the edge of
its clock. A reset may be asserted and released at any time, independently of
the others. It must be held low for at least 50 ns with every clock running,
because both edges are synchronized inside the block and a reset that no clock
samples has no effect. ``rst_noc_n`` must be asserted together with the
fabric's reset, because a noc reset ends the block's record of the reads that
it has outstanding. In functional mode ``test_mode`` and ``scan_en`` are held
at 0.

AXI read manager
----------------

The block issues only 16-byte INCR bursts of at most 16 beats, so its AR
channel has no size or burst type and a 4-bit length. At the SoC top the
fabric's AR inputs are tied as follows.

==============  ======  ===================================
Fabric signal   Value   Reason
==============  ======  ===================================
ARSIZE          3'b100  16-byte beats
ARBURST         2'b01   INCR
ARLEN[7:4]      4'b0    bursts never exceed 16 beats
==============  ======  ===================================

The block has no ARLOCK, ARCACHE, ARPROT, ARQOS or ARREGION port, and the SoC
ties these to the fabric's values for ordinary data reads. The fabric must
accept 16 outstanding bursts on the IDs 0 to 3, return bursts of one ID in
order, and may interleave the beats of different IDs.

Receive DMA pass-through
------------------------

The receive DMA's 256-bit write bus and its valid enter at ``rxdma_in_`` on
the north edge and leave at ``rxdma_out_`` on the south edge, exactly two
clk_noc cycles later. There is no handshake. The pins lie in a macro-free
corridor about 25 um wide between the staging row and the east macro groups,
in the same span of both edges, so the SoC's bus runs straight on to them. The two register stages and their clk_noc branch lie in the corridor,
and the bus runs on M5 and M7. The SoC must count the two cycles in the
receive DMA's path. While clk_noc is in reset, ``rxdma_out_valid`` is low and
beats presented at the input are lost.

Scan
----

The scan ports are on the south edge: ``test_mode``, ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``. In shift one 200 MHz test clock
drives all six clock ports, and ``test_mode`` and ``scan_en`` are 1. Test mode
holds every synchronized reset released, so the chains shift whatever the
reset ports do; the tester should still hold them high. The 16 chains are of near-equal length. Each
crosses between clock domains only through a lockup latch, in the order
clk_phy2, clk_phy5, clk_phy6, clk_apb, clk_noc, clk_core. The scan flops have
an inverting output, so the test patterns follow the inversions recorded in
the scan chain order.

Power
-----

The block's supply pins are its VDD and VSS straps on M9. The SoC connects
them through 16 um bump footprints at a 50 um pitch for each rail, placed
directly over the straps, and the block's IR analysis feeds each rail at the
points under those footprints. If the SoC feeds the straps in any other way,
the block's IR run must be repeated with the SoC's feed points. The plan
estimated the block at 80 mW (55 mW for the 21 SRAMs and about 25 mW of
logic); the sign-off power check of run r09 reads 197 mW at TT on the
workload run, 128 mW of it in the macros (their Liberty power and their
stated power), also an estimate. The block's own static drop in r09 is 1.73%
on VDD and 2.65% on VSS. No signal of the SoC crosses the block, because the
block's signals use M2 to M7 and M8 and M9 carry its supply straps (1.7 um
wide, one VDD and one VSS strap every 5.4 um).

Static drops add from the package through the SoC grid to the block's cells,
so the chip's limit is shared out between the levels. The block's share is
3% of the supply on each rail, counted from the feed points on its M9 straps
to every cell and macro. The package, the bumps and anything between a bump
and the straps must fit in what remains of the chip's limit.
