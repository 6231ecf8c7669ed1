# FLOW_SETTINGS names the settings of the speed grade built (flow/settings.tcl unless it is set)
source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
dict for {corner libs} $corner_libs {
  foreach lib $libs { read_liberty $lib }
}
read_db $build_dir/place/txagg.odb
source flow/clock_gates.tcl

# scenes
# The trees and setup repair follow the functional mode alone, and shift mode joins for hold repair. The scenes
# come before the constraints, whose port delays look up the clock arrival in each of them.
set_mode func
dict for {corner libs} $corner_libs { define_scene func_$corner -mode func -liberty $libs }
read_sdc -mode func $::func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers {M6 M5}

set clock_root_cell BUFx24_ASAP7_75t_L
set clock_centre_cell BUFx12f_ASAP7_75t_L
set macro_leaf_cell BUFx16f_ASAP7_75t_L
set balance_cell BUFx4_ASAP7_75t_L
set balance_step 20
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 60

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/cts

# SRAM clock pins off the clocks
# The tree builder would give the macros a tree of their own, clocked well before their registers, so their clock
# pins are taken off here and hung on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[net_clock_gate [$iterm getNet]] ne ""} continue
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off their clocks"

# clock gates off their clocks
# A gate takes the place of a leaf buffer, with its registers or macro pin as the leaf, so it is taken off its clock
# while the trees are built and hung on the tree one level above the register leaves afterwards.
set gate_clock_pins {}
foreach gate [clock_gates] {
  set iterm [$gate findITerm CLK]
  lappend gate_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $gate_clock_pins] clock gates taken off their clocks"

# clk_core root at the die centre
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $clock_centre_cell -net clk_core -location [list $centre_x $centre_y] \
  -buffer_name clk_core_centre -net_name clk_core_centre
set centre [[lindex [[$block findNet clk_core] getITerms] 0] getInst]
set centre_net [[$centre findITerm Y] getNet]
set_dont_touch [get_cells [$centre getName]]
puts "cts: clk_core enters its tree at [$centre getName] ([[$centre getMaster] getName])"
set roots [list [$centre_net getName] clk_noc clk_phy6 clk_phy5 clk_phy2 clk_apb]

# trees
clock_tree_synthesis -clk_nets $roots -buf_list $clock_buffers -root_buf $clock_root_cell \
  -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# leaf nets of each tree, by root
proc tree_nets {net} {
  set nets {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set leaf 0
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
      lappend nets [list $net $leaf]
    }
    set front $next
  }
  return $nets
}

proc nearest_driver {nets iterm} {
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach net $nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  return $best
}

set leaves_of {}
foreach root $roots {
  set clock [expr {$root eq [$centre_net getName] ? "clk_core" : $root}]
  set leaves {}
  foreach entry [tree_nets [$block findNet $root]] {
    if {[lindex $entry 1]} { lappend leaves [lindex $entry 0] }
  }
  dict set leaves_of $clock $leaves
}

# SRAM clock pins onto the register tree
# A macro clock pin loads its net like fifty flops, so each gets a strong leaf buffer of its own beside the pin,
# driven from the nearest net one level above the register leaves, which keeps it at the registers' depth.
set macro_leaf 0
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  set parents {}
  foreach leaf [dict get $leaves_of $clock] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} { dict set parents [[[$driver getInst] findITerm A] getNet] 1 }
    }
  }
  set driver [nearest_driver [dict keys $parents] $iterm]
  if {$driver eq ""} { error "cts: no leaf of $clock for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_leaf_cell] clkbuf_macro_$macro_leaf]
  set net [odb::dbNet_create $block clknet_macro_$macro_leaf]
  $net setSigType CLOCK
  incr macro_leaf
  lassign [$iterm getAvgXY] found px py
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$driver getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] under [[$driver getNet] getName]"
}

# clock gates onto the register tree
# A gate takes the depth of a leaf buffer. Neighbouring gates share a buffer of the leaves' parent level, driven
# from the nearest net one level higher, because a gate's clock pin loads its net like several leaf buffers and
# hung directly on the parents' nets the gates slowed the trees that the tree builder had sized without them.
proc nets_above {nets} {
  set above {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set above [$input getNet] 1 }
    }
  }
  return [dict keys $above]
}

