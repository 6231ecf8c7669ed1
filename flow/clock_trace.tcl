# The clock port that reaches a clock pin, through buffers, inverters and clock gates; empty if none does.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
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
