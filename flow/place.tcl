source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/floorplan/txagg.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# clock wires are estimated on M5, whose resistance is well under the platform's average
set_wire_rc -clock -layer M5

# first global placement
global_placement -timing_driven -density $place_density

# scan chains
# The constraints are read again because their exceptions name the lockup latches that stitching adds.
source flow/scan_stitch.tcl
read_sdc constraints/func.sdc

# ports and electrical repair
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
# scan_en and test_mode are held by case analysis, and still need a tree to their thousands of loads
repair_design -case_ports

# legal placement
detailed_placement
check_placement
estimate_parasitics -placement

# figures
set block [ord::get_db_block]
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
