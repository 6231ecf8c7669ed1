r35: second sign-off of release 1.3.2
=====================================

``make signoff SIGNOFF_RELEASES=1.3 LP_SIGNOFF_ARGS=--record
SIGNOFF_THREADS=12 THREADS=8`` on commit ``a416e74`` with a build folder
begun empty, after ``make -j2 views THREADS=8`` had rebuilt every release
in 45 minutes (DEFs of releases 1.0 to 1.3.1 equal to their release runs,
release 1.3.2's ``b1d8401a7419``, the layout of commit ``90981ad``). For its
first 90 minutes the run shared the machine with ``make -j1 views
THREADS=8`` in a fresh clone, and it took 131 minutes in all (r31 took about
70). Its verdict::

  PASS  slack        36 of 36 items passed, 3115 s
  PASS  power        8 of 8 items passed, 3271 s
  PASS  ir           2 of 2 items passed, 3754 s
  ERROR sdc          0 of 1 items passed, 6824 s
          error run: openroad had not finished after 60 minutes (patience = 3
          triples every time-out); see .../timing/func/SS/audit.log
  ERROR exceptions   (the same)
  ERROR constrained  (the same)
  ERROR clocks       (the same)
  PASS  routing      6 of 6 items passed, 7642 s
  PASS  faults       2 of 2 items passed, 243 s
  N/A   record       10 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL txagg_lp (not signed off): 26 passed; failed: clocks, sdc,
  constrained, exceptions; not applicable: antenna, rebuilt, levels, record

Every other check passed (lock, size, bench, structure, placement, design,
coverage, crossings, mutants, frozen, lvs, equiv, grid, gatesim, electrical,
parasitics, corners, drc, rtl, macros, goals). The four that failed are the
one timing audit of the functional mode at SS, which the sign-off command
runs as one single-thread process and stopped at its time-out.

The worst setup and hold slacks in ps by mode and corner:

=========  ============  ============  ============
Mode       SS            TT            FF
=========  ============  ============  ============
func       +71.9 setup,  +182.3,       +231.9,
           +28.5 hold    +19.5         +6.3
shift      +1,736.1,     +1,903.2,     +1,988.3,
           +25.3         +19.5         +6.3
=========  ============  ============  ============

The shift-mode hold path at SS that failed r34 now has its second buffer.
The worst hold path of that mode and corner is ``rxdma_in_data[211]`` into
the north corridor at +25.3 ps.

Cause
-----

The audit's script was run again by hand in a scratch folder on the same
database, parasitics and libraries, alone on the machine, to time it. It
ended normally after 69.9 minutes. At 40 minutes it was still in its second
pass over the port paths, the one with the exceptions applied. So the audit
of this design needs more than the default 60 minutes even alone. r31's
audit of release 1.3.1 ended within it, and its duration was not recorded.
The layout build beside r35 was not the cause, although it slowed the whole
run.

Fix
---

``signoff/txagg_lp.toml`` sets ``patience = 2``, which doubles every tool's
time-out, with its reason. No check, limit or layout changed. The four
checks were run again with ``--only clocks,sdc,constrained,exceptions
--record`` as r36 on ``5ec6437``, beside CI::

  PASS  exceptions   3 of 3 items passed, 6097 s
  PASS  clocks       25 of 25 items passed, 6098 s
  PASS  constrained  19 of 19 items passed, 6099 s
  PASS  sdc          27 of 27 items passed, 6100 s
  N/A   record       4 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL txagg_lp (not signed off): 4 passed

The audit took 89 minutes there. A whole sign-off with the new setting was
not run here, so release 1.3.2 is not signed off.

Own checks
----------

::

  check_chains: PASS  (16 chains of 2,413 to 2,414 flops, 5 lockup latches)
  hold buffers 18150, 1442.8 um2; hold share 5.70% of standard-cell area, limit 10.0%
  slvt cells 11070, 7.43% of standard cells, limit 25.0%
  slow  clk_core  sinks  35140  insertion  276.9 mean  307.6 max  347.6  skew  70.8 ps
  fast  clk_core  sinks  35140  insertion  165.4 mean  195.0 max  226.4  skew  61.0 ps
  clock_report: PASS
  SCAN PASS 16 chains, 2413 to 2414 flops, 4125 bits checked
  XCHECK PASS 3221 samples      (gated RTL)
  XCHECK PASS 3221 samples      (final netlist)

clk_core's insertion delay at SS is 347.6 ps against the limit of 350 ps, and
its skew 70.8 ps against 80 ps (r31: 328.9 ps and 63.8 ps). The tree of
release 1.3.2 was built by the same stage and settings as release 1.3.1's.
What moved it was not analysed, and no attempt was made here to win the
margin back.

Other figures
-------------

Power at TT on the workload is 145.1 mW (estimate). By
``scripts/power_parts.py``: registers 52.34 mW, clock tree 23.33 mW, macros by
Liberty 8.59 mW, logic, repair and hold buffers and spares 5.62 mW, clock
gates 0.20 mW, and the macros' stated 55.0 mW on top. The static drop is
1.35% on VDD and 2.17% on VSS (estimate). Synthesis gave 119,036 cells, the
layout holds 148,926 standard cells (25,316.3 um2), and the router left no
violation. Mutants: 28 of 30 (all) and 16 of 20 (control) caught, with the
same survivors as r34 (6, 11, 91, 95, 99 and 106). Line and branch coverage
98.7% and 98.0%.
