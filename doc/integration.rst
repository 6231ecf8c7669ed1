Melanite-TXAGG integration notes
================================

The SoC top holds one instance of ``txagg``, a flat hard block in ASAP7 whose
die is 315.738 x 211.140 um (66,665 um2), with the core 1.08 um inside each
edge. The outline was frozen with the RTL and is the one built. The fabric
connects on the west edge, the MAC, APB and receive DMA input on the north
edge, the three PHYs on the east edge, and the receive DMA's onward bus and
the test controller on the south edge. The ports and registers are specified
in ``interface.rst``. Figures below come from run r11 (``runs/``) unless a
row names another run. The build of release 1.0 (r12) gave the same layout,
byte for byte, and the same figures. Figures that rest on the SRAM macros'
typical-only views or on their stated power are estimates.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with an ECO: 218 cells added and 114
removed, no other cell moved, and the nets on the changed pins routed again
(``runs/r13_smpdu_eco.rst``). It adds CONTROL.SMPDU (S-MPDUs, below) and the
fix F4 of ``design_review.rst``. The outline, the pins and their order, the
supply straps and the LEF do not change, so a top built around release 1.0
takes release 1.1 without a change of floorplan. The netlist, timing models,
parasitics, constraints and scan order do change and must be taken again.
``make views`` writes the views of release 1.1 into ``build/smpdu/views``,
with the same files as those of release 1.0 below. Scan chain 0 holds 2,174
flops in release 1.1 and the others 2,171 to 2,173, so a scan load takes two
shift cycles more than in release 1.0.

Release 1.2
-----------

Release 1.2 is the 1.25 GHz speed grade: clk_core runs at 1.25 GHz (800
ps) and every other clock, port budget and mode stays as in release 1.0. Its
function is release 1.1's, S-MPDUs and the fix F4 included. It is a new
layout of the same sources, in release 1.0's outline, with release 1.0's pins
copied shape for shape, the same macro places and the same supply straps, so
it replaces release 1.0 or 1.1 in a top without a change of floorplan or
wiring. Its LEF is that of release 1.0 (``runs/release_1.2.rst``). The
netlist, timing models, parasitics, constraints and scan order are its own
and must be taken again; ``make grade-views`` writes them into
``build/g1250/views``, with the same files as below. The SoC must drive
``clk_core`` at 1.25 GHz and still meet the 330 ps outside the block on the
block-ack and TXOP ports, which is now 41% of the period.

The grade carries 120 spare sets for later ECOs (``physical.rst``), each of
13 gates, a scan flop and a tie cell, 1,800 cells and 220.4 um2 in all, 1.07%
of the standard-cell area (run r20). Every point of the core off the macros,
their halos and the corridor lies within 28.0 um of a full set, and every
point within 36.5 um. The spare list of the views gives each spare cell with
its set, master and place. The gates' inputs are tied low and their outputs
are open; an ECO reconnects them in metal. The spare flops are in the
clk_core chains, which hold 2,179 or 2,180 flops each (2,171 to 2,174 in
release 1.1), so a scan load takes six shift cycles more than in release 1.1.

Release 1.3
-----------

Release 1.3 is release 1.2 with clock gates inside the block. Ports, pins,
LEF, outline, macro places, supply straps, spare sets, chain count and chain
order stay those of release 1.2, so it replaces releases 1.0 to 1.2 in a top
without a change of floorplan or wiring (``runs/release_1.3.rst``). Its
netlist, timing models, parasitics, constraints and scan order are its own:
``make lp-views`` writes them into ``build/lp/views``, with the same files
as below. ``scan_en`` is also the test enable of every gate, so it must be
held high through every shift cycle, as for the scan flops; with it low in
the functional mode, the gated macros and banks receive clock edges only in
the cycles that load them. The block draws 137.0 mW at TT on the workload
against release 1.2's 219.0 mW (run r27, an estimate), and its static drop
is 1.59% on VDD and 1.67% on VSS.

