Clocks
------

Every clock enters at its own port and is mutually asynchronous with the
others. Setup uncertainty is exactly 3% of the period, and hold uncertainty is
8 ps. Setup is met at SS (0.63 V, 100 C), and hold at SS and FF, in both modes,
with 5% OCV.

=========  ==============  ==========  ===========  ===========  ==========
Clock      Source          Frequency   Period (ps)  Setup        Hold
                                                    uncertainty  uncertainty
                                                    (ps)         (ps)
=========  ==============  ==========  ===========  ===========  ==========
clk_core   SoC PLL         1.0625 GHz  941.176      28.235       8
clk_noc    fabric PLL      800 MHz     1,250        37.5         8
clk_phy6   6 GHz radio     640 MHz     1,562.5      46.875       8
clk_phy5   5 GHz radio     320 MHz     3,125        93.75        8
clk_phy2   2.4 GHz radio   160 MHz     6,250        187.5        8
clk_apb    peripheral PLL  200 MHz     5,000        150          8
clk_test   tester          200 MHz     5,000        150          8
=========  ==============  ==========  ===========  ===========  ==========

``clk_test`` exists only in the shift mode, where it is defined on all six
clock ports. The clk_core period is given as 941.176 ps, which lies 0.5 fs
below the exact period and within the timer's rounding.

Resets
------

Each domain has its own active-low reset port (``rst_core_n``, ``rst_noc_n``,
``rst_phy6_n``, ``rst_phy5_n``, ``rst_phy2_n``, ``rst_apb_n``). Every reset is
synchronized on both edges by a ``txagg_reset_sync`` into each domain that uses
it, and the logic takes the result as a synchronous reset, because ASAP7 has no
scan flop with an asynchronous reset. The port's valid and ready outputs and
the logic behind them are reset from the same registered signal, so they
change at one clock edge.

A domain's reset is also synchronized into every domain that it shares a
crossing with, and both ends of each FIFO and handshake are held in reset
together. This gives 16 reset synchronizers.

=========  ==================================================================
Domain     Resets synchronized into it
=========  ==================================================================
clk_core   rst_core_n, rst_noc_n, rst_phy6_n, rst_phy5_n, rst_phy2_n,
           rst_apb_n
clk_noc    rst_noc_n, rst_core_n
clk_phyN   rst_phyN_n, rst_core_n (one pair for each radio)
clk_apb    rst_apb_n, rst_core_n
=========  ==================================================================

In test mode the synchronizer output is held high, so every reset is released
while the chains shift, whatever the reset ports do. A reset port reaches only
the first stage of its synchronizers, in both modes. That path is asynchronous by design, so it
gets the same bound as a crossing (below) rather than a full false path.

Crossings
---------

==================  ==================  =========================================
Crossing            Direction           Structure
==================  ==================  =========================================
Fabric FIFO         clk_noc to          two fakeregfile_128x64 (128 x 128), Gray
                    clk_core            pointers through two-flop synchronizers
RRESP side FIFO     clk_noc to          flop FIFO beside the fabric FIFO with
                    clk_core            each beat's RRESP and tag
Command FIFO        clk_core to         flop FIFO of fetch commands
                    clk_noc
PHY FIFOs (three)   clk_core to         two fakeregfile_64x64 each (64 x 128),
                    clk_phyN            Gray pointers through two-flop
                                        synchronizers
Register access     clk_apb and         request and acknowledge levels through
                    clk_core            two-flop synchronizers, data held stable
                                        while they cross
Interrupt           clk_core to         ``IRQ_STATUS & IRQ_ENABLE`` summary, one
                    clk_apb             level through a two-flop synchronizer
Reset               each reset port to  ``txagg_reset_sync``
synchronizers       each domain
==================  ==================  =========================================

Every path from a register or macro of one domain to a register or macro of
another has ``set_max_delay 0.6 -ignore_clock_latency`` and
``set_false_path -hold``. The bound is set by the Gray pointers. Their bits must
arrive at the synchronizer within one period of the fastest launching clock,
clk_core, so that a sampling edge sees at most one bit in transition. The
worst spread between two bits is the bound plus the skew of the launching
flops plus the skew of the capturing flops, 0.6 + 0.08 + 0.08 = 0.76 ns. This
is 0.18 ns inside the 0.941 ns clk_core period. In the flop FIFOs and the
register handshake the data is written before the pointer or request that
announces it, and is read only after that has passed two synchronizer flops,
so the same bound covers the data with margin.

