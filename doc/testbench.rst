Melanite-TXAGG testbench
========================

The testbench ``txagg_tb`` surrounds ``txagg`` with models of its neighbours
and checks what the block does at its ports against ``interface.rst`` alone.
Every byte that leaves a PHY port is compared with the reference model
``model/txagg_ref_pkg.sv``, which computes from the queues, descriptors,
payload, rates, windows, block-ack results and CONTROL.SMPDU what the block
must send: the scheduler's choice, the admission walk, the PPDU header word,
the delimiters with their EOF bit and CRC8, the sequence numbers written into
the MAC headers, the FCS, the pads and the EOF padding. The same model
predicts the completion queue, the counters, ERROR_INFO, UNFIT_TID and the
status bits.

Structure
---------

=========================  ===================================================
File                       Contents
=========================  ===================================================
tb/txagg_tb.sv             top: clocks, resets, the block and the bench parts
tb/txagg_tb_test.sv        the runs, table and register helpers, traffic
tb/txagg_tb_pkg.sv         shared state: expected and finished PPDUs, driver
                           queues, settings, error count, random numbers
tb/txagg_axi_memory.sv     AXI4 memory on clk_noc
tb/txagg_apb_master.sv     APB master on clk_apb
tb/txagg_ba_master.sv      block-ack results, acting as the receive MAC
tb/txagg_txop_master.sv    TXOP starts
tb/txagg_phy_sink.sv       one PHY port: ready patterns and the byte compare
tb/txagg_rxdma_check.sv    receive DMA pass-through, driven and compared
tb/txagg_reset_window.sv   the cycles in which a domain is surely in reset
model/txagg_ref_pkg.sv     host memory, injected errors and the reference model
tb/files.f                 the bench's sources in compile order
=========================  ===================================================

The RTL and the SRAM models in ``tb/macros`` go ahead of ``tb/files.f``. The bench is built with
``verilator --binary --timing`` and a timescale of 1ns/1ps, and runs as
well in the simulator (``tools/`` gives its command). It uses no DPI, writes
no file, overrides no parameter and does not reach inside ``dut``. The
plusarg ``+sched_candidates`` gives the design's SCHED_CANDIDATES for the
timing bounds, 16 when it is not given.

Host memory is a sparse array of 16-byte words. Each TID has its ring at
``0x80_0000_0000 + TID x 64 KB``. Payloads are laid out from
``0xA0_0000_0000`` with random gaps, and about one in seven starts just below
a 4 KB boundary so that its bursts must be split. Descriptors carry random
bits in their ignored fields and in address bits 3:0. Rings are filled before
the tail that publishes them is written.

The memory returns bursts after a latency drawn per burst, interleaves beats
of different IDs, keeps bursts of one ID in order and inserts random gaps on
both channels. An injected error answers the next read of one word, by the
walk (ID 3) or by a fetch (ID 0 to 2), and is then spent. A run can also
limit the number of descriptor beats returned to the walk, so that the walk
waits on the rest until a reset of clk_noc drops them. It can likewise hold
back the payload reads of one radio, together with every later read of that
radio's ID, until it lets them go.

Keeping the model in step
-------------------------

The model takes each TXOP start when the test issues it, and each block-ack
result when it is queued. This matches the block only if no result or table
write for the same radio can reach the scheduler between the two, so the runs
follow these rules:

* a TXOP for a radio is issued only after the result of every earlier PPDU of
  that radio has been sent and 40 clk_core cycles have passed,
* back-to-back PPDUs on one radio alternate between TIDs: the next TXOP is
  issued once the current PPDU has started, which sets its session's pending
  flag, and the result of a PPDU is sent only after the next PPDU has started,
* table writes touch only TIDs and stations that no TXOP in flight can reach.

Radios never share a TID, so TXOPs of different radios may be in flight
together. The receive MAC reports a PPDU's MPDUs that arrived with a good FCS,
and also the MPDUs that were acknowledged before, with the window start as
SSN and the session's window size as bitmap length. A PPDU of one MPDU sent
with EOF 1 (an S-MPDU) is answered with an Ack, which the receive MAC reports
as a block-ack with the MPDU's sequence number as SSN, code 0 and bit 0 alone,
or with a result without block-ack when the MPDU was lost or its FCS was bad.
A run may drop a share of MPDUs at random, or name one to drop.

