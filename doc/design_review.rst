Melanite-TXAGG design review
============================

The plan and the specification's limits were read against the requirements,
and every fault below was shown with a concrete case. Rows R1 to R14 come from
the first reading, which worked through ordinary operation, limits, errors,
mode changes and the budgets. Rows C1 to C6 come from a second reading of the
plan. Rows F1 to F3 come after the RTL freeze: two defects of the frozen RTL,
each fixed with the bench run that shows it, and a model that had fallen
behind the RTL. Rows G1 to G7 belong to release 1.2, the 1.25 GHz speed grade:
G1 to G5 come from the reading of the grade's plan and limits before its first
layout, G6 from the frozen check of its first layout and G7 from the spare
sets' measured share. Rows P1 to P5 belong to release 1.3, the clock gating
of the grade, from the reading of its plan, and P6 to P12 from the reading of
its RTL patch (``eco/lp_rtl.patch``) against the requirements and the plan
before the patch landed. Rows D1 to D6 come from the reading of release
1.3.1's RTL patch (``eco/ports_rtl.patch``) against the requirements, the
plan and the specification, before its sign-off. Each fix is now part of the specification or the plan. The testbench
runs named below are described in ``testbench.rst``, and the layout runs in
``runs/``. A check that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Three radios run long A-MPDUs from one shared staging pool of 1,024
       words. Freed space is granted in turn, and the 2.4 GHz radio drains
       0.038 words per core cycle against a grant of 0.088. Within about
       20,000 cycles the pool holds mostly its words, and the 6 GHz port runs
       at a quarter of its rate and underruns.
     - serious
     - A staging region for each radio (512 words for 6 GHz, 256 each for 5
       and 2.4 GHz) with its own pointers, and a fetch command queue for each
       radio.
     - workload run with three radios and long A-MPDUs, asserting that no PHY
       port idles inside a PPDU
   * - R2
     - The throughput figure counted the cycles in which the arbiter could
       issue, so a stream with one stall in every MPDU still read 16.
     - serious
     - The denominator counts demand cycles from the radios' state, the word
       count is checked against the bytes at the PHY ports, and no port may
       idle inside a PPDU. 16 bytes per cycle is stated as the peak, beside
       the PHY bound (4.48 GB/s) and the AXI bound (12.8 GB/s).
     - workload run's figure and its check of STREAM_WORDS against the words
       at the ports; a planted stall in every 16 cycles took the stream's own
       figure to 14.9 in its unit bench, and a fault entry that plants it for
       sign-off is still planned
   * - R3
     - A voice TXOP on the 5 GHz radio picked a background TID with a larger
       deficit, so voice could wait without bound.
     - serious
     - Candidates are masked by the TXOP's access category through the TID to
       access category map.
     - scheduling run with queues of every access category on one station
   * - R4
     - A station at 8.6 Mb/s with an 11,454-byte head MPDU and a 5,484 us
       TXOP has a budget of 5,895 bytes. The packer admits nothing, the
       deficit is not charged, and the same TID wins every later TXOP on the
       radio.
     - serious
     - A TID that admits nothing is excluded for the TXOP and the scheduler
       passes again. A head that can never fit sets UNFIT and stays excluded
       until software writes its TID_STATE or STATION entry.
     - scheduling run with one unfittable head beside fittable TIDs on the
       same radio
   * - R5
     - SN 100 to 109 are sent and all but 107 are acknowledged, with nothing
       new queued. With a non-empty queue as the rule, SN 107 is never resent.
       Read the other way, a TXOP before the result resends every MPDU in
       flight.
     - serious
     - A candidate has new or unacknowledged MPDUs and no result pending. The
       session's pending flag is set by the walk's commit and cleared by a
       result, a no-block-ack result or the PPDU's abort.
     - scheduling run with SN 100 to 109, only SN 107 lost, and a TXOP start
       between framing and the result
   * - R6
     - ``rst_phy5_n`` alone with 10 words queued resets the read pointer from
       90 to 0, the core side counts 100 words in a 64-entry FIFO, and stale
       words reach the radio. A core reset during an APB read hangs the bus.
       A noc reset with 16 bursts outstanding leaves 256 staging words
       reserved.
     - serious
     - Each reset is synchronized into every domain that it shares a crossing
       with, and both ends of each FIFO and handshake reset together. Radio
       contexts and staging regions are flushed, the PPDU in progress ends
       aborted, a TXOP start for a radio in reset is discarded and counted, a
       core access during a core reset gets PSLVERR, and clk_noc is reset with
       the fabric.
     - reset_core and reset_phy runs, each reset alone in mid-traffic with
       accesses in the first cycle after it ends, and signoff crossings of
       run r05
   * - R7
     - ``rst_core_n`` falls 0.3 ns after an edge with ``ba_valid`` and
       ``ba_ready`` high. The MAC counts the beat, but the window manager's
       input register is reset and the beat is lost. ``axi_arvalid`` stays
       high into the noc reset.
     - serious
     - Every valid and ready output is low while the logic behind it is in
       reset, and both come from the same synchronized reset (as changed by
       C6).
     - reset_core and reset_phy runs, asserting and releasing each reset at a
       random phase, with a TXOP and a block-ack beat held through the core
       reset
   * - R8
     - The fabric FIFO carried only the 128 data bits, so a DECERR on a
       descriptor was used as a descriptor and an SLVERR on payload went out
       with a valid FCS.
     - serious
     - RRESP and the beat's tag cross in a flop side FIFO. A descriptor error
       ends the walk before that MPDU, and a payload error inverts that MPDU's
       FCS. Both set a status bit and raise ``irq``.
     - errors run with error responses on walk, re-read and payload beats
   * - R9
     - Window of 1,024 at start 0. PPDU A (SN 0 to 999) is acknowledged but
       for SN 10, the start moves to 10, and PPDU B adds SN 1,000 to 1,033. A
       duplicate of result A clears the bits that now hold SN 1,024 to 1,033.
       A result with SSN 50 leaves bit 10 set for ever.
     - serious
     - With d = (SSN - window start) mod 4,096, a result wholly behind the window
       is stale (as refined by C1), MPDUs before an SSN ahead of the start are retired as failed,
       and only bits between the start and the next sequence number are
       cleared.
     - window run with duplicate, stale and ahead-of-window results, and the
       window protocol models (``unit_window.rst``)
   * - R10
     - Macros draw 55 mW and logic about 25 mW on 48,900 um2, and the PHY
       FIFO stack put 12 mW on 1,404 um2 in a die corner. A sheet model fed at
       single points on a 50 um grid gave a worst drop of 3.7 to 4.9%.
     - serious (estimate)
     - Feeds are bump footprints, the PHY FIFOs form a row along the south
       edge off the corner, and the M8 and M9 straps are set by an IR run on
       the floorplan before the outline is frozen.
     - signoff IR of run r05: VDD 3.90% and VSS 4.87%, over the limit; the
       early IR run on the floorplan was not made. Four grids were tried on
       the routed layout of r05 instead (runs/r07), and with wide M8 and M9
       straps and dense M5 over the macros the whole sign-off of r09 read
       VDD 1.73% and VSS 2.65% (estimates)
   * - R11
     - The west side needs 142 um and the corridor 25 um, leaving 104 um. The
       bitmap group (80.5 um) and two PHY FIFO columns (30.7 um) had to stack,
       needing 177.6 um of the 180.5 um core height, and under 7,170 um2 of
       cells the core was too short. Macros also covered the east edge, where
       the PHY pins need M4.
     - serious
     - The PHY FIFOs form one 28 um row of three facing pairs along the south
       edge, so the east side needs 121.6 um of height. If the first
       synthesis gives a core too small for the plan, the floorplan is
       redesigned and the outline rule stays.
     - the placed floorplans of runs r03 and r05 and the floorplan check in
       CI; the synthesized core came out 313.6 x 209.0 um, and the groups fit
       as planned
   * - R12
     - The specification's cell ceiling of 100,000 was read as the size bar
       in place of 50,000.
     - not adopted
     - The cell figure is an estimate. The ceiling is twice it because
       synthesis settings alone move the count by about half. The design is
       still sized to about 50,000 cells through ``SCHED_CANDIDATES``.
     - run r01: 94,118 cells at SCHED_CANDIDATES 16, reported against
       50,000 in the README
   * - R13
     - The clk_core period of 0.941176 ns lies below the exact 0.9411765 ns,
       and uncertainties of 0.02824 and 0.04688 ns lie above 3%.
     - minor
     - Taken into the limits: the uncertainties are 0.028235 and 0.046875 ns.
       The period stays, being within the timer's rounding.
     - signoff lock, and the routed timing of run r05
   * - R14
     - A crossing bound of 0.94 ns with ``-ignore_clock_latency`` and 80 ps
       of source skew lets the bits of a Gray pointer launched on clk_core
       arrive up to about 0.97 ns apart, more than the source period.
     - minor
     - Taken into the limits: the crossing bound is 0.6 ns, which keeps the
       worst spread at 0.76 ns.
     - signoff crossings and the routed timing of run r05
   * - C1
     - Window start 100 with SN 100 to 163 in flight. The recipient's
       scoreboard lags and answers with SSN 80 and a 64-bit bitmap. The
       result was dropped as stale, its acknowledgements were lost, and the
       session stalled.
     - serious
     - Fixed in the specification: with b = 4,096 - d, a result is dropped
       only when b is at least the bitmap length. Otherwise its bits from b
       onwards are applied. The pending flag is cleared in both cases.
     - window run with SSN behind the start by less than, exactly and more
       than the bitmap length, and the window protocol models
   * - C2
     - ``rst_phy5_n`` is asserted with payload bursts of radio 1 outstanding.
       After the reset their beats return and are staged as payload of the
       radio's next PPDU.
     - serious
     - The record of outstanding bursts is kept in clk_noc. Bursts of the
       reset radio are marked dead and their beats discarded, and no new
       fetch for that radio is issued until the last of them has returned.
     - reset_phy and reset_core runs, with each reset while bursts are
       outstanding on a slow memory and the later PPDUs checked byte for byte
   * - C3
     - A walk admits ten MPDUs and the header announces their length. The
       re-read of the fourth descriptor returns SLVERR, and the PPDU ends after
       three MPDUs, shorter than its header.
     - serious
     - The PPDU is filled to its announced length with EOF padding delimiters
       and ends normally. The MPDUs not sent stay unacknowledged, and the
       header's MPDU count may exceed the MPDUs sent.
     - errors run with an error on the re-read of the third descriptor of a
       PPDU of at least four MPDUs
   * - C4
     - ``rst_noc_n`` is asserted while a walk waits for its descriptor beats.
       The reads are lost in the fabric, and the core waits for them without
       end.
     - serious
     - A noc reset, as seen in clk_core, aborts every walk and every PPDU
       that waits for AXI data. They are marked aborted, their sessions'
       pending flags are cleared and their staging space is released.
     - reset_core run, with a noc reset during a PPDU's fetch, and twice a
       noc reset while a walk's descriptor beats are outstanding (the
       memory returns 1 to 40 of them)
   * - C5
     - 52-byte MPDUs give 60-byte subframes. The payload takes four staging
       words, the last holding 4 bytes, so four reads give 60 bytes and the
       stream reaches only 15.0 bytes per cycle.
     - serious
     - Two consecutive staging words (in different banks) are read in each
       cycle and aligned to output words before the CRC, and one MPDU's end
       and the next one's start are folded into the same cycle.
     - workload run with runs of 52-byte MPDUs and every length remainder
       modulo 16, figure at 16
   * - C6
     - ``rst_core_n`` is asserted asynchronously just before a clk_core edge
       and drops ``ba_ready`` inside the setup window of the MAC, which is
       not in reset.
     - serious
     - Both edges of every reset are synchronized into each domain that uses
       it. The port's valid and ready and the logic behind them are reset
       from the same registered signal, so they change at one clock edge.
     - reset_core and reset_phy runs, asserting each reset at a random phase
       and checking that no transfer completes while a port is in reset, and
       signoff crossings of run r05
   * - F1
     - Six MPDUs of one PPDU each get SLVERR on a payload beat, and the PHY
       port holds ``ready`` low, so the fetcher stages all six before the
       stream sends the first FCS. The stream's queue of errored ends holds
       four entries per radio, and the fifth and sixth MPDUs go out with a
       good FCS, which the receiver accepts.
     - serious
     - While the queue of a radio is full, the fetcher holds the staging
       write of that radio's next errored end, and ``settled`` lets the PPDU
       start so that the stream drains the queue (``unit_fetch.rst``).
     - errors_burst and errors_radios runs, which fail on the frozen RTL with
       33 and 54 errors, the first at the fifth errored MPDU
   * - F2
     - The fetch unit indexes its three-entry radio arrays with the beat's
       AXI ID, which is 3 for the walk. The value read is unused, but
       synthesis may give it any value and equivalence took it as a
       don't-care, so the proof and a four-state netlist run rest on an
       unused read.
     - minor
     - The arrays read by ID have a fourth, constant entry, and the fabric
       side selects its generation bit by a case on the ID. Synthesis now
       reports no read past an array's end.
     - equiv and rtl checks of the sign-off, and the four-state X check
   * - F3
     - The Murphi model of the window pipeline was written before the
       encoder's slot and the hold of a result's last beat were added to the
       RTL. A fault in either, such as a last beat taken while the encoder
       still holds runs of the result, was outside every model.
     - moderate
     - The model follows the RTL cycle by cycle, slot and hold included, with
       checks for a lost or repeated beat, a stale bank word, a session read
       before its write lands and a last beat held with the encoder empty.
       It finds no counterexample against the RTL (``unit_window.rst``).
     - ``make model``; a model without the hold is caught, and case M12 of
       ``tests/cases/murphi_cases.rst`` comes from it
   * - F4
     - A core reset that ends while a PHY port still holds a beat that the
       PHY has not taken is forgotten: the port sends the rest of the word
       after the reset and never ends the PPDU, although the interface
       gives it an aborted last beat. Release 1.0 has this fault.
     - serious
     - In release 1.1 each port keeps the cut in a flop until the beat on
       the port is accepted, drops the rest of the word and then sends the
       aborted last beat (``unit_phy_port.rst``). It is part of the ECO of
       1.1, and release 1.0 stays as released.
     - smpdu_reset run, which holds the port not ready across a core reset
       and fails on the 1.0 RTL and on the S-MPDU change alone
   * - G1
     - Every stage read ``constraints/func.sdc`` and ``flow/settings.tcl``
       by a fixed path, with clk_core at 941.176 ps. A grade in a folder of
       its own would have been synthesized and repaired at 941 ps and timed
       at 800 ps by sign-off.
     - blocks the grade
     - The stages take the functional SDC from ``FUNC_SDC`` and the settings,
       repair margins included, from ``FLOW_SETTINGS``, whose defaults are
       release 1.0's ``constraints/func.sdc`` and ``flow/settings.tcl``; the
       grade names ``constraints/func_1250.sdc`` and
       ``flow/settings_1250.tcl``, and the Makefile hashes the files chosen.
       Release 1.0 and the ECO of 1.1 were rebuilt with the new scripts and
       gave the released DEFs byte for byte.
     - the DEF hashes in ``runs/release_1.2.rst``
   * - G2
     - The repair margins were set for 941 ps (50 ps of setup at the clock
       tree and routing, a 60 ps setup floor under the ECO's hold buffers).
       With release 1.0's slack of +87.9 ps, 800 ps would start at about
       -49 ps, and a setup-critical pin that also misses hold gets no buffer
       from the ECO stage.
     - costs a re-run
     - The grade's netlist is synthesized at 800 ps, so it starts from its
       own slack, not from release 1.0's. The margins stay at 50 and 60 ps
       after the measured gap between the router's last timing and
       sign-off (``physical.rst``, speed grade).
     - runs r17 and r18
   * - G3
     - At 1.25 GHz the macros' clock power and the logic add about 20 mW, and
       the static drop on VSS, 2.64% at 1.0625 GHz, comes to about 2.9 to
       3.1%. The grid is built at the floorplan, and the LEF's supply pins
       are the M9 straps, so a change above M7 breaks the drop-in.
     - costs a re-run
     - The drop is estimated on the grade's placement and read on its routed
       layouts before any grid change, and a change, if one is needed, stays
       below M8.
     - the estimate of run r20, sign-off's ir in runs r17, r18 and r21
   * - G4
     - The chains are stitched right after the first global placement, so a
       spare scan flop placed later would sit on no chain and fail the chain
       check.
     - costs a re-run
     - The spare sets are made between the first global placement and the
       stitching. Their flops are clk_core scan flops and join the chains.
     - ``check_chains`` and the scan shift simulation of runs r18, r21 and r22
   * - G5
     - ``--release`` allows nothing open, so a target still missed after three
       attempts would leave no way to record the release.
     - minor
     - The release run is made with ``--release`` in any case, and its
       verdict and any pending rows go into the release record and the
       README.
     - ``runs/release_1.2.rst``
   * - G6
     - The first layout of the grade (run r16) placed its pins afresh for
       its own netlist. The frozen check against release 1.0 found 1,005 pins
       moved and 949 out of their order, so the SoC top would have to be
       wired again.
     - serious
     - The grade's floorplan copies every signal pin of release 1.0's
       floorplan, shape for shape (``PIN_SOURCE``), and stops on a pin that
       is missing or turned (``tests/cases/pins_bad_source.py``).
     - sign-off's frozen check (ports, pins, pin order, outline) in runs r17,
       r18, r21 and r22
   * - G7
     - The spare sets of r18 were placed by clustering the cells and held 12
       cells each. Measured against the plan, they made 0.28% of the
       standard-cell area, not about 1%, and left points of the core 51.9 um
       from a set, not about 30 um.
     - costs a re-run
     - The sets stand on a regular grid, less the places that are not free
       (off a row, on a macro or halo, in the corridor), with sets added
       where a point lies beyond 30 um, and hold 15 cells each: 120 sets,
       1.07%, every point off the macros and the corridor within 28.0 um.
       ``check_floorplan.tcl`` measures the share and the reach.
     - runs r20 and r21
   * - P1
     - A gate enabled only by its bank's load condition passes no clock
       while a reset is held, so a bank with a synchronous reset keeps its
       state: session 5, open with a framed PPDU, keeps its active and
       pending bits through a core reset of 62 cycles, and a block-ack
       result for it then passes the header check. The same holds for table
       data across an APB reset and for PHY FIFO pointers across a PHY
       reset.
     - serious
     - A gate's enable is the OR of every condition that loads its bank, its
       reset and clears included. The session gates take the core reset;
       the other gated banks have no reset, and the FIFO pointers are not
       gated (``physical.rst``, clock gating).
     - the lockstep runs of ``tests/shadow`` (each domain's reset alone in
       mid-traffic, every gated register against the ungated sources); the
       fault ``fault_gate_without_reset`` passes the locked bench and is
       caught by them
   * - P2
     - The summary ring and its head counter advance every cycle and have no
       enable. Gating the ring alone misaligns it with the counter, and the
       next pass grants another station's TID.
     - serious
     - The ring and the counter are not gated in release 1.3.
     - the fault ``fault_ring_gated``, caught by the bench's workload run
   * - P3
     - The workload is bound by the PHY ports (0.224 of a word per cycle),
       so the macro gates save about 73 mW and the register banks about
       4 mW, not 30 to 50 and 10 to 20.
     - minor, goal reset
     - The plan expects about 145 mW; the locked goal is 160 mW.
     - sign-off's power of releases 1.2 (r23) and 1.3 side by side
   * - P4
     - A gate is slower than the leaf buffer that it replaces and needs a
       long enable setup, so an enable loses about 110 to 120 ps against a
       flop's D input, and a bank too large for one gate would need a
       buffer level under it.
     - minor
     - The gate is ICGx8DC (33.5 ps at 25 fF, 83 ps of setup); every bank
       has one gate for each 40 registers or fewer; gates share
       parent-level buffers above them. Every enable has at least +72.1 ps
       with ideal clocks at placement.
     - the class table of run r24 and the own clock report of the routed
       layout
   * - P5
     - Scaling every current of the drop estimate by the power ratio
       overlooks that the macros' stated power does not fall.
     - minor
     - The early estimate scales only the cells' currents; the plan quotes
       the line through the sign-off points, and sign-off's ir decides.
     - ``early_drop.tcl`` in run r24, then sign-off's ir
   * - P6
     - The patch must stand on the sources of release 1.2; if 1.2 had
       changed the RTL, the patch would undo its change.
     - note
     - Release 1.2 changes no RTL, so release 1.1's patched copy is its
       source, and make applies the patches with no fuzz or offset on
       ``rtl/``.
     - ``make lp-src``
   * - P7
     - The session gate opens on the raw table request, while the session
       loads on the arbitrated take; a take without a request would lose a
       software write.
     - minor
     - The take is the request less a hold and a busy engine
       (``txagg_window.sv``), so every take is a request; the gate only opens
       in a few more cycles.
     - the lockstep runs compare every session register with the ungated
       sources in every run of the bench
   * - P8
     - Splitting the session loop into 64 processes could leave a field
       assigned without the index, driven twice, or hidden by the new local
       names.
     - minor
     - Every field of a session is indexed by its own generate block.
     - sign-off's design and structure checks, and the lockstep runs
   * - P9
     - Gates with equal clock and enable could be merged by synthesis, so
       that one gate drives 1,024 flops.
     - minor
     - Synthesis keeps every instantiated gate (141 in the netlist), each
       with the registers that the RTL gives it, at most 40.
     - ``build/lp/synth/cells.txt``, ``build/lp/place/clock_gates.txt``
   * - P10
     - A gated macro must hold its read data between reads as the ungated
       macro does.
     - minor
     - The macro models change their read data only on a read, so the held
       output is the same.
     - the lockstep runs compare each SRAM wrapper's read data
   * - P11
     - The gates' test enable needs a top input, and every simulation and
       check must read the kit's model of the gate cell.
     - minor
     - ``scan_en`` is a top input of the RTL; the bench, the four-state run
       and the lockstep runs read the kit's model of the gate.
     - ``make lp-sim``, ``lp-xcheck``, ``lp-shadow``
   * - P12
     - Arrays written under several gated clocks (the station copies and the
       capture registers) read as memories that the equivalence front end
       cannot map to flops; sign-off's rtl check stopped on them (found after
       the reading, in run r24). Names such as ``write_clk_low`` read as
       clock levels.
     - costs a re-run
     - Each gated copy is a register of its own in its generate block, with
       the arrays as wires; the wrappers' gated clocks are ``lower_write_clk``
       and so on.
     - sign-off's rtl and equiv checks
   * - D1
     - A PHY reset after the radio has ended N PPDUs (N not a multiple of
       8), with two PPDUs of sessions S1 and S2 held: the end-token FIFO's
       write side takes the PHY reset and its read side only the core
       reset, so the write pointer returns to 0, the core reads tokens that
       no PPDU gave, and one session stays pending.
     - blocking as read
     - The case does not fail: the two-clock FIFO clears a side's pointer
       only while the other side is in reset as well, so a PHY reset alone
       leaves both pointers where they are. A unit bench of both wirings
       under 4,000 random resets gave equal outputs. The write side now
       takes the core reset alone, which states the rule directly.
     - phy_end_tokens (passes with either wiring)
   * - D2
     - Starts A and B of radio 0 and then C of radio 2: B waits for room
       until A's last MPDU command is taken, at the 2.4 GHz port's pace,
       and C waits behind B, against the texts that no PHY port holds a
       start of another radio.
     - costs a re-run
     - The request queue gives the scheduler the oldest start whose radio
       has room, so C passes B and starts as it would with radio 0 idle
       (release 1.3.2, plan rows Q1 and Q9), unless walk beats wait behind
       a fifth MPDU with a payload error of radio 0 or the request queue
       is full (``interface.rst``, TXOP start). The start bound counts
       from the request taken before C, of any radio.
     - stall_tables, start_bypass
   * - D3
     - The start bound counts from the start ahead and its walk, but B of
       D2 can exceed it by the rest of A's PPDU, and the wait for room is
       not visible at a port.
     - minor
     - The bound also counts from the last beat on the port of the PPDU of
       the previous start of the same radio.
     - stall_tables
   * - D4
     - The parked walk of the window manager has one gate for 43 registers,
       above the 40 of the gate rule, and the gate table lists neither it
       nor the stream's notice gates.
     - minor
     - The parked walk takes the free clock, loaded in PARK: split over two
       gates, its registers came first on the tree and clk_core's skew
       reached 85.7 ps (run r29). The gate table lists the stream's two
       notice gates.
     - r29, ``build/lp/place/clock_gates.txt``
   * - D5
     - About 3,700 added flops and 1,700 to 1,800 um2 against the fixed
       outline are not derived, and the packer grows beside the densest
       unit.
     - minor
     - The plan gives the registers by unit from synthesis; the trial
       layouts measured the placement (run r29).
     - r29
   * - D6
     - From the patch alone: a request that runs while a result is parked
       rewrites the result's pending state; a bitmap beat taken in the
       parking cycle; a PARK write-back of the work word before it holds
       the word read.
     - not shown
     - Not shown to fail. The window pipeline model holds the park, the
       saved walk and the resume, and checks the bitmap after every result,
       with no error; a beat taken in the parking cycle was not worked
       separately.
     - ``make model``, cq_full_write
