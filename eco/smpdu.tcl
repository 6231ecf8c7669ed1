source flow/settings.tcl
set_thread_count $threads

# BUILD_DIR is the ECO's own build folder, START the released routed database and START_CHAINS its scan order
set start $::env(START)
set start_chains $::env(START_CHAINS)
set patch $build_dir/patch/patch.tcl
file mkdir $build_dir/eco $build_dir/place

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
dict for {corner libs} $corner_libs {
  foreach lib $libs { read_liberty $lib }
}
read_db $start

# scenes: both modes at both corners, as in the flow's last stage
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  dict for {corner libs} $corner_libs { define_scene ${mode}_$corner -mode $mode -liberty $libs }
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set hold_buffer BUFx2_ASAP7_75t_L

# names
# The netlist names hierarchical instances and nets with plain brackets; the database escapes them.
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [escaped $name]] }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# the edits of the patch
set added_cells {}
set added_registers {}
set register_clock {}
set touched {}
set released {}
proc routed_net {name} {
  set net [find_net $name]
  # an input port keeps its buffer as the only load: the new loads go behind it
  if {[llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { return [$out getNet] }
      }
    }
  }
  return $net
}
proc pin_net {inst_name pin} {
  global block
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_smpdu_q_[llength [$block getNets]]]
    $iterm connect $net
  }
  return $net
}
proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}
proc new_cell {name master} {
  global block db added_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
  lappend added_cells $inst
}
# registers become their scan twins, as the flow's scan swap makes them
proc new_register {name master clock} {
  global block db added_registers register_clock
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge size vt]} { error "eco: $name is a $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_L] [escaped $name]]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  lappend added_registers $inst
  dict set register_clock $inst $clock
}
proc connect_pin {inst_name pin net} {
  global touched released
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
    lappend released $old
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# the loads of a routed net move to a new net that a rectification gate drives
proc move_loads {from to} {
  global touched
  set loads {}
  foreach iterm [$from getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  dict set touched [$from getName] 1
  dict set touched [$to getName] 1
}

# places of the released cells, fillers aside, which the stage checks again at its end
set start_places {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  lappend start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
source $patch
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach inst $added_registers {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} { error "eco: the new register [$inst getName] drives nothing" }
  dict set touched [[$qn getNet] getName] 1
}

# dead logic
# A net that lost its last load takes its driver with it, unless that is a register, a macro or a port, and so
# on back through the driver's inputs.
set removed {}
proc sweep {net} {
  global removed touched
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[$iterm isInputSignal]} return
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} [$master getName]]} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} return }
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { sweep $input }
}
foreach net [lsort -unique $released] {
  if {![catch {$net getName}]} { sweep $net }
}

# placement
# Each new cell starts at the mean of the placed cells on its nets, new cells that only reach new cells follow
# in later passes; the legalizer then moves the new cells alone, every other cell being locked.
set new_insts [concat $added_cells $added_registers]
proc mean_location {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
  }
  if {![llength $xs]} { return "" }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed $inst 1 }
}
set waiting $new_insts
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set next {}
  set found {}
  foreach inst $waiting {
    set location [mean_location $inst $placed]
    if {$location eq ""} { lappend next $inst; continue }
    lappend found [list $inst $location]
  }
  foreach item $found {
    lassign $item inst location
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  if {![llength $found]} break
  set waiting $next
}
if {[llength $waiting]} { error "eco: [llength $waiting] new cells have no placed neighbour" }

# legalization of the given cells alone, every other placed cell locked and given back its status after
proc legalize {movable} {
  global block
  set free {}
  foreach inst $movable { dict set free $inst 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free $inst]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED" || $status eq "FIRM"} {
      $inst setPlacementStatus LOCKED
      lappend held [list $inst $status]
    }
  }
  detailed_placement
  foreach item $held { [lindex $item 0] setPlacementStatus [lindex $item 1] }
}
legalize $new_insts
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# new loads on routed signals
# A signal that the layout already buffers is taken from the copy whose driver lies nearest to the new cell, so
# that a far new load neither lengthens a register's own output wire nor rides on a hold buffer's delay.
proc non_inverting {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc hold_cell {inst} { regexp {^(hold|eco_hold|eco_smpdu_hold)} [$inst getName] }
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc copies {net} {
  set found [list $net]
  set seen [dict create $net 1]
  # up through the buffers that drive it
  set up $net
  while 1 {
    set driver [driver_of $up]
    if {$driver eq "" || ![non_inverting $driver]} break
    set input ""
    foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
    if {$input eq "" || $input eq "NULL" || [dict exists $seen $input] || [llength [$input getBTerms]]} break
    dict set seen $input 1
    lappend found $input
    set up $input
  }
  # down through the buffers behind it
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal] || ![non_inverting [$iterm getInst]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL" || [dict exists $seen [$out getNet]]} continue
        dict set seen [$out getNet] 1
        lappend found [$out getNet]
      }
    }
  }
  return $found
}
set rebound 0
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[string match eco_smpdu* [$net getName]] || [llength [$net getBTerms]]} continue
    set best $net
    set best_distance 1e18
    foreach candidate [copies $net] {
      set driver [driver_of $candidate]
      if {$driver eq "" || [hold_cell $driver]} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
      incr rebound
    }
  }
}
puts "eco: $rebound new-cell inputs moved to a nearer buffered copy of their signal"

