==============================================================================
Tyree-HARQ specification
==============================================================================

==============================================================================
1 Design
==============================================================================

Tyree-HARQ keeps the soft bits of the HARQ processes of a 5G handset modem's
eight downlink component carriers. It compresses them 4:1 into an on-chip page
buffer, combines every retransmission with all that was received before, and
spills pages to DDR and fetches them back in time for their retransmissions.
One hardened lane partition (``harq_lane``) serves each carrier. Eight copies
of it sit in two rows around a shared top (``harq_top``) that holds the page
buffer, the page descriptors, the DDR spill and prefetch engine and the
registers. The kit is ASAP7, and the platform's fakeram and fakeregfile views
stand in for the 22 SRAMs. Their Liberty is typical only, so every figure here
that rests on an SRAM's timing or power is an estimate and is marked so.

The names of the levels, clocks, resets and modes are fixed and are used by
every file, constraint and sign-off configuration. They are listed in the
following table.

=================  =========================================================
item               names
=================  =========================================================
levels             ``harq_lane`` (``u_lane0`` to ``u_lane7``), ``harq_top``
clocks             ``clk_core``, ``clk_dem`` (lanes only), ``clk_axi``,
                   ``clk_fab``
resets             ``rst_core_n``, ``rst_dem_n``, ``rst_axi_n``,
                   ``rst_fab_n`` (active low, asserted asynchronously)
modes              ``func``, ``shift``
=================  =========================================================

The clocks are asynchronous to one another. Their periods and uncertainties
are given in the next table. In ``shift`` every clock runs at 10 ns with a
setup uncertainty of 300 ps, and ``scan_en`` is held at 1.

============  ============  ============  ===============  ============  ==========
clock         source        frequency     period           setup unc.    hold unc.
============  ============  ============  ===============  ============  ==========
clk_core      modem PLL     1.0625 GHz    941.176 ps       28.24 ps      8 ps
clk_dem       demapper      983.04 MHz    1017.253 ps      30.52 ps      8 ps
clk_axi       DRAM fabric   800 MHz       1250 ps          37.5 ps       8 ps
clk_fab       AHB fabric    400 MHz       2500 ps          75 ps         8 ps
============  ============  ============  ===============  ============  ==========

Every switching port belongs to exactly one clock. The port groups are as
follows. The ports themselves, their protocols and the registers are
specified in Tyree-HARQ interface.

==========================  =========  ==========  ===================================
prefix (top / lane)         level      clock       interface
==========================  =========  ==========  ===================================
``llr<i>_`` / ``llr_``      both       clk_dem     demapper LLRs in, valid and ready
``dec<i>_`` / ``dec_``      both       clk_core    combined LLRs out, valid and ready
``grant_``                  top        clk_core    retransmission grants
``axi_``                    top        clk_axi     AXI4 master, 128-bit data
``ahb_``                    top        clk_fab     AHB-Lite slave, 32-bit data
``pb_``                     lane       clk_core    page-buffer line port
``pg_``                     lane       clk_core    page open and close
``cfg_``                    lane       clk_core    registers and codebooks
``scan_``                   both       per chain   scan enable, chain inputs and outputs
==========================  =========  ==========  ===================================

==============================================================================
2 Data formats
==============================================================================

2.1 Words
---------

An LLR word carries eight 8-bit two's complement LLRs and a 16-bit tag. A
decoder word carries eight saturated 8-bit sums and an 8-bit tag. Their bit
fields are listed below.

=========================  ===========  ============================================
field                      LLR word     decoder word
=========================  ===========  ============================================
``last``                   79           71
``combine`` / ``abort``    78           70
``process``                77:74        69:66
``page``                   73:72        65:64
``word``                   71:64        not present
LLR or sum n (0 to 7)      8n+7:8n      8n+7:8n
=========================  ===========  ============================================

A page holds 256 words (2048 LLRs). A transmission of one process covers up
to four pages and may end anywhere in a page. Its words arrive in ascending
order from page 0 word 0 without gaps, and ``last`` marks its final word.
``combine`` is 0 for a first transmission and 1 for a retransmission, whose
length may differ from what is stored. ``abort`` is set only on the word that
ends a transmission cut short by a ``clk_dem`` reset (section 9).

2.2 Compression
---------------

Each bank of the codebook holds 16 codewords of 16 bits, ``{y_k[15:8],
x_k[7:0]}``, both two's complement. Pair p of a word is ``(a, b) =
(llr[2p], llr[2p+1])`` and is mapped to the index k that minimizes
``|a - x_k| + |b - y_k|``. The distance is computed exactly in 9 bits, and
the lowest k wins a tie. Decompression returns ``(x_k, y_k)`` for the pair.
A word's four indices form 16 bits, pair p in bits ``4p+3:4p``. Line n of a
page holds words 8n to 8n+7, word w of the line in bits ``16w+15:16w``, so
index i of the line sits in bits ``4i+3:4i``. A page is 32 lines of 128 bits
(512 bytes), one quarter of its 2048 bytes of LLRs.

Combining adds the new LLR and the decompressed stored one and saturates to
-128 and 127. The sum goes to the decoder and is quantized again, with the
page's bank, into the stored line. The prior is zero for a first
transmission, for a page found FREE, and for every word at or past the
page's stored word count.

2.3 Addresses and indices
-------------------------

The page buffer holds 128 frames of 32 lines. The fields of a physical line
address and of a descriptor index are as follows.

=======================  ===========================================================
address                  fields
=======================  ===========================================================
line address [11:0]      ``{frame[6:0], line[4:0]}``, with the pair in bits 2:0, the
                         SRAM in the pair in bit 3 and the SRAM row in bits 11:4
descriptor index [8:0]   ``{lane[2:0], process[3:0], page[1:0]}``
DDR address of a page    ``DDR_BASE + index * 512``, line n at ``+ 16n``
=======================  ===========================================================

Consecutive lines of a frame go to consecutive pairs, so a page's 32 lines
visit every pair four times. DDR_BASE is 512-byte aligned, so no burst
crosses a 4 KB boundary. The 512 pages take 256 KB of DDR.

2.4 Grants
----------

A grant is 64 bits: ``deadline[63:32]``, ``lane[31:29]``, ``process[28:25]``,
``kind[24:23]`` and ``pages[22:20]``, with bits 19:0 reserved. Kind 0 is a
prefetch and kind 1 a release. Kinds 2 and 3 are accepted and ignored. The
grant covers pages 0 to pages-1 of the process. A count of 0 is ignored and
counts of 5 to 7 are taken as 4. The deadline is in ``clk_core`` cycles of the
top's 32-bit time base (register TIME) and is compared as a signed 32-bit
difference, so lead times must stay below 2^31 cycles (2.02 s).

==============================================================================
3 Lane
==============================================================================

3.1 Units
---------

The lane's data flow runs from the LLR port on its outer edge to the
page-buffer port on its inner edge. Its units are listed below.

=================  =====================  ================================================
unit               module                 function
=================  =====================  ================================================
ingress FIFO       ``lane_ingress_fifo``  16 x 80-bit crossing FIFO with Gray
                                          pointers, clk_dem to clk_core, and a
                                          12-entry head queue on clk_core
page control       ``lane_page_ctrl``     opens each page at its first word, looks the
                                          next page up ahead, reads lines two ahead,
                                          writes lines, closes behind the last write
unpacker           ``lane_unpacker``      two line buffers, four indices a cycle
decompressor       ``lane_decompress``    indices to codeword pairs in the page's bank,
                                          zero at or past the stored word count
combiner           ``lane_combiner``      eight saturating adders
egress             ``lane_egress``        four-word output queue to ``dec_``
quantizer array    ``lane_quant_array``   pair queue and Q pipelined 16-way L1
                                          quantizers (``lane_quantizer``)
packer             ``lane_packer``        indices to 128-bit lines, double buffered
codebooks          ``lane_codebook``      two banks of 16 codewords, written over ``cfg_``
registers          ``lane_regs``          enable, active bank, counters
=================  =====================  ================================================

The lane has no SRAM. Its two clock domains are the write side of the ingress
FIFO on ``clk_dem`` and everything else on ``clk_core``.

3.2 Throughput and the QUANTIZERS parameter
-------------------------------------------

The lane admits at most one LLR word, eight LLRs, per ``clk_core`` cycle:

* lane capacity = 8 LLR x 1.0625 GHz = 8.5 G LLR/s
* ingress peak = 8 LLR x 983.04 MHz = 7.864 G LLR/s

A page of 256 words arrives at the peak in 256 x 1062.5 / 983.04 = 276.7
``clk_core`` cycles and is admitted in 256, so the lane has 20.7 cycles of
slack per page for its page requests and page-buffer stalls. Words cross into
``clk_core`` through the 16-entry FIFO and move on at once into the 12-entry
head queue, so 28 words can wait before ``llr_ready`` falls. During a stall
the backlog grows by 0.925 word a cycle and drains at 0.075 word a cycle.

The sizing parameter is ``QUANTIZERS`` (Q), 4 to 6. It was set once, from
the first synthesis of the lane with the flow's synthesis script (run
lane_quantizers), to the value whose cell count comes nearest 25,000. The
counts were 21,348 cells at Q = 4, 24,539 at Q = 5 and 26,828 at Q = 6, so Q
is 5 and stands as the module's default, since the top overrides no
parameter. A word gives four pairs, so five quantizers drain the pair queue
at one pair a cycle faster than words arrive after a page-buffer write stall,
and the packer takes up to five indices a cycle. The present lane RTL
synthesizes to 25,284 cells with the flow's synthesis script.

The top answers an uncontended OPEN at the sixth edge after its transfer
(section 5.2). A first transmission admits the first word of a page
together with its OPEN. A retransmission must wait for the answer, so its
page boundaries are hidden as follows:

* The OPEN of the first page of a retransmission is sent when that page's
  first word enters the head queue, while the words of the previous
  transmission are still being admitted. Its answer and its first two line
  reads overlap those words.
* During each page of a retransmission, once 32 words of the page are in,
  the next page of the process is looked up and its first lines are read on
  the frame that the lookup returned. When the next page's first word
  reaches the head, its OPEN is sent, and its words are admitted as soon as
  the answer confirms the lookup.

