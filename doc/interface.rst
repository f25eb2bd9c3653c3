==============================================================================
Tyree-HARQ interface
==============================================================================

==============================================================================
1 Conventions
==============================================================================

Tyree-HARQ is seen from outside through the ports and registers of its two
levels, the hardened lane ``harq_lane`` and the top ``harq_top``, which holds
eight lanes. Formats, page states and page rules are those of Tyree-HARQ
specification, sections 2 and 5. All ports are synchronous to
the clock named in their table and are sampled at its rising edge. A
valid and ready pair transfers at an edge where both are high. A valid that
is raised stays high, with its data unchanged, until it transfers, unless its
reset asserts. Edges are counted from the transfer edge, which is edge 0, and
"sampled at edge n" means that the receiver sees the signal high at the n-th
rising edge after it.

==============================================================================
2 Lane ports
==============================================================================

The lane's ports are listed below. Every lane output is driven by a
flip-flop, or by a flip-flop ANDed with the reset of its domain.

=====================  =====  ==========================  ==========  =========================================
name                   dir    width                       clock       meaning
=====================  =====  ==========================  ==========  =========================================
clk_core               in     1                                       core clock
clk_dem                in     1                                       demapper clock
rst_core_n             in     1                           clk_core    core reset from the top, synchronized,
                                                                      asserts asynchronously
rst_dem_n              in     1                           async       demapper reset, synchronized in the lane
llr_valid              in     1                           clk_dem     LLR word valid
llr_ready              out    1                           clk_dem     LLR word accepted
llr_data               in     80                          clk_dem     LLR word
dec_valid              out    1                           clk_core    decoder word valid
dec_ready              in     1                           clk_core    decoder word accepted
dec_data               out    72                          clk_core    decoder word
pg_req_valid           out    1                           clk_core    page request valid
pg_req_ready           in     1                           clk_core    page request accepted
pg_req_op              out    2                           clk_core    LOOKUP 0, OPEN 1, CLOSE 2, LOST 3
pg_req_process         out    4                           clk_core    process
pg_req_page            out    2                           clk_core    page of the process
pg_req_combine         out    1                           clk_core    OPEN, CLOSE: combine of the transmission
pg_req_bank            out    1                           clk_core    OPEN: the lane's active codebook bank
pg_req_words           out    9                           clk_core    CLOSE: words written (1 to 256)
pg_req_last            out    1                           clk_core    CLOSE: the page ends the transmission
pg_rsp_valid           in     1                           clk_core    page response, one cycle
pg_rsp_status          in     2                           clk_core    MISS 0, HIT 1, NEW 2, DONE 3
pg_rsp_frame           in     7                           clk_core    frame of the page
pg_rsp_bank            in     1                           clk_core    codebook bank of the page
pg_rsp_words           in     9                           clk_core    stored word count
pb_wr_valid            out    1                           clk_core    line write valid
pb_wr_ready            in     1                           clk_core    line write accepted
pb_wr_addr             out    12                          clk_core    physical line address
pb_wr_data             out    128                         clk_core    line
pb_rd_valid            out    1                           clk_core    line read valid
pb_rd_ready            in     1                           clk_core    line read accepted
pb_rd_addr             out    12                          clk_core    physical line address
pb_rsp_valid           in     1                           clk_core    read data valid, one cycle
pb_rsp_data            in     128                         clk_core    read data
cfg_valid              in     1                           clk_core    register access, one cycle
cfg_write              in     1                           clk_core    1 write, 0 read
cfg_addr               in     6                           clk_core    register word address
cfg_wdata              in     32                          clk_core    write data
cfg_rdata              out    32                          clk_core    read data
scan_en                in     1                           static      scan enable
scan_in                in     8                           per chain   chain inputs
scan_out               out    8                           per chain   chain outputs
=====================  =====  ==========================  ==========  =========================================

The lane has one parameter, ``QUANTIZERS`` (default 5), which the top never
overrides.
``scan_out`` is tied low in the RTL, and the chains are stitched in the
layout.

==============================================================================
3 Top ports
==============================================================================

The top's ports are listed below. Lane i (0 to 7) has its own ``llr<i>_`` and
``dec<i>_`` ports, which connect straight to lane i's ``llr_`` and ``dec_``
ports.

