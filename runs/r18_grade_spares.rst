r18: the grade with spare sets and held port nets, recorded
============================================================

Two changes went into the layout after r17: the grade's port nets are held to
their port buffers through repair (``hold_port_nets``, commit ``54e966a``),
and 40 spare sets are made between the first global placement and the
stitching (``flow/spares.tcl``, commit ``170a8ad``), as row G4 of
``design_review.rst`` asks. The layout of commit ``615ff50`` was built in the
project's build folder (DEF sha256 ``2c11ef7d0a32...``) and judged by
``signoff run signoff/txagg_1250.toml -j 4 --record``, which wrote the
grade's rows of ``runs/signoff.csv``. The own checks, the scan shift
simulation and the four-state check ran on the same layout.

Spare sets
----------

A first try put the sets on an 8 x 5 grid and let the incremental placement
move them. Sets on the macros were pushed off to the nearest free rows, two
ended on one spot, and the farthest cell lay 60.7 um from a spare flop. The
sets now start on the grid, move in eight rounds to the centre of the cells
nearest to each (every tenth cell of the first placement), and are held
there through the incremental placement before they are legalized with the
rest::

  spares: 40 sets, distance to the nearest spare flop 27.7 um for 99% of 110377 cells, 49.5 um at most

The 1% beyond 30 um are port buffers and pass-through registers along the die
edges and in the corridor, where no set sits. The floorplan check counts the
sets and reports this figure; on the layout of r17, which has no sets, it
reports ``MISS 0 spare flops and 0 spare tie cells, planned 40 sets``.

Results
-------

=================================  ==========================  ==========================
Figure                             r17                         r18
=================================  ==========================  ==========================
Router's last setup at SS          +61.4 ps                    +62.9 ps
Setup at SS, functional            +70.1 ps                    +68.9 ps
Hold, worst (shift, FF)            +6.2 ps                     +6.7 ps
Ports on logic (port_buffers)      2                           0
Static drop, VDD and VSS           1.90%, 2.83%                1.84%, 2.83%
=================================  ==========================  ==========================

Own checks of the r18 layout, with its extracted parasitics::

  scan: 34789 scan flops, 5 lockup latches, 16 chains of 2174 to 2175 flops
  check_chains: PASS
  hold share 3.48% of standard-cell area, limit 10.0%
  slvt cells 9706, 7.94% of standard cells, limit 25.0%
  slow  clk_core  sinks  31321  insertion  280.5 mean  287.5 max  307.9  skew  27.4 ps
  clock_report: PASS
  SCAN PASS 16 chains, 2174 to 2175 flops, 4123 bits checked
  XCHECK PASS 3221 samples

Sign-off
--------

::

  PASS  frozen       4 of 4 items passed, 628 s
  PASS  electrical   13 of 13 items passed, 2034 s
  PASS  slack        36 of 36 items passed, 2050 s
  PASS  ir           2 of 2 items passed, 3013 s
  PASS  mutants      2 of 2 items passed, 5469 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=218.78 period_ns=0.8 setup_slack_ns=0.06891 hold_slack_ns=0.006746 ...
  SIGNOFF PASS txagg_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed; the run took 91 minutes beside a clean build and CI. The
mutant check caught 29 of 30 and 19 of 20, with the survivors 12 and 100 of
releases 1.0 and 1.1 (``doc/testbench.rst``). The frozen check read no change
of ports, pins, pin order or outline against release 1.0. The worst clk_core
path at SS is now in the scheduler's tournament, from
``u_sched.u_tree.g_node[7].g_reg.pick_q[3]`` to the root's ``pick_q[0]``, at
+68.9 ps (664 ps of data after a launch clock of 289.5 ps). The worst hold is
+6.7 ps in shift mode at FF. The record run does not compare its figures, so
the release run (r19) is the first to hold the grade to them.
