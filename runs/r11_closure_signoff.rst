r11: sign-off of the fixed RTL from a clean checkout
====================================================

A fresh clone of commit ``fb6d35d`` (RTL of ``a923b3e`` with the fixes F1 and
F2, flow of ``b7616a8`` with the 50 ps repair margin of r10, views of
``26e9c4a``) with an empty build folder ran ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``: synthesis, floorplan on the frozen
outline, placement, clock trees, routing, ECO, GDS and views, then the whole
sign-off with the record, then the project's own checks. It took 83 minutes,
7 of them to GDS. Synthesis, placement and the clock trees were identical to
r10, byte for byte or figure for figure, so the layout is that of r10.
``runs/signoff.csv`` holds the figures recorded by this run.

==============================  ==================================
Figure                          Value
==============================  ==================================
Cells after synthesis           101,904 (sign-off), 34,776 registers
Standard cells, routed          119,460, 21,400 um2
Core, die                       313.58 x 208.98 um, 315.74 x 211.14 um
                                (66,665 um2, goal at most 66,665)
Utilization                     61.1% without fillers
Global-route overflow           0
Router markers                  0
Setup slack, SS                 +87.9 ps (functional mode)
Hold slack                      +6.7 ps at FF in both modes, +28.6 ps
                                at SS, +15.8 ps at TT
Static drop                     VDD 1.72% (12.1 mV), VSS 2.64%
                                (18.5 mV), both at the north-west
                                fabric FIFO (estimate)
Power                           197.4 mW at TT on the workload run,
                                128.1 mW of it in the macros, 3.0 mW
                                leakage (estimate)
Signal wire                     986,006 um on M2 to M7, none on M1
Hold buffers                    9,735, 3.72% of standard-cell area
SLVT                            5.43% of standard cells
clk_core insertion at SS        281.2 to 310.9 ps, skew 29.7 ps
Worst skew, other clocks (SS)   19.6 ps (clk_noc)
Scan chains                     16 of 2,171 to 2,172 flops, 5 lockups
Mutants caught                  28 of 30, 19 of 20 control
==============================  ==================================

Verdict and checks, from the run's output:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        17 of 17 items passed, 30 s
  PASS  coverage     3 of 3 items passed, 35 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    7 of 7 items passed, 90 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    9 of 9 items passed, 398 s
  PASS  equiv        6 of 6 items passed, 816 s
  PASS  placement    4 of 4 items passed, 946 s
  PASS  gatesim      18 of 18 items passed, 1325 s
  PASS  lvs          7 of 7 items passed, 1335 s
  PASS  power        8 of 8 items passed, 1423 s
  PASS  grid         7 of 7 items passed, 1460 s
  PASS  rtl          7 of 7 items passed, 1480 s
  PASS  mutants      2 of 2 items passed, 1708 s
  PASS  electrical   13 of 13 items passed, 1855 s
  PASS  parasitics   3 of 3 items passed, 1859 s
  PASS  slack        36 of 36 items passed, 1866 s
  PASS  corners      11 of 11 items passed, 1866 s
  PASS  ir           2 of 2 items passed, 1928 s
  PASS  macros       27 of 27 items passed, 1994 s
  PASS  drc          3 of 3 items passed, 2180 s
  PASS  exceptions   3 of 3 items passed, 4118 s
  PASS  constrained  19 of 19 items passed, 4120 s
  PASS  clocks       25 of 25 items passed, 4120 s
  PASS  sdc          27 of 27 items passed, 4121 s
  PASS  routing      6 of 6 items passed, 4235 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txagg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc check ran the deck on a draw of 141 of the die's 704 windows. The
mutant check's survivors in this run were 12, 16 and 100. The bench run
``flush_held``, added after this run (``065919b``), catches 16 in a run of
``--only bench,mutants`` on the same RTL.

