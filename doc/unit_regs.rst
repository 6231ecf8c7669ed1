Registers
=========

The register block ``txagg_regs`` has an APB side, ``txagg_regs_apb``, on
clk_apb and a core side, ``txagg_regs_core``, on clk_core. The APB side holds
ID, TABLE_SELECT and TABLE_DATA0 to TABLE_DATA3 and answers every access. The
core side holds every register marked core in ``interface.rst``, the
completion queue and the table bus. An access to a core register crosses as
a four-phase request and acknowledge, and ``irq`` crosses back through two
flops.

Ports
-----

===================  =====  ===  =================================================
Port                 Width  Dir  Meaning
===================  =====  ===  =================================================
apb_clk              1      in   clk_apb
apb_rst_n            1      in   APB reset, synchronized into clk_apb
apb_core_rst_n       1      in   core reset, synchronized into clk_apb
apb_*                --     --   the APB slave of ``interface.rst``
irq                  1      out  interrupt, on clk_apb
clk, rst_n           1      in   clk_core and the synchronized core reset
core_apb_rst_n       1      in   APB reset, synchronized into clk_core
table_valid          1      out  a table access, held until its acknowledge
table_write          1      out
table_select         2      out  0 TID_STATE, 1 HEAD, 2 STATION, 3 SESSION
table_index          10     out
table_wdata          128    out  TABLE_DATA as it was when the access started
table_ack_sched      1      in   acknowledge for select 0 and 1
table_rdata_sched    128    in
table_ack_pack       1      in   acknowledge for select 2
table_rdata_pack     128    in
table_ack_window     1      in   acknowledge for select 3
table_rdata_window   128    in
control_enable       1      out  CONTROL.ENABLE
control_smpdu        1      out  CONTROL.SMPDU, to the framing stream
station_write        1      out  a STATION write completed
station_index        6      out  its station, table index bits 6:1
event_word           1      in   stream, counted in STREAM_WORDS
event_demand         1      in   stream, counted in DEMAND_CYCLES
event_stale          1      in   window manager
event_discard        1      in   scheduler
event_unfit          1      in   scheduler, with unfit_tid
unfit_tid            9      in
event_desc_error     1      in   fetcher, descriptor re-read error
event_payload_error  1      in   fetcher, payload error
error_info           32     in   fetcher, valid with either of its events
pack_desc_error      1      in   packer, walk descriptor error
pack_error_info      32     in   packer, valid with pack_desc_error
event_abort          1      in   stream, a PPDU ended with ``PFX_abort``
cq_valid             1      in   completion entry from the window manager
cq_ready             1      out  the queue has room
cq_entry             32     in
===================  =====  ===  =================================================

APB side
--------

The address is decoded in the setup phase, and the access phase runs from
flip-flops. An access to an APB-side register completes in its first access
cycle, and so does an access to an address not listed, with PSLVERR. A write
to ID is ignored. A transfer whose setup phase fell within the APB reset is
decoded in its first access cycle and completes one cycle later.

For a core register the APB side raises ``req`` in the first access cycle,
with the register's index (address bits 6:2), the write flag and the write
data. TABLE_SELECT and TABLE_DATA go to the core side as they are. None of
these fields has a synchronizer. They hold while ``req`` is high, and the core
side uses them only after ``req`` has passed two flops.

=====  ========  =================================================================
Step   Clock     Work
=====  ========  =================================================================
1      clk_apb   setup phase, address decoded and local read data registered
2      clk_apb   first access cycle, ``req`` raised
--     clk_core  ``req`` synchronized, two flops
3      clk_core  start: register read or written, or a table access begun
4      clk_core  ``ack`` raised, the next cycle or on the table's acknowledge
--     clk_apb   ``ack`` synchronized, two flops
5      clk_apb   ``req`` dropped, read data taken, TABLE_DATA loaded after a read
6      clk_apb   ``pready``, with ``pslverr`` for a refused table command
=====  ========  =================================================================

The response (read data, error flag, table data) is loaded at the start or on
the table's acknowledge and holds until the next start. It also crosses
without synchronizers, because the APB side reads it only once ``ack`` has
passed two flops. The core side drops ``ack`` when it sees ``req`` low, and
the APB side raises no new request until it sees ``ack`` low.

Core registers
--------------

A read returns the register's value in the start cycle, and a write takes
effect in the start cycle. An event in the same cycle as a write of one to
its IRQ_STATUS bit leaves the bit set, and COUNTER_CLEAR wins over an event
in its cycle. The four counters are 32 bits and wrap.

=======  ==============  ==========================================================
Bit      IRQ_STATUS      Set by
=======  ==============  ==========================================================
0        DESC_ERROR      ``event_desc_error`` or ``pack_desc_error``
1        PAYLOAD_ERROR   ``event_payload_error``
2        UNFIT           ``event_unfit``
3        CQ_NOT_EMPTY    the queue's count, not stored
4        BA_STALE        ``event_stale``
5        TXOP_DISCARD    ``event_discard``
6        PPDU_ABORT      ``event_abort``
7        CORE_RESET      the core reset, which holds it set
=======  ==============  ==========================================================

ERROR_INFO takes ``error_info`` with either fetcher event, and otherwise
``pack_error_info`` with ``pack_desc_error``, so the fetcher's error wins when
both come in one cycle. UNFIT_TID takes ``unfit_tid`` and its valid bit with
``event_unfit``.

CONTROL holds ENABLE in bit 0 and SMPDU in bit 1. A write loads both bits, a
read returns both, and each bit drives its output (``control_enable``,
``control_smpdu``) straight from its flop. Release 1.0 has no SMPDU flop, and
its CONTROL bit 1 reads 0.

``irq`` is registered on clk_core as ``(IRQ_STATUS & IRQ_ENABLE) != 0`` and
passes two flops into clk_apb, which are held low while either the APB or the
core domain is in reset as seen in clk_apb.

Completion queue
----------------

The queue holds 32 entries in flip-flops. ``cq_ready`` is low while it is
full or the core is in reset. A CQ_DATA read pops the oldest entry at the
start and returns it with bit 31 set, or returns 0 when the queue is empty.
A push in the same cycle is not yet seen by the read.

Table access
------------

A write to TABLE_COMMAND is checked at the start: the command must be 1 or
2, the table 0 to 3, the index within the table, and a SESSION write must
have a window size code of 4 or less. A refused command completes with
PSLVERR and starts no access. Otherwise the select, index and TABLE_DATA are
registered, and ``table_valid`` is held until the owning unit's acknowledge.
A read then loads TABLE_DATA from the unit's read data. A completed STATION
write pulses ``station_write`` with the station in ``station_index``. No
access starts while a table access is in progress.

Resets
------

=========  ==========================================================================
Reset      Effect
=========  ==========================================================================
core       Every core register, the completion queue and the table bus are
           reset. IRQ_ENABLE and IRQ_STATUS reset to 0x80, every other register
           to 0. The APB side drops ``req`` and completes a core access at once
           with PSLVERR while the core reset is seen in clk_apb.
apb        TABLE_SELECT, TABLE_DATA and the APB side's state are cleared, and
           the core side's request synchronizer and acknowledge are reset, so
           a request not yet started is abandoned. A table access already
           started still completes on the table bus, and no new access
           starts before it has.
=========  ==========================================================================

Every reset reaches this block through ``txagg_reset_sync``, two flops on
both edges, whose output is held released in test mode so that the scan
chains can shift.
