# FLOW_SETTINGS names the settings of the speed grade built (flow/settings.tcl unless it is set)
source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
dict for {corner libs} $corner_libs {
  foreach lib $libs { read_liberty $lib }
}
read_db $build_dir/route/txagg.odb

# scenes: both modes at both corners
# The scenes come before the constraints, whose port delays look up the clock arrival in each of them.
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  dict for {corner libs} $corner_libs { define_scene ${mode}_$corner -mode $mode -liberty $libs }
  read_sdc -mode $mode [dict get $::mode_sdc $mode]
  set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build_dir/eco

set hold_buffer BUFx2_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set block [ord::get_db_block]

# Rule reports list one marker for each place, with the nets at it.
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

proc extract {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco/txagg.spef
  read_spef $build_dir/eco/txagg.spef
}

# data pins of registers and macros within the hold margin in any scene
# Sign-off's own extraction read one SRAM data pin 3.8 ps worse than this one (run r08: +3.0 ps here, -0.8 ps
# there), so the ECO buffers every pin under hold_eco_margin. A pin whose setup slack could not take a buffer is
# named and left, and the stage then fails on it. Where the settings give hold_port_margin, a pin whose worst hold
# path starts at an input port is buffered under that margin instead.
proc hold_misses {} {
  global hold_eco_margin hold_setup_floor hold_port_margin
  set port_margin $hold_eco_margin
  if {[info exists hold_port_margin]} { set port_margin [expr {max($hold_eco_margin, $hold_port_margin)}] }
  set misses {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $port_margin} continue
    if {$slack >= $hold_eco_margin && ![from_port $pin]} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $hold_setup_floor} {
      puts "eco: [get_full_name $pin] has hold slack $slack ps but setup slack $setup ps, and gets no buffer"
      continue
    }
    lappend misses [get_full_name $pin]
  }
  return $misses
}
# whether the worst hold path to a pin starts at an input port
proc from_port {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  expr {$path ne "" && [[get_property $path startpoint] is_top_level_port]}
}

# pins that still miss hold outright
proc hold_failures {} {
  set failures {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0} { lappend failures [get_full_name $pin] }
  }
  return $failures
}

# Drivers on the scan enable and test mode trees whose loads see a slew above this share of the library limit.
# Both ports are constant under case analysis in each mode, so repair in routing leaves their trees out; sign-off
# judges their slew all the same, with an extraction that reads a few ps apart from this one.
set slew_share 0.9
set slew_limit 320.0
set test_ports {scan_en test_mode}

# Buffers and inverters of one family, weakest first, that repair may use.
proc stronger_cell {master} {
  global dont_use_cells
  if {![regexp {^(BUF|INV)x([0-9]+)} $master -> family drive]} { return "" }
  set candidates {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_L] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_L\$" $name -> strength]} continue
    set barred 0
    foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set barred 1 } }
    if {!$barred && $strength > $drive} { lappend candidates [list $strength $name] }
  }
  if {![llength $candidates]} { return "" }
  # at least twice the drive where the family has it
  set candidates [lsort -integer -index 0 -unique $candidates]
  foreach candidate $candidates {
    if {[lindex $candidate 0] >= 2 * $drive} { return [lindex $candidate 1] }
  }
  return [lindex [lindex $candidates end] 1]
}

# Load pins on the trees of the test ports, with the worst slew of each net, taken with case analysis lifted.
proc test_tree_slews {} {
  global test_ports
  set_mode func
  foreach port $test_ports { unset_case_analysis [get_ports $port] }
  set found {}
  set front {}
  foreach port $test_ports { lappend front [get_nets -of_objects [get_ports $port]] }
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set worst 0.0
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          foreach out [get_pins -of_objects $cell -filter "direction==output"] { lappend next [get_nets -of_objects $out] }
        }
      }
      lappend found [list $name $worst]
    }
    set front $next
  }
  # both are held low in the functional mode, as constraints/func.sdc says
  foreach port $test_ports { set_case_analysis 0 [get_ports $port] }
  return $found
}

