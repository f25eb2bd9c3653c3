==============================================================================
Tyree-HARQ design review
==============================================================================

==============================================================================
1 Findings
==============================================================================

The architecture was checked against the requirements before design work by
working concrete cases through it (R1 to R18). A second pass over the same
architecture added cases S1 to S6. Each finding below states the failing
case, its severity, the fix now in the specification, and the run or check
that covers it. Section numbers refer to Tyree-HARQ specification. Bench runs
are named as ``level/run``, and the page protocol models are described in
Page protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - All lanes at the ingress peak write 0.925 line per cycle, and AXI
       carries 0.753. If every page spills and returns, the lanes settle at
       6.4 G LLR/s. Four outstanding reads keep the AXI rate only below 120 ns
       of read latency.
     - The sustained bound is stated: at most 81% of written pages spilled,
       read latency at most 280 ns with eight outstanding reads, write
       response latency at most 90 ns, deadlines at least 768 cycles ahead
       (6.2). Staging is held as page slots (S6).
     - ``top/workload`` inside the bound, ``llr_gsps`` at least 7.86, and
       ``top/beyond`` with late pages counted and nothing lost
   * - R2
     - serious
     - A one-page transmission opens page 1 ahead. A frame leaks each time
       (all 128 gone in about 4 us), and a retransmission stalls or hangs on
       the open of an absent page.
     - The look-ahead is a lookup only. Allocation, and any late stall,
       happen at a page's first word (3.3).
     - ``lane/one_page``, ``top/one_page`` with the free-frame count back at
       its start, message model
   * - R3
     - serious
     - A page is spilling when its grant arrives and the retransmission
       combines in place. The write response then lets a prefetch write the
       older DDR copy over the combined frame.
     - A grant or open on SPILLING cancels the release. An open clears DDR
       copy valid, and a response that finds it clear frees nothing (rules 3,
       6, 8).
     - message model, ``top/page_races`` with slow write responses
   * - R4
     - serious
     - A longer retransmission combines with a reused frame's stale indices.
       A shorter one rewrites a whole line and erases stored words. A codebook
       change re-codes part of a page.
     - Stored word count in the descriptor with a zero prior past it. The
       packer keeps stored indices in a partial line. A page keeps its bank
       for life, and a codebook write to a bank in use is refused.
     - ``lane/lengths``, ``top/codebook``
   * - R5
     - minor
     - A close sent after the last line write overtakes it while the pair is
       busy, and a spill then reads a stale line.
     - A close is held until the lane's last line write has reached its pair
       (rule 4).
     - pipeline model, ``top/page_races`` with the pair held busy
   * - R6
     - serious
     - A release while a page is spilling frees its frame, the write response
       frees it again, and two later pages share one frame.
     - A release of an OPEN, SPILLING or PREFETCHING page sets release
       pending, and the operation that finishes frees the frame (rule 9).
     - message model, ``top/page_races``
   * - R7
     - serious
     - ``rst_axi_n`` alone in mid-prefetch leaves a scheduler entry and a
       frame waiting forever. An error write response frees the frame over a
       bad DDR copy.
     - AXI reset rolls pages in flight back. An error write response keeps
       the page ONCHIP, and an error read response loses it and counts it.
     - ``top/reset_axi``, ``top/axi_errors``
   * - R8
     - serious
     - ``rst_core_n`` alone resets the frame bitmap but not the descriptor
       SRAMs, so a new page gets a frame that a stale descriptor still names.
       Power-up leaves unknown descriptors. A combine on a FREE page waits
       forever.
     - The descriptor macros are cleared after every core reset, with grant
       and page ports held off. A combine on FREE uses a zero prior and is
       counted.
     - ``top/reset_core`` with an access in the first cycle after, and
       four-state reset simulation
   * - R9
     - serious
     - ``rst_dem_n`` alone in mid-page: some lines are combined twice on a
       resend, or the page stays OPEN and leaks.
     - The lane ends the transmission with an abort word, and its pages are
       reported lost and counted.
     - ``lane/reset_dem``, ``top/reset_dem``
   * - R10
     - serious
     - A burst of grants pins every frame with granted pages, lanes stall on
       new pages and every deadline passes.
     - Sixteen frames are reserved for lane opens. At the reserve, the
       granted page with the latest deadline may be spilled and waits by
       rule 12.
     - ``top/grant_burst`` with 128 pages, message model with a small frame
       count
   * - R11
     - minor
     - Deadlines across the 32-bit wrap sort wrongly with an unsigned
       compare.
     - Signed-difference compares, lead times below 2^31 cycles.
     - ``top/grant_burst`` with deadlines across the wrap
   * - R12
     - serious
     - A lane outline of 58% of synthesized area ends at 62 to 75% after
       scan, tree and repair.
     - The outline comes from the final cell area, about 92 x 92 um, and is
       derived again after the first placement (10.1).
     - utilization check on the routed lane
   * - R13
     - serious
     - A 372 um south row and a 110 x 67 um keep-out overlap by 12 um in a
       470 um die.
     - The die width is the south row plus the keep-out: about 490 x 327 um
       with a keep-out of about 83 x 97 um (10.2).
     - floorplan check in CI (no cell or wire below M6 in the keep-out)
   * - R14
     - serious
     - From a west-edge root, lane 3's clock pin arrives about 240 ps late,
       and its flops are 121 ps behind the top's.
     - Root on the north edge with a low-Vt M7 trunk, lane insertion at most
       160 ps set before hardening, top flops at 330 ps (8.2).
     - lane clock-tree report, top clock-tree reports with the skew and
       insertion check at lanes 0, 3, 4 and 7
   * - R15
     - minor
     - An offset on the issue-loop registers moves launch and capture
       together and buys no slack on the loop.
     - Such offsets help only the paths into the loop, which closes by logic
       (7.4).
     - skew schedule, slack bought per offset from the routed timing
   * - R16
     - serious
     - Spill and grant read one descriptor in turn and write it back in turn,
       so grant pending is lost or a freed frame stays ONCHIP.
     - One read-modify-write pipeline with an in-flight index compare that
       stalls on a match (5.1).
     - pipeline model, ``top/page_races`` with concurrent agents on one
       descriptor
   * - R17
     - serious
     - ``rst_core_n`` asserts just before an edge with ``grant_valid`` high
       while ``grant_ready`` is still 1, so the grant is lost. Synchronizers
       with asynchronous clear have no scan flop.
     - Ready and valid of every port gated by the asynchronously asserted
       reset. Reset synchronizers are off the chains.
     - ``top/reset_core`` with reset asserted under valid, scan shift
       simulation listing the excluded flops
   * - R18
     - minor
     - The hold cost of an early SRAM clock was put on spill data into the
       staging, which is registered at E4 first.
     - The cost is on the SRAM to E4 paths (7.4).
     - fast-corner hold report on the SRAM to E4 paths
   * - S1
     - serious
     - A first transmission of a new block fills fewer pages than the old
       block held. Its longer retransmission finds the old block's pages
       still valid and adds their LLRs, with no counter showing it.
     - A close with ``last`` and ``combine`` = 0 releases the process's
       pages above it, and a first transmission replaces the stored word
       count (rules 4 and 5).
     - ``top/codebook``, reference model
   * - S2
     - serious
     - A spill is cancelled by a short retransmission, the page is chosen
       again, and the first spill's late response frees the frame while the
       second spill still reads it.
     - Write outstanding is set by a spill start, cleared only by its
       response, and blocks a new spill (rule 7).
     - ``top/page_races``, message model
   * - S3
     - serious
     - Sixteen prefetches fill the scheduler and all wait for frames, no
       ungranted page can be spilled and a requeued prefetch finds no entry,
       so every lane stalls for good.
     - A granted page waiting for a frame keeps only its descriptor, and a
       background sweep inserts it, earliest deadline first (rule 12).
     - ``top/grant_burst``, pipeline model
   * - S4
     - serious
     - A release pending from an old block survives the open of a new first
       transmission, and the close then frees the new data. With a prefetch
       in flight, the prefetch can also overwrite the new lines.
     - An open waits until a pending release has completed and opens the page
       as FREE. An open with ``combine`` = 0 waits for a prefetch (rule 10).
     - ``top/page_races``, message model
   * - S5
     - serious
     - After a core reset the demapper continues in mid-page. The lane opens
       the page at word 100 in a frame with stale data, and a later
       retransmission combines with it.
     - After either reset the lane discards words, and counts them, until
       page 0 word 0 (3.3).
     - ``lane/reset_core``, ``top/reset_core``
   * - S6
     - serious
     - The issue loop picks a page whose lines are not at the head of a line
       FIFO, or waits behind a busy pair with urgent pages staged behind it.
     - Staging is held as four 32-line page slots with random read access,
       the slot number kept in the scheduler entry, one AXI read ID, and a
       slot allocated at each burst's first beat (4.3).
     - ``top/prefetch_order``
