source flow/settings.tcl
set_thread_count $threads

# One session for each corner and mode (CORNER, MODE): with several corners loaded, a timing view takes the slow
# corner's clock-to-output, and one session holds the constraints of one mode.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set views_dir $build_dir/views
file mkdir $views_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build_dir/final/txagg.odb

# constraints without the input drivers
# The parent drives these ports, and a driving cell from the slow library would be counted into every arc of the view.
set source [open constraints/$mode.sdc]
set sdc $views_dir/$mode.sdc
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} { puts $target $line }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/txagg.spef
write_sdc $views_dir/txagg_$mode.sdc

if {$mode eq "func"} {
  write_timing_model -library_name txagg_$corner $views_dir/txagg_$corner.lib
  file copy -force $build_dir/final/txagg.spef $views_dir/txagg_$corner.spef
}

# abstract, pins and scan chains, once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/txagg.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [open $views_dir/txagg.pins w]
  puts $pins "# pin layer x_um y_um, the centre of each pin shape"
  foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $pins [format "%s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  close $pins
  set source [open $build_dir/place/scan_chains.txt]
  set target [open $views_dir/scan_chains.txt w]
  puts -nonewline $target [read $source]
  close $source
  close $target
}