set gates_per_buffer 6
set gate_buffer_cell BUFx12f_ASAP7_75t_L
set gate_buffer 0
set gate_clocks {}
set gate_taps {}
foreach entry $gate_clock_pins {
  dict lappend gate_clocks [lindex $entry 1] [lindex $entry 0]
}
dict for {clock pins} $gate_clocks {
  set taps [nets_above [nets_above [dict get $leaves_of $clock]]]
  if {![llength $taps]} { set taps [nets_above [dict get $leaves_of $clock]] }
  dict set gate_taps $clock $taps
  set groups [expr {([llength $pins] + $gates_per_buffer - 1) / $gates_per_buffer}]
  foreach group [split_by_location $pins $groups $gates_per_buffer] {
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $group]}]
      set y [expr {$y + $pin_y / [llength $group]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer_cell] clkbuf_gates_$gate_buffer]
    set net [odb::dbNet_create $block clknet_gates_$gate_buffer]
    $net setSigType CLOCK
    incr gate_buffer
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set driver [nearest_driver $taps [$buffer findITerm A]]
    if {$driver ne ""} {
      [$buffer findITerm A] connect [$driver getNet]
    } elseif {[llength $taps] == 1} {
      [$buffer findITerm A] connect [lindex $taps 0]
    } else {
      error "cts: no tap of $clock for [$buffer getName]"
    }
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
      [[[$iterm getInst] findITerm GCLK] getNet] setSigType CLOCK
    }
  }
}
puts "cts: [llength $gate_clock_pins] clock gates on $gate_buffer buffers of the leaves' parent level"

# gated branches balanced with the free ones
# A buffer whose gated registers arrive later than the mean of the free registers of their clock by more than half
# the delay of the level above takes its clock from the nearest net of that level instead.
proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

if {$gate_buffer} {
  estimate_parasitics -placement
  set gated {}
  foreach entry $gate_clock_pins {
    foreach sink [gate_sinks [[lindex $entry 0] getInst]] {
      dict set gated [get_full_name [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]] 1
    }
  }
  set raised 0
  dict for {clock pins} $gate_clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $gated [get_full_name $pin]]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    set free_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set buffers {}
    foreach iterm $pins { dict set buffers [[net_driver [$iterm getNet]] getInst] 1 }
    foreach buffer [dict keys $buffers] {
      set sinks {}
      foreach gate_pin [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$gate_pin isOutputSignal]} continue
        lappend sinks {*}[gate_sinks [$gate_pin getInst]]
      }
      set late [expr {[tcl::mathop::+ {*}[lmap sink $sinks { pin_arrival $sink }]] / [llength $sinks] - $free_mean}]
      set tap [[$buffer findITerm A] getNet]
      set tap_driver [net_driver $tap]
      if {$tap_driver eq ""} continue
      set driver [nearest_driver [nets_above [dict get $gate_taps $clock]] [$buffer findITerm A]]
      if {$driver eq ""} continue
      set step [expr {[pin_arrival $tap_driver] - [pin_arrival $driver]}]
      if {$late <= $step / 2} continue
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [$driver getNet]
      incr raised
    }
  }
  puts "cts: $raised of $gate_buffer gate buffers raised one level to meet the free registers"
}
detailed_placement
global_connect

# trees balanced for shift
# The tester's one clock drives all six trees while the chains shift, and every crossing then needs hold
# against the difference in their depth. Each shorter tree is delayed at its root to the mean of clk_core.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}
estimate_parasitics -placement
set target [mean_arrival clk_core]
foreach clock {clk_noc clk_phy6 clk_phy5 clk_phy2 clk_apb} {
  set inserted 0
  while {[set gap [expr {$target - [mean_arrival $clock]}]] > $balance_step / 2} {
    insert_buffer -buffer_cell $balance_cell -net $clock -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr inserted
    estimate_parasitics -placement
  }
  puts [format "cts: %s delayed by %d buffers, %.1f ps from the clk_core mean" $clock $inserted $gap]
}
detailed_placement