The model takes CONTROL.SMPDU as written once the APB write has completed. A
PPDU of one MPDU whose TXOP start is issued while such a write is in flight,
or that has not shown its first beat when the write starts, may be sent with
either value, so its delimiter is accepted with either EOF bit, provided that
the CRC8 matches the bit sent.

Checks in every run
-------------------

==============================  ==============================================
Port or state                   Check
==============================  ==============================================
PHY ports                       every byte against the model, beats with
                                ``first`` only at a PPDU's start, the length,
                                a recomputed FCS where a payload error makes
                                it unknown, ``abort`` only with ``last`` and
                                only in a reset case, no PPDU that no TXOP
                                asked for, no beat while the port is in reset
AXI                             16-byte aligned bursts of at most 16 beats
                                that never cross 4 KB, at most 16 outstanding,
                                ``arvalid`` and its address held until
                                ``arready``, no address taken in a noc or core
                                reset, no address of a radio first offered
                                while its PHY domain is in reset,
                                ``rready`` low in a noc reset
Receive DMA pass-through        output equal to the input two clk_noc cycles
                                earlier, valid low in a noc reset
TXOP and block-ack ports        no transfer during a core reset, no TXOP
                                taken while CONTROL.ENABLE is 0
APB                             ``pready`` and ``irq`` low in an APB reset,
                                no access longer than 400 clk_apb cycles
                                (2,000 in the stall_tables and
                                cq_full_write runs)
Completion queue                drained every 250 ns, each entry against the
                                model in order, all entries read by the end
Run end                         no expected PPDU left, BA_STALE_COUNT,
                                TXOP_DISCARD_COUNT and IRQ_STATUS bits 0, 1,
                                2, 4 and 5 against the model
==============================  ==============================================

A domain is taken to be in reset from the fourth rising edge of its clock
after the reset falls up to the second rising edge after it rises, which
allows the two to three cycles of synchronization on both edges.

Every run starts with all resets released, asserts them together at 2 ns and
holds them for 100 ns. Until 50 ns into that hold the block's registers may
hold anything, since its reset synchronizers have not acted yet: the AXI
memory accepts no burst, the PHY sinks hold ``ready`` low and no port is
judged. This lets the same runs pass on netlists that start with every
register and memory at one.

Every run has a watchdog of 90 to 120 us of simulated time. A run prints
``BENCH PASS`` as its last line when no check failed and ``BENCH FAIL``
otherwise; only the first 20 errors are printed.

Runs
----

=======================  ============================================  ==========
Plusargs                 What the run checks                           Findings
=======================  ============================================  ==========
+test=workload           Two stations on each radio stream long        R1, R2
                         A-MPDUs back to back (8, 5 and 4 PPDUs on     C5
                         the 6, 5 and 2.4 GHz ports) with 3% of
                         MPDUs lost, lengths of every remainder
                         modulo 16 and runs of 52-byte MPDUs, and
                         ready patterns on the 6 and 5 GHz ports.
                         No port may idle inside a PPDU while it is
                         ready. STREAM_WORDS must equal the words
                         seen at the ports, and the run prints
                         ``FIGURE stream_bytes_per_cycle`` as 16 x
                         STREAM_WORDS / DEMAND_CYCLES.
+test=scheduling         TXOPs of each access category on one          R3, R4, R5
                         station with TIDs of all four; an
                         11,450-byte head over its station's limit
                         beside a head that fits only a longer TXOP
                         and a TID that fits (UNFIT, UNFIT_TID,
                         exclusion for one TXOP, the flag ended by a
                         STATION write); SN 100 to 109 with a TXOP
                         between framing and the result and only SN
                         107 lost; deficit order among three
                         background TIDs with quanta 50, 150 and
                         400; two TIDs of one station meeting with
                         close deficits; admission at the exact
                         airtime budget for airtimes of 256 us and
                         more, with rates that have bit 9 set and
                         clear.
+test=window             Window 64 from SN 4090: admission stopped     R9, C1
                         by the window, a bitmap across the wrap, a
                         duplicate, a result ahead of the window, one
                         behind it that reaches into it, one wholly
                         behind it and a no-block-ack result. Window
                         1,024: a duplicate of an old result while
                         the next PPDU is pending. Murphi cases M1,
                         M2, M3, M9, M10 and M11 of
                         ``tests/cases/murphi_cases.rst`` at the top
                         level, with SSN behind the start by less
                         than, exactly and more than the bitmap
                         length. Every window size code on sessions
                         16 to 20, windows 64 and 128 stopping a
                         PPDU. SESSION reads and every completion
                         entry are checked.