=====================  =====  =====  ==========  ===============================================
name                   dir    width  clock       meaning
=====================  =====  =====  ==========  ===============================================
clk_core               in     1                  core clock
clk_dem                in     1                  demapper clock, to the lanes only
clk_axi                in     1                  AXI clock
clk_fab                in     1                  AHB clock
rst_core_n             in     1      async       core reset
rst_dem_n              in     1      async       demapper reset, to every lane
rst_axi_n              in     1      async       AXI reset
rst_fab_n              in     1      async       AHB reset
llr<i>_valid           in     1      clk_dem     lane i LLR word valid
llr<i>_ready           out    1      clk_dem     lane i LLR word accepted
llr<i>_data            in     80     clk_dem     lane i LLR word
dec<i>_valid           out    1      clk_core    lane i decoder word valid
dec<i>_ready           in     1      clk_core    lane i decoder word accepted
dec<i>_data            out    72     clk_core    lane i decoder word
grant_valid            in     1      clk_core    grant valid
grant_ready            out    1      clk_core    grant accepted
grant_data             in     64     clk_core    grant
axi_awvalid            out    1      clk_axi     write address valid
axi_awready            in     1      clk_axi     write address ready
axi_awid               out    4      clk_axi     always 0
axi_awaddr             out    40     clk_axi     page address in DDR
axi_awlen              out    8      clk_axi     always 31
axi_awsize             out    3      clk_axi     always 4 (16 bytes)
axi_awburst            out    2      clk_axi     always 1 (INCR)
axi_wvalid             out    1      clk_axi     write data valid
axi_wready             in     1      clk_axi     write data ready
axi_wdata              out    128    clk_axi     line
axi_wstrb              out    16     clk_axi     all ones, or zero (section 12)
axi_wlast              out    1      clk_axi     last beat of a burst
axi_bvalid             in     1      clk_axi     write response valid
axi_bready             out    1      clk_axi     write response ready
axi_bid                in     4      clk_axi     ignored
axi_bresp              in     2      clk_axi     write response
axi_arvalid            out    1      clk_axi     read address valid
axi_arready            in     1      clk_axi     read address ready
axi_arid               out    4      clk_axi     always 0
axi_araddr             out    40     clk_axi     page address in DDR
axi_arlen              out    8      clk_axi     always 31
axi_arsize             out    3      clk_axi     always 4
axi_arburst            out    2      clk_axi     always 1 (INCR)
axi_rvalid             in     1      clk_axi     read data valid
axi_rready             out    1      clk_axi     read data ready
axi_rid                in     4      clk_axi     ignored
axi_rdata              in     128    clk_axi     line
axi_rresp              in     2      clk_axi     read response
axi_rlast              in     1      clk_axi     last beat of a burst
ahb_hsel               in     1      clk_fab     slave select
ahb_haddr              in     16     clk_fab     byte address
ahb_htrans             in     2      clk_fab     transfer type
ahb_hwrite             in     1      clk_fab     1 write
ahb_hsize              in     3      clk_fab     must be 2 (32 bits)
ahb_hwdata             in     32     clk_fab     write data
ahb_hready             in     1      clk_fab     bus ready
ahb_hreadyout          out    1      clk_fab     slave ready
ahb_hrdata             out    32     clk_fab     read data
ahb_hresp              out    1      clk_fab     0 OKAY, 1 ERROR
scan_en                in     1      static      scan enable
scan_in                in     74     per chain   chain inputs
scan_out               out    74     per chain   chain outputs
=====================  =====  =====  ==========  ===============================================

Lane i's chains are ``scan_in`` and ``scan_out`` bits ``8i`` to ``8i + 7``,
and the top's own chains are bits 64 to 73. Every ``scan_out`` bit is tied
low in the RTL, and the chains are stitched in the layout. The top has no
interrupt output.

==============================================================================
4 LLR and decoder ports
==============================================================================

4.1 llr\_
---------

A word transfers at a ``clk_dem`` edge with ``llr_valid`` and ``llr_ready``
high. ``llr_ready`` is low while CTRL.ENABLE is 0 (as seen through a
two-stage synchronizer), while either side of the ingress FIFO is in reset,
and while the FIFO is full. The FIFO holds 16 words, and its words move on
at once into a head queue of 12 words on ``clk_core``, so ``llr_ready``
falls only once 28 words wait. The demapper must accept back-pressure at any
time. Words of a transmission must arrive in the order of Tyree-HARQ
specification, section 2.1.

After a reset the lane discards words until one with page 0 and word 0
arrives (STATUS.DISCARDING is 1 meanwhile). Discarded words are accepted at
the port, counted in WORDS_DISCARDED and WORDS_IN, and give no decoder word.
A word with page 0 and word 0 starts a transmission, as does any word that
arrives when no transmission is active.

