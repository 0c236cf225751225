=============================
Ulua-FHR design specification
=============================

Ulua-FHR is the upstream fronthaul reassembler of an eight-port 50G-PON OLT,
built in ASAP7 with a core clock of 1,036.8 MHz. Radio sites send uplink IQ
over the PON, and each of the OLT's eight PHYs hands us its FEC-corrected
bursts. A port partition captures the bursts, delineates the XGEM frames in
them, rebuilds the Ethernet frames that the sites cut across XGEM frames and
bursts, and checks the eCPRI sequence of every flow. The sections it finds
(one eCPRI IQ message each, the Ethernet frame without its FCS) go to the top
over a credit link. The top writes them into sixteen SRAM banks, files each
under a release slot in a timing wheel, and streams it to the packet engine
when that slot falls due. Sections that would leave after their deadline are
dropped and the next section of the flow carries a gap mark.

Everything seen at the pins and registers is specified in the interface
specification. This page covers the structure, the clocks, the resets, the
floorplan and the sizes that follow from them.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 14 32

   * - Level
     - Module
     - Copies
     - Planned cells
     - Holds
   * - Port partition
     - ``fhr_port`` inside ``fhr_port_south`` (``u_port_0`` to ``u_port_3``)
       and ``fhr_port_west`` (``u_port_4`` to ``u_port_7``)
     - 8
     - 26,000
     - capture, receive FIFO, delineation, reassembly, flow table, link
       transmitter, registers
   * - Top
     - ``fhr_top``
     - 1
     - 56,000 (see Top size)
     - link receivers, write crossbar, allocators, 19 SRAMs, timing wheel,
       release engine, APB bridge

The partition is hardened twice from one RTL because ports 0 to 3 abut their
PHYs on the bottom die edge and ports 4 to 7 on the left edge, and a
standard-cell block is never rotated. The two wrappers differ only in pin
sides. The sizing parameter is ``CONTEXTS`` (reassembly contexts and flow
entries per port). It was planned at 32 and may be set from 16 to 48. Trial
synthesis of ``fhr_port_south`` (run r001) gave these counts, and we set
``CONTEXTS`` = 25, the count nearest 26,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``CONTEXTS``
     - Cells
     - Flops
     - Against 26,000
   * - 24
     - 25,251
     - 10,577
     - -2.9%
   * - 25
     - 26,266
     - 10,893
     - +1.0%
   * - 26
     - 26,729
     - 11,209
     - +2.8%
   * - 28
     - 27,894
     - 11,841
     - +7.3%
   * - 32
     - 29,813
     - 13,105
     - +14.7%

Each context costs about 520 cells and 316 flops. The section Top size gives
the top's planned size and where its cells go.

Data flow
=========

A burst runs from one PHY burst start to the next. It carries a burst header,
XGEM frames back to back and a BIP-32 trailer word. The partition units work
on it in this order.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Clock
     - Operation
   * - ``rx_capture``
     - rx_fwd_clk
     - 18 rising-edge and 18 falling-edge flops at the pins, and a packer
       that makes 32-bit words from valid halves and marks the first and last
       word of a burst.
   * - ``rx_fifo``
     - both
     - Asynchronous FIFO of 32 words of 34 bits, Gray pointers through
       3-stage synchronizers. The write side fills at 0.75 of the rate at
       which the core side can read.
   * - ``xgem_delineator``
     - core_clk
     - Checks the burst header HEC, extracts and checks XGEM headers, skips
       idle frames, accumulates BIP-32, and discards the rest of a burst
       after a header error.
   * - ``reassembly``
     - core_clk
     - ``CONTEXTS`` contexts found by a CAM on the XGEM port ID. A context
       holds the byte residue, a running CRC-32, the parsed Ethernet and
       eCPRI header fields, the first fragment's slot time, up to eight page
       numbers and, from the ninth page on, its descriptor numbers. It takes
       a page with the WRITE of the page's word 0, and D0 and D1 with the
       ninth page, so D1 always holds a page. Ends without a commit free
       the pages in FREEs, or write D1 and free the section by D0.
       Fragments pass a lookup stage and two update stages (see Context
       pipeline below).
   * - ``section_end``
     - core_clk
     - Takes each frame end, kill and first descriptor of a long section
       from reassembly as a job, checks it and decides it in the next cycle,
       and keeps up to ``JOB_QUEUE`` decided jobs. It sends their
       descriptors (1 to 3 DESCs each), COMMITs and FREEs in order, each
       job starting in the cycle after the last message of the one before.
       A drop frees its pages in FREEs of up to 4 pages, or writes D1 and
       sends one FREE of D0 when D0 is written.
   * - ``flow_table``
     - core_clk
     - ``CONTEXTS`` entries found by a CAM on the eAxC ID, each with the next
       expected SEQ_ID. Read once per completed frame. Only a committed
       section advances it.
   * - ``link_tx``
     - core_clk
     - Sends WRITE, DESC, COMMIT and FREE against credits, keeps the page and
       descriptor grant queues, and receives the slot time. Section words go
       first and the other messages take the cycles between them, because
       the port bus cannot be held while a section's end messages can wait.
   * - ``port_registers``
     - core_clk
     - Configuration and counters on the cfg bus.

The partition has no SRAM. It writes every word of a section straight to its
final place in the top's buffer while the frame is still arriving, using
pages and descriptors that the top granted ahead of time. A good frame end
writes the descriptor and commits it. A bad one frees what the section held.

Context pipeline
----------------

A fragment header finds its context in a lookup stage, a CAM over a small
directory (valid, port ID and the context's place in opening order), which
opens, touches and closes contexts there and then. Behind it, two update
stages each keep a slice of the context in a working register, the byte
residue in one and the pages, descriptors, CRC and parsed fields in the
other. A stage loads its slice when a header passes and writes it back when
the next header passes. A header for the context that a stage already holds
takes the working register instead of the table entry. Two rules keep
fragments and context ends in order.

* The lookup sees every context that the fragments ahead of it opened or
  closed, including fragments still in the update stages. Two fragments of
  one port ID a few cycles apart therefore share one context, two port IDs
  never take one free context, and a port ID never holds two contexts. A
  lookup that missed a context opened in flight was a counterexample of the
  pipeline model (Protocol models).
* Age-out and the page-cap reclaim end one context at a time, and neither
  writes the context table. A kill of a context that no update stage holds and
  that no event between the lookup and the second update stage names (a queued
  header or kill, the stage register, or the fragment still in the lookup) is
  made beside the pipeline. The lookup closes the context in a cycle of its
  own, the slice is read through the second stage's table port, and the end
  job goes to the sequencer in a cycle in which that stage sends none. A frame
  that waits there for a page therefore never holds the close back, and the
  close returns the pages that the frame may wait for. Any other kill enters
  the pipeline in a cycle without a fragment header and follows the events
  ahead of it. A fragment whose header passed the lookup before the kill still
  belongs to the old context and the kill follows it. A later fragment of that
  port ID finds no context and starts a new frame, which ends bad. In the
  model, a reclaim written straight into the table let a fragment continue a
  context whose pages were already freed. An rx reset ends the fragment being
  received as an aborted frame.

The test for a kill beside the pipeline is registered and used a cycle later,
so that the delineator's ready still depends on registers only. A header taken
by the lookup in that cycle is the only event that can pass unseen, and it
defers the close by one cycle. An age-out is therefore closed at most
``CONTEXTS`` + 2 cycles after the idle time passes ``AGE_LIMIT``. The scan
compares the context within ``CONTEXTS`` - 1 cycles, and the kill register,
the registered test and a deferring header add one cycle each. A reclaim is
closed 3 cycles after the page that asks for it (the request, the victim and
the test). Fragments close contexts in at most two cycles in a row (an aborted
end and the next header), and each such close holds the victim back a cycle
for the rank update. With a deferring header the reclaim is closed at most 6
cycles after the page. Each close waits for the one before it, and for room in
the job queue for that one's end job.

A frame end hands its context's pages, descriptors, CRC, residue and parsed
fields to ``section_end`` as a job, and the context is free again at once.
The sequencer computes the job's checks (the CRC over its last bytes, the
length and the deadline) and looks up its flow in the cycle that it takes it,
and it compares and decides in the next.
It takes a job at most every other cycle, so that each lookup sees the
flow-table update of the job before, and the second update stage waits while
the queue is full. The queue is sized in Frame ends back to back below.

