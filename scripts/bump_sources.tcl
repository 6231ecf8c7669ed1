# LAYOUT=floorplan.def openroad -exit scripts/bump_sources.tcl
# Prints the [power] sources for signoff/txagg.toml: every 16 um bump footprint of a rail, on a 50 um grid for
# each rail with VSS shifted by half a pitch, feeds its M9 straps at three points under the footprint.
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set bump_pitch 50.0
set bump_size 16.0
puts "# written by scripts/bump_sources.tcl from the floorplan's M9 straps"
foreach supply {VDD VSS} shift {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set points {}
  for {set row 0} {($row + 0.5) * $bump_pitch <= $die_height} {incr row} {
    set y [expr {($row + 0.5) * $bump_pitch}]
    for {set column 0} {($column + 0.5 + $shift) * $bump_pitch <= $die_width} {incr column} {
      set x [expr {($column + 0.5 + $shift) * $bump_pitch}]
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) > $bump_size / 2} continue
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  if {![llength $points]} { error "no M9 strap of $supply lies under a bump" }
  # one point a line: the router's shell breaks long lines of output
  puts "sources.$supply = \["
  foreach point [lrange $points 0 end-1] { puts "  $point," }
  puts "  [lindex $points end]"
  puts "\]"
}
exit
