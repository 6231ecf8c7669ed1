# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are the M9 straps, where the SoC bumps land. M8 and M9 carry nothing else, so their
# straps take about two thirds of each layer: 1.7 um wide (M8 allows 2.0) at 1.0 um spacing, the least for
# straps of that width, one VDD and one VSS strap every 5.4 um. With three straps of each rail under every
# 16 um bump the static drop fell from 3.90% to 2.68% (VDD) and from 4.87% to 3.08% (VSS) on the routed
# layout of r05 (runs/r07).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $top_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $supply_strap_width -spacing $supply_strap_spacing -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $supply_strap_width -spacing $supply_strap_spacing -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches above M6 keep the via arrays to the deck's cut spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# Their supply rails are on M4. The two-clock register files carry 4 to 8 W/mm2, and through the core's M5
# straps alone (one pair every 5.4 um) they added 5 to 8 mV under the drop of the cells beside them. Over
# each macro, M5 straps come every 1.08 um instead, and meet both the macro's M4 rails and the
# core's M6 straps, which still cross the macro: the drop fell to 1.76% (VDD) and 2.65% (VSS) with the wide
# M8 and M9 straps above (runs/r07). With M6 straps of the macro grid too, the core's M6 stopped at the
# macros and three PHY FIFOs were cut off from their supplies.
# The dense straps end at the macro's edge: over the 2 um halos they took the M5 tracks on which the pins of a
# PHY FIFO pair leave their 10.28 um channel, and one pin could not be reached (r07).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
