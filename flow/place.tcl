# FLOW_SETTINGS names the settings of the speed grade built (flow/settings.tcl unless it is set)
source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $threads

read_libraries
read_db $build_dir/floorplan/txagg.odb
read_sdc $::func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# clock wires are estimated on M5, whose resistance is well under the platform's average
set_wire_rc -clock -layer M5

# landing checks print every fault and then stop the run
proc stop_on_faults {what faults} {
  if {![llength $faults]} {
    puts "place: no $what"
    return
  }
  foreach fault $faults { puts "place: $what: $fault" }
  error "place: [llength $faults] faults of $what"
}

# macros
# They are fixed from the floorplan on, so they are held to the plan before placement: inside the core, R0 or MY,
# apart from one another, and with their pins on the routing tracks of their layers, as place_macro puts them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_faults {}
set macro_boxes {}
set track_steps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { lappend macro_faults "$name is [$inst getOrient], not R0 or MY" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
  foreach {other other_box} $macro_boxes {
    if {min([$box xMax], [lindex $other_box 2]) > max([$box xMin], [lindex $other_box 0])
        && min([$box yMax], [lindex $other_box 3]) > max([$box yMin], [lindex $other_box 1])} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {![dict exists $track_steps [$layer getName]]} {
      set grid [$block findTrackGrid $layer]
      set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      dict set track_steps [$layer getName] [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
    lassign [dict get $track_steps [$layer getName]] origin step
    set pin [$iterm getBBox]
    set twice_centre [expr {[$layer getDirection] eq "HORIZONTAL" ? [$pin yMin] + [$pin yMax] : [$pin xMin] + [$pin xMax]}]
    if {($twice_centre - 2 * $origin) % (2 * $step)} {
      lappend macro_faults "$name has pin [$mterm getName] off the [$layer getName] tracks"
      break
    }
  }
}
if {[dict size $macro_boxes] != 21} { lappend macro_faults "[dict size $macro_boxes] macros, planned 21" }
stop_on_faults "illegal macros" $macro_faults

# first global placement
global_placement -timing_driven -density $place_density

# spare sets, before stitching so that their flops join the chains
if {$spare_sets > 0} { source flow/spares.tcl }

# scan chains
# The constraints are read again because their exceptions name the lockup latches that stitching adds, and this
# last read must find every object that they name.
source flow/scan_stitch.tcl
tee -variable sdc_messages [list read_sdc $::func_sdc]
stop_on_faults "constraints that match nothing" \
  [lsearch -all -inline -regexp [split $sdc_messages \n] {not found|no valid objects|does nothing}]

# unconstrained endpoints in functional mode
# check_setup also lists the endpoints reached only from ports without an input delay, the reset and scan inputs,
# which their set_max_delay bounds. An endpoint passes when a max-delay path to it is found.
tee -variable setup_messages -quiet { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $setup_messages \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
  if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} { lappend unconstrained $name }
}
stop_on_faults "unconstrained endpoints" $unconstrained

# ports and electrical repair
buffer_ports -inputs -outputs
# In the 1.25 GHz grade each port net is held to its port buffer, because repair moved logic onto the nets of a
# tight input (ba_data[3]) and of a reset port (runs/r17). Release 1.0 keeps its layout.
if {$hold_port_nets} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    if {[regexp {^BUF} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} { $net setDoNotTouch 1 }
  }
}
global_placement -incremental -timing_driven -density $place_density
source flow/clock_gates.tcl
place_clock_gates $build_dir/place/clock_gates.txt
estimate_parasitics -placement
# scan_en and test_mode are held by case analysis, and still need a tree to their thousands of loads
repair_design -case_ports

# legal placement
if {$spare_sets > 0} {
  foreach inst $spare_insts { $inst setPlacementStatus PLACED }
}
detailed_placement
check_placement
estimate_parasitics -placement

# supplies
# The lockup latches that stitching makes in the database have open supply pins until the connections are made again.
global_connect
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set supply [dict get {POWER VDD GROUND VSS} $type]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch { check_power_grid -net $supply -error_file $build_dir/place/grid_$supply.rpt } connected] || !$connected} {
    lappend supply_faults "$supply has unconnected shapes or terminals ($connected)"
  }
}
stop_on_faults "unconnected supplies" $supply_faults

# figures
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $build_dir/place/figures.txt w]
puts $report [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.2f x %.2f\nutilization_pct %.1f\nslvt_pct %.1f" \
  $cells $cell_area $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts $report "worst_setup_slack_ps [worst_slack -max]"
puts $report "total_negative_slack_ps [total_negative_slack -max]"
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/place/paths.txt

write_db $build_dir/place/txagg.odb
write_def $build_dir/place/txagg.def
write_verilog $build_dir/place/txagg.v