The top units are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Operation
   * - ``link_rx`` (8)
     - One register stage each way along the arm, and a receive FIFO
       of ``LINK_FIFO_DEPTH`` entries of 49 bits (WRITE and DESC drop
       their always-zero tag bit 15, COMMIT its always-zero bit 6, FREE
       keeps its type, count and first page) stored as four interleaved
       columns. Its four oldest entries form the write window, with one
       lane per bank mod 4. Each lane offers the oldest unwritten WRITE of
       its banks in the window, and entries retire in order, up to four a
       cycle. DESC, COMMIT and FREE act only at the head of the FIFO (see
       Link order below). Descriptor assembly from 1 to 3 DESCs, a FREE
       register that hands the allocator all of a FREE's pages at once or
       marks its descriptor for reclaim, and credit return.
   * - ``write_crossbar``
     - Per bank an arbiter (release read first, then round robin over the
       ports whose receive FIFO is at least half full, then round robin over
       the rest), a registered grant, an 8:1 data and address mux, a (39,32)
       SEC-DED encoder and input registers at the bank pins. Bank b hears
       only lane b mod 4 of each port, so a port can win four banks in one
       cycle and the mux stays 8:1.
   * - ``page_allocator``
     - 1,024-bit page free map and 256-bit descriptor free map with
       two-level find-first and a candidate in each of two ways, up to two
       page and two descriptor grants a cycle, per-port grant queues and the
       per-port page quota. The page map takes every page of four FREEs a
       cycle, one from each pair of ports p and p + 4, beside the release
       engine's page and the reclaim engine's page. The descriptor map takes
       one free a cycle, the release engine's first. A 256-bit reclaim set
       takes the descriptors
       of FREEs of type 2 and of drops at append, one a cycle, and the
       reclaim engine reads each marked descriptor, frees its pages and
       itself, and follows its next link. A port's grant queue is
       refilled as it is used. A page counts as used at the WRITE of its
       word 0, and descriptors by the ``taken`` field of a first DESC
       (2 for a D0 that took D1 with it, 1 for a single descriptor, 0 for
       D1's own DESC). A FREE never counts, so a bad long frame leaves no
       count behind and open long sections holding their D1 do not starve
       the queue.
   * - Descriptor store
     - ``u_desc_a`` and ``u_desc_b`` at one address make a 128-bit
       descriptor. The reclaim engine reads a marked descriptor to free its
       pages.
   * - ``timing_wheel``
     - ``u_wheel`` holds 256 slot entries (head, tail, count and the gap
       mark of the head section). The entry of the next slot to start is
       taken out early into an open-slot register and cleared, so an entry
       never holds a list from an earlier lap and needs no lap bits. A
       256-entry register file beside it holds each descriptor's next link
       and the gap mark of the section it links to, so that an append needs
       no read of the descriptor SRAMs. Takes and appends pass a two-cycle
       pipeline (read the entry, write it back), one at a time, with commits
       waiting in each port's ``link_rx``, in a holding register behind a
       queue of ``COMMIT_QUEUE`` = 16. Two pending-gap bits per
       port and flow entry.
   * - ``release_engine``
     - Finds due slots, walks each list in commit order, reads half rows,
       drops late slots and frees pages and descriptors. Each word is
       corrected as it arrives from the banks and enters a six-entry beat
       buffer in front of the 256-bit stream with its error flags. A page is
       freed when the read of its last beat is issued to the banks.
   * - ``apb_bridge``
     - APB3 on pclk, a handshake into core_clk, the top registers and the
       cfg bus to the partitions. The answers of each arm's four partitions
       are registered at the bridge.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 22 14 14

   * - Instances
     - Macro
     - Count
     - Size (um)
     - Power for IR
     - Holds
   * - ``u_bank_0`` to ``u_bank_15``
     - fakeram7_2048x39
     - 16
     - 20.33 x 166.6
     - 7 mW each
     - 1,024 pages
   * - ``u_desc_a``, ``u_desc_b``
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 3 mW each
     - 256 descriptors
   * - ``u_wheel``
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - 2 mW
     - 256 slot entries

A page is 128 bytes, that is 32 words of 32 bits. Word w of page p sits in
bank (w + 8 x p[0]) mod 16 at row {p, w[4]}, so a page is two 64-byte rows
across all sixteen banks and an odd page starts in the upper half of the
banks. A 32-byte beat is eight consecutive words and always lies in one half
(banks 0 to 7 or 8 to 15). The release engine reads exactly that half row for
each beat, so the other eight banks stay free for writes in that cycle.

Every bank word carries seven SEC-DED check bits. The kit's SRAM models merge
a write into the old word, so the RTL always writes whole words, and it uses
read data only in the cycle after a read.

Deadlines and release
=====================

The slot time is the time of day in nanoseconds shifted right by
``SLOT_SHIFT`` (6 to 10, slots of 64 ns to 1,024 ns), 16 bits wide. The top
registers the time of day once at its pins and broadcasts the slot time to
every partition each cycle.

Each section carries two slot times from its partition. F is the slot time
when its first fragment arrived and C the slot time when its frame completed.
Its deadline is F + ``BUDGET`` and its release slot is R = C + ``HOLD``, both
per-port registers. The partition drops a section as late when R falls after
its deadline. Filing by completion spreads a burst's sections over the slots
in which they complete, and a small ``HOLD`` keeps their time in the buffer
short. Keying the deadline to the first fragment lets a frame cut across a
site's bursts wait for the site's next burst.

The top appends each committed section to the tail of wheel slot R, so the
sections of one slot leave in commit order. Let N be the next slot the
release engine will start. The top accepts an append when R is 0 to 255
slots after N and otherwise drops the section there and frees it. The
release engine starts slot N once the slot time has reached it and every
section of the slot before it has been issued to the banks. N moves on by one
as the slot starts, and the engine walks the list and streams every section.
It never skips a slot. While the packet engine holds TREADY low the stream
stops inside a slot, so the next slot cannot start. If the engine starts a
slot more than ``GRACE`` slots after the slot fell due, it drops the slot's
sections instead. A drop after the partition's sequence check sets a
pending-gap bit so that the flow's next section carries the mark.

The release latency is at most 9 core cycles from the later of the first
cycle in which the registered time of day shows slot N due and the cycle
after the previous slot's last beat. To meet it the engine reads slot N's
wheel entry and head descriptor before N falls due.

Sizes and margins
=================

The figures in this section are arithmetic from the requirements and this
plan, except where a run is named.

Bandwidth and bank operations
-----------------------------

A port delivers 32 bits per rx_fwd_clk cycle, 777.6 MHz x 32 bits =
24.8832 Gb/s, which is 777.6 / 1,036.8 = 0.75 words per core cycle. Eight
ports bring 6 words per core cycle (199.07 Gb/s). The release side moves one
32-byte beat per core cycle, 265.4 Gb/s, which is 1.33 times the input.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Bank operations per core cycle
     - While a slot streams
     - Long-term, workload mix
   * - Writes (8 ports at line rate)
     - 6
     - 6
   * - Reads (one half row of 8 banks per beat)
     - 8
     - 6.0 (0.75 beats per cycle)
   * - Total against 16 banks
     - 14
     - 12

A half-row read leaves the other eight banks free in every cycle, so the
writes always have eight banks against six words. Within a page the beats
alternate between the two halves. Two reads in a row fall on one half only
where a page ends, and three where a section ends in a page of one beat (129
to 160 bytes, for example) and the next section starts on the same half, so
the longest run of reads on one half is 3 cycles. Over longer spans a stream
of sections of four pages or more reads each half in half of the cycles, and a
stream of three-beat sections whose pages all start on one half reads that
half in two cycles of three.
Reading whole rows instead would block all sixteen banks on every read, and
with three-beat sections (65 to 96 bytes) a port would get one write cycle
in three, 0.67 words per cycle against 0.75 arriving.

Write window
------------

Each port's write window is the four oldest entries of its receive FIFO at
the top, with one lane per bank mod 4. A word's bank is (w + 8 x p[0]) mod
16, so its lane is w mod 4. Each lane offers the oldest WRITE of its banks
in the window that is not yet written, and bank b hears only lane b mod 4 of
each port, which keeps its mux at 8:1. A port can thus write up to four words
in a cycle, one per lane, and entries retire in order once written.

The window had two lanes (even and odd banks) at first, and that lost words.
While a slot streams, each half of the banks is read every other cycle, so a
port that has fallen behind can write only in the cycles its half is free,
and other ports take some of those. With two lanes it caught up at two words
per free cycle, which collisions brought close to the 0.75 that keeps
arriving. The first full workload run of the testbench (RTL at commit
8277798) counted ``RX_OVERFLOW`` of 2, 1 and 13 words on ports 0, 2 and 5,
mostly while every port sent only 60 to 96-byte sections. A cycle model of
the crossbar at line rate, which is not kept in the repository, gave a
largest backlog of 9 to 16 words a port with two lanes and 5 to 6 words with
four, against the 12 or so that a partition's receive FIFO holds (below).
The four lanes cost about 86 flops a port.

Link credits and receive FIFOs
------------------------------

Every partition link has one register stage each way in the top, placed
between the partition's link pins and the corner, and every link
signal is registered at the partition pins. The far partitions are about
400 um from the corner, so a stage midway leaves about 200 um of wire for
each cycle. A second stage each way would only add two cycles to the credit
loop and 80 registers a port (640 in all). A credit spent at edge 0 comes
back for use at edge 8.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 0
     - ``link_tx`` spends a credit and loads the message into its output
       register
   * - 1
     - top link stage toward the corner
   * - 2
     - ``link_rx`` writes the FIFO entry and registers its lane's offer
   * - 3
     - earliest bank grant registered, entry retired
   * - 4
     - data at the bank input registers, credit register set
   * - 5
     - top link stage back along the arm
   * - 6
     - partition input register
   * - 7
     - credit counter incremented
   * - 8
     - the credit can be spent again

``link_rx`` returns at most one credit a cycle. Entries that retire together
owe the rest, and since the link brings at most one message a cycle the
owed credits never build up over time.

A port sends at most about 0.76 messages a cycle at line rate. A section of
n words arrives in n + 3 input words (its XGEM header and FCS) and needs n
WRITEs, 1 to 3 DESCs for each of its descriptors and a COMMIT. The highest
rate is that of an 11-page section, 321 WRITEs, 5 DESCs and a COMMIT in 324
input words, or 0.757 a cycle. Sections of up to 2 pages stay below 0.75 (a
60-byte section takes 0.71). Below, r = 0.76.

The receive FIFO at the top, and so the credits, is ``LINK_FIFO_DEPTH`` = 20
entries, which cover the loop and the longest wait of a head WRITE at its bank.

* 6 entries (0.76 x 8) keep a port at its message rate around the loop.
* 14 entries (0.76 x 18) cover the longest wait at a bank, 18 cycles, derived
  below. The four entries of the write window are among them.

A port offers at most one word to a bank at a time, and each bank serves the
urgent ports (below) in round robin from the port after the one it granted
last, so at most seven writes of other ports go to a bank ahead of a waiting
word. Every section starts at word 0 of a page, in bank 0 or 8, so ports that
send the same traffic at the same time all meet there, up to eight at once.
While sections of four pages or more stream, any n cycles that hold at most
one section end read one half in at most n / 2 + 1 of them, with n / 2
rounded up. A bank is then free in 8 of any 18 cycles and takes the eight
writes within 18 cycles, so a head WRITE waits at most W = 18 cycles, and the
port whose word is last in the round waits that long. The other ports then
move on ahead of it at the same pace, and every later bank serves them in the
order in which they reach it, so the port stays up to W behind them for as
long as they send the same traffic. Its credits are held for the loop and
that wait, and it keeps its pace only if r x (8 + W) = 19.8 credits are free
for it, which the 20 entries give. Its words then wait at the top, where the
window writes up to four a cycle once the bank frees, and not in the
partition.

Each bank serves first, after the release read, the ports whose receive FIFO
at the top holds at least half of its entries (10), in round robin, and then
the others in round robin. A port that is not urgent can be passed by urgent
ones more than seven times, but it holds fewer than 10 entries, so with the
loop's 6 its credits are not short. In a round of eight, the port served k-th
has waited about 2k cycles and holds about 1 + 1.5k entries, so only the last
three are urgent afterwards. Where the ports meet again soon (two section
starts close together, as with short first fragments), the port served last
then waits for at most the other two, about 6 cycles, and not for all seven
again.

The partition's own receive FIFO holds 32 words, of which about 4 are taken
by the pointer synchronizers' round trip, so it adds 28 words, 37 cycles of
the port's 0.75 words a cycle. It takes what the credits leave. A section end
sends its DESCs and COMMIT, up to 7 messages, in the cycles of the next XGEM
header and FCS, so the loop and a wait can hold up to about 4 messages more
than the average. A second meeting adds up to 6 cycles to W. A stream of
three-beat sections whose pages all start on one half frees a bank in only 8
of 24 cycles, so a wait behind it also reaches 24 cycles. A wait of 24 cycles
holds 0.76 x 32 = 24.3 credits, and with a section end it puts about 8 words
into the receive FIFO. Words there drain at only about 0.24 a cycle, the
link's spare rate, so the receive FIFO covers one such wait at a time. A port
that stayed 24 cycles behind would send 20 / 32 = 0.63 messages a cycle
against its 0.76, and would lose a word after about 215 cycles. That case, all
ports in step for that long while such a stream is released, is outside this
bound. The workload run measures the wait with every port at line rate
(Verification).

Receive FIFO high-water mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition that runs out of pages or descriptors must not hold its port
bus. The receive FIFO's read side therefore registers a flag while it counts
``HIGH_WATER`` words or more (its synchronized write pointer less its read
pointer), and reassembly and the sequencer give up a frame or section that
waits for buffer while the flag is set (interface specification, Bursts and
XGEM frames). The mark must leave room for every word that can arrive between
the write that reaches it and the first write that the write side can take
again once the core side reads.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step, at its longest
     - Core cycles
     - Forwarded cycles
   * - The write pointer crosses its three synchronizer stages
     - 3
     -
   * - The flag register
     - 1
     -
   * - The sequencer drops a waiting section and sends its two FREEs, the
       job queue takes reassembly's job, stage A's queue frees a place, a
       kill takes it, and the delineator reads (a frame given up in
       reassembly takes 3 to 5 of these cycles)
     - 6
     -
   * - The read pointer crosses its three stages and clears the full flag
     -
     - 4.5
   * - Total
     - 10
     - 7.5 + 4.5 = 12

In those 12 forwarded cycles 11 words arrive after the one that reaches the
mark, so the mark is the depth less 11 words. The mark must also stay above
what the FIFO holds while sequencers wait for descriptors in a burst of frame
ends on every port (Frame ends back to back), or such bursts lose sections to
this rule. The fragments run filled a 16-word FIFO to 13 words there, so the
FIFO has 32 words and the mark is 21.

A burst can end within 20 words of the cycle in which a frame starts to wait,
and then the FIFO never reaches the mark. The wait ends when a close frees
pages, and a close of another context is made beside the pipeline (Context
pipeline). A close of the waiting frame's own context waits in order behind
the frame, so reassembly also gives the frame up when a close of its own
context is pending (a register, set from the pending kill's one-hot index and
stage C's context index). The close then follows the fragment's end.

Where no other open context holds a page, no close in the partition can free
one for the waiting frame. A whole frame has no context, and on a port whose
``QUOTA`` lies below the pages that the frame holds, or on a disabled port,
no page and no word may ever come. Reassembly therefore also gives the frame
up once it has waited ``LONE_WAIT`` = 64 cycles in a row while the pages that
open contexts hold, less its own, are none (the count of held pages that the
reclaim cap uses). The limit allows for the pages of the last other context
to come back as a grant after its close: its end job, the FREE on the link,
the page map, the allocator's registered quota test and the grant. On the
bench the grant reaches the partition's pins 16 cycles after the close's
first message leaves them, on every seed, to which the cycles inside the
partition add a few (testbench plan, A frame behind the last open context).
Closes queued behind other ports' FREEs at the page map can take longer.

Link order
----------

WRITEs of one port may reach their banks in any order within the window, but
DESC, COMMIT and FREE act only at the head of the receive FIFO, after every
older WRITE of that port has been granted to its bank. In ``link_rx`` this
follows from retiring entries in order. Without the rule the link model
found a FREE that returned a page while its WRITE still waited for a bank,
so the late word landed in a page that the port no longer held, and a
COMMIT that filed a section whose last word was not yet written.

Frame ends back to back
-----------------------

The hardest inputs for the link are bursts in which many frames end one after
the other in the shortest XGEM frames. Such a frame is its 8-byte header and
4 payload bytes, often the FCS alone, so it takes 3 forwarded cycles, which
is 4 core cycles. At most ``CONTEXTS`` = 25 open frames can end in one burst,
so the worst run is 25 frame ends in 100 cycles, and on all eight ports at
once 200 in those 100 cycles. Three inputs take this run to its limit: frame
ends that commit, frame ends that drop long sections, and frame ends whose
commits must reach the timing wheel before their slot starts. This section
derives each at its worst legal case against the resources it uses.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Resource
     - Rate
   * - Link of one port
     - one message a cycle; section words go first
   * - Descriptor store
     - two halves a cycle, one in each SRAM, so two descriptors of up to 4
       pages (a head each) or one longer one. Beside a release read of the
       walk register's short descriptor the other SRAM takes one half (in A
       any head, in B a tail or a short head).
   * - Timing wheel
     - one commit every two cycles for the block (read and write of the
       single-port slot SRAM), less two cycles for each slot's take
   * - Grants
     - two pages and two descriptors a cycle for the block, at most one
       grant a port
   * - Page map
     - every page of four FREEs of type 0 a cycle, one from each pair of
       ports p and p + 4, and the release engine's and the reclaim engine's
       page beside them
   * - Descriptor map
     - one free a cycle, the release engine's first
   * - Reclaim engine
     - one descriptor read at a time, then one page a cycle

Each frame end needs these link messages.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Message
     - Release 1.0
     - Now
     - Carries
   * - WRITE
     - 1 or 2
     - 1 or 2
     - the last full word, held until the next word shows it is not the
       FCS, and the partial last word when the section does not end on a
       word boundary
   * - DESC
     - 4
     - 1 to 3
     - the last descriptor: 1 for up to 2 pages, 2 for 3 to 6, 3 for 7 or 8
   * - COMMIT
     - 1
     - 1
     - release slot, flow and gap mark
   * - FREE, for a drop instead of DESC and COMMIT
     - up to 10
     - 1 or 2, or 2 to 4
     - pages, up to 4 a FREE, for a section with no written descriptor; D1's
       DESCs and one FREE of D0 for a section whose D0 is written

Shortest frame ends
~~~~~~~~~~~~~~~~~~~

Words go first, so the section-end messages get 2 or 3 of every 4 cycles. In
release 1.0 a committed frame end needed 6 or 7 messages in 4 cycles, 150 to
175 for the 25 frame ends, 50 to 75 more than the burst gives. That is 10 to
15 jobs waiting against a job queue of 4 and a receive FIFO of about 12 words,
and the ports lost 13 or 14 words each with every frame end at 4 bytes
(``bench_short_tails``).

A DESC now carries 36 bits of the descriptor in its first part and 46 in
each later one, because only the first names the descriptor and its
``taken`` count, and the image puts the length and flow first (interface
specification, Messages). A section of up to 2 pages (256 bytes) takes one
DESC, so its frame end needs 3 or 4 messages in 4 cycles, at or just inside
the link's rate. Longer sections take more. A port's sections hold at most
its ``QUOTA`` of pages, the default 128, once its grant queue is used up,
and the 25 frame ends need the most DESCs when 12 sections hold 3 pages (2
DESCs) and 13 hold 7 (3 DESCs): 63 DESCs, 25 COMMITs and up to 50 WRITEs,
138 messages in 100 cycles, 38 more than the burst gives. WRITEs go first,
so a waiting job is its DESCs and COMMIT, 3 or 4 messages, and the backlog is
about 10 jobs. Those jobs wait in the partition's job queue, and once it is full
reassembly waits and the receive FIFO takes the port's words, 0.75 words for
each message still to send. With ``QUOTA`` above 128 a single port can hold
longer sections and needs more than this derivation gives, so the line-rate
figure below holds for ``QUOTA`` up to 128, the default and an eighth of the
buffer.

All eight ports at once bring 200 frame ends to the top in 100 cycles. With
release 1.0's store of one descriptor a cycle, the link FIFO heads waited
behind DESCs for the store in 38 to 42 of the 64 cycles before each lost word,
once the DESCs were packed. The store now keeps a descriptor as a head half
(length, flow, continued, port and pages 0 to 3) and a tail half (pages 4 to
7 and the next link). A descriptor of up to 4 pages that is not continued has
only its head, written in whichever SRAM takes it first, and a 256-bit
register records which, so two such descriptors are written a cycle, the rate
of the burst. The wheel files one commit every two cycles, so by the end of
the burst each port has about 6 of its 25 commits filed and up to 19 wait. A
COMMIT that finds its port's commit queue full holds the link FIFO head, the
port's credits and its words. So the commit queue now has ``COMMIT_QUEUE`` =
16 entries of 31 bits behind its holding register, 17 commits a port, which
with the 6 filed leaves about 2 in the link FIFO and the job queue.

The job queue holds what the link cannot send in time, and the bench measured
the depth on seeds 1 to 5, with the commit queue of 16, every frame end at 4
bytes, all eight ports at once (``+cut_tail_max=4``, and the fragments run's
rounds of the 3- and 7-page mix), and counted the words lost in the receive FIFOs
(``RX_OVERFLOW``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case, seeds 1 to 5
     - 4 entries
     - 6 entries
     - 8 entries
     - 10 entries
   * - 2-page sections (the cut frames)
     - 3 to 6 words a port
     - 1 word on seeds 2 and 4
     - none
     - none
   * - 3- and 7-page mix
     - 4 to 6 words a port (seeds 1 to 3)
     - 1 word on seed 5
     - none
     - none

``JOB_QUEUE`` is therefore 8. The partition's synthesis gave 26,857 cells
(area 4,960.6 um²) at 4 entries with the new sequencer and 27,921 (5,271.1
um²) at 10, so each entry costs about 52 um², 1.0% of the cell area. Release
1.0's partition was 26,534 cells (4,952.5 um²). At 8 entries the cell area is
about 4.3% above release 1.0's, more than the one point of utilization (about
1.7% of cell area) that the frozen outline allows, so the partitions' outline
grows at 58% starting utilization and the L with it (Partition footprint, Top
outline).

This derivation leaves the backlog of about 10 jobs in the job queue and the
receive FIFO, and relies on the burst ending after its frame ends, so that
the link drains them. It does not hold when whole frames follow the frame
ends at line rate. Their section words take the link first, and the 24 to 28
messages still queued need about 100 cycles, longer than a 2-page frame
(about 70). The bench runs this case with three whole 2-page frames behind
the 25 frame ends of every cut-frame burst (``make bench-short-whole``).

An RTL trial, not kept, cut one message from such frame ends: the last DESC
of a committed one-descriptor section carried its commit, with the release
slot as an offset of 0 to 15 from the slot time that the partition sees when
it sends, which the top rebuilds from its own slot time delayed by the
link's four register stages. The descriptor number stays in the DESC. A copy
of the grant queues at the top cannot stand in for it, because reassembly
takes D0 and D1 at a section's ninth page while an older job still waits to
take its descriptor, so descriptors are not taken in the order of the
messages. The words lost fell to 9, 34, 17, 16 and 52 on seeds 1 to 5 (128
against 269), and the sequencers then waited for descriptor grants in 27 to
64 of the 64 cycles before a lost word, with all 256 descriptors taken on
seed 5. The trial cost 331 cells a partition (0.26% of its area) and 2,137
at the top (296 um²), and made the top's commit register path about 105 ps
worse before repair. It does not meet the case, whose limit is then the
descriptor supply. With the receive FIFO of 32 words, the link FIFOs of 20
entries and two descriptor grants a cycle the case loses no word on seeds 1
to 5. The sequencers give up 2 or 3 sections a port on seeds 2, 3 and 5,
and only while sections hold all 256 descriptors (the descriptor map is
empty for 982 to 1,197 cycles of those runs). That is the buffer's capacity
in sections, not the grant rate, since one grant a cycle gives up the same
sections, and the case stays listed (``bench_short_whole``).

Frame ends right behind whole short frames need a grant for nearly every
frame end. The whole frames empty the ports' grant queues, and the 25 frame
ends of a port then need 25 descriptors in about 100 cycles, and a page each
when the FCS opens the section's next page (sections of 129 to 132 bytes).
On all eight ports that is 2 descriptors and 2 pages a cycle. The allocator
grants up to two pages and two descriptors a cycle, at most one grant a
port, and a port's frame ends need one grant every 2 cycles, so the grants
keep pace with the burst and no frame end waits at the receive FIFO's mark
while the top holds free pages and descriptors.

Each free map keeps a candidate in each of its two ways (the low bit of the
number), and the two winners of a cycle are the first requesting port at or
after a round-robin pointer and the last one before it. A lone candidate,
with one way empty, still goes to a requesting port in every cycle, so a
shortage of one half of the numbers starves no group of ports. An allocator
that splits the ports into two groups of four, each taking one grant of a
kind a cycle, and hands a lone candidate to the group named by a bit that
toggles every cycle, gives up 3 to 12 sections a port in the tod_step run on
seeds 1 to 5 (RTL trial, commit 7cca112). The descriptors run out there, and
they come back one every other cycle while the release engine streams
two-beat sections, in step with that bit, so most of them go to one group
while the other group's sequencers wait at the mark. The same allocator,
with a lone candidate offered only to a group that asks for it and passed
between the groups in turn, gives up none. The tod_step run holds 24 whole
frames a port ahead of each of four closing bursts at ``HOLD`` 7 with 64 ns
slots, and it loses no word and gives up no section on seeds 1 to 5. With
six whole frames ahead and sections of 129 to 132 bytes, none is given up on
seeds 1 to 8 (RTL runs).

The store's two writes a cycle assumed at first that the release engine is
idle. A release read took both descriptor SRAMs, so while a backlog streamed
at one read every other cycle the store wrote one short descriptor a cycle
against the two that the frame ends bring. The DESCs then held the link FIFO
heads, the credits ran out and the receive FIFOs overflowed (``make
bench-store-release`` at commit 4328eb1: 39 and 30 words lost on seeds 1 and
2, with at least 54 descriptors free). A short descriptor needs only the
memory that holds its head, so a release read of one now takes that memory
alone and the other takes a write in the same cycle: one write in a read
cycle and two in the others, 1.5 a cycle against the 2 of the burst while
the backlog streams in two-beat sections. The store keeps a second map of
256 bits, which descriptors are long, beside the head map. The lookup needs
the descriptor's number before the read is chosen, and the read is chosen
late in the cycle, from the memories' own outputs when a long section's
second descriptor is read. So the store looks up only the release engine's
walk register, which holds the next section of the slot being streamed and
is a register at the start of the cycle, and every other read (a slot's
first two sections, a second descriptor, a reclaim read) still takes both
memories. In a streamed slot every section after the second is a walk read.
One cycle more for the read, so that every read could be looked up from a
register, stopped the release stream for 50 cycles in the workload run
(RTL trial), against a limit of 0. With the walk reads alone the backlog
case loses no word on seeds 1 to 5, and the sign-off's tod_step run now
streams such a backlog beside its frame-end burst at ``HOLD`` 7 with 64 ns
slots (15 words lost there with the store of commit 373e8e9, none with
this one). The cost is the 256 flops of the map and a
lookup of two bits, and with the layout's share the top went from 67,838
cells in synthesis (run r016) to 69,790 (run r019), 52.4% starting
utilization on the grown L.

These rates count descriptors of up to 4 pages, which have a head alone. A
descriptor of 5 to 8 pages, or a continued D0, has a head in A and a tail in
B, so the store writes one of them a cycle, idle or not. The review of the
store's shared read cycle (F8) worked a burst in which 13 of each port's 25
frame ends close 5-page sections: 104 long and 96 short descriptors, 304
halves in about 100 cycles against the 200 that the two SRAMs take. The
DESCs then hold the link FIFO heads as in release 1.0, and ``make
bench-long-ends`` lost 6, 1, 0, 2 and 2 words on seeds 1 to 5 with the bench
of commit 4047557 (the same on seeds 1 and 2 as with the store of commit
373e8e9) and loses 4, 0, 0, 0 and 7 with the bench of commit 184fff9, whose
runs start their traffic a little earlier, and 57 to 88 with a release
backlog streaming beside it. The same count of DESCs for 3-page
sections, short descriptors, loses none, so the cause is the store's rate in
halves and not the link. A half is 64 bits and the head has 4 spare, so
page 4 cannot move into the head, and with the two SRAMs of the
requirements no layout writes more than two halves a cycle. The link FIFOs
of 20 entries hold the DESCs that wait for the store, and ``make
bench-long-ends`` loses no word on seeds 1 to 5, with or without a release
backlog of 12 frames (run r021).

With 29 whole 60-byte frames a port streaming ahead of the frame ends at
``HOLD`` 7, all 256 descriptors are taken, as the review of release 1.1's
link expected (F4). With the store of one read-cycle write, 4 and 5 words
were lost on seeds 1 and 2, about 100 cycles before the pool ran dry, behind
the same store waits. With the store's shared cycle and the bench of commit
4047557, every run with 12 to 40 frames a port ahead (seeds 1 to 5) took all
256 descriptors and emptied the free map for 59 to 119 cycles, and only 29
frames on seed 1 lost a word: its port 5 waited 217 cycles for descriptor
grants with its job queue full 95. With the bench of commit 184fff9, whose
runs start their traffic a little earlier, 29 frames lose none on seeds 1 to
5, and of 20 to 36 frames on seeds 1 to 5 only 31 frames on seed 2 loses a
word (``make bench-desc-burst``, which now runs that case). The descriptors are
the buffer's capacity in sections, fixed by the SRAM sizes, and a mix that
holds all of them while frame ends still need theirs is past what the buffer
carries (Buffer residency and the workload mix). With the receive FIFO of 32
words the case loses no word on seeds 1 to 5 at 31 frames (run r021), and a
sequencer whose descriptor does not come in time gives its section up at
the high-water mark instead of holding the port.

Frame ends that drop long sections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame end that drops its section, late or for any frame check, frees what
the section holds. A section of up to 8 pages has no written descriptor and
sends its pages in FREEs of type 0, four a FREE, so one FREE for up to 4
pages and two for 5 to 8. A section of 9 to 16 pages writes D1 like a
committed frame end (up to 3 DESCs, its length listing the pages it holds)
and sends one FREE of type 2 for D0. So a drop sends 1 or 2 FREEs, or D1's
DESCs and one FREE, where a committed frame end sends its DESCs and COMMIT.

A FREE of type 0 leaves ``link_rx`` whole, with its page numbers, and the
page map takes all of its pages in one cycle. The worst legal burst is 25
late or dropped sections a port of up to 4 pages on all eight ports at once,
200 FREEs and up to 800 pages in 100 cycles, 2 FREEs a cycle. Sections of 5
to 8 pages send two FREEs in a frame end's 4 cycles, up to 4 a cycle for the
block (23 sections of 5 pages fit a port's ``QUOTA`` of 128). A port's FREE
register takes the next FREE only once it is empty, so a port sends at most
one FREE every 2 cycles. The page map has four lanes, lane l taking one FREE
a cycle from ports l and l + 4 in round robin, which is the most that two
ports can send, so a FREE waits at most one cycle for its lane whatever the
input. Two lanes of four ports each take the 3- and 4-page burst but not the
5-page one, where they lose 8 to 19 words in the receive FIFOs and 3 to 9 of
the frames behind on seeds 1 to 5 (RTL runs). The release engine's page (up
to 0.25 a cycle) and the reclaim engine's page have free ports of their own
beside the lanes, so the map takes up to 18 frees a cycle, each through a
row and column decode of its 1,024 bits. The frees are registered once in
front of the map, so the decodes, the free count and the held counts for
``QUOTA`` start from flops, and a page reaches the map one cycle after its
FREE is taken.

A FREE of type 2 marks D0 in a reclaim set of 256 bits, which takes one
mark a cycle, a drop at append first and then the ports in round robin, and
the FREE leaves the link FIFO once it is marked, within about 8 cycles with
all eight ports dropping at once. The reclaim engine works through the set
in the background and follows the next field (bits 99:92) of a continued
descriptor, D0's naming D1. It needs about 4 cycles for a read and then one
cycle a page at its own free port, 20 cycles for a 16-page section. Eight
ports that each end such a section every 700 cycles or so (2 KB at 0.75
words a cycle) need 0.18 page frees a cycle, and the engine, at about 24
cycles for a 16-page section with its two reads, keeps up three to four
times over. While it works, the marked pages and descriptors are not
free and the grant queues run on the free ones: seven 2 KB sections on each
of eight ports hold 896 pages, and 64 more sit in the grant queues, which
leaves the 32 short sections after them their pages.

The bench measures these drops with ``make bench-drop-short`` (late
sections closed in 12-byte XGEM frames on all eight ports at once, with
short frames behind them), setting ``DROP_SHORT_COUNT``,
``DROP_SHORT_FOLLOWERS`` and, for other lengths, the run's ``+drop_min`` and
``+drop_max``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Late sections a port, short frames behind them
     - Words lost, seeds 1 to 5
   * - 25 of 3 or 4 pages, 4 behind (``make bench-drop-short``)
     - none
   * - 25 of 3 or 4 pages, 20 behind
     - none
   * - 23 of 5 pages, 4 behind
     - none
   * - 14 of 8 pages, 4 behind
     - none
   * - 11 of 9 pages with D0 written, 4 behind
     - none

Commits and the shortest hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A section's release slot is R = C + ``HOLD``, where C is the slot in which
its frame ended, so its COMMIT must reach the wheel within ``HOLD`` - 1 slots
of the frame end, whatever part of slot C is left. The wheel serves the ports'
commit queues in round robin, one commit every two cycles, so a round of all
eight ports takes at most 16 cycles. A commit has at most 16 others of its
port ahead of it in the queue and holding register, so it waits at most 17
rounds, 272 cycles, and one more round when it finds the queue full at the
link FIFO head, 288 cycles. The slot takes add up to 12 cycles, the
sequencer and link about 40, and the partition sees the slot time 2 cycles
late, about 342 cycles or 330 ns. So the block files every
section that ends in time when (``HOLD`` - 1) x slot is at least 330 ns:
``HOLD`` at least 7 with 64 ns slots, 4 with 128 ns, 3 with 256 ns and 2
with 512 ns or more. The interface specification narrows the range of
``HOLD`` for which it promises no drop at append to these values. With
smaller settings a section that ends in such a burst can find its slot
started and is dropped at append and counted in ``APPEND_DROP``, never filed
a lap late. The bench's commit-hold probe (frame-ending fragments of 4 to 32
bytes, all eight ports) measured, on seeds 1 to 5: ``HOLD`` 2 with 64 ns
slots 1 to 5 drops at append, ``HOLD`` 2 with 128 ns 1, and ``HOLD`` 3 with 64
ns, 4 with 64 ns, 3 with 128 ns and 2 with 256 ns none, and no word lost at 8
job entries and 16 commit entries.