4.2 dec\_
---------

Each admitted LLR word gives exactly one decoder word, in order, with the
``last``, ``process`` and ``page`` of the LLR word and ``abort`` = 0. A
``clk_dem`` reset while a transmission is active adds one word with ``last``
= 1, ``abort`` = 1, zero sums, and the process and page of the page open at
the reset, which is the next page once its OPEN has been sent. The abort word
waits for room in the output queue and quantizers. Words taken after the
reset are admitted only after it, and ``llr_ready`` is not held.
A transmission is active from its first admitted word to
its word with ``last`` = 1. LLR words that were still in the ingress FIFO or
the head queue when the reset asserted are dropped without a decoder word.
``dec_valid`` stays high, with its data unchanged, until ``dec_ready`` is
sampled high, and the lane accepts back-pressure at any time. The lane's
output queue holds four words, and back-pressure on ``dec_`` stops admission
and then ``llr_``.

==============================================================================
5 Page port pg\_
==============================================================================

5.1 Transfers and responses
---------------------------

A request transfers at a ``clk_core`` edge with ``pg_req_valid`` and
``pg_req_ready`` high. ``pg_req_ready`` is a registered top output. Every
request gets exactly one response, in request order, as a one-cycle
``pg_rsp_valid`` pulse, and the lane takes it without back-pressure.

The top queues two requests of each lane. ``pg_req_ready`` is low while both
entries of the lane's queue are held, from the edge of the transfer that
fills the second one until the edge that raises ``pg_rsp_valid`` for the
older one. It is
also low while the descriptors are cleared after a core reset. The lane
loads a request only into an empty request register, so it transfers at
most one request every two cycles, and it keeps at most four requests
outstanding. Uncontended, ``pg_rsp_valid`` is sampled high at edge 6 after
the transfer. Requests of different lanes can enter the descriptor pipeline
on consecutive cycles. A request that must wait is tried again, together
with any younger request of its lane, after a pause of seven cycles, until
it can be answered.

``pg_rsp_status``, ``pg_rsp_frame``, ``pg_rsp_bank`` and ``pg_rsp_words`` are
one bus shared by the eight lanes, meaningful only in the cycle of a lane's
own ``pg_rsp_valid``. ``pg_req_bank`` carries the lane's active bank on every
request and is used only by OPEN. ``pg_req_last`` is sent with CLOSE and is
ignored by the top.

5.2 Requests
------------

The requests and their responses are listed below. Page rules are numbered
as in Tyree-HARQ specification, section 5.3.

=======  ==============================================  ==========================================
op       sent by the lane                                response
=======  ==============================================  ==========================================
LOOKUP   during a page of a retransmission, once 32      HIT with frame, bank and stored words if
         words of it are in, for the next page of the    the page is OPEN or ONCHIP, else MISS.
         process (``combine`` = 1)                       Never allocates, waits or counts.
OPEN     when the first word of a page reaches the       HIT with frame, bank and stored words
         head of the queue, with that word's             (rule 2), or NEW with a frame, the
         ``combine``. For the first page of a            requested bank and words 0 (rule 1).
         retransmission that follows another             Waits by rules 2 and 10, and while no
         transmission, as soon as its first word         frame is free. An answered OPEN of page
         enters the head queue                           0 with ``combine`` = 0 releases pages 1
                                                         to 3 of the process (rule 5).
CLOSE    once every line of the page has transferred     DONE once it has taken effect (rule 4).
         on ``pb_wr``, with the words written (the       Held while the lane has a line write
         last word index plus one) and ``combine``       that has not reached its pair's command
                                                         register.
LOST     after a ``clk_dem`` reset, once all of the      DONE (rule 13), held like CLOSE. Counted
         lane's pages are closed, for each page          in LOST_PAGES.
         opened by the cut transmission, and for a
         page opened ahead for the next one
=======  ==============================================  ==========================================

When several requests are ready, the lane sends OPEN first, then CLOSE, LOST
and LOOKUP. A CLOSE waits until the page being admitted has 32 words in,
while a page slot is free, so that it cannot delay the OPEN of a following
transmission. A lane opens a page only when no earlier use of the same page
is still waiting for its CLOSE to be answered, and keeps at most four pages
open or closing. A first transmission (``combine`` = 0) admits its first
word together with the OPEN. A retransmission waits for the OPEN's answer,
and then for each stored line it needs.

