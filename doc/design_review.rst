=============
Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. A second review later worked
four more cases through the plan, and the protocol models and the first runs
of the testbench and synthesis found more after it. Each fault is listed below
with its fix in the specification and the testbench run, protocol model or
flow run that covers it. The testbench runs carry the names that the testbench
gives them. Those marked passed did so in the bench run at RTL commit
36ebba1, with a testbench newer than its last commit, in which all twelve runs
passed. A case that no run holds yet is marked planned. The protocol models were run with ``make model``, and where a
row names one, its passing run and the failing case of the earlier rule were
both seen in that run's output.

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
     - A receive FIFO per port with the window at its head, and credits
       equal to its depth. It had 16 entries over a 10-cycle loop, and has
       12 over the 8-cycle loop of one link stage each way (L2).
     - workload with all ports at line rate, ``bench_lost_words`` = 0, no
       FIFO overflow (passed)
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
     - workload, latency 8 cycles and no idle cycle between sections of
       one slot at 2a3d3f5 (passed, L11). fragments (passed)
   * - R3
     - A section dropped after the partition's sequence check, late at
       release or at append, leaves the flow's next section unmarked, so
       the distributed unit sees 39 then 41.
     - high
     - The descriptor carries the flow, the top keeps pending-gap bits per
       port and flow, and only a committed section advances the expected
       SEQ_ID.
     - late and errors (passed)
   * - R4
     - With ``HOLD`` up to 255 and a walk a few slots behind, a commit lands
       in the entry being walked. It leaves a lap early or cuts the list, and
       the cut pages leak. The partition's guard does not cover the commit
       path.
     - high
     - ``HOLD`` at most 192 and ``GRACE`` at most 63. The top tests each
       append against the next slot to start, drops and frees outside a
       window of 0 to 255 slots (L3), slots are at least 64 ns, and no slot
       is skipped.
     - late at ``HOLD`` = 192 with TREADY low for 70 slots (passed). Link
       model, no error.
   * - R5
     - Writing ``SLOT_SHIFT`` in operation makes the slot time jump by
       thousands of slots, so queued sections hold the pool for a long time
       and then leave as if on time. A step of the time of day does the
       same.
     - medium
     - ``SLOT_SHIFT``, ``HOLD`` and ``BUDGET`` are written only with ports
       and release disabled and the buffer empty, with PSLVERR otherwise.
       The outcome of a step in either direction is specified.
     - apb and tod_step (passed)
   * - R6
     - A burst at the first edge after an rx reset loses its header while
       the capture is still held by its synchronizer. A fragment cut by an
       rx reset, or a context that ages out, never frees its pages.
     - medium
     - The PHY keeps ``rx_valid`` low during an rx reset and for 4 cycles
       after it. An rx reset closes the open fragment as bad, and every end
       of a context without a commit sends FREE.
     - reset_rx with a burst at the first allowed cycle, and fragments
       with age-outs, both ending at the idle free counts (passed)
   * - R7
     - Open contexts hold pages until the site's next burst. 256 open frames
       of about 6 pages need 1,536 pages against 1,024, so new traffic is
       lost instead of stale fragments.
     - medium
     - A page quota per port at the top, and a cap on the pages of a
       partition's open contexts with reclaim of the oldest, counted.
     - fragments with many sites per port, reclaims counted and the pool
       back to full (passed)
   * - R8
     - 32 contexts of about 310 bits make 10,000 flops, about a 100 um
       square at 58%, and four such partitions from 170 um out run past a
       580 um arm.
     - medium
     - Eight pages per context, a footprint taken from the flop count, rows
       from 112 um and an L of about 610 um, all re-derived after the first
       synthesis. At 25 contexts the partition's core is 99.1 x 99.4 um
       (run r002), and the L is 613.44 um, 617.76 um with the four-lane
       window (run r003).
     - Trial synthesis, run r001 (made: 25 contexts, 26,266 cells, 10,893
       flops), both variants placed in run r002 (made: 57.9% starting
       utilization), the top's floorplan check on both runs of r003
       (passed), and the floorplan check in CI (planned)
   * - R9
     - The locked cell counts are twice the planned sizes, and the locks
       carry no goal on clock insertion or skew.
     - medium
     - None. The locked count is a ceiling, since synthesis settings alone
       move counts by half, and the planned size is tracked by
       ``CONTEXTS``. Sign-off counts one level's clock sinks only, so
       insertion and skew across the levels are measured by the project's
       flat timing script and stay pending until met.
     - Run r001 for the partition, and the top's count in L7. The flat
       timing script (planned)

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
     - fragments with bad frames over 1,024 bytes, ending at the idle free
       counts (passed). Link model, no error, and its case with FREE
       untyped fails as it must.
   * - S2
     - Whole-row reads block all sixteen banks. With three-beat sections
       (65 to 96 bytes) a port gets one write cycle in three, 0.67 words
       against 0.75 arriving, and words are lost. The case of sections up to
       32 bytes does not arise, since sections are at least 60 bytes.
     - high
     - A beat reads only its half row, odd pages start in the other half,
       and the receive FIFO covers the credit loop and the longest
       run of reads on one half (2 cycles).
     - workload, whose second phase has only short sections (passed). Its
       first run lost words with two write lanes (L1).
   * - S3
     - With ``HOLD`` = 192, ``GRACE`` = 63 and ``BUDGET`` = 300, a drop at
       append sets the flow's one pending bit. The flow's next released
       section, filed earlier and in sequence, takes the mark, and the
       section that really follows the gap leaves unmarked.
     - medium
     - Two bits per port and flow. A drop at append marks the flow's next
       appended section, and a drop in the release engine its next released
       section.
     - late, with this case's settings (passed). Link model, no error, and
       its case with one pending bit fails as it must.
   * - S4
     - With 64 ns slots and ``HOLD`` = 2, a COMMIT for slot 102 arrives
       after the engine prefetched slot 102 as empty. Either the section is
       appended but never released and leaks, or it is dropped as late
       although on time.
     - high
     - A prefetched slot stays open until it starts. Each append to it
       updates the engine's copy, and the head descriptor is read again if
       the slot was empty.
     - prefetch (passed). Link model, no error, and its case with a stale
       prefetched copy fails as it must.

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
     - fragments, with more such frames on one port than its quota covers,
       the port still committing and STATUS back at 224 free descriptors
       (passed).
       Link model, no error, and its case counting only at DESC index 0
       fails as it must. The model counts a descriptor at the first message
       that names it, which comes to the same as the ``taken`` field.

Later changes
=============

