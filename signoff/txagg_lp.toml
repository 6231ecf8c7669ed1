# Release 1.3: the 1.25 GHz grade with clock gates on the macro clock pins and on idle register banks. The design
# is the patched copy of make lp-src (release 1.1's sources with eco/lp_rtl.patch on top), laid out anew by the
# grade's stages inside release 1.0's outline and pins.
include = ["signoff/txagg_lp.limits.toml", "signoff/txagg_common.toml"]
design = "$design_file"

# Twice each tool's time-out, because the timing audit of the functional mode at SS takes about 70 minutes
# alone on 1,000 ports with their exceptions and went past the default 60 minutes in r35.
patience = 2

# -D design_file=build/lp/design_1062.json runs the bench at release 1.0's clk_core period; -D
# layout=build/lp/place/txagg.def serves the checks that need no routing
[vars]
design_file = "build/lp/design.json"
layout = "build/lp/final/txagg.def"

[files]
synth = "build/lp/synth/txagg.v"
def = "$layout"
gds = "build/lp/final/txagg.gds"

# a drop-in replacement for release 1.0: the same ports, pin shapes, pin order and outline
[frozen]
start = "build/final/txagg.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces release 1.0 in the SoC without a change to the top's floorplan or wiring"

[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the serious hazards of clock gating, each planted in the gated copy
# A bank gate whose enable leaves out the reset passes the locked bench, whose software opens every session again
# after a core reset; the lockstep runs against the ungated sources catch it (tests/shadow).
[[fault]]
patch = "tests/cases/fault_gate_without_reset.patch"
command = "make lp-shadow"
says = "SHADOW FAIL"

[[fault]]
patch = "tests/cases/fault_ring_gated.patch"
fails = "bench"