Release 1.0 has the fault F4: a core reset that ends while a PHY holds
``PFX_ready`` low on a beat leaves that PPDU without its last beat. With
release 1.0 a PHY must take beats while ``rst_core_n`` is low, so that the
held beat is accepted before the reset ends.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with its repairs at the ports (``README.rst``
lists them). Ports, pins, LEF, outline, macro places and supply straps stay
release 1.0's, so it replaces releases 1.0 to 1.3 in a top without a change
of floorplan or wiring. Its netlist, timing models, parasitics and scan order
are its own (``make lp131-views``, ``build/lp131/views``); the 16 chains hold
2,413 or 2,414 flops each. Release 1.3's views are built in
``build/lp13/views`` (``make lp13-views``). Software sees these changes: a
table access no longer waits for another radio's PHY port unless walk beats
wait behind a fifth MPDU with a payload error, a TXOP start no longer waits
for one unless a start that waits for room (of any radio) is ahead of it or
such walk beats are, a PHY reset no longer sets PPDU_ABORT, and a PPDU whose
last beat the PHY took before its reset keeps its session pending for its
result. The block draws 146.0 mW at TT on the workload (run r31, an
estimate), and its static drop is 1.63% on VDD and 2.27% on VSS.

Release 1.3.2
-------------

Release 1.3.2 is release 1.3.1 with two repairs, and replaces releases 1.0 to
1.3.1 in the same way. Its views are built in ``build/lp/views`` (``make
lp-views``). Software sees what ``interface.rst`` states. A PPDU that a
clk_noc reset dooms ends aborted after the words that it had, so a PPDU that
ends normally is complete. A TXOP start waits for no other radio's PHY port
except in two cases: when the beats of its walks, or of the walks of the start
taken before it, wait behind a fifth MPDU with a payload error of another
radio, and while the request queue is full of starts whose radios have no
room. The block draws 145.1 mW at TT on the workload (run r35, an estimate),
and its static drop is 1.35% on VDD and 2.17% on VSS. Its release run passed
the sign-off, but like release 1.3.1 it is not signed off on its starting
utilization (``README.rst``, Status).

Pins
----

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges. The pin file of the views gives the edge, layer and
centre of every pin.

=====  ========================================================  =====
Edge   Ports                                                     Pins
=====  ========================================================  =====
West   ``axi_*``, ``clk_noc``, ``rst_noc_n``                     185
North  ``ba_*``, ``txop_*``, ``apb_*``, ``irq``, ``clk_core``,   432
       ``rst_core_n``, ``clk_apb``, ``rst_apb_n``,
       ``rxdma_in_*``
East   ``phy6_*``, ``phy5_*``, ``phy2_*``, ``clk_phy6``,           117
       ``clk_phy5``, ``clk_phy2`` and their resets
South  ``rxdma_out_*``, ``scan_in``, ``scan_out``, ``scan_en``,   291
       ``test_mode``
=====  ========================================================  =====

The supply pins are the VDD and VSS straps on M9 (58 of each), which cover
the whole block.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the routed
database. The timing models are written in one session for each corner and
mode, so that no model takes another corner's delays. None of the views is
committed: each is rebuilt from the committed files.

======================  ======================================================
File                    Contents
======================  ======================================================
txagg.odb, txagg.def    the routed database, and the same layout as DEF
txagg.gds               the layout; the SRAM macros are placed as cells with no
                        layout of their own, because the kit has none for them
txagg.lef               outline, pins with layer and position, VDD and VSS as
                        supply pins with their M9 straps, obstructions on M1 to
                        M9
txagg_slow_func.lib,    timing models at SS and FF of functional mode
txagg_fast_func.lib
txagg_slow_shift.lib,   timing models at SS and FF of scan shift, with the
txagg_fast_shift.lib    arcs from each ``scan_in`` to its first flop and from
                        the last flop to ``scan_out``, each against the clock
                        root of that flop
txagg.v                 the routed netlist, with scan flops, lockup latches and
                        clock trees
txagg_slow.spef,        the extracted parasitics; sign-off extracts both
txagg_fast.spef         corners with one set of RC rules, so the files are equal
txagg_func.sdc,         the constraints of each mode as the block was closed
txagg_shift.sdc
scan_chains.txt         each chain from ``scan_in`` to ``scan_out``: flops in
                        shift order, lockup latches, clock root, and whether
                        the bit is inverted against ``scan_in``
