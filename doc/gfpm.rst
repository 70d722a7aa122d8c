=====================================
Vercelli-GFPM GFP client mapper
=====================================

1 Design
========

The gfpm block maps client channels into GFP frames as defined in ITU-T G.7041
and keeps the frame stream of each channel in a rate-adaptation buffer until the
ODU mapper asks for it. Transparent channels (GFP-T) arrive as 8b characters on
the west edge, eight per clk_core cycle. Frame-mapped channels (GFP-F) arrive as
packets on the north edge, sixteen bytes per clk_half cycle. Both are written on
clk_core into sixteen two-clock 128x64 register files, and the ODU mapper on the
east edge reads one 256-bit word per clk_quarter cycle. Configuration and
per-channel counters are reached through an AXI4-Lite slave on clk_half.

The block is implemented flat with top module ``gfpm`` in ASAP7 at 1.0625 GHz.
Ports and registers are specified in the interface specification. The one parameter is
given below.

============  =======  ======  ==========================
Parameter     Default  Legal   Meaning
============  =======  ======  ==========================
NUM_CHANNELS  12       12, 16  number of channels served
============  =======  ======  ==========================

Channel numbers at or above NUM_CHANNELS are discarded at the inputs and
answered with idle frames. A channel is striped over one group of four macros
(section 5.1), so the count must be a multiple of four. The sixteen macros hold
2,048 words, 128 words (8 kbit) for each of 16 channels. At 20 or 24 channels a
channel would get 100 or 84 words, too few for two frames at N = 6 or N = 5, so
12 and 16 are the legal values. At 12 channels each channel keeps 128 words and
rows 96 to 127 of every macro are unused. The value was chosen after the first
synthesis as the one whose cell count lies nearest the planned 48,000 cells.
That synthesis gave 62,230 cells at 12 channels against 72,497 at 16, so the
block is built with 12.

The transcoder turns the eight characters of a client cycle into one 64B/65B
block. The superblock builder collects eight blocks of a channel into a 67-byte
superblock, and the framer puts N superblocks behind a core header and a type
header to make one GFP-T frame. The packet intake splits each 128-bit beat into
two 64-bit words, and the framer wraps the packet in the same headers and appends
the pFCS when it is enabled. The framer scrambles the payload area, packs the
frame bytes into 64-bit words and writes them into the channel's buffer. A
complete frame is committed and published to the read side, which reads the
channel's next bytes for each ODU request. The formatter aligns them into a
256-bit response, filled with GFP idle frames where no committed frame is ready.

2 Clocks and modes
==================

2.1 Clocks
----------

The block uses the four clocks below. The names are used unchanged in RTL,
constraints, limits and reports.

===========  ========================  ===========  ==================================
Clock        Source                    Period       Logic
===========  ========================  ===========  ==================================
clk_core     input pin                 941.18 ps    intakes to write side, macro writes
clk_half     divide by 2 of clk_core   1,882.35 ps  packet port, AXI4-Lite, registers
clk_quarter  divide by 4 of clk_core   3,764.71 ps  read side, formatter, macro reads
scan_clk     input pin                 10 ns        every scan flop in shift mode
===========  ========================  ===========  ==================================

No clock is asynchronous to another. The block has two modes and no capture
mode. In func mode (scan_mode and scan_en low) the three tree roots carry
clk_core, clk_half and clk_quarter. In shift mode (both high) all three carry
scan_clk and the dividers are bypassed.

2.2 Divider and alignment
-------------------------

gfpm_clkgen holds a two-bit phase counter (``count``) without reset, clocked at
the root of the clk_core tree. On every core edge it loads ``next``, which is 1
when ``align_q`` is high and ``count + 1`` otherwise. ``align_q`` is an ordinary
clk_core register that captures clk_align. The clk_quarter divider flop takes
``next < 2`` and the clk_half divider flop takes ``~next[0]``. Each divider flop
drives its tree through a clock buffer (gfpm_clk_buf) and the scan mux
(gfpm_clk_mux), and the generated clocks are defined on the buffer outputs. The
counter is given to the clk_core logic as ``phase``, which is 0 in the core cycle
that starts with a clk_quarter edge. clk_quarter is high during phases 0 and 1,
and clk_half during phases 0 and 2.

clk_align is captured first because the divider flops are clocked several
hundred ps ahead of the other clk_core registers. A port that reached them
directly would need a budget of its own, while through ``align_q`` it shares the
client interface's budget. Let S be the core edge at which clk_align is sampled
high. On S the counter keeps counting, and from S + 1 on ``phase`` and both
divided clocks are exactly as if S had begun phase 0. Every fourth core edge
after S is therefore a clk_quarter edge, and every second one a clk_half edge.

The chip clock controller strobes clk_align for one core cycle so that the
divided edges match those of the neighbouring blocks. A strobe during phase 3
changes nothing. A strobe during another phase moves the phase, and the divided
clocks have irregular cycles up to S + 1. The table below gives the rising edges
around S for a strobe during each phase, and the length of each irregular cycle.

=====  ===============  ==============  ====================================
Phase  clk_quarter      clk_half        Irregular cycles, in core cycles
=====  ===============  ==============  ====================================
3      S, S+4           S, S+2          none
0      S-1, S+4         S-1, S+2        clk_quarter 5, clk_half 3
1      S-2, S+1, S+4    S-2, S, S+2     clk_quarter 3 and 3
2      S-3, S+1, S+4    S-1, S+2        clk_quarter 3, clk_half 3
=====  ===============  ==============  ====================================

After a strobe during phase 1, clk_quarter is high for one core cycle only. A
strobe that moves the phase is therefore allowed only while rst_half_n and
rst_quarter_n are both asserted, and both must then stay asserted for their
minimum length (section 8.3) after the strobe. Responses to ODU requests taken
before the port stop are not guaranteed in that case. The counter and
``align_q`` are unknown after power-up, so clk_align must be strobed at least
once during the power-up reset.

2.3 Phase rule and timing exceptions
------------------------------------

In RTL simulation a divided clock rises one delta cycle after clk_core, so a
divided-clock flop could see a value that a clk_core flop launched on the same
edge, which the hardware never does. The hazard is the one described in the
reference notes "Delta-delay races in simulation" and "Capture edge in RTL
simulation". To make RTL and netlist simulations agree,
every clk_core register that is read by divided-clock logic follows the rule
below, stated by the core edge on which the register may change.

=================  ======  ==========================  =============
Register read by   Suffix  Changes only on the edge    Load enable
=================  ======  ==========================  =============
clk_quarter logic  _qpub   beginning phase 1           phase == 0
clk_half logic     _hpub   beginning phase 1 or 3      phase[0] == 0
=================  ======  ==========================  =============

The reset of such a register is a load of its reset value under the same enable.
An assertion on each register checks that it keeps its value unless the previous
phase allowed a load. Assertions that judge reset state are held off until the
first logic reset of their domain, because gate-level and mutant runs start from
random register states.

A transfer from a divided clock into clk_core needs no rule, because a clk_core
flop samples before the divided edge in simulation and in hardware alike. Every
such transfer in the design is a plain capture, timed over one core cycle.

Every path between clk_core, clk_half and clk_quarter is timed, with no false
path or clock group between them. The one exception is a multicycle path from the
``_qpub`` registers (the published write-side registers and core_reset_qpub) to
clk_quarter, setup 3 and hold 2, both -start. Such a register changes three core
cycles before the capturing clk_quarter edge, and the hold multiplier returns the
hold check to that edge. A ``_hpub`` register changes one core cycle before each
clk_half edge, which is the default relation.

3 Units and pipeline
====================

The design has one module per file, each named after its unit. The units are
listed below in data-flow order.

=================  ===========  ================================================
Unit               Clock        Function
=================  ===========  ================================================
gfpm_clkgen        clk_core     phase counter, divider flops, root scan muxes
gfpm_rst_sync (3)  own domain   synchronizer, port stop and logic reset
gfpm_cli_intake    clk_core     west input registers, channel filter (1 stage)
gfpm_transcoder    clk_core     one 64B/65B block per cycle (2 stages)
gfpm_sb_builder    clk_core     superblock context per channel (2 stages)
gfpm_pkt_intake    clk_half,    beat buffer, word split, CRC-32, pkt_ready
                   clk_core
gfpm_framer        clk_core     headers, scrambler, gearbox, room check, drops
gfpm_wr_ctrl       clk_core     write lanes, held header words, publication
gfpm_rabuf         clk_core,    16 gfpm_ram_128x64 around fakeregfile_128x64
                   clk_quarter