# clock, scan enable and chain of the new registers
# Each takes the clock leaf and scan enable net of the nearest scan flop of its own clock whose chain successor has
# that clock too, and is stitched in between the two.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq ""} { return "" }
    set input ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ne "POWER"} {
        set input $other
      }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_registers $inst] >= 0} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} continue
  set successors {}
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend successors [$iterm getInst] }
  }
  if {[llength $successors] != 1} continue
  lappend core_flops [list $inst [lindex $successors 0]]
}
set clock_of {}
proc clock_of {inst} {
  global clock_of
  if {![dict exists $clock_of $inst]} { dict set clock_of $inst [clock_root [$inst findITerm CLK]] }
  return [dict get $clock_of $inst]
}
set stitched {}
foreach inst $added_registers {
  lassign [$inst getLocation] x y
  set root [dict get $register_clock $inst]
  set best ""
  set best_distance 1e18
  foreach pair $core_flops {
    lassign $pair neighbour successor
    lassign [$neighbour getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance >= $best_distance} continue
    if {[clock_of $neighbour] ne $root || [clock_of $successor] ne $root} continue
    set best $pair
    set best_distance $distance
  }
  if {$best eq ""} { error "eco: no $root chain link near [$inst getName]" }
  lassign $best neighbour successor
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set link [[$neighbour findITerm QN] getNet]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  foreach net [list [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm SE] getNet] $link \
                 [[$inst findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  lappend stitched [list [$neighbour getName] [$inst getName]]
  # the link now ends at the new register, which may be picked again by a later one
  set index [lsearch -exact -index 0 $core_flops $neighbour]
  set core_flops [lreplace $core_flops $index $index [list $neighbour $inst]]
  lappend core_flops [list $inst $successor]
  dict set clock_of $inst $root
  puts "eco: [$inst getName] clocked and stitched after [$neighbour getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# scan order: the released one, with each new register after its neighbour and the inversions behind it flipped
set source [open $start_chains]
set rows [split [string trim [read $source]] \n]
close $source
foreach pair $stitched {
  lassign $pair neighbour inst
  # rows are split on blanks, since the names hold escaped brackets
  set at -1
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set fields [split [lindex $rows $index] " "]
    if {[string index [lindex $rows $index] 0] ne "#" && [lindex $fields 1] eq $neighbour} { set at $index; break }
  }
  if {$at < 0} { error "eco: $neighbour is not in $start_chains" }
  lassign [split [lindex $rows $at] " "] chain element domain inverted
  set rows [linsert $rows [expr {$at + 1}] [join [list $chain $inst $domain [expr {!$inverted}]] " "]]
  for {set index [expr {$at + 2}]} {$index < [llength $rows]} {incr index} {
    set fields [split [lindex $rows $index] " "]
    if {[lindex $fields 0] ne $chain} break
    set rows [lreplace $rows $index $index [join [lreplace $fields 3 3 [expr {![lindex $fields 3]}]] " "]]
  }
}
set order [open $build_dir/place/scan_chains.txt w]
puts $order [join $rows \n]
close $order

# routing of the nets whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [llength $added_cells] cells and [llength $added_registers] registers added, [llength $removed] cells removed, $rerouted nets to route"

proc marker_count {file} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
proc marker_nets {file} {
  set names {}
  if {![file exists $file]} { return $names }
  set handle [open $file]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] { lappend names $name }
  close $handle
  return [lsort -unique $names]
}
proc route_changes {} {
  global block build_dir
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/eco/drc.rpt -verbose 1
  for {set pass 1} {$pass <= 2 && [marker_count $build_dir/eco/drc.rpt]} {incr pass} {
    set nets {}
    foreach name [marker_nets $build_dir/eco/drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      lappend nets $name
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength $nets]} break
    puts "eco: pass $pass routes again [llength $nets] nets with markers"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/eco/drc.rpt -verbose 1
  }
}
route_changes
filler_placement $fill_cells
global_connect