These changes came after the plan's review, from the first testbench run,
the protocol models, synthesis and the layout. Each would have gone before
the same review, and each is entered here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - L1
     - With a two-lane write window (even and odd banks), a port that has
       fallen behind writes at most two words in a cycle whose half of the
       banks is free. While a slot streams each half is free every other
       cycle, and other ports take some of those cycles, so the port
       catches up at about the 0.75 words a cycle that keep arriving. The
       first full workload run (RTL at commit 8277798) counted
       ``RX_OVERFLOW`` of 2, 1 and 13 words on ports 0, 2 and 5, mostly
       with short sections only, and each loss cut the rest of a burst. A
       cycle model of the crossbar gave a largest backlog of 9 to 16 words
       a port, against about 12 that the partition's FIFO holds.
     - high
     - Four lanes, one per bank mod 4, over the four oldest entries of the
       receive FIFO, entries retired in order. The bank mux stays 8:1. The
       cycle model gives 5 to 6 words of backlog, for about 86 flops a
       port.
     - workload, ``bench_lost_words`` = 0 and no ``RX_OVERFLOW`` on any port
       (passed)
   * - L2
     - Two register stages each way on every link make the credit loop 10
       cycles and cost 640 registers on a top that is already over its
       ceiling (L7). They are not needed, because the far partitions are
       about 400 um from the corner and one stage between them leaves
       about 200 um of wire a cycle. That is the timing case the single stage
       must meet. Each half of the link, from the partition's pin register
       to the stage and from the stage to the FIFO write and lane offer in
       ``link_rx``, and the same way back for credits and grants, must meet
       core_clk setup at SS with its routed wire.
     - medium
     - One stage each way, which the placer puts between the partition's
       link pins and the corner. The credit loop is 8 cycles, and with four
       write lanes the receive FIFO is 12 entries, derived again from it in
       the plan.
     - Top placed on the partitions' own views, run r003 run B: core_clk
       meets at SS with ideal clocks, worst +12.3 ps on a register read
       path, not a link path (passed at placement). After the clock tree
       and routing (planned). workload for the loop (passed).
   * - L3
     - With ``HOLD`` = 192 and ``GRACE`` = 63 and the slot time exactly 63
       slots past N, which is not late, a section completing then has
       R - N = 255. The window of 0 to 254 slots dropped it at append,
       although it was on time. The link model found it at its scaled
       corner.
     - medium
     - The window is 0 to 255 slots from N. Slot N + 255 shares its wheel
       entry with the slot being walked, which its take cleared and which
       the engine walks from its own copy, so an append there is safe.
     - Link model, no error at both corners, and its case with the 254
       window fails as it must. late with model case 6 (planned).
   * - L4
     - WRITE P0 then FREE P0 of a bad frame. The FREE acts while the WRITE
       still waits for its bank, P0 returns to the pool and may go to
       another port, and the late word lands in it. Likewise a COMMIT can
       file a section whose last word is still in the window.
     - high
     - DESC, COMMIT and FREE act only at the head of the receive FIFO,
       after every older WRITE of that port has been granted to its bank.
       Entries retire in order, which gives the rule.
     - Link model, no error, and its case that acts on messages inside the
       window fails as it must. A directed test of model case 4 and an
       assertion in ``link_rx`` (planned).
   * - L5
     - A first fragment of port ID 0 with PLI = 0 opens context 0, and the
       next fragment of port ID 0, two cycles later, looks up the CAM before
       context 0 is written back. It misses and opens a second context for
       the same port ID, or with LF = 1 is taken as a whole frame. Two first
       fragments of different port IDs can take one free context the same
       way.
     - high
     - The lookup sees every context that fragments still in the pipeline
       opened or closed. The directory is updated at the lookup itself.
     - Pipeline model, no error, and its case with a blind lookup fails as
       it must. fragments with model case 7 (planned).
   * - L6
     - The age scan reclaims context 0 by writing the context table while
       the next fragment of its port ID is in the read stage. The fragment
       takes the write-back stage's copy, continues the reclaimed context,
       and its frame later frees pages that the reclaim already freed.
     - high
     - Age-out, the page-cap reclaim and an rx reset end a context through
       the pipeline, as a kill between fragments, one at a time.
     - Pipeline model, no error, and its case with a direct reclaim fails
       as it must. fragments with model case 8 (planned).
   * - L7
     - Synthesis of the top with the partitions as black boxes gives
       57,871 cells and 18,243 registers with two link stages (run r003 run
       A) and 60,171 cells and 18,339 registers with the four-lane window
       and one stage (run B), against the requirement's 19,000, our 26,000,
       the locked ceiling of 38,000 and the 57,000 that the sign-off's size
       check allows. At RTL commit 36ebba1 the top gives 55,658 cells, not
       counting buffers and ties. Synthesized alone,
       the eight link receivers take 20,784 cells, the page allocator
       9,721, the timing wheel 7,108, the crossbar 6,914 and the release
       engine 6,817.
     - high
     - The single link stage, the 12-entry receive FIFO and smaller logic
       bring the top to 55,658 cells, under 57,000 but 46% over 38,000, so
       the size is open. The plan's storage alone was about 12,000
       registers, and the allocator and the wheel are the next places to
       cut, without dropping a function of the plan.
     - Synthesis of the top at d7100e5 (run r005): 56,273 cells without
       buffers and ties, and the sign-off's size check passes on it (at most
       1.5 times 38,000). The gap to the estimate stays open
   * - L8
     - TREADY held low inside slot S for 70 slots with ``GRACE`` = 63. The
       engine started slots S + 1 to S + 3 meanwhile, so their sections
       streamed about 70 slots after they fell due instead of being dropped
       late, and N moved on, so a section with ``HOLD`` = 192 was appended
       that should have been dropped. The testbench's late run found it.
     - medium
     - A slot starts only once every section of the slot before it has had
       its last read issued to the banks, so a slot behind a stall is judged
       when it really starts.
     - late (passed)
   * - L9
     - With four write lanes, 12 receive entries and plain round robin at
       every bank, a later version of the testbench's workload run lost 2
       words on seed 1 (``RX_OVERFLOW`` of 2 on port 4), and the rest of
       that burst was discarded.
     - high
     - After the release read, each bank serves first the ports whose
       receive FIFO holds at least 6 of its 12 entries, in round robin, and
       then the others in round robin.
     - workload, seed 1 with ``bench_lost_words`` = 0 (passed)
   * - L10
     - Seven bad long frames on one port freed their written descriptors
       through the reclaim, which took the page free map ahead of the port's
       own FREE messages. The FREE at the head of the receive FIFO held the
       words behind it until the port ran out of credits, and 3 words were
       lost at its partition (fragments run, port 4).
     - high
     - The free maps serve the release engine, then FREE messages, then the
       reclaim, which holds no words.
     - fragments, 25 of 25 bench items at 40f91bc against 24 of 25 before
       (passed)
   * - L11
     - The workload run (seed 1) at 73c114f counted 77 idle cycles in 57
       gaps between sections of one slot with TREADY held 1, against the
       goal of 0. A long section waited up to three cycles for its second
       descriptor, which alone carries its flow. A section taken straight
       from its descriptor read held the next read back for a cycle, so each
       two-beat section after it left an idle cycle, and so did the second
       section of a slot.
     - medium
     - A long section starts on its first descriptor, and its flow's
       release-pending bit is looked up when the second descriptor lands.
       Its beats read before then take the gap mark at the beat buffer. The
       walk reads again in the cycle a read lands when that descriptor needs
       no register, and a slot's second section is read as its head is
       taken. The wheel selects the release-pending bit without an index
       sum, which shortens the lookup from a descriptor read.
     - workload with seeds 1 to 3, no idle cycle between sections of one
       slot and latency 8 cycles at 2a3d3f5 (passed). Three assertions in
       the release engine held in all twelve runs with the simulator's
       assertions compiled in, and each failed on a deliberately broken
       copy of the engine. The late run checks the gap mark from the first
       beat of a 2,048-byte section that is the first of its flow after a
       drop at release and is taken as its first descriptor lands (passed in
       the sign-off bench at RTL commit 88495ad). It failed on copies of the
       engine without the lookup at the second descriptor and without the
       mark at the beat buffer.

