Staging and framing stream
==========================

Payload words are written by the fetcher into staging, ``txagg_staging``, and
read by the framing stream, ``txagg_frame``, which builds every word that the
PHY FIFOs receive: the header word, the delimiters, the payload with its
sequence number, the FCS, the pad bytes and the EOF padding. The stream writes
one 16-byte word in every cycle in which some radio has a word ready and a
credit for its FIFO, whatever the MPDU lengths. Both units run on clk_core.

Staging
-------

Staging holds 1,024 words in four 256 x 128 single-port banks, and the bank
of a word is its address modulo 4. Radio 2 owns words 0 to 511, radio 1 words
512 to 767 and radio 0 words 768 to 1,023, each region a ring.

The stream presents up to two reads in a cycle, always to different banks.
Each bank's read data is captured in a register next to the macro with no
logic in front of it, and ``rd_data`` leaves through a 4-to-1 multiplexer on
those registers, two cycles after the request.

Reads take the banks first. A fetch write is taken into a two-entry buffer and
reaches its bank in the first cycle in which no read holds that bank, in the
order of arrival. ``stage_wr_ready`` is low while both entries are full. When a
word reaches its bank, ``written`` pulses for the radio that owns the address
one cycle later. The stream counts a word as readable only from that pulse,
because the fetcher's ``staged`` pulse can come before the write while reads
hold the bank.

=================  =====  ===  ================================================
Port               Width  Dir  Meaning
=================  =====  ===  ================================================
clk, rst_n         1      in   clk_core and the synchronized core reset
stage_wr_valid     1      in   one payload word from the fetcher
stage_wr_ready     1      out  the write buffer has room
stage_wr_addr      10     in   staging word address
stage_wr_data      128    in   payload word
written            3      out  a word of radio r reached its bank
rd_valid           2      in   read requests, to different banks
rd_addr            20     in   two word addresses
rd_data            256    out  the words read, two cycles after the request
=================  =====  ===  ================================================

Radio contexts
--------------

The stream keeps one context for each radio. It holds the PPDU header until
its word is sent, the words left in the PSDU, the descriptor of the next MPDU,
the position in the current subframe, the read pointer and the count of
readable words of the region, the count of MPDU ends seen and a queue of the
ends that carried an error, and the words in flight to the FIFO.

A radio is eligible when the words that its next output word needs are
readable, the descriptor that it needs has arrived, the end of the MPDU whose
FCS it completes has been seen, and its words in flight are fewer than
``fifo_free``, which is registered on entry. A word stays in flight from its
grant until the cycle after its FIFO write. A round robin grants one eligible
radio in each cycle. ``event_demand`` pulses for every cycle in which any
radio is eligible, and ``event_word`` for every word written, so the two
counts are equal whenever the stream never stalls. What the next word needs
is worked out when the context moves on and kept in flags beside the
position, and so are the comparisons of the readable count, so the grant
starts from flip-flops.

The stream has the ports of the plan, except that it counts readable words
from ``written`` instead of the fetcher's ``staged``, ``release[r]`` is named
``release_words`` because ``release`` is a keyword, and it takes
``control_smpdu`` (CONTROL.SMPDU) from the registers, an input that release
1.0 does not have. It also takes ``port_stopped[r]`` from each PHY port (PHY
resets, below) and ``test_enable`` for the clock gate of its notice flags.

Each context also holds an S-MPDU flag, ``single``. It is loaded in the cycle
in which the round robin grants the context's header word, with 1 when
``control_smpdu`` is 1 and the header's MPDU count (bits 39:32) is 1, and
with 0 otherwise. It holds until the radio's next header word is granted, so
a CONTROL write during a PPDU does not change that PPDU. Only the core reset
clears the flag. A PHY or noc reset leaves it, because the next header word
reloads it before any delimiter of its PPDU is planned.

The contexts take their descriptors from ``info_data`` into a one-entry
register. A descriptor is needed at most once in two output words, because a
subframe is at least 32 bytes, and the register refills in two cycles.

Output words
------------

A subframe starts on a 4-byte boundary, so payload byte i of an MPDU lands in
lane (s + i) mod 16 of its output word, where s is the lane after its
delimiter (0, 4, 8 or 12). Lanes s to 15 of an output word take the low bytes
of the next staging word, and lanes 0 to s - 1 take the high bytes of the word
read before, which the stream keeps for each radio (the residue, 12 bytes at
most).
A subframe of at least 32 bytes means that an output word holds parts of at
most two subframes. The second one starts at lane 4, 8 or 12, and its payload
takes 8, 4 or 0 bytes of its first staging word.

==============  ===============================================  ==========
Word            Contents                                         Reads
==============  ===============================================  ==========
header          ``ppdu_header``                                  none
start           delimiter, payload from lane 4                   1
payload         16 payload bytes                                 1
end             last payload bytes, FCS, pad, then the next      0 to 2
                delimiter and payload, or EOF padding
FCS tail        rest of the FCS, pad, then the next delimiter    0 or 1
                and 8 payload bytes, or EOF padding
fill            EOF padding delimiters                           none
==============  ===============================================  ==========

The end word reads the MPDU's last staging word only when more than s payload
bytes are left, since the residue holds s of them. With two reads in one cycle every output word is made in
one cycle, so 52-byte MPDUs give 375 words for 100 subframes in 375 cycles.

The delimiter's CRC8 is computed from its definition, with the EOF bit of an
MPDU delimiter taken from the radio's S-MPDU flag (Pipeline). The EOF padding
delimiter is 01 00 79 4E (bytes 0 to 3), and a zero-length MPDU delimiter
would be 00 00 14 4E.

CRC32
-----

