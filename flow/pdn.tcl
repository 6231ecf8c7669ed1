# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are the M9 straps, where the SoC bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $top_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $top_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $top_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches above M6 keep the via arrays to the deck's cut spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# Their supply rails are on M4 and meet the core's M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