gfpm_rd_ctrl       clk_quarter  read pointer, residue and idle phase per channel
gfpm_formatter     clk_quarter  byte alignment, idle insertion, response register
gfpm_regs          clk_half     AXI4-Lite slave, configuration, counters
=================  ===========  ================================================

A client cycle reaches the framer five clk_core cycles after it is sampled at the
port. gfpm_scrambler is instantiated in the framer, and gfpm_regs collects the
counter events on clk_core.

Per-channel state that one channel can need in consecutive core cycles (the
superblock context, scrambler state, gearbox residue, pointers and frame state)
is held in flops and updated within one core cycle. The data-dependent terms of
the CRC-16 and CRC-32 are computed a stage earlier, so only the state term is
inside the loop. The room check, the drop decision, the scrambler update and the
gearbox are in one stage, so a byte that follows a drop is scrambled from the
restored state.

4 GFP formats
=============

Bytes are sent in increasing order and each byte most significant bit first. In a
64-bit buffer word byte 0 is at bits [63:56], and in a 256-bit response byte 0 is
at bits [255:248].

4.1 Headers and idle frame
--------------------------

Every frame begins with the core header of ITU-T G.7041, clause 6.1.1, which
holds the PLI (the payload area length in bytes) and its cHEC and is XORed with
B6 AB 31 E0. An idle frame has PLI 0 and cHEC 0, so it is sent as B6 AB 31 E0.
The block sends no other control frame. The payload area begins with the type
field and its tHEC (clause 6.1.2.1), and there is no extension header. PTI is
000, EXI is 0000 and UPI is the channel's CH_CFG UPI field. PFI is 0 for GFP-T
and the CH_CFG fcs field for GFP-F.

The check values below are taken from ITU-T G.7041, Appendix III, for tests of
the HECs and the superblock CRC.

===============================================  ============  ==========
Input                                            Result        Appendix
===============================================  ============  ==========
PLI 00 48                                        cHEC C9 CC    III.1
PLI 00 48, core header as sent                   B6 E3 F8 2C   III.1
PLI 00 24                                        cHEC 64 E6    III.3
Type field 01 01                                 tHEC 23 10    III.1
Type field 10 0D                                 tHEC D2 DE    III.3
Superblock, first byte 80, other 64 bytes 00     CRC 9A A2     III.2
===============================================  ============  ==========

4.2 Payload scrambler
---------------------

Every byte of the payload area (type field, tHEC, superblocks or packet bytes,
and pFCS) passes through the self-synchronous x^43 + 1 scrambler of clause
6.1.2.3. The state of a channel is its last 43 sent bits. It continues from frame
to frame, and idle frames leave it unchanged. It is zero after a buffer flush
(section 5.7), and a dropped frame returns it to its value at the channel's last
commit.

4.3 GFP-T block, superblock and frame
-------------------------------------

The eight characters of one client cycle form one 64B/65B block (clause 8.1.1.1).
The leading flag of the block is 1 when at least one of its characters is a
control character. The control characters come first, in their original order,
each replaced by one byte that holds the LCC bit in bit 7, the character's
original index (0 to 7) in bits [6:4] and its 4-bit code in bits [3:0]. LCC is 0
for the last control character of the block and 1 when another control character
follows. The data characters come next, in their original order and unchanged.
The flag is carried in the superblock's flag byte.

The control characters are coded as in the table below.

=========  =====  ====  =========  =====  ====
Character  Value  Code  Character  Value  Code
=========  =====  ====  =========  =====  ====
K28.0      1C     0     K28.7      FC     7
K28.1      3C     1     K23.7      F7     8
K28.2      5C     2     K27.7      FB     9
K28.3      7C     3     K29.7      FD     A
K28.4      9C     4     K30.7      FE     B
K28.5      BC     5     10B_ERR    none   C
K28.6      DC     6     65B_PAD    none   D
=========  =====  ====  =========  =====  ====

A character that has cli_viol set, or that has cli_ctrl set and a value not in
the table, is sent as code C (10B_ERR). A block that holds one or more such
characters is counted once in CNT_VIOL, also when its frame is later dropped.
Code D is not generated, because every client cycle delivers eight characters.

For example, the characters BC 95 B5 B5 BC 95 B5 B5 (index 0 first) with cli_ctrl
set for characters 0 and 4 give the flag 1 and the block bytes
85 45 95 B5 B5 95 B5 B5.

Eight consecutive blocks of a channel form a superblock of 67 bytes (clauses
8.1.1.3 and 8.1.2.1). It holds the 64 block bytes in order, the flag byte with
the flag of the first block in bit 7, and the CRC-16 (generator 941F, preset to
zero) over those 65 bytes, high byte first.

A GFP-T frame holds the core header, the type field and tHEC, and N superblocks,
where N is set per channel from 2 to 7. Its PLI is 4 + 67N and it is 8 + 67N
bytes long. The frames of a channel take its blocks in turn, 8N blocks each,
counted from the first block taken after the channel was enabled or its buffer
was emptied. While a channel's superblock context is held at block 0 (the channel
disabled or the buffers being emptied), a block that reaches the superblock
builder is dropped. The headers of a frame are written together with its first
block. The sizes for each N are listed below.

===  =====  ===========  =============  ========================
N    PLI    Frame bytes  Client cycles  Words per client cycle
===  =====  ===========  =============  ========================
2    138    142          16             1.109
3    205    209          24             1.089
4    272    276          32             1.078
5    339    343          40             1.072
6    406    410          48             1.068
7    473    477          56             1.065
===  =====  ===========  =============  ========================

4.4 GFP-F frame
---------------

A GFP-F frame carries one packet of L bytes, where L is at least 1. It holds the
core header, the type field and tHEC, the L packet bytes and, when fcs is set,
the four-byte pFCS. The PLI is 4 + L, or 8 + L with pFCS, and the frame is 8 + L
or 12 + L bytes long.

The pFCS is the CRC-32 of clause 6.1.2.2.1.1 over the packet bytes only, preset
to all ones and sent as the ones' complement, high byte first. A receiver that
runs the same CRC over the packet bytes and the pFCS is left with C704DD7B.

A frame may be at most 1,016 bytes long, which is the 1,024-byte buffer less one
word. A frame of that length starting at any byte offset spans at most 128 words,
so it does not need the row of its own first word, which stays unreleased while
its header is held (section 5.4). The largest packet accepted is therefore 1,004
bytes with pFCS and 1,008 bytes without.

5 Buffers and the frame stream
==============================

5.1 Layout and pointers
-----------------------

Each channel owns a buffer of 128 words of 64 bits (1,024 bytes). The sixteen
macros form four groups of four. Channel c uses group g = c mod 4 and slot
s = c div 4. Word w of the channel is stored in macro 4g + (w mod 4) at row
32s + (w div 4), and w mod 4 is called the word's lane. Any four consecutive
words of a channel lie in the four macros of its group, so the read side can
fetch four of them at once and the write side can write up to four in one cycle.

The buffer holds the channel's GFP stream byte for byte, with the frames back to
back and no pad. Every word is written whole, with the write mask all ones. A
word that holds committed bytes is written exactly once, except that the word
holding the last commit point is written again by the frame after a drop, with
the same committed bytes, and is never read in between (section 5.3). Words that
held only bytes of a dropped frame are written again by later frames. The last,
partly filled word of the stream stays in the write side until it is complete.

Each channel has the pointers below. Byte pointers are 11 bits and word pointers
8 bits wide. The top bit of each is a wrap bit, so that a full buffer (write 128
words ahead of release) differs from an empty one.

=======  ====  ==========  ============================================================
Pointer  Bits  Kept by     Meaning
=======  ====  ==========  ============================================================
write    11    write side  next byte of the stream, inside the frame being built
commit   11    write side  byte after the last committed frame
written  8     write side  commit div 8, every word below it is written
read     11    read side   next byte to be sent
release  8     read side   every word below it is read and will not be read again
=======  ====  ==========  ============================================================

5.2 Write lanes
---------------

The write side serves at most one channel per core cycle. That cycle carries one
client block or, when there is no client block, one packet word. The framer adds
the cycle's bytes (headers, block or packet bytes, superblock tail or pFCS) to
the channel's partial word and writes each word that becomes complete. These
words belong to one channel and are consecutive, so each falls on a different
lane, and all are written in the same cycle through four write lanes. Lane l
carries one word with its row to macro 4g + l of the channel's group.