The frame returned by a LOOKUP is a hint. Lines read on it are used only if
the later OPEN of the page returns HIT with the same frame, bank and stored
word count. The top keeps the page in that frame until the lane's next OPEN
or LOST is answered (Tyree-HARQ specification, section 5.4). The bank
returned by HIT is the page's own and may
differ from the lane's active bank. The lane reads only lines below the
stored word count (rounded up to whole lines) and uses a zero prior at and
past it.

After a ``clk_dem`` reset the lane first closes the page it was writing, with
the abort word counted as one more word, and then sends LOST for every page
of the cut transmission, lowest page first. A CLOSE of a page that is not
OPEN (for example one released meanwhile) answers DONE and changes nothing.

==============================================================================
6 Page-buffer port pb\_
==============================================================================

Writes and reads transfer at an edge with valid and ready high. Both readies
are registered top outputs. A ready is low from the edge of a transfer until
the access has been given its pair, so each lane transfers at most one write
and one read every two cycles. The addresses are physical line addresses
``{frame, line}`` of a frame returned on ``pg_``. Writes have no response.

Each accepted read gets one ``pb_rsp_valid`` pulse with ``pb_rsp_data``, in
request order, without back-pressure, so the lane holds a buffer for every
read it has outstanding. Uncontended, ``pb_rsp_valid`` is sampled high at
edge 4 after the read's transfer edge, which is edge E5 of Tyree-HARQ
specification, section 7.1, and five cycles after the lane's request
register. Each cycle in which the read loses its pair or bus adds one cycle.
The lane reads at most two lines ahead. At the top ``pb_rsp_data`` is one
bus for the north lanes and one for the south lanes, and each lane's
``pb_rsp_valid`` marks its own data.

The lane never reads a line to which it has a write outstanding, because it
never reopens a page before its CLOSE is answered.

==============================================================================
7 Configuration port cfg\_ and lane registers
==============================================================================

``cfg_valid`` is a one-cycle pulse from a top register. A write takes effect
at that edge. A read loads ``cfg_rdata`` at that edge, and ``cfg_rdata``
holds its value until the next read. The port has no ready and never waits.
The lane's registers are listed below. Counters are 32 bits, reset by
``rst_core_n``, and wrap. Bits not listed read 0, and writes to them are
ignored.

===========  =================  ======  ========  =============================================
cfg_addr     name               access  reset     content
===========  =================  ======  ========  =============================================
0x00         CTRL               RW      0         bit 0 ENABLE (``llr_ready`` low while 0),
                                                  bit 4 ACTIVE_BANK
0x01         STATUS             RO      0x2       bit 0 DEM_RESET (the ingress FIFO's clk_core
                                                  side in reset, from the first clk_core edge
                                                  of rst_core_n or the second after rst_dem_n,
                                                  until two clk_dem and then two clk_core edges
                                                  after both are released), bit 1 DISCARDING
0x02         WORDS_IN           RO      0         words taken from the head queue, admitted
                                                  or discarded (abort words not included)
0x03         WORDS_OUT          RO      0         decoder words sent on ``dec_``
0x04         PAGES_OPENED       RO      0         OPEN requests loaded for sending, those
                                                  made ahead included
0x05         WORDS_DISCARDED    RO      0         words discarded after a reset
0x06         ABORTS             RO      0         abort words sent
0x07         STALL_CYCLES       RO      0         clk_core cycles in which a word waits at
                                                  the head, is neither admitted nor
                                                  discarded, and the output queue has room
0x20-0x2F    BANK0_CODEWORD_k   RW      0         codeword k of bank 0, ``{y, x}`` in bits
                                                  15:0, bits 31:16 read 0
0x30-0x3F    BANK1_CODEWORD_k   RW      0         codeword k of bank 1
===========  =================  ======  ========  =============================================

Other addresses read 0, and writes to them are ignored. Each counter event
is registered once before it is counted, so a counter shows an event one
cycle after it happened. STALL_CYCLES counts waits for the page port, the
page-buffer port and the quantizers' credit, and not back-pressure on
``dec_``. A ``clk_dem`` reset alone leaves the counters,
CTRL and the codebooks as they are. A codeword
written in one cycle is used by the quantizers and the decompressor from the
next.

==============================================================================
8 Grants
==============================================================================

