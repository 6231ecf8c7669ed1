# LAYOUT=txagg.def OUT=bad.def openroad -exit tests/cases/chain_without_lockup.tcl
# A bad input for scripts/check_chains.tcl: the layout with chain 0 joined from clk_apb to clk_noc around its
# lockup latch, which check_chains must report.
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(LAYOUT)
set block [ord::get_db_block]

set lockup [$block findInst scan_lockup_0_clk_noc]
set before [[$lockup findITerm D] getNet]
set after [[$lockup findITerm Q] getNet]
foreach iterm [$after getITerms] {
  if {[$iterm getInst] eq $lockup} continue
  $iterm disconnect
  $iterm connect $before
  puts "bypass: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$before getName]"
}
[$lockup findITerm D] disconnect
write_def $::env(OUT)
