Runs
====

Each row is one run of the flow on the full design. Slacks are at SS in the
functional mode with 5% OCV and the setup uncertainty; before the clock tree
they use ideal clocks. Hold is not timed before the clock tree. The macro
views are typical only, so every slack that passes through a macro is an
estimate. Area is standard-cell area without taps and macros.

=====  =========================  ===========  ==========  =========  ==========  =========  =====  ===========  ========
Run    Commit                     Stage        WNS (ps)    TNS (ps)   Hold (ps)   Overflow   DRC    Cells        Area um2
=====  =========================  ===========  ==========  =========  ==========  =========  =====  ===========  ========
r01    b909ac8                    synthesis    -350.7      -460,323   not timed   n/a        n/a    94,118       15,349
r02    b909ac8 + reset bypass     placement    -12 (core)  see record not timed   n/a        n/a    115,091      19,512
r03    b909ac8 + r02 fix          placement    +35.3       0          not timed   n/a        n/a    103,763      18,992
r04    r02 netlist, trial         route        +38.8       0          +0.5 (FF)   0          4      n/a          18,384
=====  =========================  ===========  ==========  =========  ==========  =========  =====  ===========  ========

Records: ``r01_sched_candidates.rst``, ``r02_reset_bypass.rst``,
``r03_first_placement.rst``, ``r04_trial_route.rst``.
