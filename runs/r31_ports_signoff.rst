r31: sign-off of release 1.3.1
==============================

``signoff run signoff/txagg_lp.toml -j 12 --record`` on commit ``d23997a``
and r29's sixth layout (DEF ``d40ae1adef00``), then the own checks, the scan
shift simulation and the four-state checks as ``make signoff`` runs them for
release 1.3. The run took 85 minutes, 70 of them in the timing audit of the
functional mode at SS::

  PASS  bench        20 of 20 items passed, 149 s
  PASS  design       14 of 14 items passed, 301 s
  PASS  coverage     3 of 3 items passed, 506 s
  PASS  mutants      2 of 2 items passed, 1431 s
  PASS  slack        36 of 36 items passed, 2236 s
  PASS  power        8 of 8 items passed, 2243 s
  PASS  ir           2 of 2 items passed, 2565 s
  PASS  clocks       25 of 25 items passed, 4798 s
  PASS  faults       2 of 2 items passed, 156 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txagg_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Own checks::

  check_chains: PASS    16 chains of 2413 to 2414 flops, 5 lockup latches
  hold share 5.57% of standard-cell area, limit 10.0%
  slvt cells 7222, 4.90% of standard cells, limit 25.0%
  slow  clk_core  sinks  35144  insertion  265.2 mean  290.5 max  328.9  skew  63.8 ps
  clock_report: PASS
  SCAN PASS 16 chains, 2413 to 2414 flops, 4121 bits checked
  XCHECK PASS 3221 samples      (gated RTL, and the final netlist)

The floorplan check of the placed layout reads a starting utilization of
57.7% against the planned 54% (release 1.3 read within a point of 54%). The
repairs add 3,700 flops to the cells that the frozen outline holds, and the
placed density rose from 62% to 66.5%. Of the ways to keep the added storage
smaller, gated bitmaps (which save their hold multiplexers) failed the clock
tree's skew twice (r29), and a list of sequence numbers or one bitmap shared
by the radios was ruled out by its size (three times the flops) or by its
function (one radio would wait for another). The item stands in
``signoff/pending``, and the check prints it as pending.

Figures
-------

==============================  ==============  ==============
Figure                          r27 (1.3)       r31 (1.3.1)
==============================  ==============  ==============
setup slack at SS               +36.9 ps        +58.6 ps
hold slack                      +8.2 ps (FF)    +5.7 ps (FF, shift)
clk_core insertion, skew (SS)   326.7, 54.6 ps  328.9, 63.8 ps
power at TT (estimate)          137.0 mW        146.0 mW
static drop VDD, VSS            1.59%, 1.67%    1.63%, 2.27%
cells after synthesis           103,644         117,660
standard-cell area              22,517 um2      25,205 um2
hold buffers, SLVT              6.07%, 7.28%    5.57%, 4.90%
mutants caught (all, control)   28/30, 17/20    28/30, 17/20
line and branch coverage        n/a             98.7%, 98.0%
stream rate                     16.0            16.0
==============================  ==============  ==============

The mutant check drew anew on the repaired sources. 6 and 91 survive on
station copies as in r27, 11 and 106 are the two of every release, and 95
is new (``doc/testbench.rst``). The drc check drew 141 of the die's 704
windows.

Not run here: the sign-offs of releases 1.0 to 1.3, whose layouts a fresh
clone rebuilt byte for byte (``release_1.3.1.rst``).
