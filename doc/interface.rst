Melanite-TXAGG interface
========================

The block ``txagg`` is the A-MPDU transmit aggregation engine of the access
point. This document states what is seen at its ports and registers. It is
written so that the block can be verified from it alone. Sizes and timing of
the implementation are in the plan (``plan.rst``).
The clock gates of release 1.3 change nothing at the ports or the
registers: every register holds, and every output shows, in each cycle what
it does in release 1.2.

Clocks and resets
-----------------

The six clocks are mutually asynchronous.

============  ==========  ===========  =========================================
Clock         Frequency   Reset        Logic on it
============  ==========  ===========  =========================================
clk_core      1.0625 GHz  rst_core_n   scheduler, packer, window manager,
                                       staging, framing stream, core side of
                                       every crossing
clk_noc       800 MHz     rst_noc_n    AXI read manager, receive DMA pipeline
clk_phy6      640 MHz     rst_phy6_n   6 GHz PHY port
clk_phy5      320 MHz     rst_phy5_n   5 GHz PHY port
clk_phy2      160 MHz     rst_phy2_n   2.4 GHz PHY port
clk_apb       200 MHz     rst_apb_n    APB slave, interrupt output
============  ==========  ===========  =========================================

Every reset is active low and may be asserted and released at any time, with
every clock running. A reset must be held low for at least 50 ns so that every
domain that it reaches sees it. Both edges of every reset are synchronized into
each domain that uses it, so a reset takes effect two to three cycles of that
domain's clock after it is asserted, and the logic and the port handshakes of
that domain change at the same clock edge. No transfer completes on a port
from the fourth rising edge of its clock after its reset falls until the
second rising edge after the reset rises.

The radios are numbered 0 (2.4 GHz, ``phy2_``), 1 (5 GHz, ``phy5_``) and 2
(6 GHz, ``phy6_``).

Ports
-----

All ports are synchronous to the clock named in their interface. Every valid
and ready output is low while the logic behind it is in reset, and so is
``irq`` while clk_apb is in reset.

