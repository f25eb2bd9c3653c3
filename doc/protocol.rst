=====================================
Tyree-HARQ page protocol model checks
=====================================

1. Models
=========

The page protocol is checked with two Murphi models, compiled with Rumur.
``protocol/page_messages.m`` covers the messages between the lane, the grant
port, the spill engine and the prefetch path, with each descriptor change
taken as one atomic step. ``protocol/page_pipeline.m`` covers the descriptor
read-modify-write pipeline and the scheduler's entry table cycle by cycle.
Both run at the smallest size at which requests meet on one page and one
frame. ``make model`` (``protocol/model.mk``) builds and runs every
configuration under ``build/protocol/``. It fails on any error, deadlock or
liveness failure, on a run longer than five minutes, and when an earlier rule
set no longer shows its counterexample.

The checker works on data versions, not soft bits. Every copy of a page (its
frame, its DDR copy) carries the page it belongs to and whether it is the
latest data of the current transport block. A first transmission makes every
copy of the process stale, and a line write makes the written frame the only
latest copy.

2. Message model
================

2.1 Coverage
------------

The model contains one lane, one process of two pages, two frames with a
reserve of one frame for lane opens, one scheduler entry, two spills in
flight and one DDR copy per page. The agents and their steps are listed in the
following table.

============== ==============================================================
agent          steps
============== ==============================================================
lane           transmission start (combine 0 or 1, one or two pages), OPEN,
               line write, line write reaching its pair, CLOSE, clk_dem reset
               with LOST for every page the transmission opened
grant port     prefetch and release of one page
spill engine   spill start, free without a write, reserve spill of a granted
               page, page read with write burst, write response OKAY or
               SLVERR, done report
prefetch path  insertion by grant, late OPEN or descriptor scan, fetch start,
               read burst OKAY or error, done report
clk_axi reset  every spill and fetch in flight ends with ABORT
============== ==============================================================

The pg\_ requests form an in-order queue of two, served one at a time.
Responses go straight to the lane, which checks every HIT and NEW. A release
grant is sent only while the lane is idle, and a prefetch grant only once per
retransmission, since both follow the decoder and the base station in a real
system. Without these limits no state of the model would ever be stuck.

2.2 Checks
----------

The model reports an error for every message that the receiving state does not
expect (a CLOSE of a page that is not open, a done report for a page without a
spill or fetch in progress, a HIT for a combine 0 OPEN). Its properties are
listed in the following table.

========== =================================================================
kind       property
========== =================================================================
ownership  a frame belongs to at most one page, a held frame is not free,
           no frame leaks, and no frame is freed twice
ownership  a line write lands in a frame of its own OPEN page, and a fetch
           writes a frame of its own PREFETCHING page
ownership  a spill never reads a frame that its page no longer holds while the
           DDR copy is marked valid
data       a HIT gives exactly the latest data of the page's transport block
data       a NEW for combine 1 is given only when no data of the block exists
           (page never written, released, lost or read with an error)
data       a page in DDR has a valid copy, and a fetch starts only from a
           valid copy
order      a CLOSE or LOST takes effect only after the page's last line write
           has reached its pair
deadlock   no state is stuck, and from every state the lane can finish its
           transmission (liveness)
========== =================================================================

2.3 Omissions
-------------

Stored word counts, codebook banks and LOOKUP are left out (the lane bench
covers them). Deadlines are not modelled, so a reserve spill may choose any
granted page. The spill read and its write burst are one step, because the DDR
copy is read only after the write response. A clk_core reset restarts every
table and is not modelled.

3. Pipeline model
=================

3.1 Pipeline
------------

Descriptor changes pass through the stages in the following table, one stage
per clk_core cycle.

============ ================================================================
stage        work
============ ================================================================
select       one request register (lane, grant, spill engine, scheduler) is
             chosen, and its index is compared with the operations in flight
read         the index is presented to the descriptor SRAM
modify       the read data and the request give the new descriptor, and the
             frame allocator, spill slot and entry table are updated
write-back   the new descriptor is written to the SRAM
============ ================================================================

An operation selected at edge 0 is read at edge 1, modified at edge 2 and
written at edge 3. The in-flight compare stalls a request whose index matches
the operation in the read, modify or write-back stage. The descriptor macros
are single port, so a request may not be selected while an operation of the
same macro is in the modify stage. Otherwise its read would fall on the edge
of that operation's write. The arbiter's choice is free in the model, so
every fixed arbitration order is covered.

The scheduler part holds the entry table (page, frame, phase, line count,
deadline), the age matrix, the lanes' pair claims for the cycle and the issue
loop. The issue loop writes one line a cycle, to the earliest-deadline entry
whose next pair has no lane claim.