+test=errors             DECERR on the third descriptor of a walk      R8, C3
                         and on the first; SLVERR on a payload word
                         (FCS inverted, MPDU sent again); SLVERR on a
                         descriptor re-read (PPDU filled with EOF
                         padding to its announced length, remaining
                         MPDUs sent again). ERROR_INFO, DESC_ERROR,
                         PAYLOAD_ERROR and ``irq``. HEAD of TIDs in
                         the upper bank after their walks; payload
                         errors on the first and last words of
                         MPDUs after more than 16 MPDUs have ended
                         on one radio.
+test=errors_burst       One radio at a time, PPDUs of 9 to 30 MPDUs   R8
+seed=8                  of 24 to 64 bytes with SLVERR or DECERR on a
                         random payload word, now and then on the
                         last word too, of most of their MPDUs: every
                         MPDU, all but two, and three of every four
                         on the 6 GHz port, then every MPDU and all
                         but two on the 5 GHz port. The port holds
                         ``ready`` low for 2 to 3 us after the TXOP,
                         so that the fetcher has staged every MPDU
                         that it holds an entry for before the first
                         FCS is sent, and then takes 30 to 100% of
                         the beats. Every errored MPDU must go out
                         with an inverted FCS and every other MPDU
                         with a good one, each PPDU must carry at
                         least 6 to 15 errored MPDUs, and ERROR_INFO
                         and PAYLOAD_ERROR are checked after each
                         PPDU. A last PPDU on each port sends the
                         errored MPDUs again.
+test=errors_radios      The same on all three ports at once, in       R8
+seed=9                  three rounds of PPDUs of 9 to 18 MPDUs with
                         every MPDU, most MPDUs or every other pair
                         errored, at least 5 in every PPDU. The ports
                         hold ``ready`` low for 1 to 2 us and then
                         take 30 to 100% of the beats. Payload errors
                         of different radios reach ERROR_INFO in any
                         order, so only its bit 31 is checked.
+test=reset_core         rst_noc_n, rst_apb_n and rst_core_n, each     R6, R7,
+seed=5                  alone, at a random phase while PPDUs wait     C2, C4,
                         on a memory of 190 to 325 ns latency:         C6
                         aborts, PSLVERR during the core reset, an
                         APB table write abandoned without effect,
                         TABLE_SELECT and TABLE_DATA cleared,
                         ``irq`` from TXOP_DISCARD low through the
                         APB reset and high again after it,
                         CORE_RESET, a TXOP and a block-ack beat held
                         through the core reset, and an access on
                         every port in the first cycle after each
                         reset. Later PPDUs prove that no beat of a
                         burst from before the reset is used.
                         Twice rst_noc_n while a 6 GHz walk waits
                         on descriptors that the memory holds back
                         after a random count of 1 to 40: the PPDU
                         announces the MPDUs before the first one
                         held back and ends aborted, the SESSION
                         entry shows the pending flag clear and the
                         next sequence number after them, and the
                         next PPDU sends them again.
                         Twice rst_noc_n while a radio 1 PPDU of
                         one MPDU waits behind a port held not
                         ready. The first pass finds how many words
                         the port takes, and the second stops the
                         PPDU in front of the MPDU's last word,
                         which needs no further payload read. A
                         payload error in the next radio 1 PPDU
                         must then invert the FCS of its own MPDU
                         only.
+test=reset_phy          rst_phy6_n, rst_phy5_n and rst_phy2_n,        R6, R7,
+seed=6                  each alone, in the same traffic: the PPDU     C2, C6
                         is lost, a TXOP for the radio during the
                         reset is discarded and counted, the other
                         radios are unaffected, and a TXOP in the
                         first cycle after the reset gets its PPDU.
                         rst_phy2_n twice with fetches of its radio
                         outstanding behind a slow ``arready``, and
                         rst_phy6_n with a short PPDU at the port
                         and an empty one behind it.
