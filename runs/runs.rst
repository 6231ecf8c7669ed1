Runs
====

Each row is one run of the flow on the full design. Slacks are at SS in the
functional mode with 5% OCV and the setup uncertainty; before the clock tree
they use ideal clocks. Hold is not timed before the clock tree. The macro
views are typical only, so every slack that passes through a macro is an
estimate. Area is standard-cell area without taps, fillers and macros. DRC
counts the router's markers.

===  ========================  ===============  ==============  ==========  =============  ========  ===  =======  ========
Run  Commit                    Stage            WNS (ps)        TNS (ps)    Hold (ps)      Overflow  DRC  Cells    Area um2
===  ========================  ===============  ==============  ==========  =============  ========  ===  =======  ========
r01  b909ac8                   synthesis        -350.7          -460,323    not timed      n/a       n/a  94,118   15,349
r02  r02 working copy          placement        -12 (clk_core)  see record  not timed      n/a       n/a  115,091  19,512
r03  b909ac8 with r02 fix      placement        +35.3           0           not timed      n/a       n/a  103,763  18,992
r04  r02 netlist, trial        route            +38.8           0           +0.5 (FF)      0         4    n/a      18,384
r05  e711d48                   route, sign-off  +88.7           0           +0.9 (FF)      0         0    118,826  21,434
r06  e711d48 with slew margin  route            +81.7 (global)  0           +6.3 (global)  0         2    n/a      n/a
r07  d0bbe9c, grid attempts    IR on r05 route  n/a             n/a         n/a            n/a       n/a  n/a      n/a
r08  9642c24                   route, sign-off  +36.6           0           -0.8 (FF)      0         0    119,729  21,456
r09  a59636b                   route, sign-off  +33.9           0           +6.3 (FF)      0         0    119,752  21,457
r10  b7616a8                   route, timing    +87.9           0           +6.7 (FF)      0         0    119,460  21,400
r11  fb6d35d, clean checkout   route, sign-off  +87.9           0           +6.7 (FF)      0         0    119,460  21,400
r12  56a0c02, release          route, release   +87.9           0           +6.7 (FF)      0         0    119,460  21,400
r13  ECO trials on r12         ECO, flow        -88.6 to +82.8  see record  +8.0 (FF)      n/a       0    see      see
                                                                                                          record   record
r14  26456f5, ECO              ECO, sign-off    +87.9           0           +6.6 (FF)      n/a       0    119,564  21,412
r15  e4290bd, release 1.1      ECO, release     +87.9           0           +6.6 (FF)      n/a       0    119,564  21,412
r16  26eef1f, pins placed      route, frozen    +50.6 (router)  0           +8.1 (router)  0         0    n/a      n/a
r17  26eef1f                   route, sign-off  +70.1           0           +6.2 (FF)      0         0    n/a      21,627
r18  615ff50                   route, sign-off  +68.9           0           +6.7 (FF)      0         0    122,242  21,585
r19  b69278f, release 1.2      route, release   +68.9           0           +6.7 (FF)      0         0    122,242  21,585
r20  e122709 to 90be2e8        place, route     +17.2 (place)   0           +8.0 (router)  0         0    123,947  21,842
r21  049fc5a                   route, sign-off  +64.3           0           +4.7 (FF)      0         0    123,947  21,842
r22  8b558e2, release 1.2      route, release   +64.3           0           +4.7 (FF)      0         0    123,947  21,842
r23  37e6fc2, release 1.2      power            n/a             n/a         n/a            n/a       n/a  n/a      n/a
r24  5924327 and working tree  place, tree      -7.3 (place)    -7.3        +14.0 (tree)   n/a       n/a  112,916  20,954
r25  4826cec to ce6ef38        route, parts     +63.1 (router)  0           +11.1 (route)  0         0    n/a      n/a
r26  ce6ef38                   route, sign-off  +70.2           0           +8.6 (FF)      0         0    129,028  22,371
r27  c5f4f40                   route, sign-off  +36.9           0           +8.2 (FF)      0         0    132,532  22,517
r28  190c4c5, release 1.3      route, release   +36.9           0           +8.2 (FF)      0         0    132,532  22,517
r29  trees to 750ea82, trials  tree, route      +53.7 (flow)    0           +11.1 (flow)   0         0    see      see
                                                                                                          record   record