When every lane starts a retransmission on the same ``clk_dem`` edge, the
eight OPENs of page 0 transfer at one edge k and enter stage A on eight
consecutive cycles, ahead of any mover report (section 5.2). The last is
answered at edge k + 13, or k + 14 where one stage B wait remains, and
within k + 13 at every aligned start of the top bench's run
``aligned_retx``, in which spills and prefetches run through every page
start. Sweep steps taken just before the burst can add stage B waits. The
lane's first line read transfers two cycles after the answer and its data
returns four cycles later, so the first word is admitted at edge
k + 20. ``llr_ready`` falls when the first word is admitted at k + 22 or
later, so the margin of the last lane is one cycle. The first line read of
a page therefore must not queue behind other lanes' reads. The descriptor
pipeline marks each OPEN answered HIT to the line arbiter, and the lane's
next read goes next on its read bus, ahead of the other lanes' reads of
pages that already have data. A lane passed over because its pair
is reserved for a prefetch write keeps its turn on the bus, and a bus that
lost a pair to the other read bus at the last edge takes the pair first at
the next (section 4.3).

The margin was measured from other start states too. The run was repeated
behind other tests, and run ``aligned_late`` drives the starts with
512-word first transmissions ahead of 1,024-word retransmissions, DDR reads
of 50 to 250 ns and SPILL_LOW_WATER 80, eight starts a run. There a sweep
step's stage B wait ahead of the burst still puts the last answer at k + 15
or k + 16 at some starts, and the first line read then has no cycle to
spare. The figures, from the simulator, are listed below. The demapper must
hold a word through these cycles (Tyree-HARQ integration notes, section 11).

================================================  ====================================
figure                                            measured
================================================  ====================================
``llr_ready`` low at one aligned start            at most 2 cycles, on one lane
``aligned_late`` seeds 1 to 50                    every start within 2 cycles on one
                                                  lane; 15 seeds with no cycle low
``aligned_retx`` behind other tests               0 cycles in the sign-off bench
================================================  ====================================

A combining page reads its stored lines two ahead of use. A line lasts eight
cycles at full rate, so the look-ahead covers 16 cycles against a read
latency of five cycles uncontended and a bound of seven (section 7).

3.3 Page control rules in the lane
----------------------------------

A page is opened at its first word, with that word's ``combine``, and takes
the lane's active codebook bank if the top answers NEW. A page is closed
after its last line write has transferred on ``pb_wr``. A partial last line
keeps the stored indices past the new length, because the page buffer has no
write mask. The close reports the last word index written by this
transmission plus one (1 to 256).

The lane sends one request at a time from a request register and keeps at
most four requests outstanding and four pages open or closing. It never
reopens a page before the previous close of that page is answered, so it
never reads a line to which it still owes a write. When several requests are
ready, an OPEN goes first, then a CLOSE, then LOST, then a LOOKUP. The top
answers a lane's requests in order, so a CLOSE or LOOKUP sent just ahead of
the OPEN of the next transmission would delay that OPEN. Both therefore wait
until the page being admitted has 32 words in, which a short last page never
reaches. After a short last page (under 32 words) has ended, a CLOSE waits
on for up to 7 cycles, until the next page is opened, so that it does not
go just ahead of the OPEN of a transmission that follows at once. A CLOSE
waits for either only while a page slot is still free.

The lookup of the next page is a hint. It never allocates, fetches, stalls or
counts. Lines read on its frame are used only if the later OPEN of the page
returns HIT with the same frame, bank and stored word count as the lookup.
This test alone cannot tell a frame that was freed, written for another page
and given back to the same page by a prefetch between the lookup and the
OPEN, and a demapper that pauses within a page leaves time for that. The top
therefore keeps a page that a LOOKUP found on chip in its frame until the
lane's next OPEN or LOST is answered (section 5.4), so lines read on the
lookup's frame are always the page's own.

After either reset the lane discards ingress words, and counts them, until a
word with page 0 and word 0 arrives, so a transmission is never taken up in
its middle.

When a ``clk_dem`` reset cuts a transmission, the lane sends the abort word
of section 9. The abort word waits for room in the output queue and
quantizers. Words taken after the reset are admitted only after it, and
``llr_ready`` is not held. The abort word is written into the page that
was open as one more word with zero sums, that page is closed with ``last``
= 1, and LOST is then sent for every page of the cut transmission. If the
reset follows the last word of a full page and the next page is not open, the
abort word carries that page's process and number and is written nowhere. A
page opened before any word of its own transmission was admitted, ahead of the
words in front of it or at the head, is only reported LOST, once, among the cut
transmission's pages if it belongs to the same process and on its own
otherwise.

A page keeps the bank it was first written with until it is released, and a
retransmission quantizes again with that bank. The top counts each lane's
stored pages per bank and refuses a codebook write into a bank whose count is
not zero.

==============================================================================
4 Top
==============================================================================

4.1 Units and memories
----------------------

The top's units and the 22 SRAMs are listed below.

====================  ==========================  ==========================  ===============================================
unit                  module                      memories                    function
====================  ==========================  ==========================  ===============================================
page buffer           ``top_bank_pair`` x 8       16 x ``fakeram_256x128``    eight line-interleaved pairs, one access per
                                                                              pair a cycle
line arbiter          ``top_line_arb``                                        lane reads and writes, prefetch writes and
                                                                              spill reads onto pairs and buses
read broadcast        ``top_read_bcast``                                      north and south read buses registered at the
                                                                              spine's centre, per-lane valid
descriptors           ``top_desc_table``          2 x ``fakeram_256x64``      512 x 64-bit descriptors behind one
                                                                              five-stage read-modify-write pipeline
frame allocator       ``top_frame_alloc``                                     free bitmap of 128 frames, 16 reserved for lane
                                                                              opens
spill engine          ``top_spill``                                           descriptor sweep, spill choice, prefetch
                                                                              retry queue, mover commands
prefetch scheduler    ``top_prefetch_sched``                                  16 entries ordered by deadline, issue loop
staging               ``top_staging``             4 x ``fakeregfile_128x64``  spill and prefetch staging, 128 lines each
AXI master            ``top_axi``                                             32-beat INCR bursts, up to 8 outstanding each way
grants                ``top_grant``                                           grant queue and 32-bit time base
registers             ``top_regs``, ``top_ahb``                               AHB-Lite slave on clk_fab, registers on clk_core
====================  ==========================  ==========================  ===============================================

``top_datapath`` groups the page buffer, arbiter, broadcast, scheduler,
staging and AXI master. The control units around it are ``top_desc_table``,
``top_frame_alloc``, ``top_spill``, ``top_grant``, ``top_regs`` and
``top_ahb``. Each lane also has a register stage of its own on its ``cfg_``
bus, both ways, and on its ``rst_core_n`` (``u_rst_lane_stage0`` to
``u_rst_lane_stage7``), so that layout can place them beside the lane and
give the wire from the spine's centre a whole cycle.

4.2 Size
--------

The plan put the top's own logic at about 16,000 cells. Synthesis gives
about 30,000 (28,739 cells with 7,321 registers in run top_place_1, 30,025
with 7,379 in run top_place_2), so the planned size is corrected to 30,000.
The difference lies in registers that the datapath's pipeline requires and
that the plan did not count. The main groups are listed below, with their
widths taken from the RTL.

=========================================  ======================  ==========
register group                             width x copies          bits
=========================================  ======================  ==========
lane port registers (E1), write and read   (128 + 12 + 12) x 8     1,216
pair command registers (E2)                (128 + 11) x 8          1,112
read bus registers (E4)                    128 x 2                 256
prefetch write path and AXI read capture   (128 + 12) + 128        268
per-lane ``cfg_`` stages                   72 x 8                  576
descriptor request queues                  59 x 2 x 8              944
prefetch scheduler entries                 about 70 x 16           1,120
=========================================  ======================  ==========

These 5,492 bits are three quarters of the registers, and each data register
also brings its input multiplexer. No function was cut or padded to meet
the planned figure.

4.3 Page buffer and buses
-------------------------

The page buffer is 64 KB: 16 SRAMs of 256 x 128 bits, paired so that pair p
holds every line whose address has bits 2:0 equal to p. A pair takes one
access a cycle. Five buses reach the pairs: WN and WS carry line writes from
the north and south lanes, WP carries prefetch writes, and RN and RS carry
reads to the north and south lanes and spill reads toward the staging. Each
bus moves one line a cycle.

A read bus takes the reads of its four lanes in turn. A lane whose pair is
reserved for a prefetch write is passed over but keeps its turn. The first
read that a lane sends after its OPEN is answered HIT goes next, once a
first read already under the bus's turn has been granted, because that
lane has no data of its page until the read returns. Where two buses want
one pair, the bus that lost the pair at the last edge takes it, and
otherwise a rotating order decides. The write data source of the pairs
follows the same order.

4.4 Staging
-----------

Each staging direction is two ``fakeregfile_128x64`` macros side by side, 128
lines of 128 bits, managed as four page slots of 32 lines. The spill side is
written on ``clk_core`` and read on ``clk_axi``, the prefetch side the other
way.

The spill reader takes one spill command at a time. It reads the frame's 32
lines over the read buses, sharing pair slots with the lanes, into a free
spill slot, and then hands the page to the AXI side. It accepts the next
command only when it is idle, a spill slot is free and fewer than eight
accepted spills are still unreported. A prefetch slot is allocated at its
burst's first beat and its number is kept in the scheduler entry, so the
issue loop can read any staged page in any order. All reads use one AXI ID,
so bursts return in order.

Both sides of the staging flush through a four-phase reset handshake after a
reset of either clock domain. Spills and prefetches cut short by a
``clk_axi`` reset are reported as aborted, and their reports are held until
the handshake has completed on both sides, so no new burst can meet an
aborted one.

4.5 Prefetch scheduler
----------------------

The scheduler holds 16 entries. Each entry keeps its page's frame, its
deadline, its staging slot, its next line and that line's pair, pre-decoded.
Every cycle the issue loop picks, among the entries whose next line is staged
and whose next pair is free, the one with the earliest deadline, and updates
the pair busy vector. The chosen line is read from the staging and written
over WP, which reserves its pair ahead of the lanes. Deadline order is kept
in a 16 x 16 precedence matrix that is updated at insertion, with deadlines
compared as signed differences. Lane claims on pairs enter the loop as a
registered vector. After seven cycles in which a staged line waited and none
was issued, the claims are ignored for one cycle, so a lane that keeps one
pair busy cannot hold the prefetches back. A page is reported done only
after its last line is in its pair command register. Read bursts are
requested in the order the entries were inserted.