+test=flush_held         Four rounds of rst_phy2_n while radio 0       R6, C2,
+seed=10                 beats wait in the fabric FIFO. A radio 1      F1
                         PPDU of about 20 MPDUs, each with a payload
                         error, goes to a port that holds ``ready``
                         low, so that the stream's queue of errored
                         ends fills, the fetcher holds the next
                         errored end and the beats behind it wait. A
                         radio 0 PPDU of three 400-byte MPDUs is
                         fetched meanwhile, and the memory holds its
                         payload back until 400 ns before the reset.
                         The run notes how many of those words the
                         block took. The pulse starts 0.3 ns after a
                         clk_core edge and lasts a whole number of
                         clk_core periods, four successive counts
                         from 56 to 67, so that the flush length
                         takes each parity twice. The radio 0 PPDU is
                         lost, its MPDUs go out again in a TXOP
                         issued after the reset, and the radio 1 port
                         then takes 30 to 100% of the beats.
                         ERROR_INFO and PAYLOAD_ERROR are checked
                         after each round.
+test=registers          ID, reserved bits, PSLVERR on unlisted        none
+seed=7                  addresses and out-of-range table commands,
                         table writes and reads while radio 2
                         streams, HEAD after the walk in both
                         banks, all 64 SESSION entries opened,
                         closed and read back, CQ_DATA of an
                         empty queue, CQ_NOT_EMPTY, COUNTER_CLEAR,
                         ``irq`` from TXOP_DISCARD, and TXOP starts
                         held back while CONTROL.ENABLE is 0. The
                         run then goes on with the cases of release
                         1.3.1, below.
+test=smpdu              PPDUs of one MPDU on all three ports with     none
+seed=11                 CONTROL.SMPDU clear and then set, between
                         PPDUs of several MPDUs, whose lengths take
                         every remainder modulo 16, so that every
                         count of pad bytes and EOF padding meets
                         both values of the bit. With the bit set, a
                         payload error and a descriptor re-read error
                         on an S-MPDU, an empty PPDU, and S-MPDUs
                         back to back with PPDUs of several MPDUs and
                         empty ones. On each port the bit is written
                         once just before a TXOP start and once just
                         after a PPDU's first beat, in both
                         directions, and it is then toggled at random
                         while all three ports stream. An Ack retires
                         its S-MPDU with one acknowledged completion
                         entry of count 1, and a result without
                         block-ack retires nothing and the next PPDU
                         sends the MPDU again. CONTROL reads 3 after
                         a write of all ones.
+test=smpdu_reset        rst_core_n three times while PPDUs of one     none
+seed=12                 MPDU with the bit set are on ports that take
                         10% of the beats, with a memory of 150 to
                         260 ns latency. A CONTROL write during the
                         reset ends with PSLVERR, an access in the
                         first clk_apb cycle after it ends with
                         PSLVERR or reads 0, and CONTROL then reads
                         0. The next PPDUs of one MPDU go out with
                         EOF 0, and with EOF 1 once software has set
                         the bit again. An S-MPDU without an Ack is
                         sent again. In the second reset the 6 GHz
                         PPDU carries three MPDUs, and the 2.4 GHz
                         port takes no beat from before the reset
                         until 100 ns after it, so that its aborted
                         last beat must follow the reset. The third
                         reset comes while one port holds back the
                         last beat of a word that does not end its
                         PPDU, and the port keeps that beat back
                         until 5 us after software has started again
                         and issued the next TXOP. The held beat, one
                         aborted last beat of data 0 and then the
                         whole next PPDU must follow.
+test=stall_tables       Radio 0 admits 24 MPDUs of 400 to 700 bytes   R1
+seed=13                 for a TXOP of airtime 65,535, and its port
                         takes the first beat and then holds
                         ``ready`` low. A radio 2 TXOP start for six
                         MPDUs and a TABLE_COMMAND read of TID_STATE
                         300 follow. The read must return the entry
                         as written within the table bound T_table.
                         Radio 2's first walk address must be
                         offered within T_walk, and its first beat
                         within T_beat, of the later of the start's
                         acceptance and the last walk beat before
                         that address. The port then takes every
                         beat, and both PPDUs are compared.
