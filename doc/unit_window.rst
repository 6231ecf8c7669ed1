Window manager
==============

The window manager ``txagg_window`` keeps the block-ack state of the 64
sessions. It assigns sequence numbers when the packer commits a walk, answers
the packer's window and retransmission requests, applies block-ack results,
writes completion entries and drives the session vectors read by the
scheduler. All of it runs on clk_core.

Storage
-------

The session state is held in flip-flops, so the scheduler can read every
session at once.

==========  =====  ========================================================
Field       Bits   Meaning
==========  =====  ========================================================
active      1      session open
code        3      window size 64 << code
start       12     window start
next        12     next sequence number
pending     1      a PPDU of the session waits for its result
unacked     1      start differs from next, kept beside them
==========  =====  ========================================================

The transmit bitmap has one bit for each sequence number of the window, set
when the number is assigned and cleared when its MPDU is retired. It is kept
in four 64 x 256 single-port SRAMs, addressed by session. Bank q holds the
sequence numbers with SN[9:8] = q at bit SN[7:0]. Because the window is at
most 1,024, every sequence number of ``[start, next)`` has a bit of its own.
Each bank's read data is captured in a register of its own next to the macro,
with no logic in front of it.

Ports
-----

==================  =====  ===  ==============================================
Port                Width  Dir  Meaning
==================  =====  ===  ==============================================
clk                 1      in   clk_core
rst_n               1      in   synchronous reset
win_req_valid       1      in   read a session's window
win_req_session     6      in
win_rsp_valid       1      out  one cycle
win_rsp_start       12     out  window start
win_rsp_next        12     out  next sequence number
win_rsp_size        11     out  window size, 64 to 1,024
retx_req_valid      1      in   find the next unretired SN
retx_req_session    6      in
retx_req_from       12     in   search from this SN
retx_rsp_valid      1      out  one cycle
retx_rsp_found      1      out  an unretired SN lies in ``[from, next)``
retx_rsp_sn         12     out  the first such SN
commit_valid        1      in   the walk's result
commit_session      6      in
commit_next         12     in   new next SN
ba_valid            1      in   block-ack beat
ba_ready            1      out
ba_data             64     in   header or bitmap beat
ba_last             1      in   last beat of a result
abort_valid         1      in   the session's PPDU ended aborted or was lost
abort_session       6      in
cq_valid            1      out  completion entry
cq_ready            1      in
cq_entry            32     out  CQ_DATA format, bit 31 set
table_valid         1      in   held until the acknowledge
table_write         1      in
table_select        2      in   3 selects SESSION
table_index         6      in   session, bits 5:0 of the table bus index
table_wdata         16     in   bits 15:0 of the table bus write data
table_ack_window    1      out  one cycle
table_rdata_window  128    out  SESSION read data, valid with the acknowledge
session_active      64     out
session_pending     64     out  pending flag, or a result in the engine
session_unacked     64     out
session_next        768    out  twelve bits a session
event_stale         1      out  one cycle for each result dropped as stale
==================  =====  ===  ==============================================

The request ports have no ready. The packer has at most one window or
retransmission request open, and commits only after its last response, so the
one-entry registers that take them cannot overflow.

Operation engine
----------------

Every request of the packer and every block-ack result goes through one
engine, one operation at a time, in this order of priority:

1. a commit from the packer,
2. a window or retransmission request from the packer,
3. a block-ack result.

SESSION table accesses are served beside the engine (see Table access below).

An operation ends with its last bitmap write before the next one starts, so
two operations never overlap in the SRAMs and need no bypass. A window
request made after a commit is therefore answered with the committed next
sequence number, even when the commit still waited for the engine.

A result can wait for things outside the core: for its bitmap beats, which
the receive MAC may pause, and for the completion queue, which drains only
as software reads it. The packer must not wait behind it, because the
scheduler waits for the packer, and TID_STATE, HEAD and STATION accesses
wait for the scheduler and the packer. Software would then be unable to
finish the access that comes before its read of the queue. A result that
cannot go on in LANE, or that waits for beats in DRAIN, is therefore parked
as soon as a commit or a packer request waits:

* PARK writes the work register back to its bank and keeps the walk's
  position, its window start so far and the session's next sequence number
  in a register bank of its own,
* the engine returns to IDLE and serves every waiting commit and request in
  the usual order,
* the result resumes from IDLE when none is left, with READ, WAIT and FILL of
  its current word when it was parked in LANE, or in DRAIN.