A client block adds at most 16 bytes (the headers and the first block of a frame)
to at most 7 residue bytes, so it completes at most two words. A packet of 8
bytes or fewer with pFCS adds up to 20 bytes (headers, packet bytes and pFCS) to
at most 7 residue bytes, so a cycle completes at most three words. There is no
write queue and no backlog, so frame ends on all channels in consecutive cycles
need no storage.

5.3 Commit and publication
--------------------------

A GFP-T frame is committed when its last superblock, tail included, has entered
the gearbox. A GFP-F frame is committed at pkt_eop, after its pFCS, once its held
header words are written. Every commit is counted in CNT_FRAMES.

The write side publishes its state to the read side through the ``_qpub``
registers listed below, and takes the release pointer back.

===========  ===================  ================================================
Signal       Bits                 Meaning
===========  ===================  ================================================
pub_commit   11 per channel       commit pointer
pub_written  8 per channel        pub_commit div 8
pub_partial  64 per channel       word pub_commit div 8, with its bytes below
                                  pub_commit mod 8 valid
pub_flush    1                    the buffers are being emptied (section 5.7)
rel_word     8 per channel        from the read side, the release pointer
===========  ===================  ================================================

At most bytes 0 to 6 of pub_partial are valid, so its bits [7:0] are always
zero. The word that holds the commit point is not read from its macro until a later
commit moves pub_written past it, and its committed bytes are read from
pub_partial. rel_word is a clk_quarter register taken from the stage after the
macro read, and clk_core captures it plainly.

5.4 Held GFP-F header words
---------------------------

The PLI of a GFP-F frame is known only at pkt_eop, so the word or two words that
hold its core header are kept in the write side until then. From the cycle after
the frame's pkt_eop has reached the write control, a held word takes any lane
that the cycle's own words leave free. When a held word has missed a free lane
once, the framer leaves its next cycle without a client block empty, with no
packet word taken, and that cycle reaches the write lanes three core cycles later
with every lane free. A held word therefore waits at most until three core cycles
after the next core cycle without a client block. The frame's commit is published
the cycle after its last held word is written.

The write side keeps held words for at most two frames. A third pkt_sop waits
until one of them is committed, with pkt_ready holding the port back. A client
block is never stalled.

5.5 Room check and drops
------------------------

A word is written only into a row that the read side has released, that is word
w only when w < release + 128.

For GFP-T the check is made once per frame, at its first block and before any of
its bytes is scrambled. The frame is kept when its last byte, 8 + 67N bytes from
the write pointer, lies in a word below release + 128. Otherwise its 8N blocks
are discarded, nothing of it is scrambled or written, and CNT_DROP counts it
once. The release pointer only grows, so a frame that passes the check never
waits for room. A GFP-T frame is not dropped part way, except by a disable or a
reset.

For GFP-F the check is made at each packet word. The frame is dropped as oversize
(CNT_OVERSIZE) at the word that takes it past 1,016 bytes, and as overflow
(CNT_DROP) at the word whose last byte, pFCS included, would lie in a buffer word
that is not released, as for GFP-T. When one packet word meets both conditions,
the drop is counted as oversize if the first byte past 1,016 lies in a buffer
word at or before the first unreleased word, that is if the frame started at most
one word after the release pointer, and as overflow otherwise. A frame that
starts after byte 0 of the word after the release pointer needs word
release + 128 for its byte 1,015, so a longer packet is dropped as overflow one
word before it passes the limit. A frame cut by a pkt_sop, or by a beat of another channel,
is counted in CNT_DROP. The outcome of every refused or malformed packet at the
port is given in the interface specification, section 4.2.

A drop returns the write pointer, the partial word and the scrambler state to
their values at the channel's last commit and discards the held header words.
The rest of the packet, up to its pkt_eop, is discarded without a count.

5.6 Disable and enable
----------------------

Clearing enable, by a register write or by rst_half_n, drops without a count the
channel's uncommitted frames as in section 5.5. For GFP-F these are the open
frame and the packets whose words left the intake's beat buffer before the change
and reach the framer after it, at most five words. A frame whose pkt_eop has
passed the framer is committed and sent, also while its header words are held.
The buffer, its pointers and its committed frames are kept, and the read side
sends those frames. Client cycles and packet words that arrive for the channel
while it is disabled are discarded and counted in CNT_DISCARD, one count per
client cycle or 64-bit packet word. When a packet is open at the disable, the
rest of its words are counted there too.

After enable, the channel's next frame starts at its next client block, with the
superblock context restarted, or at its next pkt_sop. Packet words that arrive
after the enable and before that pkt_sop are discarded and counted in
CNT_DISCARD. The framer takes mode, N, fcs and UPI at each frame start, so they
must be changed only while the channel is disabled, or in the write that enables
it.

5.7 Emptying the buffers
------------------------

rst_core_n and rst_quarter_n empty every buffer. The write side raises pub_flush
from core_reset or quarter_reset_c (the clk_quarter port stop seen on clk_core)
at a phase-0 load, and stays flushed while either source or pub_flush is high.
Meanwhile it sets the pointers, residues and scrambler state of every channel to
zero, restarts every superblock context and discards the input of enabled
channels without a count, up to the client cycle sampled three core edges before
pub_flush falls (CNT_VIOL still counts such a block). pub_flush falls at the
first core edge from R4 of rst_core_n on that begins phase 1, and at the fifth
core edge after R4 of rst_quarter_n. The read side clears while pub_flush is high
(section 6.3). The write side writes again from the core edge at which pub_flush
falls, with its release pointers taken from rel_word, so rel_word must be 0 from
the first clk_quarter edge that sees pub_flush high. Each channel's next frame
then starts at its next client block or its next pkt_sop. Counters and
configuration are kept.

6 Read side and output stream
=============================

6.1 Buffer reads
----------------

Every accepted request gets one response, in request order, at the fixed latency
given in the interface specification, section 5. For a request the read side reads the four
macros of the channel's group, each at its own row, and enables only words below
pub_written. Committed bytes of the word pub_written are taken from pub_partial.
The read side keeps one 64-bit residue word per channel, the word that holds its
read pointer, together with the number of its valid bytes. The residue and four
new words give a window of 40 bytes, so 32 bytes can be sent from any offset.

A committed frame is sent to the requests for its channel sampled 8 or more core
cycles after its last block was sampled (GFP-T), or 14 or more core cycles after
its pkt_eop beat was taken, plus any wait of its words and header words for free
cycles and lanes (GFP-F, sections 5.2 and 5.4).

The release pointer is taken from the stage after the macro read, so a word is
released only once its read has completed. The write side writes only released
rows and the read side reads only written words, so a row is never read and
written in the same core cycle. The row_conflict assertion in gfpm_rabuf checks
this.

6.2 Output stream rules
-----------------------

The 32-byte responses of one channel, joined in order, form that channel's output
stream. It follows the rules below.

1. The stream is a valid GFP stream. It carries the committed frames in commit
   order, each whole and contiguous, with idle frames only between frames.

2. A response sends committed bytes from the read pointer onward. When the
   committed bytes end at a frame end inside the response, the rest of the
   response is idle frames.

3. Idle frames may straddle responses. The channel keeps an idle phase (0 to 3,
   the number of bytes of the current idle frame already sent), and an idle frame
   once begun is completed before a frame starts.

4. A frame that follows idle bytes starts at the first idle-frame boundary at or
   after byte p mod 8 of the response, where p is the buffer byte pointer of the
   frame's first byte. Its first byte is therefore at response byte 10 at the
   latest.

5. When the read pointer lies in a residue word that was taken from pub_partial,
   the residue keeps its count of valid bytes. The next response sends those
   bytes, then idle frames by rules 2 to 4, and the word is read again from its
   macro in the first response that needs its later bytes. The read side does not
   send a byte that it has not received.

6. A channel numbered NUM_CHANNELS or above is answered with eight whole idle
   frames, starting at response byte 0. A channel that is disabled with an empty
   buffer, and any channel while the clk_core domain is in reset, is answered
   with idle frames from its idle phase.

Whether a frame follows the previous frame directly or after idle frames depends
on when it was committed and when it was requested, and both are valid streams.
Case S1 of the design review works rule 5 through.

6.3 Read-side clear
-------------------

The read side is cleared while quarter_reset, core_reset_q (the clk_core port
stop and logic reset seen on clk_quarter) or pub_flush is high. A clear sets
every read pointer and release pointer to zero and empties every residue. After
rst_quarter_n every channel restarts at idle phase 0, so an idle frame that was
partly sent is cut. After rst_core_n a channel that was between frames keeps its
idle phase, so its idle frames stay whole, and every other channel restarts at
idle phase 0. A frame or idle frame cut by a clear is lost, and the far end
regains delineation on the idle frames that follow.