+test=cq_full_write      Session 6 sends 100 MPDUs on radio 2 and      none
+seed=14                 session 7 four, and the completion queue is
                         not drained. A result that acknowledges
                         every other MPDU of session 6 (50 runs)
                         fills the queue, and the result of session 7
                         follows it. A TXOP start on radio 1 whose
                         winner is session 9 is issued, and then a
                         TID_STATE write of an unrelated TID, which
                         must complete within T_table. The queue is
                         then drained, its 51 entries are checked,
                         the written entry is read back, and the
                         session 9 PPDU must follow.
+test=phy_queued         Three TXOP starts on radio 1 for TIDs of BE,  none
+seed=15                 VI and VO on sessions 0, 1 and 2, while the
                         port holds ``ready`` low, so that one PPDU
                         waits at the port, one in the stream and one
                         in the packer. rst_phy5_n is then held for
                         50 to 150 ns. Every session must read
                         pending 0, and each TID must send its MPDUs
                         again in the next PPDU of its access
                         category.
+test=phy_empty          Radio 2 holds a PPDU of session 0 (three      none
+seed=16                 MPDUs) at a port that is not ready, with two
                         PPDUs without a candidate behind it. A
                         radio 1 TXOP start without a candidate is
                         followed, 20 clk_core cycles after its
                         acceptance, by a 100 ns rst_phy5_n.
                         SESSION 0 must still read pending 1, and the
                         result of its PPDU must then be applied and
                         not counted as stale. The radio 1 start may
                         also be discarded and counted.
+test=phy_no_abort       With IRQ_STATUS cleared and IRQ_ENABLE 0x40,  none
+seed=17                 rst_phy6_n is held for 100 ns while a
                         radio 2 PPDU waits at a port that is not
                         ready. PPDU_ABORT must stay 0 and ``irq``
                         low, and the MPDUs must go out in the next
                         PPDU.
+test=phy_last_beat      Up to twelve rounds of one PPDU of three      none
+seed=18                 MPDUs, on the three radios in turn and each
                         on a session of its own. The radio's reset
                         falls 0.7 to 0.8 ns after the edge that took
                         the PPDU's last beat and is held for 80 ns.
                         The session must read pending 1 afterwards,
                         and a result that acknowledges the three
                         MPDUs must retire them. The rounds stop at
                         the first one that finds the flag clear.
+test=held_core_phy      The radio 0 port takes five words of a PPDU   none
+seed=19                 and holds the next beat through a 100 ns
                         rst_core_n, and takes beats again 1 us after
                         the reset, so that the held beat and the
                         aborted last beat follow it. Software starts
                         again, and a PPDU of session 0 is then held
                         at the port through a 100 ns rst_phy2_n.
                         Session 0 must read pending 0, and its MPDUs
                         must go out again.
+test=session_reopen     Session 11 (TID 7 of station 2 on radio 2,    none
+seed=20                 window code 4) sends 40 MPDUs of 600 to
                         1,500 bytes, and a result without block-ack
                         leaves them unacknowledged. The next PPDU
                         admits the same 40. Once its first beat is
                         offered at a port that is not ready,
                         SESSION 11 is opened at the TID's tail, and
                         the port then takes half of the beats. Every
                         subframe of both PPDUs is parsed, and its
                         sequence number, length, payload and FCS are
                         checked against the admitted MPDUs.
                         SESSION 11 must then read as opened.
+test=phy_end_tokens     Radio 2 and then radio 0 each send one PPDU   none
+seed=21                 of two 100-byte MPDUs to its end. A BE PPDU
                         is then held at a port that keeps ``ready``
                         low, with a VI PPDU of another session
                         behind it in the PHY FIFO, and the radio's
                         reset is held for 100 ns. Both sessions must
                         read pending 0 within 20 us of the release,
                         and each TID must send the same MPDUs again
                         in its next PPDU. The result of a later BK
                         PPDU must then be applied, with
                         BA_STALE_COUNT unchanged. A second round on
                         each radio sends five PPDUs before the
                         reset, so that the radio's count of ended
                         PPDUs is 1 and then 9 at its resets, never a
                         multiple of 8.
+test=start_bypass       Stations 0 and 2 on radios 0 and 2 (byte      D2
+seed=22                 limit 60,000, window code 4). Radio 0's
                         port holds ``ready`` low. A BE start of
                         radio 0 (60 MPDUs of 1,000 to 1,400 bytes)
                         offers its first beat, a VO start of radio
                         0 follows 5 us later and a BE start of
                         radio 2 20 clk_core cycles after that, with
                         a TABLE_COMMAND read of TID_STATE 301 beside
                         it. Radio 2's walk address must come within
                         T_walk and its first beat within T_beat,
                         the read within T_table, and radio 0's port
                         must take no beat. Radio 0 then takes every
                         beat, and all three PPDUs are compared.