The scheduler's command register takes a fetch command at most every second
cycle, since its ready falls for the cycle after each accepted command. It
takes none while all 16 entries are in use, while four burst requests wait
to cross to ``clk_axi``, or while the staging is flushing.

==============================================================================
5 Pages
==============================================================================

5.1 Descriptors and states
--------------------------

Each of the 512 pages has a 64-bit descriptor. It holds the page state, its
frame, its codebook bank, its stored word count (0 to 256), the flags DDR
copy valid, grant pending, release pending and write outstanding, and the
grant deadline. The bit layout is given in Tyree-HARQ interface, section 9.
The page states are listed below.

=============  ============  ================================================
state          frame held    meaning
=============  ============  ================================================
FREE           no            never written, released or lost
OPEN           yes           a lane is writing the page
ONCHIP         yes           closed, data in the page buffer
SPILLING       yes           being written to DDR, still valid on chip
INDDR          no            data only in DDR
PREFETCHING    yes           being read back from DDR into its frame
=============  ============  ================================================

5.2 Descriptor pipeline
-----------------------

Every change of a descriptor passes through one read-modify-write pipeline
of five stages, one ``clk_core`` cycle each, as listed below. Index bit 0
XOR bit 7 (lane bit 1) selects one of the two macros, and bits 8:1 give its
row. The pages of one grant and the steps of the sweep then alternate between
the macros.

======  ===========  ===============================================================
stage   name         work
======  ===========  ===============================================================
A       select       one operation is chosen and its index compared with the
                     operations in stages B and C
B       read         the index is presented to its macro
C       macro        the macro is read
D       modify       the macro output, registered, and the operation give the new
                     descriptor, frame allocation and release, mover commands
E       write-back   the descriptor is written, the response and events go out
======  ===========  ===============================================================

An operation is held in stage A while an operation on the same index that
will write it is in stage B or C. A LOOKUP writes nothing, so it holds no
operation behind it. The macros are single port, and the write-back in stage
E has the port, so an operation in stage B waits one cycle when its macro is
being written. That also keeps a read behind the write of its own index,
which is why stage D needs no compare. Every operation therefore sees the
result of the one before it on the same page, and no update is lost. The
pipeline takes one operation a cycle.

When several operations are ready, stage A takes them in this order: lane
requests on their first try, spill reports, prefetch reports, retried lane
requests, the release of an older block's pages (rule 5), grants, prefetch
starts (from the sweep and the retry queue, section 5.4), and sweep steps. A
report that has waited seven cycles goes ahead of every lane request, and a
release, grant, prefetch start or sweep step that has waited seven cycles goes
ahead of retried lane requests, because seven or eight lanes that retry would
otherwise take every slot and the sweep would free no frame for them. A lane
request counts as retried from its first retry until the lane's next answer,
so the retries of a late OPEN, every seven cycles, never hold back the
report that it waits for. A lane's own requests wait until its releases
have been selected, so other lanes' answers do not queue behind a burst of
releases when several lanes begin new blocks at once.

The top queues two ``pg_`` requests per lane and keeps each lane's requests
in order. The lane request for stage A is picked round robin a cycle ahead,
from registered state, together with the request that would follow it if it
is taken, so lane requests can enter on consecutive cycles. An operation in
stage B meets the write-back of the operation three places ahead of it, and
that operation is in stage C when the pick is made. The pick therefore passes
over a lane whose request would read the macro that the operation in stage C
writes, as long as another lane is eligible. A lane that was passed over is
picked ahead of the lanes that were not, so requests that arrive later do not
take its turn, and a lane passed over at four grants is no longer passed over,
so no lane waits without bound. The compare is registered, and a request that
enters its queue at the same edge is compared by its own index. A picked
request that is clear of the compare but kept out of stage A by a report or
a stalled stage B keeps its turn, so a later CLOSE does not take it. A picked
request that stage A holds, mostly because an operation on its index is in
stage B or C, steps aside for the next eligible lane. Eight OPENs of page 0
from one edge mostly alternate between the macros. Where the pipeline was idle, the first picks see no write-back and
follow plain round robin, and one stage B wait can remain. Uncontended, a request that transfers at edge k enters stage A in
the cycle after edge k + 1, and the lane samples its response at edge k + 6. A request that must
wait is taken back together with any younger request of its lane already in
the pipeline, and both are tried again after a pause of seven cycles. CLOSE and LOST
requests are not selected while the lane has a line write that has not
reached its pair command register.

5.3 Page rules
--------------

The following rules hold for every page. The page protocol models check them
(Page protocol models), and the benches test them (section 13).

1. An OPEN with ``combine`` = 0, or of a FREE page, answers NEW with a stored
   word count of zero and the lane's active bank. A FREE or INDDR page is
   given a newly allocated frame, and waits while no frame is free. A page
   on chip (OPEN, ONCHIP or SPILLING) keeps its own frame. An OPEN with
   ``combine`` = 1 that finds the page FREE is counted (FREE_COMBINES).
2. An OPEN with ``combine`` = 1 of a page on chip answers HIT with its frame,
   bank and stored word count. Such an OPEN of a page that is INDDR or
   PREFETCHING waits until the page is on chip and is counted once as late
   (LATE_PAGES). The OPEN starts the fetch of an INDDR page itself, at the
   current time as its deadline, as soon as a frame (reserved ones
   included) and the prefetch command register are free at one of its
   tries. A page whose fetch was cut short while no grant was pending is
   therefore still fetched.
3. An OPEN that is answered makes the page OPEN and clears grant pending and
   DDR copy valid, since the lane will write the page. Grant pending is
   cleared so that the page can be spilled again once it is closed. Write
   outstanding is kept.
4. A CLOSE takes effect only when the lane has no line write left that has
   not reached a pair command register. It makes an OPEN page ONCHIP, with
   the stored word count set to the written count when ``combine`` = 0 and
   to the larger of the two when ``combine`` = 1. With release pending it
   makes the page FREE and frees the frame instead. A CLOSE of a page that
   is not OPEN changes nothing. ``pg_req_last`` has no effect on the page.
5. An OPEN with ``combine`` = 0 of page 0 that is answered releases pages 1
   to 3 of the same process (rule 9), so a new transport block never
   combines with an older block's pages. The three releases are selected
   before any later request of that lane. A release at the final CLOSE of
   the first transmission would not be enough, because a ``clk_dem`` reset
   can cut the transmission before its last page.
6. A prefetch grant sets grant pending and the deadline on a page that is
   not FREE and has no release pending. A grant of a FREE page or of a page
   with release pending is ignored, since a grant that cancelled the spill of
   a released page would leave it ONCHIP with a release that nothing
   completes. On a SPILLING page the grant cancels the frame release by
   making the page ONCHIP. On an INDDR page it starts a prefetch if a frame
   above the reserve is free and the prefetch command register is empty,
   and otherwise the page waits by rule 12. A grant of a page that is
   already PREFETCHING changes only the deadline in the descriptor, and the
   scheduler keeps the deadline that the page was inserted with.
7. Write outstanding is set when a spill starts and cleared only by that
   spill's report. It survives opens, closes, releases and losses. A page
   with it set is never chosen for a spill, nor freed without a write,
   because DDR copy valid is set when the spill starts, before its burst is
   written.
8. A spill report with OKAY that finds the page SPILLING with DDR copy valid
   frees the frame and makes the page INDDR, or FREE with release pending.
   Any other OKAY report frees nothing. An ERROR or ABORT report clears DDR
   copy valid whatever the state, and makes a SPILLING page ONCHIP, or FREE
   with its frame freed if release is pending. Every report clears write
   outstanding. A spill whose page was reopened or released may still read
   the old frame after it has been freed. Those reads are harmless, because
   DDR copy valid is already clear and the copy they write is never used.
9. A release of a page that is OPEN, SPILLING or PREFETCHING sets release
   pending and clears grant pending, and the operation that finishes frees
   the frame. A release of an ONCHIP page frees its frame at once, and a
   release of an INDDR page makes it FREE.
10. An OPEN that finds release pending waits until the release has
    completed and then opens the page as FREE (NEW). An OPEN with
    ``combine`` = 0 that finds PREFETCHING waits for the prefetch to finish.
11. A prefetch starts only from INDDR. A prefetch report with OKAY makes the
    page ONCHIP, keeping grant pending and DDR copy valid, or FREE with its
    frame freed if release pending. One with ERROR makes the page FREE,
    frees the frame and counts the page lost. An ABORT report frees the
    frame and makes the page INDDR, or FREE if release pending. A report
    that does not find the page PREFETCHING changes nothing.
12. A granted INDDR page without a prefetch waits in its descriptor with no
    scheduler entry. This covers pages that found no frame above the
    reserve or no free command register, pages spilled under the reserve
    rule, and prefetches cut short by a ``clk_axi`` reset. Such pages are
    started from the retry queue or by the sweep (section 5.4).
13. A LOST request takes effect, like a CLOSE, only when the lane has no line
    write left that has not reached a pair command register. It is counted
    (LOST_PAGES), even for a FREE page. It makes an OPEN, ONCHIP or INDDR
    page FREE and frees its frame, and sets release pending, clearing grant
    pending, on a SPILLING or PREFETCHING page.

5.4 Frames, spills and the reserve
----------------------------------

Sixteen frames are reserved for lane opens. Prefetches started by a grant,
the retry queue or the sweep allocate a frame only while FREE_FRAMES is
above 16, and lane opens, including the fetch started by a late OPEN, may
take the last 16. The allocator offers the lowest free frame, and a frame
can be taken every cycle.

The spill engine sweeps the 512 descriptors in turn while spills are wanted
or a granted page waits. Spills are wanted while CTRL.SPILL_EN is set and
FREE_FRAMES is below SPILL_LOW_WATER (48 after reset). As the sweep passes a
page that is ONCHIP, ungranted, without release pending and without write
outstanding, the page is made INDDR and its frame freed if its DDR copy is
still valid, and otherwise it is spilled if fewer than four spills are in
flight and the spill command register is empty. The choice is therefore
round robin. At the end of each sweep the engine starts at most one of two
things: the prefetch of the waiting page with the earliest deadline, if a
frame above the reserve is free, or, with FREE_FRAMES at or below 16, the
spill of the granted ONCHIP page with the latest deadline, if that deadline
is later than the waiting page's. The spilled page then waits by rule 12.

