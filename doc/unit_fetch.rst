Fetcher
=======

The fetcher ``txagg_fetch`` makes every AXI read of the block. It serves the
packer's descriptor walks, and for each MPDU that the packer admits it reads
the descriptor again and then fetches the payload into the radio's staging
region. The framing stream learns of each MPDU when its descriptor returns
and of its end when its last payload word is staged. The core part
(``txagg_fetch_core`` with one ``txagg_fetch_radio`` for each radio) runs on
clk_core, and the AXI manager (``txagg_fetch_noc``) runs on clk_noc. Four
command FIFOs carry requests into clk_noc, and the fabric FIFO carries the
returned beats back.

Ports
-----

===================  =====  ===  ==================================================
Port                 Width  Dir  Meaning
===================  =====  ===  ==================================================
clk, rst_n           1      in   clk_core and the synchronized core reset
phy_reset            3      in   PHY domain r in reset, in clk_core
noc_reset            1      in   clk_noc domain in reset, in clk_core
noc_clk              1      in   clk_noc
noc_rst_n            1      in   clk_noc reset, synchronized into clk_noc
noc_core_rst_n       1      in   core reset, synchronized into clk_noc
noc_phy_rst_n        3      in   PHY resets, synchronized into clk_noc
axi_*                --     --   the AXI4 read manager of ``interface.rst``
walk_valid           1      in   descriptor walk from the packer
walk_ready           1      out  the walk's command FIFO has room
walk_addr            36     in   address bits 39:4 of the first descriptor
walk_beats           5      in   1 to 16
desc_valid           1      out  one walk beat, in the order returned
desc_data            128    out
desc_error           1      out  the beat returned SLVERR or DECERR
mpdu_valid           3      in   an admitted MPDU of radio r, in PPDU order
mpdu_ready           3      out
mpdu_desc_addr       36x3   in   its descriptor's address bits 39:4
mpdu_sn              12x3   in
mpdu_tid             9x3    in   for ERROR_INFO
mpdu_last            3      in   last MPDU of the PPDU
ppdu_valid           1      in   header transfer from the packer to the stream
ppdu_ready           1      in   (watched only)
ppdu_radio           2      in
ppdu_count           8      in   the header's MPDU count (bits 39:32)
stage_wr_valid       1      out  one payload word to staging
stage_wr_ready       1      in
stage_wr_addr        10     out  staging word address
stage_wr_data        128    out
info_valid           3      out  descriptor of the next MPDU of radio r
info_ready           3      in
info_data            28x3   out  {last, desc_error, sn[11:0], len[13:0]}
staged               3      out  a word of radio r was taken by staging (left
                                 open at the top)
end_valid            3      out  with staged, the MPDU's last word
end_error            3      out  with end_valid, some beat of the MPDU had an error
error_full           3      in   the stream's queue of errored ends of radio r is full
release_words        2x3    in   words of radio r that the stream has read
settled              3      out  radio r's fetch can get no further ahead
event_desc_error     1      out  a descriptor re-read returned an error
event_payload_error  1      out  a payload beat returned an error
error_info           32     out  ERROR_INFO format, valid with either event
===================  =====  ===  ==================================================

Radios
------

Each radio has its own command queue, descriptor entries, staging region and
record of bursts in flight, sized as below.

=====  ==============  ==============  =======
Radio  Staging words   Region          Entries
=====  ==============  ==============  =======
0      256             768 to 1,023    8
1      256             512 to 767      8
2      512             0 to 511        16
=====  ==============  ==============  =======

Each radio has its own MPDU command port from its send context in the packer,
so a radio whose queue is full holds no other radio. An MPDU command enters a
four-entry queue. From its head the radio reads the
descriptor again as a one-beat burst and gives the MPDU an entry, which holds
its sequence number, TID, last flag, and later its length, payload address
and error flag. Entries are used in order through five pointers: allocated,
filled (descriptor returned), given to the stream, payload issued and payload
done. An entry is free again once the stream has taken its descriptor and
its payload is staged or passed over.

Payload is read in bursts of up to 16 beats that never cross a 4 KB boundary.
A burst is issued only when its words fit into the free part of the region,
and those words stay reserved until the stream returns them on
``release_words``. Payload requests go ahead of descriptor re-reads. Each
radio can have 16 bursts in flight, and a queue records for each one whether
it is a re-read and whether it ends its MPDU. Beats of one ID return in
order, so the head of that queue tells what each beat is.

A returned descriptor fills its entry, and the entry's ``info_data`` is
offered to the stream from then on. Payload beats are written at the radio's
write pointer, which runs round the region, so every MPDU's payload starts
on a new word. The last beat of an MPDU's last burst gives ``end_valid`` when
staging takes it.

The stream keeps at most four errored MPDU ends for each radio
(``unit_frame.rst``). While a radio's queue is full (``error_full[r]``), the
last beat of its next errored MPDU waits in the staging register, and beats
behind it wait in the fabric FIFO. Descriptor and walk beats still pass. The
stream empties the queue from words that are already staged, because every
word that an errored end's FCS word needs belongs to that MPDU or the next
one, which are staged ahead of the waiting beat.

Signals indexed by the beat's ID have a fourth, constant entry for the walk's
ID 3, so that no read passes the end of an array.

``settled[r]`` tells the stream that a PPDU of radio r may start, because its
fetch is as far ahead as it can get. It is high when every allocated entry has
its payload staged or passed over, and either no PPDU of the radio still has
commands to come or every entry waits for the stream. It is also high when the
next burst does not fit into the region and no burst is in flight. The flag is
registered, and it is low in the cycle after the stream takes a header with
MPDUs for the radio, so that a new PPDU is never started on the flag of the
one before. It is also high while the radio's errored end waits for room in
the stream's queue, since the fetch can then get no further ahead and the PPDU
must start to drain the queue.