The registers of the result that the packer's operations do not load (the
chunk index and carry, ``need``, the header fields and the plan flags) are
left as they are. ``ba_ready`` stays low while the result is parked, and the
run encoder goes on writing the entries that it already holds. A request
that arrives while the result walks without waiting is served when the
result ends or next waits, so a packer request waits at most for one result
that has all its beats and room for its entries.

The walk of a parked result and a packer operation never touch the same
session. A walk commit, a window request and the searches of a walk concern
a session that the scheduler picked, and ``session_pending`` marks the
session of the result in the engine as pending, also after an abort or a
SESSION write cleared its pending flag. A result whose session was not
pending when its header arrived is dropped and touches neither the bitmap
nor the session, so a walk that was already under way on its session is
served as usual. Searches that the packer makes after its commit can meet a
duplicate result for the same session, and they then read the bitmap as far
as that result has gone.

A commit sets the pending flag when it is accepted, not when the engine
reaches it, so that the scheduler sees the session as busy at once. An abort
from the stream clears the flag directly. Both outrank the engine, and a
commit outranks an abort or a clear of the same session in one cycle, since it
belongs to a newer PPDU.

An operation passes through these states, one cycle each unless stated:

==========  ==============================================================
State       Work
==========  ==============================================================
LOAD        the session's fields are read through one 64-way multiplexer
PLAN        the bounds of the walk are computed, a result is checked
READ        a bank read is issued for the word of the current granule
WAIT        the read data is captured next to the bank
FILL        the captured word is copied into the work register
LANE        one 64-bit granule of the work register is updated, and the
            cycle repeats while the granule waits for its result chunk or
            for the run encoder
WRITE       the work register is written back to the bank
DRAIN       the remaining beats of a result are taken and dropped
PARK        a waiting result writes back the work register and keeps its
            walk, to let the packer's operations in
FINISH      the pending flag is cleared, a response is given
==========  ==============================================================

The session fields are written in the cycle after FINISH from a register, to
keep the fan-out to the 64 sessions off the FINISH logic. The next operation
reads them no earlier than two cycles after FINISH. A resumed result does not
read them again.

The walk steps through the aligned 64-bit granules that hold the range of the
operation, from the lowest sequence number upwards. A word is read once, its
granules are updated one per cycle in the work register, and it is written
back whole before the next word is read. The window of 1,024 that does not
start on a granule boundary touches 17 granules and visits its first bank
twice, at both ends of the walk. The first visit is written back three words
before the second read, so the second read sees it.

==================  =====================  ================================
Operation           Range of the walk      Lane update
==================  =====================  ================================
commit              [next, commit_next)    set the bits
retransmission      [from, next)           none, the walk stops at the
                                           first set bit
block-ack result    [start, next)          clear failed and acknowledged
                                           bits, note the first bit left
==================  =====================  ================================

A window request needs no walk and is answered in FINISH. A retransmission
request whose ``from`` lies outside ``[start, next)`` is answered as not
found. Without waits an operation takes 4 cycles without a walk, and 4 cycles
plus 4 for each word and 1 for each granule with one. A result of a full
window of 1,024 therefore takes about 41 cycles and its beats, which are
taken one every two cycles, besides the time of the run encoder.

Block-ack results
-----------------

The header waits in the beat register. With it the engine keeps one flag,
taken from the session's pending flag when the header is accepted, and
cleared by a commit or an abort of that session that is accepted later or in
the same cycle. The result is applied only when this flag and the pending
flag (read in LOAD) are both still set. A result that arrives before the
commit of a new PPDU is therefore dropped even though the engine serves the
commit first. A result whose PPDU is aborted while the header waits is
dropped too; the interface allows either order, and the MPDUs stay
unretired for retransmission. At FINISH the pending flag is cleared only when
the flag is still set, so that a commit of the same session during the
operation keeps its pending flag.

A result that lies wholly behind the window (d of 2,048 or more, b not less
than the bitmap length) is dropped and counted, and it still clears the
pending flag, as a no-block-ack does. Otherwise a session whose only awaited
result is such a stale one stays pending for ever: no walk can start and no
other result is coming (see the models below).