Each output word folds its payload bytes into the CRC of their MPDU. Because
the CRC is linear, the data term of the payload bytes is computed one stage
ahead from the bytes right-justified in a 16-byte word, since leading zero
bytes leave a zero state unchanged. The loop that remains holds the state
advances for 1 to 16 bytes, a one-hot select among them and the identity,
and the XOR with the registered data term. The state of the radio in the
fold stage sits in a working register, which is reloaded from the radio's
saved state when the next word belongs to another radio, so that the radio
select stays outside the loop.

The second MPDU in an end or FCS tail word is folded from the initial value
in the same cycle. Its 4 or 8 bytes need no state, so its term, together with
the advance of the initial value, is complete a stage ahead and is loaded
into the radio's state when the first MPDU's FCS is taken. A start word folds
from the initial value in the same way. When an MPDU's last word had an
error, its data term is inverted, so the FCS goes out inverted.

Pipeline
--------

=====  ===================================================================
Stage  Work
=====  ===================================================================
P      contexts plan the next word of each radio, the round robin grants one
0      read addresses leave a register into the banks (``rd_valid``)
1      bank data is captured next to the macros
2      bank select, sequence number into payload bytes 22 and 23, payload
       placed into output lanes with the residue
3      delimiters, pad and EOF padding, right-justify, CRC data terms
4      CRC fold, one state for each radio
5      FCS placed into its lanes, ``fifo_write`` to the FIFO's write port
=====  ===================================================================

A word granted in cycle t is read in cycle t + 1 and reaches ``fifo_write`` in
cycle t + 6, five cycles after its read. High bytes held in the residue leave
with the radio's next word.

The S-MPDU flag leaves its context as ``plan_eof`` and is taken with the
grant, like the rest of the plan, into ``s0_eof``. It moves with the word
through ``s1_eof`` and ``s2_eof`` to ``s3_eof``, which drives the EOF input of
``txagg_frame_crc8`` in stage 3. That module places the bit in byte 0 bit 0
of the MPDU delimiter and computes the CRC8 over bytes 0 and 1 with it, so the
CRC8 sent always covers the EOF sent. The EOF padding delimiters do not use
the bit. In release 1.0 the EOF bit of an MPDU delimiter is a constant 0.

Errors and resets
-----------------

A descriptor with ``desc_error`` ends the MPDUs of the PPDU. The words left up
to the announced PSDU length are filled with EOF padding delimiters, from the
lane where the failed subframe would have begun, and the PPDU ends normally.
When the failed descriptor is the only one of an S-MPDU, no MPDU delimiter is
made, so the flag has no effect on that PPDU.

A PHY reset flushes the radio's context, and a noc reset flushes every
radio's staging state, because the fetcher returns its pointers to the region
base in both. A PPDU that is in progress or whose header word waits in the
context during a noc reset is marked doomed, and its next word, after the
header word if that was still waiting, is EOF padding with ``fifo_last`` and
``fifo_abort``. The data that the region holds after the reset belongs to
later PPDUs, so the doomed PPDU takes none of it.
Words of a radio in PHY reset are not written.

``event_abort`` pulses once for each word written to a PHY FIFO with
``fifo_abort``, which is once for each PPDU that the stream ends aborted. A
PHY reset never raises it, because the PPDUs that it loses get no aborted word.

Abort notices
-------------

The window manager clears a session's pending flag on ``abort_valid`` with
``abort_session``. A notice is given for each PPDU with MPDUs that ends
aborted or is lost to a PHY reset. A PPDU with an MPDU count of zero carries
no session and gives none. Each context raises notices from two sources:

======  =====================================================================
Source  Notices
======  =====================================================================
0       the aborted word of a PPDU, and each PPDU dropped from the started
        list in a PHY reset
1       the PPDU in the header slot as the PHY reset comes, and each header
        that the packer loads while the reset lasts
======  =====================================================================

The six sources can raise up to six notices in one cycle, and a source can
raise one in every cycle. The stream keeps one flag for each of the 64
sessions and sends the lowest session flagged, one notice a cycle, two cycles
after the source raised it at the earliest. Two notices of one session, which
a SESSION write that opens the session again can make possible, fall on one
flag, and the one notice clears the pending flag as both would. The flags sit
behind two clock gates of 32 flags, open while any flag or source is set and
during the core reset.

PHY resets
----------

Each context keeps its started list, the PPDUs from their header word to
their end at the port, four at most, with their sessions and whether they
carry MPDUs. The header word is not taken while the list is full. Each
``fifo_done`` pulse of the radio's port removes the oldest entry.

The PHY can still take beats until the reset acts in its own domain, two to
three radio cycles after the reset falls, while clk_core sees the reset after
two to three of its own cycles. A PPDU whose last beat is taken in those
cycles has ended, and its result must find the session pending. The context
therefore keeps removing entries on ``fifo_done`` during the reset, and drops
the entries left only once ``port_stopped`` is high and ``fifo_done`` is low.
``port_stopped`` rises one clk_core cycle after the port's end token of a
beat taken at the same radio edge could arrive, so no token is left behind
it. The entries left are dropped one a cycle, and each with MPDUs gives a
notice.

The drops end at most three radio cycles and eight clk_core cycles after the
reset falls, 18.75 + 8 x 0.941 = 26.3 ns for radio 0, well inside the 50 ns
that a reset is held. The notices do not depend on the reset and may follow
after it.

The header slot is cleared as clk_core sees the reset, and its PPDU is lost.
Headers that the packer loads during the reset are taken and dropped in the
same cycle.

The queue of errored ends holds four entries for each radio. While it is
full, ``error_full[r]`` holds the fetcher's staging write of the next errored
end, so every MPDU with a payload error is sent with an inverted FCS, however
many errors one PPDU carries.
