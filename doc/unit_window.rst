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

Operation engine
----------------

Every request that reads or changes a session goes through one engine, one
operation at a time, in this order of priority:

1. a commit from the packer,
2. a window or retransmission request from the packer,
3. a SESSION table access,
4. a block-ack result.

The commit, the packer request and the result header each wait in a
one-entry register. The packer has at most one request open, and it commits
only after its last response, so neither register can overflow. An operation
ends with its last bitmap write and its session update before the next one
starts, so two operations never overlap in the SRAMs and need no bypass.

A commit sets the pending flag when it is accepted, not when the engine
reaches it, so that the scheduler sees the session as busy at once. An abort
from the stream clears the flag directly and does not use the engine.

An operation passes through these states:

==========  ==============================================================
State       Work
==========  ==============================================================
LOAD        the session's fields are read through one 64-way multiplexer
PLAN        the bounds of the walk are computed, a result is checked
READ        a bank read is issued for the word of the current granule
WAIT        the read data is captured next to the bank
FILL        the captured word is copied into the work register
LANE        one 64-bit granule of the work register is updated
WRITE       the work register is written back to the bank
DRAIN       the remaining beats of a result are taken and dropped
FINISH      the session fields are written, a response is given
CLEAR       all four banks are written with zeros (session opened)
==========  ==============================================================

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
request whose ``from`` lies outside ``[start, next]`` is answered as not found.

Block-ack results
-----------------

The header waits in the beat register. With it the engine keeps one flag,
taken from the session's pending flag when the header is accepted, and
cleared by a commit or an abort of that session that is accepted later. The
result is applied only when this flag and the pending flag are both still set
in PLAN. A result that arrives before the commit of a new PPDU is therefore
dropped even when the engine serves the commit first, and a result for a PPDU
that has since been aborted is dropped too. At FINISH the pending flag is
cleared only when no commit of the session arrived during the operation.

Bitmap beats are taken one every two cycles, into the same register. Each
beat is rotated left by SSN[5:0] as it is taken. The bits that wrap around are
kept as the carry for the next granule, so the engine sees the result as
granule-aligned chunks, the chunk of granule ``SSN/64 + j`` holding the upper
part of beat j and the carry of beat j - 1. The walk takes chunks in step with
its granules, drops chunks that lie behind the window start, and treats
granules past the bitmap as zeros. When the walk is over, the remaining beats
are drained up to ``ba_last``.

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
acknowledged one. A run that reaches bit 63 stays open into the next granule,
and it is closed at the end of the walk. The walk waits while the encoder is
busy, and the encoder waits while its output register is full and
``cq_ready`` is low.

``ba_ready`` is low in reset, while the beat register is full, while
``cq_ready`` is low, and while a result is in the engine and all its beats
have been taken.

Table access
------------

A SESSION write with active 1 sets the window start and the next sequence
number to the written start sequence number, clears the pending flag, sets
the size code and active, and clears the session's 1,024 bits in one write of
all four banks. A write with active 0 clears only active. A read returns the
fields of ``interface.rst``. Bits 15:4 of a read return the window start,
because the written start sequence number is not kept once the window has
moved.