Bitmap beats are taken one every two cycles, into the same register. Each
beat is rotated left by SSN[5:0] as it is taken. The bits that wrap around are
kept as the carry for the next granule, so the engine sees the result as
granule-aligned chunks, the chunk of granule ``SSN/64 + j`` holding the upper
part of beat j and the carry of beat j - 1. PLAN sets the index of the chunk
that the first granule of the walk needs, ``(start/64 - SSN/64)`` behind the
window and its negative ahead of it, both from the 12-bit sequence numbers,
so that no comparison modulo 4,096 is needed in the walk. The walk takes chunks
in step with its granules, drops chunks before the one it needs, and treats
granules past the bitmap as zeros. When the walk is over, the remaining beats
are drained up to ``ba_last``. ``ba_ready`` stays low in LOAD and PLAN, so
every bitmap beat arrives after the result has been checked.

In LANE, with t the granule of the work register and r the range mask:

* failed = t and r and (granule before SSN/64, or bits below SSN[5:0] of the
  granule of SSN), only when the result is ahead of the window,
* acknowledged = t and r and chunk and not failed,
* t is cleared of both, and the first bit of t and r still set becomes the new
  window start, unless an earlier granule gave one.

When no bit is left, the window start takes the next sequence number.

Completion entries
------------------

The failed and acknowledged masks of a granule go to the run encoder, which
writes one completion entry a cycle. The failed mask is encoded before the
acknowledged one, because every failure precedes every acknowledgement. A run
that reaches bit 63 stays open into the next granule, and it is closed at
the end of the walk or at the granule of the last chunk. A sequence number
retired earlier breaks a run, so no entry covers it twice. The encoder waits
while its output register is full and ``cq_ready`` is low.

The masks of one granule wait in a slot in front of the encoder, and the walk
waits only while the slot is taken and the encoder is busy. Granules past the
last chunk of the bitmap hold nothing to retire and are not handed to the
encoder. The last bitmap beat is held back until the walk has reached the
granule of the second-to-last chunk and the slot and the encoder are both
empty. The at most two granules that still carry masks then pass without
waiting for the completion queue, so the result is applied within a few
cycles of its last beat, as ``interface.rst`` requires of the scheduler's
view, even when the queue is full. Its last entries follow as the queue
drains. The hold is a register computed from the state that the next cycle
is sure to have, which keeps the ``ba_ready`` path short.

``ba_ready`` is low in reset, while the beat register is full, while
``cq_ready`` is low, in LOAD and PLAN of a result, while the last beat is held,
and once all beats of the result in the engine have been taken.

Table access
------------

A SESSION access is served beside the engine and is acknowledged in the
cycle after it is taken. It must not wait for the engine, because a result
can wait for the completion queue for as long as software does not read the
queue, and software cannot read it while its own table access waits. The
access is taken in a cycle in which the engine is idle, holds a parked
result or is applying a result, outside LOAD, FINISH and the cycle of the
engine's session write, so it never meets a half-written entry. A read
returns the fields of ``interface.rst`` through the 64-way multiplexer that the engine uses in LOAD
and that is free in every other state. Bits 15:4 of a read return the window
start, because the written start sequence number is not kept once the window
has moved. A read during a result returns the entry from before it.

A SESSION write with active 1 sets the window start and the next sequence
number to the written start sequence number, clears the pending flag and
sets the size code and active. A write with active 0 clears only active.
Both write the session fields directly. A result that is being applied to
the session that a write opens does not store its window start, so its
completion entries are written and the session holds what the table wrote. The bitmap is not cleared. Only the bits of ``[start, next)`` are ever
read, and every one of them is set by a commit after the session was opened,
so bits left from an earlier use of the session are never seen. After its
acknowledge no new table access is taken until ``table_valid`` has been low.

Size and timing
---------------

Synthesis at the slow corner gives about 15,500 cells, 4,095 of them
registers, and meets the 941 ps period by its estimate of the layout. The
registers are the session fields (1,920 with their reset), the four capture
registers (1,024), the work word (256), the carry, beat and run masks (320),
the encoder's slot (141), the walk of a parked result (43, loaded in PARK)
and the operation. About 3,000 of the cells are the
inverters that the flow's flip-flops without a true output need, one for each
register. The remainder is mostly the write enables of the session fields,
the 64-way read multiplexer and the work word's multiplexers. The planned 7,000 cells cannot
hold with the session state and the capture registers in flip-flops, which
alone need 2,944 registers.

Models
------

The block-ack rules and the engine are model-checked in Murphi at the
smallest size at which requests collide. ``scripts/run_models.sh`` builds
both models with rumur, runs the verifiers with two threads, or with
``MODEL_THREADS``, and fails unless each verifies. The figures below are from
a run with two threads.

