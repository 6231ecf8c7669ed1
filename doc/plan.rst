Melanite-TXAGG plan
===================

Melanite-TXAGG builds the A-MPDUs of a Wi-Fi 7 access point for its 2.4, 5 and
6 GHz radios. A TXOP start names a radio, an access category and an airtime
limit. The engine picks a TID, admits MPDUs within the PPDU's airtime, the
station's A-MPDU byte limit and the block-ack window, fetches their payload
over AXI, frames them and streams the A-MPDU to the radio's PHY port.
Block-ack results retire acknowledged MPDUs and leave the others for
retransmission. The block is implemented flat in ASAP7 at 1.0625 GHz. The top
module and the sign-off level are both ``txagg``.

What is seen at the ports and registers is specified in ``interface.rst``.

Units
-----

==================  ===================  ==================  ==========================
Unit                Module               Clock               Memories
==================  ===================  ==================  ==========================
Fetcher             txagg_fetch          clk_noc, clk_core   fabric FIFO
Scheduler           txagg_sched          clk_core            TID state, head descriptors
Packer              txagg_pack           clk_core            station table
Window manager      txagg_window         clk_core            block-ack bitmaps
Payload staging     txagg_staging        clk_core            staging banks
Framing stream      txagg_frame          clk_core
PHY port (three)    txagg_phy_port       clk_core, clk_phyN  PHY FIFOs
Registers           txagg_regs           clk_apb, clk_core
Receive DMA pipe    txagg_rxdma_pipe     clk_noc
Top                 txagg                all
==================  ===================  ==================  ==========================

The number of TIDs that the scheduler compares per cycle is the parameter
``SCHED_CANDIDATES`` (8, 16 or 32, default 16).

Every SRAM and synchronizer sits behind a wrapper (``txagg_sram_*``,
``txagg_sync`` and ``txagg_reset_sync``), described under Wrappers below.
Every clock gate is a ``txagg_clock_gate`` whose test enable is ``scan_en``.

Unit interfaces
---------------

All signals below are on clk_core unless stated, and are connected by
``txagg`` as listed. A valid/ready pair transfers when both are high at a
rising edge. Radios are indexed 0 (2.4 GHz), 1 (5 GHz) and 2 (6 GHz), and
per-radio signals are vectors indexed by radio.

Resets in clk_core
~~~~~~~~~~~~~~~~~~

``txagg`` gives every core unit ``rst_n``, the core reset synchronized on both
edges, used as a synchronous reset. ``phy_reset[2:0]`` is high while a PHY
domain is in reset, and ``noc_reset`` while clk_noc is, both synchronized into
clk_core.

================  ===============================================================
Signal            Units
================  ===============================================================
phy_reset         scheduler, fetcher, framing stream, PHY ports
noc_reset         fetcher, packer, framing stream
================  ===============================================================

The fetcher also takes the clk_noc reset and the core and PHY resets
synchronized into clk_noc. Each PHY port takes its radio's reset and the core
reset synchronized into its radio's clock, and the registers take the APB and
core resets synchronized into clk_apb and clk_core.

The clk_core side of each PHY port's end-token FIFO is reset with the core
alone. A PHY reset therefore keeps the tokens of last beats that the PHY took
before the reset acted in its own clock, and the stream counts those PPDUs as
sent, so their sessions stay pending for their results.

TXOP queue to scheduler
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler owns the ``txop_`` port and its four-entry queue, and takes
``control_enable`` from the registers.

Scheduler to packer (grant)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ========================================================
Signal             Width  Meaning
=================  =====  ========================================================
grant_valid        1      a winner, or no candidate
grant_ready        1      packer idle, once the verdict of its last grant is
                          given (its send contexts may still be busy)
grant_empty        1      no candidate: the packer sends a zero-count header
grant_radio        2      TXOP radio
grant_airtime      16     TXOP airtime limit
grant_tid          9      winner's TID index
grant_session      6      winner's session
grant_ring_base    24     ring base, address bits 39:16
grant_tail         12     tail sequence number
grant_head         128    head descriptor entry
=================  =====  ========================================================

Packer to scheduler (verdict and room)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ==========================================================
Signal            Width  Meaning
================  =====  ==========================================================
radio_room[r]     3      the send context of radio r is free and the packer holds
                         no grant of radio r