Neither the sweep nor the reserve rule spills a page that is held for a
lane's lookup, or makes it INDDR. Each lane holds at most one page, from the
answer of a LOOKUP that returns HIT until the lane's next OPEN or LOST is
answered or its next LOOKUP. A page stays held while its lane is idle, so up
to eight pages can be kept from spilling. A release or a loss still frees a
held page.

A prefetch grant, or a prefetch start, that finds a frame above the reserve
but the prefetch command register busy puts the page into a retry queue of
sixteen entries. The queue offers its oldest page to stage A again whenever
the command register is empty and a frame above the reserve is free, ahead of
the sweep's next step but behind the sweep's own start. A page that finds
the queue full is left to the sweep, which starts one page a sweep. The queue
holds as many pages as the scheduler has entries, so no page of a grant burst
inside the DDR bound (section 6.2) waits for the sweep.

5.5 Settled cases and limits
----------------------------

The cases below follow from the rules and are each tested (section 13).

* A first transmission shorter than the block it replaces leaves no older
  pages behind it (rule 5), also when a ``clk_dem`` reset cuts it, so a
  longer retransmission of the new block meets a zero prior past its stored
  pages.
* A late write response of a cancelled spill frees nothing (rules 6 to 8),
  so it cannot free the frame of a newer spill of the same page.
* Sixteen prefetches waiting for frames never hold every scheduler entry,
  because a page waiting for a frame keeps only its descriptor (rule 12).
* A pending release removes only the old data (rule 10), so a first
  transmission opened after it survives.
* After a ``clk_core`` reset the tail of a transmission is discarded, never
  stored as a valid page (section 3.3).
* The issue loop can pick any staged page, because staging is held as page
  slots (section 4.4).

The interface carries no transport block identity. A retransmission whose
first transmission was wholly discarded (a ``clk_dem`` reset before its page
0 word 0 reached the lane) therefore still finds the previous block's pages
if that block was given up without a release, and combines with them. The
protocol models do not cover this case.

==============================================================================
6 Bandwidth and the DDR bound
==============================================================================

6.1 Page-buffer load
--------------------

A line holds eight words. At the ingress peak the eight lanes write

* 8 x 983.04 M words/s / 8 words per line = 983.04 M lines/s
* 983.04 / 1062.5 = 0.925 line per ``clk_core`` cycle, 15.7 GB/s

One AXI direction carries 800 MHz x 16 bytes = 12.8 GB/s, which is
800 / 1062.5 = 0.753 line per ``clk_core`` cycle. The pair slots used per
cycle at the peak, with every lane combining and DDR traffic at the AXI rate
in both directions, are as follows.

=====================  ===============  ===========
traffic                buses            lines/cycle
=====================  ===============  ===========
lane writes            WN, WS           0.925
lane reads (prior)     RN, RS           0.925
spill reads            RN, RS           0.753
prefetch writes        WP               0.753
total                                   3.356
=====================  ===============  ===========

That is 3.36 of eight pair slots (42%). The read buses are the most loaded,
at (0.925 + 0.753) / 2 = 0.84 line per cycle each.

6.2 DDR bound
-------------

A page that spills and returns crosses AXI once each way. The peak on every
lane is therefore sustained only while at most 0.753 / 0.925 = 81% of the
written pages are spilled, and at most as many prefetched. If every page
spilled and returned, the lanes would settle at 7.864 x 0.814 = 6.4 G LLR/s.

Reads hold the AXI rate only if enough bytes are outstanding. A read slot is
held from its address to its last beat, for the read latency L (address to
first beat) plus 32 beats at 1.25 ns:

* 8 x 512 bytes / 12.8 GB/s = 320 ns = L + 40 ns, so L <= 280 ns
* with four outstanding reads the same sum gives L <= 120 ns

Spills are limited to four in flight, and a spill is in flight from its first
staged line (32 line reads, at least 30.1 ns) through its 32 write beats
(40 ns) to its write response. The write direction holds the AXI rate only if

* 4 x 512 bytes / 12.8 GB/s = 160 ns = 30.1 + 40 + B, so B <= 90 ns

where B is the latency from the last write beat to its response.

A grant is met inside the bound only if its deadline leaves time for the
prefetch. The lead time is derived below for the worst case inside the bound,
in which 16 pages are granted at once while the read channel is idle. The
page read last belongs to the last of 16 scheduler entries. With eight reads
outstanding its address waits for the eighth burst ahead of it to finish, and
the read data bus is busy from the first burst's first beat on, so its last
beat arrives L + 16 x 40 ns after the first command. Reads are assumed to be issued in the
order the entries were inserted.

=============================================  ==========  ============
step                                           ns          cycles
=============================================  ==========  ============
grant queue, descriptor pipeline, command      15.1        16
command crossing to clk_axi                    5.0         5.3
read latency of the first burst                280.0       297.5
16 bursts at the AXI rate                      640.0       680.0
beat crossing to clk_core                      3.8         4
32 line writes with busy pairs                 37.6        40
total                                          981.5       1,042.8
=============================================  ==========  ============

The bound is therefore stated as follows. The ingress peak is sustained on
every lane, and every granted page is on chip by its deadline, while at most
81% of the written pages are spilled and at most as many prefetched, the read
latency is at most 280 ns, the write response latency at most 90 ns, more
than 16 frames are free when a prefetch grant arrives, and every deadline
lies at least 1,088 ``clk_core`` cycles (1,024 ns) after its grant was
accepted. An uncontended prefetch at L = 280 ns needs 398 cycles (374 ns).
Beyond the bound pages are late, never lost.

==============================================================================
7 Latency and the two one-cycle paths
==============================================================================

7.1 Line read latency
---------------------

An uncontended line read takes five ``clk_core`` cycles from the lane's
request register to its response register, against a bound of seven. The
stages are as follows.

=====  =======================================  ===================================================
edge   register                                 path to the next edge
=====  =======================================  ===================================================
E0     lane request register                    lane pin to the top's port register
E1     top request register (transfer edge)     arbiter and spine wire to the pair
E2     pair command register                    to the SRAM pins
E3     SRAM input latch                         SRAM read, pair select, spine wire (path 1)
E4     read bus register at the spine's centre  broadcast wire to the lane
E5     lane response register
=====  =======================================  ===================================================

7.2 Path 1: bank read
---------------------

Path 1 runs from the SRAM clock at E3 through the SRAM read, the pair's
two-way select, the bus select of eight pairs and the spine wire to the read
bus register at E4. The farthest pair is about 180 um from the spine's
centre. The budget below is an estimate, because the SRAM access time comes
from typical-only Liberty.

====================================  ==========
item                                  ps
====================================  ==========
period                                941.2
setup uncertainty                     -28.2
SRAM clock to output (typical)        -218.0
register setup (allowance)            -30.0
left for selects and spine wire       665.0
====================================  ==========

7.3 Path 2: issue loop
----------------------

The scheduler's issue loop closes in one cycle. In that cycle it looks up
whether each entry's next pair is free, selects the earliest-deadline ready
entry through the precedence matrix, and updates the pair busy vector. It
closes by logic alone.

7.4 Scheduled offsets
---------------------

Clock offsets of at most 150 ps are allowed only at the page-buffer SRAM
clock pins and the issue-loop registers. An SRAM clocked early gains setup on
path 1 (SRAM to E4) and loses the same in hold there and in setup on the
address and write paths into it. The write and staging paths into the macros
get hold repair at the fast corner. An offset on the issue-loop registers
moves launch and capture together, so it helps only the paths from the claim
vector and the entry registers into the loop. No offset is placed on a port
register. Each offset is entered in the skew schedule with its endpoints,
offset, reason and the slack it bought, from the routed timing.

==============================================================================
8 Clocks and timing budgets
==============================================================================

8.1 Corners and targets
-----------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, both with 5%
OCV, in both modes. Hold buffers must stay under 8% of cell area in the lane
and 10% at the top, and SLVT cells at most 35% of cells at each level.

8.2 Clock entry and trunks
--------------------------

``clk_core`` and ``clk_dem`` enter on the north edge at the x that makes the
longest way to the eight lanes' clock pins shortest. Each lane has its two
clock pins at the middle of its inner edge (``clk_core`` at 46.43 um and
``clk_dem`` at 48.83 um from its west end), so the pins of the north row lie
at y = 232.20 um and those of the mirrored south row at y = 99.36 um. The
longest way from a north-edge port at x is the largest of the Manhattan
distances below, and the floorplan settings find x by a search on the M5
track grid. The table lists the way for some positions.

===========  ==================  ==========================
port x (um)  longest way (um)    farthest pin
===========  ==================  ==========================
150.0        442.7               lane 7 (360.49, 99.36)
180.0        412.7               lane 7
205.6        387.1               lanes 4 and 7
230.0        411.5               lane 4 (50.75, 99.36)
250.0        431.5               lane 4
286.2        467.7               lane 4 (release 1.0 port)
===========  ==================  ==========================

``clk_core`` is placed at x = 205.60 um and ``clk_dem`` 2.40 um east of it,
over the west end of lane 1, before the lanes' port groups are placed. Lane
1's ``llr1_`` and ``dec1_`` pins keep to x = 218.0 to 286.2 um, east of the
clocks' span.

Each clock has a trunk of its own to the eight lane pins. A root buffer
stands in the strip above lane 1, 2 um below its port. It drives a split
buffer in the channel of page-buffer pair 3, which drives a centre in each
band between a lane row and the spine. Each centre drives a branch between
the pins of each pair of lanes, and each branch drives two lane pins. The
branches stand 12 um off the pins. All these buffers are SLVT BUFx12f, but
the root and the branches are BUFx16f, since each branch also drives the
48 um of wire from each of its two pins into the lane. Their places are
found by query of the pins and macros, and the layout keeps them and their
nets untouched. The trunk is routed on M6
across and M7 upright at twice the width and spacing. The split stands 15 um
north of the point of equal length, because the north centre and its
branches were 6 to 8 ps slower than the south ones on equal wire, so the
south row's pins are reached through 403 um of wire and the north row's
through 373 um (398 and 368 um for ``clk_dem``). The tree
builder grows the top's own tree from the port before the trunk is built.
Its root, near the port, is then driven by a feed buffer on the trunk
root's net, set 38 um north of the split and moved clear of the lanes into
the channel west of lane 1, through about 92 um of wire. The feed's place
sets the top's tree against the lanes'. Beside the split (130 um of wire)
it suited the release 1.3 tree, whose builder made seven levels, but later
netlists get nine, and the top's tree moves by up to 16 ps between builds
whose netlists differ only slightly (run record top_clock_feed).