7 Load and throughput
=====================

The write side takes one 64-bit word per core cycle and the read side sends one
256-bit word per clk_quarter cycle, 68.0 Gb/s each way. Load is counted in 64-bit
words received, one client cycle or one packet word for each core cycle of the
write side. The combined load of the client and packet ports must stay under 80%
of core cycles, and the workload runs at 79%.

The budget below gives the words written into the buffers at 79% load, for the
cases that write the most. Packets shorter than 64 bytes carry more overhead per
word and are outside it.

================================  =============  ===============  =====
Case                              Written per    Written per      Limit
                                  word received  core cycle
================================  =============  ===============  =====
GFP-T, N = 2                      142 / 128      0.876            0.90
GFP-T, N = 7                      477 / 448      0.841            0.90
GFP-F, 64-byte packets with pFCS  76 / 64        0.938            0.95
GFP-F, 64-byte packets, no pFCS   72 / 64        0.889            0.95
================================  =============  ===============  =====

A client block never waits, because it has priority and its words are written in
the cycle they are completed, and the packet port is held back by pkt_ready. No
data is therefore lost at any load, and the 80% figure is an average that sets
throughput only.

At 79% load the payload received is 0.79 x 68.0 = 53.7 Gb/s when every word is
full. The workload must deliver at least 53 Gb/s of client payload at the ODU
port, which leaves 0.7 Gb/s for the edges of the measured window. With the GFP
overhead the stream read out is 59.6 Gb/s for GFP-T at N = 2 and 63.8 Gb/s for
64-byte packets with pFCS, and the rest of the read side's 68.0 Gb/s covers the
idle bytes inserted after a gap. The ODU mapper must request each channel at
least at its written rate, otherwise the buffer fills and frames are dropped.

8 Resets
========

8.1 Synchronizers
-----------------

Each clock domain has its own active-low reset input, taken through a plain
two-flop synchronizer (gfpm_rst_sync) without asynchronous clear, and all logic
is reset synchronously. The last synchronizer stage gives the port stop, which
closes the domain's ports at once, and the logic reset, which follows four
cycles later and ends one cycle before the port stop, so no port accepts a
transfer while the logic behind it is in reset. The divider is not reset.

In the table below E1 is the first edge of the domain's own clock after the reset
input falls and R1 the first edge after it rises. In simulation the synchronizer
takes two edges, and in hardware its first stage can take one edge more.

============================================  ==================================
Event                                         Edge
============================================  ==================================
port stop asserted                            after E2
logic reset asserted                          after E6 (flops reset from E7)
logic reset released                          after R3 (flops reset up to R3)
port stop released                            after R4
============================================  ==================================

The ports respond to the port stop as follows. Ignored client cycles are not
counted, and ignored requests get no response.

========================================  ======================================
Port                                      Transfers taken
========================================  ======================================
cli                                       at edges up to E1 and from R4 on
odu request                               at edges up to E2 and from R5 on
pkt_ready, axi_awready, axi_wready,       registered and cleared by the port
axi_arready                               stop, low from E3, can rise from R5
========================================  ======================================

For rst_core_n, pkt_ready follows the clk_core port stop through a phase-rule
register. It is low from the first clk_half edge after E3 and can rise from R5.

8.2 What each reset does
------------------------

Each reset can be applied alone, with the other domains running, and does what
the table below gives. At power-up all three are asserted together.

================  ===============================================================
Reset             Effect
================  ===============================================================
rst_core_n        Client cycles are ignored and pkt_ready goes low. The intake,
                  transcoder, superblock builder, scrambler, framer and write
                  side are cleared and every buffer is emptied (section 5.7).
                  The read side answers every request with idle frames until
                  frames are committed again. Configuration and counters are
                  kept and the AXI port keeps working.
rst_half_n        axi_awready, axi_wready, axi_arready and pkt_ready go low.
                  Four cycles later the registers return to their defaults, so
                  every channel is disabled and every counter is zero. Each
                  channel's uncommitted frames are dropped without a count, and
                  its committed frames stay and are sent. Packet words still in
                  the intake are discarded.
rst_quarter_n     ODU requests are ignored from the port stop on. Requests
                  already taken are answered from the buffer as usual. The read
                  side is cleared, and every buffer is emptied (section 5.7).
================  ===============================================================

A response owed on the AXI port when rst_half_n falls is kept for the four cycles
between the port stop and the logic reset, and the master must take it by edge
E6. The last ODU request taken before the port stop (edge E2) is answered at edge
E7, on which the logic reset first acts. The response pipeline is therefore not
cleared by the logic reset. It drains by itself because the port stop blocks new
requests, and that last response continues the channel's stream, which restarts
at idle phase 0 after the reset.

8.3 Minimum lengths
-------------------

Each reset input must stay low for at least the length below, counted in cycles
of its own clock. With the input low for L cycles the last synchronizer stage is
high for at least L - 1 cycles and the logic reset for at least L - 4 cycles. A
pulse shorter than 5 cycles gives a port stop without a logic reset. The table
gives for each reset the input length that its longest chain needs, in the same
cycles.

=============  =========  ===========  ======  =====  ==================================
Reset          Minimum L  Logic reset  Needed  Spare  Longest chain
=============  =========  ===========  ======  =====  ==================================
rst_core_n     32         28           12      20     pub_flush seen by one clk_quarter
                                                      edge
rst_half_n     16         12           5       11     one cycle of logic reset after the
                                                      owed response
rst_quarter_n  16         12           6       10     one cycle of logic reset and the
                                                      response drain
=============  =========  ===========  ======  =====  ==================================

The longest chain of rst_core_n is the buffer flush. The write side is held by
its own pub_flush and writes again only when pub_flush falls, so the read side
must see pub_flush on at least one clk_quarter edge. That takes a logic reset of
4 core cycles plus up to 4 for the phase-0 load, so the input must be low for at
least 12 cycles. core_reset_q, loaded from core_stop, starts the read-side clear
earlier still. For rst_quarter_n, quarter_reset_c follows the port stop one core
cycle later and keeps pub_flush high, so the write side zeroes its pointers and
the read side stays clear until pub_flush falls.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of 1.6:1, wider than tall, sized at 56% utilization
(standard cells and macros over the core area) from the synthesized netlist
(73,502 cells without clock gates, 71,250 standard cells after placement). The
scan swap after the floorplan (section 12) raises it to 60.2%. The derivation is
given below. It fixes the outline at RTL freeze. The flow sets the die and
core boxes below directly (flow/config.mk), so a netlist of another size,
such as the gated one of section 11.1, keeps them; sizing them from the
netlist at each run shrank the die of run B23 to 201.286 x 127.304 um.

==============================================  ===========================
Item                                            Value
==============================================  ===========================
standard cells after synthesis                  9,722 um2
macros, 16 x 8.36 x 33.6 um                     4,494 um2
total                                           14,217 um2
core area at 56%, 14,217 / 0.56                 25,387 um2
core width, sqrt(25,387 x 1.6)                  201.5 um
core height, 25,387 / 201.5                     126.0 um
core on the row and track grid                  202.122 x 126.090 um
                                                (1.603:1, 25,486 um2)
die, core with margins of about 2 um            206.187 x 130.367 um
utilization after the scan swap                 60.2%
==============================================  ===========================

Coordinates below are given in um from the south-west corner of the core, x to
the east and y to the north.

9.2 Regions
-----------

Data flows from west to east. The macro band and the pins are fixed, and the
units are placed around them as follows.

===========  ===============================  ===========================================
Region       Place                            Contents
===========  ===============================  ===========================================
west         x 0 to 45, full height           client path from intake to framer
south band   x 45 to 165.9, y 0 to 69.2       macro clusters, groups 0 to 3 west to east
north band   y 69.2 up, west and centre       packet intake, write side, registers
east         x 165.9 up, north band east end  read side and formatter by the odu pins
north edge   centre, under the clock pins     clock root and gfpm_clkgen
===========  ===============================  ===========================================

9.3 Macro clusters
------------------

Each cluster holds one group of four macros in two columns of two, flush with the
south edge of the core. The west column (lanes 0 and 1) is mirrored (MY) and the
east column (lanes 2 and 3) is unmirrored (R0). fakeregfile_128x64 has all its
signal pins on one side, so all pins face a shared vertical channel of 12 um
between the columns, whose north mouth opens to the logic. The channel holds the
cluster's write and read registers and the hold buffers of the macro inputs.