+test=noc_doomed_radios  Station r on radio r, TID 8r (session 2r)     none
+seed=23                 and TID 8r + 6 (session 2r + 1) with 40
                         MPDUs of 200 to 1,500 bytes each, at ports
                         that hold ``ready`` low. Each radio's BE
                         PPDU A offers its first beat while it still
                         waits for staging space. 0.2 to 3 us later
                         rst_noc_n is low for 50 to 150 ns, and a VO
                         start of every radio is accepted within 40
                         clk_core cycles of its rise. 20 us later the
                         ports take every beat. Each A must end with
                         its abort beat within the data fetched for
                         it before the reset, every byte is compared,
                         and each VO PPDU must end whole.
+test=noc_doomed         On radio 1, whose port holds ready low, PPDU  none
                         A (TID 420) waits for data when a 100 ns
                         rst_noc_n comes, and a start for TID 422
                         follows the reset. When ready returns, A
                         must end aborted after the bytes that it
                         had, and TID 422's PPDU must be whole. Not
                         in the sign-off's list.
=======================  ============================================  ==========

The sign-off takes twelve runs at most, and the locked bench has twelve, so
the eleven cases from stall_tables to noc_doomed_radios run in that order at
the end of the registers run, each from a power-on of its own (every domain
reset, a new reference model and the bench settings of a run's start) with the
seed given above. Each case also runs alone with its ``+test`` and ``+seed``,
as the table gives them. noc_doomed runs only alone.

A run is repeated exactly from its ``+seed`` (1 when none is given); the
bench draws from its own generator, not from ``$urandom``.

Timing bounds
-------------

The stall_tables, cq_full_write and start_bypass runs check the waits that
``interface.rst`` states for table accesses and TXOP starts. The top records
the edge that first shows each walk address (ID 3) on the AXI port and the
edge of each walk beat taken, and the APB master records each transfer's
setup phase and completion. The bounds use SCHED_CANDIDATES (C) from
``+sched_candidates`` and the clock periods as simulated, which the simulator rounds to
10 ps (clk_core 0.94 ns for 0.941176 ns, clk_noc 1.26 ns).

=======  ==================================================  =====================
Bound    Value                                               From
=======  ==================================================  =====================
T_table  8 clk_apb + (3 x 512 / C + 40) clk_core             the later of the
         + 1 clk_apb                                         setup phase and the
                                                             last walk beat
                                                             before completion
T_walk   (3 x 512 / C + 40) + (512 / C + 8)                  the later of the
         + (512 / C + R + 6) + 11 clk_core + 5 clk_noc       start's acceptance
                                                             and the last walk
                                                             beat before the
                                                             walk address
T_beat   T_walk + 13 x 40 clk_noc                            as T_walk
=======  ==================================================  =====================

The extra clk_apb period of T_table allows for the completion being seen at
a clk_apb edge. T_walk is the interface's bound for taking a start from the
queue, with one table access served meanwhile, followed by the start's own
pass to its grant (R = ceil(log2(C) / 2) tree stages), the packer's 11
cycles to the walk, and five clk_noc cycles through the walk's command FIFO,
the AR register and the bench's sampling edge. It assumes that no other ID
waits on the address channel, which holds in stall_tables because radio 0's
fetch is stalled. T_beat adds the PPDU's 13 bursts (its walk, six descriptor
re-reads and six payload bursts) one after another, each returned within the
interface's 40 clk_noc cycles of its address. Because these overlap in the
block, the sum also covers the crossings and the framing stream. The first
beat is taken when ``valid`` and ``first`` are seen, whatever ``ready`` does.
Radio 2's PPDU in start_bypass has ten MPDUs, so its T_beat counts 21 bursts
(1,246.3 ns at 0.8 ns).

=======  ===========  ==============  ==============
Bound    C            0.8 ns          0.941176 ns
=======  ===========  ==============  ==============
T_table  16           153.8 ns        172.8 ns
T_walk   16           187.9 ns        219.7 ns
T_beat   16           843.1 ns        874.9 ns
=======  ===========  ==============  ==============

