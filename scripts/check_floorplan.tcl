# LAYOUT=placed.def openroad -exit scripts/check_floorplan.tcl
# Holds a placed layout and the flow's settings to the floorplan and scan rules. Exits 1 on a miss and 2 when it
# cannot run.
# A miss whose key stands in signoff/pending as check_floorplan-FOLDER-KEY, FOLDER being the build folder's
# name, is printed as pending and does not fail the check.
proc fail {text {key ""}} {
  global misses build_dir
  set row "check_floorplan-[file tail $build_dir]-$key"
  if {$key ne "" && [file exists signoff/pending]} {
    set handle [open signoff/pending]
    set rows [read $handle]
    close $handle
    if {[regexp -line "^[string map {- \\-} $row]\\s" $rows]} {
      puts "PENDING $text ($row in signoff/pending)"
      return
    }
  }
  lappend misses $text
  puts "MISS $text"
}

proc main {} {
  global misses env
  set misses {}
  foreach name [info globals] { global $name }
  set layout [expr {[info exists env(LAYOUT)] ? $env(LAYOUT) : "$build_dir/place/txagg.def"}]
  set outline_record $build_dir/floorplan/outline.txt
  foreach needed [list $layout $outline_record] {
    if {![file exists $needed]} { error "$needed is missing" }
  }

  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
  read_def $layout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set tolerance 0.1

  # outline and utilization
  set record [open $outline_record]
  set figures [read $record]
  close $record
  set start [expr {100.0 * ([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / ($core_width * $core_height)}]
  if {abs($start - 100 * $start_utilization) > 1.0} {
    fail [format "starting utilization %.1f%%, planned %.0f%%" $start [expr {100 * $start_utilization}]] starting_utilization
  }
  if {abs($core_width / $core_height - $aspect_ratio) > 0.01 * $aspect_ratio} {
    fail [format "core %.2f x %.2f um is not %.2f:1" $core_width $core_height $aspect_ratio]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set placed [expr {100 * $area / ($core_width * $core_height)}]
  puts [format "outline %.2f x %.2f um, starting utilization %.1f%%, placed %.1f%%" $core_width $core_height $start $placed]
  if {$placed > 100 * $max_utilization} {
    fail [format "placed utilization %.1f%% is over %.0f%%" $placed [expr {100 * $max_utilization}]]
  }

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend macros [list [$inst getName] $x0 $y0 $x1 $y1]
    if {[$inst getOrient] ni {R0 MY}} { fail "macro [$inst getName] is [$inst getOrient], not R0 or MY" }
    if {$x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance || $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance} {
      fail "macro [$inst getName] leaves the core"
    }
    foreach {side gap} [list west [expr {$x0 - $core_x0}] south [expr {$y0 - $core_y0}] east [expr {$core_x1 - $x1}] north [expr {$core_y1 - $y1}]] {
      if {$gap > $tolerance && $gap < $edge_clearance - $tolerance} {
        fail [format "macro %s stands %.2f um from the %s core edge, neither flush nor %.0f um off" [$inst getName] $gap $side $edge_clearance]
      }
    }
  }
  if {[llength $macros] != 21} { fail "[llength $macros] macros, planned 21" }
  foreach first $macros {
    foreach second $macros {
      if {[lindex $first 0] >= [lindex $second 0]} continue
      lassign $first name ax0 ay0 ax1 ay1
      lassign $second other bx0 by0 bx1 by1
      if {min($ax1, $bx1) - max($ax0, $bx0) > $tolerance && min($ay1, $by1) - max($ay0, $by0) > $tolerance} {
        fail "macros $name and $other overlap"
      }
    }
  }

  # halos: no standard cell within a macro's halo
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach macro $macros {
      lassign $macro name mx0 my0 mx1 my1
      if {$x1 > $mx0 - $macro_halo + $tolerance && $x0 < $mx1 + $macro_halo - $tolerance \
          && $y1 > $my0 - $macro_halo + $tolerance && $y0 < $my1 + $macro_halo - $tolerance} {
        if {[incr intruders] <= 5} { fail "cell [$inst getName] lies in the halo of $name" }
      }
    }
  }
  if {$intruders > 5} { fail "$intruders cells in macro halos in all" }

  # corridor: its two register stages in their halves, and no macro across it
  set corridor {}
  foreach region [$block getRegions] {
    if {![string match corridor_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      set rx0 [expr {[$box xMin] / double($dbu)}]
      set ry0 [expr {[$box yMin] / double($dbu)}]
      set rx1 [expr {[$box xMax] / double($dbu)}]
      set ry1 [expr {[$box yMax] / double($dbu)}]
      dict set corridor [$region getName] [list $rx0 $ry0 $rx1 $ry1]
    }
  }
  if {[lsort [dict keys $corridor]] ne {corridor_stage_north corridor_stage_south}} {
    fail "the corridor regions are [dict keys $corridor], planned corridor_stage_north and corridor_stage_south"
  } else {
    lassign [dict get $corridor corridor_stage_north] nx0 ny0 nx1 ny1
    lassign [dict get $corridor corridor_stage_south] sx0 sy0 sx1 sy1
    if {$nx1 - $nx0 < $corridor_width - $tolerance || abs($nx0 - $sx0) > $tolerance || abs($nx1 - $sx1) > $tolerance} {
      fail [format "corridor %.2f um wide or not straight, planned %.0f um" [expr {$nx1 - $nx0}] $corridor_width]
    }
    if {abs($ny1 - $core_y1) > $tolerance || abs($sy0 - $core_y0) > $tolerance || abs($ny0 - $sy1) > $tolerance} {
      fail "the corridor halves do not run from the north to the south core edge"
    }
    foreach macro $macros {
      lassign $macro name mx0 my0 mx1 my1
      if {min($mx1, $nx1) - max($mx0, $nx0) > $tolerance} { fail "macro $name reaches into the corridor" }
    }
    foreach {stage region} {stage_north corridor_stage_north stage_south corridor_stage_south} {
      lassign [dict get $corridor $region] rx0 ry0 rx1 ry1
      set members 0
      set group [$block findGroup $region]
      foreach inst [$block getInsts] {
        if {![string match *rxdma*${stage}* [$inst getName]]} continue
        incr members
        if {$group eq "NULL" || [$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $region} {
          fail "pass-through register [$inst getName] is not in the group of $region"
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {$x < $rx0 - $tolerance || $x > $rx1 + $tolerance || $y < $ry0 - $tolerance || $y > $ry1 + $tolerance} {
          fail "pass-through register [$inst getName] lies outside $region"
        }
      }
      if {!$members} { fail "no pass-through register matches $stage" }
    }
  }

  # pins by side and layer
  set sides {axi_* left clk_noc left rst_noc_n left apb_* top irq top clk_apb top rst_apb_n top ba_* top txop_* top
    clk_core top rst_core_n top rxdma_in_* top rxdma_out_* bottom scan_* bottom test_mode bottom
    phy* right clk_phy* right rst_phy* right}
  set top_signal [lindex [split $signal_layers -] 1]
  set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} { set side $edge; break }
    }
    if {$side eq ""} { fail "port $name has no side in the plan"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "port $name has no pin"; continue }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set edge_of [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
          bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
        if {![dict get $edge_of $side]} { fail "port $name is not on the $side edge" }
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "port $name is on [[$box getTechLayer] getName], above $top_signal"
        }
      }
    }
  }

  # routing layers and supply straps
  foreach {range limit} [list $signal_layers M7 $clock_layers M7] {
    lassign [split $range -] low high
    if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]} {
      fail "routing layers $range reach above $limit"
    }
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set top_straps 0
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} { incr top_straps }
        }
      }
    }
    if {!$top_straps} { fail "$supply has no M9 straps for the bumps" }
  }

  # spare sets
  # A set is full when it holds every gate and flop of the settings and its tie cell; its place is the middle of
  # the box around its cells. Reported: the full sets, their share of the standard-cell area, the distance from
  # each point of the core (on a 1 um grid) to the nearest full set, over the whole core and off the macros, their
  # halos and the corridor's regions (where no spare can stand), and the distance from each cell to the nearest spare flop.
  set per_set [expr {[llength $spare_gate_cells] + [llength $spare_flop_cells] + 1}]
  set members [dict create]
  set spare_flops {}
  set spare_area 0.0
  set cell_area 0.0
  set macro_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [expr {round($macro_halo * $dbu)}]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_([0-9]+)_(tie|flop_[0-9]+|gate_[0-9]+)$} [$inst getName] -> index role]} continue
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    dict lappend members $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $role]
    if {[string match flop_* $role]} { lappend spare_flops [$inst getLocation] }
  }
  set places {}
  dict for {index cells} $members {
    set roles [lsort -unique [lmap cell $cells { lindex $cell 4 }]]
    set flops [llength [lsearch -all $roles flop_*]]
    if {[llength $cells] != $per_set || [llength $roles] != $per_set || $flops != [llength $spare_flop_cells] || "tie" ni $roles} {
      fail "spare set $index holds [llength $cells] cells, not the $per_set of a full set"
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap cell $cells { lindex $cell 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap cell $cells { lindex $cell 3 }]]
    lappend places [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
  if {($spare_sets > 0) != ([llength $places] > 0)} {
    fail "[llength $places] full spare sets, where the settings plan [expr {$spare_sets > 0 ? "a grid of $spare_sets" : "none"}]"
  }
  if {[llength $places]} {
    set worst 0.0
    set worst_free 0.0
    for {set y [expr {ceil($core_y0)}]} {$y <= $core_y1} {set y [expr {$y + 1.0}]} {
      for {set x [expr {ceil($core_x0)}]} {$x <= $core_x1} {set x [expr {$x + 1.0}]} {
        set best Inf
        foreach place $places {
          set best [expr {min($best, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
        }
        set worst [expr {max($worst, $best)}]
        set on_macro 0
        foreach box $macro_boxes {
          lassign $box mx0 my0 mx1 my1
          if {$x * $dbu >= $mx0 && $x * $dbu <= $mx1 && $y * $dbu >= $my0 && $y * $dbu <= $my1} { set on_macro 1; break }
        }
        if {!$on_macro} { set worst_free [expr {max($worst_free, $best)}] }
      }
    }
    puts [format "spares: %d full sets of %d cells, %.2f%% of the standard-cell area (%.1f of %.1f um2)" \
      [llength $places] $per_set [expr {100.0 * $spare_area / $cell_area}] $spare_area $cell_area]
    puts [format "spares: a point of the core lies %.1f um at most from the middle of a full set, %.1f um off the macros, halos and regions" \
      $worst $worst_free]
    set distances {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set best Inf
      foreach place $spare_flops {
        lassign $place spare_x spare_y
        set best [expr {min($best, hypot($x - $spare_x, $y - $spare_y))}]
      }
      lappend distances [expr {$best / $dbu}]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    puts [format "spares: distance to the nearest spare flop %.1f um for 99%% of %d cells, %.1f um at most" \
      [lindex $distances [expr {int(0.99 * ($count - 1))}]] $count [lindex $distances end]]
  }

  # scan chains
  check_chains $block
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan elements that a net reaches through buffers and inverters: SI of a scan flop or D of a latch.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
      }
    }
  }
  return $found
}

proc scan_ports {net} {
  set found {}
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_ports [$out getNet]] }
      }
    }
  }
  return $found
}

