=====================================
Vercelli-GFPM design review
=====================================

1 Result
========

The architecture plan was reviewed before design work by working concrete cases
through it, and only faults that could be shown with a failing case were kept.
Rows R1 to R15 are the findings of that review and rows S1 to S6 further cases
found by a second reading of the plan. Rows A1 to A5 are the changes that the
fixes made to the plan, each entered with the case worked through the changed
design. Rows I1 to I15 and I18 to I21 are changes settled during
implementation. Rows I16 and I17 give the surviving mutants of sign-off's draw,
which change no output, and row I22 one from another draw that no run within
the interface specification can reach. Rows I23 to I26 are the findings of a
review of the clock-gating plan (specification, section 11.1) by a reviewer
who had no part in it, before its RTL, row I27 gives the surviving
mutants of the gated RTL, and row I28 a layout fault of the gated design
found by sign-off's DRC. Rows I29 to I33 are the findings of a review of
ECO 1's plan (specification, section 14) by a reviewer who had no part in it;
the review read a first form of the ECO's script too, which was written
alongside the plan. Rows I34 and I35 were settled while ECO 1 was built. The specification and the interface specification state
the design after all of them.

A testbench run that covers a row is named by its ``+test=`` name, with what it
does for that row in parentheses. Other checks are named by their script or by
the sign-off check. Where the behaviour cannot be seen at the ports, the row says
that the run or assertion named covers it only in part.

2 Findings of the first review
==============================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - GFP-T at N = 2 with frames padded to 18 words. One response needs the
       end of one frame (words 16 and 17) and the start of the next (words 18
       to 20), but words 16 and 20 are in the same macro, so only 30 stream
       bytes can be read. Any pad shortens some response in this way.
     - serious
     - No pad. The buffer holds the stream byte for byte, words are written
       whole, and the partial last word is published with the commit pointer
       (I7 gives the one rewrite). A residue word and four new words always
       cover 32 bytes.
     - ``offsets`` (one channel requested every clk_quarter cycle, frames ending
       at every byte offset) and ``frames`` (smallest GFP-F payloads)
   * - R2
     - A scrambler placed after the framer ran over pad bytes, so its state at
       the next type field held pad bits and every later frame failed to
       descramble.
     - serious
     - The scrambler works on payload-area bytes ahead of the gearbox, the core
       header excluded. A drop restores the state saved at the last commit.
     - the descrambling checker of every run, with drops in ``buffer``
       (overflow) and ``frames`` (oversize)
   * - R3
     - GFP-T at N = 3 with one channel in every client slot writes 27 words in
       24 cycles, five of them in two cycles at a frame end, into a path that
       took one word per cycle.
     - serious
     - The words of a cycle are written in that cycle through four write lanes
       (A1), which replaced the planned write queue.
     - ``frames`` (one channel in 19 of every 24 client slots at each N from 2
       to 7) and ``burst``
   * - R4
     - A GFP-F payload of 1,020 bytes needs 129 words in a buffer of 128. The
       frame never commits, nothing is released, and pkt_ready stays low for
       every channel.
     - serious
     - A frame is dropped at the word that passes 1,016 bytes, the rest of the
       packet is discarded and the drop is counted. Pointers carry a wrap bit.
     - ``frames`` (largest payloads pass, one byte more is dropped, another
       channel flows)
   * - R5
     - The release pointer, taken from the lookup stage, let the write side
       overwrite a row one core cycle before the macro read it.
     - serious
     - The release pointer is taken from the stage after the macro read.
     - ``buffer`` (reads and writes back to back at a full buffer), and the
       row_conflict assertion in gfpm_rabuf in every run. The ports show a
       conflict only when it corrupts a sent byte, so the run covers it only in
       part.
   * - R6
     - rst_quarter_n alone in mid-frame. The framer went on and wrote the
       frame's tail at word 0, which the read side took as a core header.
     - serious
     - After a buffer is emptied, the channel's next frame starts at its next
       client block or its next pkt_sop.
     - ``resets`` (rst_core_n and rst_quarter_n alone, released at each
       superblock of a frame)
   * - R7
     - rst_core_n in phase 3 cleared a published pointer on an edge that is
       also a clk_quarter edge, so RTL saw 0 and the netlist the old value.
     - serious
     - Phase-rule registers take their reset as a load in their allowed phase,
       and the minimum reset length covers that wait.
     - ``reset_minimum`` (each reset in each phase) and the phase-rule
       assertions. The race shows only between RTL and netlist, so the RTL run
       covers it only in part. The sign-off run of the testbench on the
       netlists completes it.
   * - R8
     - "Loaded in phase 1" coded as an enable of phase 1 changed the register
       two core cycles before the clk_quarter edge, while STA allowed three.
     - serious
     - The rule is stated by edge (the register changes only on the edge that
       begins phase 1, or phases 1 and 3), and an assertion on each register's
       output checks it.
     - the phase-rule assertions, and the testbench's check that each divided
       output changes only on its own edge, in every run. The internal
       registers are not visible at the ports, so the output check covers them
       only in part.
   * - R9
     - rst_half_n falling just before an AXI write handshake. The write was
       taken by logic under reset and no response came. The same holds for a
       packet beat and for ODU requests in flight.
     - serious
     - Each synchronizer gives a port stop at once and the logic reset a fixed
       four cycles later (S5), so every transfer taken before the stop is
       absorbed or answered.
     - ``axi`` (a write in each half cycle around rst_half_n), ``resets`` (a
       transfer on every port in the first cycle after each reset) and
       ``reset_minimum``
   * - R10
     - Four clusters of 28.7 um with halos need 125 um, but the macro band was
       110 um wide and overlapped the east column.
     - serious
     - 12 um channels, a band from x 45 to 165.9 in a core of 191.7 um, the
       read side in the east and the odu pins on the east edge above the band.
     - scripts/check_floorplan.tcl in ``make check`` (macro places,
       orientations, channel widths, pin sides)
   * - R11
     - 64-byte packets with pFCS padded to 10 words for 8 load slots need one
       write per core cycle at 80% load.
     - serious
     - No pad, and load counted in words received. Written words stay under
       0.95 per core cycle for packets of 64 bytes or more (specification,
       section 7).
     - ``workload`` (79% load, 64-byte packets included)
   * - R12
     - At 20 or 24 channels a channel gets 100 or 84 words, and two frames at
       N = 6 or N = 5 no longer fit.
     - serious
     - NUM_CHANNELS is 12 or 16 only.
     - ``make synth`` at both values (run S1 in ``runs/``). The sizing itself
       is arithmetic in specification, section 1, and every run uses the
       default of 12, so the 16-channel build is covered only in part.
   * - R13
     - The phase-enabled captures into clk_core had a setup multiplier without
       the matching hold multiplier.
     - minor
     - Setup 2 or 4 -end paired with hold 1 or 3 -end. The design as built has
       no phase-enabled capture, and every divided-to-core transfer is a plain
       capture.
     - the sign-off exceptions and sdc checks, and timing in both modes
   * - R14
     - At 12 channels, channel numbers 12 to 15 alias the rows of other
       channels.
     - minor
     - Channels at or above NUM_CHANNELS are discarded and counted at the
       inputs and answered with idle frames.
     - ``errors`` (channels 12 to 15 on every port and in the registers)
   * - R15
     - After an idle gap that began mid-word, a frame starts up to 11 bytes
       into the first response after its commit, because its first word must
       be read again.
     - minor
     - None needed. It is the stream's rule (specification, section 6.2, rule
       4).
     - ``offsets``, and the frame-position check of every run