==================  ========================  ==========================
Item                ba_protocol.m             window_pipeline.m
==================  ========================  ==========================
Sequence numbers    modulo 16 (4,096)         modulo 16
Half space          8 (2,048)                 8
Window              4, storage 4 (1,024)      up to 6, storage 8 (1,024)
Result bitmap       4 or 8 bits               2 or 4 bits in beats of 2
MPDUs in a PPDU     1 to 3 (256)              commits of 1 or 2
Sessions            1                         1, and requests of a second
States              7,337,035                 14,160,872
Run time            171 s                     209 s
==================  ========================  ==========================

``ba_protocol.m`` models the messages of one session: the transmit window
with its bitmap, PPDUs whose MPDUs reach the recipient in order or are lost,
the recipient's scoreboard of two sequence numbers (its start is the SSN of
its results and normally lags the window start), block-ack results of either
length and no-block-acks, aborts, and a channel of two results that may be
duplicated and delivered late. Any MPDU that the recipient takes for an old
one although it is sent for the first time is an error. It checks that an
MPDU is retired exactly once and only from the window, that an acknowledged
MPDU was received, that the window start only moves forward and never past
next, that no outstanding MPDU leaves the window unretired, and, as liveness,
that the pending flag can always clear and the window can always drain.

``window_pipeline.m`` models the engine of the RTL cycle by cycle for one
session. Its granules are 2 bits wide and a word holds two of them, so every
64-bit mask of the RTL (lane, carry, beat, failed and acknowledged masks) is
2 bits in the model. It holds the two banks with their read data, capture
registers and work word, the session fields with their write in the cycle
after FINISH, the pending flag and the header flag, the beat register with
rotation and carry, the hold of the last beat, the parked result with its
kept walk, and the run encoder with its slot, its working masks, the open run
and the output register. The packer reads the window, searches and commits,
and it acts in the cycle after each response, since the responses are
registered. It is offered the session while neither the pending flag nor a
result that arrived pending is in the engine, as the scheduler sees
``session_pending``. While a result is in the engine, the packer can also
send a window request or a commit of a second session. The fields and the
bitmap row of that session are not modelled, so its operations leave every
register that they load undefined, and its commit walks one word in the bank
of the parked word. A resumed result that reads a register it did not keep
therefore fails the run. The MAC offers a header whenever no result is in the
engine, with the SSN at, ahead of and behind the window start, and sends the
bitmap beats without gaps. Aborts come at any time. ``cq_ready`` can be low
in any cycle in which an entry waits and a result is in the engine and not
parked. A reference beside the model applies the interface's rules, and its
checks are named as a failing run reports them:

=======================================================  ==================================================
Check                                                    Fails when
=======================================================  ==================================================
commit left the bitmap wrong                             the bitmap after a commit differs from the
                                                         reference
result left the bitmap wrong                             the bitmap after a result differs from the
                                                         reference
window start differs from the reference                  a result stores another window start
session state matches the reference between operations   start, next or unacked differ from the reference
                                                         while the engine is idle
window response stale                                    a window response differs from the reference
retransmission search missed or invented                 a search answers found against the reference
retransmission search found the wrong SN                 a search answers another sequence number
result applied against the order of arrival              a result is applied although its session was not
                                                         pending on arrival, or a commit or abort followed
an older result cleared a newer commit's pending flag    a result clears the pending flag of a later commit
engine read a stale window                               an applied result is planned with a window that
                                                         differs from the reference
session read before its write landed                     LOAD comes while the session write of the last
                                                         FINISH is still pending
bank word filled from a stale read                       FILL copies a word that differs from the bank
result beat lost or taken twice                          the beats taken differ from the chunks consumed
                                                         plus the beat in the register
result finished before its last beat                     FINISH comes before every beat is taken
a result waits only for beats still to come              the engine waits for a beat that the MAC does not
                                                         owe
walk waits for the encoder after the last beat           after the last beat is taken, a granule that goes
                                                         to the encoder finds the slot and the encoder
                                                         both taken
last beat held with the encoder empty                    the hold lasts past the cycle in which the walk
                                                         waits for the last beat and the encoder is empty
entry for a sequence number not retired so               an entry covers a sequence number that the
                                                         reference did not retire with that outcome
entry count out of range                                 an entry counts no sequence number, or more than
                                                         a window holds
run split in two entries                                 two entries of one result join, one ending where
                                                         the next one starts with the same outcome
retirement without entry                                 a retired sequence number has no entry once the
                                                         result and the encoder are done
failed run open while acknowledging                      the encoder takes acknowledged bits while a failed
                                                         run is open