The sizes follow from the macro, as shown below.

=============================================  =========================
Item                                           Value
=============================================  =========================
cluster width, 8.36 + 12 + 8.36                28.72 um
cluster height, 2 x 33.6                       67.2 um
band width, 4 x 28.72 + 3 x 2                  120.9 um, x 45 to 165.9
band height, 67.2 + 2 (north halo)             69.2 um
=============================================  =========================

Clusters stand 2 um apart, and halos keep standard cells 2 um away from the
macros. Soft blockages over the channel mouths keep the placer from filling them
with unrelated cells, so that the channel's nets can enter. East of the band
36.2 um of the core remain for the read side.

9.4 Pins
--------

The pins are placed by edge as listed below, each group spread evenly over its
stretch of the die edge in bus bit order.

============================  =====  ======  =========================================
Pins                          Count  Edge    Stretch
============================  =====  ======  =========================================
cli                           85     west    0.40 to 0.95 of the height
scan_in, scan_out             32     west    0.05 to 0.35 of the height
pkt                           140    north   0.04 to 0.44 of the width
clocks, resets, scan control  8      north   0.46 to 0.54 of the width
axi                           106    north   0.56 to 0.90 of the width
odu                           266    east    y 72.4 to 128.3 of the die
============================  =====  ======  =========================================

Pins on the north edge alternate between M5 and M7, and pins on the west and east
edges between M4 and M6. The odu stretch runs from 1 um above the macro band to
2 um below the top, 55.8 um with 133 pins on each layer about 0.42 um apart.

10 Clock trees
==============

The clock root and gfpm_clkgen sit at the centre of the north edge. The clk_core
tree feeds the clk_core flops and the 16 wclk pins. The divided trees start at
the divider outputs next to the root and feed the clk_half flops, and the
clk_quarter flops with the 16 rclk pins. The targets at the SS corner are listed
below.

======================================================  ===========
Target                                                  Limit
======================================================  ===========
insertion delay, clk_core pin to clk_core flops         350 ps
insertion delay, clk_core pin to divided-clock flops    420 ps
skew within each clock                                  80 ps
skew between exchanging clk_core and divided flops      80 ps
======================================================  ===========

The trees are built to one latency window at SS, counted as late arrivals with
the OCV derate. clk_core flops must arrive between 270 and 350 ps and
divided-clock flops between 300 and 350 ps, so that every clk_core flop lies
within 80 ps of every divided-clock flop (350 - 270 and 350 - 300). The
cross-ratio pairs bind before the 420 ps limit of the divided trees does. The
divider path (root mux, divider flop, buffer and divided mux) takes about
120 ps at SS, so the divided trees must be some 120 ps faster below their roots
than the clk_core tree. Their smaller sink counts (about 2,400 and 2,200 against
8,900) give two fewer levels, and the clk_core root is delayed by buffers to the
mean arrival of the divided trees.

The insertion limits are counted from the clk_core pin and so hold in func
mode. In shift mode the three trees carry scan_clk from the scan_clk pin
through their root muxes. The clk_core tree's path then includes the scan_clk
root buffer and the four buffers that delay the clk_core root to the divided
trees' mean in func mode (62.5 ps at SS), while the divided trees lose the
divider path, so in run B18 the scan_clk sinks spread from 237.4 ps (clk_half)
to 387.1 ps (clk_core) at SS. After routing, a chain of clock buffers is
therefore placed on scan_clk ahead of the scan input of each divided tree's
mux, sized on the extracted layout at SS to bring the middle of that tree's
window to the middle of the clk_core tree's (record C6). In run B21 the
chains hold 9 buffers (clk_half) and 5 (clk_quarter), and the scan_clk sinks
lie from 350.0 to 392.6 ps at SS. Func clocks do not pass the chains. The skew limit holds over all scan_clk sinks in shift mode,
and within each tree in both modes. The timer checks both the functional and
the scan input of each flop whatever scan_en holds, so the shift-mode timing
also covers a capture cycle taken with scan_mode high. The shift-mode insertion from scan_clk
enters only the scan ports' budgets at the 10 ns shift period, which the
shift-mode constraints time and sign-off checks, so the clock report gives it
without holding it to the insertion limits.

The divided trees start one flop later than the clk_core tree, which the 70 ps
difference between the insertion limits allows for. Quarter-to-core transfers and
the macro read paths must also meet hold at the FF corner under these limits.
The macro clock pins are meant to sit at the early end of their clock's 80 ps
window. In runs B16 and B17 the wclk pins of the band's upper row came out
among the latest clk_core sinks (in B17 those of u_ram_1 and u_ram_3 were the
two latest, at 351.3 and 351.5 ps at SS), behind a branch net of eleven loads
whose far end they took. After the repair passes, each register file clock
pin that lies within 5 ps of its tree's insertion limit at SS on the extracted
layout has its buffer fed from a new buffer at that branch buffer, fed in turn
from the branch buffer's input net (record C5); in run B18 this took the three
wclk pins of u_ram_1, u_ram_2 and u_ram_3 to 333 to 336 ps.
fakeregfile_128x64 needs 50 ps of hold on every input, and the early macro clock
turns skew into hold margin, which keeps hold buffers out of the 12 um channels.

