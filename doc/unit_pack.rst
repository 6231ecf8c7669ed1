Packer
======

The packer ``txagg_pack`` turns a grant into a PPDU. It reads the station's
rate and byte limit and the session's window, walks the TID's descriptors
over AXI through the fetcher, and admits MPDUs while the PPDU stays within
the limits of the interface specification. Only when the walk is over, and
the PSDU length is known, does it commit the window, answer the scheduler and
hand the PPDU to the send context of its radio. The context passes the header
to the framing stream and the admitted MPDUs to the fetcher, whose payload
fetch starts from those commands, while the packer takes the next grant. The
packer also owns the STATION table. It runs on clk_core with the synchronous
reset ``rst_n``.

Ports
-----

=================  =====  ===  ===================================================
Signal             Width  Dir  Meaning
=================  =====  ===  ===================================================
clk                1      in   clk_core
rst_n              1      in   core reset, synchronous
noc_reset          1      in   clk_noc domain in reset
grant_valid        1      in   grant from the scheduler
grant_ready        1      out  high while the packer is idle
grant_empty        1      in
grant_radio        2      in
grant_airtime      16     in
grant_tid          9      in
grant_session      6      in
grant_ring_base    24     in
grant_tail         12     in
grant_head         128    in   not used, see below
verdict_valid      1      out  one cycle, for each grant that was not empty
verdict_kind       2      out
verdict_tid        9      out
verdict_bytes      24     out  PSDU length, 0 unless kind 0
head_write         1      out  with verdict_valid
head_data          128    out
win_req_valid      1      out  window manager
win_req_session    6      out
win_rsp_valid      1      in
win_rsp_start      12     in
win_rsp_next       12     in
win_rsp_size       11     in
retx_req_valid     1      out
retx_req_session   6      out
retx_req_from      12     out
retx_rsp_valid     1      in
retx_rsp_found     1      in
retx_rsp_sn        12     in
commit_valid       1      out
commit_session     6      out
commit_next        12     out
walk_valid         1      out  fetcher
walk_ready         1      in
walk_addr          36     out
walk_beats         5      out
desc_valid         1      in
desc_data          128    in
desc_error         1      in
mpdu_valid         3      out  one command port for each radio
mpdu_ready         3      in
mpdu_desc_addr     36x3   out
mpdu_sn            12x3   out
mpdu_tid           9x3    out
mpdu_last          3      out
radio_room         3      out  the packer can take a PPDU of radio r, to the
                               scheduler
ppdu_valid         1      out  framing stream
ppdu_ready         1      in
ppdu_radio         2      out
ppdu_header        128    out
ppdu_session       6      out
table_valid        1      in   table bus, select 2 is served here
table_write        1      in
table_select       2      in
table_index        10     in
table_wdata        128    in
table_ack_pack     1      out  one cycle
table_rdata_pack   128    out  valid with table_ack_pack
event_desc_error   1      out  a descriptor error stopped the walk
error_info         32     out  ERROR_INFO format, held after the event
=================  =====  ===  ===================================================

``event_desc_error`` and ``error_info`` are also driven by the fetcher for its
descriptor re-reads, so the top merges the two sources.

Setup
-----

A grant is taken while the packer is idle. An empty grant hands the radio's
send context a header word with an MPDU count of zero, a PSDU length of zero
and the TXOP's airtime, with station, TID and session 0, and gives no verdict. For any other grant the
packer reads word 0 of the station's STATION entry and asks the window
manager for the session's window in the same cycle.

The airtime budget ``airtime x rate / 256`` comes from a two-stage multiplier
(``txagg_pack_budget``). The first stage forms the products of each byte of
the airtime with the 20-bit rate, and the second adds them with the low eight
bits dropped. The multiplier is used in two consecutive cycles, for the TXOP's
airtime and for the longest airtime of 65,535 us. Each budget
saturates at 2^24 - 1, and each limit is the smaller of a budget and the byte
limit, rounded down to a multiple of 16 bytes.

=============  ===========================================================
Limit          Use
=============  ===========================================================
admission      the smaller of the TXOP's budget and the byte limit
unfittable     the smaller of the longest budget and the byte limit
=============  ===========================================================

From the window the packer derives the number of new MPDUs that it may read,
the smaller of ``(tail - next) mod 4096`` and the room left in the window,
``size - ((next - start) mod 4096)``. The walk starts 11 cycles after
the grant, or four cycles after the window response if that comes later.

Walk
----

The request side asks for descriptors ahead of admission, with up to four
walk requests in flight. Retransmissions come first. Each search of the
window manager from the last sequence number found gives one single-beat
request, until the search finds nothing. New MPDUs follow from the session's
next sequence number in requests of up to 16 beats that end at a 256-byte
boundary, and never go past the tail, the window or 255 MPDUs in all. The
descriptor of SN s is at ``ring_base x 65536 + 16 x s``, so ``walk_addr`` is
the ring base above the sequence number. A request that is not taken is held
while ``noc_reset`` is high.

Descriptor beats return in order and take their sequence numbers from the
requests in flight. Admission then works in two stages.

