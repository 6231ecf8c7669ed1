r23: the power of release 1.2 taken apart
=========================================

Run r23 is sign-off's power check alone on release 1.2's layout, rebuilt in
the working tree at commit ``37e6fc2`` (DEF ``bf60a696f952...``, equal to
r21's): ``signoff run signoff/txagg_1250.toml --only power -j 4`` (about
11 minutes). It gives the same 219.0 mW as r21 and keeps the workload's
activity and each instance's power, which the clock gating of release 1.3
starts from.

Sign-off's figures::

  power_mw=219.0 internal_power_mw=142.05 switching_power_mw=18.94 leakage_power_mw=3.01
  clock_power_mw=22.80 sequential_power_mw=52.08 combinational_power_mw=5.38 macro_power_mw=138.73
  workload_ns=18012.5 workload_energy_nj=3944.7

Internal, switching and leakage power sum to the 164.0 mW that Liberty
gives; the macros' stated power of the specification (3 mW for each of the
13 single-port SRAMs, 2 mW for each of the 8 register files, 55 mW) comes on
top, and ``macro_power_mw`` holds both (83.7 mW from Liberty and 55 mW
stated).

``scripts/power_parts.py`` sums ``power/instances.tsv`` by kind and by unit.
Registers, macros and other named cells keep the unit of their name;
synthesis leaves its gates unnamed, and the flow names its own cells by
purpose, so those are counted by kind. Shares are of the 164.0 mW in the
file.

=================  ========  =====  ==========================================
Kind               mW        Share  Note
=================  ========  =====  ==========================================
macros             83.73     51.1%  clock pins: 1.345 pJ each edge, enabled
                                    or not
registers          51.89     31.6%  34,787 scan flops, almost all internal
                                    power of the clock pin
clock tree         22.80     13.9%  of which 15.0 mW switching of the tree's
                                    wires
unnamed logic      2.38      1.5%
repair buffers     2.15      1.3%
hold buffers       0.85      0.5%
spare sets         0.19      0.1%
=================  ========  =====  ==========================================

=============  ========  =============================================
Unit           mW        Of which macros
=============  ========  =============================================
u_sched        38.99     4 macros, 13.97
u_phy (3)      28.95     6 register files, 27.00
u_fetch        20.33     2 register files, 11.32
u_window       20.28     4 macros, 13.97
u_staging      15.22     4 macros, 13.99
u_pack         4.82      1 macro, 3.49
u_frame        3.65
u_regs         2.37
u_rxdma        0.98
=============  ========  =============================================

Each single-port macro draws 3.36 to 3.37 mW of internal power at
1.25 GHz; a register file draws that of both its clocks (fabric FIFO 5.52 mW
at 1.25 GHz read and 800 MHz write, PHY FIFOs 3.79 to 5.09 mW).

The share of active cycles of each macro clock pin on the workload comes
from the same run's activity (``activity/activity.tcl``), read by
``scripts/macro_activity.py``: the share of time for which the pin's enable
(chip enable, write enable or read enable) is high.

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
block-ack bitmap banks 0 to 3         clk   1250       0 to 0.41%
scheduler head and TID state banks    clk   1250       0 to 0.15%
packer station table                  clk   1250       0.13%
====================================  ====  =========  ========

The workload is bound by the PHY ports, so no macro pin is active in more
than a third of its cycles and the 13 single-port macros in under 8%. If
each pin drew its Liberty energy only in its active cycles, the macros'
83.7 mW would fall to about 8.4 mW, 2.7 mW of it leakage. That share of any saving rests on the kit's
memory model, which charges every clock edge; it is an estimate.

Nothing failed. Not checked here: the rest of sign-off (r21 and r22 judged
this layout).
