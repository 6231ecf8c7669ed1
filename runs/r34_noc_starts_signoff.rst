r34: first sign-off of release 1.3.2
====================================

``make signoff SIGNOFF_RELEASES=1.3 LP_SIGNOFF_ARGS=--record
SIGNOFF_THREADS=12 THREADS=8`` on commit ``5983038`` (the repairs and their
bench cases) and r33's layout (DEF ``0decf4ad0fbb``). The run was stopped
after 38 minutes, in the clock checks, once the slack check had failed, so
the clock, fault and record checks, the own checks, the scan shift
simulation and the four-state checks did not run, and no figure was
recorded::

  PASS  bench        20 of 20 items passed, 125 s
  PASS  design       14 of 14 items passed, 395 s
  PASS  coverage     3 of 3 items passed, 617 s
  PASS  mutants      2 of 2 items passed, 1733 s
  FAIL  slack        35 of 36 items passed, 1789 s
          fail hold/shift/SS: -0.001853 ns (at least 0), rxdma_in_data[101] to
          u_rxdma.stage_north[101]$_DFF_P_/D; 1 of 79908 endpoints miss
  PASS  power        8 of 8 items passed, 1918 s
  PASS  ir           2 of 2 items passed, 2251 s

The worst setup and hold slacks in ps by mode and corner, from the slack
check's reports:

=========  ============  ============  ============
Mode       SS            TT            FF
=========  ============  ============  ============
func       +88.6 setup,  +240.0,       +321.0,
           +37.9 hold    +21.9         +14.2
shift      +1,736.3,     +1,903.2,     +1,988.3,
           -1.9          +2.2          +6.1
=========  ============  ============  ============

Every other check that ran passed (lock, size, structure, crossings, frozen,
grid, equiv, placement, lvs, macros, electrical, parasitics, corners,
gatesim, rtl, drc).

Cause
-----

The five worst hold paths in the shift mode at SS all come from
``rxdma_in_data`` into the north corridor's first registers (-1.9, +3.0,
+4.6, +5.1 and +5.5 ps). Sign-off counts their input delay from
``u_sched.g_station[19].radio_q[1]``, the register nearest the mean clk_test
arrival at SS, which it times alone (270.3 ps). The ECO stage loads both
corners of each mode, and the helper then picks one register for both
corners, whose SS arrival is 281.8 ps. The stage read the failing path at
+12.8 ps at SS and +12.0 ps at FF, above its 11 ps margin, so it added no
second buffer::

  sign-off:  0.2703 v input external delay ... -0.0019 slack (VIOLATED)
  ECO stage: 281.75 v input external delay ... 12.84 slack (MET)

The other 3.3 ps of the 14.7 ps gap is the difference of the two
extractions that the 11 ps margin already allows for on register paths. In
the ECO stage's timing, 466 register pins fed from input ports had hold
slack between 11 and 30 ps, every one with more than 60 ps of setup slack.

Fix
---

The ECO stage buffers a pin whose worst hold path starts at an input port
under ``hold_port_margin`` where the settings give one, and
``flow/settings_lp132.tcl`` gives 26 ps (11 ps and the 15 ps gap) for
release 1.3.2 alone (commit ``90981ad``). The ECO stages of releases 1.0 to
1.3.1 ran again with the changed script and wrote the same databases, so
their DEFs did not change. The new layout is r35's.

Other findings
--------------

The mutant draw of the new sources catches 28 of 30 (all) and 16 of 20
(control): 6, 11, 91, 95 and 106 survive as in r31, and 99 is new, a stuck
``ending`` bit in radio 1's stream context, which lets the last word of an
MPDU go before the fetcher's end token. The coverage check passed.