Review of frame ends back to back
=================================

The redesign of the section-end sequencer and the commit queue at the top
(specification, Frame ends back to back, with the changed unit rows and the
paragraph on jobs in Context pipeline) went before one reviewer who had no
part in it and had only the requirements and that section. The reviewer
worked the cases below through it. Where a row says "read in the RTL", the
answer was checked against the RTL at commit 9952450, which the reviewer
did not have.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - F1
     - One port, 25 frame ends in the FCS alone. At about 6 receive-head
       cycles a job against one message a cycle, each job adds about one
       message to the top's receive FIFO, so the 4 spare credits should run
       out after about 4 jobs. The section says the credit count never
       reaches 0, and gives 10 to 15 waiting jobs where 12.5 to 16.7
       follow.
     - medium
     - The credit figure is a measurement of the cut-frame probe and stands
       as measured. The backlog is now stated as 10 to 17 jobs, which the
       measured fill of 16 at 32 entries matches.
     - cut-frame probe, ``+ports=1 +short_tails=25`` (run by hand, not in
       sign-off)
   * - F2
     - One port, or all eight, with all 25 frame ends in the FCS alone: 12
       words lost on one port, 13 or 14 a port on eight. Fewer contexts (16)
       would still lose words. The requirement to take every burst without
       backpressure is missed.
     - high
     - Open. It needs about 16 job entries (about 14% of the partition's
       cell area, from the 4- and 6-entry builds), which the frozen outline
       does not hold, or at most 2 section-end messages a frame end, which
       changes the link protocol. Listed in the README as an open item.
     - cut-frame probe, ``+short_tails=25`` (fails, listed)
   * - F3
     - The section gave about 50 extra link cycles and 9% of the partition
       for 16 entries.
     - medium
     - 150 to 175 messages in 100 cycles is 50 to 75 extra cycles, and 16
       entries are about 14% of cell area. Both corrected in the section.
     - text
   * - F4
     - Frame ends that drop a long section send up to 10 FREEs, so a burst of
       them leaves 0.7 to 0.8 of a job per frame end, and about 4 to 5 such
       frame ends in a row would lose words. No test sends drops among
       short frame ends.
     - high
     - Open. The run in the last column confirms the case on one port and
       finds it worse on eight ports at once. A drop of a long section needs
       the long section's data first, so such drops cannot come as densely
       as committed frame ends of earlier-opened contexts, but a burst that
       ends many 1 KB sections that are all late is legal input. Listed in
       the README. On eight ports the link monitor finds that the chain
       starts at the top, though not where it was first supposed. The FREE of each written D0 waits up to 148 cycles for the
       single reclaim engine, which frees one descriptor's pages at a time
       in about 20 cycles. Page and descriptor FREEs never wait, and the
       page map's free port is idle in 96% of the cycles. The waiting FREE
       stops its link FIFO, and the port loses its first word 14 to 26
       cycles later. The page map's one free a cycle limits only sections
       that free pages alone (11 to 27 words lost). On one port the job
       queue is the limit, with no wait at the top.
     - drop_tails probe (``make bench-drop-tails``, outside sign-off, bench
       of commit 37bd67a). One port takes four late 2 KB sections in a row
       (seeds 1 to 5) and loses 2 words at five (seeds 1, 3 and 4). Eight
       ports lose 594 to 616 words with seven each and 233 to 239 with one
       each (seeds 1 to 3). Fails, listed (``bench_drop_tails``). Link
       monitor of commit 27d0430, seeds 1 and 2 (test plan, Late long
       sections in a burst).
   * - F5
     - A dropped job sends no DESC, so it might never take D1, and its FREE
       list would then be 9 messages, or D1 would be taken but not counted.
     - low
     - Holds as written (read in the RTL): a long section's first job takes
       D0 and D1 together and the top counts both at its DESC of index 0,
       so a drop frees D0, D1 and up to 8 pages. A single-descriptor
       section that is dropped has taken no descriptor and frees pages only.
     - errors and fragments runs (drops of long and short sections, pool
       idle at the end)
   * - F6
     - A commit can wait about 190 cycles behind the queues in an eight-port
       burst, more than the 40-cycle commit path that keeps an append at or
       after the next slot with ``HOLD`` = 2 and 64 ns slots (132 cycles).
       Without lap bits, an append to a slot already taken might go to the
       next lap.
     - medium
     - Read in the RTL: the wheel tests R - N modulo 2^16 against the window
       of 0 to 255, so a commit for a slot already started falls outside it
       and is dropped at append and counted in ``APPEND_DROP``, never filed a
       lap late. The specification now gives the longer commit path and says
       that with ``HOLD`` of 2 and the shortest slots such a section can be
       dropped at append.
     - commit_hold probe (``make bench-commit-hold``, outside sign-off,
       bench of commit 37bd67a), seeds 1 to 5. Of 164 to 175 committed
       sections, 98 to 119 were dropped at append, each of them counted, and
       none was released more than one slot after its release slot range.
       The run fails on 42 to 56 words lost at the ports (listed,
       ``bench_commit_hold``). The link monitor of commit 27d0430 (seeds 1
       and 2) finds the job queue full before every lost word, about half
       of the words lost before any COMMIT waits, and the rest while
       COMMITs wait 118 to 325 cycles a port behind a wheel that takes no
       commit while a drop at append waits for the reclaim engine (451 to
       567 cycles a port).
   * - F7
     - If DESC, FREE and COMMIT shared one holding register, a commit waiting
       for the wheel would block DESC and FREE at the head.
     - low
     - Holds (read in the RTL): each kind has its own holding register, and
       only COMMIT has the queue behind its register. The unit row now says
       so.
     - text
   * - F8
     - Takes share the wheel's two-cycle pipeline, and the arbitration
       among ports is not stated.
     - low
     - A take costs two cycles a slot, about 3% of the wheel's cycles at 64
       ns slots. The ports' commits are served in round robin. Stated in the
       section.
     - text
   * - F9
     - The new storage at the top (about 2,200 flops) is not accounted
       against the top's size and outline.
     - low
     - Synthesis of the top went from 55,533 to 61,370 cells, and its
       starting utilization from 52.2% to 52.75% on the frozen L, within the
       target. Stated in the section.
     - top floorplan check of the closing run
   * - F10
     - A reset of one level alone would leak or double-grant the
       descriptors that the queues hold.
     - low
     - Does not arise: ``core_rst_n`` clears the core side of both levels
       together, and ``rx_rst_n`` touches only the receive side, ahead of
       the sequencer. The reset runs sweep ``core_rst_n`` with the pool
       checked idle afterwards.
     - reset_core, reset_min (pool idle after every core reset)