A grant transfers at a ``clk_core`` edge with ``grant_valid`` and
``grant_ready`` high. Its format is in Tyree-HARQ specification, section 2.4.
The top queues four grants. ``grant_ready`` is low while the queue is full
and while the descriptors are being cleared after a core reset. Kinds 2 and 3
and grants with a page count of 0 are accepted and dropped. A grant becomes
one descriptor operation per page, pages 0 upward, with the lane and process
of the grant. A prefetch grant applies rule 6 of Tyree-HARQ specification,
section 5.3, to each page. It sets grant pending and the deadline on a page
that is not FREE and has no release pending, cancels a spill in progress,
and starts a prefetch of an INDDR page if a frame above the reserve is free
and the prefetch command register is empty. A page that found a frame above
the reserve but the command register full goes to the retry queue, and any
other waits for the spill engine's sweep (Tyree-HARQ specification, section
5.4). A prefetch grant of a FREE page, or of a page with release pending,
changes nothing. A release grant applies rule 9 to each page. A later grant
of the same page replaces its stored deadline.

==============================================================================
9 Descriptor layout
==============================================================================

The descriptor's bit layout follows the RTL of ``top_desc_table``. The 512
descriptors lie in two ``fakeram_256x64`` macros. Index bit 0 XOR bit 7
selects the macro (0 even, 1 odd) and index bits 8:1 the row. The fields of a 64-bit
descriptor are listed below.

=======  ===================  ================================================
bits     field                meaning
=======  ===================  ================================================
63:32    deadline             grant deadline, time-base cycles
31:24    spare                always 0
23       write_outstanding    a spill's write response is still owed
22       release_pending      a release waits for the page's operation
21       grant_pending        a prefetch grant is held for the page
20       ddr_valid            the DDR copy equals the page
19:11    words                stored word count, 0 to 256
10       bank                 codebook bank
9:3      frame                frame in the page buffer
2:0      state                FREE 0, OPEN 1, ONCHIP 2, SPILLING 3, INDDR 4,
                              PREFETCHING 5
=======  ===================  ================================================

A FREE descriptor is zero except for write_outstanding, which a release or a
loss keeps so that the owed spill response still finds it. The frame field
holds meaning only in OPEN, ONCHIP, SPILLING and PREFETCHING. Both macros are
written to zero in the 256 cycles after every core reset.

==============================================================================
10 AXI4 master
==============================================================================

10.1 Bursts
-----------

The top is an AXI4 master on ``clk_axi``. Every burst moves one page: 32
beats of 16 bytes, INCR, ID 0, to or from ``DDR_BASE + index * 512``. The
write channel carries spills and the read channel prefetches. A write
address is issued once the page's 32 lines are staged, and its data beats
follow from the next cycle, possibly before the address is accepted. Read
addresses are issued in the order in which prefetches were started. With one
ID, writes complete in order and reads return in order. At most eight bursts
are outstanding in each direction, and at most four spills are in flight.
WSTRB is all ones except for beats owed after a core reset (section 13).
``axi_bready`` is high whenever the AXI side is out of reset. ``axi_rready``
is high during a burst, and may be low between bursts while all four
prefetch staging slots are held. The top has no AWLOCK, AWCACHE, AWPROT,
AWQOS or their read counterparts, and the integrator ties them to the
fabric's defaults. ``axi_bid`` and ``axi_rid`` are not checked.

10.2 Responses
--------------

Bit 1 of a response marks an error, so OKAY and EXOKAY are success and
SLVERR and DECERR are errors. Each burst with an error is counted once in
AXI_ERRORS. The outcome of each response is listed below.

==============================  ===========================================================
response                        outcome
==============================  ===========================================================
B OKAY or EXOKAY                spill completion with OKAY (rule 8), counted in SPILLS
B SLVERR or DECERR              spill completion with error (rule 8): the page stays or
                                returns ONCHIP with DDR copy valid cleared
R success on all 32 beats       prefetch completion with OKAY (rule 11), counted in
                                PREFETCHES
R error on any beat             prefetch completion with error (rule 11): the page is lost,
                                FREE, frame freed, counted in LOST_PAGES
==============================  ===========================================================

Lines of a prefetched page are all in the page buffer before the page is
reported ONCHIP.

==============================================================================
11 AHB-Lite slave and register map
==============================================================================

11.1 Accesses
-------------

The top is an AHB-Lite slave on ``clk_fab``. It takes an address phase when
``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready`` and ``ahb_hreadyout`` are
high, and samples the write data in the first cycle of the data phase. Only
32-bit accesses to word addresses are supported. Any other size or alignment
gets ERROR without reaching the registers. The registers live on
``clk_core`` behind a four-phase request and acknowledge handshake, so every
register access holds ``ahb_hreadyout`` low for several ``clk_fab`` cycles,
and a testbench must not depend on the count. A lane register access takes
five ``clk_core`` edges more than one of the top's registers, three of them
for the lane's own ``cfg_`` register stages and its registered read data. A write to a lane
register has taken effect in the lane before the access completes. ERROR is
the two-cycle AHB-Lite response: ``ahb_hresp`` high with ``ahb_hreadyout``
low, then both high. Read data is valid with OKAY in the cycle in which
``ahb_hreadyout`` returns high, and a write returns zero read data.