verdict_valid     1      one pulse for each grant that was not empty
verdict_kind      2      0 admitted, 1 nothing fits this TXOP (exclude and pass
                         again), 2 unfittable (flag), 3 descriptor error on the
                         first descriptor (exclude and pass again)
verdict_tid       9      the granted TID
verdict_bytes     24     PSDU length charged to the deficit
head_write        1      write the head descriptor of verdict_tid
head_data         128    descriptor at the TID's new next sequence number
================  =====  ==========================================================

The scheduler takes the oldest TXOP start in its queue whose radio's
``radio_room`` bit is set, or that it discards. A grant therefore never waits
for a PHY port, a start of a radio without room holds no start of another
radio that is in the queue, and the scheduler waits for the packer no longer
than one walk.

Packer and window manager
~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ===  =====================================================
Signal               Width  Dir  Meaning
===================  =====  ===  =====================================================
win_req_valid        1      p>w  read a session's window
win_req_session      6      p>w
win_rsp_valid        1      w>p  one cycle or more later
win_rsp_start        12     w>p  window start
win_rsp_next         12     w>p  next sequence number
win_rsp_size         11     w>p  window size (64 to 1,024)
retx_req_valid       1      p>w  find the next unacknowledged SN, during a walk
retx_req_session     6      p>w
retx_req_from        12     p>w  search from this SN
retx_rsp_valid       1      w>p
retx_rsp_found       1      w>p  an unacknowledged SN exists in [from, next)
retx_rsp_sn          12     w>p  the first such SN
commit_valid         1      p>w  the walk's result
commit_session       6      p>w
commit_next          12     p>w  new next SN; [old next, commit_next) are sent now
===================  =====  ===  =====================================================

A commit sets the session's pending flag, also when only retransmissions were
admitted. The packer asks nothing about a PPDU after its commit, because the
send context keeps the MPDUs that the walk admitted.

The window manager serves these requests and the block-ack results in one
engine, one operation at a time. A result that waits for its beats or for the
completion queue is parked as soon as a commit or request of the packer
waits, and it resumes once they are served. The packer therefore never waits
for the completion queue, and neither do the table accesses that wait for the
packer and the scheduler.

Packer and fetcher
~~~~~~~~~~~~~~~~~~

==================  =====  ===  ====================================================
Signal              Width  Dir  Meaning
==================  =====  ===  ====================================================
walk_valid          1      p>f  read descriptors for the walk
walk_ready          1      f>p
walk_addr           36     p>f  address bits 39:4 of the first descriptor
walk_beats          5      p>f  1 to 16, never crossing a 256-byte boundary
desc_valid          1      f>p  one descriptor beat, in order
desc_data           128    f>p
desc_error          1      f>p  the beat returned SLVERR or DECERR
mpdu_valid[r]       3      p>f  an admitted MPDU of radio r, in PPDU order
mpdu_ready[r]       3      f>p
mpdu_desc_addr[r]   36x3   p>f  its descriptor's address bits 39:4
mpdu_sn[r]          12x3   p>f
mpdu_tid[r]         9x3    p>f  the MPDU's TID index, for ERROR_INFO
mpdu_last[r]        3      p>f  last MPDU of the PPDU
==================  =====  ===  ====================================================

Each radio has a send context in the packer (``txagg_pack_send``). It holds
the PPDU's header word, its new MPDUs as the first sequence number and a
count, and its retransmissions as a bitmap of 1,024 bits from the window
start. Each retransmission is marked in the bitmap as the walk admits it, and
the rest is loaded with the verdict, or at once for an empty grant. The
context offers the header to the stream and then gives one MPDU command a
cycle on its radio's port, retransmissions first, while the packer takes the
next grant. A radio whose fetch command queue is full holds neither another
radio nor the packer, and a start of a radio without room is passed by the
starts of other radios behind it.

Packer to framing stream (PPDU header)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
ppdu_valid         1      a PPDU, sent before its first MPDU command
ppdu_ready         1      for the radio offered
ppdu_radio         2
ppdu_header        128    the header word as sent on the PHY port
ppdu_session       6      for the abort notice, 0 with an MPDU count of 0
=================  =====  ===================================================