Changes that the link monitor points to
---------------------------------------

The link monitor's runs (test plan, Late long sections in a burst and Commits
behind the queues) point to the changes below. Only the first has been built
and run (below). The costs are rough counts from the RTL at commit 62b64fa,
not synthesis results.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Change
     - What it would address
     - Rough cost
   * - A queue of its own in each ``link_rx`` for FREEs of written
       descriptors, so that a FREE waiting for the reclaim engine no longer
       holds the link FIFO
     - F4 on eight ports, where that wait is the head of the chain. The
       reclaim engine still needs about 20 cycles a descriptor, so the
       pages come back later, but no words wait for them.
     - 8 entries of 8 bits, pointers and a count, about 75 flops and 8
       clock gates a port, 600 flops for eight ports. A bound for any input
       needs one entry per context (25), about 215 flops a port.
   * - A second free port on the page map, for the reclaim engine or for a
       second port's FREE
     - The reclaim engine's yielding to link FREEs (437 of its 885 page
       cycles in the default drop_tails run), and the page-only cases that
       wait at one free a cycle (11 to 27 words).
     - A second row and column decode (80 terms), one more gate on each of
       the 1,024 map bits, and the free count and the held page counts
       taking two frees a cycle: roughly 1,500 to 2,500 cells, 2 to 4% of
       the top's 61,370.
   * - A FREE queue of 2 entries behind the holding register, as COMMIT has
     - The holding register takes a FREE only every other cycle (74 head
       cycles for 70 FREEs on one port), which adds to F4 on one port.
     - 2 entries of 12 bits and a count, about 27 flops and 2 clock gates a
       port, 220 flops for eight ports.
   * - A drop message: the partition writes D1 of a dropped long section
       and sends one FREE of the unused type 3 naming D0, and the reclaim
       engine frees both descriptors' pages, following D0 to D1 as it does
       for a drop at append
     - Five link messages a drop instead of ten, which halves what a drop
       costs the job queue on one port. On eight ports it puts all 16 page frees
       on the single reclaim engine, so it helps only together with the
       queue for written descriptors above.
     - No new storage. A path through the DESC states for dropped jobs in
       ``section_end`` and a follow bit from the link request in the
       reclaim engine, a few tens of cells.
   * - A queue for drops at append between the wheel and the reclaim
       engine, so that the wheel keeps taking commits while a drop waits
     - F6: the wheel takes no commit in 451 to 567 of a port's held cycles
       in the commit_hold run. The words lost before any COMMIT waits come
       from the job queue (F2), which this does not change.
     - 4 entries of an 8-bit descriptor and a 3-bit port, with pointers,
       about 50 flops.

The first change was built with 4 entries on the branch
``written-free-queue`` (commit c4d341b), which release 1.0 does not hold, and
run on the RTL only. With one late 2 KB section a port on eight ports, words
lost fell from 238, 233 and 239 to 44, 53 and 57 (seeds 1 to 3). No written
descriptor then waits at the link FIFO's head. What is left is page FREEs
waiting at the page map's single free port, 28 to 45 cycles a port and at most
6 at a time, so the queue closes F4 only together with the second free port.
With seven late sections a port, 566, 577 and 556 words were lost (601, 616
and 594 before), and commit_hold and short_tails lost as many words as before.
Queues of 2 and 8 entries gave the same figures as 4. The top synthesized to
61,124 cells against 61,397 for the release RTL in the same build. No layout
was made of it.

The page allocator's opening comment gives the order of its free port as the
release engine, then the reclaim engine, then FREE messages. The RTL, and the
interface specification (Where requests meet), take FREE messages ahead of the
reclaim engine, and the monitor's figures follow the RTL.

Review of release 1.1's link
----------------------------

