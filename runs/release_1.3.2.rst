Release 1.3.2
=============

Release 1.3.2 of ``txagg`` is release 1.3.1 with the repairs of the TXOP
start order and of the PPDU that a clk_noc reset dooms: release 1.3.1's
sources with ``eco/noc_starts_rtl.patch`` and ``eco/noc_starts_tests.patch``
on top, laid out anew by release 1.3.1's stages at 800 ps on release 1.0's
outline, pins, macro places and supply grid, with the port hold margin of
``flow/settings_lp132.tcl`` (runs r33 to r36). It is built from commit
``89cd11b``, tagged ``v1.3.2``, which adds only documents to ``4a9877a``,
the commit of run r36. Releases 1.0 to 1.3.1 stay as released.

Run r37 is the release run. It is also release 1.3.2's first whole sign-off
with ``patience = 2``.

Fresh clone
-----------

``git clone`` of the repository into a new folder, with ``build`` a link to
a new, empty folder, at ``4a9877a``, built there with ``make -j2 views
THREADS=8`` in 48 minutes with nothing beside it (release 1.0, release 1.1's
patched sources and ECO, the grade, releases 1.3, 1.3.1 and 1.3.2, and the
views of all six). The clone was then moved to ``v1.3.2``, whose changes
touch no input of any stage, so ``make signoff`` rebuilt nothing and went
straight to the sign-off. Its six layouts:

=========  ==================================  =====================================
Release    DEF sha256                          Equal to
=========  ==================================  =====================================
1.0        ``ba2898fe8c8d...``                 r12, the release run of 1.0
1.1        ``2e46d7388ad0...``                 r14 and r15, the runs of 1.1
1.2        ``bf60a696f952...``                 r21 and r22, the runs of 1.2
1.3        ``9ac21c021259...``                 r27 and r28, the runs of 1.3
1.3.1      ``d40ae1adef00...``                 r31 and r32, the runs of 1.3.1
1.3.2      ``b1d8401a7419...``                 r35, on a build folder begun empty
=========  ==================================  =====================================

The abstracts of releases 1.1, 1.2, 1.3, 1.3.1 and 1.3.2 were compared with
release 1.0's in the same clone (``cmp build/views/txagg.lef
build/DIR/views/txagg.lef`` for ``smpdu``, ``g1250``, ``lp13``, ``lp131`` and
``lp``): no difference.

Verdict
-------

``make signoff SIGNOFF_RELEASES=1.3 LP_SIGNOFF_ARGS=--release
SIGNOFF_THREADS=12 THREADS=8`` in the clone, with nothing beside it
(excerpt)::

  PASS  bench        20 of 20 items passed, 238 s
  PASS  mutants      2 of 2 items passed, 896 s
  PASS  equiv        6 of 6 items passed, 2193 s
  PASS  slack        36 of 36 items passed, 3092 s
  PASS  power        8 of 8 items passed, 3300 s
  PASS  ir           2 of 2 items passed, 4071 s
  PASS  routing      6 of 6 items passed, 8514 s
  PASS  exceptions   3 of 3 items passed, 8571 s
  PASS  clocks       25 of 25 items passed, 8575 s
  PASS  constrained  19 of 19 items passed, 8575 s
  PASS  sdc          27 of 27 items passed, 8578 s
  PASS  faults       2 of 2 items passed, 346 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS txagg_lp: 31 passed; not applicable: antenna, rebuilt, levels

Nothing stands open for the sign-off, and the record check found every
figure within 2% of those in ``runs/signoff.csv`` (r35 and r36). The
sign-off took 150 minutes. The timing audit of the functional mode at SS
began 53 minutes in and ran for about 90 minutes, within the doubled
time-out of 120 minutes.

Figures, all equal to r35's: setup at SS in the functional mode +71.9 ps,
hold +6.3 ps (FF, a HEAD write-data pin), hold in shift mode at SS +25.3 ps
(``rxdma_in_data[211]``), power at TT on the workload 145.1 mW (an
estimate), static drop 1.35% on VDD and 2.17% on VSS (estimates),
synthesis 119,036 cells, 148,926 standard cells of 25,316.3 um2, 1,171,234 um
of wire, no router violation, mutants 28 of 30 and 16 of 20 with the same
six survivors (6, 11, 91, 95, 99 and 106), line and branch coverage 98.7%
and 98.0%.

Own checks in the same run::

  check_chains: PASS  (16 chains of 2,413 to 2,414 flops, 5 lockup latches)
  hold share 5.70% of standard-cell area, limit 10.0%
  slvt cells 11070, 7.43% of standard cells, limit 25.0%
  slow  clk_core  sinks  35140  insertion  276.9 mean  307.6 max  347.6  skew  70.8 ps
  clock_report: PASS
  SCAN PASS 16 chains, 2413 to 2414 flops, 4125 bits checked
  XCHECK PASS 3221 samples      (gated RTL)
  XCHECK PASS 3221 samples      (final netlist)

The floorplan check, run by CI on the placed layout, prints its one pending
item, release 1.3.2's starting utilization of 58.0% against the planned 54%
(``signoff/pending``), so release 1.3.2, like release 1.3.1, is not signed
off on it.

CI
--

``.ci/run`` in another fresh clone of ``v1.3.2`` with an empty HOME, after
the release run, with nothing beside it: 14 of 14 steps passed in 1,870 s
(function 512 s, early 540 s, lp-early 670 s, lp-place 230 s). Its
floorplan step of release 1.3.2 printed::

  PENDING starting utilization 58.0%, planned 54% (check_floorplan-lp-starting_utilization in signoff/pending)

Not run
-------

The sign-offs of releases 1.0 to 1.3.1 were not run again; their layouts
above are those of their release runs. No sign-off ran in the working tree
with ``patience = 2`` before this run; r37 is the only whole sign-off of
release 1.3.2 with that setting.
