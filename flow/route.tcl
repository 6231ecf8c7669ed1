# FLOW_SETTINGS names the settings of the speed grade built (flow/settings.tcl unless it is set)
source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
dict for {corner libs} $corner_libs {
  foreach lib $libs { read_liberty $lib }
}
read_db $build_dir/cts/txagg.odb

# scenes
# Setup is repaired in the functional mode alone, hold in both. The scenes come before the constraints, whose
# port delays look up the clock arrival in each of them.
set ::clock_tree_built 1
set_mode func
dict for {corner libs} $corner_libs { define_scene func_$corner -mode func -liberty $libs }
read_sdc -mode func $::func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers {M6 M5}
file mkdir $build_dir/route

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# global route
# M2 keeps a fifth of its tracks for pin access and M3 a tenth for the vias that climb from it. A route can
# still leave a track or two over at the corners of the south macro row or in the bitmap channel, so up to four
# seeds are tried.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0

# Congestion and rule reports list one marker for each place; a missing congestion report means a clean route.
proc marker_count {file} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

proc route_globally {} {
  global build_dir
  foreach seed {2 3 5 7} {
    set_global_routing_random -seed $seed
    file delete $build_dir/route/congestion.rpt

    # a route without overflow stores no markers and writes the last route's into its report, so those go first
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    global_route -allow_congestion -congestion_iterations 100 \
      -congestion_report_file $build_dir/route/congestion.rpt -guide_file $build_dir/route/route.guide
    set overflow [marker_count $build_dir/route/congestion.rpt]
    puts "route: seed $seed leaves $overflow overflowing gcell edges"
    if {!$overflow} break
  }
  return $overflow
}

route_globally

# repair on global routes
estimate_parasitics -global_routing
set report [open $build_dir/route/figures.txt w]
foreach scene {func_slow func_fast} {
  puts $report [format "grt %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
set_mode shift
dict for {corner libs} $corner_libs { define_scene shift_$corner -mode shift -liberty $libs }
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement

# the repaired netlist is routed again in full
set overflow [route_globally]
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "grt_repaired %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $report "grt_overflow $overflow"
close $report
write_db $build_dir/route/global.odb
report_checks -scenes func_slow -path_delay max -group_path_count 5 > $build_dir/route/paths_global.txt
if {$overflow} { error "route: global route overflows on $overflow gcell edges, see $build_dir/route/congestion.rpt" }
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} { exit }

# detailed route
# M8 and M9 carry only the supply straps. Signal wires start on M2: an M1 jog that the router drew across a
# cell's M1 pin bar widened the M1 over the cell's V0 there, which the kit's deck flags (V0.M1.AUX.3, run r08).
# Pins are reached by vias from M2.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/route/drc.rpt -verbose 1

# markers left by the detailed route
# The router can end on a marker that its last passes no longer clear, such as a signal via beside a supply via
# array. The signal nets that the report names lose their wires and are routed again from their guides, up to
# twice.
proc marker_nets {file} {
  set names {}
  if {![file exists $file]} { return $names }
  set handle [open $file]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] { lappend names $name }
  close $handle
  return [lsort -unique $names]
}
set block [ord::get_db_block]
for {set round 1} {$round <= 2 && [marker_count $build_dir/route/drc.rpt]} {incr round} {
  set nets {}
  foreach name [marker_nets $build_dir/route/drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend nets $name
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $nets]} break
  puts "route: round $round routes again [llength $nets] nets with markers: [join $nets { }]"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/route/drc.rpt -verbose 1
}

# antennas
set antennas [check_antennas -report_file $build_dir/route/antenna.rpt]
if {$antennas} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/route/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build_dir/route/antenna.rpt]
}

# fill
filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $build_dir/route/drc.rpt
set violations [marker_count $build_dir/route/drc.rpt]
set report [open $build_dir/route/figures.txt a]
puts $report "antenna_violations $antennas"
puts $report "router_violations $violations"
close $report

# A route that leaves a router marker or an antenna stops here, with its database kept beside for a look.
if {$violations || $antennas} {
  write_db $build_dir/route/failed.odb
  error "route: $violations router markers and $antennas antenna nets remain, see $build_dir/route/drc.rpt"
}
write_db $build_dir/route/txagg.odb
write_def $build_dir/route/txagg.def