r30  7f21158                   sign-off, bench  n/a             n/a         n/a            0         n/a  n/a      n/a
r31  d23997a                   route, sign-off  +58.6           0           +5.7 (FF)      0         0    147,416  25,205
r32  e0df389, release 1.3.1    route, release   +58.6           0           +5.7 (FF)      0         0    147,416  25,205
r33  c3b017e                   route            +65.7 (flow)    0           +11.1 (flow)   0         0    n/a      n/a
r34  5983038                   sign-off, slack  +88.6           0           -1.9 (SS,      0         0    n/a      n/a
                                                                            shift)
r35  a416e74                   sign-off, audit  +71.9           0           +6.3 (FF)      0         0    148,926  25,316
                               time-out
r36  5ec6437                   audit alone      n/a             n/a         n/a            n/a       n/a  n/a      n/a
r37  89cd11b, release 1.3.2    route, release   +71.9           0           +6.3 (FF)      0         0    148,926  25,316
===  ========================  ===============  ==============  ==========  =============  ========  ===  =======  ========

Records: ``r01_sched_candidates.rst``, ``r02_reset_bypass.rst``,
``r03_first_placement.rst``, ``r04_trial_route.rst``,
``r05_first_full_layout.rst``, ``r06_slew_margin.rst``,
``r07_power_grid.rst``, ``r08_grid_signoff.rst``,
``r09_signoff_pass.rst``, ``r10_setup_margin.rst``,
``r11_closure_signoff.rst``, ``release_1.0.rst`` (r12), ``r13_smpdu_eco.rst``
(r13 and r14, release 1.1's ECO), ``release_1.1.rst`` (r15). ``signoff.csv``
holds the figures that the sign-off command recorded, from r11 for ``txagg``
and from r14 for ``txagg_smpdu``. From r13 on, rows of release 1.1 give the
ECO layout's figures; its cells and area count every standard cell of the
layout, as for release 1.0. From r16 on, rows belong to release 1.2, the
1.25 GHz grade, and are timed with clk_core at 800 ps; ``r16_grade_pins.rst``,
``r17_grade_signoff.rst``, ``r18_grade_spares.rst`` and
``release_1.2.rst`` (r19 and r22) are their records; ``r20_grade_files.rst``
(the grade's own SDC and settings, the spare grid, path classes and the early
drop) and ``r21_grade_signoff.rst`` follow them, and ``signoff.csv`` holds
r21's figures for ``txagg_1250``. From r23 on, rows belong to release 1.3,
the grade with clock gates: ``r23_grade_power.rst`` takes release 1.2's power
apart, ``r24_lp_trial.rst`` is the placed trial of release 1.3, with its
tree attempts, the class table and the early drop, and ``r25_lp_route.rst``
its first routed layouts, ``r26_lp_signoff.rst`` and ``r27_lp_signoff.rst``
its whole sign-offs (r26 failed on clock-pin slew, r27 passed),
``release_1.3.rst`` (r28) the release record with ``r28_drc_windows.txt``,
and ``signoff.csv`` holds r27's figures for ``txagg_lp``. From r29 on, rows
belong to release 1.3.1, release 1.3 with its port repairs:
``r29_ports_layouts.rst`` records its trial layouts, ``r30_ports_signoff.rst``
its first whole sign-off, which failed on the bench, ``r31_ports_signoff.rst``
its passing sign-off, and ``release_1.3.1.rst`` (r32) its release run. From
r33 on, rows belong to release 1.3.2, release 1.3.1 with the repairs of the
TXOP start order and of the doomed PPDU: ``r33_noc_starts_layout.rst`` is its
first layout, ``r34_noc_starts_signoff.rst`` that layout's sign-off, which
failed on one hold path from an input port, and
``r35_noc_starts_signoff.rst`` the sign-off of the layout with its second
port hold margin, whose timing audit went past its time-out, and r36
(recorded there) that audit's four checks run again with the doubled
time-out; ``release_1.3.2.rst`` (r37) is its release run.