3.2 Size and checks
-------------------

The model has two pages in one macro, one frame, one scheduler entry, two
lines per page and two pairs. Agents ask only for changes that the committed
descriptor makes useful, so that the state space stays small. Such a request
can still be stale by the time it is applied.

The model reports an error in three cases: when the modify stage receives read
data older than the last committed value of that descriptor (an update would
be lost), when the SRAM is read and written at one edge, and when the issue
loop passes over a ready entry with an earlier deadline. It also checks frame
ownership, prefetch lines landing in their own page's frame, the DDR copy of
pages in DDR, and the antisymmetry of the age matrix.

3.3 Omissions
-------------

With two frames or two entries the model did not finish in five minutes (over
nine million states), so it runs with one of each. With a single frame, two
entries are never ready at once. The age matrix ordering between ready entries
and the descriptor scan are left to the top testbench (grant burst and prefetch
order runs).

4. Results
==========

Every run of ``make model`` used two threads on the development machine. The
figures are in the following table.

============================== =========== ======== =========================
configuration                  states      time (s) result
============================== =========== ======== =========================
page_messages                  3,774,772   136      no error, liveness holds
page_pipeline (COMPARE 2)      1,067,706   22       no error
page_pipeline (COMPARE 1)      1,058,058   22       no error
============================== =========== ======== =========================

Each earlier rule set is kept behind a constant (``VARIANT`` in the message
model, ``COMPARE`` and ``PORT_STALL`` in the pipeline model) and must fail.
Each failure is recorded as a testbench scenario, as listed in the following
table.

======= ===================================== ============================================
setting rule removed or changed               scenario in ``tests/cases/``
======= ===================================== ============================================
V1      close behind the last write (R5)      ``protocol_close_before_write.txt``
V2      response frees nothing once the page  ``protocol_spill_response_after_reopen.txt``
        was reopened (R3)
V3      release pending (R6)                  ``protocol_release_frees_open_page.txt``
V4      older pages of the process released   ``protocol_old_block_after_cut.txt``
V5      WRITE_OUTSTANDING                     ``protocol_free_during_spill_read.txt``
V6      spilled granted page waits without    ``protocol_entries_all_waiting.txt``
        an entry (R10)
V7      open waits for release pending and    ``protocol_open_with_release_pending.txt``
        for a fetch
V8      failed or aborted spill clears DDR    ``protocol_failed_spill_ddr_valid.txt``
        copy valid
V9      LOST behind the last write            ``protocol_lost_before_write.txt``
V10     grant ignored under release pending   ``protocol_grant_with_release_pending.txt``
V11     older pages released at the first     ``protocol_old_block_after_cut.txt``
        OPEN, not at the last CLOSE
C0      in-flight index compare (R16)         ``protocol_descriptor_no_compare.txt``
P0      single-port stall                     ``protocol_descriptor_port_conflict.txt``
======= ===================================== ============================================

Each variant failed within 190,615 states and 3 s.

5. Rules decided by the models
==============================

The rules below are part of the specification. The models fail without each
of them.

1. An OPEN with combine 0 of page 0 releases the process's pages 1 to 3. The
   release at the CLOSE (last 1) of a first transmission is not enough, since
   a clk_dem reset can cut that transmission before its last page, and the
   retransmission then combines with the older block's pages.
2. A prefetch grant that finds release pending is ignored. If it cancelled
   the spill, the page would return to ONCHIP with release pending, which no
   operation completes, and the next OPEN would wait forever.
3. An ERROR or ABORT spill report clears DDR copy valid, whatever the state
   it finds. Otherwise the page is later freed without a write and fetched
   from a partial copy.
4. LOST, like CLOSE, takes effect only after the page's last line write has
   reached its pair.
5. A grant or OPEN that cancels a spill leaves WRITE_OUTSTANDING set. That
   bit also blocks freeing without a write, because DDR copy valid is set when
   the spill starts, before the burst is written.
6. A late OPEN (combine 1 on an INDDR page) inserts the page into the
   scheduler itself. This covers a page whose fetch was rolled back by a
   clk_axi reset while no grant was pending.
7. An OPEN clears grant pending, so the page can be spilled again once closed.
8. A spill whose page was reopened or released may still read the old frame
   after it has been freed. Such reads are harmless because DDR copy valid is
   already clear, so the copy they write is never used.
9. The descriptor pipeline stalls selection while an operation of the same
   macro is in the modify stage. With this stall, the compare against the write-back
   stage can be left out (COMPARE 1 passes).

A retransmission whose first transmission was wholly discarded (a clk_dem
reset before its page 0 word 0) still finds the previous block's pages, if
that block was given up without a release. The lane interface carries no
block identity, so the models do not cover this case.