``ahb_hreadyout`` is low while the AHB side is in reset, from the assertion
of ``rst_fab_n`` until the second ``clk_fab`` edge after its release. This
deviates from the AHB-Lite convention that a slave drives HREADYOUT high
during reset. It is deliberate, so that no transfer is accepted while the
logic behind the port is in reset, and a master must not start a transfer
to the block before ``ahb_hreadyout`` has risen.

11.2 Register map
-----------------

The registers are listed below. Counters are 32 bits, reset by
``rst_core_n``, and wrap. Bits not listed read 0, and writes to them are
ignored.

=====================  =================  ======  ==========  ===============================================
offset                 name               access  reset       content
=====================  =================  ======  ==========  ===============================================
0x0000                 ID                 RO      0x48415251  identification
0x0004                 CTRL               RW      0x1         bit 0 SPILL_EN: the spill engine may start
                                                              spills
0x0008                 DDR_BASE_LO        RW      0           bits 31:9 DDR base bits 31:9, bits 8:0 read 0
0x000C                 DDR_BASE_HI        RW      0           bits 7:0 DDR base bits 39:32
0x0010                 STATUS             RO                  bit 0 INIT_BUSY, bits 15:8 FREE_FRAMES
                                                              (0 to 128)
0x0014                 TIME               RO      0           clk_core cycles since the core reset ended
0x0018                 LATE_PAGES         RO      0           OPENs with combine = 1 that waited for a page
                                                              not on chip
0x001C                 LOST_PAGES         RO      0           error read responses and LOST requests
0x0020                 FREE_COMBINES      RO      0           OPENs with combine = 1 that found the page FREE
0x0024                 SPILLS             RO      0           spills completed with OKAY
0x0028                 PREFETCHES         RO      0           prefetches completed with OKAY
0x002C                 REFUSED            RO      0           codebook writes refused
0x0030                 AXI_ERRORS         RO      0           bursts with SLVERR or DECERR on B or R
0x0034                 SPILL_LOW_WATER    RW      48          bits 7:0: spills start while FREE_FRAMES is
                                                              below it
0x0040 + 4L            BANK_PAGES_L       RO      0           bits 6:0 lane L's stored (not FREE) pages in
                                                              bank 0, bits 22:16 in bank 1, others 0
0x1000 + 0x100L + 4a   LANE_L_REG_a       lane    lane        lane L's register at ``cfg_addr`` a
=====================  =================  ======  ==========  ===============================================

Every offset of a lane window (a = 0x00 to 0x3F) is forwarded to the lane,
which reads 0 and ignores writes where it has no register. A write to a
codeword of bank B of lane L (a = 0x20 to 0x2F for bank 0, 0x30 to 0x3F for
bank 1) is refused with ERROR, and counted in REFUSED, while BANK_PAGES_L for
bank B is not zero. Stored pages include OPEN, ONCHIP, SPILLING, INDDR and
PREFETCHING pages. Any other offset, including 0x0038, 0x003C and 0x0060 to
0x0FFF, gets ERROR. A write to a read-only register is ignored with OKAY.

The counters count as follows. LATE_PAGES counts an OPEN once however long
it waits. LOST_PAGES counts every LOST request, even of a FREE page, and
every prefetch that ended with an error response. SPILLS counts every spill
completed with OKAY, also one that was cancelled and freed nothing.
PREFETCHES counts prefetches completed with OKAY on a PREFETCHING page.

==============================================================================
12 Requests that meet
==============================================================================

12.1 Descriptor operations
--------------------------

Lane requests, grants, spill and prefetch completions, the spill engine's
descriptor sweep and its prefetch starts all change descriptors through one
pipeline (Tyree-HARQ specification, section 5.2). Each operation is atomic.
Operations on one descriptor are applied one at a time, and a later operation
always sees the result of an earlier one. When several are ready in the same
cycle the pipeline takes them in this order: spill completions, prefetch
completions, lane requests (round robin), the release of pages 1 to 3 after
an OPEN of page 0 with ``combine`` = 0, grants, prefetch starts and reserve
spills, and the sweep. A lane's own later requests wait for its pending
releases, so only other lanes' requests pass them.
Because the paths from the ports to the pipeline differ in latency, the order
of requests that reach different ports within a few cycles of one another is
free, and a testbench must accept the outcome of either order. The outcomes
for one page are listed below.

