# LAYOUT=place/txagg.def [PATHS=200] [FUNC_SDC=...] openroad -exit scripts/path_classes.tcl
# The worst setup paths of a placed layout at the slow corner, one for each endpoint, with ideal clocks and wires
# estimated from placement, sorted into classes by where they start, end and run. Prints a line for each path and
# a table of the classes. Exits 2 when it cannot run or finds fewer paths than asked.
#
# Classes, the first that matches:
#   gate_enable  ends at the enable of a clock gate (its clock-gating setup check)
#   port         starts or ends at a port of the block
#   sram         starts or ends at a macro pin (typical-only views under the SDC's macro derate)
#   pack_carry   ends in the packer's budget adder (u_pack.u_budget)
#   sched_carry  ends in the scheduler (u_sched): its deficit adders and candidate tree
#   crc32        ends in or runs through the CRC32 fold (u_frame...crc32)
#   other        the rest, named by the unit of its endpoint

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_[a-z_]+)} $name unit]} { return $unit }
  return top
}

proc classify {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[regexp {^(.*)/[^/]+$} $end_name -> inst_name]} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} { return gate_enable }
  }
  foreach point [list $start $end] {
    if {[get_property $point is_port]} { return port }
  }
  foreach name [list $start_name $end_name] {
    if {[regexp {^(.*)/[^/]+$} $name -> inst_name]} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return sram }
    }
  }
  if {[string match u_pack.u_budget.* $end_name]} { return pack_carry }
  if {[string match u_sched.* $end_name]} { return sched_carry }
  if {[string match *crc32* $end_name]} { return crc32 }
  foreach point [get_property $path points] {
    if {[string match *crc32* [get_full_name [get_property $point pin]]]} { return crc32 }
  }
  return "other:[unit_of $end_name]"
}

proc main {} {
  global env
  foreach name [info globals] { global $name }
  set count [expr {[info exists env(PATHS)] ? $env(PATHS) : 200}]
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
  foreach lib [dict get $corner_libs slow] { read_liberty $lib }
  read_def $env(LAYOUT)
  if {[ord::get_db_block] eq "NULL"} { error "$env(LAYOUT) holds no block" }
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement

  # find_timing_paths keeps the count in each path group, so the worst of all groups are taken here; slack is in
  # the SDC's unit, ps
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] $path]
  }
  if {[llength $found] < $count} { error "only [llength $found] setup paths found, $count asked" }
  set classes [dict create]
  foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
    lassign $item slack path
    set class [classify $path]
    puts [format "path %-14s %8.1f ps %s -> %s" $class $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {![dict exists $classes $class]} { dict set classes $class [list 0 $slack] }
    lassign [dict get $classes $class] paths_in worst
    dict set classes $class [list [incr paths_in] [expr {min($worst, $slack)}]]
  }
  puts "classes: the worst $count setup endpoints at the slow corner, ideal clocks, placement wires, $func_sdc"
  dict for {class figures} $classes {
    puts [format "class %-22s %4d paths, worst %8.1f ps" $class {*}$figures]
  }

  # every clock gate's enable, whether or not it is among the worst endpoints
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend enables [get_pins [$inst getName]/ENA] }
  }
  if {[llength $enables]} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -to $enables -group_path_count [llength $enables] \
        -endpoint_path_count 1 -sort_by_slack] {
      lappend slacks [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    if {[llength $slacks] != [llength $enables]} { error "[llength $slacks] enable paths for [llength $enables] gates" }
    foreach item [lsort -real -index 0 $slacks] {
      puts [format "enable %8.1f ps %s -> %s" {*}$item]
    }
    set screen [expr {[info exists env(ENABLE_SCREEN)] ? $env(ENABLE_SCREEN) : 60.0}]
    set under 0
    foreach item $slacks { if {[lindex $item 0] < $screen} { incr under } }
    puts [format "class %-22s %4d gates, worst %8.1f ps, %d under the screen of %.0f ps" gate_enable \
      [llength $slacks] [lindex [lsort -real -index 0 $slacks] 0 0] $under $screen]
  }
}

if {[catch { source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}] } message] || [catch main message]} {
  puts "path_classes: cannot run: $message"
  exit 2
}