proc extract {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco/txagg.spef
  read_spef $build_dir/eco/txagg.spef
}
extract
set report [open $build_dir/eco/figures.txt w]
proc slack_line {label} {
  set fields {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    lappend fields [format "%s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return "$label [join $fields {, }]"
}
puts $report [slack_line routed]
puts [slack_line routed]

write_db $build_dir/eco/routed.odb

# slew and setup of the new logic
# Every cell of release 1.0, and every net that reaches no new cell, is marked dont_touch, so that repair can only
# size the new cells and buffer the nets on them; the cells that it adds are then placed with all others locked,
# as the patch's cells were, and their nets routed.
set setup_margin 50
set new_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set new_nets [$iterm getNet] 1 }
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net] && ![$net isSpecial]} { $net setDoNotTouch 1 }
}
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
# the released cells are also locked through the repair, whose own legalizing would move them
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED" || $status eq "FIRM"} {
    $inst setPlacementStatus LOCKED
    lappend held [list $inst $status]
  }
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -hold_margin -1 -skip_pin_swap -skip_last_gasp -skip_cell_moves \
  -skip_placing_again
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repaired $inst
    lappend added_cells $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
puts "eco: repair added or resized [llength $repaired] cells"
set started {}
foreach {name place} $start_places { dict set started $name 1 }
set movable {}
foreach inst $repaired {
  if {[dict exists $started [$inst getName]]} {
    puts "eco: repair changed [$inst getName] of release 1.0"
  } else {
    lappend movable $inst
  }
}
legalize $movable
foreach item $held { [lindex $item 0] setPlacementStatus [lindex $item 1] }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}
global_route -end_incremental
if {[llength $repaired]} { route_changes }
filler_placement $fill_cells
global_connect
extract
puts $report [slack_line repaired]
puts [slack_line repaired]

# hold and setup of the new paths, repaired on the extracted layout
set hold_eco_margin 8.0
proc hold_misses {} {
  global hold_eco_margin
  set misses {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $hold_eco_margin} continue
    lappend misses [get_full_name $pin]
  }
  return $misses
}
for {set round 1} {$round <= 3} {incr round} {
  set misses [hold_misses]
  if {![llength $misses]} break
  puts "eco: hold round $round, [llength $misses] pins: [join $misses { }]"
  remove_fillers
  global_route -start_incremental
  set before [lmap inst [$block getInsts] { $inst getName }]
  foreach pin $misses {
    set iterm [$block findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_smpdu_hold -net_name eco_smpdu_hold
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match eco_smpdu_hold* [$inst getName]] && [lsearch -exact $before [$inst getName]] < 0} {
      lappend buffers $inst
      lappend added_cells $inst
    }
  }
  legalize $buffers
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
    }
  }
  global_route -end_incremental
  route_changes
  filler_placement $fill_cells
  global_connect
  extract
  puts [slack_line "hold round $round"]
}

# no cell of release 1.0 may have moved or changed
set moved {}
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} { lappend moved $name }
}
if {[llength $moved]} { error "eco: [llength $moved] cells of release 1.0 moved or changed: [lrange $moved 0 9]" }

detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set violations [marker_count $build_dir/eco/drc.rpt]
puts $report [slack_line final]
set new_cells [llength [lsearch -all -inline -not -glob [lmap inst $added_cells { $inst getName }] eco_smpdu_hold*]]
puts $report "cells_added [expr {[llength $added_cells] + [llength $added_registers]}] logic $new_cells registers [llength $added_registers] hold_buffers [expr {[llength $added_cells] - $new_cells}]"
puts $report "cells_removed [llength $removed]"
puts $report "nets_touched [dict size $touched]"
puts $report "router_violations $violations"
close $report
set list [open $build_dir/eco/removed.txt w]
foreach item $removed { puts $list [join $item " "] }
close $list
set list [open $build_dir/eco/added.txt w]
foreach inst [concat $added_registers $added_cells] { puts $list "[$inst getName] [[$inst getMaster] getName]" }
close $list
if {$violations} {
  write_db $build_dir/eco/failed.odb
  error "eco: $violations router markers remain"
}
write_db $build_dir/eco/txagg.odb
write_def $build_dir/eco/txagg.def
