=====================================
Vercelli-GFPM ports and registers
=====================================

1 Conventions
=============

Every output of gfpm comes straight from a flop. Clock and reset behaviour, the
GFP formats and the output stream rules are specified in the block specification, and this
document refers to its sections.

Bytes of the GFP stream are sent in increasing order, each most significant bit
first. The byte order on each bus is as follows.

====================  ========================================================
Bus                   Order
====================  ========================================================
cli_data              character i at [8i+7:8i], character 0 first in time, bit
                      H of the decoded 8b character at the top of its byte
cli_ctrl, cli_viol    bit i belongs to character i
pkt_data              byte 0, the first of the packet, at [127:120]
odu_rsp_data          byte 0, the first of the stream, at [255:248]
axi_wdata, axi_rdata  axi_wstrb[i] covers bits [8i+7:8i]
====================  ========================================================

Note that cli_data puts the first character at the low end, while pkt_data and
odu_rsp_data put the first byte at the high end.

The port budgets below are maximum external delays in ps, counted from the mean
clock arrival at the block's registers. For an input it is the latest arrival
after the edge. For an output it is the time the receiver needs before the next
edge, so the block delivers within the period less the budget. Minimum delays
are 0 ps. Every input is driven by BUFx2_ASAP7_75t_R and every output is loaded
with 4 fF. The Clock column names the clock of the port in func mode, and the
Func budget is counted on it. In shift mode every port with a Shift budget is
timed against scan_clk (10 ns) instead.

clk_half and clk_quarter are not ports. Neighbouring blocks divide the same
clk_core from the same clk_align strobe, so that every fourth core edge after the
one at which the strobe is sampled is a clk_quarter edge, and every second one a
clk_half edge (specification, section 2.2). The pkt, axi and odu ports are timed
on these edges.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

================  ===  =====  ===========  ========  ========  ====================================
Port              Dir  Width  Clock        Func      Shift     Meaning
================  ===  =====  ===========  ========  ========  ====================================
clk_core          in   1      clock                            1.0625 GHz (941.18 ps)
scan_clk          in   1      clock                            100 MHz, shift mode only
clk_align         in   1      clk_core     in 420    in 3000   one-cycle strobe that loads the
                                                               divider phase
rst_core_n        in   1      async                            clk_core domain reset, active low
rst_half_n        in   1      async                            clk_half domain reset, active low
rst_quarter_n     in   1      async                            clk_quarter domain reset, active low
scan_mode         in   1      static                           0 in func, 1 in shift
scan_en           in   1      static                           0 in func, 1 in shift
scan_in[9:0]      in   10     clk_core     in 420    in 3000   inputs of chains 0 to 9
scan_in[12:10]    in   3      clk_half     in 940    in 3000   inputs of chains 10 to 12
scan_in[15:13]    in   3      clk_quarter  in 1500   in 3000   inputs of chains 13 to 15
scan_out[9:0]     out  10     clk_core     out 420   out 3000  outputs of chains 0 to 9
scan_out[12:10]   out  3      clk_half     out 940   out 3000  outputs of chains 10 to 12
scan_out[15:13]   out  3      clk_quarter  out 1500  out 3000  outputs of chains 13 to 15
================  ===  =====  ===========  ========  ========  ====================================

clk_align comes from the chip clock controller. Like the client inputs it is
captured by an ordinary clk_core register, so it takes the client interface's
budget (specification, section 2.2). The reset inputs go only to two-flop
synchronizers and are timed to reach them within one period of their own clock
in func mode and of scan_clk in shift mode. Each scan chain holds the flops of
one clock tree, and in func mode a scan output shows the last flop of its chain,
so each scan port is timed on its chain's clock with that clock's interface
budget. In RTL scan_in is unused and scan_out is tied to zero, because the chains
are stitched in layout.

2.2 Client port
---------------

The client port is on the west edge and is listed below.

================  ===  =====  ===========  ========  ========  ====================================
Port              Dir  Width  Clock        Func      Shift     Meaning
================  ===  =====  ===========  ========  ========  ====================================
cli_valid         in   1      clk_core     in 420    in 3000   the cycle carries eight characters
cli_channel       in   4      clk_core     in 420    in 3000   channel of the cycle
cli_data          in   64     clk_core     in 420    in 3000   eight 8b characters
cli_ctrl          in   8      clk_core     in 420    in 3000   character i is a control character
cli_viol          in   8      clk_core     in 420    in 3000   character i had a code violation
================  ===  =====  ===========  ========  ========  ====================================