The send contexts that hold a header are offered in turn, another one in
each cycle while several wait.

The fetcher watches this transfer. It takes ``ppdu_valid``, ``ppdu_ready``,
``ppdu_radio`` and, as ``ppdu_count``, the header's MPDU count in bits 39:32.

Fetcher to staging and framing stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ======  ===  =================================================
Signal                Width   Dir  Meaning
====================  ======  ===  =================================================
stage_wr_valid        1       f>s  one payload word
stage_wr_ready        1       s>f  low while staging's two-entry write buffer is
                                   full
stage_wr_addr         10      f>s  staging word address
stage_wr_data         128     f>s
info_valid[r]         3       f>x  descriptor re-read of the next MPDU of radio r
info_ready[r]         3       x>f
info_data[r]          28x3    f>x  {last, desc_error, sn[11:0], len[13:0]}
end_valid[r]          3       f>x  staging took the last word of an MPDU of radio r
end_error[r]          3       f>x  that MPDU had an error beat
error_full[r]         3       x>f  the queue of errored ends of radio r is full
release_words[r]      2x3     x>f  words of radio r that the stream has read (0 to 2)
settled[r]            3       f>x  radio r's fetch can get no further ahead, so
                                   its next PPDU may start
====================  ======  ===  =================================================

Staging regions: radio 2 uses words 0 to 511, radio 1 words 512 to 767, and
radio 0 words 768 to 1,023. Each region is a ring. An MPDU's payload starts on
a new word. After a descriptor error no more entries follow for that PPDU.
The fetcher's ``staged[r]`` output, a pulse for every word that staging
takes, is left open, because the stream counts readable words from
``written``.

Framing stream and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =======  ===  ====================================================
Signal            Width    Dir  Meaning
================  =======  ===  ====================================================
rd_valid[1:0]     2        x>s  up to two reads in one cycle, to different banks
rd_addr[1:0]      10x2     x>s
rd_data[1:0]      128x2    s>x  two cycles after the request
written[r]        3        s>x  a word of radio r reached its bank
================  =======  ===  ====================================================

The bank of a word is its address modulo 4.

Framing stream to PHY ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =======  ===  =================================================
Signal             Width    Dir  Meaning
=================  =======  ===  =================================================
fifo_write[r]      3        x>p  one word into radio r's PHY FIFO
fifo_data[r]       128x3    x>p
fifo_first[r]      3        x>p  header word
fifo_last[r]       3        x>p  last word of the PPDU
fifo_abort[r]      3        x>p  with last: the PPDU is void
fifo_free[r]       7x3      p>x  free entries as the core side counts them
fifo_done[r]       3        p>x  end token, a PPDU of radio r ended on its PHY port
port_stopped[r]    3        p>x  radio r's beat logic is in its PHY reset
=================  =======  ===  =================================================

A port gives an end token for each last beat that the PHY takes, except the
last beat of the PPDU that was on the port when a core reset came, because
the core no longer holds that PPDU. ``port_stopped`` is the radio's reset
brought into clk_core one flop later than the token pointer, so once it is
high no token of the PHY reset is still on its way. Only then does the stream
drop the PPDUs left in a PHY reset.

Window manager to scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``session_active[63:0]``, ``session_pending[63:0]`` (the pending flag, or the
session's block-ack result is in the engine), ``session_unacked[63:0]`` (the
window start differs from the next sequence number) and
``session_next[767:0]`` (twelve bits a session) come from the window
manager's registers and are read by the scheduler to keep each TID's
eligibility. The scheduler also snoops STATION writes on the table bus for
each station's radio and quantum.

Framing stream to window manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``abort_valid`` and ``abort_session`` clear a session's pending flag when its
PPDU ends aborted or is lost to a reset. Only a PPDU with MPDUs gives a
notice. The stream keeps one notice flag for each session and sends the
lowest session flagged, one notice a cycle, so notices of several PPDUs in
one cycle are all sent.

Registers and the core units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ==============================================================
Signal              Width  Meaning
==================  =====  ==============================================================
table_valid         1      a table access, held until its acknowledge
table_write         1
table_select        2      0 TID_STATE, 1 HEAD (scheduler), 2 STATION (packer),
                           3 SESSION (window manager)