3 Second reading
================

The cases found by the second reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The read pointer is at 61 and the commit pointer at 95. After a response
       the pointer is at 93 in word 11, which came from the published partial
       word without byte 95. The next frame is committed and byte 95 written.
       The next response needs words 11 to 15, with 11 and 15 in one macro, so
       the stale residue would be sent and the far end would lose delineation.
     - serious
     - The residue keeps its count of valid bytes. The next response sends
       bytes 93 and 94, then idle frames from byte 2, and the next frame starts
       at byte 10 (the first idle boundary at or after 95 mod 8), with word 11
       read again from its macro.
     - ``offsets`` (commits at varied times against the read pointer)
   * - S2
     - A GFP-T channel in consecutive cycles. The type field of frame C was
       scrambled in the cycle that ended frame B, before a room check further
       down dropped B. C was scrambled from bits that were never sent, failed
       its tHEC at the far end and was lost without a count.
     - serious
     - GFP-T checks room for the whole frame before any of its bytes is
       scrambled (A2). For GFP-F the room check, the drop, the scrambler and
       the gearbox are in one stage, so the byte after a drop is scrambled from
       the restored state.
     - ``buffer`` (overflow mid-frame with the next packet following at once),
       with every later frame descrambled
   * - S3
     - The synchronizers asserted asynchronously and the logic sampled their
       outputs as data on untimed paths. A port stop inside the setup window
       could lose an accepted AXI write's response or a packet beat, and the
       core stop reached clk_half outside the phase rule.
     - serious
     - Plain two-flop synchronizers without asynchronous clear. Port stop and
       logic reset come from the last stage, and the phase rule applies where
       they cross clocks (A4).
     - the sign-off crossing check, ``resets`` and ``reset_minimum``
   * - S4
     - Sixteen GFP-T channels at N = 2 end frames in sixteen consecutive
       cycles, each pushing three words, so 32 words remain in a queue sized
       for one frame end. The client port has no back-pressure and data is
       lost.
     - serious
     - No queue. The words of a cycle are written in that cycle (A1), so no
       backlog builds. The 80% load limit is an average for throughput, and no
       window is needed for correctness.
     - ``burst`` (all 12 channels end a frame in consecutive cycles)
   * - S5
     - An AXI write response is owed and the master holds axi_bready low. The
       logic reset waited for a response that never came, so the registers
       kept their values. At power-up a response flop starting at 1 made the
       wait endless.
     - serious
     - The logic reset follows the port stop by a fixed four cycles. AW and W
       are taken together, and the master must take an owed response by the
       sixth clk_half edge after rst_half_n falls, or it may be lost.
     - ``axi`` (axi_bready held low through rst_half_n), and the four-state
       power-up simulation tests/xreset/run_xreset.sh
   * - S6
     - A GFP-T channel at N = 7 has a 477-byte frame committed, and the mapper
       has taken 64 bytes of it when the channel is disabled or rst_half_n is
       asserted. Emptying the buffer cut the frame, the far end took 413 bytes
       of idle frames as payload and lost delineation.
     - serious
     - A disable, by register or by rst_half_n, drops only the uncommitted
       frame. The buffer and its pointers are kept, and the committed frames
       are sent before idle frames (A3).
     - ``disable`` (64 bytes of a committed frame taken, then a disable by
       register or by rst_half_n)