The change of the link for release 1.1 (design specification, Frame ends
back to back, and the interface specification, Link) went before one
reviewer who had no part in it and had only the requirements and the changed
sections of both specifications, at commit 220ca89. The reviewer worked the
cases below by hand and with small models of one port's link of the
reviewer's own, which are not kept. Where a row says "read in the RTL", the
answer comes from the RTL, which the reviewer did not read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Row
     - Finding
     - Resolution
     - Test
   * - F1
     - Drops of sections with no written descriptor free their pages in
       FREEs of type 0 at the page map's one free a cycle. With 25 drops of 2
       to 4 pages a port on all eight ports in 100 cycles (400 to 800 pages)
       the FREEs wait at the top and hold their link FIFOs.
     - Confirmed and open: 25 late sections of 3 or 4 pages a port lose 783
       and 805 words (seeds 1 and 2). Listed as ``bench_drop_short``. A
       short drop through the reclaim set needs a descriptor a drop, which
       the grant rate and the pool do not give at this rate, and a map that
       frees 8 pages a cycle costs about 8 decoders of 1,024 bits. Neither is
       built.
     - ``make bench-drop-short`` (fails, listed)
   * - F2
     - The QUOTA bound is 128 pages with an empty grant queue, not 120: 13
       sections of 7 pages and 12 of 3, 63 DESCs and 138 messages. A job is
       its DESCs and COMMIT only, so the backlog is about 10 jobs, not 7.
     - Text corrected. The mix is run a second time with the 7-page
       sections first (Testbench plan, Cut frames), and loses no word on
       seeds 1 to 5.
     - the fragments run's two mix rounds
   * - F3
     - When a job takes its descriptor is not stated; if at decision, 4
       granted descriptors would make 8 entries act as 4. The block's grant
       rate is not stated.
     - Read in the RTL: the sequencer takes the descriptor when it sends the
       first DESC, so queued jobs hold none. The allocator grants one page
       and one descriptor a cycle for the block. Both now stated.
     - the cut frames on all eight ports (seeds 1 to 5)
   * - F4
     - 256 descriptors do not cover 200 frame ends of a burst, 32 in the
       grant queues and the sections still waiting for release: with whole
       60-byte frames streaming at ``HOLD`` 7 and 64 ns slots before the
       burst, about 332 are needed.
     - Confirmed and open. With 60-byte frames at line rate ahead of the
       frame ends, all 256 descriptors are taken and the free map is empty
       for 53 to 84 cycles in every run, and the sequencers wait for
       descriptors. At commit 4328eb1 the words that these runs lost (4 and
       5 on seeds 1 and 2) went at least 99 cycles before the map emptied,
       behind DESCs that waited for the store while the release engine read
       the streamed sections (F5). With F5 fixed (commit eff384f), 1 word is
       lost on seed 1 and none on seeds 2 to 5, on a port whose sequencer
       waits 217 cycles for descriptor grants while the pool is empty. With
       the bench of commit 184fff9, of 20 to 36 frames on seeds 1 to 5 only
       31 frames on seed 2 loses a word. The
       descriptors are the buffer's capacity in sections, fixed by the SRAM
       sizes of the requirements. Listed as ``bench_desc_burst`` and in the
       README's open items.
     - ``make bench-desc-burst`` (31 frames a port at ``HOLD`` 7 with 64 ns
       slots, seed 2; fails, listed; Testbench plan, Frame ends behind a
       stream of short frames)
   * - F5
     - The store's two short writes a cycle are the burst's rate with no
       margin, the release reads go first, and the 3- and 7-page mix needs
       2.12 half writes a cycle.
     - Text corrected, confirmed, and fixed. With a release backlog of
       2-beat sections streaming beside the frame ends of all eight ports,
       the store wrote one short descriptor a cycle, and 39 and 30 words were
       lost (seeds 1 and 2, commit 4328eb1) with at least 54 descriptors
       free. The 3- and 7-page mix leaves no pages for a backlog within
       ``QUOTA`` 128, so the run closes 1-page sections. A release read of
       the walk register's short descriptor now takes only the SRAM that
       holds its head (commit eff384f, plan, Frame ends back to back), and
       the case loses no word on seeds 1 to 5.
     - the tod_step run's burst at ``HOLD`` 7 with 64 ns slots, which
       streams 12 backlog frames a port beside it (15 words lost with the
       store of commit 373e8e9), and ``make bench-store-release`` (seeds 1
       to 5 pass; Testbench plan, Descriptor writes beside a streaming
       release)
   * - F6
     - A DESC leaves the FIFO head before its descriptor is written, so a
       read of the descriptor could meet its write.
     - Read in the RTL: a reclaim read is granted only when no link waits to
       write, and the head map is set in the cycle after a write's grant,
       before any read that follows sees it. A release read had no such
       guard: a COMMIT could reach the wheel while its descriptor waited.
       Fixed (e93fa0b): a commit leaves for the wheel only once no
       descriptor of its port waits for the store.
     - RTL assertion in ``desc_store``: no release read of a descriptor that
       a link waits to write, in every bench run
   * - F7
     - "Next link" names both the wheel's list link and the descriptor's
       link to D1.
     - Text corrected: the reclaim engine follows the descriptor's next
       field (bits 99:92) of a continued descriptor only.
     - the errors run's seven late 2 KB sections a port
   * - F8
     - A FREE of type 2 waits at its head for the set's one mark a cycle, up
       to about 8 cycles on eight ports, and the engine's margin is about 3
       to 4 times, not 5. "Where requests meet" has no row for the set.
     - Text corrected, and a row added.
     - the errors run's late sections (no word lost, seeds 1 to 5)
   * - F9
     - The commit bound is about 342 cycles (330 ns), not 320 ns; the rule
       with 320 ns gives ``HOLD`` 6 for 64 ns where the table says 7.
     - Text corrected to 330 ns; the table stands. The tod_step run files
       every section at ``HOLD`` 7 with 64 ns and 4 with 128 ns, and counts
       every drop at ``HOLD`` 2 with 64 ns.
     - the tod_step run's three frame-end bursts
   * - F10
     - Stale figures: a 60-byte section now takes 0.71 messages a cycle,
       not 0.83; the reassembly row still says FREE for everything.
     - Text corrected.
     - the workload run
   * - F11
     - A 49-bit FIFO entry against 2 + 16 + 32 bits.
     - Text: WRITE and DESC drop their always-zero tag bit 15 and COMMIT
       its always-zero bit 6; FREE keeps its type, count and first page.
       Read in the RTL.
     - every run
   * - F12
     - A D1 with no page would list 8; when the ninth page opens is not
       stated; a page taken for a held word that is dropped would leave the
       grant count wrong.
     - Read in the RTL: a page is taken with the WRITE of its word 0, and
       D0 is written when the ninth page is taken, so D1 holds at least one
       page (an RTL assertion in ``section_end``). Text added.
     - assertion in every bench run
   * - F13
     - What an rx or core reset does to the words in the receive FIFO is not
       stated in the reviewed sections.
     - Unchanged in release 1.1; the reset runs sweep every cycle of a word
       through the receive FIFO (Testbench plan, Resets). Not re-reviewed.
     - the reset_rx run's FIFO sweep
   * - F14
     - The state that a core reset clears in the new units is not listed.
     - Read in the RTL: the reclaim set, the engine, the FREE registers, the
       commit queues, the head map and the credit stages reset. Text added.
     - the reset_core and reset_min runs
   * - F15
     - The options table contradicts itself on the wider link and gives
       no utilization for the chosen option.
     - Text corrected with the layout trial's figures.
     - none

