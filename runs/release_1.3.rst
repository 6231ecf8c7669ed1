Release 1.3
===========

Release 1.3 of ``txagg`` is release 1.2 with clock gates: release 1.1's
patched sources with ``eco/lp_rtl.patch`` on top (141 gates on the 29 macro
clock pins and on register banks of 3,414 flops), laid out by the grade's
stages at 800 ps in release 1.0's outline and pins, with release 1.2's macro
places, grid and spare sets (runs r23 to r27). It is built from commit
``190c4c5``, tagged ``v1.3``, which adds only records to ``c5f4f40``, the
commit of run r27. Releases 1.0 (``v1.0``, ``56a0c02``), 1.1 (``v1.1``,
``e4290bd``) and 1.2 (``v1.2``, ``8b558e2``) stay as released.

Run r28 is the release run.

Fresh clone
-----------

``git clone --branch v1.3`` of the repository into a new folder at
``190c4c5``, with ``build`` a link to a new, empty folder, built with
``make -j3 views grade-views lp-views THREADS=8`` in 9.4 minutes (release
1.0, release 1.1's patched sources and ECO, the grade, release 1.3, and the
views of all four). Its four layouts:

=========  ==================================  =====================================
Release    DEF sha256                          Equal to
=========  ==================================  =====================================
1.0        ``ba2898fe8c8d...``                 r12, the release run of 1.0
1.1        ``2e46d7388ad0...``                 r14 and r15, the runs of 1.1
1.2        ``bf60a696f952...``                 r21 and r22, the runs of 1.2
1.3        ``9ac21c021259...``                 r27 in the working tree
=========  ==================================  =====================================

Release 1.3's abstract and pin list were compared with release 1.0's in the
same clone::

  cmp build/views/txagg.lef build/lp/views/txagg.lef      (no difference)
  cmp build/views/txagg.pins build/lp/views/txagg.pins    (no difference)

Verdict
-------

``make signoff SIGNOFF_RELEASES=1.3 LP_SIGNOFF_ARGS=--release
SIGNOFF_THREADS=12`` in the clone, 50 minutes for the sign-off of
``signoff/txagg_lp.toml`` with ``--release``, then the own checks, the scan
shift simulation and the four-state checks of release 1.3's layout::

  SIGNOFF PASS txagg_lp: 31 passed; not applicable: antenna, rebuilt, levels
  figures: bench_stream_bytes_per_cycle=16 synth_cells=1.0364e+05 die_area_um2=66665 core_area_um2=65532
    cell_area_um2=22517 wire_length_um=1.0558e+06 power_mw=136.99 period_ns=0.8 setup_slack_ns=0.036906
    hold_slack_ns=0.008151 timed_endpoints=1.4582e+05 exceptions=33 excepted_endpoints=1328 max_delays_ns=0.6
  PASS  record       16 of 16 items passed
  PASS  faults       2 of 2 items passed
  PASS  goals        3 of 3 items passed      (power 136.99 mW of at most 160)

Every figure equals r27's, and the record check found all of them within 2%
of ``runs/signoff.csv``. The mutants survive as in r27 (6, 10, 91, 100 and
104). Nothing stands open, and ``signoff/pending`` holds nothing.

The own checks and the runs that ``make signoff`` adds::

  scan: 34869 scan flops, 5 lockup latches, 16 chains of 2179 to 2180 flops
  check_chains: PASS
  hold share 6.07% of standard-cell area, limit 10.0%
  slvt cells 9646, 7.28% of standard cells, limit 25.0%
  slow  clk_core  sinks  31401  insertion  272.1 mean  303.6 max  326.7  skew  54.6 ps
  clock_report: PASS
  SCAN PASS 16 chains, 2179 to 2180 flops, 4123 bits checked
  XCHECK PASS 3221 samples   (the gated RTL)
  XCHECK PASS 3221 samples   (the final netlist)

Findings of release 1.2's review
--------------------------------

==  ===========================================================  ==========================================
No  Finding                                                      Done in release 1.3
==  ===========================================================  ==========================================
1   The grade's design file named ``constraints/func.sdc`` and   ``scripts/grade_design.py`` writes each
    ``flow/settings.tcl`` (sign-off's sdc note in r22).          derived release's own SDC and settings
                                                                 into its design file. ``--only
                                                                 design,sdc`` on release 1.2: 2 passed,
                                                                 no note on ``flow.sdc``; its DEF is still
                                                                 ``bf60a696f952...``.
2   Tag ``v1.2`` was moved from ``b69278f`` to ``8b558e2``.      ``v1.3`` is set once; a repeated release
                                                                 run gets the next tag (``v1.3.1``).
3   Release 1.2's path classes and early drop came after its     Both were committed in r24 (``309d918``)
    layout had closed.                                           before the first routed run (r25).
4   The drc check draws windows.                                 The union over the grade's and release
                                                                 1.3's runs is recorded below.
5   CI took 18.2 minutes with three configurations.              CI runs lock, design and bench on all
                                                                 four and the layout steps on 1.0 and 1.3;
                                                                 a fresh clone at ``be3d855`` passed all
                                                                 14 steps in 14.2 minutes (see below).
==  ===========================================================  ==========================================

DRC windows
-----------

``scripts/drc_windows.py`` over the drc folders of release 1.2's release run
and its four extra draws (r22, seeds 2 to 5) and of release 1.3's runs r26,
r27 and r28 (``runs/r28_drc_windows.txt``)::

  r22 release run   141 windows, 141 not drawn before
  r22 seeds 2 to 5  141 windows each, 99, 68, 51 and 27 not drawn before
  r26               141 windows, 4 not drawn before
  r27               141 windows, 1 not drawn before
  r28               141 windows, 0 not drawn before
  union 391 of 704 windows; never drawn 313

Release 1.3's runs draw almost exactly the windows of release 1.2's release
run, so 313 windows of the die were never checked on either layout.

CI
--

``.ci/run`` in a fresh clone at ``c5f4f40`` with an empty HOME, while the
sign-off r27 ran beside it: 15.0 minutes, 13 of 14 steps passed. The step
``lp-equiv`` failed at once: as one line of the CI recipe it read the gated
sources' file list before ``make lp-src`` had written them, and found no top.
Commit ``b5b0766`` runs it and the floorplan check as make targets of their
own, and the step alone then passed (equivalent, 27 s). Run again in a
fresh clone at ``be3d855`` with an empty HOME, CI passed all 14 steps in
14.2 minutes, ``lp-equiv`` in 18 s.

Not checked
-----------

* Releases 1.0, 1.1 and 1.2 were not signed off again in this clone, for
  want of session time; their DEFs, and the views they are made from, are
  byte for byte those that r22 signed off with ``--release``.
* Releases 1.1's and 1.2's layouts, and the mutants and coverage of
  releases 1.1 to 1.3, are not in CI.
* SRAM timing and power rest on typical-only views and the macros' stated
  power: timing through the macros, power and static drop are estimates,
  and 75.2 mW of the 82.0 mW saved rests on the kit's memory model.
* The locked bench does not see a gate that keeps a bank's state through a
  reset; the lockstep runs (``make lp-shadow``) do, and they run outside
  sign-off.
* 313 of the die's 704 drc windows were never drawn (above).
