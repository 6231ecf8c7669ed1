r07: supply grid for the static drop limit
==========================================

Run r05 left the static drop over its 3% limit on both rails: VDD 3.90%
(27.3 mV) at a 5 GHz PHY FIFO on the south edge and VSS 4.87% (34.1 mV) at
the fabric FIFO in the north-west corner. The drop maps of that run, in
20 um bins, showed two parts:

* a regional part: the cells beside the fabric FIFO sat at 26 to 27 mV on
  VSS and those beside the PHY FIFOs at about 20 mV on VDD, against 3 to 8 mV
  over most of the core. Both corners lie 40 to 45 um from the nearest bump
  of that rail, and the current crosses that distance on the M8 and M9
  straps, which had 1.6 um of each rail every 10.8 um (30% of the layer) at
  0.40 ohm a square in sign-off's resistances;
* a local part of 5 to 8 mV between those cells and the macros' own rails:
  a two-clock register file draws 2 mW on 281 um2, and reached its M4 rails
  only through the core's M5 straps, one pair every 5.4 um, at
  0.46 ohm a square.

Attempts
--------

Each attempt rebuilt the supply grid on the routed database of r05 (the
signal wiring unchanged) with the flow's grid script changed as stated, took
the bump feed points from its M9 straps with ``scripts/bump_sources.tcl``, and
ran sign-off's ``ir`` check alone (``--only ir``, 20 to 23 minutes each). New
M5 straps over the macros overlap signal wires there, which the flow routes
around when the grid is built at the floorplan; the drop of that metal is
counted the same either way.

===  ============================================  ==========  ==========  ================================
No.  Change                                        VDD         VSS         Worst place
===  ============================================  ==========  ==========  ================================
r05  M8 and M9 1.6 um every 10.8 um                3.90%       4.87%       VSS at the fabric FIFO
1    M8 and M9 1.7 um at 1.0 um spacing, one       2.68%       3.08%       VSS at the fabric FIFO,
     pair every 5.4 um (three straps of each                               VDD at a 6 GHz PHY FIFO
     rail under every bump)
2    1, and a macro grid with M5 every 1.08 um     not solved  not solved  three PHY FIFOs cut off
     and M6 every 2.16 um
2b   1, and a macro grid with M5 every 1.08 um     1.76%       2.65%       VSS at the fabric FIFO,
     that meets the core's M6                                              VDD at a 6 GHz PHY FIFO
3    2b, and M7 every 5.4 um                       1.44%       2.35%       both at the fabric FIFO
===  ============================================  ==========  ==========  ================================

Attempt 2 gave the macro grid its own M6 straps, and the core's M6 straps
then stopped at the macros; where no core M7 strap of a rail crossed a small
PHY FIFO, its rails were left without a path (``check_power_grid``: three
PHY FIFOs cut off on VSS, two on VDD). Attempt 2b keeps the macro grid to M5
and lets the core's M6 straps cross the macros, and every shape of both nets
is connected.

Attempt 3 gains 0.3 points more but doubles the M7 straps, which take a
tenth of the M7 signal tracks more; the flow takes attempt 2b. The static
drop still rests on the macros' stated power (3 mW for each single-port SRAM
and 2 mW for each two-clock SRAM) and their typical-only views, so the
figures are estimates.

The flow's grid script (``flow/pdn.tcl``) then built attempt 2b from the
floorplan on, and the [power] sources of ``signoff/txagg.toml`` were written
again from the new floorplan's M9 straps.

Routing the new grid
--------------------

With attempt 2b the full flow reached global route with no overflow, but the
detailed route ended on one marker after 29 rounds, a V6 cut spacing beside
a PHY FIFO. The route stage now stops on a marker, so the run stopped there.
The stage was given a second step: the nets that the rule report names lose
their wires and are routed again, up to twice. That turned the marker into an
open at ``u_phy5.u_fifo.g_64.u_ram.u_low/wdata_in[49]``: the router found
more nets than tracks at the pin, and named the supply straps over the PHY
FIFOs. The macro grid had covered each macro's 2 um halo too, so its dense
M5 straps took 4 of the 10.28 um of M5 tracks in the channel between the
two FIFOs of a pair, where their pins leave on M4 and turn up to M5. The
macro grid now ends at the macro's edge.