The reviewer worked these without finding a fault: the DESC packing, the
2-page burst on one port, the credit loop, the commit queue of 17 a port
draining, link order against frees, the release and reclaim engines never
holding one page, a section dropped between D0's job and its end, the
long-drop arithmetic and the job queue's area. The reviewer did not work the
release latency with the head and tail halves, the pins, floorplan and
timing, bank fairness, the context pipeline and the LONG_DROP stop at 16
pages.

Review of the descriptor store's shared read cycle
--------------------------------------------------

The store's write beside a release read of a short descriptor (design
specification, Frame ends back to back, and the interface specification,
Descriptor) went before one reviewer who had no part in it, at commit
0da070f, with the requirements and those sections, and then the RTL of the
change to check the conclusions. The reviewer ran the bench on copies of
the commit, with a checker of the reviewer's own in ``desc_store`` that
kept a copy of both SRAMs and both maps and compared every release and
reclaim read, a bench option that made the first frame ends of the
commit_hold run long, and two mutants of the store. None of these copies
is kept. The checker failed on a bad input (4 errors with ``read_b_only``
taken out of the head select) and saw no mismatch in the fourteen runs of
seed 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Row
     - Finding
     - Resolution
     - Test
   * - F1
     - A short head in B read while A takes a write: the head comes from B
       through ``read_b_only``, and the tail fields hold the other SRAM's
       old contents, or X where that address was never written. Nothing
       reads them: the issuer stops at the page count, the next field is
       read only when continued, and reclaim reads take both SRAMs.
     - Confirmed correct (RTL and the checker's runs, 42 reads beside a
       write in bench-store-release and 103 in tod_step).
     - the tod_step run's backlog phase; ``make bench-store-release``
   * - F2
     - The long bit is set when the head is written in A, whichever half
       goes first, and ``link_rx`` holds the COMMIT until both halves are
       written, so no descriptor is read before it is whole. The RTL comment
       says the tail comes in the same cycle or later; the tail went first
       49 times in the fragments run of seed 1.
     - Confirmed correct. The comment is wrong and is to be corrected with
       the next change of the store's RTL. The rule that a COMMIT acts only
       after its descriptor is written is now stated in the interface
       specification (Link, Messages).
     - the fragments and workload runs catch a store that never sets the
       long bit (reviewer's mutant)
   * - F3
     - Every head write updates both maps, on all three paths. A stale long
       bit is safe but costs rate: a mutant that never clears it is caught
       only by the fragments run of seed 1, through 7 lost words, and
       passes the workload, tod_step and reset_apb runs.
     - Confirmed correct for the data. A bench check now compares the
       long map, taken as each release read is issued, with the length and
       continued bits of the descriptor that lands, at walk reads and at
       every other release read. It runs in every ``tools/bench_run.sh``
       run but not in the sign-off's bench, because it reads the design's
       nets. The twelve runs pass it on seeds 1 to 5 (commit ff1a525). A
       store that never clears the long bit fails 32 of those 55 runs with
       it and 1 without it (fragments, seed 5), and one that never sets it
       fails 41 and 13. The prefetch and tod_step runs read no long
       descriptor and pass both.
     - the descriptor map check (Testbench plan, Descriptor map check)
   * - F4
     - ``fetch_start`` implies that no walk is under way and ``fetch_walk``
       that one is, so the two never meet and the term ``!fetch_start`` in
       ``desc_read_walk`` is redundant, and a mutant that drops it cannot be
       caught. The lookup is off the SRAM outputs, but ``desc_read_walk``
       still depends on them through ``desc_continued``, the shape that
       ``release_read_valid`` had before.
     - Confirmed. The term stays until the next change of the release
       engine, and a mutant of it would survive as an equivalent mutant.
       The top's timing passed in the closing run r019, whose worst setup
       path (+24.7 ps at SS) is elsewhere.
     - none (equivalent); timing in r019
   * - F5
     - Reclaim reads, prefetch, slot-start and second-descriptor reads and
       long walk reads still take both SRAMs.
     - Confirmed (RTL).
     - none needed
   * - F6
     - Every new register resets, and the four reset runs pass with the
       checker, but no run is shown to reset the core during a walk read
       with writes pending.
     - Open: no run is known to hit that cycle.
     - the reset_core and reset_min runs (cycle not shown)
   * - F7
     - A release read of a descriptor that a link is still writing was never
       seen, in any run, by the checker or the RTL's assertion.
     - Confirmed (runs).
     - the store's read-after-write assertion in every run
   * - F8
     - The store's rate is in halves: two in an idle cycle, one beside a
       short walk read, none beside a read that takes both. A long
       descriptor takes both SRAMs, so frame ends of 5 to 8 pages write one
       descriptor a cycle, and 13 of 25 frame ends a port at 5 pages lose
       words (6 and 1 on seeds 1 and 2, with or without the change; 87 and
       81 with a release backlog, 116 and 126 before the change).
     - Confirmed and open. The derivation now counts halves (Frame ends
       back to back), and the case is listed as ``bench_long_ends``.
     - ``make bench-long-ends`` (fails, listed)
   * - F9
     - The fragments run fails on seed 5 at commit eff384f: port 0's
       FRAMES_OK reads 239 of 240. The port's last COMMIT leaves after the
       bench has started to read its counters, 420 ns after the port's last
       word, because a partition counts a frame as it sends the COMMIT,
       which can wait in the job queue.
     - Confirmed and fixed in the bench: FRAMES_OK is read again every 100
       ns until it reaches its count, for up to 2 us. The fragments run
       passes seeds 1 to 5, and a copy of the RTL that misses one count
       per port fails it.
     - the fragments run, seeds 1 to 5
   * - F10
     - The plan gave 21 words lost in the tod_step run with the store of
       commit 373e8e9; the reviewer measured 15, 14, 14, 9 and 12 on seeds
       1 to 5.
     - Text corrected to 15 (seed 1).
     - the tod_step run
   * - F11
     - The residency arithmetic subtracts the grant queue's 4 descriptors
       twice: a port has 27 descriptors for 60-byte sections, not 23, so
       ``HOLD`` can be 8 with 64 ns slots, not 6.
     - Text corrected (Buffer residency and the workload mix).
     - none
   * - F12
     - The resource table and the interface specification should say that
       the shared cycle is for walk reads and which halves the free SRAM
       takes. ``+cut_pages=37`` is not a bench option.
     - Text corrected.
     - none

The reviewer ran no synthesis or timing, no four-state run and no mutant
draw of the sign-off.

Review of the page map's free lanes
-----------------------------------

This section reviews a proposed change that release 1.1 does not carry: the
page map that frees two whole FREEs a cycle, on branch ``trial/page-free-rate``
(design specification, Frame ends back to back, Options). The reviewed
sections are on that branch. The page map's free side of the trial branch (design specification, the top
units, Frame ends back to back with its derivations and the Options table,
and the interface specification, Link and Where requests meet) went before
one reviewer who had no part in it, at commit 15fda9a, with the requirements
and those sections only. The reviewer worked the cases below by hand from
the text. No figure in the table was measured, and every row is open.