=========  ===================================================================
Stage      Work
=========  ===================================================================
capture    the beat, its error bit, its sequence number and its subframe
           length ``(len + 8 + 3)`` rounded down to 4 bytes
decide     compare the subframe with the bytes left under the admission
           limit, and count the MPDUs
=========  ===================================================================

The decision loop holds the bytes left rather than the PSDU length, so one
subtraction gives both the test and the new value. An MPDU is admitted while
its subframe fits in the bytes left and fewer than 255 MPDUs were admitted.
Because the limit was rounded down to 16 bytes, this is the same as asking
that the PSDU length, rounded up to 16 bytes for the EOF padding, stay within
the limit.

The walk stops at the first beat that is not admitted, and the beats of
requests already issued are taken and dropped. The verdict kind follows from
the first MPDU of the walk.

=====================================================  ====
First MPDU                                             Kind
=====================================================  ====
admitted                                               0
descriptor error                                       3
subframe over the unfittable limit                     2
subframe over the admission limit only                 1
no MPDU to read at all                                 1
=====================================================  ====

A descriptor error pulses ``event_desc_error`` with ``error_info`` holding
descriptor (bit 31 at 0), radio 3, the TID and the sequence number, also when
it stops a walk that has already admitted MPDUs. Beats after the stop raise no
event. The unfittable test treats a subframe that would need a PSDU longer than
the unfittable limit, after rounding to 16 bytes, as one that can never fit.

A noc reset while beats are awaited ends the walk before the first beat not
received, as a descriptor error would but without an event. When nothing was
admitted the verdict is kind 3.

Results
-------

When the walk admitted nothing, the verdict is sent and the packer is idle
again. Otherwise the packer commits the window with ``commit_next`` equal to
the old next sequence number plus the new MPDUs admitted, and in the next
cycle sends the verdict with kind 0 and the PSDU length and loads the radio's
send context. The commit goes ahead of the header, so that an abort of the
PPDU always finds the session's pending flag set.

The context receives the admitted MPDUs exactly, and the window manager is
not asked about them again, so a block-ack result or a SESSION write that
arrives after the commit changes nothing in the PPDU. New MPDUs are given as
the first sequence number and the count. Each retransmission is marked during
the walk, as it is admitted, in the context's bitmap of 1,024 bits, at its
distance from the window start. The retransmissions lie in the window, which
holds at most 1,024 sequence numbers, and a PPDU has fewer than 256 MPDUs, so
a list of their sequence numbers would need about three times the flip-flops.
The mark is registered once before it reaches the bitmap, which keeps the
subtraction and the decode in separate cycles.

The head descriptor is the first new descriptor that was read and not
admitted, which is the descriptor at the new next sequence number.
``head_write`` is set when such a descriptor was read without error, with
``head_data`` holding it and bit 127 set, and also when new MPDUs were
admitted but the next descriptor was not read, with ``head_data`` zero. The
packer reads every descriptor over AXI and does not take the descriptor from
``grant_head``, because a HEAD entry is not invalidated when a session is
opened again with another start sequence number.

Send contexts
-------------

Each radio has one send context (``txagg_pack_send``). A context is free, holds
a header, or sends commands.

======  ==================================================================
State   Work
======  ==================================================================
FREE    ``radio_room`` is high unless the packer holds a grant of the radio
HEADER  the header word and session are offered to the framing stream
SEND    one MPDU command a cycle while ``mpdu_ready``, retransmissions
        first, with ``mpdu_last`` on the last
======  ==================================================================

The stream's ``ppdu_ready`` follows the radio offered, so the contexts that
hold a header take turns on the port, starting after the radio served last.
A context leaves HEADER when its header is taken, for FREE when the MPDU count
is zero. Because the scheduler takes a TXOP start only while its radio has
room, the packer never waits for a context, and it never waits for a PHY port.

The bitmap is 16 groups of 64 bits on the free clock, each loaded by a mark
in the group, by a shift and by the reset, which clears it. In SEND,
when the 64-bit work word is empty, group 0 moves into it and every other
group moves down one place, with zeros into group 15, so no group needs a read
multiplexer and the bitmap is empty again when the last retransmission is
sent. A command takes the lowest bit left in the work word and adds its place
to the window start. An empty group costs one cycle, so the retransmissions of
a PPDU take at most 16 more cycles than their count. Each context holds about
1,230 flip-flops, 1,024 of them in the bitmap.

A core reset frees every context and clears its bitmap. The other resets do
not stop a context. For a PPDU that such a reset loses, the stream drops the
header and the fetcher takes and drops the commands (``unit_fetch.rst``), so
the context runs to its end as usual.

Station table
-------------

The STATION table is one ``txagg_sram_128x64`` at ``table_index[6:0]``. A write
stores bits 45:0 of word 0 and bits 15:0 of word 1, and the other bits read as
zero. A read is acknowledged three cycles after it is taken, and a write two
cycles after. Table accesses wait while the packer reads the station for a
grant, and the grant waits while a table access is in progress.