table_index         10     the window manager takes bits 5:0
table_wdata         128    the window manager takes bits 15:0
table_ack_sched     1      from the scheduler, one cycle
table_rdata_sched   128
table_ack_pack      1      from the packer, one cycle
table_rdata_pack    128
table_ack_window    1      from the window manager, one cycle
table_rdata_window  128
control_enable      1      CONTROL.ENABLE, to the scheduler
control_smpdu       1      CONTROL.SMPDU, to the stream (release 1.1)
station_write       1      a STATION entry was written (ends unfittable flags)
station_index       6
==================  =====  ==============================================================

The scheduler serves a TID_STATE or HEAD access while it is idle, before it
takes a waiting TXOP start, and before it passes again after an excluded
winner. An access therefore waits at most for the pass in progress, the walk
of its winner and the correction of the winner's entry, whatever the PHY
ports do.

Events into the registers' core side are one-cycle pulses. ``event_abort``
pulses for each aborted word that the stream writes to a PHY FIFO, so the
PPDUs that a PHY reset loses do not raise it.

======================================  ==========  ==============================
Signal at the registers                 From        Register
======================================  ==========  ==============================
event_word                              stream      STREAM_WORDS
event_demand                            stream      DEMAND_CYCLES
event_abort                             stream      PPDU_ABORT
event_stale                             window      BA_STALE_COUNT, BA_STALE
event_discard                           scheduler   TXOP_DISCARD_COUNT,
                                                    TXOP_DISCARD
event_unfit, unfit_tid                  scheduler   UNFIT, UNFIT_TID
event_desc_error, event_payload_error,  fetcher     DESC_ERROR, PAYLOAD_ERROR,
error_info                                          ERROR_INFO
pack_desc_error, pack_error_info        packer      DESC_ERROR, ERROR_INFO
======================================  ==========  ==============================

The packer's ``event_desc_error`` and ``error_info`` reach the registers as
``pack_desc_error`` and ``pack_error_info``, and the fetcher's ERROR_INFO is
kept when both come in one cycle. The window manager pushes completion
entries with ``cq_valid``, ``cq_ready`` and ``cq_entry[31:0]`` in the CQ_DATA
format.

Wrappers
~~~~~~~~

Single-port SRAMs (``txagg_sram_256x128``, ``txagg_sram_256x64``,
``txagg_sram_64x256``, ``txagg_sram_128x64``) have the ports ``clk``,
``enable``, ``write``, ``addr``, ``wdata`` and ``rdata``. A read with
``enable`` high and ``write`` low at one edge gives ``rdata`` after that edge,
which holds until the next read. Writes take the whole word.

Two-clock register files (``txagg_sram_2c_128x128`` and ``txagg_sram_2c_64x128``,
each two macros side by side) have ``write_clk``, ``write_enable``,
``write_addr``, ``write_data``, ``read_clk``, ``read_enable``, ``read_addr``
and ``read_data``, with the same read timing on ``read_clk``.

``txagg_sync`` (parameter ``WIDTH``) has ``clk``, ``rst_n``,
``d`` and ``q``, two flops per bit. ``txagg_reset_sync`` has ``clk``,
``rst_in_n``, ``test_mode`` and ``rst_out_n``: both edges of ``rst_in_n`` are
synchronized by two flops, and in test mode the output is held high
(released).

Unit documents
~~~~~~~~~~~~~~

Each unit is described in a document of its own:

* ``unit_fetch.rst``: fetcher, its crossings and the receive DMA pipe
* ``unit_sched.rst``: scheduler
* ``unit_pack.rst``: packer
* ``unit_window.rst``: window manager
* ``unit_frame.rst``: payload staging and framing stream
* ``unit_phy_port.rst``: PHY ports
* ``unit_regs.rst``: registers

Size
----

The planned size of the design is about 100,000 cells after trial synthesis.
It was first estimated at 50,000, and the first synthesis of the whole design
gave 94,118 to 98,534 cells for the three values of ``SCHED_CANDIDATES``
(``runs/r01_sched_candidates.rst``). ``SCHED_CANDIDATES`` is 16, which gave
the fewest cells. The registers explain most of the difference: the
scheduler's 512-entry summary alone holds about 12,800 flip-flops (16-bit
deficit, session, enable and two exclusion flags for each TID).