Each clock's registers are split into regions that no tree net crosses: one
for each of the four channels of the macro band, one west and one east of the
band, and one above it. Over the band the register files block M2 to M4, so
the only horizontal layer left there is M6, which every signal crossing the
band shares; a tree net with loads in two channels was routed round the band
at three times its half-perimeter in run B11, and the register file pins below
it came out up to 190 ps late. Each region has a tap buffer and a tree of its
own below the tap. The root nets are built above the band as well: each root
driver drives the tap above the band and one spine buffer on each side of it,
2 um above the band's top edge, and each spine buffer drives a drop buffer
above each channel, west and east tap, whose net runs straight down to its
tap.
The tree builder's own repair of the root nets had run them across the band,
and in run B13 the taps behind them came out 55 to 90 ps later after routing
than at the tree stage (record C4). The regions of one clock are brought to the
mean arrival of its latest region by delay buffers ahead of the taps (a
buffer goes in where the shortfall exceeds 0.6 of a buffer's step), and the
clk_core root is then delayed towards the mean of the two divided clocks,
a buffer going in while the shortfall exceeds half a buffer's step. The core
registers that exchange data with clk_quarter bind the cross-ratio pairs on
the early side of the core tree (record C9), and they are brought later on
their own (section 11.1), since a root buffer more for their sake took
clk_core to 361.8 ps in run B23. A
register whose clock driver stands more than 40 um away moves to the nearest
leaf buffer of its region, and each register file clock pin gets a buffer of
its own at the pin, fed from the input of the nearest leaf buffer of the pin's
own region.

The clock generator cells are locked beside the clock pins before the trees are
built, because the tree builder would otherwise move each root driver to the
middle of its sinks. After the trees are built, each buffer whose loads are all
leaf buffers and whose place lies more than 15 um from the middle of its loads
is moved there, with the builder's dummy loads. The builder places these buffers
at H-tree branch points, and with the clk_quarter sinks split between the read
side and the band, some stood 60 to 100 um from all their loads and drove a long
wire with the whole load at its far end. The divider flops hang on the core mux
output, ahead of every tree buffer. Leaf clusters hold at most 20 sinks within
20 um, since leaf nets are routed on M2 and M3. The trunk nets are routed on M5
to M7 without a wider rule, because double width is illegal on M5 and double
spacing on the trunk cost the router twice its time.

The clock buffers are SLVT cells. At about 20 sinks per leaf buffer the trees need
some 700 cells for the 13,200 flops, about 1% of the cells, a small part of the
28% SLVT limit. Synthesis inserts no clock gates of its own. When it gave one
gate to each enable, with up to 800 registers behind one gate, the gated
branches came out 150 to 200 ps after the free ones. The gates of section 11.1
are therefore instantiated in the RTL and stand at the leaf level, and every
other enable is a mux in front of its flops.

11 Power
========

Signals use M1 to M7, and M8 and M9 carry the power straps. The grid is listed
below. The M9 straps are 2 um wide, the largest width that the rules allow, and
every feed column lies on the centre of a strap of its own net. Each macro gets
M5, M6 and M7 straps of its own that join its M4 supply pins to the M8 mesh,
because the sixteen macros draw most of the current.

=====  ==========  =====================  ==================================
Layer  Width (um)  Pitch per net (um)     Use
=====  ==========  =====================  ==================================
M1     0.018       row                    cell rails
M2     0.018       row                    cell rails
M5     0.12        2.7 (2.16 on macros)   rails to M6, macro pins to M6
M6     0.288       6.48 (4.32 on macros)  M5 to M7
M7     0.544       5.4 (4.32 on macros)   M6 to M8
M8     2.0         6.0                    mesh under M9
M9     2.0         50/7 (7.14)            feed columns
=====  ==========  =====================  ==================================

The M9 pitch is the densest at which 25 um is an odd number of half pitches
(seven), so that the VDD and VSS straps alternate and every feed column still
lies on a strap centre of its own rail. The space between straps is then 1.57 um,
above the 1 um that the rules require between wide M9 shapes. M8 is at its
densest already (2 um straps 1 um apart). Most of the drop builds up in the M8
and M9 mesh around each feed point, where the current of a 2 um square spreads,
and it is largest over the south of the macro band, where the register files
draw most of the current and the nearest row of feed points lies 40 um away.

The static IR drop must stay within 3% on each rail at the SS corner (18.9 mV at
0.63 V), with each macro taken as 1.5 mW (24 mW, or 38 mA, for all sixteen) and
the standard cells at the activity of the workload. The analysis takes each
register file's power from the kit view, which carries its own internal power of
about 3.7 mW an instance on the workload. That is above the 1.5 mW taken here, so
the drop is judged conservatively and nothing is added for the macros.

The analysis feeds VDD and VSS at regular arrays of points on M9, each point
connecting to the nearest M9 strap of its net. With a die of width W and height
H, the points of each rail lie 50 um apart in both directions, and the VDD and
VSS columns alternate 25 um apart. Column k, for k = 0 to 2 floor(W / 50) - 1,
is at x = W / 2 + 25 (k - floor(W / 50) + 0.5), VDD for even k and VSS for odd k.
Row j, for j = 0 to floor(H / 50) - 1, is at y = H / 2 + 50 (j - (floor(H / 50) - 1) / 2).

The points stand for the chip's supply bumps, taken as a fine-pitch micro-bump
array of 50 um per rail with the two rails staggered 25 um apart. The array
follows from the die's size alone, so the block sees the same feed wherever the
chip places its four mappers, and it gives each rail eight points on this die.
Feeding the analysis at every top strap instead would show almost no drop. For the die of 206.187 x 130.367 um fixed at RTL freeze
this gives the points below.

======  ================================  ================
Rail    x (um)                            y (um)
======  ================================  ================
VDD     15.594, 65.594, 115.594, 165.594  40.183, 90.183
VSS     40.594, 90.594, 140.594, 190.594  40.183, 90.183
======  ================================  ================

11.1 Clock gating
-----------------

Most of the standard-cell power goes into the clock. Run B21 (release 1.2) at
the workload and the SS corner splits as listed below (record P3). The
register files' part comes from the kit's typical-only view and is an
estimate.

====================================================  ==========  =======
Part                                                  Power (mW)  Share
====================================================  ==========  =======
register files (16)                                   59.26       66.6%
clock tree cells, internal and leakage                6.19        7.0%
clock nets, switching                                 4.22        4.7%
flop clock pins, internal power of the clock alone    10.86       12.2%
other sequential                                      1.57        1.8%
combinational                                         6.01        6.8%
leakage of flops and logic                            0.80        0.9%
total (sign-off figure)                               88.91       100%
standard cells (total less register files)            29.66
====================================================  ==========  =======

The clock tree, the clock nets and the flops' clock pins take 21.3 mW, or 72%
of the standard-cell power, and the clk_core flops alone draw 1.21 uW each in
their clock pins and clock-net charge. More than half of the flops hold
per-channel or per-macro state that loads only when its channel or macro owns
the cycle, and counters and configuration load even more rarely, so their
clock edges are gated.

A group is gated when its load enable is low on most edges of its clock in
the workload run. The groups below are gated. The load share is the share of
the clock's edges on which the gate opens in the workload run (record P3). A
group whose enable is late in its cycle is gated with a registered superset
of its enable and keeps its load mux for the rest (see below).

==========================================  ===========  =====  =====  =====================================  ==========
Registers                                   Clock        Flops  Gates  Gate enable                            Load share
==========================================  ===========  =====  =====  =====================================  ==========
u_framer working and committed state        clk_core     2,640  12     prep_write_select                      5.7-6.5%
u_rabuf write row and data, per macro       clk_core     1,136  16     wr_en                                  5.1-5.3%
u_wr_ctrl commit pointer and partial        clk_core     804    1      flush, commit or pop of any channel    8.5%
u_wr_ctrl published registers               clk_core     805    1      phase 0                                25%
u_sb_builder context, per channel           clk_core     312    12     reset, restart or accept of channel    0-6.5%
u_regs counters, per counter                clk_half     1,568  49     reset, clear or event of the counter   0-1.4%
u_regs channel configuration                clk_half     168    12     reset or write of the channel word     0-0.3%
u_pkt_intake beat store, per entry          clk_half     552    4      accepted beat into the entry           5.8%
==========================================  ===========  =====  =====  =====================================  ==========

That is 7,985 of the 13,442 flops behind 107 gates in the RTL, one for each
channel, macro or counter, and one for the commit registers of all channels.
The plan first gated the read side's residue words and read state as well
(888 clk_quarter flops behind 24 gates, load shares 8.0 to 8.5%). Their idle
edges save at most 0.3 mW, while their copies loaded clk_quarter's east and
north trees, which ended at 420.1 ps at the tree stage of run G6 against
408.1 ps for release 1.2 read the same way (record C8), and took the core
tree's root delay up with them. They keep their muxes.
The placer puts each commit register bit beside the same bit of the other
channels, and with a gate for each channel the tree stage gave 321 copies for
804 registers (record C8). Four groups keep a mux inside their gate, for loads
that their gate's enable does not decide: the committed state on loop_commit,
the CRC and flags of a superblock context on an accepted block (a reset or
restart clears the count alone), the two bytes of a channel's configuration on
their write strobes, and the commit pointer and partial of each channel,
which load on that channel's commit or popped entry. Groups
that load on most edges (u_rd_ctrl.fmt_window, u_formatter.odu_rsp_data and
every pipeline register) keep their muxes or load every edge.

Each gate is gfpm_clk_gate, which holds one ICGx8DC_ASAP7_75t_SL with its test
enable on scan_en. In shift mode scan_en is high, so every gate passes
scan_clk and shift timing is unchanged. A capture cycle taken with scan_en low
sees each gate's functional enable. A gate's enable is never a constant, and
the flow stops on a gate whose enable is tied instead of removing it.

The gates stand in the tree at the leaf level. Before the tree is built, the
flow splits the registers of each RTL gate into clusters of at most 20 within
20 um inside one region (section 10), joins each cluster of fewer than four
registers to the nearest cluster of its gate and region that stays within 20
registers and 30 um (a copy that drives one register switches some 8 ps
before a leaf buffer, record C9), and gives each cluster a copy of the gate at
its centre, with the same enable. The copies are then taken off their
tap nets, and the builder builds each region's tree over its free registers
alone, so that its leaf clusters stay as dense as without gates. Once the tree
is built, each copy joins the input net of the nearest of its tap's deepest
leaf buffers, so gated and free registers lie the same number of stages below
the tap (record C8). A region whose registers are all gated keeps its copies
as sinks, and each of them is moved from the output of its leaf buffer to
that buffer's input net. At 20 register clock pins an ICGx8DC_SL drives
its cluster in 22.7 ps at SS, against 23.2 ps for the BUFx12f_SL leaf buffer
(Liberty lookup at B21's median leaf input slew of 31.8 ps with 0.19 fF of
wire a sink), so the two kinds of leaf stay within about 1 ps of each other at
every corner. A copy loads its parent net with 5.9 fF against 2.3 fF for a
leaf buffer, and registers of one gate lie among those of other channels, so
the copies outnumber the leaf buffers that they replace. On run B21's
placement the move would add some 2 pF to the level above the leaves, which
carries about 2.5 pF, and the slowed parent nets would take clk_core past its
350 ps limit. After the move, each tree buffer that drives gate copies and
more pin load than 16 leaf buffer inputs (45.3 fF) is therefore split into
copies of itself at the same level, each driving one cluster of its loads,
as few clusters as the limit allows, cut where each gets its share of the pin
load (record C9), and the parents of split buffers are checked in turn, so every register keeps
its number of stages below its tap (record C7). Each split copy stands midway
between its buffer and its cluster's centre: at the centre, the wires from a
level-1 buffer to its copies took 30 to 32 ps and spread clk_core to 41.3 ps
of skew in run B23, and midway gave 32.8 ps on the outline of section 9.1
(probe G14, tree stage). The region balance and the
core root delay follow as before. The enable
net of each RTL gate is buffered as a signal net.

Every core register in the fan-in or fan-out of a clk_quarter register
(903 of them: the 804 published registers behind the publish gate,
u_wr_ctrl.release_word, pub_flush, core_reset_q and quarter_reset_c) is then
brought to at least the latest clk_quarter register less 66 ps (the 80 ps
limit less 14 ps, the growth of release 1.2's worst pair from its tree stage
to routing) and no later than clk_core's latest other register, so that the
insertion limit keeps its room. The publish gate's copies take the DC variant
of the gate (same footprint and clock pin) whose output lies latest within
that window; a copy still short gets a tree buffer ahead of its clock pin and
is sized again. The other registers get a buffer on their leaf net, shared by
those of the net that need one, and a buffer that takes one of them past the
ceiling comes out again. In probe G19 (tree stage, SS, placement parasitics)
this gave clk_core 309.8 to 346.7 ps and no pair over 80 ps, the worst at
+67.7 and -71.6 ps; 56 release_word registers on three leaf nets stayed at 328
to 331 ps, since a buffer took them past the ceiling. These buffers are
counted apart from the tree's stages in scripts/gate_tree.tcl.

The ICGx8DC needs its enable 74 ps before its clock edge at SS, and that edge
arrives one leaf stage (about 23 ps) ahead of its registers' edge, so the
enable must settle about 97 ps before the registers' clock edge. Each gate's
enable is therefore a register output or a decode of register outputs, with
one exception. The beat store's enable includes pkt_valid, whose 1,030 ps
input delay left 293 ps of slack into the store in run B21 at the clk_half
period of 1,882 ps. The framer's loop_commit is the result of the one-cycle
channel loop and comes late, so the committed state is gated with
prep_write_select, the registered channel select of the loop, and keeps its
mux on loop_commit.

A synchronous reset or flush that loads a gated register is part of its gate's
enable, so a reset of one domain alone clears the same registers in the same
cycle as before. The _qpub registers
are gated with phase 0, which keeps the phase rule of section 2.3, and
clk_align moves the phase count and so the gate's enable with it. The register
files' clocks are not gated, because their writes and reads are qualified by
wen and ren.

The target is a standard-cell power at the workload at least 25% below
release 1.2's, that is at most 22.24 mW at SS, measured as sign-off's power
figure less the sixteen register files. On idle edges the gated flops save
about 7.8 mW of clock pin power and clock-net charge (6.4 mW on clk_core
and 1.4 mW on clk_half), and the removed leaf buffers
about 3.0 mW. Each copy costs about 3.9 fJ on an edge that it blocks and 8 fJ
on one that it passes (5.9 fF of clock pin at 0.63 V and its own internal
energy, as sign-off counts them), against 7.8 fJ for a leaf buffer. On run
B21's placement the clusters of 20 registers within 20 um give about 670 to
750 copies, for an estimated 20.7 to 21.4 mW with the read side gated and
about 0.3 mW more without it, and the target holds below about 970 copies.
The flow prints the copy count, and the muxes removed from most of the gated
flops leave the logic area. Release 2.0 (run B26) measures 22.14 mW with 674
copies, 25.4% below release 1.2, and a standard-cell area after synthesis of
9,037 um2 against 9,722 um2.

12 Scan
=======

Every functional flop is a scan flop, except the flops of gfpm_clkgen (the
divider flops and ``align_q``) and of the three reset synchronizers (23 flops in
all). These are kept out of the chains by name, because they generate or set
clocks and resets that must not follow shift data. The scan flops are swapped in
after the floorplan and stitched after global placement, so in RTL scan_in is
unused and scan_out is tied to zero.

The sixteen chains use scan_in[15:0] and scan_out[15:0]. Each chain holds flops of
one clock tree only, so no lockup latch is needed. The chains are shared among the
trees by flop count (chains 0 to 9 on clk_core, 10 to 12 on clk_half and 13 to
15 on clk_quarter), and their lengths are balanced within a tree. In shift mode
scan_clk drives all three trees. In func mode a scan output shows the last flop
of its chain, so the scan ports are timed on their chain's clock
(interface specification, section 2.1). Each chain ends on a flop whose next
state is fixed by the logic reset of its own domain (the output of u_rst_core,
u_rst_half or u_rst_quarter), so that every scan output is known once that reset
has run. The flop is chosen after global placement by three-valued evaluation of
the cells' Liberty functions, with the reset net at its asserted level and every
other net unknown, and it qualifies only if its D input comes out constant. A
flop behind a clock gate never qualifies, because its gate may be closed while
the reset is asserted. Of the qualifying flops of its clock, each chain takes
the one nearest to its scan output, and the stitch stops with an error if none
is left.

13 Sign-off
===========

The limits of the specification are kept in signoff/gfpm.limits.toml, and the
port budgets beyond the interfaces in signoff/gfpm.toml. The installed
``signoff`` command checks the testbench on RTL and netlists, equivalence,
crossings, timing in both modes at the SS and FF corners with extracted
parasitics and 5% OCV, port budgets, physical rules and the static IR drop.

The project's own scripts measure the rest. scripts/clock_report.tcl gives the
insertion delay and skew of each clock and of every register pair that crosses
between the ratios, with the clock-tree slew at each corner and mode. The two
divider flops are clocked at the root of the core tree by design and are left
out of its sinks.
scripts/slvt_share.tcl gives the SLVT share of cells. scripts/scan_shift.py
shifts a pattern through every chain of the netlist. tests/xreset runs a
four-state reset simulation in Icarus, after which no control output may be
unknown. tests/saturation holds a second testbench, with the one run
``saturation``, that sets counters close to FFFFFFFF by a hierarchical deposit
into the register block and checks them at the register port. Sign-off's
benches may not reach inside the design, and its mutant check simulates a
flattened netlist in which the deposit path does not exist, so this bench runs
outside sign-off, on the RTL alone, in ``make ci`` and ``make signoff``.
scripts/check_floorplan.tcl checks the floorplan and scan targets, and
scripts/check_placed.tcl the placed macros and supply pins.
flow/gate_vias.py lists each router via whose V1 cut is not a cell's own cut
and lies too near one: diagonal to it (apart in both x and y) and closer than
23 nm corner to corner, the kit's V1.S.2 rule for two cuts with M2 end caps,
or in line with it and closer than the tech LEF's 18 nm V1 spacing, touching
or overlapping cuts included. The kit's clock gates carry a V1 cut on each
finger of the clock input, and the router dropped its VIA12 on the same finger
beside that cut: one such pair in run B23 and two in run B24 and in run B25,
each a V1.S.2 marker of sign-off's DRC on the clock input of a gate copy,
which the router itself did not count. Each pair stands 4 to 10 nm apart in x
and 18 nm in y, 18.4 to 20.6 nm corner to corner, so a check with the tech
LEF's spacing alone, which run B25 used, found none. The kit's wider corner
rules for cuts without end caps (V1.S.3 and V1.S.4, 27 and 30 nm) are not
applied: a 27 nm limit lists 2,776 cuts on B25's layout, all but the three
gate cuts beside the obstruction cuts of flops, where the kit's own blocks
break V1.S.4 too and sign-off's deck does not judge it. The stage after the
hold repair (``make gatevias``, flow/gate_vias.tcl) routes each listed via's
net again with a V1 obstruction of the via cut's size on the listed cut,
removes the obstructions, and fails if the router left a violation. If the
script still lists vias in the result, another round starts on it; the stage
fails if any remain after the third round. The script reads regular nets
only, not special nets, and compares router cuts with the cells' cuts, not
with each other. tests/gate_vias runs it on three small layouts in ``make
ci``: a gate with one router via touching its clock input cut and one 4 nm
and 18 nm from it diagonally must give two findings; vias on the cut, far
from it, 18 nm from it in line and 15 nm and 18 nm from it diagonally (23.4 nm
corner to corner) none; and an undefined via a read failure.
scripts/gate_tree.tcl compares the gated and free registers of a built tree
and fails on a gate with a constant enable or a copy below the leaf level.
scripts/power_split.sh splits sign-off's power figure by part, clock and
unit, and scripts/load_share.sh measures each register group's load share in
the workload test (record P3).

A target that is not yet met is listed in signoff/pending with its figure.
fakeregfile_128x64 has a typical-only timing model, used at every corner with a
10% derate, so figures that depend on it are estimates.

14 ECO 1: error response of the register port
==============================================

Release 2.1 is release 2.0 with ECO 1, a late change made on release 2.0's final
database. The register port answers SLVERR (10) for an address that is not a
register of the build, and OKAY for every listed one, as the interface
specification, section 6, states, with the cases to the cycle in its section
9.1.1. The response cycles stay those of release 2.0, and no other output
changes. rtl/, tb/, the test cases, the constraints and the flow of release 2.0
stay as they are: the change is a set of patches in eco/eco1 that make applies
to a copy under build/eco1/src (``make eco1-src``).

14.1 Logic
----------

Two registers are added to gfpm_regs, both on clk_half and cleared by the
clk_half logic reset (u_rst_half), as the port's ready, valid and data
registers are (the word, data and strobe registers of the port have no
reset):

* ``write_error`` takes, when ``write_apply`` is high, the decode of the written
  word (``write_word``, address bits [11:2]) against the register map, on the
  edge at which axi_bvalid rises. It drives axi_bresp[1].
* ``read_error`` takes, when ``read_pending`` is high, the same decode of
  ``read_word``, on the edge at which axi_rvalid rises and axi_rdata is taken.
  It drives axi_rresp[1].

Both keep their value until the next response of their channel. axi_bresp[0]
and axi_rresp[0] stay tied low. The word registers do not change while their
response is owed, since a new address is taken only when no response is
pending or it is taken at that edge (interface specification, section 6), so
the flags follow the address of their own response.

14.2 Plan of the change on the layout
-------------------------------------

The patched RTL is synthesized by the base flow (``make eco1-synth``).
flow/eco1_cone.tcl walks back in
that netlist from the D pin of each new register, and from the two changed
ports, to the first register on every path, and passes through the netlist's
buffers. flow/eco1.tcl then rebuilds that logic in release 2.0's final database,
finding every connection by register, net and port name:

* Cells added, 33: the two registers as SDFHx1_ASAP7_75t_L, the master of the
  register beside which each stands; 29 cells of their logic as the
  synthesized netlist has them (nine inverters, six two- and three-input AND,
  one NAND2, one OR3 and twelve AND-OR and OR-AND cells); and a BUFx2 port
  buffer on each changed port, as every output that logic drives has
  (axi_bresp[0] and axi_rresp[0] stay on their tie cells). The hold
  stages may add delay cells on the new paths; up to seven are allowed for
  in the plan, so 40 cells in all.
* Cells removed, 2: the TIELOx1 cells that held axi_bresp[1] and axi_rresp[1]
  low. No other cell of release 2.0 is removed, moved or resized by the edit.
* Placement: each new cell starts at the mean of the cells it joins (on a new
  net all of them, on a net of release 2.0 its driver only), which puts the
  logic beside the word registers of the port in the north band (x 127 to
  145 um, y 120 to 128 um in run B26). Each new register starts on its
  neighbour, ``u_regs.axi_bvalid`` or ``u_regs.axi_rvalid``, and each port
  buffer 2 um below its pin (axi_bresp[1] at x 151.5 um and axi_rresp[1] at x
  184.6 um on the north edge). The legalizer moves only the new cells, with a
  site clear on each side where it can (flow/eco_common.tcl). Three nets run
  40 to 55 um: from ``read_pending`` (x 160 um) and the read decode to
  ``read_error`` beside ``u_regs.axi_rvalid`` (x 184 um), and the new branch
  of the clk_half reset from ``u_rst_half.reset`` (x 89 um), whose QN net
  already has 12 loads; the paths on them have more than 1.3 ns of setup
  slack at SS in run B26.
* Nets: 23 nets of release 2.0 gain a load (the QN nets of the twenty word
  registers, of ``write_apply`` and ``read_pending``, and of the clk_half reset
  register); two clk_half leaf nets and two scan-enable nets gain a load; the
  two scan links into the neighbours are split; the two port nets change
  driver; and about 33 nets are new. About 65 nets lose their wires and are
  routed again, globally in incremental mode and then by a detailed route of
  the open nets, which may also move wires of neighbouring nets.
* Clocks: each new register takes its neighbour's clock net, a leaf of the
  clk_half tree, so its arrival is the neighbour's within the leaf's wire
  delay. Both neighbours drive register-port outputs, so the spread of the
  port registers' arrivals is kept. The two leaves have 10 and 12 flops in
  run B26, and one SDFHx1 clock pin more (0.46 fF at SS) adds well under 1 ps
  at their other sinks. The read flag's leaf, clknet_4_11, holds the latest
  clk_half arrival of run B26 (328.6 ps at SS). No path of
  the change crosses between clock ratios, so the cross-ratio pairs are those
  of release 2.0.
* Scan: each new register is stitched into its neighbour's clk_half chain just
  ahead of the neighbour (the neighbour's scan input now comes from the new
  register). In run B26's chain list ``write_error`` goes into chain 11
  between ``u_regs.write_strb[3]`` and ``u_regs.axi_bvalid`` (positions 618
  and 619), and ``read_error`` into chain 12 between ``u_regs.axi_rdata[28]``
  and ``u_regs.axi_rvalid`` (700 and 701). Chains 11 and 12 grow from 804 to
  805 flops and so invert, chain 10 stays at 804, and the block has 13,421
  scan flops of 13,444 flops. The script writes the chain list of the
  variant, which the scan shift check reads, and the integration notes give
  the chains of release 2.1. The shift paths into and out of the new
  registers are repaired for hold with the rest in the hold stages.
* Resets: the flags are cleared by rst_half_n's logic reset only, synchronously,
  and rst_core_n and rst_quarter_n leave them as they are, as they leave the
  rest of the port. The four-state reset simulation runs on ECO 1's netlist.
* Timing at SS and FF against the register port's budgets (940 ps each way on
  clk_half, interface specification, section 2): the paths from the word
  registers to a flag have a whole clk_half period (1,882 ps) for three to
  seven cells. A flag reaches its port through QN, an inverter and the port
  buffer, the stages of axi_arready, whose output setup slack at SS in run
  B26 is 721.5 ps (about 190 to 230 ps from clock to port); its output hold
  at FF is +65.9 ps in func and +72.1 ps in shift mode, on the write flag's
  leaf. No new cell is fed by an input port, so the change adds no input
  path. The shortest new paths go through one cell: ``u_rst_half.reset`` to
  ``write_error`` (OA211), and ``read_pending`` and ``read_error`` itself to
  ``read_error`` (AOI211); the ``write_apply`` paths have two cells. They
  and the scan links are judged for hold at SS and FF after the edit, and the
  hold stages repair a miss with a 5 ps margin, as in the base flow.
  scripts/eco1_paths.tcl lists every path into and out of the new registers
  at a mode and corner of the final database, with sign-off's parasitics, and
  fails on a negative slack; it is run by hand for the run record, not by
  ``make signoff`` (with 100 ps more hold uncertainty on clk_half it fails at
  FF, and on a database without the new registers it stops with an error).