txagg.pins              edge, layer and position of every pin
txagg.spares            release 1.2 only: each spare cell with its set, master,
                        place and orientation
======================  ======================================================

The models leave out ``scan_en`` and ``test_mode``, which both modes hold by
case analysis, and the ``-through`` exceptions of the functional constraints,
so the arcs of ``scan_out`` and of the lockup latches in the functional model
are tighter than the constraints. Every arc through an SRAM macro is an
estimate.

Clocks and resets
-----------------

The SoC provides six mutually asynchronous clocks, each at its port.

=========  ==========  ==============  =====  ==============================
Clock      Frequency   Source          Edge   Insertion at SS (r11)
=========  ==========  ==============  =====  ==============================
clk_core   1.0625 GHz  SoC PLL         north  281.2 to 310.9 ps
clk_noc    800 MHz     fabric PLL      west   323.7 to 343.3 ps
clk_phy6   640 MHz     6 GHz radio     east   326.2 to 339.7 ps
clk_phy5   320 MHz     5 GHz radio     east   331.9 to 349.0 ps
clk_phy2   160 MHz     2.4 GHz radio   east   325.9 to 334.8 ps
clk_apb    200 MHz     peripheral PLL  north  343.6 to 349.5 ps
=========  ==========  ==============  =====  ==============================

Port delays count from the mean clock arrival at the block's registers, which
the timing models carry as the insertion of each clock. The SoC balances its
own registers against that insertion. Each PHY port must get its radio's
clock, or that clock's phase, at the boundary, because its budget is half the
period each way.

Each domain has an active-low reset on the edge of its clock. A reset may be
asserted and released at any time, independently of the others, and must be
held low for at least 50 ns with every clock running. Both edges are
synchronized into every domain that the reset reaches, and the valid and ready
outputs of a port are low while the logic behind it is in reset. What a reset
of one domain alone does at the ports:

=============  ================================================================
Reset          At the ports
=============  ================================================================
rst_core_n     ``txop_ready`` and ``ba_ready`` are low. The AXI manager issues
               nothing new, keeps an address already offered until
               ``axi_arready`` and keeps ``axi_rready`` high so that the beats
               of issued bursts drain. Each PHY port ends a PPDU in progress
               with one beat with ``PFX_last`` and ``PFX_abort``. APB accesses
               to core registers complete with ``apb_pslverr``. ``irq`` rises
               when the reset ends (CORE_RESET).
rst_noc_n      ``axi_arvalid``, ``axi_rready`` and ``rxdma_out_valid`` are low,
               and beats at ``rxdma_in_`` are lost. Every PPDU waiting for AXI
               data ends with one beat with ``PFX_last`` and ``PFX_abort``.
               It must be asserted together with the fabric's reset.
rst_phyN_n     ``PFX_valid`` of that radio is low; its PPDU in progress and
               those admitted but not started are lost, without an abort
               beat. TXOP starts for the radio are taken and discarded.
rst_apb_n      ``apb_pready`` and ``irq`` are low, and a core access in
               progress is abandoned.
=============  ================================================================

In functional mode ``test_mode`` and ``scan_en`` are held at 0.

What the SoC must meet at each edge
-----------------------------------

Budgets are the time outside the block, as a share of the period or in ns,
from the mean clock arrival at the block's registers. Inputs are driven by a
BUFx4 and outputs see 10 fF, as in sign-off.

=====  ===============================  ================================
Edge   Interface                        Outside the block, each way
=====  ===============================  ================================
West   AXI read manager (clk_noc)       inputs 0.6 ns, outputs 0.56 ns
North  block-ack and TXOP (clk_core)    0.33 ns
North  APB and ``irq`` (clk_apb)        2.2 ns
North  receive DMA input (clk_noc)      0.55 ns
East   PHY ports (own clock)            half the period
South  receive DMA output (clk_noc)     0.55 ns
South  scan ports (test clock)          half the period
=====  ===============================  ================================

