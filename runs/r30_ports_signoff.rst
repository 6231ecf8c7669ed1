r30: first whole sign-off of release 1.3.1
==========================================

``signoff run signoff/txagg_lp.toml -j 12 --record`` on the working tree of
``7f21158``, with r29's sixth layout (DEF ``d40ae1adef00``). The run was
stopped after 23 minutes, once every check that needs the bench had failed
on the bench itself. The layout checks that had finished passed: lock, size,
structure, frozen, placement, equiv, lvs and grid.

Bench
-----

Three faults of the bench, none of the RTL::

  FAIL  design       12 of 14 items passed
        fail bench/runs: 21 runs (at most 12)
        fail bench/inside: 1 places where the bench reaches inside the design:
             .../lp/src/tb/txagg_tb.sv:342 dut.SCHED_CANDIDATES
  ERROR mutants      the bench does not build: %Error: build/lp/src/tb/txagg_tb.sv:342:28:
                     Can't find definition of 'SCHED_CANDIDATES' in dotted variable/method
  FAIL  bench        28 of 29 items passed
        fail run/test=stall_tables,seed=13: BENCH FAIL, after: [2732000] ERROR radio 2 first
             beat not offered within -2035.2 ns of its TXOP start or the last walk beat

* The sign-off takes twelve runs at most, and the locked bench already has
  twelve. The nine new runs now run as cases at the end of the registers run,
  each from a power-on of its own (every domain reset, a new reference model,
  the bench settings of a run's start) with the seed that it has alone.
* The bench read the design's parameter to size the timing bounds, which the
  netlist benches (mutants, gatesim, power, ir) cannot do. A plusarg now gives
  it, 16 by default.
* In Verilator 5.046 the locals that stall_tables set inside a ``forever``
  loop read back wrong after its ``break`` (the walk read came 46.7 ns after
  the start, yet printed as 0.0 against a limit of 0.0). The waits are now
  ``while`` loops, and the pending wait of phy_end_tokens likewise. A first
  version of the case sequence kept the case names in a local array of
  strings, which crashed the Verilator build in ``free`` once the first
  restart returned; the names are now looked up by index.

The registers run with its nine cases then passed in Verilator and in the
simulator at 0.8 and 0.941176 ns, and failed on release 1.3's sources
(20 errors, from stall_tables on). The lockstep runs, now 18, pass, and the
planted gate without its reset fails four of them.

Not reached
-----------

Timing, slack, electrical, clocks, ports, drc, power, ir, coverage, faults
and record did not run to an end here; r31 ran them all.
