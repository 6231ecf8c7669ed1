# Stitches the scan flops into chains of near-equal length by their places after the first global placement.
# The flops are taken domain by domain in the order of the settings and, within a domain, row band by row band
# in a serpentine, and that one sequence is cut into the chains. A lockup latch clocked by the domain before
# stands at every change of domain. SDFH has only QN, so each flop inverts the shifted bit.
source flow/clock_trace.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops by domain
set flops {}
foreach domain $scan_domain_order { dict set flops $domain {} }
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    lappend unknown [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}
if {[llength $unknown]} {
  error "scan: [llength $unknown] scan flops on no clock of the chain order, such as [lindex $unknown 0]"
}

# serpentine order in bands of ten rows
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set sequence {}
foreach domain $scan_domain_order {
  set banded {}
  foreach entry [dict get $flops $domain] {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    lappend banded [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend sequence [list [lindex $entry 2] $domain]
  }
}

# near-equal chains
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  lappend chains [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

# A first synchronizer stage must not end a chain or a domain's stretch of it, since its output would then reach a
# port or a latch that no scan mux holds in functional mode. It changes places with the nearest other flop of its stretch.
# Bus bits come with escaped brackets in the database.
proc first_stage {inst} { regexp {\.meta_q(\\?\[[0-9]+\\?\])?\$} [$inst getName] }
set reordered {}
foreach members $chains {
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set last [expr {$index == $count - 1 || [lindex $members $index 1] ne [lindex $members [expr {$index + 1}] 1]}]
    if {!$last || ![first_stage [lindex $members $index 0]]} continue
    set other $index
    while {$other > 0 && [lindex $members [expr {$other - 1}] 1] eq [lindex $members $index 1]} {
      incr other -1
      if {![first_stage [lindex $members $other 0]]} break
    }
    if {$other == $index || [first_stage [lindex $members $other 0]]} {
      error "scan: [[lindex $members $index 0] getName] ends a stretch of its chain with no other flop to take its place"
    }
    set swap [lindex $members $other]
    lset members $other [lindex $members $index]
    lset members $index $swap
  }
  lappend reordered $members
}
set chains $reordered

# connections
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    if {![regexp {^(BUF|TIE|INV)} [[$driver getMaster] getName]]} return
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_unloaded $input }
}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set lockups 0
set handoff [open $build_dir/place/scan_chains.txt w]
puts $handoff "# chain element domain inverted"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous
  }
  set previous_domain ""
  set previous_clock ""
  set inverted 0
  puts $handoff "$chain scan_in\[$chain\] - 0"
  foreach member [lindex $chains $chain] {
    lassign $member inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$domain]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      puts $handoff "$chain [$latch getName] $previous_domain $inverted"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set inverted [expr {!$inverted}]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
    puts $handoff "$chain [$inst getName] $domain $inverted"
  }

  # the scan output leaves the tie cell and buffers that held it low in the RTL
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set held [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $held
  $scan_out connect $previous
  puts $handoff "$chain scan_out\[$chain\] - $inverted"
}
close $handoff

set lengths [lmap members $chains { llength $members }]
puts "scan: $total flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