================================================  ================================================================
requests on one page                              outcome
================================================  ================================================================
OPEN and a prefetch grant                         With the grant first, the page is granted, then opened, and the
                                                  grant is cleared. With the OPEN first, the grant is held until
                                                  the next open.
OPEN and a release grant                          With the release first, the OPEN answers NEW. With the OPEN
                                                  first, release pending is set and the close frees the page.
OPEN and a spill start                            With the spill first, the OPEN finds SPILLING and answers HIT
                                                  (NEW for ``combine`` 0) on the page's own frame, and the spill
                                                  frees nothing. With the OPEN first, no spill starts.
OPEN (combine 1) and a prefetch completion        The OPEN waits until the completion, then answers HIT.
CLOSE and a release grant                         Either order leaves the page FREE after the close.
a grant and a spill completion                    With the grant first, the spill frees nothing and the page stays
                                                  ONCHIP. With the completion first, the page is INDDR and the
                                                  grant prefetches it.
a release grant and a spill completion            With the release first, the page is FREE after the completion.
                                                  With the completion first, it is INDDR, then FREE.
a release grant and a prefetch completion         With the release first, the completion frees the frame. With
                                                  the completion first, the page is ONCHIP, then FREE.
OPEN (combine 0) and a prefetch in flight         The OPEN waits for the completion, then answers NEW.
LOST and a spill or prefetch in flight            Release pending is set, and the completion frees the page.
a prefetch grant and a release grant              With the release first, the prefetch grant is ignored. With the
                                                  grant first, the release clears grant pending.
OPEN (combine 0) of page 0 and a grant of         With the release first, a prefetch grant is ignored on the FREE
page 1 to 3 of the same process                   page. With the grant first, the release frees the page or sets
                                                  release pending.
two grants                                        They are applied in arrival order at ``grant_``.
================================================  ================================================================

The releases of pages 1 to 3 that an OPEN of page 0 with ``combine`` = 0
starts are all selected before any later request of that lane.

12.2 Bank pairs and buses
-------------------------

A pair takes one access a cycle. Lane writes, lane reads, prefetch writes and
spill reads that meet on one pair are served one a cycle, and their order is
free, except that a line read never passes a write to the same line from the
same lane, and a spill reads a frame only after every lane write to it that
reached a pair command register before the spill was started. A lane write to
a page after its spill started clears DDR copy valid through the page's open,
so that spill frees nothing. Contention only adds cycles and never reorders
one lane's read responses.

12.3 Frames
-----------

A frame belongs to one page at a time. It is allocated by an OPEN that answers
NEW or by a prefetch start, and it is freed by a release, a loss, or a spill
or prefetch completion as the page rules state. Frames are allocated lowest
free first, and one can be taken every cycle. Lane OPENs, and the fetch that
a late OPEN starts, may take any free frame, and other prefetches only while
more than 16 are free. An OPEN that finds no free frame waits. A testbench can check that FREE_FRAMES plus the number of pages
in OPEN, ONCHIP, SPILLING and PREFETCHING is 128 whenever no descriptor
operation is in flight.

12.4 Codebook writes and stored pages
-------------------------------------

A codebook write through the AHB window is checked against BANK_PAGES_L of
the written bank when the access reaches ``clk_core``, and the write takes
effect in the lane at the third edge after the check, behind the lane's own
``cfg_`` register stage. A page opened in between may already use
the bank. Software must therefore change only the bank that is not active in
the lane, and switch CTRL.ACTIVE_BANK afterwards. The outcome of a write to
the active bank while the lane is admitting words is free, and words
quantized around it may use either codeword.

12.5 AHB against lane traffic
-----------------------------

Register reads return a value that was current in some cycle of the access.
A lane register read or write over ``cfg_`` happens in one ``clk_core`` cycle
and never stalls the lane. CTRL.ENABLE cleared in mid-transmission stops
``llr_ready`` at the next ``clk_dem`` edges after the crossing, and words
already in the FIFO are still processed. CTRL.SPILL_EN cleared stops new
spills, and spills in flight complete.

==============================================================================
13 Resets
==============================================================================

13.1 Ports during reset
-----------------------

Each port's ready or valid is ANDed with its domain's reset, which asserts
asynchronously, so no port accepts or offers a transfer from the moment its
reset asserts. The ports held off by each reset are listed below.

