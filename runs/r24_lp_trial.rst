r24: placed trial of release 1.3
================================

Run r24 is the placed trial of release 1.3 before any routing: the gated
sources of ``eco/lp_rtl.patch`` synthesized and placed by the grade's
stages, and taken through the clock-tree stage, in ``build/lp`` at 8 threads
(``make lp-place``, then the tree stage alone). It was repeated as the gate
cell, the gates' placement and their tree changed; the table lists each
attempt, and the class table and the drop estimate below are those of the
last, whose sources and flow are the ones committed with this record.

Clock trees
-----------

The tree stage stops when a clock's skew on the placement estimate passes
80 ps. The figures are clk_core's registers and macro pins, late arrivals at
SS, with wires estimated on placement (the routed layout reads 30 to 45 ps
lower).

======  =====================================================  ===========  ========  ==========
Trial   Change                                                 Insertion    Skew      Tree stage
======  =====================================================  ===========  ========  ==========
t1      ICGx5 gates, registers split by bit index, each gate   316.6-440.4  123.8 ps  stopped
        on the net above the leaves, like a leaf buffer
t2      registers dealt out by location to gates of equal      329.3-476.6  147.4 ps  stopped
        enable net, every gate raised one level
t3      ICGx8DC gates, enables traced through buffers,         308.7-397.1  88.4 ps   stopped
        gates back on the net above the leaves
t4      neighbouring gates share a parent-level buffer         308.8-371.5  62.7 ps   passed
t5      cuts at the widest gap, late buffers raised one level  291.0-343.2  52.2 ps   passed
t6      t5 with the scheduler's gated copies as registers of   303.6-373.4  69.8 ps   passed
        their own (the sources of this record)
======  =====================================================  ===========  ========  ==========

In t1 two causes stood out. A bank split into gates by bit index left one
gate's registers 63 by 141 um apart (the head capture of scheduler bank 1,
whose bits sit beside their readers), and ICGx5 drives its 32 flops in about
65 ps against 35 to 40 ps for the leaf buffer that it replaces. The gated
registers came 60 to 125 ps after the free ones. Raising every gate one
level (t2) overloaded the few nets there with 140 gate clock pins and made
it worse. ICGx8DC drives 25 fF in 33.5 ps against ICGx5's 50.1 ps, at the
price of 83 ps of enable setup against 44 ps; with it (t3) the gated
registers came in time, but the 141 gate clock pins, 5.75 fF each, hung on
the parents' nets slowed the trees that the tree builder had sized without
them, and the free registers spread over 89 ps. Sharing a parent-level
buffer among at most six neighbouring gates (t4) left the trees as built,
and cutting the banks at the widest gap between registers and raising the
late buffers (t5) brought the skew to 52.2 ps.

In t5 sign-off's rtl check could not read the gated RTL: the station copies
and the capture registers, each an array written under several gated
clocks, came out as memories that the equivalence front end cannot map to
flops. The patch now gives each its own registers, which moved the
placement (t6). The tree stage of t6 repaired setup to +50.2 ps at SS and
hold to +14.0 ps at FF, in both modes.

Classes of the worst placed paths
---------------------------------

``scripts/path_classes.tcl`` on t6's placement: slow corner, ideal clocks,
wires estimated on placement, ``constraints/func_1250.sdc``, the worst path
to each of the 200 worst endpoints, and every clock gate's enable as a class
of its own::

  LAYOUT=build/lp/place/txagg.def FUNC_SDC=constraints/func_1250.sdc \
    FLOW_SETTINGS=flow/settings_lp.tcl openroad -exit scripts/path_classes.tcl

=====================================  =====  ==========  ===================================================
Class                                  Paths  Worst (ps)  Worst path
=====================================  =====  ==========  ===================================================
frame builder (other)                  14     -7.4        ``u_context.error_count[0]`` to ``end_seen``
CRC32 fold                             46     +5.9        ``u_crc32.working[24]`` to ``working[7]``
ports                                  63     +10.5       ``ba_data[4]`` to ``u_window.beat[5]``
scheduler: candidate tree              55     +19.1       ``u_tree.g_node[7]`` pick to the root pick
packer: budget adder                   6      +19.9       ``u_pack.operand_q[3]`` to ``u_budget.low_q[16]``
window manager (other)                 11     +24.1       ``u_runs.failed_q[39]`` to ``busy``
fetch unit (other)                     4      +24.3       error pointer to ``event_desc_error``
registers (other)                      1      +36.8       ``cq_count_q[2]`` to ``rsp_rdata[2]``
clock gate enables (all 141)           0      +72.1       PHY 2.4 GHz FIFO read pointer sync to its write
                                                          gate's enable
=====================================  =====  ==========  ===================================================

The 200th path has +38.3 ps. No enable is among the worst 200; the two
tightest are the 2.4 GHz PHY FIFO's write gates (+72.1 and +73.2 ps), whose
enable is the push behind the synchronized read pointer and its Gray decode,
and the next enable has +137.6 ps. With ideal clocks the gate's 83 ps of
setup is counted, so the PHY FIFO gates keep about 30 ps once their clock
arrives a leaf level before the launching flops; no enable is computed a
cycle earlier and no bank is left ungated for its enable. The one negative
class, the frame builder's error count into ``end_seen`` at -7.4 ps, is
placement's spread: the same logic had +21.9 ps in release 1.2's trial, and
the repair after the tree takes the whole design to +50.2 ps. The grade's
repair margins are kept; the enables need no fix.

Static drop before routing
--------------------------

``scripts/early_drop.tcl`` on t6's placement: the layout's own grid fed
from 16 um bumps every 50 um on each rail, and the power at TT with the
default activity of the inputs and wires estimated on placement::

  LAYOUT=build/lp/place/txagg.def FUNC_SDC=constraints/func_1250.sdc \
    FLOW_SETTINGS=flow/settings_lp.tcl openroad -exit scripts/early_drop.tcl

  power: cells 220.6 mW at TT by Liberty at the default activity; macros' stated power 55.0 mW
  early_drop: VDD 3.22% (22.5 mV)
  early_drop: VSS 2.93% (20.5 mV)

The default activity knows nothing of the gates: the cells draw 220.6 mW,
against release 1.2's 225.0 mW on t1's placement (VDD 3.36%, VSS 3.07%
there), and far more than sign-off's workload will. The estimate is
therefore an upper bound, under the 3% limit on VSS and 0.22 points over it
on VDD, where release 1.2's routed layouts read 1.84 to 1.90%. A first
version of the script meant to scale the cells' currents alone to the goal
of 160 mW while the macros kept their stated power, by setting each macro's
power to its stated figure over the cells' factor (0.476). The analysis
read VDD 3.22% with the macros at 55 mW and at 115.5 mW alike, so the
power set on a macro does not reach the grid analysis, and that scaling
could not be made; the script now prints the drop as analysed. The line
through release 1.0's and 1.2's sign-off points (197.45 mW at 2.64% and
219.0 mW at 2.83% on VSS) gives about 2.3% on VSS at 160 mW, with the
macros' stated power unchanged. The grid stays as it is, and sign-off's ir
check on the routed layout decides.

Not run here: routing, sign-off's timing and ir, the own clock report on a
routed layout.
