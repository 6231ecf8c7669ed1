# settings of release 1.3, the 1.25 GHz grade with clock gates
# The Makefile points FLOW_SETTINGS here and FUNC_SDC at constraints/func_1250.sdc. Every setting of the grade
# holds, the outline, macros, grid, spare sets and scan included. flow/clock_gates.tcl places the gates and hangs
# them on the trees. doc/physical.rst derives the margins below.
source flow/settings_1250.tcl

# hold margins in ps
# Sign-off read hold 3 ps under the routed estimate in the grade, and a gated macro clock pin arrives up to 8 ps
# later at the fast corner than a leaf buffer would deliver it, so the ECO stage buffers hold pins under 11 ps. The
# repair after the tree adds 3 ps for the change from the placed estimate to the routed one.
set hold_margin 14
set hold_eco_margin 11.0