4 Changes to the plan
=====================

The changes that the fixes made to the plan are listed below, each with the case
worked through the changed design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Change and case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - Four write lanes replace the write queue. Case: a held GFP-F header word
       needs a lane that a client block's words use in the same cycle.
     - none found
     - The words of one cycle are consecutive words of one channel and fall on
       different lanes. A held word takes any lane they leave free, and after
       one miss the framer leaves its next cycle without a client block empty,
       which reaches the lanes with every lane free (I8). Held words are kept
       for at most two frames and a third pkt_sop waits through pkt_ready, so
       nothing is lost and a client block never waits.
     - ``frames`` (smallest GFP-F payloads) and ``workload``. The lane choice
       is not visible at the ports, so they cover it only in part.
   * - A2
     - The GFP-T room check covers the whole frame, before scrambling. Case: the
       release pointer seen on clk_core lags the read side, so a frame can be
       refused that would have fitted a few cycles later.
     - none found
     - The check is conservative by the lag of a few cycles. The drop is whole
       and counted, and nothing of the frame is scrambled or written, so no
       frame is corrupted.
     - ``buffer`` (a GFP-T channel filling its buffer with no reads, then reads
       and writes back to back). The lag is not visible at the ports, so the
       run covers it only in part.
   * - A3
     - Disable and rst_half_n drop only the uncommitted frame. Case: a channel
       is re-enabled, in the other mode, while committed frames of the old mode
       are still unsent.
     - none found
     - New frames are appended behind the committed ones and the read side sends
       them in commit order. A held GFP-F header word is discarded with its
       frame.
     - ``disable``
   * - A4
     - Plain synchronizers, and the logic reset a fixed four cycles after the
       port stop. Case: the last ODU request taken before the stop is answered
       five cycles later, on the edge at which the logic reset first acts.
     - serious
     - The response pipeline is not cleared by the logic reset. It drains by
       itself because the stop blocks new requests, and a response under reset
       carries idle frames.
     - ``reset_minimum`` and ``resets``, every request answered at its fixed
       latency
   * - A5
     - The headers of a GFP-T frame are written with its first block, not with
       the previous frame's last block. Case: a frame dropped for no room, and
       the words written in the last cycle of a frame.
     - none found
     - A dropped frame writes no header, and a client block completes at most
       two words. Between frames the previous frame's tail stays in the
       published partial word, which S1 covers.
     - ``frames`` (frame structure at every N from 2 to 7)

5 Changes during implementation
===============================