Flat timing counts the port budgets from the mean arrival of all
``clk_core`` registers, 86% of which are in the lanes, while the top's
layout pads ``dec_ready`` for hold against its own registers. Each ps by
which the lanes lag the top costs about 1.1 ps of setup on the
``dec_ready`` paths, and the top may lag the lanes by no more than the grant
inputs' hold slack at the fast corner. The lanes' mean arrival is therefore
held 0 to 20 ps ahead of the top's at SS and FF, and the top's latest
flip-flop at most 12 ps after the top's mean. The feed's wire sets the
top's tree behind the lanes' by the same at SS and FF. A chain of SLVT
buffers on the root scaled 1.6 times from FF to SS, against 1.46 for the
lanes, and could not hold the window at both corners.

The lane's clock gates are sized up to ICGx4 SLVT before its tree is built,
and its tree aims at a slew of 40 ps. The buffer that the tree builder puts
at each clock pin is then taken out, and the pin drives the wire to the
tree's first branch itself, because the top's branch buffer drives the pin
from 12 um away and a buffer at the pin only adds a stage. The tree was
built on the placed lane and measured before the lane was committed. The
25 ps of hold margin on its llr inputs is kept by the layout's own
constraints, 10 ps above the lane's margin elsewhere. The top times ``llr_ready``
from its own ``clk_dem`` port, which no register of the top uses, so the
trunk's 190 to 215 ps to the lane pin count against that output's budget.
The lane's layout therefore gives ``llr_ready`` an output delay of 0.40 of
the period plus 215 ps, counted from the lane's own pin. Its own budget alone
let the path grow to 450 ps behind two rebuffer inverters, and the top then
missed the output budget by 104 ps.

The builder balances the top's tree in its own delay model, and some leaf
groups behind slow clock gates and long leaf nets still came 10 to 15 ps
after the top's mean. Right after the tree is built, each leaf group more
than 5 ps after the mean at SS or FF, by the placement estimate, gets the
move on its clock path that lowers the lateness most: a lower threshold for
a clock gate, or a copy of a buffer with six or more loads that takes the
farther half of them. The routed repair stage does the same on the
extracted wires with gate thresholds alone, which keep the footprint and
need no new routing.

The budgets at SS, routed and net of scheduled offsets, are listed below
with the figures of the release 1.3 and release 1.6 builds.

=====================================  ======  =============  =============  ======
item                                   budget  release 1.3    release 1.6    limit
=====================================  ======  =============  =============  ======
port to lane clock pins                187 ps  187 to 188 ps  189 to 192 ps
lane pin to the lane's flops (mean)    150 ps  137.4 ps       142.6 ps
lanes' mean                            328 ps  325.0 ps       333.6 ps
top's mean (lanes 0 to 20 ps ahead)    335 ps  335.0 ps       330.3 ps
top's latest flip-flop                 347 ps  345.7 ps       344.0 ps       350 ps
top's latest flip-flop after its mean          10.8 ps        13.7 ps        12 ps
lane clock pins apart                          1.7 ps         3.0 ps         10 ps
lane flops to top flops                        28.9 ps        26.2 ps        100 ps
skew within the top                            44.4 ps        27.7 ps        80 ps
skew within a lane                             18.1 ps        14.9 ps        80 ps
=====================================  ======  =============  =============  ======

In release 1.6 the lane's pin drives about 62 um of its own clock wire to
the tree's first branch (51 um in release 1.3), and the lanes' mean comes 6
ps after its budget. The top's mean comes 3.4 ps before the lanes' at SS
and 1.2 ps at FF, outside the window of 0 to 20 ps, and its latest
flip-flop 13.7 ps after its mean, a leaf group that the tail step's moves
did not reach. These items are listed in ``tb/pending``. Flat timing across
both levels meets setup and hold.

In release 1.3 the lane's tree takes 137.4 ps after its pin on average, 12.6
ps inside its budget, and the pins come at 187 to 188 ps, as budgeted. The
top's insertion is met with 4.3 ps to spare, and its latest flip-flop comes
10.8 ps after its mean at SS and 11.9 ps at FF. The trunk's equal lengths
of wire left the pins of lanes 2 and 3 about 10 ps before the others once
routed, so the routed repair stage balances each trunk by threshold: each
round gives the tap buffer of the pair that narrows the pins' spread at SS
most a slower threshold of the same footprint (SLVT to LVT to RVT), while
the spread at FF stays within 8 ps, and stops when no move narrows it by
0.3 ps. The same stage gives an SRAM clock pin more than 12 ps before the
top's mean at SS or FF a slower threshold on its own buffer. Neither needs
new routing. The figures come from the project's own checks on the release
builds.

8.3 Port registers
------------------

The registers on the port paths of each clock must stay within 5% of the
period of their mean arrival at every corner. This binds the ``dec_``
registers of all eight lanes together with the grant registers, and the
``llr_`` registers of all eight lanes on ``clk_dem``. The windows are listed
below.

==========  ====================================  ==========
clock       registers                             window
==========  ====================================  ==========
clk_core    ``dec_`` of every lane, ``grant_``    47.1 ps
clk_dem     ``llr_`` of every lane                50.9 ps
clk_axi     ``axi_``                              62.5 ps
clk_fab     ``ahb_``                              125.0 ps
==========  ====================================  ==========

8.4 Port budgets
----------------

The top's external ports are constrained as a percentage of their clock's
period, referred to the mean arrival of the port registers (Virtual clocks
for I/O constraints, technical explanation). Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The budgets are listed
below.

============================  ==========  ==============  ==============
ports                         clock       input delay     output delay
============================  ==========  ==============  ==============
``llr<i>_``                   clk_dem     45% (457.8 ps)  40% (406.9 ps)
``grant_``, ``dec<i>_``       clk_core    50% (470.6 ps)  50% (470.6 ps)
``axi_``                      clk_axi     40% (500.0 ps)  40% (500.0 ps)
``ahb_``                      clk_fab     50% (1250 ps)   45% (1125 ps)
============================  ==========  ==============  ==============

A lane's budget at a pin is the top's budget plus the top's own share of the
path between the lane pin and the top's port or register. The lane's outer
edge lies on the die edge, so 5% of the period is allowed for the top's port
buffer and wire from a die pin to an ``llr_`` or ``dec_`` pin. The inner-edge
ports run register to register between the lane and the top, and each side
gets half of the period. The top's half holds its clock-to-output, up to 100
ps of skew between lane and top flops, and the wire to the farthest lane pin,
about 265 um from the read bus register at the spine's centre to lane 4. The
lane's budgets are then as follows.

============================================  ==========  ===============  ===============
lane ports                                    clock       input delay      output delay
============================================  ==========  ===============  ===============
``llr_valid``, ``llr_data`` / ``llr_ready``   clk_dem     50% (508.6 ps)   45% (457.8 ps)
``dec_ready`` / ``dec_valid``, ``dec_data``   clk_core    55% (517.6 ps)   55% (517.6 ps)
``pb_``, ``pg_``, ``cfg_``                    clk_core    50% (470.6 ps)   50% (470.6 ps)
``rst_core_n``                                clk_core    25% (235.3 ps)
``scan_in`` / ``scan_out``                    each clock  40%              40%
============================================  ==========  ===============  ===============

Each lane's ``cfg_`` signals, both ways, and its ``rst_core_n`` come from
registers of its own that layout places beside the lane. Their wires are
therefore short, and the top's half of the period is not spent on the way
from the spine's centre, which in flat timing of the routed design had
missed by 87.8 ps (lane 3's ``cfg_`` read data) and 82.7 ps (lane 3's reset)
before these registers were added (project checks record). ``rst_core_n``
gates the lane's valids and readies, so the lane keeps three quarters of the
period for it. These shares are checked by the flat timing across the
hierarchy, which replaces them by the routed wires.

8.5 Crossings
-------------

The design's clock-domain crossings are listed below. Gray pointers,
handshake signals and the ingress FIFO's data read across the crossing are
bounded by a maximum delay, ignoring clock latency, of the faster clock's
period (941.176 ps in every case), and their hold checks are removed. Every synchronizer is two stages, behind the ``sync_2ff``
wrapper.

====================================  ======================  ================================
crossing                              clocks                  method
====================================  ======================  ================================
ingress FIFO (per lane)               clk_dem to clk_core     Gray pointers, reset handshake
lane CTRL.ENABLE                      clk_core to clk_dem     two-stage synchronizer
spill staging and its queue           clk_core to clk_axi     page slots, Gray pointers
prefetch staging and its queue        clk_axi to clk_core     page slots, Gray pointers
spill results                         clk_axi to clk_core     Gray pointers
staging reset handshake               clk_core and clk_axi    four-phase request and acknowledge
register handshake                    clk_fab and clk_core    four-phase request and acknowledge
====================================  ======================  ================================

The staging reset flush depends on order. A side's flush clears its write
pointers a cycle after its request rises, so the request must reach the
other side's synchronizer first, or that side can take a cleared pointer
while its flush is still low and start from an unknown entry. Each request
register (``core_request_q`` and ``axi_request_q``) is therefore bounded to
half its own clock's period into the other side, ignoring clock latency
(470.6 ps from ``clk_core``, 625.0 ps from ``clk_axi``). The pointers then
arrive at least half a period, less the skew between the two launch
registers, after the request, far beyond a synchronizer's resolution window.

==============================================================================
9 Resets
==============================================================================

Each reset is synchronized in its own domain with ``reset_sync``. The lanes
synchronize ``rst_dem_n``, which is one top port for all eight. The top
synchronizes the other three in two stages. Each lane takes ``rst_core_n``
from a second two-stage synchronizer of the top through a register of its own
(``u_rst_lane_stage0`` to ``u_rst_lane_stage7``), which asserts
asynchronously with the raw reset. All eight lanes therefore leave reset
together, at the third ``clk_core`` edge after the raw reset is released and
one edge after the top. Flip-flops behind a synchronizer use synchronous
reset, so they map to the kit's scan flop. Each port's ready or valid is
gated by its domain's asynchronously asserted reset, so no port accepts a
transfer from the moment its reset asserts.

