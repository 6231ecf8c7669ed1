source flow/settings.tcl

# The layout is read from its DEF, since this viewer cannot read the router's database.
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/txagg.def"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "doc/layout.png"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $layout

# the supply grid would hide everything under it
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