=============  ==============================================================================
reset          ports held low while asserted
=============  ==============================================================================
rst_core_n     ``grant_ready``, every lane's ``dec_valid`` and ``llr_ready``, and at the lane
               ``pg_req_valid``, ``pb_wr_valid``, ``pb_rd_valid``, ``pg_req_ready``,
               ``pb_wr_ready``, ``pb_rd_ready`` and ``pb_rsp_valid``. AHB accesses
               not yet answered wait in their data phase, and the AXI port keeps
               draining.
rst_dem_n      ``llr_ready`` of every lane
rst_axi_n      ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``,
               ``axi_rready``
rst_fab_n      ``ahb_hreadyout``
=============  ==============================================================================

``rst_dem_n`` is one port of the top and reaches every lane. Each lane
synchronizes it on its own.

13.2 A reset of one domain alone
--------------------------------

What each reset does on its own is given in Tyree-HARQ specification, section
9. The outcomes seen at the ports are listed below.

=============  ==============================================================================
reset alone    outcome at the ports
=============  ==============================================================================
rst_core_n     Every counter, register and codebook of the top and the lanes returns to its
               reset value, and every page is FREE. Words in the ingress FIFOs are dropped,
               and no decoder word is sent for a transmission in progress. On AXI no new
               burst starts once the reset has crossed to ``clk_axi`` (one ``clk_core``
               edge and two or three ``clk_axi`` edges after it is seen; a burst of an
               entry staged before the reset can start in that window, at its own
               address), write beats already owed are sent with WSTRB zero, and
               outstanding responses and read data are taken, dropped and counted
               nowhere, so nothing of them reaches a page.
rst_dem_n      Every lane sends the abort word of section 4.2 if a transmission was active,
               closes the page it was writing, and sends LOST for every page of that
               transmission and for a page opened ahead for the next one. Pages of other
               transmissions are untouched. Lane registers, counters and codebooks keep
               their values.
rst_axi_n      Spills in flight are reported as aborted (rule 8) and prefetches in flight
               likewise (rule 11), once both sides of the staging have finished the reset
               handshake. Spilled pages return to ONCHIP with DDR copy valid cleared.
               Fetched pages return to INDDR, and the sweep starts their prefetches again
               if grant pending is set, or the next OPEN of the page does. Lines already
               staged are dropped. No new burst starts until the handshake has finished.
               A spill or prefetch counts as in flight until its completion has been
               taken on the ``clk_core`` side, and a successful prefetch until its
               lines are all in the page buffer.
rst_fab_n      Only the AHB slave resets. A register access already handed to
               ``clk_core`` completes there, and its answer is dropped.
=============  ==============================================================================

13.3 The first cycle after a reset
----------------------------------

Edges are counted from the first edge after the reset is released. A
synchronizer may take one edge more than stated. The accesses presented in
the first cycle after a reset ends, and what they get, are listed below.

=============  ==============================================================================
reset ends     an access in the first cycle after
=============  ==============================================================================
rst_core_n     The top leaves reset at edge 2 and the lanes at edge 3. The descriptors are
               cleared from edge 3 to edge 258 (STATUS.INIT_BUSY is 1).
               ``grant_ready`` and the lanes' ``pg_req_ready`` rise at edge 259, so a grant
               presented at once transfers at edge 260. Every lane's CTRL.ENABLE is 0, so
               ``llr_ready`` stays low until software sets it. An AHB access waits in wait
               states until the ``clk_core`` side answers. An access that was in progress
               when ``rst_core_n`` asserted is answered once. If the ``clk_core`` side had
               already answered it, it completes with that answer, which can happen while
               ``rst_core_n`` is still asserted. Otherwise it is performed again after the
               reset, so a read returns the value after the reset and a write may take
               effect again.
rst_dem_n      ``llr_ready`` rises at the fifth ``clk_dem`` edge after the release, once
               the ingress FIFO's reset handshake, the ENABLE synchronizer and the ready
               register have passed, if CTRL.ENABLE is 1. The first word taken is discarded
               unless it has page 0 and word 0.
rst_axi_n      Bursts start only after the staging's reset handshake has completed on both
               sides, a few ``clk_axi`` and ``clk_core`` cycles after the release.
               ``axi_bready`` rises at edge 3.
rst_fab_n      ``ahb_hreadyout`` rises at edge 2, and an address phase is taken from then.
               Its data phase waits until 15 ``clk_fab`` cycles have passed since the
               reset, and until an acknowledge owed from before the reset has fallen, so
               that it is never taken for the new access.
=============  ==============================================================================