Modes and scan
--------------

=====  ===================================  =========  =======
Mode   Clocks                               test_mode  scan_en
=====  ===================================  =========  =======
func   the six clocks, asynchronous         0          0
shift  ``clk_test`` at 200 MHz on all six   1          1
       clock ports
=====  ===================================  =========  =======

The flops are swapped to SDFH after the floorplan and stitched into 16 chains
of near-equal length by location after the first global placement. Within a
chain the domains follow the order clk_phy2, clk_phy5, clk_phy6, clk_apb,
clk_noc, clk_core. Each change of domain passes through a DLLx1 lockup latch
clocked by the domain before. The latch is transparent while that clock is low,
so data launched at a rising edge moves on only at the falling edge, and half
a shift period (2.5 ns) covers the difference in depth between the trees. SDFH
has only a QN output, so every flop inverts the chain data, and the chain
order records the inversions between ``scan_in`` and each flop.

Reset synchronizer flops stay off the chains, because test mode holds their
outputs released. No chain ends on the first stage of a synchronizer, so that
stage drives only its second stage. Every clock gate has ``scan_en`` as its
test enable, so every flop is clocked during shift.

Floorplan
---------

Size
~~~~

The core is the standard-cell area of the first synthesis plus the macro area,
over a starting utilization of 54%, with an aspect of 1.5:1 (width to height).
The outline is set from the synthesis and frozen at RTL freeze. The figures
below were derived from the planned 8,000 um2 of cells for about 50,000 cells,
and the table after them gives the frozen outline.

==================  ============  ==========  =====  ===========  ============================
Macro               Size (um)     Each (um2)  Count  Total (um2)  Function
==================  ============  ==========  =====  ===========  ============================
fakeram_256x128     16.72 x 84    1,404.48    6      8,426.88     staging (4), head
                                                                  descriptors (2)
fakeram7_64x256     33.25 x 46.8  1,556.10    4      6,224.40     block-ack bitmaps
fakeram_256x64      16.72 x 42    702.24      2      1,404.48     TID state
fakeram7_128x64     16.72 x 21.6  361.15      1      361.15       station table
fakeregfile_128x64  8.36 x 33.6   280.90      2      561.79       fabric FIFO
fakeregfile_64x64   8.36 x 28     234.08      6      1,404.48     PHY FIFOs
total                                         21     18,383.18
==================  ============  ==========  =====  ===========  ============================

With the estimate, the core is (8,000 + 18,383) / 0.54 = 48,860 um2, which at
1.5:1 gives 270.7 x 180.5 um.

The RTL froze at commit ``a143a97``. Its synthesis gave 17,017 um2 of
standard cells (101,671 cells), so the core is (17,017 + 18,383) / 0.54 =
65,556 um2, snapped to the rows and sites, and the outline is frozen there.
It is larger than the plan's because the cell count is nearly twice the
planned 50,000; the macro groups fit it as planned, with more room for logic.

==========  =====================  ==========
Outline     Size (um)              Area (um2)
==========  =====================  ==========
Core        313.578 x 208.980      65,531.5
Die         315.738 x 211.140      66,665.3
==========  =====================  ==========

Macro placement
~~~~~~~~~~~~~~~

Payload enters at the west edge, is staged along the south, framed in the
east half and leaves at the east edge. The macros are placed along that path.
Macros are R0 or MY only, so that their M4 pins face the logic that uses them,
and each is flush with the core edge or at least 15 um from it. Their halos
keep the rows beside them legal and tapped. In R0 the pins of every macro face
west, and in MY east.

* The two fabric FIFO macros are stacked in the north-west corner, flush with
  the north and west edges, with their pins east. The fetcher lies at their
  pins, so its clk_noc side writes them and its clk_core side reads them and
  writes the staging banks below. The AXI pins are on the west edge under
  them.
* The four staging banks and the two head descriptor macros form the south
  row as three back-to-back pairs (staging banks 0 and 1, banks 2 and 3, then
  the head pair), with a 14 um pin channel between pairs. The row starts
  15 um from the west edge, so the outer pins of the first bank face a strip
  of logic, and the outer pins of the last head macro face the corridor.
  Fetch writes come down from the fetcher at the west end, and the stream
  reads leave eastwards across the corridor. The head pair sits at the east
  end because it is read only once for each grant.
