==============================================================================
Tyree-HARQ design review
==============================================================================

==============================================================================
1 Findings
==============================================================================

The architecture was checked against the requirements before design work by
working concrete cases through it (R1 to R18), and its clock section was
checked again against the budgets of release 1.0 (R19 to R23). A second pass over the same
architecture added cases S1 to S6, and directed tests of the weaknesses left
after RTL freeze added S7 to S9, each of which changed the RTL. The
aligned-start case of release 1.4 added S10, and the review of its fix,
given only the requirements, the specification and the change, added S11 to
S15. Release 1.5 added S16, found by the top bench's random run, S17 to S23
from the review of its fix, given the same three inputs, and S24 and S25
from the aligned starts traced at other clock phases. A verification of the
RTL against the requirements and the specification then added S26 to S30,
which were mended before the release 1.5 layout, and the seed regression of
that RTL added S31, mended for release 1.6. Each finding below states the
failing case, its severity, the fix now in the specification, the run or check that
covers it, and the present outcome of that run. Section numbers refer to
Tyree-HARQ specification. Bench runs are named as ``level/run``, the page
protocol models are described in Page protocol models, and the other runs
are those of the run records. The bench outcomes are those of all ten lane
runs and all twelve top runs of the present RTL in Verilator, every one of
which ends in BENCH PASS, with ``llr_gsps`` 7.8649 on the lane and 7.8686 on
the slowest lane of the top.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 18 18

   * - ID
     - severity
     - failing case
     - fix
     - covered by
     - outcome
   * - R1
     - serious
     - All lanes at the ingress peak write 0.925 line per cycle, and AXI
       carries 0.753. If every page spills and returns, the lanes settle
       at 6.4 G LLR/s. Four outstanding reads keep the AXI rate only below
       120 ns of read latency.
     - The sustained bound is stated (6.2). At most 81% of written pages
       are spilled, the read latency is at most 280 ns with eight
       outstanding reads, the write response latency at most 90 ns, and
       deadlines lie at least 1,088 cycles ahead. Staging is held as page
       slots (S6).
     - ``top/workload`` inside the bound, ``llr_gsps`` at least 7.86, and
       ``top/beyond`` with late pages counted and nothing lost
     - Passes. ``top/workload`` reports ``llr_gsps`` 7.8686 and
       ``top/beyond`` passes on the present RTL.
   * - R2
     - serious
     - A one-page transmission opens page 1 ahead. A frame leaks each time
       (all 128 gone in about 4 us), and a retransmission stalls or hangs
       on the open of an absent page.
     - The look-ahead is a lookup only. Allocation, and any late stall,
       happen at a page's OPEN (3.3).
     - ``lane/one_page``, ``top/one_page`` with the free-frame count back
       at its start, message model
     - Passes in ``lane/one_page`` and ``top/one_page``, and the message
       model finds no error.
   * - R3
     - serious
     - A page is spilling when its grant arrives and the retransmission
       combines in place. The write response then lets a prefetch write
       the older DDR copy over the combined frame.
     - A grant or OPEN on SPILLING cancels the release. An OPEN clears DDR
       copy valid, and a response that finds it clear frees nothing (rules
       3, 6, 8).
     - message model, ``top/page_races`` with slow write responses
     - Passes in ``top/page_races``, and the message model finds no error.
   * - R4
     - serious
     - A longer retransmission combines with a reused frame's stale
       indices. A shorter one rewrites a whole line and erases stored
       words. A codebook change re-codes part of a page.
     - Stored word count in the descriptor with a zero prior past it. The
       packer keeps stored indices in a partial line. A page keeps its
       bank for life, and a codebook write to a bank in use is refused.
     - ``lane/lengths``, ``top/codebook``
     - Passes in ``lane/lengths`` and ``top/codebook``.
   * - R5
     - minor
     - A close sent after the last line write overtakes it while the pair
       is busy, and a spill then reads a stale line.
     - A CLOSE, and likewise a LOST, is held until the lane's last line
       write has reached its pair (rules 4 and 13).
     - pipeline and message models (V1, V9), ``top/page_races`` with the
       pair held busy
     - Passes in ``top/page_races``. Both models pass, and variants V1 and
       V9 fail as they must.
   * - R6
     - serious
     - A release while a page is spilling frees its frame, the write
       response frees it again, and two later pages share one frame.
     - A release of an OPEN, SPILLING or PREFETCHING page sets release
       pending, and the operation that finishes frees the frame (rule 9).
     - message model (V3), ``top/page_races``
     - Passes in ``top/page_races``. The message model passes, and variant
       V3 fails.
   * - R7
     - serious
     - ``rst_axi_n`` alone in mid-prefetch leaves a scheduler entry and a
       frame waiting forever. An error write response frees the frame over
       a bad DDR copy.
     - AXI reset rolls pages in flight back. An error or aborted write
       keeps the page ONCHIP and clears DDR copy valid, and an error read
       response loses the page and counts it (rules 8 and 11).
     - ``top/reset_axi``, ``top/axi_errors``, message model (V8)
     - Passes in ``top/reset_axi`` and ``top/axi_errors``. Variant V8
       fails.
   * - R8
     - serious
     - ``rst_core_n`` alone resets the frame bitmap but not the descriptor
       SRAMs, so a new page gets a frame that a stale descriptor still
       names. Power-up leaves unknown descriptors. A combine on a FREE
       page waits forever.
     - The descriptor macros are cleared after every core reset, with
       grant and page ports held off. A combine on FREE uses a zero prior
       and is counted.
     - ``top/reset_core`` with an access in the first cycle after, and
       four-state reset simulation
     - Passes in ``top/reset_core``, and the four-state reset simulation
       passes at both levels (run own_checks).
   * - R9
     - serious
     - ``rst_dem_n`` asserted alone in mid-page makes some lines combine
       twice on a resend, or leaves the page OPEN so that it leaks.
     - The lane ends the transmission with an abort word, and its pages,
       with a page opened ahead for the next transmission, are reported
       lost and counted (3.3).
     - ``lane/reset_dem``, ``top/reset_dem``
     - Passes in ``lane/reset_dem`` and ``top/reset_dem``.
   * - R10
     - serious
     - A burst of grants pins every frame with granted pages, lanes stall
       on new pages and every deadline passes.
     - Sixteen frames are reserved for lane opens. At the reserve, the
       granted page with the latest deadline may be spilled and waits by
       rule 12.
     - ``top/grant_burst`` with 128 pages, message model with a small
       frame count (V6)
     - Passes in ``top/grant_burst``. Variant V6 fails.
   * - R11
     - minor
     - Deadlines across the 32-bit wrap sort wrongly with an unsigned
       compare.
     - Signed-difference compares, lead times below 2^31 cycles.
     - ``top/grant_burst`` with deadlines across the wrap
     - Passes in ``top/grant_burst``.
   * - R12
     - serious
     - A lane outline of 58% of synthesized area ends at 62 to 75% after
       scan, tree and repair.
     - The outline comes from the final cell area and is derived again
       from the routed lane (10.1). The routed lane grew 4.7% from
       placement, not 15%, so the outline is now 95.26 x 95.04 um.
     - utilization check on the routed lane
     - Not met yet. Run own_checks read 55.0%, and run signoff_lane_2
       55.2%, on outlines sized with the planned 15% growth. The outline
       derived again has not been routed.
   * - R13
     - serious
     - A 372 um south row and a 110 x 67 um keep-out overlap by 12 um in a
       470 um die.
     - The die width is the south row plus the keep-out, solved for a 5%
       keep-out at 3:2: 497.02 x 331.56 um with a keep-out of 79.67 x
       103.36 um for the re-derived lane (10.2).
     - floorplan check in CI (no cell or wire below M6 in the keep-out)
     - Passes in runs top_place_1 and top_place_2, and the router kept the
       keep-out clear in run top_route_1.
   * - R14
     - serious
     - From a west-edge root, lane 3's clock pin arrives about 240 ps
       late, and its flops are 121 ps behind the top's.
     - Root on the north edge with a low-Vt M7 trunk, lane insertion at
       most 160 ps set before hardening, top flops at 330 ps (8.2).
     - lane clock-tree report, clock-tree check at the top
     - Passes in release 1.3. Release 1.1 moved the ports to x = 205.6
       um and fed the lane pins by balanced trunks (R19 to R23), and
       release 1.2 takes the buffer at the lane's clock pins out and
       trims the top's late leaf groups: the top's flops see at most 345.7
       ps against 350 ps in release 1.3 (345.0 ps in 1.2, 362.2 ps in 1.1,
       411.1 ps in 1.0), lane flops are 28.9 ps from top flops, and skew
       within a lane is 18.1 ps (runs lane_clock_tree, top_clock_tail and
       own_checks).
   * - R15
     - minor
     - An offset on the issue-loop registers moves launch and capture
       together and buys no slack on the loop.
     - Such offsets help only the paths into the loop, which closes by
       logic (7.4).
     - skew schedule, slack bought per offset from the routed timing
     - No offset is scheduled. The paths into the issue loop have +92.3 ps
       and path 1 +122.8 ps routed (run top_route_1).
   * - R16
     - serious
     - Spill and grant read one descriptor in turn and write it back in
       turn, so grant pending is lost or a freed frame stays ONCHIP.
     - One five-stage read-modify-write pipeline with an in-flight index
       compare and a stall on the single macro port (5.2).
     - pipeline model (C0, P0), ``top/page_races`` with concurrent agents
       on one descriptor
     - Passes in ``top/page_races``. The pipeline model passes, and
       variants C0 and P0 fail.
   * - R17
     - serious
     - ``rst_core_n`` asserts just before an edge with ``grant_valid``
       high while ``grant_ready`` is still 1, so the grant is lost.
       Synchronizers with asynchronous clear have no scan flop.
     - Ready and valid of every port gated by the asynchronously asserted
       reset. Reset synchronizers are off the chains.
     - ``top/reset_core`` with reset asserted under valid, scan shift
       check listing the excluded flops
     - Passes in ``top/reset_core``, and the scan shift check passes at
       both levels (run own_checks).
   * - R18
     - minor
     - The hold cost of an early SRAM clock was put on spill data into the
       staging, which is registered at E4 first.
     - The cost is on the SRAM to E4 paths (7.4).
     - fast-corner hold report on the SRAM to E4 paths
     - No offset is scheduled, so no such cost arises. Hold at FF reads
       +11.9 ps at the top after repair (run top_route_1, second build).
   * - R19
     - serious
     - With the lane pins at the middle of their inner edges, the farthest
       pins are lane 4's, lane 7's and lane 3's. A north-edge port at
       x = 207 um is 387 um from them, and one tap per lane from
       x = 230 um puts lane 1's pin and lane 4's about 144 ps apart.
     - Port at the x that minimizes the farthest pin's way, found by the
       floorplan settings (205.6 um), and a trunk balanced to equal length
       with the lane pins within 10 ps (8.2).
     - derivation table (8.2), lane pin arrivals in the clock-tree check,
       clock port position in the floorplan check
     - Done. The ports stand at x = 205.6 and 208.0 um (floorplan check
       passes on the placed and the routed top). The eight lane pins
       arrive at 186.7 to 188.4 ps, 1.7 ps apart, in release 1.3, where
       the routed repair stage balances each trunk by the threshold of its
       tap buffers (9.8 ps in release 1.2, and 10.0 ps in a release 1.3
       trial without the balance; 4.0 ps in release 1.1, before each
       branch drove the pins' wires into the lanes; runs own_checks,
       top_clock_balance, top_clock_entry and lane_clock_tree).
   * - R20
     - serious
     - Flat timing counts port budgets from the mean of all clk_core
       registers, 86% of them in the lanes, while the top pads
       ``dec_ready`` for hold against its own. Each ps of lane lag costs
       about 1.1 ps of ``dec_ready`` setup.
     - Lanes' mean 0 to 20 ps ahead of the top's at SS and FF, the top's
       latest flip-flop at most 12 ps after its mean, and a trunk kept only
       if flat timing passes after the tree stage (8.2).
     - flat timing check (SS and FF, both modes), clock-tree check (both
       means at SS and FF), trunk trials (run top_clock_entry)
     - Passes in release 1.3: the lanes are 10.0 ps ahead of the top at SS
       and 9.8 ps at FF, the top's latest flip-flop comes 10.8 ps after its
       mean at SS and 11.9 ps at FF, and flat timing passes at SS and FF in
       both modes (setup +11.5 ps, hold +15.0 ps; +30.9 and +12.4 ps in
       release 1.2, before the long nets were held to M6 and M7). A trim
       that left the lanes 3.7 ps ahead cost ``dec7_ready`` its setup down to +6.7 ps
       (runs own_checks, top_clock_tail, trials in top_clock_entry).
   * - R21
     - serious
     - Flat hold on the llr inputs at FF had 15.1 ps, and nothing repairs
       it at the top (eight copies of one abstract, hold excepted in the
       top's layout), so a lane 25 ps late reads -4.9 ps.
     - llr capture registers within 10 ps of their flat mean at FF, by a
       balanced ``clk_dem`` trunk, and 25 ps of hold margin on the lane's
       llr inputs (8.2).
     - clock-tree check (llr capture registers at FF), flat hold at FF
     - The lanes' llr capture registers lie within 7.0 ps of their mean at
       FF (216.4 to 229.4 ps) in release 1.3 (7.7 ps in release 1.2), the
       lane repairs its llr inputs' hold with 25 ps of margin, and flat
       hold on them reads +26.6 ps at FF (runs own_checks and
       lane_clock_tree).
   * - R22
     - minor
     - Moving the lane's clock pin to the middle saves about 4 ps, and the
       best clock-gate swap tried (ICGx8DC SLVT) cut the placement maximum
       from 201.5 to 182.0 ps for 30.6 um2.
     - The lane's tree is built on the placed lane and measured before the
       lane is committed, and the measured figure replaces 150 ps in the
       budget (8.2).
     - lane tree trials (run lane_clock_tree), lane insertion in the
       clock-tree check
     - Measured: with ICGx4 SLVT gates and a slew aim of 40 ps the routed
       lane took 167.6 ps on average after its pin in flat timing (release
       1.1). With the buffer at the pin taken out it takes 137.4 ps, and
       140.9 ps alone in its sign-off run, against 150 ps budgeted.
       ICGx8DC and trees of the lane's own were no better (run
       lane_clock_tree).
   * - R23
     - minor
     - A port at x = 210 to 250 um falls inside lane 1's pin span, where
       the flow would place 156 ``llr1_`` and ``dec1_`` pins over a lane
       that blocks M1 to M5. M7 runs north to south in ASAP7.
     - Clock ports placed by coordinate before the lanes' groups, lane 1's
       group kept east of their span, root buffer in the strip above lane
       1, trunk on M7 upright and M6 across (8.2).
     - floorplan check (clock ports, no ``llr1_`` or ``dec1_`` pin within
       10 um, trunk wire on M6 and M7 in the routed top)
     - Passes: lane 1's pins keep east of x = 218.0 um, the root stands
       above lane 1, and 99.6% of each trunk's wire is on M6 and M7 in the
       routed top (floorplan check).
   * - S1
     - serious
     - A first transmission of a new block fills fewer pages than the old
       block held. Its longer retransmission finds the old block's pages
       still valid and adds their LLRs, with no counter showing it. A
       ``clk_dem`` reset that cuts the first transmission before its last
       page makes a release at its final CLOSE miss too.
     - An answered OPEN of page 0 with ``combine`` = 0 releases pages 1 to
       3 of the process, and a first transmission replaces the stored word
       count (rules 4 and 5).
     - message model (V4, V11), ``top/codebook``, ``top/reset_dem``
     - Fixed by the release at the OPEN of page 0 with ``combine`` = 0.
       Passes in ``top/codebook`` and ``top/reset_dem``. Variants V4 and
       V11 fail.
   * - S2
     - serious
     - A spill is cancelled by a short retransmission and the page is
       chosen again. The first spill's late response then frees the frame
       while the second spill still reads it.
     - Write outstanding is set by a spill start, cleared only by its
       report, kept through OPEN, CLOSE and release, and blocks a new
       spill and a free without a write (rule 7).
     - message model (V5), ``top/page_races``
     - Fixed by write outstanding. Passes in ``top/page_races``. Variant
       V5 fails.
   * - S3
     - serious
     - Sixteen prefetches fill the scheduler and all wait for frames. No
       ungranted page can be spilled, and a requeued prefetch finds no
       entry, so every lane stalls for good.
     - A granted page waiting for a frame keeps only its descriptor. The
       sweep re-inserts the waiting granted page with the earliest
       deadline, and a retry queue of sixteen catches pages that met a busy
       command register (rule 12, 5.4).
     - message model (V6), ``top/grant_burst``
     - Fixed by the sweep re-inserting waiting granted pages. Passes in
       ``top/grant_burst``. Variant V6 fails.
   * - S4
     - serious
     - A release pending from an old block survives the OPEN of a new
       first transmission, and the CLOSE then frees the new data. With a
       prefetch in flight, the prefetch can also overwrite the new lines.
     - An OPEN waits until a pending release has completed and opens the
       page as FREE. An OPEN with ``combine`` = 0 waits for a prefetch. A
       prefetch grant is ignored under release pending (rules 6 and 10).
     - message model (V7, V10), ``top/page_races``
     - Fixed by the OPEN waiting for a pending release. Passes in
       ``top/page_races``. Variants V7 and V10 fail.
   * - S5
     - serious
     - After a core reset the demapper continues in mid-page. The lane
       opens the page at word 100 in a frame with stale data, and a later
       retransmission combines with it.
     - After either reset the lane discards words, and counts them, until
       page 0 word 0 (3.3).
     - ``lane/reset_core``, ``top/reset_core``
     - Fixed by discarding until page 0 word 0. Passes in
       ``lane/reset_core`` and ``top/reset_core``.
   * - S6
     - serious
     - The issue loop picks a page whose lines are not at the head of a
       line FIFO, or waits behind a busy pair with urgent pages staged
       behind it.
     - Staging is held as four 32-line page slots with random read access,
       the slot number kept in the scheduler entry, one AXI read ID, and a
       slot allocated at each burst's first beat (4.4).
     - ``top/prefetch_order``
     - Fixed by the four staging slots. Passes in ``top/prefetch_order``.
   * - S7
     - serious
     - A lane looks up its next page, the page is spilled, its frame is
       written for another page and freed, and the page is fetched back
       into the same frame before the lane's OPEN. The OPEN answers HIT
       with the frame, bank and word count of the look-up, so the lane
       combines lines of the other page.
     - A page that a look-up found on chip is held there, kept from the
       sweep's spills and drops and from the reserve rule, until the lane's
       next OPEN or LOST is answered (3.3, 5.4).
     - ``top/hint_reuse``
     - Failed on the frozen RTL with 32 wrong decoder words. Passes with
       the hold.
   * - S8
     - serious
     - Eight lanes at the ingress peak with release bursts beside their
       opens. An OPEN answer waits behind other lanes' releases in the
       descriptor pipeline, and page 0 of every lane lies in one
       descriptor macro, so answers take up to 23 cycles and lanes 6 and 7
       drop ``llr_ready`` for 6 and 8 cycles.
     - Lane requests go ahead of the releases of pages 1 to 3 in stage A,
       and the macro is selected by index bit 0 XOR lane bit 1 (5.2).
     - ``top/release_peak``
     - Failed on the frozen RTL. Passes, with the longest answer 9 cycles.
       With all eight lanes starting a retransmission on the same edge,
       ``llr_ready`` still drops for 1 to 3 cycles on five lanes; that
       case is a listed weakness and not in the bench.
   * - S9
     - serious
     - The largest grant burst that the interface allows, at the shortest
       lead. Pages that meet a busy command register and do not fit the
       retry queue of four wait for the sweep, which starts one page per
       pass over the 512 descriptors, and miss their deadlines by up to
       1,365 cycles. The lead-time table also left out the first burst's
       read latency.
     - A retry queue of sixteen, one for each scheduler entry (5.4), and a
       shortest lead of 1,088 cycles in place of 768 (6.2).
     - ``top/grant_deadlines``
     - Failed on the frozen RTL. Passes with 54 cycles to spare at the
       shortest lead.
   * - S10
     - serious
     - All eight lanes start a retransmission on the same ``clk_dem`` edge
       at the ingress peak, behind earlier transmissions, with spills and
       prefetches in flight. The eight OPENs of page 0 pass stage A one a
       cycle, meet the write-back of their macro three places ahead, and
       spill and prefetch reports go ahead of them, so the last answer
       takes up to 18 cycles and ``llr_ready`` falls for 15 cycles on four
       lanes.
     - The lane pick passes over a lane whose request would read the macro
       that stage C writes back, and lane requests on their first try go
       ahead of the mover reports (5.2). The bound is stated in 3.2. The
       change is a functional ECO of the routed top (14).
     - ``top/aligned_retx``
     - Failed on the release 1.3 RTL (15 cycles low, longest answer 18).
       Passes on the patched RTL with none, every page-0 answer within 13
       cycles. The margin is about one cycle (Run records, aligned_retx).
   * - S11
     - medium
     - Review of the S10 fix: with the pipeline idle and the round-robin
       pointer on an even lane, the first picks see no write-back and take
       lanes 2j and 2j + 1, which share a macro, so the eighth OPEN meets a
       stage B wait and is answered at k + 14.
     - None in the RTL. Selecting the macro by lane bit 0 removes it but
       moves half the descriptors between the macros, which made a trial
       ECO touch 442 register inputs. The bound in 3.2 allows k + 14.
     - ``top/aligned_retx``
     - Every page-0 answer of the four aligned starts came within 13
       cycles, each start from an even pointer.
   * - S12
     - medium
     - Review of the S10 fix: a spill report that enters stage A among the
       eight OPENs, after three operations on one macro, waits three cycles
       in stage B, and the OPENs behind it are answered at up to k + 17.
     - Lane requests on their first try go ahead of the mover reports, and
       a report that has waited seven cycles goes first (5.2).
     - ``top/aligned_retx``, ``top/beyond``
     - Pass on the patched RTL; ``beyond``, whose retried OPENs hung an
       earlier version that put every lane request ahead of the reports,
       still passes.
   * - S13
     - medium
     - Review of the S10 fix: three lanes that keep both queue entries full
       on alternating macros can keep a fourth lane masked at every pick,
       so it is never served (1,200 cycles in the reviewer's harness of the
       module, at request rates far above a lane's page traffic).
     - A lane passed over at four grants is exempt from the mask until it
       is served (5.2).
     - No bench run; a lane sends a few requests per page.
     - Not run. The count bounds the pass-overs of each lane at four
       grants by construction.
   * - S14
     - low
     - Review of the S10 fix: the specification said that eight OPENs of
       one edge alternate between the macros with no stage B wait, which
       does not hold from an idle pipeline.
     - The text of 5.2 states when a wait can remain.
     - None
     - Corrected.
   * - S15
     - low
     - Review of the S10 fix: the words-waiting arithmetic of the bound in
       3.2 did not follow from its own figures.
     - 3.2 gives the first admission and the edge at which ``llr_ready``
       falls as measured in ``top/aligned_retx`` and its traces.
     - ``top/aligned_retx``
     - Corrected.
   * - S16
     - serious
     - A ``clk_core`` reset clears a staging queue's write pointer one cycle
       after it raises its flush request. Both pass two-flop synchronizers
       and can reach ``clk_axi`` on one edge, while the AXI side's flush
       follows a register later, so for one cycle the queue looks full and
       a burst starts from an unknown entry.
     - The synchronized request flushes at once on both sides (8.5, in
       the release 1.5 patch of ``top_staging``).
     - ``top/random`` seed 28, seeds 1 to 100 and the seed regression
     - Failed on release 1.3's RTL, passes.
   * - S17
     - risk
     - Review of the S16 fix: the fix needs the request to be seen no later
       than the cleared pointer. Against the crossing bound of 941 ps alone
       the margin is zero, and a metastable request could be taken an edge
       after the pointer.
     - Each request register is bounded to half its own clock's period
       into the other side, ignoring clock latency (8.5), so the pointers
       arrive at least half a period, less the launch skew, after the
       request. Static timing holds it in the layout, in sign-off and in the
       hand-off constraints.
     - Sign-off slack; own flat timing, and ``check-flat-timing-bad``, in
       which each request wire stretched between the two bounds fails on
       its path alone
     - Closed by the constraint.
   * - S18
     - risk
     - Review of the S16 fix: queue status outputs are not gated by the
       flush inside ``top_staging``, so the fix holds only if every
       consumer gates its loads and pops on the flush.
     - None needed: ``top_axi`` gates ``aw_load``, ``ar_load``,
       ``slot_return_pop``, result pushes and captures on ``flush_axi``,
       and the scheduler and spill reader gate on ``flush_core``.
     - RTL read for every consumer of the staging queues
     - Closed by reading.
   * - S19
     - risk
     - Review of the S16 fix: the second synchronizer stages now feed the
       flush cone through an OR, which lengthens paths and may be flagged
       as logic after a synchronizer.
     - None.
     - Sign-off crossings and slack checks; own flat timing
     - The crossing check read the flush's synchronized request as logic
       between the pointer synchronizers' stages; it is a signal of their
       own domain and is listed with their clears. Passes.
   * - S20
     - remark
     - Review of the S16 fix: the second synchronizer stages are off the
       scan chains, so in capture the flush outputs are unknown whenever
       the flush register is 0.
     - None.
     - No ATPG is run by the project.
     - Open; shift mode is not affected, and the scan-shift simulation
       passes.
   * - S21
     - remark
     - Review of the S16 fix: on the side that did not reset, the flush
       starts one cycle earlier, so a spill result crossing in that cycle
       is reported ABORT instead of OK or ERROR.
     - Legal by rule 8 of 5.3: the page stays ONCHIP.
     - ``top/reset_axi``, ``top/reset_core``, ``top/random``
     - Pass on the patched RTL.
   * - S22
     - low
     - Review of the S16 fix: "no new burst starts" after ``rst_core_n``
       cannot hold literally, since the flush reaches ``clk_axi`` after one
       ``clk_core`` edge and two or three ``clk_axi`` edges.
     - Interface 13.2 states the window, in which only bursts of entries
       staged before the reset, at their own addresses, can start.
     - ``top/random`` checks every burst address against the DDR window
     - Corrected.
   * - S23
     - low
     - Review of the S16 fix: the flush outputs are ORs of two registers of
       one domain and would glitch if used as an asynchronous clear.
     - None needed: every use is a synchronous clear or enable (the
       queues' pointer and synchronizer clears are synchronous).
     - RTL read
     - Closed by reading.
   * - S24
     - medium
     - The aligned run passes from power-up reset only. Started from other
       phases of the four clocks, including the restart behind another
       run, ``llr_ready`` falls for up to 2 cycles on one lane: a line 0
       read waits for its read bus behind line 1 reads, or a page-1 OPEN
       waits behind the round robin, CLOSEs and stage B.
     - None in the top that meets setup: the one change that removed every
       lost cycle missed SS setup by 185.5 ps in the ECO stage. The bound
       of 2 cycles is stated (3.2, 14.4) and the demapper buffering in the
       integration notes.
     - ``top/aligned_retx`` behind ``workload``, ``codebook``, ``beyond``,
       ``one_page`` and ``fetch_regrant``
     - Pass since the lane pick of S28.
   * - S25
     - low
     - The pick mask compares a lane request accepted at the same edge
       with the old contents of its queue slot, so the first pick after a
       burst of OPENs can pass over a lane that does not clash, or take one
       that does.
     - A request that enters its queue at the same edge is compared by its
       own index (5.2).
     - Traces of ``top/aligned_retx``
     - Corrected.
   * - S26
     - serious
     - Seven or eight lanes whose OPENs wait for a frame retry every seven
       cycles and take every stage A slot, so the sweep never steps and no
       spill starts: with 120 of 128 frames closed and SPILL_EN set late,
       FREE_FRAMES stays 0 and every ``llr_ready`` low.
     - A release, grant, prefetch start or sweep step that has waited seven
       cycles goes ahead of retried lane requests (5.2).
     - ``top/retry_sweep``, ``top/retry_flood``
     - Failed on the unmended RTL (no spill in 9,352 cycles; spills stop
       after 47 to 78), pass.
   * - S27
     - medium
     - A ``clk_dem`` reset between a transmission's last word and the next
       retransmission's first admitted word sends an abort word, a CLOSE
       and a LOST for a transmission of which no word was admitted.
     - A transmission is active from its first admitted word; a page
       opened before that is only reported LOST (3.3).
     - ``lane/reset_dem_idle`` (behind ``regs``), ``top/reset_dem_idle``
     - Failed at every reset on the unmended RTL, pass.
   * - S28
     - medium
     - At aligned starts behind 512-word first transmissions, with spills
       running and DDR reads of 50 to 250 ns, a page-0 OPEN passed over at
       the descriptor macro loses its turn to later CLOSEs, and
       ``llr_ready`` falls up to 6 cycles, on two lanes at some starts.
     - A lane that was passed over is picked ahead of the others, a held
       candidate steps aside, new requests are compared by their own index,
       and a clear candidate kept out of stage A keeps its turn (5.2). The
       first read after an OPEN answered HIT goes next on its read bus, a
       lane passed over for a reserved pair keeps its turn, and a bus that
       lost a pair takes it first at the next conflict (3.2, 4.3).
     - ``top/aligned_late`` in the seed regression; ``top/aligned_retx``
       behind five other tests
     - The runs behind other tests failed before and pass. ``aligned_late``
       seeds 3, 4, 18 and 37 failed (6 cycles at worst) and all 50 seeds
       pass.
   * - S29
     - medium
     - A register read cut by ``rst_core_n`` while its acknowledge passes
       the ``clk_fab`` synchronizer completes OKAY with data 0, or OKAY
       where ERROR is due.
     - The core reset no longer clears the acknowledge, read data or error
       of an access in flight, and a fabric reset no longer clears the
       access fields that the core side may still sample (interface 13.3).
     - ``top/reg_reset_read``
     - Failed on the unmended RTL, passes.
   * - S30
     - serious
     - The assertion of ``rst_dem_n`` reaches live ``clk_core`` flip-flops
       of the lane's page control through the ingress FIFO's read reset
       without a synchronizer, so they can take it at different edges.
     - The ``clk_dem`` side's synchronized reset passes a two-stage
       synchronizer on ``clk_core``, which resets the FIFO's read side and
       drives the flush (8.5, 9).
     - Sign-off crossings of the lane without the former waiver
     - Failed on the unmended RTL, passes with two entries that describe
       the synchronized reset.
   * - S31
     - medium
     - A first transmission whose last page is short (under 32 words) ends,
       and the lane's CLOSE hold lifts at once, so the CLOSE of its page 0
       transfers two cycles ahead of the next transmission's OPEN. Where
       the CLOSE waits for the lane's line writes, the OPEN is answered at
       k + 14 and ``llr_ready`` falls for 2 cycles in steady state.
     - After a short last page, a CLOSE waits on for up to 7 cycles,
       until the next page is opened (3.3).
     - ``lane/close_hold`` and the lane bench's CLOSE check in every run;
       ``top/workload`` seed 46 in the seed regression
     - Pass; both failed before the fix (``close_hold`` at 50 of 50
       seeds).
