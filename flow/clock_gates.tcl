# clock gates of the kit (ICG cells), found by their master
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  return $gates
}

proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return {} }
  return [lsearch -all -inline -not -exact [$net getITerms] [$gate findITerm GCLK]]
}

# The gate that drives a net, if any.
proc net_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}

# neighbours by location
# The pins are cut into groups along the longer side of their box, at the widest gap between neighbours within a
# quarter of the even share and the limit of each group.
proc split_by_location {iterms parts limit} {
  if {$parts == 1} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set first_parts [expr {$parts / 2}]
  set second_parts [expr {$parts - $first_parts}]

  set even [expr {double($count) * $first_parts / $parts}]
  set low [expr {max(int(ceil(0.75 * $even)), $count - $second_parts * $limit)}]
  set high [expr {min(int(floor(1.25 * $even)), $first_parts * $limit)}]
  set cut [expr {round($even)}]
  set widest -1
  for {set index [expr {max($low, 1)}]} {$index <= min($high, $count - 1)} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set sorted [lmap point $points { lindex $point 0 }]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts $limit] \
    [split_by_location [lrange $sorted $cut end] $second_parts $limit]]
}

# registers of a gate lie within this distance of its centroid on either axis, in um
set gate_reach 15.0

# gate placement
# A gate that clocks a macro stands beside the macro's clock pin, and a gate of registers at the centroid of their
# clock pins, so that its output net is as short as a leaf net of the tree. Detailed placement then legalizes it.
proc place_clock_gates {report_file} {
  set ::gate_sinks_moved 0
  set report [open $report_file w]
  set gates [clock_gates]
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} { error "clock gates: [$gate getName] drives nothing" }
    set macro_pin ""
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin ne ""} {
      if {[llength $sinks] != 1} { error "clock gates: [$gate getName] drives a macro pin and [expr {[llength $sinks] - 1}] more" }
      lassign [$macro_pin getAvgXY] found x y
      set kind macro
    } else {
      set x 0.0
      set y 0.0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set x [expr {$x / [llength $sinks]}]
      set y [expr {$y / [llength $sinks]}]
      set kind registers

      # registers far from their gate
      # A register farther than gate_reach from the centroid on either axis moves in to that distance. Registers
      # stand where their logic pulls them, and the clock net of a gate whose registers spanned 67 by 80 um broke
      # the clock slew limit at TT.
      set reach [expr {$::gate_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set dx [expr {max(-$reach, min($reach, $sink_x - $x)) + $x - $sink_x}]
        set dy [expr {max(-$reach, min($reach, $sink_y - $y)) + $y - $sink_y}]
        if {$dx == 0 && $dy == 0} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {round($inst_x + $dx)}] [expr {round($inst_y + $dy)}]
        incr ::gate_sinks_moved
      }
    }
    set master [$gate getMaster]
    $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
    puts $report [format "%s %s %d %.2f %.2f" [$gate getName] $kind [llength $sinks] \
      [expr {$x / [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {$y / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  }
  close $report
  puts "clock gates: [llength $gates] gates placed beside their loads, $::gate_sinks_moved registers moved in"
}