The reference of sign-off's equivalence check is release 2.0's synthesized
netlist with the same logic grafted in by flow/eco1_reference.tcl: the new
registers as synthesized (without scan) on their neighbours' clock nets, the
listed cells, and each changed port's buffer fed from the new logic in place of
the tie net. The patched RTL's own synthesis is not used as that reference,
because synthesis maps logic that ECO 1 does not touch differently when
anything in the block changes: against it, sign-off's equivalence check of
ECO 1's layout left ten next-state functions undecided, all of CRC registers
of u_pkt_intake and u_sb_builder (run E1), while against the grafted netlist
it decides every register. Sign-off's rtl check compares the layout with the
patched RTL itself, by proof and, for the CRC registers as in release 2.0,
over random cycles.

The flow variant eco1 (flow/eco1.mk) runs ``eco1-edit`` on the base's
6_final.odb, then the base's later stages as they apply: hold at SS and then
FF (flow/eco_alone.tcl), the gate via stage (flow/gate_vias.tcl), the final
report, the GDS and the views. signoff/gfpm_eco1.toml runs every check of
signoff/gfpm.toml on the patched RTL and bench and on ECO 1's layout, with a
[frozen] table on release 2.0's final database that keeps placement, pins, pin
order, outline and ports, and the plan's bounds as goals: no cell moved, at
most the two tie cells removed, at most 80 cells added and 130 nets routed
again (twice the plan's counts).