The changes settled during implementation are listed below, each with the case
that led to it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Change and case
     - Severity
     - Fix or reason for none
     - Covered by
   * - I1
     - LCC polarity. The plan coded the first bit of a control byte as 1 for
       the last control character of a block, the opposite of ITU-T G.7041,
       clause 8.1.1.1, so a standard receiver would decode the wrong control
       characters.
     - serious
     - LCC is 0 for the last control character and 1 when another follows, in
       the transcoder, the reference model and the testbench.
     - ``vectors`` (reference model vectors with control characters) and the
       block decoder of every run
   * - I2
     - Superblock flag byte and restart. The order of the flags in the flag
       byte, and the fate of a block that reaches the superblock builder while
       its channel's context is held at block 0 after a disable, were left
       open.
     - minor
     - Bit 7 carries the flag of the first block. A block that arrives while
       the context is held is dropped with the uncommitted frame, so the next
       frame starts with a block taken after the enable.
     - ``vectors`` (flag byte) and ``disable`` (channels 4 and 10 disabled with
       the last block of a frame 2 to 4 cycles ahead of the register change,
       the frame required dropped)
   * - I3
     - Counter access. The first register map marked the counters as cleared
       on read, while the register block clears a counter only on a write.
     - minor
     - Reads never clear. A write with at least one strobe bit set clears the
       counter, and an event in the same clk_half cycle is added after the
       clear.
     - ``axi`` (each counter cleared alone and all read back, a clear while
       discard events arrive in every core cycle)
   * - I4
     - Channel count. The first synthesis gave 72,497 cells at 16 channels and
       62,230 at 12, both above the planned 48,000.
     - minor
     - NUM_CHANNELS defaults to 12. Channels 12 to 15 are unknown at every port,
       and each channel keeps 128 words, with rows 96 to 127 unused.
     - run S1 in ``runs/``, and ``errors`` (channels 12 to 15 on every port)
   * - I5
     - Assertions before the first reset. Gate-level and mutant runs start from
       random register states, which an assertion must not judge before the
       logic has been reset.
     - minor
     - Each assertion that judges reset state is held off by a flop that its
       domain's reset sets and nothing clears.
     - ``reset_minimum`` (random register start). Only the absence of a false
       failure is visible, so the run covers it only in part.
   * - I6
     - Idle phase at rst_quarter_n. A trace of ``resets`` showed channel 10
       still at idle phase 1 after rst_quarter_n, so its stream resumed inside
       an idle frame.
     - minor
     - rst_quarter_n sets every channel's idle phase to 0. A flush from the
       write side keeps the phase of a channel that was between frames.
     - ``resets`` (every stream expected to resume at idle phase 0 after
       rst_quarter_n, and at its own phase after rst_core_n when between
       frames)
   * - I7
     - Rewrite after a drop. The word that holds the last commit point was
       written by the dropped frame and is written again by the next frame.
     - none found
     - The second write carries the same committed bytes, and the word is not
       read in between, because pub_written stays at pub_commit div 8 and its
       committed bytes are read from pub_partial.
     - ``buffer`` (GFP-F overflow mid-frame with the next packet following at
       once) and the row_conflict assertion. The rewrite itself is not visible
       at the ports, so they cover it only in part.
   * - I8
     - Held header word wait. The first specification let a held word wait for
       the next core cycle without a client block, but such a cycle at the
       framer reaches the write lanes three core cycles later, when other words
       may take the lane.
     - none found
     - After one miss the framer leaves its next cycle without a client block
       empty, so a held word waits at most until three core cycles after that
       cycle.
     - ``frames`` (smallest GFP-F payloads) and ``workload``. The wait is seen
       only through pkt_ready and the commit times, so they cover it only in
       part.
   * - I9
     - Oversize and overflow on one packet word. The first specification counted
       such a drop as oversize in every case, while the framer and the
       reference model take the condition whose buffer word comes first.
     - minor
     - The drop counts as oversize when the frame started at most one word after
       the release pointer, and as overflow otherwise.
     - the reference model's unit test of oversize against overflow (``make
       model-test``). No testbench run produces such a word, so the rule is
       covered only in part.
   * - I10
     - clk_align capture. The port reached the divider flops, which are clocked
       at the root of the clk_core tree several hundred ps before the other
       clk_core input registers, and sign-off's port-skew check failed for
       clk_align (333 ps against 47 ps).
     - serious
     - clk_align is captured by ``align_q`` on the ordinary clk_core tree, and
       the counter loads 1 from it on the next edge. From the edge after the one
       that sampled the strobe, phase and the divided clocks are the same as
       before the change. A
       strobe that moves the phase gives its irregular cycles up to one core
       cycle later (specification, section 2.2).
     - ``align`` (six strobes during phase 3 in traffic, each followed by
       responses at their latency, and strobes during phases 0, 1 and 2 under
       rst_half_n and rst_quarter_n while responses are still being sent), with
       every divided output change checked against the edges of section 2.2,
       and the port-skew check of sign-off. The divided clocks are not ports, so
       during the resets the run sees them only through the last responses and
       covers them only in part.
   * - I11
     - Clock gates. Synthesis gave one gate to each enable, with up to 800
       registers behind one gate, and the gated branches of the tree came out
       150 to 200 ps after the free ones against 80 ps of skew.
     - serious
     - Synthesis inserts no clock gates. Enables are muxes in front of the
       flops, for about 11% more logic area, and every tree is free of gates.
     - Tree trials at the clock tree stage, and ``clock_report.tcl`` on the
       routed database.
   * - I12
     - Register arrays. The stock memory passes merged neighbouring words of
       register arrays into wider ones, and the flops took names that no
       register of the RTL has, so the register comparison with the RTL could
       not pair them.
     - moderate
     - Register arrays are mapped word by word ahead of the stock synthesis
       script.
     - The rtl check of sign-off.
   * - I13
     - Power grid. The first routed database dropped 35% on VDD and 28% on VSS
       against 3%, because the macros reached the M8 and M9 straps through few
       vias and the 1.6 um M9 straps fed each point as a 1.6 um square.
     - serious
     - 2 um M9 straps every 10 um for each net with the feed columns on their
       centres, a 2 um M8 mesh at 6 um, a denser M5 and M7, and M5 to M7 straps
       of each macro's own (specification, section 11). Wider M9 straps break the
       deck's maximum width of 2 um.
     - The ir check of sign-off.
   * - I14
     - Clock tree branches. The tree builder left buffers above the leaf level
       at their H-tree branch points, and with the clk_quarter sinks split
       between the read side and the band some stood 60 to 100 um from all
       their loads. Each drove a long wire with its whole load at the far end,
       and the clk_quarter tree reached 521 ps at the tree stage against
       420 ps.
     - serious
     - Each such buffer is moved to the middle of its leaf buffers after the
       tree is built, and the specification states one latency window for the
       three trees (specification, section 10). Moving the levels above as well
       made the tree worse and was not kept.
     - ``clock_report.tcl`` at the tree stage (trial C2) and on the routed
       database of run B10.
   * - I15
     - Write side placement. u_wr_ctrl was placed on three sides of the band,
       and its entry select reached registers 170 um apart (setup -175 ps at SS
       in run B9). Held in a region above the band during global placement, the
       write side came together, but the read side moved beside the band and
       global routing overflowed on M6 over the east groups (392 overflow).
     - serious
     - No region. Long nets are cut at 40 um at placement and repaired again on
       global-route parasitics. A region for the write side needs the read side
       held north of the band as well.
     - Trial G1 (run record G1) and run B10.
   * - I16
     - Surviving mutant: a_valid set instead of cleared by core_reset in
       gfpm_sb_builder.
     - none
     - No fix needed, the mutant changes no output. a_valid is forced high
       only after edges that saw core_reset, and sb_restart registers flush,
       which includes core_reset, so on those edges every channel's restart
       is high and accept stays low for channels below NUM_CHANNELS. With
       channels 12 to 15 on block_channel, accept can rise in the first cycle
       after the reset, but the op selects no superblock context and the
       framer drops it (channel_enabled low), writing no state, word or
       event. Its one-cycle hold on pw_ready falls while core_stop still
       keeps the packet intake empty.
     - Port traces of all twelve runs equal to the RTL's, and
       channel_one_hot firing with assertions on shows that the state is
       reached.
   * - I17
     - Surviving mutant: the frame state's count set to 2 instead of 0 at a
       GFP-T frame end in gfpm_framer.
     - none
     - No fix needed, the mutant changes no output. count is read only by
       superblock_end and the frame start prediction, and both act only with
       in_frame or skipping set. Every update that sets either is a frame
       start, which writes count to 0, and a disable clears the whole state,
       so the changed value is never read.
     - Port traces of all twelve runs equal to the RTL's.
   * - I18
     - Tree nets across the macro band. Over the register files M2 to M4 are
       blocked, so M6 is the only horizontal layer, and the global router sent
       tree nets with loads in two channels round the band: one net of 83 um
       half-perimeter was routed 253 um long, and register file clock pins
       came out up to 190 ps after the flops that drive them (run B11).
     - serious
     - Clock trees by region: one region for each channel, one west and one
       east of the band and one above it, each behind a tap buffer with its
       own tree (specification, section 10). Hold then closed at every corner
       and the cross-ratio pairs over 80 ps fell from 19,425 to 5,346 (run
       B13).
     - ``clock_report.tcl`` at the tree stage (record C3) and sign-off on
       the routed database of run B13.
   * - I19
     - Divider latency. The divided trees start about 120 ps after the
       clk_core tree (divider flop, buffer, root mux and driver at SS), so the
       clk_core root is delayed to their mean to hold the cross-ratio pairs,
       and clk_core insertion stays above 350 ps (423.6 ps in run B13, 366.0 ps
       in run B16, 351.5 ps in run B17).
     - serious
     - Closed in func mode by run B18. The latest clk_core sinks of run B17
       were two wclk pins behind a loaded branch net of the channel 0 tap;
       after routing, register file clock pins within 5 ps of their limit are
       fed from one level higher in their tree (record C5), and the latest
       clk_core sink is a register at 347.8 ps. In shift mode the limit,
       counted from the clk_core pin, does not apply, and the spread of
       scan_clk over the three trees is row I21. A faster divider path would
       widen the 1.7 ps by which the clk_core root can move.
     - ``clock_report.tcl`` on the routed database.
   * - I20
     - Root nets across the macro band. The tree builder's repair of the root
       nets put repeaters inside the band and ran root nets from one channel
       across register files to the next, and the taps behind them came out
       55 to 90 ps later after routing than at the tree stage (run B13).
     - serious
     - The root nets are built above the band: a spine buffer on each side of
       the root driver, 2 um above the band's top edge, and a drop buffer
       above each band, west and east tap (specification, section 10). Every
       tap input then lay within 10 ps of the tree stage's figure (run B14).
     - Per-tap arrivals on the tree-stage and routed databases (record C4).
   * - I21
     - Scan clock across the trees. In shift mode scan_clk enters the clk_core
       tree ahead of the four buffers that delay its root to the divided
       clocks, and the divided trees at their muxes behind no divider path, so
       its sinks spread from 237.4 to 387.1 ps at SS (149.7 ps) and from 153.5
       to 260.1 ps at FF (106.6 ps) in run B18, and 3,895 register pairs
       across trees were more than 80 ps apart at SS.
     - serious
     - Two ways were weighed: a second root mux for the clk_core tree behind
       its delay buffers (a change to gfpm_clkgen, a full run from synthesis,
       and two more gates on the func clk_core path, 2.2 ps under its limit),
       and a chain of clock buffers on scan_clk ahead of each divided tree's
       mux. The chains were chosen (record C6). They are sized after routing
       on the extracted layout at SS and leave every func clock and slack
       within 0.5 ps on the same database. Cases worked through the new root
       on trial C6: the three trees' windows at SS and FF (42.7 and 35.3 ps
       over all sinks, no cross-tree pair over 80 ps); func mode, where each
       chain is held at 0 and each mux's scan input gate at 1; hold across
       trees in shift mode, where the scan and functional inputs into the
       later trees lost their margin (-8.0 ps at SS from scan_in[10], -7.6 ps
       at FF from pkt_channel[0]) and the hold step now repairs SS before FF
       (worst +31.1 ps at SS and +3.7 ps at FF after it); the register files
       and divider flops, unchanged; slew in the chains, 9.2 ps at most at
       SS. The repair passes still run before the chains, so that the func
       database is the one that they give. scan_clk now reaches the three
       muxes up to 0.14 ns apart at SS, so scan_mode may change only after
       scan_clk has been low for 0.2 ns (integration notes, section 8). A
       runt pulse on scan_clk could pass one chain and not another, which was
       not simulated.
     - ``clock_report.tcl`` in shift mode, over all scan_clk sinks, at SS
       and FF, which release 1.2 passes (run B21: 42.7 and 35.3 ps).
   * - I22
     - Surviving mutant, found in a draw other than sign-off's: write_accept
       inverted on the capture of axi_wstrb in gfpm_regs, which feeds the
       counter clear.
     - none
     - No test found within the interface specification. axi_awready rises
       only after the master has presented both valids and the strobe that
       it must hold, so the register already holds the right strobe at the
       accepting edge.
     - Listed, not covered.
   * - I23
     - Clock gates moved to the level above the leaves load it. A gate copy
       has 5.9 fF of clock pin against 2.3 fF for a leaf buffer, and the
       copies outnumber the leaf buffers that they replace. Worked on run
       B21's placed tree with 750 copies, the 87 nets above the leaves grow
       from 2.46 pF by some 2.2 pF, clkbuf_3_7_0_clk_core_root_tap_west from
       49 to 244 fF (36 to 110 ps), and clk_core reaches 410.2 ps at SS with
       3,777 sinks over 350 ps.
     - serious
     - After the move each parent net whose load has grown is split, its
       loads shared with a new buffer beside its driver on the same input
       net, until none carries more than before the move (specification,
       section 11.1).
     - ``clock_report.tcl`` on the tree database and on the final layout,
       func and shift, SS and FF.
   * - I24
     - Gate copies cost power of their own and are more than planned.
       Registers of one gate lie among those of other channels (framer
       clusters average 10 flops), so B21's placement gives 750 copies for
       clusters within 20 um of a seed and 1,356 within a 20 um circle. At
       3.9 fJ per blocked edge and 8 fJ per passed edge, 1,356 copies leave
       23.7 mW against the 22.24 mW target.
     - moderate
     - The framer's working and committed state share one gate per channel
       (both on prep_write_select). The copies' cost is part of the estimate,
       which holds below about 970 copies, and the flow prints the count.
     - Sign-off's power figure of the gated run against 22.24 mW, and the
       copy count of the gate split.
   * - I25
     - Two gate enables miss loads that their registers do not take. A
       channel configuration write with WSTRB 0001 would load config_upi too,
       and a clear of the read side would zero the idle phase of a channel
       in idle under a core reset alone, which section 6.3 forbids.
     - moderate
     - The configuration bytes keep their strobe muxes and the idle phase its
       condition inside the gate. Four groups that keep a mux are listed in
       section 11.1.
     - Tests axi (partial strobes) and resets (core reset alone), and
       sign-off's equivalence of RTL and netlist.
   * - I26
     - The plan's enable rule and mux figure did not match the design. The
       beat store's enable starts at pkt_valid (1,030 ps input delay), and a
       load mux on B21's worst path takes 140 ps, not 45 ps. The read state's
       enable includes the core reset and flush, against "no gated register
       of another domain sees it".
     - minor
     - Section 11.1 names the port term and its slack in B21 (293 ps) and
       states that the read state's clear carries the core reset.
     - Func setup at SS from pkt_valid to the gate's enable, and the resets
       test.
   * - I27
     - Surviving mutants of the gated RTL in sign-off's draw at commit
       2241213 (27 of 30 caught over all modules, 19 of 20 in control logic,
       against bars of 26 and 14; at commit 09e1bac, with the read side also
       gated, 26 of 30 and 19 of 20). In the new logic: mutant 21 holds
       write_apply at 1 in channel 5's configuration gate, which shows only
       when the last write before a clk_half reset went to CH_CFG 5 and the
       word is read back before another write; mutant 106 inverts the clear
       of channel 11's third counter, which then loads only the events of
       the cycle and shows only after events on channel 11 and a counter
       read; the counter saturation bench fails on it (CNT_OVERSIZE[11]
       reads 0 after a deposit of FFFFFFD1, run by hand on the mutated RTL),
       but sign-off's mutant check does not run that bench. In unchanged
       logic: mutant 23 is row I16's, and mutant 28
       inverts bit 1 of the framer's frame_out default at a superblock's
       end, which leaves count at 2 in idle; by reading, the count is used
       only with in_frame or skipping set, and the prep_start that sets
       either writes count to 0, so no output can show it (not proved).
       The read side's mutant 5 of commit 09e1bac went with its gates.
     - none
     - The testbench is locked, so no test was added. The runs disable
       (configuration read back after a reset) and frames (oversize drops)
       do the same on channel 7 only.
     - Listed, not covered.
   * - I28
     - Router vias beside a clock gate's own V1 cut. The kit's integrated
       clock gate carries six V1 cuts on its clock input, and the detailed
       router put its own VIA12 on the same M1 finger, 4 to 10 nm in x and
       18 nm in y from one of them, 18.4 to 20.6 nm corner to corner: a
       V1.S.2 marker of sign-off's DRC (23 nm) that the router does not
       count. One gate copy had it in run B23 and three in runs B24 and B25,
       two of them in windows that sign-off's deck sampled.
     - serious
     - A stage after the hold repair (``make gatevias``) lists each router V1
       cut diagonal to a cell's own cut closer than 23 nm, or in line with
       one closer than the tech LEF's 18 nm, routes the listed nets again
       under V1 obstructions on those cuts, in up to three rounds, and judges
       the result at SS, TT and FF (specification, section 13; records B25
       and B26). Its first form used the 18 nm alone and found none of the
       diagonal pairs (run B25).
     - tests/gate_vias in ``make ci`` (a touching and a diagonal pair found,
       an in-line 18 nm and a 23.4 nm diagonal pair not); run B26: three
       vias moved in one round, none left, sign-off's drc passes.
   * - I29
     - ECO 1's plan left the scan chains of the integration notes as they
       were. The new registers go into chain 11 ahead of
       ``u_regs.axi_bvalid`` and into chain 12 ahead of
       ``u_regs.axi_rvalid``, so both chains grow from 804 to 805 flops and
       invert: a pattern built from the notes' chain table of release 2.0
       fails on scan_out[11] and scan_out[12].
     - moderate
     - The plan (specification, section 14.2) names both chains, the
       positions and the new totals (13,421 scan flops of 13,444), and the
       integration notes give release 2.1's chain table.
     - The scan shift check on ECO 1's netlist with the variant's chain list
       (make signoff-eco1).
   * - I30
     - The plan named ``write_apply`` and ``read_pending`` through two cells
       as the shortest new paths. Three go through one cell:
       ``u_rst_half.reset`` to ``write_error`` (OA211), and ``read_pending``
       and ``read_error`` to ``read_error`` (AOI211).
     - minor
     - Section 14.2 lists the one-cell paths; the hold stages judge every
       path whatever the plan names.
     - scripts/eco1_paths.tcl at FF in both modes on ECO 1's database, and
       sign-off's hold.
   * - I31
     - The plan gave four to six cells from the word registers to a flag and
       about 100 ps from a flag's clock to its port "as axi_bvalid does".
       The cone has three to seven cells; axi_bvalid's path has a hold cell
       more, and the comparable output, axi_arready (QN, inverter, port
       buffer), takes about 190 to 230 ps at SS in run B26 (output setup
       slack 721.5 ps).
     - wording
     - Section 14.2 gives the cone depth and axi_arready's figures.
     - Sign-off's port budgets on ECO 1's layout; scripts/eco1_paths.tcl.
   * - I32
     - The placement statement put all new logic at x 127 to 145 um. The
       read flag's logic reaches ``read_pending`` at x 160 um and the flag
       at x 184 um, and the reset branch is joined at ``u_rst_half.reset``
       (x 89 um), so three nets run 40 to 55 um.
     - minor
     - Section 14.2 states the three nets and their setup margin. Joining
       a buffered copy of the reset nearer the port was not taken: the
       paths have more than 1.3 ns of setup slack at SS.
     - The edit's placement log and scripts/eco1_paths.tcl at SS.
   * - I33
     - Three statements of the plan did not match the design: the word,
       data and strobe registers of the port have no reset; the flags' leaf
       nets have 10 and 12 flops, not about 20; and axi_bresp[0] and
       axi_rresp[0] are driven by tie cells, not port buffers.
     - wording
     - Section 14.1 and 14.2 corrected.
     - None needed.
   * - I34
     - Sign-off's equivalence of ECO 1's layout with the patched RTL's own
       synthesis left ten next-state functions undecided, all of CRC
       registers that ECO 1 does not touch (u_pkt_intake.fcs_state,
       u_sb_builder.a_crc_block and a_crc_tail): synthesis of the changed
       RTL mapped that logic differently from release 2.0's netlist, and
       the check's prover stops at 50,000 conflicts (patience 16 gave the
       same ten). Run E1.
     - serious
     - The equivalence reference is release 2.0's synthesized netlist with
       the same ECO logic grafted in (flow/eco1_reference.tcl,
       specification section 14.2); the patched RTL's synthesis remains the
       source of that logic. The rtl check compares the layout with the
       patched RTL.
     - Sign-off's equiv (6 of 6) and rtl (7 of 7, 58 of 43,005 points on
       random cycles, as in release 2.0) on run E1's layout.
   * - I35
     - Mutants 21 (a configuration write enabled without write_apply) and
       106 (a counter clear inverted) of row I27 survive the locked bench.
     - moderate
     - ECO 1's bench, a patch on the locked one, ends the axi run with a
       clk_half reset after a write to each channel's CH_CFG, all registers
       then read at their reset values, and two oversize frames on every
       channel with CNT_OVERSIZE read back at exactly 2.
     - axi run of ECO 1's bench; sign-off's mutants on the patched RTL: 28
       of 30 and 20 of 20 (run E1), survivors 23 and 28 (rows I16, I27).

