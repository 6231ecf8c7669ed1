PHY ports
=========

Each radio has a PHY port, ``txagg_phy_port``, which takes the 16-byte words
that the framing stream writes on clk_core and sends each as four 32-bit
beats on the radio's clock. The parameter ``RADIO`` (0, 1 or 2) selects the
radio's bits of the stream's vectors. The port holds the radio's PHY FIFO,
the beat logic on the radio's clock and a token FIFO that tells the core when
a PPDU has ended on the port.

========  =====  ========  ===========
Instance  RADIO  Clock     Port prefix
========  =====  ========  ===========
u_phy2    0      clk_phy2  ``phy2_``
u_phy5    1      clk_phy5  ``phy5_``
u_phy6    2      clk_phy6  ``phy6_``
========  =====  ========  ===========

Ports
-----

===============  =====  ===  ======================================================
Port             Width  Dir  Meaning
===============  =====  ===  ======================================================
clk, rst_n       1      in   clk_core and the synchronized core reset
phy_reset        3      in   PHY domain r in reset, in clk_core
fifo_write       3      in   the stream writes a word for radio r
fifo_data        128x3  in
fifo_first       3      in   header word
fifo_last        3      in   last word of the PPDU
fifo_abort       3      in   with fifo_last, the PPDU is void
fifo_free        7      out  free FIFO entries as the write side counts them
fifo_done        1      out  one cycle for each PPDU that ended on the port
port_stopped     1      out  the beat logic is in the radio's reset, in clk_core
phy_clk          1      in   the radio's clock
phy_rst_n        1      in   the radio's reset, synchronized into phy_clk
phy_core_rst_n   1      in   core reset, synchronized into phy_clk
phy_valid        1      out  ``PFX_valid``
phy_ready        1      in   ``PFX_ready``
phy_data         32     out  ``PFX_data``
phy_first        1      out  ``PFX_first``
phy_last         1      out  ``PFX_last``
phy_abort        1      out  ``PFX_abort``
===============  =====  ===  ======================================================

PHY FIFO
--------

The PHY FIFO is a ``txagg_async_fifo_ram`` of 64 words. The data sits in
``txagg_sram_2c_64x128``, two 64 x 64 two-clock register files, and the
three flags (first, last, abort) in flip-flops beside it. It is written on
clk_core and read on the radio's clock, with Gray pointers through two flops
in each direction, as described for the fetcher's crossings. The read side
captures the macro output in a register with no logic in front and keeps two
words in its output queue.

The write side has no handshake with the stream. ``fifo_free`` is 64 less the
words that the write side counts, which it derives from the read pointer
after synchronization, so it lags the reads by two to three clk_core cycles
and never overstates the free space. The stream keeps its words in flight
below this count, so a write never meets a full FIFO.

Beats
-----

The beat logic holds one word. Beat k carries bytes 4k to 4k + 3 of the word
(bits 32k + 31 to 32k), and ``phy_first`` is high on beat 0 of a header word
and ``phy_last`` on beat 3 of a last word. The next word is taken from the
FIFO in the cycle in which beat 3 is accepted, so a PPDU whose words are in
the FIFO goes out with no gap while ``phy_ready`` is high.

A word that the stream marks with ``fifo_abort`` is not sent as four beats.
It becomes one beat with ``phy_last`` and ``phy_abort`` high and zero data,
which ends the PPDU after the last beat of data that it had.

Every beat with ``phy_last`` that is accepted, aborted or not, writes a token
into a four-entry ``txagg_async_fifo`` back to clk_core, which pulses
``fifo_done``. The stream keeps each PPDU, with its session, from its header
word until this pulse, so that a PHY reset can report the PPDUs that it
loses, including those whose words are all in the FIFO. The one exception is
the PPDU that was on the port when a core reset came (Resets), which the core
no longer holds.

=====  ========  ==================================================================
Step   Clock     Work
=====  ========  ==================================================================
0      clk_core  ``fifo_write``: word into the macros, flags into flip-flops
--     phy_clk   write pointer synchronized, two flops
1      phy_clk   read address into the macros
2      phy_clk   macro data captured next to the macros
3      phy_clk   word written into the output queue
4      phy_clk   word taken into the beat register
5..8   phy_clk   beats 0 to 3 on the port, each held until ``phy_ready``
=====  ========  ==================================================================

Resets
------

The FIFO's write side is held in reset while the core or the radio's PHY
domain is in reset, as seen in clk_core. Its read side is held in reset while
either is in reset as seen in phy_clk. Both sides therefore reset together,
and the words in the FIFO are dropped. While the write side is in reset,
``fifo_free`` is 0.

The beat logic is reset only by ``phy_rst_n``, so in a PHY reset ``phy_valid``
is low from the edge at which the synchronized reset falls, and the port
starts again with an empty FIFO. Until that edge the PHY can still accept
beats, also the last beat of a PPDU.

The token FIFO's write side is held in reset like the PHY FIFO's read side,
but its read side only with the core. A PHY reset therefore keeps the tokens
already written, and the core still takes those of the last beats accepted
before the reset acted in phy_clk. A core reset clears them.

``port_stopped`` is ``phy_rst_n`` inverted, taken through a ``txagg_sync``
into clk_core and one more flop. When a beat is accepted at the radio edge at
which ``phy_rst_n`` falls, its token pointer and the reset change together,
and the two synchronizers can resolve them a cycle apart. The extra flop lets
the pointer arrive first, so once ``port_stopped`` is high no token of the
current PHY reset is still on its way. The stream waits for it before it
drops the PPDUs left.

A core reset leaves the beat logic running.
A beat already on the port stays there until it is accepted, the rest of its
word is dropped, and if the PPDU has not ended, one beat with ``phy_last`` and
``phy_abort`` high and zero data follows and waits for ``phy_ready`` as usual.
No further word is taken until the core reset has ended in phy_clk.

The cut is held in ``cut_q`` until the beat on the port has been accepted, so
it also holds when the core reset ends first, as it does when the PHY keeps
``phy_ready`` low for longer than the reset. Release 1.0 has no such flop. Its
port then sent the rest of the held word after the reset and never ended the
PPDU.

A PPDU that is on the port (a beat taken or a word held) when the core reset
is seen in phy_clk is marked in ``stale_q`` until its last beat is accepted.
That beat writes no token, because the core has started nothing on the radio
since its reset and a token would remove an entry that the stream does not
have.

=========  ==========================================================================
Reset      Effect on the port
=========  ==========================================================================
core       FIFO and token FIFO emptied, ``fifo_free`` 0, a PPDU in
           progress ends with an aborted last beat and no token
phyN       FIFO emptied, beat logic cleared, ``phy_valid`` low, tokens
           already written kept, ``port_stopped`` high
=========  ==========================================================================