2.3 Packet port
---------------

The packet port is on the north edge and is listed below.

================  ===  =====  ===========  ========  ========  ====================================
Port              Dir  Width  Clock        Func      Shift     Meaning
================  ===  =====  ===========  ========  ========  ====================================
pkt_valid         in   1      clk_half     in 1030   in 3000   a beat is offered
pkt_ready         out  1      clk_half     out 940   out 3000  the block takes a beat at this edge
pkt_channel       in   4      clk_half     in 1030   in 3000   channel of the packet
pkt_sop           in   1      clk_half     in 1030   in 3000   first beat of a packet
pkt_eop           in   1      clk_half     in 1030   in 3000   last beat of a packet
pkt_empty         in   4      clk_half     in 1030   in 3000   unused bytes at the low end of an
                                                               eop beat, 0 to 15
pkt_data          in   128    clk_half     in 1030   in 3000   sixteen packet bytes
================  ===  =====  ===========  ========  ========  ====================================

2.4 Register port
-----------------

The AXI4-Lite slave is on the north edge and is listed below. It has no prot
ports.

================  ===  =====  ===========  ========  ========  ====================================
Port              Dir  Width  Clock        Func      Shift     Meaning
================  ===  =====  ===========  ========  ========  ====================================
axi_awvalid       in   1      clk_half     in 940    in 3000   write address valid
axi_awready       out  1      clk_half     out 940   out 3000  always equal to axi_wready
axi_awaddr        in   12     clk_half     in 940    in 3000   write byte address
axi_wvalid        in   1      clk_half     in 940    in 3000   write data valid
axi_wready        out  1      clk_half     out 940   out 3000  always equal to axi_awready
axi_wdata         in   32     clk_half     in 940    in 3000   write data
axi_wstrb         in   4      clk_half     in 940    in 3000   byte strobes
axi_bvalid        out  1      clk_half     out 940   out 3000  write response valid
axi_bready        in   1      clk_half     in 940    in 3000   write response taken
axi_bresp         out  2      clk_half     out 940   out 3000  00 OKAY, 10 SLVERR (2.1)
axi_arvalid       in   1      clk_half     in 940    in 3000   read address valid
axi_arready       out  1      clk_half     out 940   out 3000  read address taken
axi_araddr        in   12     clk_half     in 940    in 3000   read byte address
axi_rvalid        out  1      clk_half     out 940   out 3000  read data valid
axi_rready        in   1      clk_half     in 940    in 3000   read data taken
axi_rdata         out  32     clk_half     out 940   out 3000  read data
axi_rresp         out  2      clk_half     out 940   out 3000  00 OKAY, 10 SLVERR (2.1)
================  ===  =====  ===========  ========  ========  ====================================

2.5 ODU port
------------

The ODU port is on the east edge and is listed below.

================  ===  =====  ===========  ========  ========  ====================================
Port              Dir  Width  Clock        Func      Shift     Meaning
================  ===  =====  ===========  ========  ========  ====================================
odu_req_valid     in   1      clk_quarter  in 1500   in 3000   a request for the next 32 bytes
odu_req_channel   in   4      clk_quarter  in 1500   in 3000   channel of the request
odu_rsp_valid     out  1      clk_quarter  out 1500  out 3000  a response is presented
odu_rsp_channel   out  4      clk_quarter  out 1500  out 3000  channel of the response
odu_rsp_data      out  256    clk_quarter  out 1500  out 3000  32 bytes of the channel's stream
================  ===  =====  ===========  ========  ========  ====================================

3 Client port
=============

A client cycle is taken at a clk_core edge with cli_valid high. It carries eight
characters of one channel. Control characters are given by their 8-bit value
(K28.5 is BC). A cycle can come in every core cycle, for any channel, and the
same channel may use consecutive cycles. The port has no back-pressure, and every
cycle that is taken is processed in full.

A cycle for a channel that is disabled, in GFP-F mode or numbered NUM_CHANNELS or
above is discarded and counted once in CNT_DISCARD. A cycle that arrives while the
clk_core port stop is asserted, or from the core edge after E2 of rst_quarter_n
up to its R4, is ignored and not counted (specification, section 8). Right after
a reset, an enabled channel's cycles are discarded without a count until the
buffer flush ends (section 9.3).