AXI4 read manager (west, clk_noc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  ======  ==================================================
Port             Dir    Width   Meaning
===============  =====  ======  ==================================================
axi_arvalid      out    1       read address valid
axi_arready      in     1       read address ready
axi_arid         out    2       radio of a payload or descriptor re-read (0 to 2),
                                3 for a descriptor walk
axi_araddr       out    40      byte address, 16-byte aligned
axi_arlen        out    4       beats minus one (ARLEN[7:4] are zero at the SoC
                                top, since bursts never exceed 16 beats)
axi_rvalid       in     1       read data valid
axi_rready       out    1       read data ready
axi_rid          in     2       ID of the beat
axi_rdata        in     128     read data, byte 0 in bits 7:0
axi_rresp        in     2       OKAY (0), EXOKAY (1), SLVERR (2), DECERR (3)
axi_rlast        in     1       last beat of a burst
===============  =====  ======  ==================================================

Every burst is INCR with 16-byte beats (ARSIZE 4, ARBURST 1 at the SoC top) and
never crosses a 4 KB boundary. At most 16 bursts are outstanding. Bursts of one
ID return in order. Bursts of different IDs may return in any order, and their
beats may interleave.

Receive DMA pass-through (north in, south out, clk_noc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  =========================================
Port              Dir    Width  Meaning
================  =====  =====  =========================================
rxdma_in_data     in     256    write data from the receive DMA
rxdma_in_valid    in     1      data valid
rxdma_out_data    out    256    the same data, two clk_noc cycles later
rxdma_out_valid   out    1      the same valid, two clk_noc cycles later
================  =====  =====  =========================================

The pass-through has no handshake. Its latency is exactly two clk_noc cycles.
While the clk_noc domain is in reset, ``rxdma_out_valid`` is low.

APB and interrupt (north, clk_apb)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =====  ================================================
Port          Dir    Width  Meaning
============  =====  =====  ================================================
apb_psel      in     1      select
apb_penable   in     1      access phase
apb_pwrite    in     1      write
apb_paddr     in     12     byte address, word aligned
apb_pwdata    in     32     write data
apb_prdata    out    32     read data
apb_pready    out    1      transfer done
apb_pslverr   out    1      transfer error
irq           out    1      interrupt, high while any enabled status bit is set
============  =====  =====  ================================================

Block-ack results (north, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====  =====  =============================================
Port       Dir    Width  Meaning
=========  =====  =====  =============================================
ba_valid   in     1      beat valid
ba_ready   out    1      beat accepted
ba_data    in     64     header or bitmap beat
ba_last    in     1      last beat of a result
=========  =====  =====  =============================================

TXOP start (north, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ==============================================
Port            Dir    Width  Meaning
==============  =====  =====  ==============================================
txop_valid      in     1      request valid
txop_ready      out    1      request accepted
txop_radio      in     2      radio (0 to 2; 3 is accepted and discarded)
txop_ac         in     2      access category: 0 BK, 1 BE, 2 VI, 3 VO
txop_airtime    in     16     PPDU airtime limit in microseconds
==============  =====  =====  ==============================================

PHY transmit ports (east, clk_phy6, clk_phy5, clk_phy2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each radio has one port with the prefix ``phy6_``, ``phy5_`` or ``phy2_``,
clocked by its radio's clock.

===========  =====  =====  ====================================================
Port         Dir    Width  Meaning
===========  =====  =====  ====================================================
PFX_valid    out    1      beat valid
PFX_ready    in     1      beat accepted
PFX_data     out    32     four bytes, the lowest-addressed byte in bits 7:0
PFX_first    out    1      first beat of a PPDU (the header word's first beat)
PFX_last     out    1      last beat of a PPDU
PFX_abort    out    1      with PFX_last: the PPDU ended early and is void
===========  =====  =====  ====================================================

Once ``PFX_valid`` is high, it and the beat hold until ``PFX_ready`` is high,
except while the radio's own reset acts.

Scan and test (south)
~~~~~~~~~~~~~~~~~~~~~

===========  =====  =====  ================================================
Port         Dir    Width  Meaning
===========  =====  =====  ================================================
test_mode    in     1      1 in every test mode, 0 in functional mode
scan_en      in     1      1 while the chains shift
scan_in      in     16     chain inputs
scan_out     out    16     chain outputs
===========  =====  =====  ================================================

In functional mode ``test_mode`` and ``scan_en`` are 0. The chains are
inserted after synthesis, so in the RTL ``scan_out`` is driven low.

Host memory
-----------

Descriptor rings
~~~~~~~~~~~~~~~~

Each TID queue has a ring of 4,096 descriptors of 16 bytes (64 KB) at a
64 KB-aligned base. The descriptor of the MPDU with sequence number SN is at
``ring base + 16 x SN``. Software fills the ring in sequence-number order and
publishes the next free sequence number as the TID's tail. A retransmission
reads the descriptor of its sequence number again, so software must keep a
descriptor until its MPDU is reported complete.

========  =====  ===============================================================
Bits      Field  Meaning
========  =====  ===============================================================
39:0      addr   payload address; bits 3:0 are ignored (payload is 16-byte aligned)
53:40     len    MPDU length in bytes without FCS (MAC header and body), 24 to 11,450
127:54    -      ignored
========  =====  ===============================================================

The payload is the MPDU without its FCS. Bytes 22 and 23 of the payload are the
sequence control field. The block writes the sequence number into it and keeps
the fragment number (byte 22 bits 3:0).

Message formats
---------------

TXOP start
~~~~~~~~~~

A TXOP start asks for one PPDU on one radio. The requests of one radio are
served in the order that they are accepted, and a request whose radio has no
room is passed by later requests of other radios. Every request with radio 0
to 2 produces exactly one PPDU on that radio's PHY port, unless that radio's
PHY domain or the core is reset before the PPDU ends. A request with radio 3,
or for a radio whose PHY domain is in reset when the request is taken from the
queue, is accepted, discarded and counted in TXOP_DISCARD_COUNT, and sets the
status bit TXOP_DISCARD. ``txop_ready`` is low while the core is in reset and
while CONTROL.ENABLE is 0, and otherwise whenever the four-entry request queue
is full.

When the passes and walks of the request taken before it are over, the oldest
request in the queue whose radio has room is taken. A radio has room when no
PPDU of the radio is being admitted and the radio's previous PPDU has handed
its header word to the framing stream and its last MPDU to the fetcher. A
request for radio 3 or for a radio in reset needs no room. The fetcher takes a
radio's MPDUs only as the radio's staging space frees, at the pace of its PHY
port, so a request can wait for the PPDU before it on the same radio. It
waits for another radio's PHY port in two cases only: when the beats of its
walks, or of the walks of the request taken before it, wait behind a fifth
MPDU with a payload error of another radio (PPDU on a PHY port, below), and
while the queue is full of requests whose radios have no room, since
``txop_ready`` is then low. A request is taken from the queue at
most 3 x 512 / SCHED_CANDIDATES + 40 clk_core cycles after the latest of its
acceptance, the taking of the request taken before it (of any radio), the last
descriptor beat (RID 3) that the walks of that request read on the AXI port,
and the last beat on the port of the PPDU of the previous request of its
radio, plus 512 / SCHED_CANDIDATES + 8 cycles for each table access served
meanwhile. None of these events depends on another radio's PHY port, except
in those two cases: the last descriptor beat when walk beats wait behind
another radio's fifth MPDU with a payload error, and the acceptance while the
queue is full. Once its radio has room, only the request in service and
requests accepted before it are taken ahead of it.

Scheduling
~~~~~~~~~~

A TID is a candidate for a TXOP when all of the following hold:

* its TID_STATE entry is enabled and names a session whose SESSION entry is
  active,
* its station's radio (STATION word 0) is the TXOP's radio,
* its TID maps to the TXOP's access category (TIDs 1 and 2 BK, 0 and 3 BE,
  4 and 5 VI, 6 and 7 VO),
* its session has no block-ack result pending,
* it has new MPDUs queued (tail differs from the session's next sequence
  number) or unacknowledged MPDUs in its window,
* it is neither excluded for this TXOP nor flagged as unfittable.

Among the candidates the one with the largest deficit wins, and ties go to the
lowest TID index (station x 8 + TID). When a pass ends, every candidate that
did not win adds its station's quantum (STATION word 1) to its deficit, which
saturates at 32,767. This holds for every pass that has a winner, also when
the winner is then excluded and the scheduler passes again. The winner's deficit falls by its PSDU length divided by
64, and saturates at -32,768.

Admission
~~~~~~~~~

The winner's MPDUs are admitted in this order: first the unacknowledged MPDUs
of its window, from the window start upwards, then new MPDUs from the
session's next sequence number upwards. An MPDU is admitted while all of the
following hold after adding its subframe:

* the PSDU length, which is the subframes' total rounded up to a multiple of
  16 bytes, is at most the airtime budget, which is the TXOP's airtime times
  the station's rate (STATION word 0) divided by 256,
* the PSDU length is at most the station's A-MPDU byte limit,
* a new MPDU's sequence number lies within the window (its distance from the
  window start, modulo 4,096, is less than the window size), and it is
  queued (its distance from the session's next sequence number, modulo 4,096,
  is less than the distance of the tail from it),
* the A-MPDU holds fewer than 256 MPDUs.

The walk stops at the first MPDU that fails a test. When the first MPDU of the
walk fails, the TID is excluded for this TXOP, and the scheduler passes again
without it. When that MPDU alone, as a PSDU rounded up to 16 bytes, is longer than the
station's byte limit or than the budget of the longest airtime (65,535 us),
the TID is
flagged as unfittable: the status bit UNFIT is set, UNFIT_TID names it, and it
stays excluded until software writes its TID_STATE entry or its station's
STATION entry. When no candidate is left, the PPDU is a header word with an
MPDU count of zero.

A descriptor that returns an error response during the walk stops the walk
before that MPDU (status bit DESC_ERROR). When the error hits the first
descriptor, the TID is excluded for this TXOP. Descriptors that the walk reads
ahead but never examines report no error. A walk cut by a clk_noc reset ends
before the first MPDU whose descriptor has not arrived; its PPDU then follows
the rules for a clk_noc reset.

A table write, or a block-ack result, is seen by every TXOP start accepted
more than 2 x 512 / SCHED_CANDIDATES + 16 clk_core cycles after the write
completes or the result's last beat is accepted. A start accepted earlier may
see it or not.

PPDU on a PHY port
~~~~~~~~~~~~~~~~~~

A PPDU is one header word followed by the A-MPDU. Every word carries 16 bytes
and is sent as four beats, bytes 0 to 3 first. ``PFX_first`` marks the first
beat of the header word and ``PFX_last`` the last beat of the PPDU.

A PPDU does not start on its port until its payload is fetched as far ahead as
the radio's staging allows: all of its MPDUs, or as many as fill the radio's
staging region or its fetch entries (16 MPDUs for radio 2, 8 for radios 0 and
1). From its first beat to its last, ``PFX_valid`` is then high in every
cycle in which ``PFX_ready`` is high, provided that every AXI burst returns
its data within 40 clk_noc cycles of its address. A PPDU that a reset ends
early is the exception. So is a PPDU in which a fifth MPDU with a payload
error is fetched before the first such MPDU is sent: that MPDU waits until
the stream has sent one of the four before it, the PPDU starts without
waiting for the rest, and its beats can then have gaps.

Header word:

=======  =================================================================
Bits     Meaning
=======  =================================================================
23:0     PSDU length in bytes, which is 16 times the words after the header
31:24    0
39:32    MPDU count (0 when no candidate fitted)
47:40    0
53:48    station
56:54    TID
63:57    0
79:64    the TXOP's airtime limit
127:80   0
=======  =================================================================

Each admitted MPDU gives one subframe: a delimiter, the payload with its
sequence number written into bytes 22 and 23, the FCS, and 0 to 3 pad bytes
of value zero that make the subframe a multiple of 4 bytes. The subframes
follow each other without gaps. The A-MPDU then ends with EOF padding
delimiters up to the next 16-byte boundary.

Delimiter, 4 bytes (L is the MPDU length with FCS, the descriptor length
plus 4):

======  ===========================================================
Byte    Content
======  ===========================================================
0       bit 0 EOF, bit 1 zero, bits 3:2 L[13:12], bits 7:4 L[3:0]
1       L[11:4]
2       CRC8 of bytes 0 and 1
3       signature 0x4E
======  ===========================================================

An MPDU delimiter has EOF 0, except in an S-MPDU (below). An EOF padding
delimiter has EOF 1 and L 0. The CRC8 has the polynomial x^8 + x^2 + x + 1
and initial value 0xFF, takes the 16 bits in order of transmission (byte 0
bit 0 first), and is sent as the ones' complement of the remainder, its
highest-order bit in byte 2 bit 0.

The FCS is the IEEE 802.3 CRC32 of the MPDU (payload with the sequence number
written), sent least significant byte first.

A payload beat that returns SLVERR or DECERR still fills its word, and the
MPDU's FCS is sent inverted, so that the receiver discards it (status bit
PAYLOAD_ERROR). When the re-read of a descriptor returns an error, that MPDU
and the remaining MPDUs of the PPDU are not sent. The PPDU is filled to its
announced length with EOF padding delimiters and ends normally; its MPDU count
then exceeds the MPDUs sent (status bit DESC_ERROR). An errored payload beat
carries its data as returned, with the sequence number written into bytes 22
and 23, and the FCS sent is the inverse of the CRC32 of the bytes sent.

When the subframes end on a 16-byte boundary, no EOF padding follows. In a
header with an MPDU count of zero, the station and TID fields carry no
meaning. The MPDUs not sent stay
unacknowledged and are retransmitted by a later PPDU.

S-MPDU
~~~~~~

A PPDU is sent as an S-MPDU when its header announces exactly one MPDU (MPDU
count 1) and the value of CONTROL.SMPDU sampled for it (below) is 1. The
delimiter of its MPDU then has EOF 1. That delimiter carries L as any MPDU
delimiter does, and its CRC8 is computed over bytes 0 and 1 with the EOF bit
set. The rest of the PPDU is the same as with the bit at 0, including the
payload, the sequence number, the FCS (inverted after a payload error), the
pad bytes and the EOF padding up to the next 16-byte boundary. A PPDU with
any other MPDU count is not affected.

Each radio's stream samples CONTROL.SMPDU once for each PPDU, when it takes
the PPDU's header word. This happens after the PPDU's TXOP start is accepted
and before the PPDU's first beat is valid at its PHY port, and the sampled
value holds for the whole PPDU. A CONTROL write that completes before
``txop_valid`` is first raised for the TXOP start therefore applies to the
PPDU, and a write that completes after the PPDU's first beat is valid at its
port applies only to later PPDUs. A write that completes between the two may apply
either way.

When the re-read of the MPDU's descriptor returns an error, no MPDU is sent,
so the PPDU carries only EOF padding delimiters after its header word and
ends normally with DESC_ERROR, as any PPDU does after that error.

The receiver answers an S-MPDU with an Ack instead of a BlockAck, and the
receive MAC reports that Ack on the block-ack port (Block-ack results).
Release 1.0 has no SMPDU bit and sends every MPDU delimiter with EOF 0.

Block-ack results
~~~~~~~~~~~~~~~~~

A result is one header beat, followed for a block-ack by its bitmap beats,
with ``ba_last`` on its last beat.

=======  =====================================================================
Bits     Header beat
=======  =====================================================================
5:0      session
6        1 block-ack, 0 no block-ack
7        0
19:8     SSN, the first sequence number of the bitmap (block-ack only)
22:20    bitmap length code: 64, 128, 256, 512 or 1,024 bits for codes 0
         to 4, and codes 5 to 7 are not allowed
63:23    0
=======  =====================================================================

A block-ack carries (64 << code) / 64 bitmap beats. Bit i of beat k reports
sequence number SSN + 64k + i, modulo 4,096; a one means received.

Each session has a pending flag, set when a PPDU of the session is admitted
and cleared by a result for the session or by the abort of that PPDU. A result
for a session whose pending flag is clear is dropped and counted in
BA_STALE_COUNT. Otherwise, with ``d = (SSN - window start) mod 4096``:

* No block-ack: nothing is retired, and the pending flag is cleared. All
  MPDUs of the PPDU stay unacknowledged.
* d below 2,048: the result is ahead of or at the window start. The MPDUs
  still unacknowledged from the window start up to the lesser of SSN and the
  next sequence number, less one, are retired as failed. Then every
  MPDU whose sequence number lies in the bitmap and between the window start
  and the session's next sequence number, and whose bit is one, is retired as
  acknowledged.
* d of 2,048 or more: the result begins behind the window start by
  ``b = 4096 - d``. When b is at least the bitmap length, the whole bitmap lies
  behind the window, and the result is dropped as stale and counted, and the
  pending flag is still cleared. Otherwise
  its bits from b onwards are applied as above, and nothing is retired as
  failed.

After a result is applied the window start moves to the oldest sequence number
that is still unacknowledged, or to the next sequence number when none is.
Each retirement of a run of consecutive sequence numbers with one outcome
writes one completion queue entry; a run that wraps from 4,095 to 0 is one
entry. A result writes its failed run first, then its acknowledged runs in
sequence-number order.

The receive MAC reports the Ack to an S-MPDU as a block-ack result for the
session with SSN equal to the MPDU's sequence number, bitmap length code 0 and
only bit 0 of its bitmap beat set. When no Ack came, it reports a result
without block-ack. The port and the rules above are those of release 1.0, so
an Ack retires the MPDU as acknowledged in one completion queue entry of
count 1, after any failed run before the SSN, and a missing Ack leaves the MPDU
unacknowledged, to be sent again by a later PPDU.

Registers
---------

Registers are 32 bits wide. A reserved bit reads 0 and ignores writes. A write
to a read-only register is ignored and completes without error. A read of a
write-only register returns 0 without error. An access to
an address not listed completes with PSLVERR. Registers marked
core live in clk_core: an access to them takes a handshake into clk_core and
completes a few clk_apb cycles later, and while the core is in reset it
completes at once with PSLVERR and no effect. The others complete in the
access phase with no wait state.

=======  ===================  ======  ======  ====================================
Offset   Name                 Access  Domain  Meaning
=======  ===================  ======  ======  ====================================
0x000    ID                   RO      apb     0x54584147
0x004    CONTROL              RW      core    bit 0 ENABLE, bit 1 SMPDU
0x008    IRQ_STATUS           W1C     core    status bits, below
0x00C    IRQ_ENABLE           RW      core    one enable for each status bit
0x010    STREAM_WORDS         RO      core    words written to the PHY FIFOs
0x014    DEMAND_CYCLES        RO      core    demand cycles, below
0x018    BA_STALE_COUNT       RO      core    results dropped as stale
0x01C    TXOP_DISCARD_COUNT   RO      core    TXOP starts discarded
0x020    ERROR_INFO           RO      core    the last AXI error, below
0x024    UNFIT_TID            RO      core    bit 31 valid, bits 8:0 the TID
0x028    COUNTER_CLEAR        WO      core    bit 0 clears STREAM_WORDS and
                                              DEMAND_CYCLES in the same cycle
0x030    CQ_COUNT             RO      core    completion entries queued (0 to 32)
0x034    CQ_DATA              RO      core    reading pops the oldest entry
0x040    TABLE_SELECT         RW      apb     bits 9:0 index, bits 18:16 table
0x044    TABLE_DATA0          RW      apb     table data bits 31:0
0x048    TABLE_DATA1          RW      apb     bits 63:32
0x04C    TABLE_DATA2          RW      apb     bits 95:64
0x050    TABLE_DATA3          RW      apb     bits 127:96
0x054    TABLE_COMMAND        WO      core    1 reads the entry into TABLE_DATA,
                                              2 writes TABLE_DATA into the entry
=======  ===================  ======  ======  ====================================

IRQ_STATUS bits: 0 DESC_ERROR, 1 PAYLOAD_ERROR, 2 UNFIT, 3 CQ_NOT_EMPTY (read
only, high while CQ_COUNT is not zero), 4 BA_STALE, 5 TXOP_DISCARD,
6 PPDU_ABORT, 7 CORE_RESET (set when a core reset ends, the first time too). ``irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero; a change reaches ``irq`` within four
clk_apb cycles.

Every core register resets to 0 with the core, except IRQ_ENABLE bit 7, which
resets to 1, and IRQ_STATUS bit 7 (CORE_RESET), which is set as the reset
ends, so that the end of a core reset raises ``irq``. Software sets
CONTROL.ENABLE after it has written the tables. The counters wrap modulo 2^32.

CONTROL.SMPDU selects S-MPDU framing for PPDUs of one MPDU (S-MPDU, above).
After a core reset it reads 0 until software sets it again, and PPDUs of one
MPDU go out with EOF 0 in the meantime. In release 1.0 CONTROL bit 1 is
reserved and reads 0.

ERROR_INFO: bit 31 payload (1) or descriptor (0), bits 29:28 radio (3 for a
walk), bits 20:12 TID, bits 11:0 sequence number. An error response sets its
status bit and ERROR_INFO when it returns, also for a PPDU that a reset then
ends, except a re-read that follows a failed re-read of the same PPDU. Beats
dropped after a reset report nothing.

CQ_DATA: bit 31 valid (0 when the queue was empty), bit 30 acknowledged (1)
or failed (0), bits 29:24 session, bits 22:12 count minus one, bits 11:0 the
first sequence number of the run. When the queue is full, retirement waits,
and ``ba_ready`` stays low.

DEMAND_CYCLES counts the core cycles in which some radio holds a word that it
could move to its PHY FIFO (staged payload, or delimiter, FCS, pad or EOF
bytes that the stream makes itself) and has a credit for that FIFO. The
stream's rate is 16 x STREAM_WORDS / DEMAND_CYCLES bytes per cycle, and the
target is 16.

Tables
~~~~~~

A table access selects a table and an entry in TABLE_SELECT, and is started by
a write to TABLE_COMMAND, which completes when the access is done. An access
to TID_STATE or HEAD is served between two passes of the scheduler. It
completes at most 8 clk_apb cycles plus 3 x 512 / SCHED_CANDIDATES + 40
clk_core cycles after the later of its setup phase and the last descriptor
beat (RID 3) on the AXI port before it completes, whatever the PHY ports do.
The beats of a walk can wait behind a fifth MPDU with a payload error (PPDU on
a PHY port, above), and the access then waits with them. A command
other than 1 or 2, a table code above 3, an index beyond the table's entries,
or a SESSION write with a window size code above 4 completes with PSLVERR and
has no effect.

=====  ===========  =======  ====  ==============================================
Table  Name         Entries  Bits  Fields
=====  ===========  =======  ====  ==============================================
0      TID_STATE    512      64    23:0 ring base (address bits 39:16),
                                   35:24 tail, 41:36 session, 42 enable
1      HEAD         512      128   the descriptor at the TID's next sequence
                                   number, as the packer last read it; bit 127
                                   is replaced by a valid bit
2      STATION      128      64    entry 2s (word 0): 19:0 rate in bytes per
                                   microsecond times 256, 43:20 A-MPDU byte
                                   limit, 45:44 radio; entry 2s+1 (word 1):
                                   15:0 quantum
3      SESSION      64       64    write: 0 active, 3:1 window size code
                                   (64 << code, codes 0 to 4), 15:4 start
                                   sequence number; read: 0 as written, 3:1
                                   the window size code of the last open,
                                   15:4 and 27:16 window start, 39:28 next
                                   sequence number, 40 pending
=====  ===========  =======  ====  ==============================================

Index is the TID index (station x 8 + TID) for TID_STATE and HEAD. At most one
enabled TID_STATE entry may name a session. A write of
a TID_STATE entry also sets the TID's deficit to zero and ends its unfittable
flag, and a write of a STATION entry ends the flag of the station's TIDs. A
write of a SESSION entry with active 1 opens the session: the window start and
next sequence number take the start sequence number, the bitmap is cleared,
and the pending flag is cleared. A write with active 0 closes it and leaves
its other fields as they were.

Where requests meet
-------------------

==================================================  ============================================
Requests                                            Outcome
==================================================  ============================================
APB table write and the scheduler's read of the     The write takes effect between two passes; a
same TID                                            pass sees the whole old or the whole new entry
APB table write of a session and a block-ack        Served in the order they reach the window
result or walk commit on it                         manager; order is free
SESSION write that opens a session after a walk     The commit keeps the window start that the
read its window, and the walk's commit              write set, sets the next sequence number to
                                                    the one after the walk's new MPDUs, and sets
                                                    the pending flag
SESSION write or block-ack result after a walk      The PPDU carries the MPDUs that the walk
commit                                              admitted, in order
SESSION table access and a block-ack result that    The access never waits for the result, so
waits for a full completion queue                   that software can drain the queue; a read
                                                    shows the whole old or the whole new entry
Window request, retransmission search or walk       The request is served first and the result
commit, and a block-ack result that waits for its   goes on afterwards, with ``ba_ready`` low
beats or for a full completion queue                meanwhile
Block-ack result and sequence number assignment on  Cannot meet: a walk starts only without a
one session                                         pending result, and a result for a session
                                                    without a pending flag is dropped as stale;
                                                    a session whose result is being applied is
                                                    not a candidate, also after an abort or a
                                                    SESSION write cleared its pending flag
Fetch write and stream read on one staging bank     The stream read goes first; the write waits
TXOP start for a radio in reset                     Accepted, discarded and counted
APB access to a core register during a core reset   Completes at once with PSLVERR
Two TXOP starts for one radio                       Served in order; the second PPDU follows the
                                                    first on the port
TXOP start of a radio without room, and a later     The later start is taken first, within the
start of another radio                              bound of TXOP start
CQ_DATA read and a retirement in the same cycle     The read sees the queue before the push
COUNTER_CLEAR and a counted event in one cycle      The counter reads 0 afterwards
==================================================  ============================================

Resets of one domain
--------------------

=========  ====================================================================
Reset      What it does
=========  ====================================================================
core       Clears the scheduler's summary and exclusions, every session and
           its pending flag, the request queue, the packer, the window manager,
           staging pointers, the stream and the core side of every crossing.
           The far side of each crossing is held in reset with it: the AXI
           manager stops issuing and discards the beats of bursts already
           issued, and the APB side completes core accesses with PSLVERR.
           The AXI manager itself runs on clk_noc: an address already
           offered stays on the port until ``axi_arready``, as AXI requires,
           and ``axi_rready`` stays high so that the dead beats drain.
           Each PHY port, whose own domain keeps running, drops the words
           left in its FIFO and ends a PPDU in progress with one more beat
           that has ``PFX_last`` and ``PFX_abort`` high (and waits for
           ``PFX_ready`` as usual). The beat already on the port completes
           first, and the rest of its word is dropped, also when the reset
           ends before that beat is accepted (in release 1.0 the PPDU was
           then left without its last beat).
           Tables in SRAM keep their contents; software rewrites TID_STATE
           entries and STATION entries and reopens sessions after
           CORE_RESET. A block-ack result cut by the reset is lost; the
           beats after the reset are taken as a new result.
noc        Resets the AXI manager and the pass-through pipeline, together with
           the fabric. The core sees it as an abort of every walk and PPDU that
           waits for AXI data: each such PPDU ends aborted, its session's
           pending flag is cleared, and its staging space is released. An
           aborted PPDU ends with one beat that has ``PFX_last`` and
           ``PFX_abort`` high, after the last beat of data that it had. The
           reset empties every staging region, so each PPDU with MPDUs whose
           header word has reached the stream and whose words are not all in
           its PHY FIFO ends aborted in this way, also when its data had all
           arrived. A PPDU that ends normally is complete.
phyN       Resets the radio's PHY port and the core side of its PHY FIFO. The
           core flushes the radio's stream context and staging region, stops
           issuing its fetches, and discards the beats of its bursts still
           outstanding. Its PPDU in progress and the PPDUs admitted for the
           radio but not yet started are lost, and their sessions' pending
           flags are cleared; PPDU_ABORT is not set. A PPDU is in progress
           until its last beat is transferred on the port, so a PPDU whose
           words are all in the PHY FIFO is lost as well. TXOP starts for the radio
           are discarded and counted until the reset ends.
apb        Resets the APB slave, TABLE_SELECT and TABLE_DATA. A core access in
           progress is abandoned. A core access that clk_core has already
           started when the reset reaches it still completes there (a
           CQ_DATA read still pops its entry, which is then lost), and any
           other has no effect.
=========  ====================================================================

After any reset ends, an access on any port in the first cycle waits for the
port's ready and is then served normally, with two exceptions caused by the
synchronization: an APB access to a core register within ten clk_apb cycles
after ``rst_core_n`` rises may still complete with PSLVERR, and a TXOP start
for a radio within ten clk_core cycles after that radio's reset rises may
still be discarded and counted. PPDU_ABORT is set for every PPDU that ends
with ``PFX_abort``, except one that a core reset ends. It is set as the
aborted last word enters the PHY FIFO, so a PPDU that a noc reset aborts and a
PHY reset then loses sets it as well.