In release 1.0 a drop at append also stopped the wheel while it waited for
the reclaim engine, 451 to 567 of a port's held cycles in
``bench_commit_hold``. The wheel now marks the section's head descriptor in
the reclaim set and goes on in the next cycle.

Options
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 14 26

   * - Option
     - Cells
     - Pins a partition
     - Link bits
     - Result
   * - Job queue of 10 entries, release 1.0's link
     - about +1,740 a partition (+6.6%)
     - 188
     - 48
     - short frame ends met (trial run, seed 1), drops not; the partition
       outline grows about 6%
   * - Job queue of 16, release 1.0's link
     - about +3,480 a partition (+13%)
     - 188
     - 48
     - short frame ends and commits met at ``HOLD`` 2 with 64 ns slots
       (trial run, seed 1, with 146 sections dropped at append), drops lost
       1,164 words
   * - DESC data widened to 64 bits
     - about +3,600 registers at the top (+0.5 point of utilization)
     - 220
     - 80
     - 2 DESCs a descriptor; the top goes past its one point (52.75% in
       release 1.0)
   * - Queue of 4 written-descriptor FREEs in each ``link_rx``
     - +320 registers at the top
     - 188
     - 48
     - one 2 KB drop a port still lost 44 to 57 words (RTL-only trial)
   * - Packed DESCs, drop as D1 and one FREE, reclaim set, FREEs of up to 4
       pages, with release 1.0's store and queues
     - +323 a partition; top 66,223 (+4,826)
     - 188
     - 48
     - drops met; short frame ends lost 5 to 8 words a port behind the
       store (RTL run, seed 1)
   * - Commit carried in the last DESC of a committed one-descriptor
       section, on the chosen design (trial after release 1.1's store
       change)
     - +331 a partition (+0.26% area); top +2,137 (+296 um²)
     - 188
     - 48
     - ``bench-short-whole`` 128 words lost on seeds 1 to 5 against 269;
       then limited by descriptor grants (RTL trial); not kept
   * - Page map taking all pages of two whole FREEs a cycle, one lane for
       the even ports and one for the odd, beside the release and reclaim
       frees, with two page and two descriptor grants a cycle
     - top 84,633 cells in synthesis, 7,241 above one free and one grant a
       cycle (cell area +858 um², +1.2%)
     - 188
     - 48
     - ``bench-drop-short`` 0 words on seeds 1 to 5; 23 late 5-page
       sections a port lose 8 to 19 words (RTL runs)
   * - Chosen: packed DESCs, drop as D1 and one FREE, reclaim set, a store
       that writes two short descriptors a cycle, a job queue of 8, a
       commit queue of 16, a page map taking four whole FREEs a cycle
       beside the release and reclaim frees, and two page and two
       descriptor grants a cycle
     - partition about +4.3% cell area, outline grows; top 87,861 cells in
       synthesis (cell area 70,239 um²), 10,469 cells and 1,425 um² (2.1%)
       above one free and one grant a cycle, about +0.5 point of top
       utilization (estimate, not laid out)
     - 188
     - 48
     - every probe met on seeds 1 to 5 but the listed
       ``bench_short_whole``, which gives sections up only while sections
       hold all 256 descriptors (RTL runs)