Eight consecutive taken cycles of a channel form one superblock and 8N of them one
frame (specification, section 4.3). Characters with cli_viol set, or with cli_ctrl
set and an unknown value, are sent as 10B_ERR and counted in CNT_VIOL once per
block.

4 Packet port
=============

4.1 Transfers
-------------

A beat is transferred at a clk_half edge at which pkt_valid and pkt_ready are both
high. The block does not need pkt_valid or the beat to stay unchanged while
pkt_ready is low. pkt_ready is registered. It is low while the clk_half port stop
or the clk_core port stop is asserted, when the packet intake is nearly full, and
while a new packet waits for held header words to be written (specification,
section 5.4).

A packet is the run of beats from a beat with pkt_sop to a beat with pkt_eop,
which may be the same beat. Its beats must follow one another with no beat of
another packet between them, although cycles without pkt_valid may come between
them, and pkt_channel must be the same on all of them. Every byte of a beat
without pkt_eop is valid. On the pkt_eop beat the first 16 - pkt_empty bytes are
valid, so the packet is 16 (beats - 1) + 16 - pkt_empty bytes long. pkt_empty is
ignored on other beats. The bytes beyond the valid ones may hold any value.

The packet intake splits each beat into two 64-bit words, bytes 0 to 7 and bytes
8 to 15. A pkt_eop beat with 8 or fewer valid bytes gives one word. These words
are the packet words counted in CNT_DISCARD and in the load (specification,
section 7).

4.2 Malformed and refused packets
---------------------------------

Packets do not interleave, so the block tracks one open packet at a time. The
port never hangs. The cases below give the outcome of every packet that is not a
plain, accepted packet. Words discarded at the port are counted per 64-bit packet
word.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A beat without pkt_sop while no packet is open
     - The beat is discarded and counted in CNT_DISCARD.
   * - pkt_sop while a packet of any channel is open
     - The open frame is dropped and counted in CNT_DROP. The new packet starts a
       new frame.
   * - A beat without pkt_sop for another channel while a packet is open
     - The open frame is dropped and counted in CNT_DROP. The beat is discarded
       and counted in CNT_DISCARD, and so is the rest of its packet.
   * - The frame passes 1,016 bytes (payload over 1,004 bytes with pFCS or 1,008
       without)
     - The frame is dropped at the word that passes the limit and counted in
       CNT_OVERSIZE. The rest of the packet is discarded without a count.
   * - A word of the frame would put a byte into a row that is not yet released
     - The frame is dropped and counted in CNT_DROP. The rest of the packet is
       discarded without a count.
   * - Oversize and no room at the same word
     - Counted once, as oversize or as overflow by the rule of the block specification,
       section 5.5.
   * - A pkt_sop, a beat of another channel or a disable after the open frame
       was dropped as oversize or overflow
     - No further CNT_DROP. A beat of another channel and the rest of its
       packet are counted in CNT_DISCARD, a new packet starts a frame, and a
       disable counts the dropped packet's remaining words in CNT_DISCARD.
   * - Packet for a channel that is disabled, in GFP-T mode or numbered
       NUM_CHANNELS or above
     - Every packet word is discarded and counted in CNT_DISCARD.
   * - Packet words after enable and before the channel's next pkt_sop
     - Discarded and counted in CNT_DISCARD.
   * - The channel is disabled while its packet is open
     - The open frame is dropped without a count, and the rest of the packet is
       discarded and counted in CNT_DISCARD.

5 ODU port
==========

A request is sampled at clk_quarter edge k with odu_req_valid high. Its response
is launched at edge k + 5, so odu_rsp_valid is high in the cycle after edge k + 5,
together with odu_rsp_channel equal to the requested channel and the 32 bytes in
odu_rsp_data. The mapper samples it at edge k + 6, the limit of six clk_quarter
cycles. The latency is fixed.

A request may come at every clk_quarter edge and for any channel, and the same
channel may be requested at consecutive edges. Every request taken gets exactly
one response, in request order, and each response continues the channel's stream
where the previous response for that channel ended. odu_rsp_valid is low in every
cycle that carries no response, and odu_rsp_channel and odu_rsp_data have no
meaning then. The content of the stream follows the rules of the block specification,
section 6.2.

A reset restarts the streams (specification, section 6.3). After rst_quarter_n
every channel's stream resumes at idle phase 0, so an idle frame that was partly
sent is cut. After rst_core_n a channel that was between frames resumes at its
idle phase, and every other channel at idle phase 0.