A reset of one domain resets only that domain. The other side of each
crossing flushes its pointers through the reset handshake and keeps its port
not ready until both sides are out of reset. What each reset does is listed
below.

=============  ==============================================================
reset          effect
=============  ==============================================================
rst_core_n     The clk_core logic of the top and lanes resets. Both descriptor
               macros are cleared to FREE over 256 cycles (STATUS.INIT_BUSY)
               while ``grant_ready`` and every ``pg_req_ready`` stay low. The
               AXI side completes owed write beats with WSTRB zero and drains
               its responses, which then free nothing. Each lane's ingress
               FIFO flushes on both sides, so ``llr_ready`` is low until both
               are out of reset. Lanes discard ingress words until page 0
               word 0, and their registers and codebooks return to zero
               (CTRL.ENABLE is 0).
rst_axi_n      Spills in flight roll back to ONCHIP and prefetches in flight
               to INDDR with grant pending kept, so they are issued again. The
               staging queues flush, and the abort reports wait until the
               reset handshake has completed. AXI valids and readies are low
               from assertion.
rst_dem_n      Every lane's clk_dem side resets, and the ingress FIFO's
               clk_core side flushes with it. Once it has output space, the
               clk_core side ends an active transmission on ``dec_`` with a
               word that has ``last`` = 1, ``abort`` = 1 and zero sums,
               closes the page it was writing, reports LOST for every page of
               the transmission and for a page opened ahead for the next
               one, and discards ingress words until page 0 word 0. Lane
               registers, counters and codebooks are kept.
rst_fab_n      Only the AHB interface resets, and ``ahb_hreadyout`` is low
               while it is in reset. An access already handed to clk_core
               completes there and its answer is dropped. The AHB side starts
               no new request for 15 cycles and until the old acknowledge has
               fallen.
=============  ==============================================================

``ahb_hreadyout`` low during ``rst_fab_n`` is a deliberate deviation from
the AHB-Lite convention that a slave drives HREADYOUT high in reset, so that
no port accepts a transfer while the logic behind it is in reset (Tyree-HARQ
interface, section 11.1).

A reset also follows every scan session before functional traffic.

==============================================================================
10 Floorplan
==============================================================================

10.1 Lane outline
-----------------

The lane outline is set for 58% utilization of the lane's final cell area,
which includes scan, the clock tree and repair. The plan took the final area
as 15% over the synthesized area with scan flops and expected about 92 x 92
um. The routed lanes show far less growth, so the outline is derived again
from the routed lane. The measured figures are listed below.

==============================================  ================  ======================
figure                                          value             run
==============================================  ================  ======================
cells and taps, placed                          4,747.0 um^2      own_checks
cells and taps, routed                          4,970.3 um^2      own_checks
growth from placement to routing                4.7%              own_checks
utilization on a 95.04 x 95.04 um core          55.0%             own_checks
design area, routed (present lane RTL)          5,125 um^2        signoff_lane_2
utilization on a 97.20 x 95.58 um core          55.2%             signoff_lane_2
==============================================  ================  ======================

The outline follows from the routed lane of run signoff_lane_2:

* core area = 5,125 / 0.58 = 8,836 um^2, about 94.0 um square
* core = 94.176 x 93.960 um, on the 0.216 um column and 0.54 um row-pair
  grid, which gives 5,125 / 8,849 = 57.9%
* die = core + 2 x 0.54 um margin = 95.256 x 95.040 um

This outline is a derivation, not yet a routed result. The flow still sizes
the lane with the planned 15% growth, which gave the 98.28 x 96.66 um die of
run signoff_lane_2. The outline is fixed at RTL freeze.

10.2 Die
--------

Lanes 0 to 3 form the north row and lanes 4 to 7 the south row, mirrored
about the x axis. The south row starts 4.32 um from the west edge and the
keep-out stands beside it at the south-east corner, one lane high plus the
edge gap and 4 um. The die is 3:2, and its width W is the smaller root of
(W - south row - channel) x keep-out height = 0.05 x W^2 / 1.5. For the lane
of section 10.1:

* row length = 4 x 95.256 + 3 x 8 um channels = 405.02 um
* south row and its channel = 4.32 + 405.02 + 8 = 417.34 um
* keep-out height = 4.32 + 95.04 + 4 = 103.36 um
* die width = 497.02 um (on the 0.216 um grid), die height = 331.56 um
* keep-out = (497.02 - 417.34) x 103.36 = 79.67 x 103.36 um, 8,235 um^2,
  5.0% of the die's 164,791 um^2
* north-west corner freed by pushing the north row east = 87.67 um wide

The placed regions of that die are listed below, with the origin at its
south-west corner.

==============================  =======================  ===============================
region                          x (um)                   y (um)
==============================  =======================  ===============================
south row, lanes 4 to 7         4.32 to 409.34           4.32 to 99.36
keep-out                        417.34 to 497.02         0 to 103.36
spine (page buffer)             0 to 497.02              99.36 to 232.20
north row, lanes 0 to 3         87.67 to 492.70          232.20 to 327.24
north-west corner               0 to 87.67               232.20 to 331.56
==============================  =======================  ===============================

Lane i of the north row starts at x = 87.67 + 103.256i, and lane 4 + i of the
south row at x = 4.32 + 103.256i. The channels between lanes are 8 um wide,
below the 12 um limit on plain channels. The keep-out holds no cells and no
routing below M6. The present build (lane die 98.28 x 96.66 um) gives a die
of 513.22 x 342.36 um by the same rule (run top_route_1).

10.3 Spine and macros
---------------------

The page buffer lies on the spine with pairs 0 to 7 from west to east. Each
pair is two ``fakeram_256x128`` (16.72 x 84 um, pins on M4 on one edge)
mirrored about the y axis, so that their pins face a 10.8 um channel that
holds the pair's command and select logic. A pair is then 2 x 16.72 + 10.8 =
44.24 um wide. The pairs are centred on a pitch of (497.02 - 2 x 4.32) / 8 =
61.05 um (x = 12.7 to 484.3), with the SRAMs centred in the die's height (y =
123.66 to 207.66). That leaves about 24 um above and below for the bus logic,
the arbiter and the scheduler, which sit at the spine's centre, and keeps the
pairs clear of the keep-out, which reaches y = 103.36.

The five buses run along the spine on M6 over the SRAMs. Their 640 data wires
and about 200 control wires take about 840 of the 2,075 M6 tracks (0.064 um
pitch) across the spine's 132.8 um, 40%.

The north-west corner holds the descriptor macros, two ``fakeram_256x64``
(16.72 x 42 um), the staging macros, four ``fakeregfile_128x64`` (8.36 x 33.6
um), and the AXI and AHB logic. The macros take 2,528 um^2 of its 8,711
um^2.

10.4 Pins and layers
--------------------

The pin sides of the top are listed below.

====================================  =================================================
ports                                 edge
====================================  =================================================
``llr<i>_``, ``dec<i>_``              north for lanes 0 to 3, south for lanes 4 to 7,
                                      beside their lane
``axi_``, ``ahb_``, ``scan_``,        west
``rst_``
``grant_``                            east
``clk_core``, ``clk_dem``             north, at x = 205.6 and 208.0 um (section 8.2)
====================================  =================================================

The pin counts per edge are listed below, with the share of routing tracks
that the pins take on the edge's pin layer (M4 at 0.048 um on the west and
east edges, M5 at 0.048 um on the north and south edges and on a lane's
edges).

=========================  =====================================  ======  ========  ==========
edge                       ports                                  pins    length    tracks
=========================  =====================================  ======  ========  ==========
top, north                 lanes 0 to 3, two clocks               626     497 um    6%
top, south                 lanes 4 to 7                           624     497 um    6%
top, west                  AXI, AHB, scan, resets, two clocks     655     332 um    10%
top, east                  grants                                 66      332 um    1%
lane, inner edge           ``pb_``, ``pg_``, ``cfg_``, clocks,    420     95 um     21%
                           resets, scan
lane, outer edge           ``llr_``, ``dec_``                     156     95 um     8%
=========================  =====================================  ======  ========  ==========

The clock ports stand over the west end of lane 1, where the longest way to
a lane's clock pin is shortest, and lane 1's ports keep east of them. A lane has its ``llr_`` and ``dec_``
pins on its outer edge and its ``pb_``, ``pg_``, ``cfg_``, clock, reset and
scan pins on its inner edge, so one abstract serves both rows. Lanes route on
M1 to M5 and keep their supply at M5 or below. The top routes to M7 and keeps
its supply at M7 or below, with M6 and M7 crossing the lanes and the
keep-out.

The bands above and below the spine are full on their horizontal layers
(M2, M4 and M6): the bank pairs' and the descriptor table's buffered buses
run along them, the top's flip-flops obstruct M2, and the rails' via stacks
to the M5 straps block M4 tracks. M6 over the lanes and the SRAMs has room.
The top's signal nets whose pins lie 50 um or more apart in x are therefore
held to M6 and M7 while they are globally routed and repaired, the whole
top is routed globally once more after the repair, and the nets are let go
before detailed routing, which follows their guides. Global routing then
ends without overflow (run top_route_overflow, section 7).

==============================================================================
11 Power and IR drop
==============================================================================

Static IR drop is at most 3% per rail. Because the drops of the two levels
add, the limit is shared as 1% to the lane and 2% to the top (7 mV and 14 mV
at the nominal 0.7 V). The analysis takes 5 mW per ``fakeram_256x128`` and 3
mW per other SRAM, so the macros draw 16 x 5 + 6 x 3 = 98 mW, 140 mA at 0.7
V. These macro powers are assumptions standing in for the missing power
views and make the IR figures estimates.

==============================================================================
12 Scan
==============================================================================

Every flip-flop is on a scan chain except the reset synchronizers and the
first stages of the other synchronizers. At the top, the second stages of
those synchronizers stay off the chains too. Each chain stays within one clock
domain and holds about 800 flip-flops, so no chain crosses clocks and no
lockup latch is needed. A lane has 8 chains (6,400 flip-flops at most) and
the top's own logic 10, so the top has 8 x 8 + 10 = 74 chains. The lane's
chains reach top-level ports directly, lane i on chain bits ``8i`` to
``8i + 7`` and the top's own chains on bits 64 to 73. The number of chains of
each domain follows the flip-flop count of the first synthesis. The chains of
one clock are stitched to equal length, one flip-flop apart, and the longest
sets the shift time. A later ECO may lengthen a chain to at most 2% over the
shortest chain of its clock.

