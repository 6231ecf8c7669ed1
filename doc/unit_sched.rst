Scheduler
=========

The scheduler ``txagg_sched`` takes TXOP starts from the ``txop_`` port, picks
one TID for each of them and grants it to the packer. It keeps a summary of
all 512 TIDs in flip-flops and compares ``SCHED_CANDIDATES`` of them (C below,
8, 16 or 32) in every cycle, so that only the winner's TID state and head
descriptor are read from SRAM. It runs on clk_core with the synchronous reset
``rst_n``.

Ports
-----

=================  =====  ===  ===================================================
Signal             Width  Dir  Meaning
=================  =====  ===  ===================================================
clk                1      in   clk_core
rst_n              1      in   core reset, synchronous
control_enable     1      in   CONTROL.ENABLE
phy_reset          3      in   PHY domain of each radio in reset
txop_valid         1      in   TXOP start
txop_ready         1      out  request accepted
txop_radio         2      in
txop_ac            2      in
txop_airtime       16     in
grant_valid        1      out  grant to the packer
grant_ready        1      in
radio_room         3      in   the packer can take a PPDU of radio r
grant_empty        1      out  no candidate
grant_radio        2      out
grant_airtime      16     out
grant_tid          9      out
grant_session      6      out
grant_ring_base    24     out
grant_tail         12     out
grant_head         128    out  HEAD entry of the winner
verdict_valid      1      in   verdict of a grant that was not empty
verdict_kind       2      in   0 admitted, 1 nothing fits, 2 unfittable,
                               3 descriptor error
verdict_tid        9      in
verdict_bytes      24     in   PSDU length
head_write         1      in   write head_data into HEAD of verdict_tid
head_data          128    in
session_active     64     in   window manager registers
session_pending    64     in
session_unacked    64     in
session_next       768    in   twelve bits a session
table_valid        1      in   table bus
table_write        1      in
table_select       2      in   0 TID_STATE and 1 HEAD are served here,
                               2 STATION is snooped
table_index        10     in
table_wdata        128    in
table_ack_sched    1      out  one cycle
table_rdata_sched  128    out  valid with table_ack_sched
station_write      1      in   a STATION entry was written
station_index      6      in
event_discard      1      out  a TXOP start was discarded
event_unfit        1      out  a TID was flagged unfittable
unfit_tid          9      out  valid with event_unfit, held after it
=================  =====  ===  ===================================================

Summary and eligibility
-----------------------

Each TID has a summary entry of 25 bits: its signed 16-bit deficit, the
session and enable bit of its TID_STATE entry, the unfittable flag and the
exclusion flag of the current TXOP. The entries form a ring of 512/C groups of
C consecutive TIDs that turns by one group every cycle, whatever the
scheduler does. The group at position 0 is compared, and every change to an
entry is made as its group passes the write-back between the last two
positions, so that no entry needs a write multiplexer. Writes that target one
TID wait for its group to come round, which takes at most 512/C cycles.

Every cycle the scheduler registers one eligibility bit for each session. A
session is eligible when it is active, has no block-ack result pending, and
has unacknowledged MPDUs or a tail that differs from its next sequence
number. The tail is kept per session from the last TID_STATE write that
enabled a TID with that session, so a session must be named by one enabled
TID at most. A TID of the group at position 0 is a candidate when its entry
is enabled, its session is eligible, its station's radio is the TXOP's radio,
its TID maps to the TXOP's access category, and it is neither unfittable nor
excluded. Exclusion flags count only in a pass again, and the first pass of a
TXOP clears them.

The radio and quantum of each station are copied from STATION writes seen on
the table bus (word 0 bits 45:44, word 1 bits 15:0). They are not reset, since
the STATION table keeps its contents through a core reset.

Pass and pipeline
-----------------

A pass issues the 512/C groups in 512/C consecutive cycles, starting with the
group that is at position 0 when the pass begins. Its key for each TID is the
candidate bit above the deficit with its sign bit inverted, so that a plain
unsigned compare orders candidates by deficit. The tree keeps the left (lower)
TID on a tie, and the running best takes the group winner when its key is
larger, or equal with a lower TID index, so that ties go to the lowest TID
index whatever group the pass starts with.