A request for a channel numbered NUM_CHANNELS or above is answered with eight
whole idle frames (B6 AB 31 E0, repeated from byte 0), and odu_rsp_channel echoes
the requested number. A request that arrives while the clk_quarter port stop is
asserted is ignored and gets no response (specification, section 8.1).

6 Register port
===============

The AXI4-Lite slave follows the rules below.

* A write is taken only when its address and data are both present. axi_awready
  and axi_wready are the same flop. They rise for one cycle only after axi_awvalid
  and axi_wvalid have both been seen high, and only when no write response is
  pending or it is being taken at that edge. The master must hold both channels
  until that handshake.
* At most one write and one read are outstanding. The read and write channels are
  independent of each other.
* The written register has its new value when axi_bvalid rises. A read issued
  after the write response returns the new value. A configuration change reaches
  the clk_core logic one core cycle after the register changes.
* axi_arready is high while no read is in progress, and the read data comes with
  axi_rvalid some cycles later. The number of cycles is not specified.
* Addresses are byte addresses and bits [1:0] are ignored. An address that is not
  listed in section 7 reads 0, and a write to it is ignored.
* From release 2.1 (ECO 1), a read or a write of an address that is not a
  register of the build is answered SLVERR (10) on axi_rresp or axi_bresp. Such
  an address is one not listed in section 7, or the address of a register of a
  channel numbered NUM_CHANNELS or above. Every listed address of a channel
  below NUM_CHANNELS, and ID, CHANNELS and CNT_DISCARD, are answered OKAY (00),
  writes to ID and CHANNELS included. The response depends on the address
  alone: the write strobes, the data and the state of the block play no part.
  Read data stays 0 and the write is still ignored. axi_bresp[0] and
  axi_rresp[0] stay 0.
* axi_bresp takes the write's response at the edge at which axi_bvalid rises,
  and axi_rresp takes the read's response at the edge at which axi_rvalid rises,
  together with axi_rdata. Both keep that value until the next response of their
  channel, as axi_rdata does, and both are 00 from the logic reset of
  rst_half_n until the first response after it. The cycles of both channels
  (ready, valid and data) are those of release 2.0, and no other output changes.
* In release 2.0, the base of ECO 1, axi_bresp and axi_rresp are always 00
  (OKAY), and an address that is not listed is answered OKAY.
* Byte lanes whose axi_wstrb bit is 0 are not written. A write to a counter
  clears it when at least one strobe bit is set, whatever the data.

7 Registers
===========

The register map is given below. Channel c runs from 0 to NUM_CHANNELS - 1, and
the registers of channels at or above NUM_CHANNELS read 0 and ignore writes. From
release 2.1 they are answered SLVERR, as every address that the table does not
list (section 6). The build has NUM_CHANNELS = 12, so its registers are the
words listed below, and every other word of the 4 KB space is answered SLVERR.

=====================  ==========================================
Addresses              Registers
=====================  ==========================================
0x000, 0x004           ID, CHANNELS
0x100 to 0x12C         CH_CFG[0] to CH_CFG[11]
0x200 to 0x2BC         CNT_FRAMES[0] to CNT_VIOL[11]
0x300                  CNT_DISCARD
=====================  ==========================================

With NUM_CHANNELS = 16 the channel registers reach 0x13C and 0x2FC, and the
address of CNT_FRAMES[16] is that of CNT_DISCARD (0x300), which is answered
OKAY as CNT_DISCARD.

==============  ===============  =======  ============  =============================
Address         Name             Access   Reset         Content
==============  ===============  =======  ============  =============================
0x000           ID               RO       47465031      "GFP1"
0x004           CHANNELS         RO       NUM_CHANNELS  number of channels
0x100 + 4c      CH_CFG[c]        RW       0             channel configuration
0x200 + 16c     CNT_FRAMES[c]    R, WC    0             frames committed
0x204 + 16c     CNT_DROP[c]      R, WC    0             frames dropped for no room,
                                                        and GFP-F frames cut by a
                                                        pkt_sop or by a beat of
                                                        another channel
0x208 + 16c     CNT_OVERSIZE[c]  R, WC    0             GFP-F frames dropped as
                                                        oversize
0x20C + 16c     CNT_VIOL[c]      R, WC    0             GFP-T blocks with a code
                                                        violation or an unknown
                                                        control character
