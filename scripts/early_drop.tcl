# LAYOUT=place/txagg.def openroad -exit scripts/early_drop.tcl
# An early estimate of static drop on each rail of a placed layout, before routing: the grid of the layout, fed
# from bumps of 16 um every 50 um on each rail, as the supply plan has them, and the power at TT from wires
# estimated on placement and the default activity of the inputs. Prints the drop of each rail in percent of
# 0.7 V. The default activity knows nothing of clock gates and draws more than the workload, so the figure is an
# upper bound. Exits 2 when it cannot run or reads no drop.
set volts 0.7

proc main {} {
  global env volts
  foreach name [info globals] { global $name }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
      if {[llength $found] != 1} { error "[llength $found] TT libraries of $group $vt" }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macro_masters { read_liberty $platform_dir/lib/NLDM/$macro.lib }
  read_def $env(LAYOUT)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$env(LAYOUT) holds no block" }
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  # the platform gives M8 and M9 no resistance; these are the extraction rules' figures
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # the macros' stated power, set on each macro, and the cells' own at the default activity of the inputs
  # Run r24 read the same drop with the macros set to twice their stated power, so the grid analysis appears to
  # take the macros' Liberty power whatever is set here.
  set macro_mw 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set mw [expr {[string match fakeregfile_* [[$inst getMaster] getName]] ? 2.0 : 3.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set macro_mw [expr {$macro_mw + $mw}]
  }
  # the Liberty power of the cells, without the macros' rows
  report_power -digits 6 > $build_dir/early_drop_power.txt
  set file [open $build_dir/early_drop_power.txt]
  set report [read $file]
  close $file
  set cell_mw 0.0
  set groups 0
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      set cell_mw [expr {$cell_mw + $total * 1e3}]
      incr groups
    }
  }
  if {$groups != 3 || $cell_mw <= 0} { error "report_power gave no power of the cells ($groups groups read)" }
  puts [format "power: cells %.1f mW at TT by Liberty at the default activity; macros' stated power %.1f mW" \
    $cell_mw $macro_mw]

  set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
  set drops {}
  foreach {net voltage} [list VDD $volts VSS 0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -source_type BUMPS -voltage_file $build_dir/early_drop_$net.csv
    set worst 0.0
    set file [open $build_dir/early_drop_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      set volt [lindex $fields end]
      if {![string is double -strict $volt]} { error "unread line in the voltage file of $net: $line" }
      set drop [expr {$net eq "VDD" ? $volts - $volt : $volt}]
      if {$drop > $worst} { set worst $drop }
    }
    close $file
    if {$worst <= 0} { error "no drop read on $net" }
    puts [format "early_drop: %s %.2f%% (%.1f mV)" $net [expr {100.0 * $worst / $volts}] [expr {1e3 * $worst}]]
  }
}

if {[catch { source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}] } message] || [catch main message]} {
  puts "early_drop: cannot run: $message"
  exit 2
}