# trunk rule
# The nets between the clock ports and the leaves get twice the width and spacing on M4 to M7. The leaves keep
# the default rule, because their pins are on M1 and M2.
create_ndr -name clock_trunk -width {M1:M3 *1 M4:M7 *2} -spacing {M1:M3 *1 M4:M7 *2}
set trunks 0
foreach clock {clk_core clk_noc clk_phy6 clk_phy5 clk_phy2 clk_apb} {
  foreach entry [tree_nets [$block findNet $clock]] {
    lassign $entry net leaf
    if {$leaf} continue
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on clock_trunk"

# tree figures before repair
estimate_parasitics -placement
report_cts -out_file $build_dir/cts/cts.txt
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -digits 1 > $build_dir/cts/latency_tree_$scene.txt
  report_clock_skew -scenes $scene -digits 1 > $build_dir/cts/skew_tree_$scene.txt
}

# constraints behind the tree
# Reading the constraints again moves the port delays to the mean arrival of the registers.
set ::clock_tree_built 1
read_sdc -mode func $::func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
set_mode shift
dict for {corner libs} $corner_libs { define_scene shift_$corner -mode shift -liberty $libs }
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# scan_en fans out through a buffer tree
set scan_en_loads [llength [[$block findNet scan_en] getITerms]]
puts "cts: scan_en port net drives $scan_en_loads pins"
if {$scan_en_loads > 64} { error "cts: scan_en has no buffer tree ($scan_en_loads loads on its port net)" }

# figures
set scenes {func_slow func_fast shift_slow shift_fast}
set report [open $build_dir/cts/figures.txt w]
foreach scene $scenes {
  puts $report [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
with_output_to_variable area { report_design_area }
puts $report $area
close $report
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -digits 1 > $build_dir/cts/latency_$scene.txt
  report_clock_skew -scenes $scene -digits 1 > $build_dir/cts/skew_$scene.txt
}

# insertion and skew over register and macro clock pins, late arrivals at the slow corner
set gated_macro_pins {}
foreach entry $gate_clock_pins {
  lassign $entry iterm clock
  foreach sink [gate_sinks [$iterm getInst]] {
    if {[[[$sink getInst] getMaster] isBlock]} { lappend gated_macro_pins [list $sink $clock] }
  }
}
set insertion_limit 350
set skew_limit 80
set misses {}
set report [open $build_dir/cts/clocks.txt w]
foreach clock {clk_core clk_noc clk_phy6 clk_phy5 clk_phy2 clk_apb} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach entry [concat $macro_clock_pins $gated_macro_pins] {
    if {[lindex $entry 1] ne $clock} continue
    set name [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
    dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
  }
  set arrivals [lsort -real [dict values $arrivals]]
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  puts $report [format "%s sinks %d insertion_ps %.1f to %.1f skew_ps %.1f" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $skew]
  if {$skew > $skew_limit} { lappend misses $clock }
  # The insertion limit binds on the extracted layout, which read 30 to 45 ps below this estimate on a trial route,
  # so here it is only reported; the routed layout's clock report holds it.
  if {$clock eq "clk_core" && [lindex $arrivals end] > $insertion_limit} {
    puts "cts: clk_core reaches [format %.1f [lindex $arrivals end]] ps on the placement estimate, over $insertion_limit"
  }
}
close $report
set report [open $build_dir/cts/macro_clocks.txt w]
foreach entry [concat $macro_clock_pins $gated_macro_pins] {
  set pin [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
  foreach scene {func_slow func_fast} {
    with_output_to_variable text { report_arrival -scene $scene -digits 1 [get_pins $pin] }
    puts $report "$pin $scene\n$text"
  }
}
close $report
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 > $build_dir/cts/setup_$scene.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 > $build_dir/cts/hold_$scene.txt
}

if {[llength $misses]} {
  write_db $build_dir/cts/failed.odb
  error "cts: [join $misses {, }] over $skew_limit ps of skew, see $build_dir/cts/clocks.txt and cts/failed.odb"
}
write_db $build_dir/cts/txagg.odb
write_def $build_dir/cts/txagg.def