Interpretations
---------------

Where the interface leaves room, the bench takes these readings:

* An empty PPDU's station and TID fields are not compared.
* A payload word that returned an error is not compared, and the FCS of its
  MPDU must be the inverse of the CRC32 of the bytes sent.
* A result wholly behind the window clears the pending flag, as Murphi case
  M2 does.
* A PPDU aborted by a reset matches the expected bytes up to its abort beat,
  whose data is not compared unless the beat before it was held back through
  rst_core_n, in which case it must be 0. PPDU_ABORT is checked after rst_noc_n only.
* A PPDU whose payload was all fetched before rst_noc_n may end aborted or
  normally, since the interface aborts only the PPDUs that wait for AXI data.
* A walk cut by rst_noc_n is predicted as a walk of a queue that ends at the
  first descriptor held back, since every descriptor before it reached the
  block at least 40 ns before the reset. Each cut admits at least one MPDU,
  because the interface does not state the outcome of a walk cut before its
  first descriptor.
* HEAD must be valid and hold the descriptor at the new next sequence number
  after a walk that stopped on a new MPDU for its length; other HEAD entries
  are compared in bits 53:0 only when bit 127 is set.
* After rst_core_n the bench rewrites STATION as well as TID_STATE and
  SESSION before it sets CONTROL.ENABLE.

Lockstep runs of release 1.3
----------------------------

The locked bench checks release 1.3 at its ports, and after ``rst_core_n``
its software opens every session again, so a gate that kept a session's
state through the reset would not show. The lockstep runs of
``tests/shadow`` (``make lp-shadow``) therefore simulate the gated sources
beside a reference without release 1.3's gates, both with their module names
prefixed, under a wrapper named ``txagg`` that drives the gated copy's
outputs and feeds both copies the same inputs. The reference is made from the
committed patches with ``eco/lp_rtl.patch`` taken back
(``tests/shadow/reference_sources.py``), so it holds release 1.3.1's port
repairs and no fault planted in the gated copy. The two notice gates that the
repairs add stay in both copies, with the kit's model of the gate cell, so
the runs do not judge them. Half a picosecond after every edge of every
clock the wrapper compares all outputs, and every register (every ``*_q``
signal, every target of a nonblocking assignment and every output) of each
module that holds a ``txagg_clock_gate``, found by a script that reads the
gated sources: 296 signals in 21 instances. The gated copies that are
registers of their own inside generate blocks (the station copies and the
capture registers) are compared through the arrays that they drive,
``station_radio_q``, ``station_quantum_q``, ``head_capture_q`` and
``state_capture_q``. A difference prints ``SHADOW MISMATCH`` with the time,
the signal and both values.

The runs are every run of the bench, and six of the project's own on the
workload, each asserting one reset alone (``rst_core_n``, ``rst_noc_n``,
each PHY reset, ``rst_apb_n``) on both copies at 8,000 ns, in mid-traffic
with the gated banks loaded. The bench does not expect these resets, so
only the comparison is judged in them. A gate whose enable leaves out the
core reset (``tests/cases/fault_gate_without_reset.patch``) passes every
locked run and fails four lockstep runs, first on the sessions' ``active``
or ``code`` registers; a summary ring gated on its own
(``tests/cases/fault_ring_gated.patch``) fails the locked workload run and
the lockstep runs. SRAM contents are compared through the wrappers' read
data only.

Surviving mutants
-----------------

Two mutants of the sign-off's mutant check survive every run. They are
numbered as the check draws them, and the same two survive on the sources of
release 1.1 (r14) and of the 1.25 GHz grade, which runs release 1.1's bench
unchanged (r17, r18). Neither changes what the ports show under
the rules of ``interface.rst``.

* 12, ``rtl/txagg_fetch_noc.sv:84``, bit 0 of the last ID granted by the AXI
  manager inverted. The address channel then serves radio 1 (ID 1) and the
  walk (ID 3) ahead of the other IDs instead of in turn. The interface leaves
  the order of addresses of different IDs free and sets no limit on how long
  a request may wait for the channel. Every request is still served, because
  radio 1 stops asking once its fetch entries or its staging region are full
  and the walk keeps at most four bursts in flight. The requests waiting
  inside the block are not seen at the ports, so a test needs an order among
  IDs in the interface and a unit bench of the AXI manager.