proc check_chains {block} {
  global scan_chains scan_domain_order
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or open"; continue }
    set net [$port getNet]
    set order {}
    set previous_domain ""
    set previous_flop ""
    set length 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] > 1} { fail "chain $chain forks at [$net getName]"; break }
      if {![llength $loads]} {
        if {"scan_out\[$chain\]" ni [scan_ports $net]} { fail "chain $chain ends at [$net getName], not at scan_out\[$chain\]" }
        break
      }
      set inst [lindex $loads 0]
      if {[dict exists $on_chain [$inst getName]]} { fail "chain $chain meets [$inst getName] a second time"; break }
      dict set on_chain [$inst getName] $chain
      set domain [clock_root [$inst findITerm CLK]]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        if {$domain ne $previous_domain} { fail "lockup [$inst getName] in chain $chain is clocked by $domain, not $previous_domain" }
        set latch $domain
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {$domain ni $scan_domain_order} { fail "flop [$inst getName] in chain $chain is on clock '$domain'" }
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        if {![info exists latch] || $latch ne $previous_domain} {
          fail "chain $chain goes from $previous_domain to $domain at [$inst getName] without a lockup latch"
        }
        if {[lsearch $scan_domain_order $domain] < [lsearch $scan_domain_order $previous_domain]} {
          fail "chain $chain goes back from $previous_domain to $domain"
        }
        if {[regexp {\.meta_q(\\?\[[0-9]+\\?\])?\$} $previous_flop]} { fail "chain $chain leaves $previous_domain on the first synchronizer stage $previous_flop" }
      } elseif {[info exists latch]} {
        fail "chain $chain has a lockup latch inside $domain before [$inst getName]"
      }
      unset -nocomplain latch
      set previous_domain $domain
      set previous_flop [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { fail "flop [$inst getName] in chain $chain has an open output"; break }
    }
    if {[regexp {\.meta_q(\\?\[[0-9]+\\?\])?\$} $previous_flop]} { fail "chain $chain ends on the first synchronizer stage $previous_flop" }
    lappend lengths $length
  }
  set reset_synchronizers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.sync_q\$} [$inst getName] -> parent]} { dict set reset_synchronizers $parent 1 }
  }
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      if {![dict exists $on_chain [$inst getName]]} { fail "scan flop [$inst getName] is on no chain" }
    } elseif {[regexp {^DFF} $master]} {
      if {![regexp {^(.*)\.(meta_q|sync_q)\$} [$inst getName] -> parent] || ![dict exists $reset_synchronizers $parent]} {
        fail "register [$inst getName] is neither a scan flop nor a reset synchronizer stage"
      }
    }
  }
  if {[llength $lengths] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan: $flops flops in $scan_chains chains of $shortest to $longest"
    if {$longest - $shortest > 1} { fail "chain lengths run from $shortest to $longest" }
  }
}

if {[catch { source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}] } message] || [catch main message]} {
  puts "check_floorplan: cannot run: $message"
  exit 2
}
if {[llength $misses]} {
  puts "check_floorplan: FAIL, [llength $misses] misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
