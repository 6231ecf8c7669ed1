source flow/settings.tcl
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
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build_dir/eco

set hold_buffer BUFx2_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set block [ord::get_db_block]

proc extract {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco/txagg.spef
  read_spef $build_dir/eco/txagg.spef
}

# data pins of registers and macros that miss hold in any scene
proc hold_misses {} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0} { lappend misses [get_full_name $pin] }
  }
  return $misses
}

extract
set misses [hold_misses]
set report [open $build_dir/eco/figures.txt w]
puts $report [format "before setup_wns_ps %.1f hold_wns_ps %.1f hold_misses %d" \
  [worst_slack -max -scene func_slow] [worst_slack -min] [llength $misses]]

# hold buffers
# Every existing cell is locked so that only the new buffers are placed, then the locks are taken off again.
if {[llength $misses]} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach pin $misses {
    set net [[[$block findITerm $pin] getNet] getName]
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
    dict set touched $net 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # wires of the nets whose pins changed are drawn again
  foreach inst [$block getInsts] {
    if {![string match eco_hold* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build_dir/eco/drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  extract
}

detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set handle [open $build_dir/eco/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts $report [format "after setup_wns_ps %.1f hold_wns_ps %.1f hold_misses %d router_violations %d" \
  [worst_slack -max -scene func_slow] [worst_slack -min] [llength [hold_misses]] $violations]
close $report

write_db $build_dir/eco/txagg.odb
write_def $build_dir/eco/txagg.def