The synthesized netlist of the frozen RTL holds 101,671 cells, counted by unit
below. The netlist after the fixes F1 and F2 holds 101,925 cells (34,776
registers), 254 more, most of them in the fetcher.

.. generated by scripts/unit_cells.py from the synthesized netlist of the frozen RTL (a143a97)
.. (101,671 cells in module txagg)

===================  =========  ======  ======  =======  ======  ==========
Unit                 Registers  Logic   Macros  Total    Share   Area (um2)
===================  =========  ======  ======  =======  ======  ==========
u_fetch              6,272      16,518  2       22,792   22.4%   3,489.8
u_sched              15,848     11,553  4       27,405   27.0%   5,747.5
u_pack               863        2,933   1       3,797    3.7%    569.2
u_window             4,047      11,942  4       15,993   15.7%   2,431.8
u_staging            803        605     4       1,412    1.4%    308.0
u_frame              2,209      11,121  0       13,330   13.1%   1,995.7
u_phy6               819        2,570   2       3,391    3.3%    461.3
u_phy5               819        2,182   2       3,003    3.0%    430.8
u_phy2               819        2,192   2       3,013    3.0%    431.7
u_regs               1,724      4,615   0       6,339    6.2%    960.7
u_rxdma              514        515     0       1,029    1.0%    172.5
reset synchronizers  38         19      0       57       0.1%    11.9
ports                0          110     0       110      0.1%    6.1
total                34,775     66,875  21      101,671  100.0%  17,017.1
===================  =========  ======  ======  =======  ======  ==========

Registers and SRAM macros are counted in the unit of their instance name. A
combinational cell is counted in the unit of the register, macro or output port
that its output reaches through the fewest combinational cells, and a tie goes
to the unit with more such shortest paths, then to the unit listed first. An
output port counts for the unit named by its prefix (phy6_data for u_phy6) and
otherwise for ports. Area is the standard-cell area of the registers and logic,
from the TT Liberty files (22 read), and leaves out the macros.

=========  ==================  =====
Unit       Macro               Count
=========  ==================  =====
u_fetch    fakeregfile_128x64  2
u_sched    fakeram_256x128     2
u_sched    fakeram_256x64      2
u_pack     fakeram7_128x64     1
u_window   fakeram7_64x256     4
u_staging  fakeram_256x128     4
u_phy6     fakeregfile_64x64   2
u_phy5     fakeregfile_64x64   2
u_phy2     fakeregfile_64x64   2
total                          21
=========  ==================  =====

Synthesis of the current sources gives about 118,700 cells, 38,533 of them
registers, as an estimate before scan insertion and layout. The units whose
registers differ from the table above hold about these:

=========================  ====================  ==================================================
Unit                       Registers (estimate)  Registers beyond the table above
=========================  ====================  ==================================================
u_pack                     4,530                 three send contexts of about 1,230, each with a
                                                 retransmission bitmap of 1,024 on the free
                                                 clock
u_window                   4,095                 the walk of a parked result (43), loaded in
                                                 PARK, and two flags
u_frame                    2,230                 one abort notice flag for each session (64, in
                                                 place of 42) behind two clock gates of 32
u_phy6, u_phy5, u_phy2     823 each              ``stale_q``, and ``port_stopped`` with its
                                                 synchronizer
=========================  ====================  ==================================================

RTL freeze
----------

The RTL was frozen at commit ``a143a97`` together with the outline (core
313.578 x 208.980 um, die 315.738 x 211.140 um, 66,665 um2). After the freeze
the RTL changes only for a defect with its reason, recorded in the commit, in
a row of ``design_review.rst`` and with the bench run that shows it:

======  ==============================================================  ===========================
Row     Change                                                          Bench run
======  ==============================================================  ===========================
F1      The fetcher holds a radio's next errored MPDU end while the     errors_burst, errors_radios
        stream's queue of four errored ends for that radio is full,
        so every MPDU with a payload error is sent with an inverted
        FCS.
F2      Arrays that the fetcher reads by AXI ID have a fourth,          equiv, rtl, xcheck
        constant entry for the walk's ID 3, so no read passes an
        array's end.
======  ==============================================================  ===========================

The outline and the die area do not change with these fixes.

