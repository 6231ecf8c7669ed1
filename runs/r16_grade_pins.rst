r16: first layout of the 1.25 GHz grade, with its pins placed afresh
====================================================================

The first layout of release 1.2 took release 1.1's sources (``make
smpdu-src``) through the stages of release 1.0 at commit ``26eef1f`` less its
pin copy, with ``SPEED_GRADE=1250``: synthesis at 800 ps, the floorplan with
its own ``place_pins``, placement, clock trees, routing, the ECO stage and the
finish. The flow reached GDS in 5 minutes at 8 threads.

=======================================  ==============
Figure (router's timing, SS unless not)  r16
=======================================  ==============
Synthesis                                103,363 cells, 800 ps missed by
                                         18 ps (estimate)
Placement, ideal clocks                  +22.8 ps
After global route and repair            +47.0 ps
Final, functional mode                   +50.6 ps setup, +8.1 ps hold (FF)
Final, shift mode                        +8.1 ps hold (FF)
Overflow, router markers                 0, 0
=======================================  ==============

Timing closed without a change to the RTL. Release 1.0's netlist, synthesized
at 941 ps, would have met 800 ps only by about -49 ps (``design_review.rst``,
G2); synthesis at 800 ps gave a netlist of 103,363 cells that placed with
+22.8 ps.

A first sign-off of lock, design, bench and frozen (``signoff run
signoff/txagg_1250.toml --only lock,design,bench,frozen``) passed the first
three and failed frozen against release 1.0's layout::

  FAIL  frozen       2 of 4 items passed, 347 s
          fail pins: 1005 changes: apb_paddr[0] (was M5 111.648 211.056 111.672 211.14, is M7 114.048 211.071 ...
          fail pin_order: 949 changes: apb_paddr[0] (was top edge after apb_paddr[8], is top edge after ...

``place_pins`` puts each pin inside its edge's region by the netlist that it
is given, and the grade's netlist differs from release 1.0's. The grade would
then not drop into a top built for release 1.0. Fix (row G6 of
``design_review.rst``): the floorplan copies every signal pin of release
1.0's floorplan DEF, shape for shape, when ``PIN_SOURCE`` names it, and stops
on a port that the DEF lacks, a pin that it lacks or a pin that is not one
shape placed north. ``tests/cases/pins_bad_source.py`` makes two bad sources
from a good one; the floorplan stopped on both::

  Error: floorplan.tcl, 272 pins: 1024 pins copied from .../pin_missing.def for 1025 signal ports
  Error: floorplan.tcl, 272 pins: apb_paddr[0] of .../pin_turned.def is not one placed shape: ...

With the copied pins, placement read -4.9 ps with ideal clocks (the pins sit
where release 1.0's netlist wanted them), and the routed layout +61.4 ps.
That layout is run r17.