The chosen design cuts the work at its sources: fewer DESCs a frame end, a
drop as one message where release 1.0 sent up to 10, a free rate at the top
that no longer reaches the link, and a store and wheel that take the burst's
rate or queue it at the top in 31-bit commits. What remains is the link's
own shortfall for long sections, which only buffering covers. A job entry
holds a whole descriptor (137 bits), so the cheapest buffer per frame end is
a deeper job queue, and 8 entries are the fewest that lost no word on any
seed. No option kept the partition inside its frozen outline: the fewer
messages alone leave 3 to 6 words lost a port, and a wider link costs the
top more than its one point.

Late short sections (``bench_drop_short``) set the page free rate, up to 4
FREEs a cycle for the block (Frame ends that drop long sections). A FREE
that waits holds its link FIFO and credits, and a port can hold only about
20 messages (its link FIFO and job queue). The chosen page map takes a FREE
from every port as fast as the port's FREE register fills, at the cost of 17
more row and column decodes of its 1,024 bits than one free a cycle. A
timing run of the synthesized top with ideal clocks and no wire load (a
check outside the flow, at commit 95e6df1) gives every endpoint of the
allocator at least 155 ps of slack, against 119 ps for one free and one
grant a cycle, and the latest path of the synthesis estimate stays the
release engine's walk path into the store.