* The TID state pair, facing each other across a 14 um channel, and the
  station table, back to back with the second of them, sit on the north edge
  east of the fabric FIFO, above the scheduler and the packer that read them
  once for each grant. The registers lie between them and the corridor,
  close to the APB pins.
* The four block-ack bitmaps form a 2 x 2 group flush with the north and east
  edges, as two columns whose pins face a 14 um channel that holds the
  window manager. The ``ba_`` pins are on the north edge between the corridor
  and the group.
* The six PHY FIFO macros form one 28 um row flush with the south edge and
  15 um from the east edge, as three facing pairs with the radio's PHY port
  logic in each pair's 10.28 um channel. The 6 GHz pair is nearest the east
  edge and the 2.4 GHz pair furthest, so the fastest port has the shortest
  wires. The row spreads the 12 mW of these macros along the edge instead of
  stacking them in the corner.
* The framing stream fills the band between the bitmap group and the PHY row.

Width and height budgets
~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==========
Across the core, west to east                          Width (um)
=====================================================  ==========
strip west of the south row                            15.0
south row: three pairs of 2 x 16.72 um and the two     128.3
14 um channels between them
pass-through corridor                                  25.0
east side                                              102.4
core width                                             270.7
=====================================================  ==========

The east side needs 80.5 um for the bitmap group (2 x 33.25 um and its 14 um
channel) and 81.0 um for the PHY row (three pairs of 2 x 8.36 um with a
10.28 um channel each). The PHY row with its 15 um from the east edge takes
96 um, so 6.4 um is left between the row and the corridor, and 21.9 um beside
the bitmap group.

=====================================================  ===========
Down the east side, north to south                     Height (um)
=====================================================  ===========
bitmap group, 2 x 46.8 um                              93.6
band for the framing stream                            58.9
PHY FIFO row                                           28.0
core height                                            180.5
=====================================================  ===========

The plan holds while the core is at least 143.3 + 25 + 96 = 264 um wide. At
1.5:1 that is a core of 46,600 um2, which needs at least 6,800 um2 of cells at
54%, 85% of the estimate. If the first synthesis gives less, the floorplan is
redesigned and the outline rule stays.

Pass-through corridor
~~~~~~~~~~~~~~~~~~~~~

A macro-free corridor 25 um wide runs from the north edge to the south edge
between the south row and the east groups. It holds the ``rxdma_in_`` and
``rxdma_out_`` pins, in the same span of both edges, the two register
stages of the pass-through and their clk_noc branch. The first stage is kept
in the corridor's north half and the second in its south half, so a pin is at
most about 90 um from its stage. Each hop lies well inside its budget (662 ps
between a pin and its stage, 1,212 ps between the stages).

The 257 wires run straight on M5 and M7, the vertical layers. On every second
track, 25 um holds 260 wires on M5 (0.096 um) and 195 on M7 (0.128 um), so
the bus and its pins take a little over half of the corridor. The staging reads
cross the corridor on the horizontal layers.

Pins
~~~~

=====  ==========================================================  =====  ==========
Edge   Ports                                                       Pins   Layers
=====  ==========================================================  =====  ==========
West   ``axi_``, clk_noc, rst_noc_n                                185    M4, M6
North  ``rxdma_in_`` (in the corridor), ``apb_``, ``irq``,         432    M5, M7
       ``txop_``, ``ba_``, clk_core, rst_core_n, clk_apb,
       rst_apb_n
South  ``rxdma_out_`` (in the corridor), ``scan_in``,              291    M5, M7
       ``scan_out``, ``scan_en``, ``test_mode``
East   ``phy6_``, ``phy5_``, ``phy2_``, clk_phyN, rst_phyN_n       117    M4, M6
=====  ==========================================================  =====  ==========

The macros obstruct M1 to M4 only, so pins on M4 are kept off the stretches
of edge where a macro is flush with it. The AXI pins lie on the west edge
below the fabric FIFO, and the PHY pins on the east edge between the PHY row
and the bitmap group.

Clock trees
-----------

Each clock has its own tree from its port. clk_core is brought from its north
pin to the die centre and built as a balanced tree from there, with an
insertion delay of at most 350 ps at SS. Skew within each domain is at most
80 ps, counted over register and macro clock pins. SRAM clock pins hang on the
register tree, not on a tree of their own, so a macro's input registers and
its clock pin see the same insertion. The two-clock macros have their write
and read clock pins side by side, each on its own domain's tree, and each
pin's hold checks are met by keeping the port's registers next to the macro.
The clk_noc tree has a branch in the corridor for the pass-through stages.