* 100, ``rtl/txagg_async_fifo.sv:43`` in the walk command queue
  (``u_fetch.g_cmd[3]``), the read side's reset seen as always asserted by the
  write side. The write pointer then clears as soon as the write side's own
  reset acts, not once it has seen the read side in reset too. Both rst_core_n
  and rst_noc_n reset both sides of this queue, so neither side is in reset
  alone for longer than the skew of the synchronizers. The cleared pointer
  reaches the read side at least 3.1 ns after the reset pin falls, and the
  read side is in reset from 2.5 ns at the latest. Only a reset pulse of a few
  nanoseconds could show the mutant, and the interface requires 50 ns.

On release 1.3's gated sources the check draws anew. The two mutants above
survive as 10 and 104, and three more survive (r26), each in a station copy
that the patch made a register of its own with its own write condition:

* 6, the quantum gate of stations 50 and 51 opened by radio-word writes
  instead of quantum writes;
* 91, the quantum copy of station 15 never written;
* 100, the radio copy of station 36 written for every other station's radio
  word.

On release 1.3.1's sources (r31) the check draws anew again: 6 and 91 survive
as above, 12 and 100 as 11 and 106, and one more survives:

* 95, ``rtl/txagg_window.sv:597``, the commit's precedence inverted for
  ``range_low`` alone, so a parked result that resumes keeps the
  ``range_low`` of the request served meanwhile instead of its own. That
  register masks only the first lane of the walk, so only a result parked in
  its first lane can show the mutant, and no run shows it. The
  window pipeline model holds the same rule for ``first_lane`` and catches its
  loss (``unit_window.rst``); a case that parks a result in its first lane
  would show this one.

On release 1.3.2's sources (r34) the five above survive with the same
numbers, and one more:

* 99, ``rtl/txagg_frame_context.sv:202``, the ``ending`` bit of radio 1's
  next plan stuck at 0, so the word that ends an MPDU's payload no longer
  waits for the fetcher's end token. The token is written in the cycle in
  which the MPDU's last word enters the staging write buffer, ``end_seen``
  follows one cycle later, and the word can be read no earlier than two
  cycles after that, because the bank write and ``written`` are each a
  register stage. The ending word always needs that last word, so the
  check never holds a word back and no stimulus that the interface allows
  can show the mutant. A scratch run, not kept in the bench, with radio 1's fetch
  just in time (400-word PPDUs, memory latency 30 to 40 cycles, payload
  errors on the last word of 70% of the MPDUs) never took an ending word
  before its token on the mutated sources, and on the repaired ones the token led the grant by 3
  cycles at least. This rests on that reading and those runs, not on a
  proof.

The locked bench programs and schedules stations 0 to 5, 8, 9, 16 to 18 and
24 to 26 (and reads station 61's entry back), so none of these stations
carries traffic and no port shows the change. In releases 1.0 to 1.2 the
copies were one array written at a computed index, so a mutant there touched
every station. A run that programs and schedules every station would show
them; it is not part of release 1.3.

Mutant 16, ``rtl/txagg_fetch_core.sv:99``, the flush flag of radio 0 stuck at
0, survived until the flush_held run was added. The generation bit of radio 0
then toggles in every cycle of a flush instead of once, and after a flush of
an even number of clk_core cycles it is back at its old value. Beats of radio
0 bursts issued before the flush that reach the core after it are then taken
as new. The AXI manager discards the beats of the radio's open bursts once it
sees the reset, so only beats that are already in the fabric FIFO and stay
there for the whole flush can show the mutant. Since fix F1 the core holds an
errored end while the stream's queue of errored ends for its radio is full,
and every beat behind it waits in the FIFO for as long as the PHY port keeps
``ready`` low. The flush_held run places radio 0 payload behind such an end
on radio 1 and pulses rst_phy2_n for four successive whole numbers of clk_core
periods. An RTL copy that reports every radio 0 beat dropped by its
generation bit shows all 75 words of each round dropped after the flush, and
a flush length of exactly the pulse's period count, in seeds 1, 3, 5 and 10.
The mutant check catches the mutant with this run. With the pulses of 59 to
62 periods of seed 10, radio 0 sends wrong bytes in the rounds of 60 and 62
cycles and none in those of 59 and 61.