packer request waits behind a stalled result             a commit or packer request waits while the engine
                                                         spends a cycle in LANE or DRAIN without going on
=======================================================  ==================================================

What the models leave out:

* ``ba_protocol.m``: more than one session, a second PPDU queued while the
  first is on the air, reordering inside a PPDU, and results older than 4
  newer sequence numbers (1,024 at full size), which are assumed never to be
  delivered.
* ``window_pipeline.m``: the fields and bitmap of the second session, walks
  of its requests other than one word of a commit, table accesses (and with them
  the reopened flag and the engine's free cycles), ``event_stale``, windows of
  the full storage size (the first and last granule in one lane; covered by
  the testbench with 1,024), bitmaps longer than 4 bits, results with fewer
  beats than their code, SSNs other than at, ahead by 1, and behind by 1
  and 8, retransmission searches other than from the window start and from
  next, searches made after the commit (the packer makes them to find its
  retransmissions again), a packer that waits between its requests, gaps
  between the beats of a result, and ``cq_ready`` low while no result is in
  the engine. A result meets at most one commit or packer request, after
  which a packer that holds a window waits until the result is done, and
  ``cq_ready`` stays high while a result is parked. The SSNs left out and
  the last three cuts bound the run. With
  ``cq_ready`` low in any cycle in which an entry waits, a run by hand found
  no error in the first 66 million states and was stopped after 15 minutes,
  and the same model with windows up to 3 verifies in 9,840,496 states
  (140 s). With the cut the last entries of a result still drain during the
  operations that follow, and they can still be held up by ``cq_ready`` once
  the next result is in the engine.

What the models found, and what was decided:

* A duplicate result that arrives while a later PPDU of the session is
  pending is applied and clears the pending flag early, and the later real
  result is then dropped as stale. The interface's rules cannot tell the two
  apart, so this is kept. The retirements stay correct, and the MPDUs of the
  later PPDU are retransmitted.
* A result dropped as lying wholly behind the window left the pending flag
  set. When it was the only result of the PPDU, the session could never be
  scheduled again. It now clears the pending flag (above).
* A result replayed after more sequence numbers than half the space minus the
  window is read against the next lap: it can acknowledge a new MPDU with the
  same sequence number that was never received. The interface depends on
  results being delivered before 1,024 newer sequence numbers are assigned.
* MPDUs of a PPDU delivered out of order made the recipient take a first
  transmission for an old one. The model delivers them in order, as the air
  does.
* A result header accepted in the same cycle as a commit of its session, or
  before it, was applied against the commit's pending flag, with the window
  read before the commit. The header flag above was added for it.
* The run encoder closes a run both at the end of the walk and at the granule
  of the last chunk. With the second condition removed, the model verifies
  with the same number of states, because the granule of the last chunk holds
  only the carry, below SSN[5:0], and cannot end in an open run. The second
  condition is therefore redundant.

The slot and the hold were added to the model after the RTL, and no error
was found in them.

Each model was run with a deliberately broken rule, which it caught. The
first four rows were run on the models before the park was added, the last
three on the models as they stand:

==================  =============================================  ================
Model               Broken rule                                    Caught after
==================  =============================================  ================
ba_protocol.m       a result behind the window applied from        1,948 states,
                    offset 0, its bits cleared by storage slot     "acknowledged
                    whatever window the SN lies in                 but not
                                                                   received"
window_pipeline.m   the header flag set on every header and never  8,081 states,
                    cleared, so a result is applied when the       "result applied
                    session is pending in LOAD                     against the
                                                                   order of
                                                                   arrival"
window_pipeline.m   ``ba_ready`` without the hold, so the last     2,539,956
                    beat is taken while the encoder still holds    states, "walk
                    granules                                       waits for the
                                                                   encoder after
                                                                   the last beat"
window_pipeline.m   the slot moved into the busy encoder in any    172,116 states,
                    cycle with ``cq_ready`` high                   "retirement
                                                                   without entry"
window_pipeline.m   PARK without writing the work register back    326,969 states,
                                                                   "result left the
                                                                   bitmap wrong"
window_pipeline.m   a resumed result that does not take back       56,945 states,
                    ``first_lane``                                 read of an
                                                                   undefined value
window_pipeline.m   DRAIN that never parks, as in release 1.3      1,551 states,
                                                                   "packer request
                                                                   waits behind a
                                                                   stalled result"
==================  =============================================  ================

The test cases taken from these runs are listed in
``tests/cases/murphi_cases.rst``.