Buffer residency and the workload mix
-------------------------------------

The buffer is 1,024 pages of 128 bytes, 131,072 bytes. At 8 x 24.8832 Gb/s
(24.88 GB/s) it holds 131,072 / 24.88 GB/s = 5.27 us of input. Pages and
descriptors that the top has granted to a partition but that are not yet
used (8 pages and 4 descriptors a port) are out of the pool, which leaves 960
pages and 224 descriptors, 120 pages and 28 descriptors a port.

What the buffer carries depends on the traffic mix. We size it for this
one. The testbench's workload run is shorter and harder on the banks (see
Verification).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Sizing mix
   * - Ports
     - all eight at line rate, bursts back to back with 8 idle words
       between them
   * - Sites per port
     - 4, served in turn with 3.5 us bursts, so a site's bursts start 14 us
       apart
   * - Section lengths
     - a quarter from 60 to 96 bytes, a half from 97 to 1,024 bytes, a
       quarter from 1,025 to 2,048 bytes, uniform within each range
   * - Cut frames
     - the last frame of every burst continues in the same site's next burst
   * - Settings
     - ``SLOT_SHIFT`` = 8 (256 ns), ``HOLD`` = 4, ``BUDGET`` = 64,
       ``AGE_LIMIT`` = 64, ``PAGE_CAP`` = 96, ``QUOTA`` = 128,
       ``GRACE`` = 8, TREADY held 1

A section of L bytes takes L + 4 (FCS) + 8 (XGEM header) bytes on the wire,
padded to a word, and ceil(L / 128) pages. Over the mix a section averages
697.4 wire bytes, 5.81 pages and 1.25 descriptors. One port at line rate
therefore brings 4.46 sections, 25.9 pages and 5.58 descriptors per
microsecond, with pages 92% full.