# Drivers of tree nets over the slew target, each made stronger by one step; returns the resized instances.
proc repair_test_trees {} {
  global slew_share slew_limit block
  set resized {}
  foreach entry [test_tree_slews] {
    lassign $entry name worst
    if {$worst <= $slew_share * $slew_limit} continue
    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    if {![llength $driver]} { error "eco: the port net $name has a slew of $worst ps" }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} { error "eco: no stronger cell than $master for [$inst getName] on $name ($worst ps)" }
    puts "eco: $name at [format %.1f $worst] ps, [$inst getName] from $master to $stronger"
    replace_cell [get_cells [$inst getName]] $stronger
    lappend resized $inst
  }
  return $resized
}

proc worst_tree_slew {} {
  set worst 0.0
  foreach entry [test_tree_slews] { if {[lindex $entry 1] > $worst} { set worst [lindex $entry 1] } }
  return $worst
}

extract
set misses [hold_misses]
set report [open $build_dir/eco/figures.txt w]
puts $report [format "before setup_wns_ps %.1f hold_wns_ps %.1f hold_within_margin %d test_tree_slew_ps %.1f" \
  [worst_slack -max -scene func_slow] [worst_slack -min] [llength $misses] [worst_tree_slew]]

# hold buffers and stronger tree drivers, in up to three rounds
# In each round every other cell is locked so that only the new buffers and the resized drivers are placed, then
# the locks are taken off again; the nets on them are routed again and the layout extracted again, since a
# buffer's own wires can leave its pin or a neighbour inside the margin. The tree drivers are resized in the
# first round, in up to three steps on the extracted parasitics.
proc eco_round {round misses} {
  global block build_dir hold_buffer fill_cells
  remove_fillers
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] { if {[string match eco_hold* [$inst getName]]} { dict set before [$inst getName] 1 } }
  set touched {}
  set changed {}
  foreach pin $misses {
    set net [[[$block findITerm $pin] getNet] getName]
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
    dict set touched $net 1
  }
  foreach inst [$block getInsts] {
    if {[string match eco_hold* [$inst getName]] && ![dict exists $before [$inst getName]]} {
      dict set changed [$inst getName] 1
    }
  }
  if {$round == 1} {
    for {set step 0} {$step < 3} {incr step} {
      set resized [repair_test_trees]
      if {![llength $resized]} break
      foreach inst $resized { dict set changed [$inst getName] 1 }
    }
  }
  if {[dict size $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # wires of the nets on the new and resized cells are drawn again
    foreach name [dict keys $changed] {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
      }
    }
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  if {[dict size $changed]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/eco/drc.rpt -verbose 1
    # as in the route stage, the signal nets that the rule report names are routed again, up to twice
    for {set pass 1} {$pass <= 2 && [marker_count $build_dir/eco/drc.rpt]} {incr pass} {
      set nets {}
      foreach name [marker_nets $build_dir/eco/drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        lappend nets $name
        odb::dbWire_destroy [$net getWire]
      }
      if {![llength $nets]} break
      puts "eco: round $round, pass $pass routes again [llength $nets] nets with markers: [join $nets { }]"
      detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/eco/drc.rpt -verbose 1
    }
  }
  filler_placement $fill_cells
  global_connect
  extract
  puts "eco: round $round buffered [llength $misses] pins and changed [dict size $changed] cells"
  return [dict size $changed]
}

for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} { set misses [hold_misses] }
  if {$round > 1 && ![llength $misses]} break
  if {![eco_round $round $misses] && $round > 1} break
}

detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set violations [marker_count $build_dir/eco/drc.rpt]
set tree_slew [worst_tree_slew]
set left [llength [hold_failures]]
puts $report [format "after setup_wns_ps %.1f hold_wns_ps %.1f hold_misses %d test_tree_slew_ps %.1f router_violations %d" \
  [worst_slack -max -scene func_slow] [worst_slack -min] $left $tree_slew $violations]
close $report
if {$violations || $left || $tree_slew > $slew_limit} {
  write_db $build_dir/eco/failed.odb
  error "eco: $violations router markers, $left hold misses and a test tree slew of $tree_slew ps remain"
}

write_db $build_dir/eco/txagg.odb
write_def $build_dir/eco/txagg.def