0x300           CNT_DISCARD      R, WC    0             client cycles and packet
                                                        words for a channel that is
                                                        disabled, in the other mode
                                                        or numbered NUM_CHANNELS or
                                                        above, and packet words
                                                        outside an open packet
                                                        (section 4.2)
==============  ===============  =======  ============  =============================

In the access column RO is read-only, RW read and write, and R, WC read-only with
any write clearing the register. Reading never changes a register.

The fields of CH_CFG[c] are listed below. Bits not listed read 0 and ignore
writes.

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
[0]      enable    1 takes the channel's input, 0 disables it
[1]      mode      0 GFP-T (client port), 1 GFP-F (packet port)
[4:2]    N         GFP-T superblocks per frame, 2 to 7. The values 0 and 1 read
                   back as written and act as 2.
[5]      fcs       GFP-F frames carry a pFCS, and PFI is set
[15:8]   UPI       UPI of the channel's type field
=======  ========  ============================================================

The framer takes mode, N, fcs and UPI at each frame start. They must be changed
only while the channel is disabled, or in the same write that enables it.
Clearing enable drops the channel's uncommitted frames without a count, keeps its
committed frames, which are still sent, and discards its later input with a count
in CNT_DISCARD (specification, section 5.6).

Counters are 32 bits wide and stop at FFFFFFFF. Their events come from clk_core
and reach clk_half through phase-rule registers, up to two events of each counter
in one clk_half cycle (four for CNT_DISCARD). A read that samples a counter at a
clk_half edge includes a client cycle counted in CNT_DISCARD that was sampled at
the eighth core edge before it or earlier, a block counted in CNT_VIOL sampled at
the ninth core edge before it or earlier, and the commit of a GFP-T frame
(CNT_FRAMES) whose last block was sampled at the fourteenth core edge before it
or earlier. Later events are counted after the read. No event is lost or counted
twice.

8 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one address
or resource, and states where the order is free. Section 9 gives the cases to
the cycle, with the testbench run that checks each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - Client cycles of one channel in consecutive core cycles
     - Every cycle is taken and processed in full. The result is the same as
       for spaced cycles.
   * - ODU requests for one channel at consecutive clk_quarter edges
     - Answered in order, each continuing the stream where the previous one
       ended. Where idle frames fall depends on when frames were committed,
       within the rules of specification, section 6.2.
   * - A read and a write of one buffer row
     - Never in the same core cycle. The write side writes only released rows
       and the read side reads only written words (specification, section 6.1).
   * - A client cycle and a packet word in one core cycle
     - The client block is processed and the packet word waits, with pkt_ready
       holding the port back. Nothing is lost. When both are discarded, both are
       counted in CNT_DISCARD.
   * - A cycle's own words and a held GFP-F header word on one lane
     - The cycle's own words are written and the held word takes a later free
       lane (specification, section 5.4). While held words of two frames wait,
       the next pkt_sop waits too.
   * - An AXI write and a counter event on one counter in one clk_half cycle
     - The clear is applied first and the events of that cycle are added after
       it, so the counter reads 1 or 2 afterwards (up to 4 for CNT_DISCARD).
   * - An AXI read of a counter and a counter event in one clk_half cycle
     - The order is free. The read returns the count before or after the event,
       and the event is counted.
   * - An AXI read and an AXI write of one register at the same time
     - The order is free. The read returns the old or the new value.
   * - A write to CH_CFG that clears enable while a frame of the channel is being
       built or sent
     - The uncommitted frames are dropped without a count. Committed frames,
       including one that is partly sent, are sent whole.
   * - Drop events or commit events of several channels in one core cycle
     - Each is counted on its own channel.
   * - A client cycle or packet beat for a disabled channel
     - Discarded and counted in CNT_DISCARD (one per cycle or packet word).
   * - An ODU request for a disabled channel
     - Its committed frames are sent, then idle frames.
   * - A client cycle while the clk_core port stop is asserted, or from the
       core edge after E2 of rst_quarter_n up to its R4
     - Ignored and not counted. Right after a reset, an enabled channel's
       cycles are discarded without a count until the buffer flush ends
       (section 9.3).
   * - A packet beat or AXI transfer while its port stop is asserted
     - Not taken, because the ready outputs are low. The AXI port keeps working
       during rst_core_n and rst_quarter_n.
   * - An AXI response owed when rst_half_n falls
     - Kept until the logic reset. The master must take it by the sixth clk_half
       edge after the fall, otherwise it may be lost.
   * - An ODU request while the clk_quarter port stop is asserted
     - Ignored, no response.
   * - An ODU request taken just before the port stop
     - Answered from the buffer. The stream restarts at idle phase 0 after the
       reset.
   * - An ODU request while the clk_core domain is in reset
     - Answered with idle frames.
   * - A client cycle, packet word or ODU request for a channel numbered
       NUM_CHANNELS or above
     - Client cycles and packet words are discarded and counted in CNT_DISCARD.
       ODU requests are answered with eight idle frames from byte 0 and the
       requested channel number.
   * - A register access for a channel numbered NUM_CHANNELS or above
     - Reads return 0 and writes are ignored, answered SLVERR (release 2.0:
       OKAY).
   * - A register access to an address not listed in section 7
     - Reads return 0 and writes are ignored, answered SLVERR (release 2.0:
       OKAY).
   * - An unmapped read and an unmapped write outstanding together
     - Each is answered SLVERR on its own channel, in the cycles of release
       2.0. The channels stay independent (section 9.1).
   * - clk_align moving the phase while rst_half_n or rst_quarter_n is released
     - Not allowed. The divided clocks can have short cycles, and the outcome
       is undefined until both resets have been applied again.