=====================  ========================================================
Stage                  Work
=====================  ========================================================
issue                  candidate bits and keys of the group at position 0
tree                   two levels of comparison a register stage, with one
                       more register after the last level
running best           compare with the best of the pass
SRAM read              TID_STATE and HEAD of the winner, captured next to the
                       macros
grant                  grant_valid from the captured entries
=====================  ========================================================

With R = ceil(log2(C) / 2) tree stages and the first cycle of the pass
counted as cycle 0, grant_valid is high from cycle 512/C + R + 4 of the pass,
or from cycle 512/C + R + 2 when the pass found no candidate. A TXOP start that
finds the scheduler idle begins its pass two cycles after it is accepted, so at
the default C of 16 it is granted 40 cycles after acceptance.

=====  ======  ========  ==========================
C      Groups  R         Grant after pass start
=====  ======  ========  ==========================
8      64      2         70 cycles
16     32      2         38 cycles
32     16      3         23 cycles
=====  ======  ========  ==========================

Deficits and verdicts
---------------------

During a pass every candidate adds its station's quantum to its deficit as its
group passes the write-back, saturating at 32,767. The winner's entry is
corrected when the verdict arrives. It takes the deficit that it had before
the pass less verdict_bytes / 64, saturating at -32,768, for kind 0, and the
deficit it had before the pass for the other kinds. Every pass that has a
winner thus adds the quantum to the other candidates, also a pass whose
winner is then excluded.

===========  ============================================================
Kind         Action
===========  ============================================================
0            the TXOP ends
1 and 3      the winner is excluded, and the scheduler passes again after
             a waiting table access
2            the winner is excluded and flagged unfittable, event_unfit
             pulses with unfit_tid, and the scheduler passes again after
             a waiting table access
===========  ============================================================

A pass without a candidate gives a grant with grant_empty set, and the TXOP
ends when the packer takes it. The verdict's head_write is written into HEAD at
once. The correction of the winner's entry waits for its group, up to 512/C
cycles, before the next pass begins.

An unfittable flag ends when software writes the TID's TID_STATE entry or when
station_write names the TID's station. The latter is kept as a pending bit per
station that masks the flags at once and clears them as the station's group
passes the write-back.

Request queue
-------------

The four-entry queue takes a request while ``control_enable`` is 1, the core
is out of reset and the queue is not full. It keeps its entries in the order
accepted. When the scheduler is idle and no table access or pass again is
waiting, it takes the oldest entry whose radio's ``radio_room`` bit is set,
and the entries behind it move up by one. A request with radio 3, or for a
radio whose ``phy_reset`` bit is set at that moment, is taken without room and
dropped with a pulse on ``event_discard``.

The packer sets ``radio_room`` for a radio while its send context for the
radio is free and it holds no grant of the radio, so a granted PPDU never
waits for a PHY port and the scheduler never waits for the packer for longer
than one walk. Entries of one radio share its room bit, so they leave in the
order accepted, and an entry whose radio has no room is passed by the entries
of other radios behind it.

Tables
------

TID_STATE (select 0) and HEAD (select 1) are each two 256-entry macros behind
``txagg_sram_256x64`` and ``txagg_sram_256x128``, with index bit 8 choosing the
macro. Table accesses are served only while the scheduler is idle, before a
waiting TXOP start, and before a pass again after an excluded winner, so that
a write always falls between two passes and never between a pass and its
verdict. An access waits at most for the pass in progress, the walk of its
winner and the correction of the winner's entry. A TID_STATE write stores bits
42:0 (bits 63:43 read as 0), sets the session's tail when bit 42 is set, and
rewrites the TID's summary entry with deficit 0 and without the unfittable
flag. The exclusion flag stays, so a TID excluded in the TXOP in progress is
not a candidate in its next pass. Its acknowledge follows when the entry's
group has passed the write-back.

==================  ========================================================
Access              Cycles from table_valid to table_ack_sched, when idle
==================  ========================================================
read                3
HEAD write          2
TID_STATE write     3 to 2 + 512/C
==================  ========================================================

Reset
-----

A core reset empties the queue and clears the pending station bits. The ring
has no reset of its own. The scheduler stays in a clearing state for one turn
of the ring after ``rst_n`` rises, writing every entry to zero, and takes no
table access or TXOP start until that turn is complete.