``scan_en`` also drives the clock gates' test enable. It is held constant in
each mode and is untimed, so its nets get a buffer tree that meets the slew
and fanout limits instead of a timing check (question on the timing of scan
enable, replies on separate shift and capture constraints). Shift runs at 100
MHz, so a chain of 800 flip-flops loads in 8 us.

==============================================================================
13 Verification
==============================================================================

13.1 Reference model and protocol models
----------------------------------------

The reference model is the SystemVerilog package ``harq_ref_pkg``. It holds
the word formats, the quantizer, decompressor and combiner, line packing, and
a page store with the rules of section 5 that are visible at the ports. Both
benches use it as their scoreboard. Timing is not modelled.

The page protocol is model-checked before the RTL of the descriptors, spill
engine and scheduler, in one model of the page messages and one of the
descriptor and scheduler pipeline cycle by cycle. Their scope, what they
leave out, and what they found are described in Page protocol models. Each
counterexample becomes a bench test.

13.2 Benches
------------

Each level has its own self-checking bench. The lane's bench models the top's
page-buffer and page ports with their latency and stalls, and the page rules
of section 5.3 that the lane can see. Pages 1 to 3 of a process are therefore
released when page 0 of a new block is answered (rule 5), or at their own
CLOSE or LOST where they are still open (rule 9). Runs are selected
with ``+test=NAME`` and an optional ``+seed=N``. ``+then=NAME`` adds a
second test to the run (in the top bench a comma-separated list of tests),
each after a reset of every domain that returns the bench to its power-up
state, so that the tests fit the twelve runs that the sign-off command
takes. Each run has a watchdog and
ends with the line ``BENCH PASS`` or ``BENCH FAIL``, and the runs of one level
take under 40 s together. The workload runs print ``FIGURE llr_gsps``, the
combined LLRs per ns on the slowest lane's decoder port, which must reach
7.86. The lane bench's runs are as follows.

==============  ===============================================================
run             checks
==============  ===============================================================
workload        peak ingress with combining, ``FIGURE llr_gsps``, the first
                line of every looked-up page read before its OPEN is raised
lengths         longer, shorter and partial-line retransmissions, transmissions
                ending mid-page
one_page        one-page transmissions then retransmissions, the OPEN of a
                retransmission made ahead while ``dec_ready`` holds the lane
stalls          ``pg_`` and ``pb_`` delays, ``dec_`` back-pressure, bank
                switch, a first line waiting for its frame behind a write stall
reset_dem       ``rst_dem_n`` alone mid-page and between two pages, the abort
                word, then an access in the first cycle after. A new block
                cut between its pages replaces a longer one, and its
                retransmission meets zero priors past the stored page
reset_core      ``rst_core_n`` alone mid-transmission, discarding to page 0
                word 0, then an access in the first cycle after
regs            ``cfg_`` registers, counters and codebooks
reset_dem_idle  ``rst_dem_n`` at twelve points with no transmission active,
                behind a transmission or with a retransmission's page 0 opened
                at the head, its OPEN answered or not: no abort word, no
                CLOSE of that page, one LOST, ABORTS unchanged
close_hold      short last pages (1 to 31 words) and a 32-word last page,
                each followed at once by a first transmission or a
                retransmission over 24 ``clk_dem`` phases, and then sent
                with nothing behind them
random          random lengths, stalls, spills, bank switches and resets of
                either domain, seeds 1, 3, 33, 68 and 466 (Run records,
                random_regression)
==============  ===============================================================

In every run the lane bench also fails a ``pb_wr_valid`` that names the frame
of no open page, whether or not it is taken, and a CLOSE raised while the
page being admitted has fewer than 32 words in and a page slot is free. The
CLOSE is judged only where the page last opened is the page still arriving
at the LLR port and at most two pages are held, a page counting as held
until four cycles after its CLOSE is answered. It also fails a CLOSE raised
between a last page of under 32 words and the OPEN of a transmission whose
first word follows that page's last word at once, while a page slot is
free. With nothing behind a transmission, its CLOSE must come within 4
cycles of the later of its page's last line write and its last decoder
word, or within 11 cycles where the last page is short.

Outside CI, ``make regress`` runs the lane's random run with seeds 1 to 500
and every other run of both benches that draws from the seed with seeds 1 to
50, as listed in ``tb/regress.list``. It fails on any seed that fails,
crashes, times out or ends without a verdict.

Three mutants of the lane change no port or register in any sequence that
keeps to the port protocol, so no run can catch them:

* ``offset == j`` stuck at 0 for pair 9 and quantizer 0 in ``lane_packer``.
  No group of five quantizers starts at pair 9 of a line. Pairs arrive four
  at a time, at most one word a cycle, and a group takes every waiting pair
  of its line up to five, so a shorter group ends on a word boundary. Pair 9
  could then only follow a group of five from pair 4, but pair 4 is reached
  only by a group of four from pair 0, which leaves at most four pairs
  waiting.
* ``early_hit`` stuck at 1 in ``lane_page_ctrl``. It differs only when an
  OPEN made ahead is answered NEW, which carries a stored word count of zero
  (Tyree-HARQ interface, section 5.2), so the page uses a zero prior for every
  word and no line is read, as with a correct ``early_hit``.
* The page-end flag of a group whose first pair ends a line, inverted in
  ``lane_quant_array``. In the netlist the inverted value is also the flag of
  every group that ends no line, which the packer reads only with a line
  end. A group can start at a line's last pair only after three groups of
  five from the start of a four-word line, since a shorter group ends on a
  word boundary and a line has at most eight words. The first of those
  groups must issue in the cycle after the previous line's last group, and
  the third needs the line's fourth word in the pair queue two cycles later.
  A word reaches the queue three cycles after it is admitted, so the fourth
  word would have to be admitted while the line's first three words and at
  least one pair of the previous line are still charged against the pair
  credit, 13 pairs or more. A word is admitted only with 12 or fewer.

The top bench's runs are as follows.

===============  ==============================================================
run              checks
===============  ==============================================================
workload         every lane at the ingress peak with combining, inside the DDR
                 bound, ``FIGURE llr_gsps`` of the slowest lane
beyond           beyond the DDR bound: late pages counted, nothing lost
reset_core       ``rst_core_n`` alone mid-traffic, reset asserted with valid
                 high, first access after
reset_axi        ``rst_axi_n`` alone mid-spill and mid-prefetch
reset_dem        ``rst_dem_n`` alone with every lane mid-page
reset_fab        ``rst_fab_n`` alone with an access pending
axi_errors       SLVERR and DECERR on B and R
page_races       concurrent agents on one descriptor, spills and releases
                 against opens and grants, close right after the last write
grant_burst      128 granted pages, deadlines across the time-base wrap, all
                 scheduler entries waiting
codebook         refused codebook write, bank switch
one_page         one-page transmissions then retransmissions
prefetch_order   staged pages written out of arrival order around busy pairs
hint_reuse       a looked-up page kept on chip while spills are wanted, until
                 its open, and its lines combined with its own data. Then every
                 lane in step ends a retransmission two words into a line and
                 starts the next, so that a line read is dropped in flight
                 ahead of the next one's reads
fetch_regrant    a page granted again while fetched, on chip by the new
                 deadline at the bound's shortest lead
reserve_recheck  the page that a reserve spill makes room for opened, released
                 or granted again before the spill ends: no further spill, the
                 spilled page fetched back with its data, every frame returned
grant_deadlines  16 pages in DDR granted in four cycles at the shortest lead
                 of section 6.2, read latency 280 ns, four lanes at the peak:
                 every page on chip by its deadline, margins printed,
                 retransmissions opened on their deadlines are not late
release_peak     every lane at the ingress peak in 512-word blocks, six lanes
                 opening new blocks (and their releases) while two open
                 retransmissions, release grants of decoded blocks beside
                 them: ``llr_ready`` never falls
aligned_retx     every lane starts a retransmission of a three-page block on
                 one ``clk_dem`` edge at the peak, directly behind a first
                 transmission, with pages 1 and 2 aligned too and spills and
                 prefetches in flight, four times: ``llr_ready`` never falls
                 (``FIGURE aligned_llr_low_cycles``; release 1.4 patch)
random           drawn traffic, grants, DDR latencies, register accesses and
                 one reset of each domain, all from ``+seed`` (seed 28)
reset_dem_idle   ``rst_dem_n`` on all lanes between a transmission and the next
                 retransmission's first word: no abort word on an idle lane,
                 ABORTS counts only active transmissions, p's page 0 LOST
reg_reset_read   reads of ID, SPILL_LOW_WATER, an unmapped offset and STATUS
                 cut by ``rst_core_n`` 0 to 21 ns into the data phase: one
                 answer with a value current in the access, or ERROR; only an
                 answer given before the reset completes inside it
retry_sweep      120 frames closed with spills off, eight lanes retrying their
                 page-1 OPENs for 3,000 cycles, then spills on: the sweep
                 frees frames and every word is decoded within 9,352 cycles
retry_flood      twelve 1,024-word first transmissions per lane at register
                 reset values, beyond the DDR bound: spills go on and every
                 word is decoded within 33,716 cycles (regression only)
aligned_late     eight aligned starts of a 512-word first transmission and a
                 1,024-word retransmission with spills running and DDR reads
                 of 50 to 250 ns: ``llr_ready`` low at most 2 cycles on one
                 lane at each start (regression only)
===============  ==============================================================

Run ``random`` draws the values below. Each lane, the DDR model, the
register accesses and the resets draw from streams of their own, so a seed
gives the same run in both simulators and after a ``+then`` restart the
draws are the same, although the clock phases at each reset differ.

=================================  ===================  =========================
value                              range                unit
=================================  ===================  =========================
transmissions per lane             4 to 6
blocks held at once per lane       1 to 3
retransmissions of a block         1 or 2
block length                       1 to 1024            words
idle per ingress cycle             0 to 20              percent
grant lead of a retransmission     1150 to 2000         clk_core cycles
pages per prefetch grant           block's pages to 7
pages per release grant            4 to 7
grant place behind the bus         drawn
DDR read latency                   40 to 224            clk_axi cycles
DDR write response latency         40 to 72             clk_axi cycles
SPILL_LOW_WATER                    48 to 128            frames
reset order                        drawn
reset times                        400 to 4000          clk_core cycles
rst_core_n held                    4 to 40              clk_core cycles
rst_dem_n and rst_axi_n held       2 to 20              own clock cycles
rst_fab_n held                     2 to 10              clk_fab cycles
register access interval           60 to 400            clk_core cycles
=================================  ===================  =========================