Reset ports are timed only by the 0.6 ns bound on their synchronizers' first
stage, and ``test_mode`` and ``scan_en`` are static in each mode.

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
order, and may interleave the beats of different IDs. A PPDU streams to its
PHY without gaps when every burst returns its data within 40 clk_noc cycles
(50 ns) of its address. Slower memory delays a PPDU's start or leaves gaps
in it, and so does a PPDU with more than four MPDUs whose payload returns an
error (``interface.rst``).

S-MPDUs
-------

Release 1.1 adds CONTROL bit 1, SMPDU. With it set, a PPDU that carries one
MPDU is sent as an S-MPDU, whose delimiter has EOF 1, and the receiver answers
it with an Ack instead of a BlockAck. Software should set the bit only when
the receive MAC handles those Acks as ``interface.rst`` describes. The receive
MAC must report an Ack on the block-ack port as a block-ack result for the
session, with SSN equal to the MPDU's sequence number, bitmap length code 0
and only bitmap bit 0 set, and a missing Ack as a result without block-ack.
The block's ports, the block-ack port among them, do not change.

The bit clears with a core reset, so software sets it again after
CORE_RESET, together with CONTROL.ENABLE. Until then every MPDU delimiter
goes out with EOF 0, as in release 1.0, which has no such bit (CONTROL bit 1
reads 0).

Receive DMA pass-through
------------------------

The receive DMA's 256-bit write bus and its valid enter at ``rxdma_in_`` on
the north edge and leave at ``rxdma_out_`` on the south edge, exactly two
clk_noc cycles later, through two register stages with no handshake. Each
side has 0.55 ns of the 1.25 ns period outside the block. The pins lie in a
macro-free corridor about 25 um wide between the staging row and the east
macro groups, in the same span of both edges, so the SoC's bus runs straight
on to them. The two register stages and their clk_noc branch lie in the
corridor, and the bus runs on M5 and M7. While clk_noc is in reset,
``rxdma_out_valid`` is low and beats presented at the input are lost.

Scan
----

The scan ports are on the south edge: ``test_mode``, ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``. In shift one 200 MHz test clock
drives all six clock ports, and ``test_mode`` and ``scan_en`` are 1. Test mode
holds every synchronized reset released, so the chains shift whatever the
reset ports do; the tester should still hold them high. The 16 chains hold
2,171 or 2,172 flops each (34,738 in all, r11). Each crosses between clock
domains only through a lockup latch, in the order clk_phy2, clk_phy5,
clk_phy6, clk_apb, clk_noc, clk_core: chain 0 holds four lockup latches and
chain 1 one. The scan flops drive the chain from an inverting output, so
every chain but 7 and 15 delivers the inverse of what enters it, and the test
patterns follow the inversions recorded in the scan chain order.

Power
-----

The block's supply pins are its VDD and VSS straps on M9, 1.7 um wide, one
of each every 5.4 um. For the static drop figure the block assumes 16 um bump
footprints at a 50 um pitch for each rail, placed directly over the straps,
and feeds each rail at the strap points under them (216 points a rail). If
the SoC feeds the straps in another way, the block's drop run must be
repeated with the SoC's feed points. The sign-off power check of r11 reads
197.4 mW at TT on the workload run, 128.1 mW of it in the SRAM macros.
The macros' figure is their Liberty power plus the power that the
specification states for each (3 mW for an SRAM, 2 mW for a register file),
so it is an estimate above the stated assumption. The block's own static drop
in r11 is 1.72% (12.1 mV) on VDD and 2.64% (18.5 mV) on VSS, both at the
fabric FIFO in the north-west corner. No signal of the SoC crosses the
block, because the block's signals use M2 to M7 and M8 and M9 carry its
supply straps.

Static drops add from the package through the SoC grid to the block's cells,
so the chip's limit is shared out between the levels. The block's share is
3% of the supply on each rail, counted from the feed points on its M9 straps
to every cell and macro. The package, the bumps and anything between a bump
and the straps must fit in what remains of the chip's limit.
