r02: reset bypass on every timed path
=====================================

The first trial placement (from a working copy of the RTL in which one port
of the top had been renamed by hand) gave 108,302 cells after synthesis,
115,091 after placement, 58.9% utilization and clk_core at -12 ps. The group
of bounded paths was at -135 ps, and before a false path was added the reset
ports reached the port outputs at -2.7 ns.

The reset synchronizer selected the raw reset port in test mode
(``test_mode ? rst_in_n : sync_q``). Synthesis folded that multiplexer into
complex gates of the logic behind it, where case analysis on ``test_mode``
cannot cut the arc, so every reset port timed as a combinational input of
thousands of registers and of the gated valid and ready outputs, against the
600 ps crossing bound:

::

  Startpoint: rst_core_n (input port)
  Endpoint: u_frame.g_radio[0].u_context.end_seen$_DFF_P_
     9   52.43   81.25 v _104049_/Y (OA222x2_ASAP7_75t_SL)
    ...
        -92.59   slack (VIOLATED)

Fix: in test mode the synchronizer output is now held high
(``sync_q | test_mode``). The chains shift with every reset released, the raw
reset port reaches only first synchronizer stages in both modes, and the
false path from the reset ports to the outputs was removed from the
constraints. The design has no clock gates, so the unused clock-gate wrapper
went too. Result in r03.