The lead stays above the 1,088-cycle minimum of section 6.2, and the read
latency within that section's bound, so a late page is allowed only for a
grant that the ``clk_axi`` reset may have cut. FREE_COMBINES may exceed the
model's count by the OPENs of first words that a ``clk_dem`` reset dropped
before they reached the decoder, because the lane may have raised those
OPENs before the reset.

The workload runs model DDR inside the bound of section 6.2. The benches pass
in Verilator, which the sign-off command uses, and in the simulator. They
override no parameter, reach inside no instance, use no foreign calls and
write no file. Built with the define ``LANE_PROBES``, which the sign-off
command does not set, run ``aligned_retx`` also reads the lanes' page ports
and head queues to print the OPEN answers of each aligned start.

13.3 Coverage and mutants
-------------------------

Mutants run in CI from the first landing whose benches pass, and each
surviving mutant gets a better test. From RTL freeze, line and branch
coverage must reach 90% at both levels, with a written reason for every
exclusion.

In the draw of the top's release 1.3 sign-off (run signoff_top_8), 4 of the 30
mutants over all modules and 3 of the 20 control mutants survived. The control
mutant that releases a dropped line slot of lane 2 on slot 0's arrival flag,
rather than its own, is now caught by run hint_reuse, where a line read is
dropped in flight and the next retransmission's second line then combines with
that read's data. The six others change no specified register, and no port of
the top in a way that the interface states, for the reasons in the table
below. Each reason rests on a probe outside the benches, either a proof that
compares the module with its mutant on the same inputs from a start of zeros
or a check of a property that the reason needs. Run mutants_top describes the
probes and their results.

==================  ==========================================================
module              mutant and the reason it survives
==================  ==========================================================
``top_axi``         ``w_strobe_q`` is not reset, so it is unknown from
                    power-up until the first burst and keeps its value through
                    a ``clk_axi`` reset. WSTRB then differs only while WVALID
                    is low, until the next burst's first beat loads the
                    strobe. AXI gives WSTRB no meaning without WVALID, and the
                    interface states no value for it then. A proof shows every
                    other output of ``top_axi`` equal, and WSTRB equal
                    whenever WVALID is high.
``top_bank_pair``   ``valid_q`` of pair 1 is stuck at 1, so the pair's SRAMs
                    are enabled in every cycle. The arbiter raises a write
                    only with a valid command, so an idle cycle reads row 0 of
                    the even SRAM, and the read bus register takes a pair's
                    output only in the cycle after a scheduled read. A proof
                    with one SRAM row kept shows the read data equal in that
                    cycle for every row. The mutant also carries out a write
                    command that meets the first edge of a ``clk_core`` reset,
                    which the RTL drops. That line lies in a frame that the
                    reset frees, and it reaches a port only as a spilled line
                    at or past a later page's stored word count, whose content
                    the interface does not state.
``lane_regs``       Bit 27 of lane 6's WORDS_DISCARDED is stuck at 0. The bit
                    first sets after 2^27 discarded words, 137 ms at one word
                    a ``clk_dem`` cycle, and the counter cannot be written. A
                    proof shows the count never above the ``clk_core`` cycles
                    since reset.
``top_spill``       Bit 1 of ``victim_index``'s reset value is inverted. The
                    index is read only while ``victim_valid`` is set, which
                    reset clears and which is set in the same cycle that loads
                    the index, so the mutant is equivalent at every register.
                    A proof shows every output of ``top_spill`` equal.
``lane_page_ctrl``  In lane 3 the line slot at the head is released only while
                    the other slot is in use. A slot is then held after the
                    last line that its stream reads, because the next line's
                    read is issued as soon as a slot frees, eight words ahead
                    of its use. Words after that line use no stored line, and
                    the slot is marked dropped at the page's end at the
                    latest, so no word combines with another line. The mutant
                    only issues the second read of the next stream a cycle or
                    two later, which can make a word wait at the head, and
                    count in STALL_CYCLES, only where other accesses also hold
                    that read up, a wait that no document bounds. A simulation
                    probe saw no line used twice or before its data came, in
                    the twelve runs and in 40 seeds of the lane bench's random
                    run, and no output port of the top changed in any cycle of
                    the twelve runs.
``lane_packer``     In lane 1 the first quantizer of a group that starts at
                    pair 9 of a line does not write it. No such group exists,
                    as for the lane's own mutant on pair 9 (section 13.2). A
                    proof of ``lane_quant_array`` under the lane's pair
                    credit, a word written only with 12 or fewer pairs queued,
                    shows that no group starts at pair 9, and it finds one
                    once 16 pairs may be queued.
==================  ==========================================================

13.4 Checks of the project's own
--------------------------------

The sign-off command covers the benches on RTL and netlists, equivalence,
crossings, timing, electrical rules, the power grid, IR drop, DRC and LVS. The
project's own scripts cover the rest, and each is seen to fail once on a bad
input. They are listed below.

==================================  ==============================================
check                               target
==================================  ==============================================
utilization check                   lane at 58% of the final cell area
channel check                       plain channels at most 12 um
clock-tree reports                  insertion and skew of section 8.2
skew schedule check                 offsets at most 150 ps, only at allowed
                                    endpoints, matching the routed trees
hold-buffer area                    under 8% (lane) and 10% (top)
SLVT share                          at most 35% of cells
flat timing across the hierarchy    every lane's routed netlist and parasitics
                                    under the top, SS and FF, both modes
scan shift simulation               every chain shifts, in order
four-state reset simulation         no control output unknown after each reset
floorplan check in CI               utilization, keep-out, pin sides, macro
                                    orientation, chains, routing layers
==================================  ==============================================

A check that cannot run fails.

==============================================================================
14 Functional ECO of release 1.4
==============================================================================

14.1 Change
-----------

Release 1.4 changes the lane pick and the stage A order of the descriptor
pipeline (section 5.2) as a late change to the signed-off top. The RTL and
the layout scripts of release 1.3 stay as they are, and make still rebuilds
the release 1.3 databases exactly. The RTL change and the top bench's run
``aligned_retx`` form one patch, which make applies to a copy of the
sources. Release 1.3's RTL picks lanes by round robin alone and takes the
mover reports ahead of every lane request. The lane and its eight copies do
not change.

The patch adds 59 registers to ``top_desc_table``: the macro compare of
each lane's two queue entries, made a cycle ahead (16), the lanes passed
over at the last pick (8), the pass-over counts (24), the retried flag of
each lane (8) and the age of a waiting report (3).

14.2 ECO stage
--------------

The ECO is a scripted stage on the routed database of release 1.3. The
patched sources are synthesized with the frozen top's script and settings,
and that netlist is what equivalence proves the ECO'd layout against. The
stage runs as follows:

* The endpoints whose function differs between the frozen and the patched
  synthesis are found by random simulation and proof (168 of 23,687 change,
  and 118 are new).
* The routed database takes on the patched netlist through the layout
  tool's netlist update. The netlist given to it keeps the routed top's scan
  flip-flops and chains, and gates whose synthesis name meets a routed gate
  of another function take a new name, so that only registers and blocks
  pair by name.
* Every start cell is locked, and only the new cells are spread and
  legalized beside the logic that they serve. New registers hang on the
  nearest leaf net of their clock's tree, or, where that leaf would pass 30
  sinks, on a copy of its buffer on the same parent net placed among up to
  16 of them. Changed nets are routed incrementally.
* Setup, slew and hold are repaired on global routes. The new registers
  then become scan flip-flops of the same size and threshold (section 14.3),
  and the changed nets are routed.
* Setup, slew and hold are repaired again on extracted wires, with start
  cells held. Gates on paths still within 15 ps of setup
  take the fastest threshold of the same footprint, which moves no cell and
  no wire. Capturing flip-flops and hold buffers keep theirs.
* Fill, DEF, netlist, parasitics and GDS are written as for the base levels.

The ECO's own sign-off configuration includes the same locked limits. Its
frozen table starts from the routed top of release 1.3 and keeps ports,
pins, pin order, outline, placement and clock tree. Start cells swept as dead
logic, the new registers and the copied leaf buffers of the tree are its
listed exceptions, and netlist, logic and layers are not kept because the
function changes. Its goals are no cycle of ``llr_ready`` low in the
aligned run, on its own and summed over its runs behind ``workload``,
``codebook``, ``beyond``, ``one_page`` and ``fetch_regrant``, and no start
cell moved. The second goal is not met (section 14.4).

14.3 Scan of the new registers
------------------------------

Every new register is stitched into a chain of its own clock, between two
flip-flops that follow each other on that chain. The registers are taken
one at a time, cheapest first: each step puts the register into the link
that adds the least Manhattan scan wire, and the two links that it makes
are open to the registers still waiting. A chain that has reached the limit
of section 12 takes no more. The new flip-flop takes the scan input net of
the next one, with any hold buffers on it, and its own output drives the
next one's scan input, so only the nets of those links change and no start
cell moves. Scan enable comes from the nearest net of its buffer tree.

The swap waits until the patch is placed and repaired on global routes.
Swapped before the placement, the wider cells and the new scan loads
changed the patch's placement and repair, and the lane pick path (section
5.2) ended 1.3 to 11.5 ps short at SS.

The stage traces the chains from the database after the stitch and writes
the scan order from that trace. The scan order of the ECO'd top therefore
differs from release 1.3's in the chains that took new flip-flops, and the
test program must be generated again from it.

14.4 Limits of the ECO
----------------------

The ECO keeps ``llr_ready`` high at the aligned starts of the run from power-up
reset only. From other phases of the clocks at reset, including the runs
behind other tests, it falls at some aligned starts, and section 3.2 gives
the figures of the present design. A change that passed every start state tried in simulation
(frame-skewed pairs, line 0 reads first on their bus, the descriptor macro
selected by lane bit 0 and pairs of answered frames claimed against
prefetch writes) missed setup at SS by 185.5 ps in the ECO stage and was
not taken.
