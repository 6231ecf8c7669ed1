# Spare sets for later ECOs, placed among the logic after the first global placement. Each set is a few gates and
# one scan flop on clk_core, with every input held low by its own tie cell. The flops are made here, before
# stitching, so that they join the clk_core chains like any other flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set flop_master [[ord::get_db] findMaster $spare_flop_cell]
set clock [[$block findBTerm clk_core] getNet]
set spare_insts {}
set scan_enable [[$block findBTerm scan_en] getNet]

# set places
# The places start on a grid over the core and move, in a few rounds, to the centre of the cells nearest to each,
# so that the sets sit among the logic and not on the macros. Every tenth cell of the first placement is taken.
set columns [expr {int(ceil(sqrt($spare_sets * double([$core dx]) / [$core dy])))}]
set rows [expr {int(ceil(double($spare_sets) / $columns))}]
set places {}
for {set index 0} {$index < $spare_sets} {incr index} {
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  lappend places [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
    [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
}
set samples {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [incr count] % 10} continue
  lappend samples [$inst getLocation]
}
for {set round 0} {$round < 8} {incr round} {
  set sums [lrepeat $spare_sets {0.0 0.0 0}]
  foreach sample $samples {
    lassign $sample x y
    set nearest 0
    set best Inf
    set index 0
    foreach place $places {
      lassign $place place_x place_y
      set distance [expr {($x - $place_x) ** 2 + ($y - $place_y) ** 2}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lassign [lindex $sums $nearest] sum_x sum_y members
    lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
  }
  set index 0
  foreach sum $sums {
    lassign $sum sum_x sum_y members
    if {$members} { lset places $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] }
    incr index
  }
}

set made 0
foreach place $places {
  lassign $place x y
  set prefix spare_$made

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach master_name $spare_gate_cells {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_gate_$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend members $gate
    incr index
  }
  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  lappend members $flop

  # Held in place through the incremental global placement, and legalized with the rest.
  foreach inst $members {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
  }
  incr made
}

# Repair and sizing leave the gates and tie cells alone. The flops stay free, because the tree builder stops on
# a sink that it may not touch.
foreach inst $spare_insts {
  if {![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "spares: $made sets of [expr {[llength $spare_gate_cells] + 2}] cells, [llength $spare_insts] cells"