9 Conflict cases
================

This section refines section 8 to the cycle, as the RTL behaves, for every case
in which two requests meet on one register, counter, channel or port. Edges E1
to E7 and R1 to R5 are those of section 8.1 of the block specification, in the
clock of the reset named. H is the clk_half edge at which axi_bvalid rises for
a write, on which the register takes its new value. A client cycle is said to
be sampled at the clk_core edge that takes it from the port. Each case names
the testbench run that checks it by its ``+test=`` name, with what the run does
in parentheses, or says why it cannot be seen at the ports.

9.1 Register port
-----------------

A read is taken at one clk_half edge and samples its register at the next. The
cases of the register port are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Covered by
   * - Two writes to one register in the same cycle
     - Cannot occur. The port takes one write at a time and raises axi_awready
       again only when no write response is pending or it is being taken.
     - Not visible at the ports, because they carry one write at a time.
   * - Two writes to one register back to back
     - Applied in the order taken. Bytes strobed by the second write replace
       those of the first, and the other bytes keep the first write's value.
     - ``axi`` (two writes queued together with different strobes)
   * - A read of a register taken before a write of it
     - The read returns the old value.
     - ``axi`` (reads taken two and one clk_half edges before the write)
   * - A read and a write of one register taken at the same edge
     - The read returns the old value. Section 8 leaves the order free.
     - ``axi`` (read and write taken together)
   * - A read taken one or more edges after a write of the same register
     - The read returns the new value, also when it is taken before
       axi_bvalid is seen.
     - ``axi`` (reads taken one and two edges after the write)
   * - A read of a counter while its events arrive
     - The read returns the count without the events added on the edge at
       which it samples the counter. Those events are counted. Section 8
       leaves the order free.
     - ``axi`` (CNT_DISCARD and CNT_VIOL read while events arrive in every
       clk_half cycle, and read again once they stop)
   * - A clearing write and events of the same counter in one clk_half cycle
     - The counter is cleared and then holds the events of that cycle (1 or 2,
       up to 4 for CNT_DISCARD). No event is lost or counted twice.
     - ``axi`` (a read taken with the clear and a read after the events stop
       add up to exactly the events sent)
   * - A read and a clearing write of one counter taken at the same edge
     - The read returns the count up to the clear, and the count after the
       clear starts with the events of the clearing edge.
     - ``axi`` (as above)
   * - A counter at FFFFFFFF and an event
     - The counter stays at FFFFFFFF. A clear in the same cycle leaves that
       cycle's events, as in any other cycle.
     - ``saturation`` of the saturation testbench (each counter set a few
       counts below FFFFFFFF by a deposit, then events one to four a clk_half
       cycle, and a clear taken with the events once at FFFFFFFF and once at
       a low count, which must end on the same count). The ports alone cannot
       reach FFFFFFFF, because 2^32 events take at least 2^30 clk_half
       cycles.
   * - A client discard and a packet discard in one core cycle
     - Both are counted. CNT_DISCARD takes up to four events in one clk_half
       cycle.
     - ``axi`` (client cycles and packet words of one disabled channel in the
       same cycles)
   * - A write or read while the rst_half_n port stop is asserted
     - Not taken, because the ready outputs are low. A write response owed at
       the port stop is kept until the logic reset.
     - ``axi`` (writes around rst_half_n, and bready held low through it)
   * - A write or read while rst_core_n or rst_quarter_n is applied
     - Taken and answered. Configuration and counters are kept.
     - ``resets`` (ID read during rst_core_n, CNT_DISCARD counted through both
       resets) and ``reset_minimum``

