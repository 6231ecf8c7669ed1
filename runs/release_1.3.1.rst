Release 1.3.1
=============

Release 1.3.1 of ``txagg`` is release 1.3 with its port repairs: release
1.3's gated sources with ``eco/ports_rtl.patch`` and ``eco/ports_tests.patch``
on top, laid out anew by release 1.3's stages at 800 ps on release 1.0's
outline, pins, macro places and supply grid (runs r29 to r31). It is built
from commit ``e0df389``, tagged ``v1.3.1``, which adds only documents and
records to ``d23997a``, the commit of run r31. Releases 1.0 to 1.3 stay as
released.

Run r32 is the release run.

Fresh clone
-----------

``git clone`` of the repository into a new folder, with ``build`` a link to
a new, empty folder, at ``d23997a``, built there with ``make -j2 views
THREADS=8`` in about 35 minutes while r31 ran beside it (release 1.0, release
1.1's patched sources and ECO, the grade, release 1.3, release 1.3.1 and the
views of all five). The clone was then moved to ``v1.3.1``, whose changes
touch no input of any stage, so ``make signoff`` rebuilt nothing and went
straight to the sign-off. Its five layouts:

=========  ==================================  =====================================
Release    DEF sha256                          Equal to
=========  ==================================  =====================================
1.0        ``ba2898fe8c8d...``                 r12, the release run of 1.0
1.1        ``2e46d7388ad0...``                 r14 and r15, the runs of 1.1
1.2        ``bf60a696f952...``                 r21 and r22, the runs of 1.2
1.3        ``9ac21c021259...``                 r27 and r28, the runs of 1.3
1.3.1      ``d40ae1adef00...``                 r31 in the working tree
=========  ==================================  =====================================

Release 1.3.1's abstract and release 1.3's were compared with release 1.0's
in the same clone::

  cmp build/views/txagg.lef build/lp/views/txagg.lef      (no difference)
  cmp build/views/txagg.lef build/lp13/views/txagg.lef    (no difference)

Verdict
-------

``make signoff SIGNOFF_RELEASES=1.3 LP_SIGNOFF_ARGS=--release
SIGNOFF_THREADS=12 THREADS=8`` in the clone::

  PASS  bench        20 of 20 items passed, 133 s
  PASS  slack        36 of 36 items passed, 1141 s
  PASS  power        8 of 8 items passed, 1900 s
  PASS  ir           2 of 2 items passed, 2162 s
  PASS  clocks       25 of 25 items passed, 3721 s
  PASS  faults       2 of 2 items passed, 155 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS txagg_lp: 31 passed; not applicable: antenna, rebuilt, levels

Nothing stands open for the sign-off, and the record check found every
figure within 2% of r31's. The run took 70 minutes.

Own checks in the same run::

  check_chains: PASS
  hold share 5.57% of standard-cell area, limit 10.0%
  slvt cells 7222, 4.90% of standard cells, limit 25.0%
  slow  clk_core  sinks  35144  insertion  265.2 mean  290.5 max  328.9  skew  63.8 ps
  clock_report: PASS
  SCAN PASS 16 chains, 2413 to 2414 flops, 4121 bits checked
  XCHECK PASS 3221 samples      (gated RTL)
  XCHECK PASS 3221 samples      (final netlist)

The floorplan check, run by CI on the placed layout, prints its one pending
item, release 1.3.1's starting utilization of 57.7% against the planned 54%
(``signoff/pending``).

CI
--

``.ci/run`` in another fresh clone of ``v1.3.1`` with an empty HOME, beside
the release run: 14 of 14 steps passed in 1,243 s (function 488 s, early
393 s, lp-early 362 s, lp-place 154 s).

Not run
-------

The sign-offs of releases 1.0 to 1.3 were not run again; their layouts above
are those of their release runs.