A port's pages at the worst moment of the workload are these.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Holder
     - Pages
     - Descriptors
   * - Grant queue
     - 8
     - 4
   * - Frame being received
     - 16
     - 2
   * - Four cut frames waiting for their sites' next bursts, each at most
       2,048 bytes
     - 64
     - 8
   * - Left for committed sections waiting for their slot
     - 40
     - 14
   * - Total (``QUOTA`` and the port's share of descriptors)
     - 128
     - 28

A committed section waits at most HOLD + 1 slots for its release to end (up
to HOLD slots until its slot falls due, and less than one slot while the
slot drains, since release runs 1.33 times faster than input), plus the
commit path of about 40 cycles (0.04 us). The 40 pages last 40 / 25.9 =
1.54 us and the 14 descriptors 14 / 5.58 = 2.51 us, so pages set the limit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Largest setting the buffer carries
     - 64 ns slots
     - 256 ns slots
     - 1,024 ns slots
   * - ``HOLD``, workload mix with cut frames ((HOLD + 1) slots within
       1.50 us)
     - 22
     - 4
     - none (below the minimum of 2)
   * - ``HOLD``, same mix without cut frames (104 pages, 3.98 us)
     - 61
     - 14
     - 2
   * - ``BUDGET``, if every section could stay its whole budget
       ((BUDGET + 1) slots within 120 / 25.9 = 4.63 us)
     - 71
     - 17
     - 3

``BUDGET`` frees nothing earlier and keeps nothing longer. A cut frame holds
its pages from its cut until its next fragment whatever ``BUDGET`` is, and
``BUDGET`` only decides whether the frame is released or dropped when it
completes. In the workload a cut frame starts at most 0.66 us (one
2,048-byte frame) before its burst ends and completes at most 0.66 us into
the site's next burst, 10.5 us later, so C - F is at most 11.8 us, 47 slots.
``BUDGET`` must then be at least 47 + 4 = 51 slots, and 64 leaves 13 slots
spare. ``AGE_LIMIT`` must exceed the 10.5 us idle gap, 42 slots, which the
default of 32 does not, so the workload sets 64. The buffer carries this
``BUDGET`` because ``PAGE_CAP`` bounds the pages of open contexts (64 of 96
here) and that bound is already in the table above. Above 51 slots ``BUDGET``
does not change the occupancy. Its upper end is the late test, which works
in half the 16-bit slot space. A ``BUDGET`` above 32,768 slots can make an
on-time section read as late.

Short sections alone are the hard case for descriptors. At 60 bytes a port
brings 43.2 sections per microsecond, and the 27 descriptors it has left (its
28 less 1 in use; the 4 in its grant queue are already out of the 28) last
0.625 us, so ``HOLD`` can be at most 8 with 64 ns slots ((8 + 1) x 64 ns
and the 40 ns commit path), and 256 ns slots cannot carry such traffic at
all. The workload run's phase of short sections uses 128 ns slots and
``HOLD`` = 4 with sections of 60 to 96 bytes, 91.5 wire bytes and 34.0
sections per microsecond on average. Its 27 descriptors then last 0.79 us
against a section's wait of 5 slots and the commit path, 0.68 us. A burst of
frame ends takes up to 25 descriptors a port at once on top of this, so a
stream of short sections at line rate ahead of such a burst (the review of
release 1.1's link, F4) needs about 49 a port at ``HOLD`` 7 with 64 ns
slots, more than the 27, and the sequencers then wait for descriptors.

Wheel window
------------

The wheel has 256 entries and slot R goes to entry R mod 256. Ahead of time
the wheel takes the entry of N, the next slot to start, into its open-slot
register and clears the entry, and appends to slot N update that register
until the slot starts. When slot s starts, N becomes s + 1 and the engine
walks s from its own copy of head and count and from the link register file.
The append window is N to N + 255. Its last slot shares its entry with s,
which the take cleared and which the walk no longer reads, so an append there
starts a fresh list. Each entry therefore holds sections of one slot only,
and no entry needs lap bits.

This needs N to stand still while sections are filed and no slot starts, or
to move by whole laps. Before release is first enabled after core reset, N
follows the slot time only while ``buffer_empty`` is 1. A section's first
page counts as used at the WRITE of its word 0, which reaches the top ahead
of the section's DESC and COMMIT. ``buffer_empty`` falls, and N stops, three
cycles after that WRITE, and the wheel takes the COMMIT four cycles after it
at the earliest, so no section is filed against a moving N. At the enable
the engine starts slots from N, and a section filed meanwhile streams within
``GRACE`` of its release slot or is dropped late.

N must also never fall so far behind that the due test, which reads
``slot_time`` - N in half the 16-bit space, takes it for a slot ahead. Release
held off for 32,768 slots with a section filed (2.1 ms with 64 ns slots) or a
step of the time of day would do that. So when the slot time lies 576 to
32,767 slots past N, N moves on by whole laps to the slot 320 to 575 slots
behind the slot time that keeps N mod 256. Every entry keeps its list, and
each list's slot moves on by the same laps. The latest of them, N' + 255, is
then at least 320 - 255 = 65 slots late, more than the largest ``GRACE`` of
63, so every filed section is dropped late and none streams a lap late. The
threshold of 576 = 320 + 256 is the smallest lag at which the move gains a
lap. An append that meets the move is dropped, because its slot lies before
N'. That includes one whose read stage found it in the window of the old N,
which happens when a step of the time of day comes while its COMMIT is on its
way, so the wheel keeps the high byte of N beside its low bit to see the move.
After the move the engine walks the late slots at about 5 cycles each when
empty, and is back within ``GRACE`` after at most 575 x 5 = 2,875 cycles and a
few cycles for each filed section. The move takes a registered flag and the
registered slot time less 320, so the next N is an 8-bit compare and
decrement away from flops. The due test also reads a lag below 576, so no
slot starts in the cycle of the move.

A section that completes in slot C has R = C + ``HOLD`` and is accepted when
C + ``HOLD`` - N is at most 255. With ``HOLD`` at most 192 this holds
whenever C - N is at most 63. The engine starts slot N on time as long as the
slot time is at most ``GRACE`` slots past N, and ``GRACE`` is at most 63, so
an on-time section is never dropped at append while the engine keeps up. The
limits are chosen so that 192 + 63 = 255 exactly. With ``HOLD`` = 192 and
``GRACE`` = 63 and the slot time exactly 63 slots past N, which is not late, a
section completing then has R - N = 255, the last slot of the window. When
TREADY holds the stream inside one slot for longer than that, N falls further
behind, and sections that complete meanwhile are dropped at append, counted
and marked as the interface specification states.

``HOLD`` of at least 2 with slots of at least 64 ns (66 core cycles) and a
commit path of about 40 cycles keeps R at or after N in normal operation, so
a legal append never targets a slot that has already started. A commit held
in a port's commit queue in a burst of short frame ends on all ports can
take about 190 cycles (Frame ends back to back), and is then dropped at
append when the hold is that short.

Release latency
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step (slot N's wheel entry, head descriptor and first page prefetched)
   * - 1
     - due compare registered
   * - 2
     - half-row read granted and registered (release reads come first)
   * - 3
     - address at the bank input registers
   * - 4
     - SRAM read data, the beat's half row registered beside the bank pairs
   * - 5
     - words corrected on their way to the release engine
   * - 6
     - corrected words and their error flags in the beat buffer
   * - 7
     - byte lanes, TKEEP and TUSER selected from the head of the beat buffer
   * - 8
     - stream output register, TVALID = 1

The first beat leaves at cycle 8 of 9. Cycle 4 registers the half row beside
the bank pairs because the SRAM's output delay, the wire from the bank pairs
around the inner corner to the release engine and the decoder did not fit one
cycle (run r004: -238 ps at placement without the register, +8 ps with it).
The beat buffer holds six beats, so that the stream keeps one beat a cycle
across the extra stage. An append
to slot N after the prefetch updates the engine's copy, and if the slot was
empty the head descriptor is read again at once. Such an append reaches the
top at least about 26 cycles before N falls due, so the re-read is done in
time. A slot starts only once the previous slot's last read has been issued,
which comes before that slot's last beat leaves, so the start rule adds
nothing to the latency as counted. The engine takes the open slot only in a
cycle in which the wheel writes no append, so that no append can still
change it. An append written as slot N falls due therefore holds the start
for one cycle, and the first beat then leaves at cycle 9. The wheel writes
an append at most every other cycle, so the hold is never longer.

The engine frees a page when the read of its last beat is issued, not when
the data returns. The read reaches the bank pins within 2 cycles, while a
freed page must be granted, cross the link to a partition and come back as a
WRITE through the link stage, the receive FIFO and the crossbar, which takes
at least 8 cycles. So a page is never written again before its last read.

Sections in a row
-----------------

While a slot streams, the stream carries a beat in every cycle, also where
one section ends and the next begins. A two-beat section (33 to 64 bytes)
keeps the issuer for two cycles, as long as a descriptor read takes, so the
read of the next section must already be under way when the issuer takes a
section. Three rules see to it.

- The walk reads again in the cycle a read lands when the descriptor that
  lands needs no register, because it goes straight to the issuer or is a
  second descriptor. Reads then follow each other with no free cycle between
  them.
- When a slot starts, its prefetched head goes to the issuer and the second
  section's descriptor is read in the same cycle through the head's link. The
  walk then steps past that section without reading it again.
- A long section goes to the issuer on its first descriptor while its second
  descriptor is still being read. Only the second one carries the flow, so
  the section's release-pending bit is looked up when that descriptor reaches
  its register, at most three cycles after the take. The beats read before
  then are still in the read pipeline, and they take the gap mark as they
  enter the beat buffer, while the section is still at the issuer.

For example, a slot that holds three 64-byte sections and then a
2,048-byte section streams its 2 + 2 + 2 + 64 beats in 70 cycles. Before
these rules it left 6 idle cycles, one before each of the second and third
short sections for their reads and four before the long section, which
waited for its second descriptor.

A flow taken straight from a descriptor read reaches the release-pending
lookup late in the cycle, so the wheel selects the bit by port and then by
flow and forms no index sum. In the synthesis estimate of the top (ideal
clocks, wires by fan-out, before repair) the path from the descriptor SRAMs
to the gap mark went from -87 ps at RTL commit 73c114f to -19 ps at 2a3d3f5.
The top has not been placed with these changes yet.

Top size
--------

The requirements estimated the top at 19,000 cells. Its planned size is
56,000 cells, and the locked ceiling of 112,000 is twice that, as for the
partitions. The estimate did not count the storage that this plan fixes: the
receive FIFOs, the link register file, the free maps, the link stages and the
bank input registers, about 12,000 registers by themselves (below). With their
scan muxes and the logic that writes and reads them they make up most of the
top. Synthesis with the partitions as black boxes gave 55,658 cells without
buffers and ties at RTL commit 36ebba1, and 55,533 with them in run r009, so
the top stands at half its ceiling. No function was cut to reach this size,
and nothing was added.

An earlier synthesis of each unit alone (slow corner, before the four-lane
window and the single link stage, 60,730 cells for the whole top) shows where
the cells go.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells each
     - Copies
     - Cells
   * - ``link_rx``, 1,022 registers each
     - 2,598
     - 8
     - 20,784
   * - ``page_allocator``
     - 9,721
     - 1
     - 9,721
   * - ``timing_wheel``
     - 7,108
     - 1
     - 7,108
   * - ``write_crossbar``
     - 6,914
     - 1
     - 6,914
   * - ``release_engine``
     - 6,817
     - 1
     - 6,817
   * - ``top_registers``
     - 1,353
     - 1
     - 1,353
   * - Link stages, two each way then
     - about 1,300
     - 1
     - about 1,300
   * - Descriptor store
     - 1,052
     - 1
     - 1,052
   * - ``apb_bridge``
     - 688
     - 1
     - 688
   * - Difference to the whole top's 60,730 (top-level registers and glue)
     -
     -
     - about 5,000

In those runs the storage came to about 12,000 registers: the receive FIFOs
(16 entries of 49 bits for 8 ports, 6,272), the link register file (2,304),
the free maps (1,280), the link stages (1,280 at two stages each way) and the
bank input registers (832). Since then the single link stage has taken out
about 640 registers and the receive FIFO of 12 entries up to 1,568 (4 entries
of 49 bits on 8 ports), while the four-lane window adds about 86 a port. The
synthesis at 36ebba1 has all three changes. The link FIFO of 20 entries
(Link credits and receive FIFOs) adds 8 entries on 8 ports again, about
3,150 registers, and the top's synthesis grows to about 75,700 cells.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``core_clk``
     - 1,036.8 MHz
     - 0.964506 ns
     - chip PLL (line rate over 24 bits)
   * - ``rx_fwd_clk[7:0]``
     - 777.6 MHz
     - 1.286008 ns
     - forwarded by each PHY with its data, asynchronous to all others
   * - ``pclk``
     - 100 MHz
     - 10 ns
     - APB, asynchronous
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - tester

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, one clock mux per clock domain of each level selects
``scan_clk`` for every register, and the reset synchronizers pass their raw
inputs through. Each partition has four scan chains and the top four of its
own, brought straight to top ports so that each level's chains are complete
in its own netlist.

The crossings are the receive FIFO pointers (Gray coded, 3-stage
synchronizers each way), the APB handshake (3-stage synchronizers each way)
and the reset synchronizers. Their paths are bounded to one period of the
faster clock with clock latency ignored, not cut.

core_clk tree
-------------

``core_clk`` enters on the notch edge at the inner corner. The top tree
drives the top's registers, all 19 SRAMs and the eight partition clock pins.
Each partition's timing view states its own insertion delay, and the top
tree balances the partition pins against it. The limits at SS are 595 ps of
insertion to any register or macro clock pin, 80 ps of skew within a level
and 100 ps across the block. We share them out as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - Insertion
     - Skew
   * - Partition tree, from its ``core_clk`` pin
     - 180 ps
     - 60 ps
   * - Top tree, root to any partition pin
     - 385 ps
     -
   * - Top tree, root to top registers and SRAMs
     - 595 ps at most
     - 80 ps
   * - Offset between the mean arrival at the top's sinks and at a
       partition's sinks
     - 30 ps
     -

Across the levels the largest difference is the offset plus half of each
level's skew, 30 + 40 + 30 = 100 ps. The insertion to a partition's sinks is
385 + 180 = 565 ps, and the offset brings it to 595 ps. The sign-off figures
count one level's registers only, so the project's flat timing script
measures insertion and skew across both levels. It counts every sink of
``core_clk`` in both figures: the register clock pins of each level and the
19 SRAM clock pins of the top.

The SRAM clock pins come off the clock net before the tree builder runs,
because left on they get a macro tree of their own that clocks them well
before the flops that feed them. Once the register tree stands, each SRAM
pin gets a buffer of its own, fed from the input net of one of the leaf
buffers. The feed is chosen by arrival at SS, not by distance. For each
candidate we estimate the pin's latency as the feed's arrival plus 59 ps
for the buffer, and we take the candidate nearest 13 ps after the mean
latency of the top's registers, among the feeds within 100 um of the pin
where there is one. In the first layout of run r024 the routed branches of 4
to 149 um came out a mean of 13 ps (-33 to +17) before that estimate,
whatever their length, while a term for the wire that grew with the square
of the branch's length had put four long branches 35 to 94 ps early (bank
6's 149 um branch from a feed six levels up among them). Each micron of
branch costs 0.15 ps and each SRAM already on the feed 10 ps, so that long
branches and shared feeds are taken only where they pay. The
buffer stands beside the feed's driver, so that the long wire hangs on the
new buffer and not on the register leaves. It is a BUFx8, or a BUFx12f for a
branch longer than 50 um. A pin that still lands more than 10 ps before the
mean gets a BUFx2 in front of its buffer, at most three. In run r010 no pin
needed one, and the routed SRAM pins arrived at 478.0 to 525.5 ps at SS,
inside the top registers' 475.0 to 544.9 ps.

The tree builder's estimate of the latest sink can fall 20 to 25 ps short of
the routed layout where a branch's wires come out longer than planned. In
run r021 a register of port 2's link FIFO, behind its row's clock gate, was
estimated at 582 ps and routed at 607 ps, over the 595 ps limit. A clock ECO
on the routed database (stage ``5_6_clock_eco``) therefore takes the latest
top sink at SS, tries each clock cell on its path below the clock mux at the
next faster threshold voltage (RVT to LVT, LVT to SLVT), and keeps the swap
that moves the sink most, as long as setup and hold stay where they were or
inside the ECO's margins of 5 and 10 ps. A flavour of a cell has the same
outline and pins, so a swap needs no placement or routing. A cell whose
branch holds a sink within 20 ps of the earliest top sink is not swapped, so
that the skew does not grow at its early end. The stage stops when every top
sink is at 585 ps or less, and fails if one stays over. It then takes the
earliest top sink while the top's skew is over 78 ps, tries each clock cell
on its path at the next slower flavour, and keeps the swap that moves that
sink most, as long as no sink of the cell's branch passes the latest top sink
and setup and hold keep the same floors. It stops when the earliest sink
cannot move, and fails if the skew stays over 78 ps. Behind clock gates the
tree builder balances coarsely: in run r024 the release engine's beat
buffer rows and the wheel's link entries stood up to 97 ps before the latest
top sink, and the stage made one faster swap (latest 588.4 to 576.2 ps) and
39 slower ones (earliest 479.0 to 498.7 ps) in its own timing, with setup at
+7.5 ps and hold at +10.6 ps. In run r022 it made 30 swaps: 12 leaf buffers below two clock gates of port 6's link FIFO, the
clock gate of a row of port 2's, 9 buffers of the release engine's gated
branches, 5 SRAM clock buffers and 3 buffers of the register tree. The
latest top sink went from 607.4 to 584.9 ps and the earliest stayed at
525.5 ps, while the top's setup slack fell from 16.6 to 8.8 ps and its hold
slack stayed at 10.3 ps in the stage's own timing. Flat timing of r022 at
SS gives an insertion of 584.3 ps (bank 14's SRAM) and a skew of 59.5 ps in
the top and across the block, and flat timing of r024 an insertion of 591.2
ps (a register of port 7), a skew of 77.6 ps in the top and 93.4 ps across
the block at SS, and 79.8 ps at FF, with the SRAM clock pins at 519.6 to
555.7 ps.

Lane capture budget
-------------------

Each partition's ``rx_fwd_clk`` pin sits in the middle of its 18 port-bus
pins. A two-level tree through the clock mux reaches the 36 capture flops,
which stand in a column against the pins. The lane limits are 150 ps of
insertion, 25 ps of skew among the capture flops and 50 ps of spread in
data-minus-clock arrival over the 18 bits.

The PHY's data is valid from 170 ps before to 170 ps after each clock edge
at the pins, at every corner. Against the clock pin that gives input delays
of 0.170 ns (min) and 0.643 - 0.170 = 0.473 ns (max) after each edge, on
both edges of a 1.286008 ns clock. We derive the budget at the capture flops
with the separation bounds of *Efficient algorithms for approximate time
separation of events*. The events are the launching edge K0 at the clock
pin, the data change E at the data pin, its arrival D at the flop, the
capturing edge K1 at the pin, its arrival C at the flop and the following
data change E' and its arrival D'. The constraints are E = K0 + [170, 473],
K1 = K0 + 643, D = E + [d_min, d_max], C = K1 + [c_min, c_max] and
E' = K1 + [170, 473]. Every event has one predecessor and the graph one
source, so the bounds of section 4.1 (Observation 1) are exact here, as
section 4.2 notes for a single source and one type of event. Setup and hold
are checked as the least separation from data to the latching edge and from
that edge to the next data change, as in section 6.4b.

* Setup separation C - D is at least 643 + c_min - 473 - d_max =
  170 - (d_max - c_min).
* Hold separation D' - C is at least 643 + 170 + d_min - 643 - c_max =
  170 - (c_max - d_min).

With x the data-minus-clock arrival at a flop and 5% derates on the data and
clock paths, d_max - c_min = x + 0.05 (d + c) and c_max - d_min =
-x + 0.05 (d + c). The flop figures come from the kit's LVT rising and
falling edge flops at input slews up to 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term (ps)
     - SS
     - FF
   * - Valid data either side of the edge
     - 170
     - 170
   * - Setup uncertainty
     - 39
     - 39
   * - Hold uncertainty
     - 8
     - 8
   * - Flop setup
     - 17
     - 11
   * - Flop hold
     - 26
     - 15
   * - Derates, 5% of data plus clock path (300 ps at SS, 180 ps at FF)
     - 15
     - 9
   * - Largest x for setup (170 - 39 - setup - derates)
     - +99
     - +111
   * - Smallest x for hold (-(170 - 8 - hold - derates))
     - -121
     - -138
   * - Slack each side with the 50 ps spread centred
     - 85
     - 99

So every capture flop of a lane must see x within -121 to +99 ps at SS and
-138 to +111 ps at FF, and the 50 ps spread fits with 85 ps to spare on each
side when the lane is centred at about -12 ps (data reaching the flop about
12 ps before its clock). Note that a short data path against a 150 ps clock
gives x near -130 ps, past the hold limit, and that hold repair alone would
leave the bits at the hold edge. The data paths are therefore given delay
that brings them to about 12 ps less than the clock insertion. The lane
report gives the setup and hold slack of every captured bit of all eight
lanes at SS and FF.

Resets
======

``core_rst_n``, ``rx_rst_n[p]`` and ``presetn`` are asserted asynchronously
and released through a 3-stage synchronizer in every domain that they clear.
Control registers and every valid bit are reset synchronously, because the
kit's scan flops have no asynchronous reset. Wide data registers that a valid
bit qualifies have no reset (the receive FIFO storage, the lane words, the
data and address at the bank pins, the stream data, the beat buffer and the
link stage payload), since their contents are never used while the valid bit
is 0. The bridge's held response has no reset either, because a core reset
can act while the acknowledge of an answered access is still crossing into
pclk, and the pclk side then takes the response. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Clears
     - Seen outside
   * - ``core_rst_n``
     - Every core_clk register at both levels, the core side of the APB
       handshake, and through synchronized copies the rx side of every
       receive FIFO and the pclk side of the bridge. Afterwards the top
       sweeps the wheel SRAM for 256 cycles and only then grants pages and
       descriptors.
     - Stream idle, open contexts and buffered sections lost, counters
       zero, an APB access in progress ends with PSLVERR, or with its
       answer whole if the core side had answered it.
   * - ``rx_rst_n[p]``
     - Port p's capture and packer and the write side of its receive FIFO,
       and through a synchronized copy the FIFO's read side. The fragment
       being received is closed as bad and its context frees what it held.
     - Other ports and the port's other open contexts go on. The PHY keeps
       ``rx_valid`` low during the reset and for 4 rx_fwd_clk cycles after.
   * - ``presetn``
     - The pclk side of the APB bridge and its handshake.
     - A core-side access already in flight completes and its answer is
       discarded. Traffic goes on.

Each reset must be held at least 64 ns with every clock running. The
slowest clock that ``core_rst_n`` and ``presetn`` clear is pclk (10 ns). The
reset must stay asserted while the pclk-side synchronizer carries the
assertion through its 3 stages (30 ns), and then while any request or
acknowledge already inside a 3-stage handshake synchronizer into the pclk
side works its way out (30 ns), so that nothing left from before the reset is
taken as new after it. This holds whether or not the synchronizer flops are
reset themselves. To the 60 ns we add 4 ns (four core cycles, three
rx_fwd_clk cycles) for the first stage's sampling window and the fast side's
own release, which gives 64 ns. The same figure serves ``rx_rst_n``, whose
own clocks need only 2 x 3 x 1.286 ns + 4 ns = 11.7 ns, so one minimum length
covers every reset. Every pipeline is cleared at the first clock edge inside
the reset and needs no flushing.

Floorplan
=========

Partition footprint
-------------------

At ``CONTEXTS`` = 25 a partition holds about 10,900 flops (10,893 in run
r001), about 7,900 of them in the contexts and flow entries (316 a context). A
scan flop of the kit is 1.35 x 0.27 um, 0.3645 um², so the flops take about
3,970 um². The contexts are register files with little logic, so we take the
flops as about 70% of the cell area, about 5,670 um². At 58% utilization that
is 9,780 um², a square of 98.9 um. Both partition variants placed at 25
contexts (run r002) agree. Their core is 99.1 x 99.4 um (9,851 um²) at 57.9%
starting utilization, which is 5,700 um² of cells with the flops at about 70%
of them, and their die is 100.2 x 100.4 um with a 0.54 um margin.
In release 1.1 the job queue of 8 entries takes the partition to 27,468
cells at its floorplan, a core of 10,350 um² at 58% and a die of 102.762 x
102.870 um (layout trial r013). The receive FIFO of 32 words (Receive FIFO
high-water mark) takes it to 28,577 cells, a core of 10,980 um² at 58% and
a die of 105.894 x 105.840 um (run r021).

A partition has 188 signal pins. The 20 of the port bus, its clock and its
reset face the PHY on the die edge, and so do the 8 of its scan chains, which
are top ports too. The other 160 (the link, the cfg bus, the core clock and
reset, the scan clock and the test controls) face the core.
``fhr_port_south`` puts the port bus on its bottom side and ``fhr_port_west``
on its left side. At the top, each partition stands 3.456 um back from its
die edge. Past the 1.08 um (bottom) or 2.16 um (left) macro halo, that leaves
eight rows, or a 1.3 um column, for the top's port buffers, each straight
between its top pin and the partition pin that it drives.

Top outline
-----------

The outline is an L, a square less its upper-right quarter, which belongs to
the OLT's timing unit. The top's floorplan script sizes the square from the
synthesized netlist for 52% starting utilization, counting every flop as its
scan twin, the SRAMs and the partition footprints from their abstracts. The
top placed on the partitions' own views at 25 contexts with the RTL of
commit 61c8561 (run r003, run A) had a 613.44 um square less a 306.72 um
notch, 282,231 um², and the places below are from that run. With the
four-lane window (run B) the netlist grew and the square with it, to
617.76 um less a 308.88 um notch (286,221 um², 51.6% at the start). The
origin is the outer (lower-left) corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Object
     - Place (um, approximate)
   * - ``u_port_0`` to ``u_port_3``
     - bottom edge, y 0 to 100.4, at x = 111.9, 223.8, 335.7 and 447.6
       (100.2 um wide, 11.7 um channels), port 0 nearest the outer corner
   * - ``u_port_4`` to ``u_port_7``
     - left edge, x 0 to 100.2, at y = 112.3, 224.6, 337.0 and 449.3
       (11.9 um channels), port 4 nearest the outer corner
   * - Banks of the bottom arm
     - five mirrored pairs standing upright under the notch, x 307 to 596,
       y 138 to 304
   * - Banks of the vertical arm
     - three mirrored pairs standing upright beside the notch, x 132 to 304,
       y 307 to 473
   * - Crossbar, allocators, ``link_rx``, timing wheel logic
     - the open corner between the two tiers and the partition rows, x 112 to
       306, y 112 to 306
   * - ``u_desc_a``, ``u_desc_b``, ``u_wheel``
     - vertical arm above the banks, x 132 to 191, y 479 to 521
   * - Release engine, beat buffer
     - fenced in the vertical arm above its banks, below the stream's output
       registers
   * - Stream pins and output registers
     - top edge of the vertical arm, the registers fenced against the pins
   * - ``tod`` pins
     - notch side (x = 306.7), beside the release engine
   * - APB, ``core_clk``, ``scan_clk`` and scan pins
     - notch edges near the inner corner (306.7, 306.7)

Each row of partitions starts just past the other arm's row and runs toward
the arm's far end, ending at 548 and 550 um. Each bank pair (banks k and
k + 8, which feed lane k of the stream) shares a pin channel, and a pair with
its channel takes about 52 um. The banks form an L around the inner corner,
so every port reaches them and the crossbar sits where the arms meet. The
far partitions (3 and 7) are about 400 um from the corner along the wires.
Every link has one register stage each way, which the placer puts between the
partition and the corner without help. For port 3 the stages sit 100 to
130 um from its link edge toward the corner (run r003, run B).

Top utilization counts the top's cells, the SRAMs and the partition
footprints over the outline's area. The figures are those of run A.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um²)
   * - Eight partitions at 100.224 x 100.440 um
     - 80,532
   * - Sixteen banks
     - 54,191
   * - Descriptor and wheel SRAMs
     - 1,756
   * - Top cells, 57,871 after synthesis, with every flop as its scan twin
     - 11,115
   * - Total
     - 147,594
   * - Utilization over 282,231 um²
     - 52.3%

The top cells are more than twice the 26,000 that the first plan assumed,
and they move the outline from 610 to 613.44 um.

In release 1.1 the partitions' job queue of 8 (Frame ends back to back) grew
each partition's core from 9,851 to 10,350 um² at 58% starting utilization,
and its die to 102.762 x 102.870 um. The top with its commit queues of 16 and
the reclaim set synthesized to 67,956 cells. On the side frozen at 613.44 um
the floorplan came to 54.56%, so the side is now 626.40 um (the grid step of
4.32 um below the 628.37 um that 52% asks for), with a 313.20 um notch
(layout trial r013 of commit 03c0378). The receive FIFO of 32 words grew the
partitions again, and the link FIFOs of 20 entries took the top to 77,392
cells, so the floorplan asked for 642.43 um and the side was 639.36 um, with a
319.68 um notch (run r021). The allocator's two grants a cycle and the page
map's four FREEs a cycle took the top to 88,191 cells, 53.4% on that side,
so the side is 648.00 um, the grid step above the 647.16 um that 52% asks
for, with a 324.00 um notch and 51.86% (run r025).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item, run r021
     - Area (um²)
   * - Eight partitions at 105.894 x 105.840 um
     - 89,663
   * - SRAMs
     - 55,947
   * - Top cells, 77,392 after synthesis, with every flop as its scan twin
     - 15,347
   * - Total
     - 160,957
   * - Utilization over 306,586 um²
     - 52.5%

The L's bounding box is then 392,377 um², 4.3% over the die-area goal of
376,309 um² that the frozen outline set, and the goal is listed as open with
this figure and its reason.

Power grid and IR drop
----------------------

Partitions route to M6 and the top to M7. The top's grid runs to M9 and is
fed from bump sites. A partition's drop adds to the top grid's drop where the
partition connects to it, so the 3% static limit per rail is shared out as 2%
for the top and 1% inside a partition (14 mV and 7 mV at a 0.7 V rail). The
SRAMs count as 120 mW in the top's IR analysis (16 x 7 + 2 x 3 + 2 mW).

Layout flow
-----------

Both levels run the same stages (``flow/stages``), each level's own scripts
and settings in ``flow/fhr_port`` and ``flow/fhr_top``. After the floorplan,
the flops are swapped for their scan twins, taps and the grid go in, every
port that switches gets a buffer, which repair may neither remove nor turn
into an inverter, and a first timing-driven placement comes before the chains
are stitched by location. In a partition a chain of rising-edge flops
starts on one behind the core clock mux. A chain that started on a receive
FIFO flop made its scan input a crossing into ``rx_fwd_clk`` in functional
mode, whose bound of one forwarded period then had to hold the whole
``core_clk`` insertion, because the input delay counts from the tree's mean
arrival. Falling-edge flops still lead their chains, and only capture flops
fall, so three chains start on one of those. That bound then ends half a
forwarded period later and kept 171.7 ps in run r015. The clock trees are built on the
legal placement, and the constraints are read again behind them so that the
port budgets count from the tree's mean arrival. From the tree on, every
stage repairs hold at the fast corner as well as the slow one. Global and
detailed routing follow, then an ECO stage that extracts the routed layout,
repairs what is left and routes the changes, and a last stage that adds the
fillers and writes the netlist, DEF, SPEF and SDC. The GDS merge and the
partitions' abstracts and timing views come last, each view in a session of
its own with one corner loaded.

Four choices in the trees are not what the tree builder does by itself. In
a partition, the 36 capture flops move after the tree onto one buffer of their
own, driven straight from the forwarded clock's mux, and the buffers between
the ``rx_fwd_clk`` pin and that mux are removed; the domain-wide tree had
given the capture flops about 200 ps of insertion, and the lane allows 150.
At the top, the SRAMs' clock pins come off the net before the tree is built
and join its nearest leaf afterwards, and the forwarded clocks run from their
ports straight into the partitions. The top's tree is built balanced, without
the skew that the tree builder would otherwise spend on data paths. On
release 1.1's larger L that skew placed the whole tree about 50 ps later, at
637 ps of insertion against the 595 ps limit, and the balanced tree gave
563 ps (layout trial 3 of run r014). The partitions keep the builder's
default. Built balanced as well, their trees raised the block's insertion to
616 ps and missed hold in shift mode by 9.7 ps at FF (trial 4). The clock muxes are an AND-OR of kit cells
(``rtl/synthesis/fhr_clock_mux.sv``), because the gate that synthesis made of
the behavioural select passed both clocks whatever ``test_mode`` was, so
timing could not hold the other clock off in either mode. The scan bypass of
each reset synchronizer is built the same way (``fhr_reset_mux``), for the
same reason: the consensus term let the raw reset reach every register in
functional mode, so the crossing check found no synchronizer in front of them.

Special cases
=============

Second review cases
-------------------

A second review worked four cases through the plan. The specification
resolves them as follows, and the review table lists them.

1. A bad frame longer than 1,024 bytes has already written its first
   descriptor D0 with pages 1 to 8, and the context keeps only the later
   pages. FREE now carries a type. Type 2 names a written descriptor, and
   the top reads it, frees the pages it lists and then the descriptor. Type
   1 frees a descriptor that was never written and type 0 a single page.
   The partition sends D0 as type 2, its second descriptor as type 1 and
   its remaining pages as type 0. Release 1.1 retired type 1: a bad section with a written D0
   writes D1 and sends one FREE of type 2 (Frame ends back to back).
2. Whole-row reads blocked all sixteen banks for every beat of a short
   section. Reads now take the half row that the beat needs, pages of odd
   number start in the other half, and the link FIFO covers the credit
   loop and the longest wait at a bank (Link credits and receive FIFOs). The
   workload run has a phase of short sections only.
3. One pending-gap bit per flow let a drop at append mark an earlier,
   continuous section. There are now two bits per port and flow. A drop at
   append marks the flow's next appended section, in its stored gap mark. A
   drop in the release engine marks the flow's next released section.
4. A section committed to a slot that the engine had already prefetched was
   either lost or dropped early. A prefetched slot stays open until it
   starts. Each append to it updates the engine's copy of head, tail and
   count, and the head descriptor is read again if the slot was empty, so
   the section leaves in that slot.

Time of day steps
-----------------

The timing unit can step the time of day. Because slots are compared in the
16-bit slot space, a step is seen as a jump of the slot time by D slots.

A forward step of D slots (D at most 32,767) makes every slot from N to the
new slot time due at once. The engine walks them in order, never skipping
one. A slot that it starts more than ``GRACE`` slots behind the new slot time
has its sections dropped late, freed and counted, with the release-pending
gap bit of each affected flow set. Slots within ``GRACE`` stream as usual.
While the engine catches up, appends whose release slot lies more than 255
slots past N are dropped at append and counted. The 9-cycle latency does not
apply to slots that fell due at the step.

A backward step of D slots (D at most 32,767) leaves N ahead of the slot
time, so no slot is due until the slot time reaches N again, D + 1 slots
later. The sections already filed wait that long and then leave as if on
time, holding their pages meanwhile. A new section whose release slot falls
before N is dropped at append. A backward step of more than 32,767 slots
(8.4 ms at 256 ns slots) is out of range. The slot compare cannot tell it
from a forward step of 65,536 - D slots, and it behaves as one.

The testbench checks both directions in the tod_step run, with 64 ns slots and
``HOLD`` = 4. After a forward step of 200 slots it checks that no section
leaves early, that every section filed before the step is either streamed or
counted in ``LATE_DROP``, that the next released section of each affected flow
carries the gap mark and that the free counts return to the idle values. After
a backward step of 30 slots it checks that nothing streams until the slot time
reaches N, that the waiting sections then leave in commit order, that appends
before N are counted in ``APPEND_DROP`` and that the free counts return to the
idle values. A step beyond 32,767 slots is not tested.

Verification
============

The testbench is self-checking against the reference model and was written
from this specification and the interface specification by someone other
than the RTL's authors. It has the twelve runs below (reset_min with two
seeds) and a short run for the four-state simulator, xcheck, which is not a
sign-off run. The first full run (RTL at commit 8277798) failed the workload
on words lost at the receive FIFOs, which led to the four-lane window. A
later version of the testbench lost 2 words on seed 1 of the workload with
plain round robin at the banks and 12 receive entries, which led to serving
half-full receive FIFOs first.

In the bench run at RTL commit 2a3d3f5 (``signoff run signoff/fhr_top.toml
--only lock,design,bench``), all twelve runs passed. The workload run (seed
1) gave ``bench_lost_words`` = 0, ``bench_release_latency_cycles`` = 8 and
``bench_release_stall_cycles`` = 0, and the workload run alone with seeds 2
and 3 also counted no idle cycle between sections of one slot. At c285bb4
that figure was 77 (61 and 50 with seeds 2 and 3 at 36ebba1), before the
rules of Sections in a row.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - All ports at line rate with a mix of short and long sections and
       frames cut across sites, then short sections alone on every port.
       ``bench_lost_words`` = 0, ``bench_release_stall_cycles`` = 0,
       ``bench_release_latency_cycles`` at most 9, no ``RX_OVERFLOW``, free
       counts back at the idle values. Gives the activity for power.
   * - errors
     - Burst and XGEM header HEC errors, BIP and FCS errors, EtherType,
       message type and fragmentation, key index, runts, the shortest and
       longest sections and too long ones, payloads past the burst end, idle
       and tagged frames, each with its counter.
   * - fragments
     - Frames cut across bursts and sites, one context and one flow more
       than the tables hold, age-out, the page-cap reclaim, bad frames over
       1,024 bytes past the port's quota, a lost middle fragment. Every page
       and descriptor returns. It ends with cut frames: all 25 contexts of
       every port close in one burst with frame-ending fragments of 4 to 64
       bytes, and no word may be lost and no section may go missing.
       Protocol model cases 1, 5, 7 and 8 belong here.
   * - late
     - ``HOLD`` = 192 and TREADY held low past ``GRACE``: no early release,
       drops at append and at release counted, each flow's next section
       after a drop marked and no continuous one marked, the pool back to
       full. Protocol model cases 2 and 6 belong here.
   * - prefetch
     - 64 ns slots, ``HOLD`` = 2, commits landing in the slot after a
       prefetched one, some of them already holding a section. Each section
       leaves in its release slot. Protocol model case 3.
   * - tod_step
     - Forward and backward steps as above.
   * - apb
     - Every register and its default, the write rule of ``SLOT_SHIFT``,
       ``HOLD`` and ``BUDGET``, every PSLVERR case, counters read while
       traffic runs.
   * - reset_rx, reset_core, reset_apb
     - Each reset alone in mid-traffic, with an access or a burst in the
       first cycle allowed after it.
   * - reset_min
     - Every reset at 64 ns, alone and together, from a random start state
       in mid-traffic, then swept over every pclk and core_clk cycle of an
       APB handshake (odd seeds) or every rx_fwd_clk and core_clk cycle of a
       word's passage through a receive FIFO and of a lost word's count on
       its way into ``RX_OVERFLOW`` (even seeds), each reset alone and
       together. The lost words come one every rx_fwd_clk cycle from a port
       stalled at its ``QUOTA``, and a lost word alone is not set up.

Protocol model case 4 (link order) needs a directed test in the workload or
fragments run and an assertion in ``link_rx``, and neither exists yet. Bit
errors in the banks are tested in the workload run: the testbench's model of
the bank SRAM flips single and double bits in planned words as they are
written or read, so the errors count toward coverage and mutants, at RTL and
on the netlists.

The first synthesis gave the cell and flop counts (run r001 and Top size).
The floorplan check runs in CI on every landing. The flat timing script and
the lane report give the clock and lane figures. The protocol models run
with ``make model`` and are described under Protocol models below.

Protocol models
---------------

Two models check the link and the partition's context pipeline at the
smallest sizes at which requests collide. Both found no error in the run
recorded with the models for release 1.1 (``make model``, two threads),
4,565,302 states in 126 s for the link, with page and descriptor numbers as
symmetric sets, and 13,444,416 states in 117 s for the pipeline, and each
earlier rule that they rejected is kept as a case that must fail, seven of
them new for the release 1.1 link (Protocol models README). The decisions that came from them
stand in this specification: the FREE types (type 0 for the pages of a
section with no written descriptor, type 2 for a written one, which the top
marks for reclaim and frees with its next descriptor), two pending-gap bits,
the open prefetched slot, the link order, the append window of 0 to 255
slots, and the lookup and kill rules of the context pipeline. The link model
counts descriptors from the ``taken`` field of a first DESC, as the design
does, and a FREE never counts.