Release 1.1 leaves ``rtl/`` as released and carries its RTL change in
``eco/smpdu_rtl.patch``, made on the routed database of release 1.0 as an ECO
(``runs/r13_smpdu_eco.rst``):

======  ==============================================================  ===========================
Row     Change                                                          Bench run
======  ==============================================================  ===========================
S1      CONTROL bit 1 (SMPDU) sends a PPDU that announces one MPDU as   smpdu, smpdu_reset
        an S-MPDU, whose delimiter has EOF 1.
F4      Each PHY port keeps a core reset's cut until the beat on the    smpdu_reset
        port is accepted, so a PPDU still ends with its aborted last
        beat when the reset ends first.
======  ==============================================================  ===========================

Release 1.2 is the 1.25 GHz speed grade. It changes no RTL: release 1.1's
sources are synthesized and laid out again with clk_core at 800 ps, as the
section on the speed grade below describes.

Release 1.3 adds clock gates to the grade. It leaves ``rtl/`` and release
1.1's patches as released and carries its change in ``eco/lp_rtl.patch``,
applied on release 1.1's patched copy; the section on clock gating below
gives the gates, their enables and their budgets.

======  ==============================================================  ===========================
Row     Change                                                          Bench run
======  ==============================================================  ===========================
L1      Each macro clock pin has its own gate in its SRAM wrapper,      every locked run, the
        enabled by the access that the pin serves.                      lockstep runs
L2      The window sessions, the scheduler's head and state capture     every locked run, the
        registers and its station copies have gates whose enable is     lockstep runs, each
        the OR of every condition that loads them, resets and clears    domain's reset alone
        included; a gated copy written under its own gate is a
        register of its own.
L3      ``scan_en`` is the test enable of every gate, so that every     the scan shift simulation
        flop and macro is clocked while the chains shift.               of the routed netlist
======  ==============================================================  ===========================

Release 1.3.1 repairs release 1.3 at its ports. It leaves ``rtl/`` and the
earlier patches as released and carries its change in ``eco/ports_rtl.patch``,
applied after ``eco/lp_rtl.patch``, and its bench runs in
``eco/ports_tests.patch``:

======  ==============================================================  ===========================
Row     Change                                                          Bench run
======  ==============================================================  ===========================
Q1      Each radio has a send context in the packer that keeps a PPDU   stall_tables,
        from its verdict to its last MPDU command. The scheduler takes  start_bypass
        the oldest start whose radio has room (release 1.3.2), and
        serves TID_STATE and HEAD accesses between passes, so no PHY
        port holds a table access or a start of another radio, except
        through walk beats behind a fifth MPDU with a payload error
        and, for a start, while the request queue is full
        (``interface.rst``, TXOP start).
Q2      A block-ack result that waits for its beats or for the          cq_full_write
        completion queue is parked while a request, search or commit
        of the packer is served.
Q3      The stream keeps one abort notice flag for each session, so no  phy_queued
        notice is lost.
Q4      Only a header with MPDUs gives an abort notice.                 phy_empty
Q5      PPDU_ABORT follows the aborted words written to a PHY FIFO,     phy_no_abort
        not the notices.
Q6      End tokens of last beats taken before a PHY reset acts still    phy_last_beat
        reach the core, and the stream drops the PPDUs left only once
        ``port_stopped`` is high.
Q7      The last beat of a PPDU that was on the port when a core reset  held_core_phy
        came writes no end token.
Q8      The walk marks each admitted retransmission in the send         session_reopen
        context, so the window manager is not asked after the commit.
======  ==============================================================  ===========================

Release 1.3.2 repairs two faults of release 1.3.1. It carries its change in
``eco/noc_starts_rtl.patch``, applied after ``eco/ports_tests.patch``, and its
bench runs in ``eco/noc_starts_tests.patch``:

======  ==============================================================  ===========================
Row     Change                                                          Bench run
======  ==============================================================  ===========================
Q9      The request queue keeps its entries in the order accepted and   start_bypass
        gives the scheduler the oldest whose radio has room, so a
        start waits for no other radio's PHY port, except as row Q1
        says.
Q10     A PPDU that a noc reset dooms ends at its next word, so it      noc_doomed
        takes none of the data written to its emptied region after
        the reset.
======  ==============================================================  ===========================

.. include:: physical.rst