AXI manager
-----------

The manager takes commands from four FIFOs, one for each radio (ID 0 to 2)
and one for the walk (ID 3), in round-robin order. A command is
``{generation, address 39:4, length}`` and is loaded into the AR register,
which holds it on the port until ``axi_arready``. At most 16 bursts are
outstanding, counted from the load into the AR register to the last beat of
the burst.

``axi_rready`` is registered and is high while the fabric FIFO has more than
four free entries, a margin that covers the beats already accepted. Each beat
is registered at the port with its ID, RLAST and RRESP bit 1, which marks
SLVERR and DECERR alike, and is written into the fabric FIFO in the next
cycle.

For each radio, clk_noc keeps the generation bit of every open burst in a
16-entry ring, read back for the beats as the bursts complete. When an ID's
reset reaches clk_noc (the core reset for every ID, a PHY reset for its
radio), every open burst of the ID becomes dead, and so does an address
already in the AR register, which stays on the port until it is accepted, as
AXI requires. Beats of dead bursts are dropped at the port register, and the
ID issues no new address until its last dead burst has completed.

Crossings
---------

The command FIFOs are ``txagg_async_fifo`` instances of four entries and 41
bits in flip-flops. The fabric FIFO is a ``txagg_async_fifo_ram`` of 128
entries, with the data in ``txagg_sram_2c_128x128`` and five side bits (ID,
generation, last, error) in flip-flops.

Both FIFO types pass Gray-coded pointers through ``txagg_sync``, two flops a
bit. Each side has its own reset and drives its valid or ready low while in
reset. A side returns its pointer to zero only while it is in reset and sees
the other side in reset too, through two flops of its own, so the far side
never sees a pointer jump. The RAM version captures the macro's read data in a
register with no logic in front of it and feeds an output queue (four entries
here) with one credit for each entry, so that it delivers one beat in every
cycle. Its write side counts free entries from the synchronized read pointer,
and reports 0 while in reset.

=====  ========  ===================================================================
Stage  Clock     Work
=====  ========  ===================================================================
R      clk_noc   beat registered at the port
W      clk_noc   dead bursts dropped, generation added, beat written into the FIFO
--     clk_core  write pointer synchronized, two flops
0      clk_core  read address into the macros, side bits read
1      clk_core  macro data captured next to the macros
2      clk_core  beat written into the output queue
3      clk_core  beat taken, stale check, radio's write address, staging register
4      clk_core  ``stage_wr_valid`` to staging, or ``desc_valid`` for a walk beat
=====  ========  ===================================================================

The staging register holds one word until ``stage_wr_ready``. A payload
beat at the head of the output queue waits meanwhile.

Errors
------

A payload beat with an error is written like any other, and its MPDU's
``end_error`` is set, so the stream inverts the FCS. Each such beat gives
``event_payload_error``.

A re-read that returns an error marks its entry. The entry's payload is not
fetched, and its ``info_data`` goes to the stream with ``desc_error`` set,
which ends the MPDUs of the PPDU there. Unless the entry is the PPDU's last,
the radio allocates nothing in the next cycle. It then marks dead the later
entries of the PPDU up to its last, and if that last MPDU has no entry yet,
drops queued commands up to and including the PPDU's last command. Dead
entries are passed over for both the stream and the payload, and their
descriptors report no error. A re-read error on a live entry gives
``event_desc_error``.

Both events are registered, and ``error_info`` is loaded in the same cycle
with bit 31 set for payload, the radio in bits 29:28, the TID in bits 20:12
and the sequence number in bits 11:0. Walk beats are passed to the packer
with ``desc_error`` and give no event here, since the packer reports the walk
errors that it examines.

Resets
------

A radio is flushed while the core, clk_noc or the radio's PHY domain is in
reset, as seen in clk_core. Its queue, entries, reserved words and burst
record are emptied, and its write pointer returns to the region base. Its
command FIFO is held in reset on both sides, and a staging write of the radio
still waiting is dropped. Each radio also has a generation bit, which toggles
when a flush starts and travels with every command and beat. A beat whose
generation differs from the radio's, or that arrives during the flush, is
taken from the fabric FIFO and dropped. This catches the beats that were in
the fabric FIFO, or on their way into it, when the flush ended, because the
two domains see a reset at different edges.

MPDU commands of a PPDU whose header the stream took before or during a
flush are taken and dropped up to the PPDU's last command, because the
stream has lost that PPDU or will end it aborted. Commands of a flushed
radio are also taken and dropped while the flush lasts.

=========  ==========================================================================
Reset      Effect in the fetcher
=========  ==========================================================================
core       Every radio is flushed. In clk_noc every ID's bursts become dead,
           ``axi_rready`` stays high so that their beats drain, and the command
           FIFOs and the fabric FIFO's write side are held in reset.
noc        The AXI manager and the clk_noc side of every FIFO are reset, with
           ``axi_arvalid`` and ``axi_rready`` low. In clk_core every radio is
           flushed and the core side of every FIFO is held in reset.
phyN       The radio is flushed. In clk_noc its bursts become dead and its command
           FIFO is held in reset.
=========  ==========================================================================

Receive DMA pipe
----------------

``txagg_rxdma_pipe`` passes ``rxdma_in_data`` and ``rxdma_in_valid`` through
two register stages on clk_noc, placed in the north and south halves of the
corridor. Only the valid bits are reset, and ``out_valid`` is also gated with
``rst_n``, so it is low from the edge at which the synchronized clk_noc reset
falls.