Clock wires are estimated on M5 and M6, and trunks are routed with a
double-width, double-space rule. No clock tree has been built yet.

Power grid and IR drop
----------------------

The grid has followpins on M1 and M2, straps on M5 and M6 over the core and
the macros (macro supply pins are on M4), M7 straps where the vias between M6
and M8 land, and wide straps on M8 and M9. The block's supply pins
are the M9 straps. For the IR analysis each SoC connection is a 16 um bump
footprint, at a 50 um pitch for each rail, and the supply is fed at the points
on the M9 straps under each footprint. Depending on where the SoC's bump grid
falls, the 271 x 181 um core lies under 5 x 3 to 6 x 4 footprints of each
rail.

==========================  =====  ====  ==========
Power                       Count  mW    Total (mW)
==========================  =====  ====  ==========
single-port SRAM            13     3     39
two-clock SRAM              8      2     16
macros                      21           55
logic (estimate)                         25
block (estimate)                         80
==========================  =====  ====  ==========

Over the 48,860 um2 core the macros draw 1.13 W/mm2 and the block 1.64 W/mm2,
about 114 mA on each rail at 0.7 V. The small macros are much denser over
their own footprints: 8.5 W/mm2 for a PHY FIFO, 8.3 for the station table, 7.1
for a fabric FIFO and 4.3 for a TID state macro. The static drop on each rail
must stay within 3% (21 mV at 0.7 V).

The grid started with M7, M8 and M9 straps at a 10.8 um pitch, those on M8
and M9 1.6 um wide. The drop was to be run on the floorplan with estimated
power before the outline froze; that early run was not made. The first
sign-off of the routed layout (run r05) read 3.90% on VDD and 4.87% on VSS,
with the worst points at a 5 GHz PHY FIFO and at the fabric FIFO in the
north-west corner. Record r07 takes the drop apart and tries four grids on
that layout. The grid now has:

==========  ==================================  ===============================
Layer       Straps (one VDD and one VSS each)   Where
==========  ==================================  ===============================
M1, M2      0.018 um followpins                 every row
M5          0.12 um, every 5.4 um               the core
M5          0.12 um, every 1.08 um              each macro and its 2 um halo
M6          0.288 um, every 5.4 um              the core, over the macros too
M7          0.544 um, every 10.8 um             the core
M8, M9      1.7 um at 1.0 um spacing, every     the core; M9 straps are the
            5.4 um                              supply pins
==========  ==================================  ===============================