The project's own checks of the final layout all passed: ``check_chains``
(16 chains, domain order clk_phy2, clk_phy5, clk_phy6, clk_apb, clk_noc,
clk_core, DLLx1 lockups), ``cell_shares`` (hold buffers 3.72% against 10%,
SLVT 5.43% against 25%), ``clock_report`` (skew at most 29.7 ps against 80,
clk_core insertion at most 310.9 ps against 350), the shift simulation
through every chain of the final netlist (``SCAN PASS``, 4,126 bits) and
the four-state check of the outputs after reset (``XCHECK PASS``, 3,221
samples).

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each mode, from
the sign-off's timing reports (times in ns, 5% OCV). The worst hold path ends
on the write data of a TID state SRAM, whose timing view is typical only, so
its slack is an estimate.

::

  === func SS setup: slack 87.9 ps
  Startpoint: u_pack.u_budget.low_q[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_pack.u_budget.budget[27]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock clk_core (rise edge)
                                0.0000    0.0000   clock source latency
       1   25.5189    0.0913    0.0531    0.0531 ^ clk_core (in)
       1    6.2761    0.0170    0.0347    0.0878 ^ clk_core_centre10820/Y (BUFx12f_ASAP7_75t_L)
       3   15.8532    0.0200    0.0327    0.1205 ^ clkbuf_0_clk_core_centre10804/Y (BUFx24_ASAP7_75t_L)
       1   11.6330    0.0166    0.0211    0.1416 ^ clkbuf_2_1_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       3   21.8122    0.0277    0.0363    0.1779 ^ clkbuf_3_1_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
       9   39.5506    0.0454    0.0354    0.2133 ^ clkbuf_4_3_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      10   29.5670    0.0354    0.0398    0.2532 ^ clkbuf_6_20__f_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      45   26.3735    0.0297    0.0388    0.2920 ^ clkbuf_leaf_193_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
                      0.0299    0.0015    0.2935 ^ u_pack.u_budget.low_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       3    2.2833    0.0395    0.0740    0.3675 v u_pack.u_budget.low_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    1.5928    0.0153    0.0297    0.3971 v _111052_/Y (OR2x2_ASAP7_75t_SL)
       1    0.6426    0.0504    0.0248    0.4219 ^ _111054_/CON (FAx1_ASAP7_75t_L)
       1    1.5206    0.0248    0.0149    0.4369 v _111055_/Y (INVx1_ASAP7_75t_SL)
       1    0.6466    0.0496    0.0273    0.4641 ^ _111056_/CON (FAx1_ASAP7_75t_L)
       1    1.6156    0.0253    0.0154    0.4795 v _111057_/Y (INVx1_ASAP7_75t_SL)
       1    0.6420    0.0516    0.0275    0.5070 ^ _111058_/CON (FAx1_ASAP7_75t_L)
       1    1.4931    0.0248    0.0149    0.5219 v _111059_/Y (INVx1_ASAP7_75t_SL)
       1    1.8085    0.0723    0.0395    0.5614 ^ _111060_/CON (FAx1_ASAP7_75t_L)
       1    1.4784    0.0483    0.0334    0.5948 v _111061_/CON (FAx1_ASAP7_75t_L)
       1    0.6527    0.0518    0.0333    0.6281 ^ _111063_/CON (FAx1_ASAP7_75t_L)
       1    1.5184    0.0250    0.0150    0.6431 v _111064_/Y (INVx1_ASAP7_75t_SL)
       1    0.6446    0.0512    0.0273    0.6705 ^ _111065_/CON (FAx1_ASAP7_75t_L)
       2    2.2682    0.0305    0.0190    0.6894 v _111066_/Y (INVx1_ASAP7_75t_SL)
       1    1.7493    0.0274    0.0421    0.7315 v _147919_/Y (OA332x1_ASAP7_75t_SL)
       1    0.6802    0.0501    0.0285    0.7600 ^ _154873_/CON (FAx1_ASAP7_75t_L)
       1    1.7145    0.0262    0.0159    0.7760 v _154874_/Y (INVx1_ASAP7_75t_SL)
       1    1.2117    0.0595    0.0338    0.8097 ^ _154875_/CON (FAx1_ASAP7_75t_L)
       1    1.5501    0.0205    0.0097    0.8195 v _154876_/Y (INVx2_ASAP7_75t_SL)
       1    1.8588    0.0726    0.0388    0.8583 ^ _154877_/CON (FAx1_ASAP7_75t_L)
       2    2.2207    0.0581    0.0395    0.8978 v _161681_/CON (FAx1_ASAP7_75t_L)
       3    2.8364    0.0204    0.0336    0.9314 v _161689_/Y (OA21x2_ASAP7_75t_SL)
       4    2.7005    0.0295    0.0372    0.9685 v _161691_/Y (OR3x1_ASAP7_75t_SL)
       3    1.8039    0.0229    0.0343    1.0029 v _161693_/Y (OR3x1_ASAP7_75t_SL)
       3    2.1419    0.0253    0.0349    1.0378 v _161696_/Y (OR3x1_ASAP7_75t_SL)
       1    1.6746    0.0154    0.0257    1.0635 v _167436_/Y (OR2x2_ASAP7_75t_SL)
       1    0.5881    0.0191    0.0227    1.0862 v _167437_/Y (XOR2x1_ASAP7_75t_SL)
                      0.0191    0.0000    1.0862 v u_pack.u_budget.budget[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          1.0862   data arrival time

                                0.9412    0.9412   clock clk_core (rise edge)
                                0.0000    0.9412   clock source latency
       1   24.9867    0.0895    0.0470    0.9882 ^ clk_core (in)
       1    5.7082    0.0163    0.0309    1.0191 ^ clk_core_centre10820/Y (BUFx12f_ASAP7_75t_L)
       3   14.3628    0.0189    0.0288    1.0479 ^ clkbuf_0_clk_core_centre10804/Y (BUFx24_ASAP7_75t_L)
       1   11.0219    0.0163    0.0186    1.0665 ^ clkbuf_2_1_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       3   20.5229    0.0263    0.0318    1.0984 ^ clkbuf_3_1_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
       9   34.9827    0.0409    0.0303    1.1287 ^ clkbuf_4_3_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       9   23.1543    0.0292    0.0305    1.1592 ^ clkbuf_6_22__f_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      45   21.2901    0.0255    0.0332    1.1924 ^ clkbuf_leaf_205_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
                      0.0259    0.0017    1.1941 ^ u_pack.u_budget.budget[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -0.0282    1.1658   clock uncertainty
                                0.0258    1.1917   clock reconvergence pessimism
                               -0.0175    1.1741   library setup time
                                          1.1741   data required time
  -------------------------------------------------------------------------------------
                                          1.1741   data required time
                                         -1.0862   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0879   slack (MET)

  === func FF hold: slack 6.7 ps
  Startpoint: u_regs.u_core.table_wdata[23]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_sched.g_bank[0].u_state.u_macro
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock clk_core (rise edge)
                                0.0000    0.0000   clock source latency
       1   25.5024    0.0416    0.0313    0.0313 ^ clk_core (in)
       1    6.1693    0.0090    0.0165    0.0478 ^ clk_core_centre10820/Y (BUFx12f_ASAP7_75t_L)
       3   16.0096    0.0119    0.0180    0.0658 ^ clkbuf_0_clk_core_centre10804/Y (BUFx24_ASAP7_75t_L)
       1   11.4682    0.0083    0.0119    0.0777 ^ clkbuf_2_1_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       3   21.7199    0.0152    0.0208    0.0984 ^ clkbuf_3_1_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
       9   39.8649    0.0257    0.0189    0.1173 ^ clkbuf_4_3_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      10   30.5765    0.0209    0.0217    0.1390 ^ clkbuf_6_24__f_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      41   24.7664    0.0162    0.0226    0.1616 ^ clkbuf_leaf_231_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
                      0.0167    0.0015    0.1631 ^ u_regs.u_core.table_wdata[23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       3    8.2280    0.0534    0.0479    0.2110 ^ u_regs.u_core.table_wdata[23]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       1    0.6227    0.0129    0.0105    0.2215 v rebuffer8580/Y (INVx1_ASAP7_75t_L)
       3   22.9142    0.0352    0.0210    0.2424 v rebuffer1591/Y (BUFx4_ASAP7_75t_L)
                      0.0506    0.0184    0.2608 v u_sched.g_bank[0].u_state.u_macro/wd_in[23] (fakeram_256x64)
                                          0.2608   data arrival time

                                0.0000    0.0000   clock clk_core (rise edge)
                                0.0000    0.0000   clock source latency
       1   25.9743    0.0423    0.0354    0.0354 ^ clk_core (in)
       1    6.7310    0.0095    0.0184    0.0538 ^ clk_core_centre10820/Y (BUFx12f_ASAP7_75t_L)
       3   17.3420    0.0125    0.0205    0.0742 ^ clkbuf_0_clk_core_centre10804/Y (BUFx24_ASAP7_75t_L)
       1   11.4465    0.0084    0.0160    0.0903 ^ clkbuf_2_0_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       3   27.7851    0.0165    0.0221    0.1124 ^ clkbuf_3_0_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_SL)
       9   45.8884    0.0242    0.0225    0.1348 ^ clkbuf_4_1_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_SL)
      10   43.3137    0.0277    0.0314    0.1662 ^ clkbuf_6_8__f_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       1   25.2782    0.0174    0.0355    0.2017 ^ clkbuf_macro_18/Y (BUFx16f_ASAP7_75t_L)
                      0.0143    0.0030    0.2046 ^ u_sched.g_bank[0].u_state.u_macro/clk (fakeram_256x64)
                                0.0080    0.2126   clock uncertainty
                               -0.0085    0.2042   clock reconvergence pessimism
                                0.0500    0.2542   library hold time
                                          0.2542   data required time
  -------------------------------------------------------------------------------------
                                          0.2542   data required time
                                         -0.2608   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0067   slack (MET)

  === shift SS setup: slack 1614.9 ps
  Startpoint: apb_psel (input port clocked by clk_test)
  Endpoint: u_regs.u_apb.table_data_q[37]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_test)
  Path Group: clk_test
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock clk_test (rise edge)
                                0.0000    0.0000   clock source latency
       1   25.5189    0.0913    0.0531    0.0531 ^ clk_core (in)
       1    6.2761    0.0170    0.0347    0.0878 ^ clk_core_centre10820/Y (BUFx12f_ASAP7_75t_L)
       3   15.8532    0.0200    0.0327    0.1205 ^ clkbuf_0_clk_core_centre10804/Y (BUFx24_ASAP7_75t_L)
       1    9.0075    0.0152    0.0235    0.1440 ^ clkbuf_2_2_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       4   33.7521    0.0336    0.0300    0.1740 ^ clkbuf_3_2_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_SL)
      10   40.6423    0.0401    0.0434    0.2174 ^ clkbuf_4_9_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_SL)
      11   34.2531    0.0398    0.0398    0.2572 ^ clkbuf_6_64__f_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      48   26.4767    0.0297    0.0403    0.2975 ^ clkbuf_leaf_626_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
                      0.0299    0.0015    0.2991 ^ u_sched.ring_q[11][388]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                2.5000    2.7991 ^ input external delay
       1    0.8959    0.0119    0.0016    2.8007 ^ apb_psel (in)
       1   12.6122    0.0853    0.0466    2.8473 ^ input7251/Y (BUFx2_ASAP7_75t_L)
       1    0.6153    0.0154    0.0590    2.9063 ^ hold18440/Y (BUFx4_ASAP7_75t_L)
       4   13.8472    0.0912    0.0532    2.9596 ^ hold18441/Y (BUFx2_ASAP7_75t_L)
       4   13.1705    0.0918    0.0730    3.0325 ^ _115300_/Y (AND2x2_ASAP7_75t_L)
       2    2.1772    0.0352    0.0613    3.0939 ^ _115321_/Y (AND3x1_ASAP7_75t_L)
       4    2.5911    0.0388    0.0423    3.1362 ^ _130109_/Y (AND3x1_ASAP7_75t_L)
      19   16.1370    0.1044    0.0686    3.2048 ^ _130119_/Y (AO21x2_ASAP7_75t_L)
      35   29.5647    0.0803    0.0537    3.2585 v _130120_/Y (INVx5_ASAP7_75t_L)
       1    0.6530    0.0197    0.0652    3.3237 v _150800_/Y (AO332x1_ASAP7_75t_L)
       1    0.6223    0.0092    0.0245    3.3483 v hold17809/Y (BUFx2_ASAP7_75t_L)
       1    0.6081    0.0090    0.0211    3.3694 v hold17810/Y (BUFx2_ASAP7_75t_L)
       1    0.6095    0.0090    0.0211    3.3905 v hold17811/Y (BUFx2_ASAP7_75t_L)
       1    0.7221    0.0094    0.0214    3.4118 v hold17812/Y (BUFx2_ASAP7_75t_L)
       1    0.6798    0.0092    0.0214    3.4332 v hold17813/Y (BUFx2_ASAP7_75t_L)
       1    0.8339    0.0098    0.0218    3.4550 v hold17814/Y (BUFx2_ASAP7_75t_L)
       1    0.6961    0.0093    0.0216    3.4766 v hold20306/Y (BUFx2_ASAP7_75t_L)
       1    0.7890    0.0096    0.0217    3.4982 v hold20307/Y (BUFx2_ASAP7_75t_L)
       1    0.6727    0.0129    0.0295    3.5278 v hold21181/Y (BUFx4_ASAP7_75t_L)
                      0.0129    0.0001    3.5278 v u_regs.u_apb.table_data_q[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                          3.5278   data arrival time

                                5.0000    5.0000   clock clk_test (rise edge)
                                0.0000    5.0000   clock source latency
       1    0.6376    0.0113    0.0010    5.0010 ^ clk_apb (in)
       1    0.4808    0.0109    0.0229    5.0239 ^ clk_apb_delay10861/Y (BUFx4_ASAP7_75t_L)
       1    0.4853    0.0109    0.0228    5.0468 ^ clk_apb_delay10860/Y (BUFx4_ASAP7_75t_L)
       1    0.4770    0.0109    0.0229    5.0697 ^ clk_apb_delay10859/Y (BUFx4_ASAP7_75t_L)
       1    0.4697    0.0109    0.0228    5.0925 ^ clk_apb_delay10858/Y (BUFx4_ASAP7_75t_L)
       1    0.5422    0.0111    0.0229    5.1154 ^ clk_apb_delay10857/Y (BUFx4_ASAP7_75t_L)
       1    0.4811    0.0109    0.0229    5.1383 ^ clk_apb_delay10856/Y (BUFx4_ASAP7_75t_L)
       1    0.4756    0.0109    0.0228    5.1612 ^ clk_apb_delay10855/Y (BUFx4_ASAP7_75t_L)
       1    0.4178    0.0108    0.0227    5.1839 ^ clk_apb_delay10854/Y (BUFx4_ASAP7_75t_L)
       1   15.6726    0.0583    0.0398    5.2237 ^ clk_apb_delay10853/Y (BUFx4_ASAP7_75t_L)
       4   13.2204    0.0202    0.0494    5.2731 ^ clkbuf_0_clk_apb/Y (BUFx24_ASAP7_75t_L)
       3    7.3448    0.0128    0.0190    5.2921 ^ clkbuf_2_2__f_clk_apb/Y (BUFx12f_ASAP7_75t_SL)
      22   12.1883    0.0166    0.0182    5.3103 ^ clkbuf_leaf_7_clk_apb/Y (BUFx12f_ASAP7_75t_SL)
                      0.0168    0.0010    5.3113 ^ u_regs.u_apb.table_data_q[37]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                               -0.1500    5.1613   clock uncertainty
                                0.0000    5.1613   clock reconvergence pessimism
                               -0.0185    5.1428   library setup time
                                          5.1428   data required time
  -------------------------------------------------------------------------------------
                                          5.1428   data required time
                                         -3.5278   data arrival time
  -------------------------------------------------------------------------------------
                                          1.6149   slack (MET)

  === shift FF hold: slack 6.7 ps
  Startpoint: u_regs.u_core.table_wdata[23]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_test)
  Endpoint: u_sched.g_bank[0].u_state.u_macro
            (rising edge-triggered flip-flop clocked by clk_test)
  Path Group: clk_test
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock clk_test (rise edge)
                                0.0000    0.0000   clock source latency
       1   25.5024    0.0416    0.0313    0.0313 ^ clk_core (in)
       1    6.1693    0.0090    0.0165    0.0478 ^ clk_core_centre10820/Y (BUFx12f_ASAP7_75t_L)
       3   16.0096    0.0119    0.0180    0.0658 ^ clkbuf_0_clk_core_centre10804/Y (BUFx24_ASAP7_75t_L)
       1   11.4682    0.0083    0.0119    0.0777 ^ clkbuf_2_1_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       3   21.7199    0.0152    0.0208    0.0984 ^ clkbuf_3_1_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
       9   39.8649    0.0257    0.0189    0.1173 ^ clkbuf_4_3_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      10   30.5765    0.0209    0.0217    0.1390 ^ clkbuf_6_24__f_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
      41   24.7664    0.0162    0.0226    0.1616 ^ clkbuf_leaf_231_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_L)
                      0.0167    0.0015    0.1631 ^ u_regs.u_core.table_wdata[23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       3    8.2280    0.0534    0.0479    0.2110 ^ u_regs.u_core.table_wdata[23]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       1    0.6227    0.0129    0.0105    0.2215 v rebuffer8580/Y (INVx1_ASAP7_75t_L)
       3   22.9142    0.0352    0.0210    0.2424 v rebuffer1591/Y (BUFx4_ASAP7_75t_L)
                      0.0506    0.0184    0.2608 v u_sched.g_bank[0].u_state.u_macro/wd_in[23] (fakeram_256x64)
                                          0.2608   data arrival time

                                0.0000    0.0000   clock clk_test (rise edge)
                                0.0000    0.0000   clock source latency
       1   25.9743    0.0423    0.0354    0.0354 ^ clk_core (in)
       1    6.7310    0.0095    0.0184    0.0538 ^ clk_core_centre10820/Y (BUFx12f_ASAP7_75t_L)
       3   17.3420    0.0125    0.0205    0.0742 ^ clkbuf_0_clk_core_centre10804/Y (BUFx24_ASAP7_75t_L)
       1   11.4465    0.0084    0.0160    0.0903 ^ clkbuf_2_0_0_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       3   27.7851    0.0165    0.0221    0.1124 ^ clkbuf_3_0_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_SL)
       9   45.8884    0.0242    0.0225    0.1348 ^ clkbuf_4_1_0_clk_core_centre10804/Y (BUFx16f_ASAP7_75t_SL)
      10   43.3137    0.0277    0.0314    0.1662 ^ clkbuf_6_8__f_clk_core_centre10804/Y (BUFx12f_ASAP7_75t_SL)
       1   25.2782    0.0174    0.0355    0.2017 ^ clkbuf_macro_18/Y (BUFx16f_ASAP7_75t_L)
                      0.0143    0.0030    0.2046 ^ u_sched.g_bank[0].u_state.u_macro/clk (fakeram_256x64)
                                0.0080    0.2126   clock uncertainty
                               -0.0085    0.2042   clock reconvergence pessimism
                                0.0500    0.2542   library hold time
                                          0.2542   data required time
  -------------------------------------------------------------------------------------
                                          0.2542   data required time
                                         -0.2608   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0067   slack (MET)