9.1.1 Error responses (release 2.1, ECO 1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cases of the error response of section 6 are listed below, for the build
(NUM_CHANNELS = 12). A write taken at clk_half edge W has axi_bvalid and its
axi_bresp from edge W + 1, and a read taken at edge A has axi_rvalid, axi_rdata
and its axi_rresp from edge A + 1, as in release 2.0. The runs named are those
of ECO 1's testbench, which is the release's testbench with the responses judged
by this section: in it every response of the twelve runs is judged against the
register map, and the ``axi`` run ends with an address-error part that works
through the cases below with a master of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Covered by
   * - An unmapped read and an unmapped write outstanding together
     - Each is answered SLVERR at its own edge, W + 1 and A + 1, whether the
       two are taken at the same edge or apart. axi_rdata is 0. A listed
       read outstanding with an unmapped write gets OKAY and its data, and an
       unmapped read outstanding with a listed write leaves the write OKAY
       and applied.
     - ``axi``, address-error part (the four pairs, taken at the same edge and one edge
       apart)
   * - The first access after rst_half_n ends
     - axi_bresp and axi_rresp are 00 from the logic reset. The first
       response after it carries its own address's answer, whatever the last
       response before the reset was. A response owed when rst_half_n falls
       keeps its value until the logic reset, as axi_bvalid does.
     - ``axi``, address-error part (an unmapped write and read answered, rst_half_n
       applied, then a listed and an unmapped access first)
   * - A write with strobes 0000
     - Nothing is written and no counter is cleared. The answer follows the
       address alone: OKAY for a listed address, SLVERR for any other.
     - ``axi``, address-error part (CH_CFG[0], CNT_FRAMES[0] and 0x0FC with strobes
       0000, then read back)
   * - The boundary addresses of each register group
     - OKAY: 0x000, 0x004, 0x100, 0x12C, 0x200, 0x2BC, 0x300, and 0x003 and
       0x302 (bits [1:0] ignored). SLVERR: 0x008, 0x0FC, 0x130, 0x1FC,
       0x2C0, 0x2FC, 0x304, 0x400, 0x500, 0xB00, 0xFFC. Every SLVERR read
       returns 0, and every SLVERR write leaves all registers as they were.
     - ``axi``, address-error part (each address read, and written with all strobes
       set, with the listed registers read back)
   * - The registers of channel NUM_CHANNELS (12)
     - CH_CFG[12] (0x130), CNT_FRAMES[12] to CNT_VIOL[12] (0x2C0 to 0x2CC)
       are answered SLVERR, read 0 and are not written; no counter is
       cleared by them.
     - ``axi``, address-error part
   * - Writes to ID and CHANNELS
     - Answered OKAY and ignored, as in release 2.0.
     - ``axi``, address-error part
   * - A listed access after an unmapped one, and the reverse
     - Each response carries its own answer. Between responses axi_bresp and
       axi_rresp keep the last response's value and change only at a
       clk_half edge.
     - ``axi``, address-error part, and every run (responses judged against the map,
       outputs checked to change only at clk_half edges)

9.2 Configuration and channel traffic
-------------------------------------

The cases in which a register write or a request meets the traffic of a channel
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Covered by
   * - A write of CH_CFG that sets enable while client cycles of the channel
       arrive
     - A cycle sampled at H or earlier meets the old value and is counted in
       CNT_DISCARD. A cycle sampled from the next core edge on meets the new
       value, and the first of them starts the channel's first frame.
     - ``disable`` (a client cycle of the channel in every core cycle through
       the write)
   * - A write of CH_CFG that clears enable while client cycles of the
       channel arrive
     - A cycle sampled after H is counted in CNT_DISCARD. The frame that is
       not committed at that point is dropped without a count, and a frame
       whose last block was sampled up to four core cycles before H is among
       them. A frame whose last block was sampled five or more core cycles
       before H is committed and sent. Committed frames are kept and sent.
     - ``disable`` (as above, and frames whose last block is sampled two to
       four core cycles before H)
   * - A write of CH_CFG that sets or clears enable while packets of the
       channel arrive
     - A packet word meets the configuration when it leaves the intake's
       four-beat buffer, so a beat taken at the port just before H can meet
       the new value. A packet open at the disable is dropped without a
       count, and the rest of its words are counted in CNT_DISCARD. A disable
       also drops without a count the packets whose words have left that
       buffer but not reached the framer, at most five words.
     - ``disable`` (a packet open at the disable). The edge is not checked to
       the cycle.
   * - A write of CH_CFG that changes mode, N, fcs or UPI of an enabled
       channel
     - Not allowed (section 7). The RTL takes UPI and the PFI bit at the
       frame start, but N at each superblock end, fcs again at the pkt_eop
       word and mode at every client cycle and packet word, so the frame in
       progress can come out malformed.
     - Not checked, because the case is outside the specification.
   * - An ODU request for a disabled channel
     - The channel's committed frames are sent whole, then idle frames in one
       idle phase. With an empty buffer only idle frames are sent, from the
       channel's idle phase.
     - ``disable`` (requests made only after the disable)
   * - A client block and a packet word in one core cycle
     - The block is taken and the packet word waits, with pkt_ready holding
       the port back.
     - ``workload`` (both ports loaded to 79%) and ``vectors``
   * - Frame ends of several channels in consecutive core cycles
     - Each commit is written and counted on its own channel. The framer
       serves one channel per core cycle, so a counter takes at most two
       events in one clk_half cycle.
     - ``burst``
   * - A cycle's own words and a held GFP-F header word on one write lane
     - The own words are written and the held word takes a later free lane
       (block specification, section 5.4).
     - ``frames``, ``offsets`` and ``vectors`` check every frame whole. The
       lane taken is not visible at the ports.
   * - A read and a write of one buffer row
     - Never in the same core cycle.
     - Not visible at the ports, because the write side writes only released
       rows. The row_conflict assertion checks it in every run.
   * - pkt_sop of any channel while a packet is open
     - The open frame is dropped and counted in CNT_DROP, as in section 4.2.
     - ``errors``

9.3 Requests during resets
--------------------------

The cases in which a request meets a reset are listed below. K is the first
clk_quarter edge after the core edge at or after E3 of rst_core_n that begins
phase 1, on which core_reset_qpub takes the port stop.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Covered by
   * - A client cycle while rst_core_n is applied
     - A cycle sampled at E1 or earlier, or at R4 or later, is processed,
       except that a cycle of an enabled channel sampled at R4 is discarded
       without a count when R4 begins phase 2. A cycle sampled from E2 to R3
       is ignored and not counted.
     - ``resets`` (a cycle of a disabled channel in every core cycle, the
       reset asserted in each phase)
   * - A client cycle while rst_quarter_n is applied
     - A cycle sampled from the core edge after E2 up to R4, both counted in
       clk_quarter edges, is ignored and not counted. A cycle of a disabled
       channel sampled later is counted, although the buffers are emptied for
       up to four more core cycles. A cycle of an enabled channel sampled at
       the first or second core edge after R4 is discarded without a count,
       and later cycles are processed.
     - ``resets`` (as above)
   * - An ODU request while rst_core_n takes effect
     - A request sampled at K - 1 or later is answered with idle frames, from
       idle phase 0 for a channel that was inside a frame. A request sampled
       at K - 2 or earlier is answered from the buffer.
     - ``resets`` (a channel with a backlog of frames requested at every
       clk_quarter edge, the reset asserted in each phase)
   * - An ODU request while the clk_quarter port stop is asserted
     - Ignored, with no response. Once the last response taken before the
       port stop has been presented, odu_rsp_channel and odu_rsp_data are zero
       while the logic reset acts, and stay zero until the next response.
     - ``resets`` (requests around the port stop, and the outputs read after
       rst_quarter_n) and ``reset_minimum``. Every run reads the outputs after
       the power-up reset.
   * - A packet beat while the clk_core or clk_half port stop is asserted
     - Not taken, because pkt_ready is low.
     - ``resets`` and ``reset_minimum``
   * - clk_align moving the phase while rst_half_n or rst_quarter_n is released
     - Not allowed (section 8).
     - ``align`` (phase moved only while both resets are asserted)