M8 and M9 carry no signal, so their straps take about two thirds of the
layer, and three straps of each rail lie under every bump. The macro grid's
M5 straps meet the macros' M4 rails and the core's M6 straps. On the r05
layout this grid read 1.76% on VDD and 2.65% on VSS (estimates, from the
macros' stated power).

Timing budget of clk_core at SS
-------------------------------

==================================================================  ====
Item                                                                ps
==================================================================  ====
period                                                              941
setup uncertainty                                                   28
OCV, 5% on data and on the clock paths that are not shared          ~45
(estimate)
clock to Q and setup of the flops (estimate)                        ~90
local skew (estimate)                                               ~30
left for logic and wire                                             ~750
==================================================================  ====

About 750 ps is 15 to 20 levels of LVT logic with their wires for each
stage. An SRAM output has 218 ps clock to Q in its typical
view and 240 ps with a 10% derate for the missing slow view, so it is captured
in a register next to the macro with no logic in between. Figures that rest on
the typical-only SRAM views are estimates. Long paths are fixed in the RTL
until placed timing at SS, with scan flops, clock gates, OCV and uncertainty
in, is within 5% of the period.

Port budgets
------------

External delays count from the mean clock arrival at the registers, so the
tree's insertion delay does not come out of them, only each port register's
offset from the mean. Every input is driven by BUFx4_ASAP7_75t_L and every
output carries 10 fF. The internal figure is what is left inside the block
after the external delay and the setup uncertainty.

==============================  =========  ===========  ============  ========  =========
Ports                           Clock      Input (ps)   Output (ps)   Inside,   Inside,
                                                                      in (ps)   out (ps)
==============================  =========  ===========  ============  ========  =========
``axi_``                        clk_noc    600          560           612.5     652.5
``rxdma_in_``, ``rxdma_out_``   clk_noc    550          550           662.5     662.5
``ba_``, ``txop_``              clk_core   330          330           582.9     582.9
``phy6_``                       clk_phy6   781.25       781.25        734.4     734.4
``phy5_``                       clk_phy5   1,562.5      1,562.5       1,468.8   1,468.8
``phy2_``                       clk_phy2   3,125        3,125         2,937.5   2,937.5
``apb_``, ``irq``               clk_apb    2,200        2,200         2,650     2,650
scan and test ports, and every  clk_test   2,500        2,500         2,350     2,350
port in shift
==============================  =========  ===========  ============  ========  =========

The PHY, scan and shift budgets are 50% of the period each way.

Speed grade of 1.25 GHz
-----------------------

Release 1.2 runs clk_core at 1.25 GHz (800 ps, 24 ps of setup uncertainty)
and keeps every other clock, mode, port budget and limit. Its function is
that of release 1.1. It is laid out afresh from synthesis by the same stages,
in ``build/g1250``. Its functional constraints are
``constraints/func_1250.sdc``, release 1.0's ``constraints/func.sdc`` with
clk_core at 800 ps and 24 ps of setup uncertainty, arranged in the same way by
clock and interface; its settings are ``flow/settings_1250.tcl``, which reads
release 1.0's ``flow/settings.tcl`` and adds the spare sets, the held port nets
and the repair margins below. The Makefile hands both to every stage as
``FUNC_SDC`` and ``FLOW_SETTINGS`` and hashes the files chosen; unset, they
are release 1.0's files.
The grade replaces release 1.0 in the SoC without a change to the top: the
outline, the macro places and the supply grid come from the same settings,
and the floorplan copies every signal pin of release 1.0's floorplan, shape
for shape. Sign-off's frozen check holds the grade's ports, pins, pin order
and outline to those of release 1.0.

==================================================================  ====
Item                                                                ps
==================================================================  ====
period                                                              800
setup uncertainty                                                   24
OCV, 5% on data and on the clock paths that are not shared          ~38
(estimate)
clock to Q and setup of the flops (estimate)                        ~90
local skew (estimate)                                               ~30
left for logic and wire                                             ~620
==================================================================  ====

Synthesis at 800 ps gives a netlist within 18 ps of the period by its own
estimate of the layout, and placement meets it (+22.8 ps with ideal clocks in
run r16), so the grade starts from its own slack and not from release 1.0's
+87.9 ps less the 141 ps of period. The SRAM outputs are still captured next to their
macros: 240 ps of derated clock to Q leaves over 400 ps for the register's
setup and the wire. The block-ack and TXOP ports keep 330 ps outside the
block, which leaves 446 ps inside at 800 ps (583 ps at 941 ps), and the
crossings keep their 0.6 ns bound: with 80 ps of skew on each side, Gray
pointer bits arrive within 760 ps, 16 ps inside the period less its
uncertainty.

The repair margins are those of release 1.0: setup repair aims at 50 ps
after the clock tree and on global routes, and the ECO stage buffers every
hold pin under 8 ps whose setup slack is at least 60 ps. Sign-off's setup
slack has differed from the flow's own timing by 12 to 13 ps in release 1.0
(r09, r10) and by at most 9 ps in the grade (sign-off +70.1 ps against the
router's +61.4 ps in r17, +68.9 against +62.9 ps in r18, +64.3 against
+65.7 ps in r21). The target at global route is therefore a repaired setup
slack of at least +13 ps at SS and a hold slack of at least 0 ps at FF, and
the 50 ps margin keeps the repair well above it (+68.2 ps and +6.0 ps on the
grade's layout of r20). The worst 200 placed
paths at 800 ps, sorted by class in r20, hold the scheduler's candidate tree
and deficit adders (65), the CRC32 fold (38), the window manager's control
(29, worst +18.6 ps with ideal clocks), ports (27) and the packer's budget
adder (13), and no SRAM path. None is negative at placement, so
``SCHED_CANDIDATES`` stays 16.

Repair on the grade's tighter ports moved logic onto the nets of two input
ports in the first layout with copied pins (run r17), and the port check of
sign-off failed. In the grade every port net is therefore held to its port
buffer through all later repair. Release 1.0 does without, and its layout
stays as released.

The grade carries spare sets for later metal and cell ECOs. A set holds two
NAND2 and two NOR2 (x1 and x2), three inverters, a buffer, an AOI21, an
OAI21, an AOI22, an OAI22 and an AO22 (with an inverter, the MUX2 that the
kit lacks), a scan flop on clk_core, and a tie cell that holds every input
low; its outputs are open. The sets stand on a regular grid of 10 by 6 over
the core, at a pitch of 31.4 by 34.8 um, which puts every point within
23.4 um of a grid place. Grid places that are not free, that is off a row,
on a macro or its halo, or in the corridor's regions, are dropped, and sets
are added where a point of the core lies farther than 30 um from every set,
at the nearest free place. On the grade's floorplan this gives 37 grid places
and 83 added, 120 sets of 15 cells and 220.4 um2, 1.07% of the standard-cell
area (r20). Every point off the macros, their halos and the corridor lies
within 28.0 um of a full set; points inside the macros and the corridor lie
up to 36.5 um from one. The sets are made after the first global placement,
before stitching, held in place through the incremental placement and
legalized with the rest. Their flops are scan flops in the clk_core chains
and clocked by clk_core's tree like any other flop, so the chain check and
the scan shift simulation treat them as functional flops; a scan flop on no
chain still fails the chain check. Repair and sizing leave the gates and tie
cells alone.

Static drop rises with the clock, and sign-off's power at TT with it, from
197.4 mW (release 1.0, r11) to 219.0 mW (r21). An estimate on the grade's
placement, made with the grid analysis of the layout tools, the cells' power
at default activity and the macros' stated power, read 3.33% on VDD and 3.19%
on VSS at 288.6 mW, and 2.53% and 2.42% scaled to 218.8 mW (r20). The grid of
release 1.0 is therefore kept: M8, M9 and the feeds are fixed by the drop-in,
and denser M7 straps, the only room left, are not needed. Sign-off read 1.90%
and 2.83% on the grade's first layout (r17), 1.84% and 2.83% on r18, and
1.87% and 2.83% on the layout with the spare grid (r21),
against 1.72% and 2.64% for release 1.0. All these figures rest on the
macros' stated power and typical-only views, and are estimates.

Clock gating of the 1.25 GHz grade
----------------------------------

Release 1.3 is release 1.2 with clock gates on the macro clock pins and on
idle register banks. Its function, bench, outline, pins, macro places, supply
grid, spare sets, chain count and chain domain order are those of release
1.2, at 800 ps. Its sources are release 1.1's patched copy with
``eco/lp_rtl.patch`` on top, in ``build/lp/src``; its settings are
``flow/settings_lp.tcl``, which reads the grade's and changes only the hold
margins, and its functional constraints are the grade's
``constraints/func_1250.sdc``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off draws 219.0 mW at TT on the workload for release 1.2 (run r23):
142.05 mW internal, 18.94 mW switching and 3.01 mW leakage from Liberty,
and the specification's stated 55 mW of the 21 macros on top. By sign-off's
groups, 138.73 mW is macro power (83.73 mW of it from the macros' Liberty),
52.08 mW sequential, 22.80 mW clock and 5.38 mW combinational.
``scripts/power_parts.py`` sums sign-off's ``power/instances.tsv`` by kind
and by unit:

=================  ========  ====================================================
Kind               mW        Where
=================  ========  ====================================================
macro clock pins   83.73     1.345 pJ on every edge of a macro clock pin,
                             enabled or not: 3.36 mW for each pin at 1.25 GHz
scan flops         51.89     34,787 flops, almost all of it the clock pin's
                             internal power
clock trees        22.80     15.0 mW of it the switching of the trees' wires
logic and buffers  5.57      synthesized gates, repair and hold buffers, spares
=================  ========  ====================================================

=============  ========  =====================
Unit           mW        Of which macros (mW)
=============  ========  =====================
scheduler      38.99     13.97
PHY ports (3)  28.95     27.00
fetcher        20.33     11.32
window         20.28     13.97
staging        15.22     13.99
packer         4.82      3.49
=============  ========  =====================

The workload is bound by the PHY ports: 4.48 GB/s over the three radios is
0.224 of a 16-byte word per clk_core cycle. ``scripts/macro_activity.py``
reads the share of active cycles of each macro clock pin from the power
check's activity, that is the share of time for which the enable that the
pin serves is high:

====================================  ====  =========  ========
Macros                                Pin   Clock MHz  Active
====================================  ====  =========  ========
staging banks 0 to 3                  clk   1250       7.4%
fabric FIFO, two register files       wclk  800        31.6%
                                      rclk  1250       20.2%
PHY FIFO, 6 GHz radio                 wclk  1250       9.2%
                                      rclk  640        17.9%
PHY FIFO, 5 GHz radio                 wclk  1250       3.9%
                                      rclk  320        15.2%
PHY FIFO, 2.4 GHz radio               wclk  1250       1.7%
                                      rclk  160        13.5%
block-ack bitmap banks                clk   1250       0 to 0.41%
scheduler head and TID state banks    clk   1250       0 to 0.15%
packer station table                  clk   1250       0.13%
====================================  ====  =========  ========

Gates
~~~~~

Every gate is ``txagg_clock_gate``, which instantiates the kit's integrated
gate ICGx8DC_ASAP7_75t_L: a latch that is open while the clock is low holds
the OR of the enable and the test enable, and an AND passes the clock while
the latch holds 1. Each gate's test enable is ``scan_en``, held at 0 in the
functional mode and 1 in shift, so that in shift every flop and macro is
clocked and the chains keep their count and domain order.

==============================  =====  ========  ====================================
Gated                           Gates  Clock     Enable
==============================  =====  ========  ====================================
single-port macro clock pins    13     clk_core  the macro's chip enable
two-clock macro write clocks    8      write     the write enable (the FIFO's push)
two-clock macro read clocks     8      read      the read enable (the FIFO's issue)
window sessions, 64 x 30 flops  64     clk_core  the session's reset, store, clear,
                                                 table request, commit and abort
scheduler head capture, 256     8      clk_core  the bank's read flag (a register)
scheduler state capture, 86     4      clk_core  the bank's read flag (a register)
station radio copies, 128       4      clk_core  a station table write of the radio
                                                 word
station quantum copies, 1,024   32     clk_core  a station table write of the
                                                 quantum word
stream abort notice flags, 64   2      clk_core  the reset, a flag owed or a notice
                                                 raised (release 1.3.1)
==============================  =====  ========  ====================================

A macro keeps its own enable pins, so a gated macro reads and writes in the
same cycles as before, and its read data holds between reads as the ungated
macro's does. Each two-clock macro is gated on each side, in the side's own
domain. A gate's enable is the OR of every condition that loads its bank,
its synchronous reset and clears included, since the kit's flops have no
asynchronous reset and a reset acts only on a clock edge. Where the enable
equals the bank's load condition (the capture registers) the hold
multiplexer is gone; where one gate serves several entries (the sessions'
fields, the station copies) the entries keep their own conditions. The
session gates open for a table request before its arbitration, a superset of
the table write, to keep the enable shallow. Registers written under several
gated clocks are registers of their own, not one array, since an array
written under several clocks is read as a memory that synthesis and
equivalence tools cannot map to flops.

The scheduler's summary ring (12,800 flops) and its head counter advance in
every cycle and have no enable, so they are not gated: stopping the ring
while the counter runs would compare one group's entries with another
group's flags. Banks whose enable would be a deep cone or whose load
condition is high in most cycles stay free: the block-ack bitmap's read
register and the staging capture load in every cycle. The tail-sequence
table (768 flops) and the register block's command queue (1,024 flops) have
shallow enables but are not gated in release 1.3. The retransmission bitmaps
of release 1.3.1's send contexts (3 x 1,024 flops) take the free clock: with
a gate for each half of a 64-bit group, placed far from the tree's taps,
their registers came so late that clk_core's skew reached 92.7 ps. The
window manager's parked walk (43 flops) takes it too: behind two gates its
light load put it first on the tree, and the skew reached 85.7 ps (run r29).

Enable budget
~~~~~~~~~~~~~

By the kit's SS figures the gate's output falls 33.5 ps after its clock with
25 fF of load and a 30 ps input slew, close to the 33 to 39 ps of the leaf
buffer that it replaces, where ICGx5 takes 50.1 ps; its enable needs 83 ps of
setup against about 25 ps at a scan flop's D input. The gate's clock arrives one leaf level (about
40 ps) before the registers that launch its enable. An enable therefore has
about 100 ps less time than a flop's D input. In the placed trial (run r24)
every enable has at least +72.1 ps of setup slack with ideal clocks, in which
the gate's setup is already counted, so every gate keeps at least 30 ps once
the trees are built. The two tightest are the PHY FIFO write gates, whose
enable is the FIFO's push, behind the synchronized read pointer and its
Gray decode; the next is at +137.6 ps.

Clock trees
~~~~~~~~~~~

The gates are placed and hung on the trees by ``flow/clock_gates.tcl``,
which finds them by their master:

* Every gate drives 40 registers or fewer (a leaf buffer drives 41 to 48
  sinks), as the RTL splits its banks, so no buffer stands under a gate.
  The split is by bit index and the registers stand where their logic
  pulls them, so a gate's registers may spread: the head capture of
  scheduler bank 1 spans about 67 by 80 um. Dealing a bank's registers out
  among its gates by location kept every gate within one cluster, but
  the equivalence checker could then no longer prove the placed netlist equal to the RTL,
  so the layout keeps the RTL's split (run r25). Instead the placement
  moves a gate's registers to within 15 um of the gate's centroid on either
  axis before the gate stands there; with the registers where their logic
  put them, two gates' clock pins reached 72 ps of slew at TT against the
  limit of 60 ps (run r26).
* A gate that drives a macro pin stands beside the pin; any other gate stands
  at the centroid of its registers' clock pins.
* The tree builder builds the trees without the gates. Neighbouring gates,
  at most six, then share a buffer of the leaves' parent level (BUFx12f),
  driven from the nearest net one level higher, so a gate takes the depth of
  a leaf buffer and no buffer stands under a gate. Hung directly on the
  parents' nets, the gates' clock pins (5.75 fF each) slowed trees that had
  been sized without them, and the free registers spread over 89 ps.
* A buffer whose gated registers arrive later than the mean of the clock's
  free registers by more than half the level's delay takes its clock one
  level higher.

clk_core's insertion must stay under 350 ps at SS (315.3 ps in release 1.2)
and the skew under 80 ps in every domain, over gated and free sinks
together, as the project's clock report measures them on the routed layout:
326.7 ps and 54.6 ps in run r27, and 6.4 to 23.2 ps in the other domains.

Hold margins
~~~~~~~~~~~~

Sign-off read hold 3 ps below the router's timing in the grade (+4.7 ps
against +8.0 ps at FF in r21). A gated macro pin arrives up to 8 ps later at
FF than the leaf buffer would deliver it, and every input pin of that macro
loses the difference from its hold slack. The ECO stage therefore buffers
hold pins under 11 ps (3 + 8) and the repair after the trees aims at 14 ps,
3 ps more for the change from the placed estimate to the routed one; the
grade's margins were 8 and 10 ps.

Release 1.3.2 buffers a pin whose worst hold path starts at an input port
under 26 ps (``flow/settings_lp132.tcl``). Sign-off times each corner in a
session of its own, so a port budget counts from the register nearest that
corner's mean clock arrival, while the ECO stage loads both corners and takes
one register for both. In r34 sign-off's reference in the shift mode at SS
arrived 11.5 ps before the stage's, and sign-off read the worst port path
(``rxdma_in_data[101]`` into the north corridor) at -1.9 ps against the
stage's +12.8 ps, so a port path needs the 11 ps of the other pins and 15 ps
more.

Figures
~~~~~~~

If each macro pin drew its Liberty energy only in its active cycles, the
macros' 83.7 mW would fall to about 8.4 mW (2.7 mW of it leakage), a saving
of about 75 mW, and the gated banks (3,414 flops, about a tenth of the
register power) save about 4 mW less the gates' own, so the workload should
draw about 145 mW against the goal of 160 mW. The macro share of the saving
rests on the kit's memory model, which charges every edge and has no enable
condition on its clock energy; a compiled memory gates its own clock
internally, so that share is an estimate. A line through release 1.0's and
1.2's sign-off points (197.45 mW at 2.64% and 219.0 mW at 2.83% on VSS)
gives about 2.3% on VSS at 160 mW. The stated 55 mW of the macros does not
fall and the worst VSS point is a fabric FIFO macro, so sign-off's ir check
decides.

Sign-off measured 137.0 mW on the workload (run r27): the macros' Liberty
power fell from 83.73 to 8.51 mW, the flops' from 51.89 to 46.59 mW and the
trees' from 22.80 to 20.91 mW, and the gates draw 0.19 mW. The static drop is
1.59% on VDD and 1.67% on VSS, and the worst VSS point is now a leaf buffer
of the tree. Setup at SS is +36.9 ps and hold at FF +8.2 ps, and the hold
buffers take 6.07% of the standard-cell area.
