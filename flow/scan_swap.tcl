# Every register but the reset synchronizers becomes its scan twin, with the enable on scan_en and the scan input
# left open until the chains are stitched by location.
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# reset synchronizers, known by their second stage
set reset_synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.sync_q\$} [$inst getName] -> parent]} { dict set reset_synchronizers $parent 1 }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> edge size vt]} continue
  if {[regexp {^(.*)\.(meta_q|sync_q)\$} $name -> parent] && [dict exists $reset_synchronizers $parent]} {
    incr kept
    continue
  }
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped registers swapped to scan flops, $kept reset synchronizer registers kept"