.. list-table::
   :header-rows: 1
   :widths: 6 58 8 28

   * - Row
     - Finding
     - Resolution
     - Test
   * - F1
     - A section of 5 to 8 pages with no written descriptor sends two FREEs
       of type 0, so 4-page sections are not the worst burst. With 25 late
       5-page sections a port (125 pages, inside the default ``QUOTA`` of
       128 when ``PAGE_CAP`` is 125 or more), a frame end needs 1 or 2
       WRITEs and 2 FREEs, which fit its 4 link cycles. The eight ports then
       bring 400 FREEs in 100 cycles, 4 a cycle against the lanes' 2, and
       the section's own formula leaves 200 FREEs, 25 a port, against 12
       link FIFO entries. At the sizing mix's ``PAGE_CAP`` of 96 the worst
       is 17 sections of 5 pages and 8 of 1 page a port (93 pages, 42
       FREEs), 3.4 FREEs a cycle and about 17 a port left at the end. One
       port alone needs 0.5 FREEs a cycle, exactly the holding register's
       rate, so "twice the rate that its port needs" holds only up to 4
       pages. This is a defect of the derivation, and the arithmetic
       predicts lost words at the chosen rate.
     - Open
     - ``make bench-drop-short`` with 25 late 5-page sections a port at
       ``PAGE_CAP`` 125, and with the 17 and 8 mix at ``PAGE_CAP`` 96, on
       all eight ports and on one port alone, seeds 1 to 5, counting
       ``RX_OVERFLOW``
   * - F2
     - With 25 late sections of 1 to 4 pages on all eight ports, each lane
       takes exactly the 1 FREE a cycle that its four ports bring, so the
       lanes run with no margin. A FREE waits at most 3 cycles for its lane
       and 1 for the holding register to load, about 4 cycles at the FIFO
       head. The burst carries at most 0.75 messages a cycle, so 6 credits
       are in flight and 6 spare, which covers 8 cycles of head wait. About
       one FREE and three later messages wait a port, and the job queue
       stays empty. One port alone needs 0.25 FREEs a cycle against the
       register's 0.5. Confirmed correct. Any FREE beyond the 200, such as
       a whole frame dropped behind the frame ends or a FREE held by an
       older WRITE while a slot streams, is not drained until the burst
       ends.
     - Open
     - ``make bench-drop-short`` at 25 sections of 4 pages, seeds 1 to 5,
       with the longest wait of a FREE in its holding register reported
       (at most 4 cycles expected), alone and with a release backlog
       streaming beside it
   * - F3
     - With traffic on ports of one parity only (for example ports 0, 2, 4
       and 6), the burst of F2 brings 1 FREE a cycle to one lane, its full
       rate, while the other lane is idle. That holds, with no margin. In
       the 5-page burst of F1 the one lane meets 2 FREEs a cycle against
       1, where two lanes that could take any two of the eight ports would
       meet the rate. Confirmed correct up to 4 pages a section, and a
       defect in the F1 case, because the split halves the rate whenever
       the two groups are loaded unevenly.
     - Open
     - ``make bench-drop-short`` with only the even ports sending, at 4-page
       and at 5-page sections, seeds 1 to 5
   * - F4
     - A FREE acts only after every older WRITE of its port is granted, and
       a lane frees its pages in the cycle it takes them, so the page leaves
       the map after the last WRITE's bank grant and can reach a bank again
       only through a new grant, the link and a WRITE, several cycles
       later. A drop cannot race its own WRITEs at the top. Confirmed
       correct. Messages says that a section's DESCs and WRITEs come before
       its COMMIT or its FREE of type 2, but not that every WRITE of a
       section dropped with no written descriptor (the held last full word
       and a partial last word) comes before its FREE of type 0, or that
       such a section sends no DESC. A WRITE after that FREE would land in
       a page that may already be granted to another port. This is a gap in
       the text.
     - Open
     - a link monitor check that no WRITE of a port names a page between
       that port's FREE of it and the page's next grant, in the drop runs
       and the errors run (sections ending in a partial word), and with an
       rx reset in mid-fragment
   * - F5
     - A page is freed when the read of its last beat is issued, and it can
       be granted from the next cycle, but a new WRITE to it needs a grant
       to a partition, the link stages and a bank grant, by which time the
       read has left the bank. The lanes do not change this path. Confirmed
       correct.
     - Open
     - an assertion that no bank write lands in a page while a read of it
       is outstanding, in the workload run
   * - F6
     - A page is held by one section and freed by exactly one of the release
       engine, the reclaim engine or its port's FREE. The two FREEs of a
       5 to 8-page section come from one port, so they use one lane in
       different cycles. No two lanes can name one page in a cycle, and a
       free and a grant of one number cannot meet because grants use the
       map from the start of the cycle. Confirmed correct. Where requests
       meet should say that two frees never name one page, as it does for
       the other pairs. Page 0 is also the filler of a FREE's unused page
       fields, so a lane that decoded a field beyond count + 1 would free
       page 0 while another section holds it.
     - Open
     - an assertion that no free names a page that is already free, in
       every run, and a case in which page 0 is held by a committed section
       waiting for its slot while drops of 1 to 3 pages pass on both lanes
   * - F7
     - A port gets at most one FREE a cycle (its parity's lane) and the
       lane 0 page, so its quota count takes off up to 5 pages, as stated,
       and the 9 pages of one cycle belong to at least two ports. The count
       can take a grant in the same cycle. Confirmed correct. The changed
       text names no count of free pages for the block. If one exists it
       must take 9 frees and a grant in one cycle.
     - Open
     - a port held at its ``QUOTA`` while one of its 4-page FREEs and a
       release free of one of its pages leave in the same cycle, checking
       that grants resume and its held pages never pass ``QUOTA``, and a
       drop run that ends with every page back in the map
   * - F8
     - A core reset in mid-burst drops the FREEs that the top holds, which is
       right because both maps become all free, and no partition can send
       a FREE again before the 256-cycle sweep and its first grant. The
       reset table lists the FREE registers, the free maps, the reclaim set
       and the credit stages among what the reset clears, but not the
       receive FIFOs, the forward link stages, the quota counts, the grant
       queues or the lanes' round-robin pointers. A FREE left in a receive
       FIFO or a forward stage would take pages off a quota count that
       starts from 0. This is a gap in the text. The reset table names no
       core reset of one partition alone, so in the text read that case
       does not arise.
     - Open
     - the reset_core run with ``core_rst_n`` asserted while FREEs of type 0
       sit in a forward link stage, a receive FIFO head and a holding
       register waiting for its lane, then every port filled to its
       ``QUOTA`` after ``init_done``, with its first WRITE in the first
       cycle that its grant allows
   * - F9
     - An rx reset of one port ends its fragment bad, and the partition
       frees that section behind its older messages. The core side goes on,
       so the FREEs that the top holds are taken, and the new FREE takes its
       lane like any other. In the F2 burst it is one FREE more than the
       lanes' rate and drains after the burst. Confirmed correct.
     - Open
     - ``rx_rst_n`` of one port in the middle of ``bench-drop-short``, in a
       cycle in which its FREE waits for its lane, checking that every page
       returns and the other ports lose no word
   * - F10
     - Lane 0 serves the release engine first. The section gives the
       release engine's frees as up to 0.25 a cycle, but 2-beat sections
       (60 to 64 bytes) free a page every other cycle, 0.5 a cycle. Two
       frees in consecutive cycles need a page with one beat, which only a
       section's last page can be, so while a slot streams the reclaim
       engine waits at most 2 cycles for the lane and gets at least half of
       the cycles. A 16-page section then takes it about 40 cycles (8 for
       two reads and up to 32 for the pages), not 24, and eight ports that
       end one every 700 cycles use 320 of them, so the engine keeps up
       about two times over, not three to four. Its reads come last at the
       descriptor SRAMs, after the release reads and every link write, so
       during a frame-end burst, while the store writes two halves a cycle,
       it reads nothing. The text gives no rate for the release engine's
       frees when it drops a late slot. If that is one page a cycle, lane 0
       is closed to the reclaim engine for the whole drop. The 0.25 is an
       error in the text, and the late-slot rate and the read wait are
       gaps. The move from behind the FREEs to lane 0 removes the wait for
       a FREE burst, which is confirmed.
     - Open
     - ``make bench-drop-tails`` with a backlog of 2-beat sections
       streaming, and with a late slot dropped beside it, reporting the
       cycles the reclaim engine waits for lane 0 and for an SRAM read
   * - F11
     - A dropped 9-page section (D0 written, D1 of one page) in the
       shortest frame ends needs 1 or 2 WRITEs, one DESC and one FREE of
       type 2, so each port can send a FREE of type 2 every 4 cycles, 2
       marks a cycle for the block against the reclaim set's 1. ``QUOTA``
       128 holds 13 or 14 such sections a port (10 at ``PAGE_CAP`` 96), 80
       to 112 marks in 40 to 56 cycles, and at the end 5 to 7 FREEs a port
       still wait. Each port then gets a mark every 8 cycles and its FIFO
       head waits 8 cycles a FREE, all of its spare credit, and drops at
       append go first and can take every other mark. Short drops between
       the long ones wait behind them in the same holding register, so the
       two lanes do not help them. The text's "within about 8 cycles with
       all eight ports dropping at once" holds for one drop a port. This is
       a defect of the derivation. The mark rate is the same shortfall that
       the change removes for FREEs of type 0.
     - Open
     - ``make bench-drop-tails`` with 10 to 14 late 9-page sections a port
       ending in 12-byte frames on all eight ports, alone and alternating
       with 1-page drops, seeds 1 to 5, counting ``RX_OVERFLOW`` and the
       longest wait of a FREE of type 2
   * - F12
     - After the F11 burst about 100 long sections are marked, holding about
       900 pages and 200 descriptors. The engine takes them one at a time
       at about 17 to 26 cycles each (two reads and nine pages at half to
       full lane rate), so the last is freed about 1.6 to 2.5 us later, and
       later still when its reads wait behind a burst of DESCs. New traffic
       on eight ports takes about 0.19 pages a cycle against the 0.35 or
       more that the engine returns, so the pool refills. The order in
       which the engine takes marks from the 256-bit set is not stated. With
       a fixed find-first a high-numbered mark waits until the set empties.
       The text does not derive the engine's worst wait or how long marked
       pages and descriptors stay out of the pool. This is a gap in the
       text.
     - Open
     - the F11 case, reporting the reclaim set's largest occupancy and the
       longest time that one mark stays set
   * - F13
     - The change adds 4,246 cells at the top in synthesis (74,063 against
       69,817, which is not r019's 69,790) with no area, utilization or
       timing figure and no layout. From r016 to r019, 1,834 cells moved
       the top by about 0.1 point, so this is roughly 0.1 to 0.35 point
       above 52.4%, to be set against the one point that the plan allows
       the top. The new free path (round robin over four ports, a 4:1 mux
       of holding registers, a masked 10-bit decode, a 9-input OR into
       1,024 map bits and their summary level, and a subtract of up to 5
       from a quota count) must settle in one core cycle, with each page
       number fanning out across the whole map. The Options table's chosen
       row still gives 67,956 cells and 52.3%, and its "the same" now reads
       as the new trial. The bench figures name the bench commit but not
       the RTL commits of the two variants, and the cell counts name no
       run. This is a gap in the text.
     - Open
     - the CI flow through global placement of the top and ``signoff run
       --early`` on it, with the worst path into the page map and the top's
       utilization, recorded as a run in ``runs/``
   * - F14
     - Where requests meet gives each lane's choice as round robin among its
       four ports but not where the round robin starts (the bank row says
       from the port after the one it granted last). The order of frees
       decides which numbers the find-first grants next, and those are seen
       on the grant wires. The row needs either the rule or a statement
       that the numbers granted are not specified. This is a gap in the
       text.
     - Open
     - none beyond the text (a bench that predicts no page numbers)

The reviewer read the requirements and, at commit 15fda9a, the top units
list, Frame ends back to back with its derivations and Options table, and
the first part of Buffer residency and the workload mix in the design
specification, and in the interface specification the Link section
(Messages, Descriptor, Pages, Grants and slot time), Resets at the ports and
Where requests meet. The reviewer did not read the RTL, the testbench, the
rest of either specification (among them Deadlines and release, Resets and
the registers), ran no simulation, synthesis or timing, and built no model.
