=============
Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second review
later worked four more cases through the plan. Each fault is listed below
with its fix in the specification and the bench run or flow run that will
cover it. Nothing has run yet, so every such entry is planned.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - R1
     - With only the 4-word write window as receive storage at the top, a
       port has 4 credits over a 7 to 11 cycle loop. It carries 0.4 to 0.57
       words a cycle against 0.75 arriving, and its receive FIFO overflows
       early in every burst.
     - high
     - A 16-entry receive FIFO per port with the window at its head, and
       credits equal to its depth. The loop is counted at 10 cycles.
     - test=workload with all ports at line rate, ``bench_lost_words`` = 0,
       no FIFO overflow, credits never below zero (planned)
   * - R2
     - One deadline per burst forces ``HOLD`` to cover a whole burst, which
       fills the 5.3 us buffer for bursts over about 4 us and stretches the
       release of a slot far past 9 cycles. Keying it to the first fragment
       instead makes frames cut across a site's bursts late.
     - high
     - Release slot C + ``HOLD`` and deadline F + ``BUDGET``, late at
       commit. The largest ``HOLD`` and ``BUDGET`` are derived for the
       workload. Latency counts from the later of the slot falling due and
       the previous slot's last beat.
     - test=workload, latency at most 9 and no stall cycles, and
       test=cut_frames (planned)
   * - R3
     - A section dropped after the partition's sequence check, late at
       release or at append, leaves the flow's next section unmarked, so
       the distributed unit sees 39 then 41.
     - high
     - The descriptor carries the flow, the top keeps pending-gap bits per
       port and flow, and only a committed section advances the expected
       SEQ_ID.
     - test=tready_hold and test=frame_checks (planned)
   * - R4
     - With ``HOLD`` up to 255 and a walk a few slots behind, a commit lands
       in the entry being walked. It leaves a lap early or cuts the list, and
       the cut pages leak. The partition's guard does not cover the commit
       path.
     - high
     - ``HOLD`` at most 192 and ``GRACE`` at most 63. The top tests each
       append against the next slot to start, drops and frees outside a
       254-slot window, slots are at least 64 ns, and no slot is skipped.
     - test=tready_hold at ``HOLD`` = 192 with TREADY low for over 63 slots,
       and a protocol model of the append and release race (planned)
   * - R5
     - Writing ``SLOT_SHIFT`` in operation makes the slot time jump by
       thousands of slots, so queued sections hold the pool for a long time
       and then leave as if on time. A step of the time of day does the
       same.
     - medium
     - ``SLOT_SHIFT``, ``HOLD`` and ``BUDGET`` are written only with ports
       and release disabled and the buffer empty, with PSLVERR otherwise.
       The outcome of a step in either direction is specified.
     - test=apb_rules and test=tod_step (planned)
   * - R6
     - A burst at the first edge after an rx reset loses its header while
       the capture is still held by its synchronizer. A fragment cut by an
       rx reset, or a context that ages out, never frees its pages.
     - medium
     - The PHY keeps ``rx_valid`` low during an rx reset and for 4 cycles
       after it. An rx reset closes the open fragment as bad, and every end
       of a context without a commit sends FREE.
     - test=reset_rx with a burst at the first allowed cycle, and
       test=cut_frames with age-outs, both ending at the idle free counts
       (planned)
   * - R7
     - Open contexts hold pages until the site's next burst. 256 open frames
       of about 6 pages need 1,536 pages against 1,024, so new traffic is
       lost instead of stale fragments.
     - medium
     - A page quota per port at the top, and a cap on the pages of a
       partition's open contexts with reclaim of the oldest, counted.
     - test=cut_frames with many sites per port, reclaims counted and the
       pool back to full (planned)
   * - R8
     - 32 contexts of about 310 bits make 10,000 flops, about a 100 um
       square at 58%, and four such partitions from 170 um out run past a
       580 um arm.
     - medium
     - Eight pages per context, a footprint taken from the flop count, rows
       from 112 um and an L of about 610 um, all re-derived after the first
       synthesis.
     - first synthesis cell and flop counts, and the floorplan check in CI
       (planned)
   * - R9
     - The locked cell counts are twice the planned sizes, and the locks
       carry no goal on clock insertion or skew.
     - medium
     - None. The locked count is a ceiling, since synthesis settings alone
       move counts by half, and the planned size is tracked by
       ``CONTEXTS``. Sign-off counts one level's clock sinks only, so
       insertion and skew across the levels are measured by the project's
       flat timing script and stay pending until met.
     - first synthesis count against 26,000 and 19,000, and the flat timing
       script (planned)

The review also worked the lane capture at SS and FF, the grant-to-bank
path, the far bank to release path and the partition pin counts by hand, and
found no fault there.

Second review
=============

All four cases held for the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - S1
     - A 1,500-byte section with a bad FCS has written D0 with its first
       eight pages, and the context no longer knows them. It can free only
       its later pages and D0, so eight pages leak, and 16 such frames stop
       a port at its quota.
     - high
     - FREE carries a type. For type 2 the top reads the written descriptor,
       frees its pages and then the descriptor. Type 1 frees an unwritten
       descriptor and type 0 one page.
     - test=bad_long_frame, ending at the idle free counts (planned)
   * - S2
     - Whole-row reads block all sixteen banks. With three-beat sections
       (65 to 96 bytes) a port gets one write cycle in three, 0.67 words
       against 0.75 arriving, and words are lost. The case of sections up to
       32 bytes does not arise, since sections are at least 60 bytes.
     - high
     - A beat reads only its half row, odd pages start in the other half,
       and the 16-entry receive FIFO covers the credit loop and the longest
       run of reads on one half (2 cycles).
     - test=short_sections and test=workload with a quarter of short
       sections (planned)
   * - S3
     - With ``HOLD`` = 192, ``GRACE`` = 63 and ``BUDGET`` = 300, a drop at
       append sets the flow's one pending bit. The flow's next released
       section, filed earlier and in sequence, takes the mark, and the
       section that really follows the gap leaves unmarked.
     - medium
     - Two bits per port and flow. A drop at append marks the flow's next
       appended section, and a drop in the release engine its next released
       section.
     - test=tready_hold with the case's settings (planned)
   * - S4
     - With 64 ns slots and ``HOLD`` = 2, a COMMIT for slot 102 arrives
       after the engine prefetched slot 102 as empty. Either the section is
       appended but never released and leaks, or it is dropped as late
       although on time.
     - high
     - A prefetched slot stays open until it starts. Each append to it
       updates the engine's copy, and the head descriptor is read again if
       the slot was empty.
     - test=prefetch_append (planned)

Found while writing the specification
=====================================

This fault was found by working the link rules through, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - P1
     - A 1,500-byte section with a bad FCS took D1 from its grant queue when
       its ninth page opened, and frees it as type 1. The top counted a
       descriptor as used only on its DESC of index 0, so D1 stays counted
       as granted and unused and the port's queue is one short for good.
       After four such frames the port gets no descriptor and stops.
     - high
     - The DESC of index 0 carries how many descriptors the partition took
       for it (2 for a continued D0, which takes D1 with it). The top counts
       from that field alone. Counting a FREE of type 1 instead would still
       stall a port whose open long sections hold their D1 between bursts,
       because no frame end could complete while the queue stayed empty.
     - test=bad_long_frame with more than four such frames on one port, the
       port still committing and STATUS back at 224 free descriptors
       (planned)
