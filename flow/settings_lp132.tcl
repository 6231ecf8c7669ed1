# settings of release 1.3.2, release 1.3.1's with a hold margin of its own for paths from input ports
source flow/settings_lp.tcl

# hold margin of input port paths in ps
# Sign-off times each corner in a session of its own, so its port budgets count from the register nearest that
# corner's mean clock arrival, while the ECO stage loads both corners and takes one register for both. In r34 the
# sign-off's reference at SS in the shift mode arrived 11.5 ps earlier than the stage's, and sign-off read the worst
# port path 14.7 ps below the stage's figure, so a port path gets a buffer under 11 + 15 ps.
set hold_port_margin 26.0
