================================
Ulua-FHR interface specification
================================

Ulua-FHR meets the outside world at the top and at each of its eight port
partitions. A partition takes one PHY's port bus and talks to the top over a
credit link, a grant path and a register bus. The top adds the time of day,
the stream to the packet engine and APB. This page gives every port,
message, register and format, and the outcome wherever two requests can meet
on one address or resource, so that the design can be verified from it. The
structure and the derivations behind the numbers are in the design
specification.

Bit ranges are written high to low. Multi-byte fields on the port bus, in
frames and in link data are big-endian, with bit 31 of a word first on the
wire. All counters are 32 bits, wrap, are not cleared by reading, and are
cleared only by core reset.

Ports
=====

Partition
---------

``fhr_port``, ``fhr_port_south`` and ``fhr_port_west`` have the same port
list. Every link, grant and cfg signal is registered at the partition's pins,
in and out.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Signal
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_fwd_clk``
     - in
     - 1
     -
     - forwarded clock of the PHY, 777.6 MHz
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - rx reset, active low
   * - ``rx_data``
     - in
     - 16
     - rx_fwd_clk, both edges
     - port bus data
   * - ``rx_start``
     - in
     - 1
     - rx_fwd_clk, both edges
     - burst start
   * - ``rx_valid``
     - in
     - 1
     - rx_fwd_clk, both edges
     - half valid
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1,036.8 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sec_valid``
     - out
     - 1
     - core_clk
     - a link message this cycle
   * - ``sec_kind``
     - out
     - 2
     - core_clk
     - message kind
   * - ``sec_data``
     - out
     - 32
     - core_clk
     - message data
   * - ``sec_tag``
     - out
     - 16
     - core_clk
     - message tag
   * - ``sec_credit``
     - in
     - 1
     - core_clk
     - one credit returned in each cycle it is 1
   * - ``grant_valid``
     - in
     - 1
     - core_clk
     - a grant this cycle
   * - ``grant_kind``
     - in
     - 1
     - core_clk
     - 0 page, 1 descriptor
   * - ``grant_id``
     - in
     - 10
     - core_clk
     - page number, or descriptor number in bits 7:0
   * - ``slot_time``
     - in
     - 16
     - core_clk
     - the top's slot time, every cycle
   * - ``cfg_req``
     - in
     - 1
     - core_clk
     - register request, one-cycle pulse
   * - ``cfg_write``
     - in
     - 1
     - core_clk
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - core_clk
     - register byte address
   * - ``cfg_wdata``
     - in
     - 32
     - core_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - core_clk
     - answer, one-cycle pulse
   * - ``cfg_rdata``
     - out
     - 32
     - core_clk
     - read data with ``cfg_ack``, otherwise 0
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan_clk
     - the partition's four chains (``scan_out`` is 0 in the RTL)

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Signal
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_fwd_clk``
     - in
     - 8
     -
     - one forwarded clock per port
   * - ``rx_rst_n``
     - in
     - 8
     - async
     - one rx reset per port
   * - ``rx_data``
     - in
     - 128
     - own rx_fwd_clk
     - port p in bits 16p+15 to 16p
   * - ``rx_start``, ``rx_valid``
     - in
     - 8 each
     - own rx_fwd_clk
     - bit p for port p
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     -
     - core clock and reset
   * - ``tod``
     - in
     - 64
     - core_clk
     - time of day in nanoseconds, registered once at the pins
   * - ``m_axis_tdata``
     - out
     - 256
     - core_clk
     - stream data
   * - ``m_axis_tkeep``
     - out
     - 32
     - core_clk
     - byte lanes in use
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a section
   * - ``m_axis_tuser``
     - out
     - 8
     - core_clk
     - port, gap mark, uncorrectable ECC
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - packet engine ready
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     -
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - APB3 ready and error
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - scan_clk
     - bits 4p+3 to 4p go straight to partition p, bits 35 to 32 are the
       top's own chains (``scan_out[35:32]`` is 0 in the RTL)

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget at the pins (SS and FF)
   * - ``rx_data``, ``rx_start``, ``rx_valid`` of each port
     - its ``rx_fwd_clk``
     - valid from 170 ps before to 170 ps after each edge (input delay
       0.170 ns min, 0.473 ns max after each edge, against the clock pin)
   * - ``tod``
     - core_clk
     - input delay 0.385 ns
   * - ``m_axis_*`` outputs
     - core_clk
     - output delay 0.480 ns
   * - ``m_axis_tready``
     - core_clk
     - input delay 0.480 ns
   * - ``apb_*``
     - pclk
     - input and output delay 4.5 ns
   * - ``rx_rst_n``, ``core_rst_n``, ``presetn``
     - none
     - asynchronous

Port bus
========

The port bus is sampled on both edges of ``rx_fwd_clk``. The half sampled on
a rising edge comes before the half sampled on the following falling edge. A
burst starts at a half with ``rx_start`` = 1 and ``rx_valid`` = 1, on either
edge, and that half becomes bits 31:16 of the burst's first word. The next
half gives bits 15:0, and so on, so a word is {first half, second half} with
bits 31:24 the first byte on the wire. ``rx_valid`` stays 1 for every half of
a burst. A burst ends at the last valid half before ``rx_valid`` falls or
before the next ``rx_start``. The capture marks the first and the last word
of each burst.

The PHY must send whole words, keep ``rx_valid`` low while ``rx_rst_n`` is
low and for 4 ``rx_fwd_clk`` cycles after it rises, and keep the clock
running meanwhile. A burst that ends on an odd half loses that half. Halves
with ``rx_valid`` = 0 are ignored.

While its ``CTRL.enable`` is 0 the partition discards every burst and counts
none. The enable is taken at each burst start, so a burst under way when the
enable changes is finished as it began.

Bursts and XGEM frames
======================

A burst is its header word, XGEM frames back to back and a trailer word.
A burst of one word is counted in ``BURSTS``, and in ``BURST_HEC_ERR`` when
its header is bad, and has no BIP-32 check.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Word
     - Bits
     - Field
   * - Burst header
     - 31:22
     - ONU_ID
   * -
     - 21:13
     - IND
   * -
     - 12:0
     - HEC
   * - XGEM header word A
     - 31:18
     - PLI, payload bytes
   * -
     - 17:16
     - KEY_INDEX
   * -
     - 15:0
     - PORT_ID
   * - XGEM header word B
     - 31:14
     - OPTIONS (ignored)
   * -
     - 13
     - LF, 1 on the last fragment of a frame
   * -
     - 12:0
     - HEC
   * - Payload
     - whole words
     - PLI bytes padded with zero bytes to a word (none when PLI = 0)
   * - Trailer
     - 31:0
     - BIP-32, the XOR of every word of the burst before the trailer

Both HECs are 13 bits, {BCH[11:0], P}. BCH is the remainder of the header's
data bits times x^12 modulo g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1,
with the first data bit as the highest term. The data bits are the 19 bits
ONU_ID and IND of the burst header, and the 51 bits PLI to LF of the XGEM
header. P makes the parity of the whole header (data bits, BCH and P) even.
The HEC is used for detection only, and any mismatch is an error. For
example, ONU_ID = 5 and IND = 0 give the burst header 0x014013F1, and PLI =
64, KEY_INDEX = 0, PORT_ID = 0x0105, OPTIONS = 0 and LF = 1 give the XGEM
header words 0x01000105 and 0x0000363A.

An XGEM frame that ends an Ethernet frame may carry as little as the FCS.
The partition checks and decides each closed frame in the cycle after it
ends, and it sends the frame's last descriptor and COMMIT, or its FREEs, in
the link cycles that section words leave free, holding up to 8 closed frames
in a queue meanwhile. Words that arrive while both that queue and the
receive FIFO are full are lost and counted in ``RX_OVERFLOW``.

The block takes every burst at line rate, with no word lost, when every
open frame of every port ends in a 12-byte XGEM frame in one burst, with each
port's ``QUOTA`` at most 128 (the default). This holds whether the frames
are committed or dropped at their end by a frame check (Frame checks, below).
With a higher ``QUOTA`` one port can close longer sections in such a burst
than the design specification derives (Frame ends back to back), and words
can be lost.

A port never holds its bus for want of pages or descriptors. While the
partition's receive FIFO holds 21 words or more (its high-water mark, derived
in the design specification, Receive FIFO high-water mark), a frame that has
waited a cycle for a page or for descriptors is given up. It writes no more
words, the rest of its fragments are taken and discarded, and at its end it
is dropped with all that it holds freed. So is a frame that has waited a
cycle for a page or for descriptors while an age-out or reclaim of its own
context is pending (Reassembly), whatever the FIFO holds, and a frame that
has waited 64 cycles for a page or for descriptors while no other open
context of its partition holds a page, since no close can then free one. A
whole frame that needs more pages than its port's ``QUOTA`` leaves is thus
given up after the last words of a burst, and on a disabled port. A committed
section that waits for its descriptor while the mark is reached is dropped
the same way. All of these are counted in ``BUFFER_DROP`` (Frame checks). The top grants
up to two pages and two descriptors a cycle (Messages), so a burst of frame
ends on every port gives no section up while the top holds free pages and
descriptors. Inputs that run a port out of pages or descriptors lose no
word, and the sections given up are counted in ``BUFFER_DROP``.

A section is filed in time for its release slot R = C + ``HOLD`` when
(``HOLD`` - 1) x slot is at least 330 ns: ``HOLD`` at least 7 with 64 ns
slots, 4 with 128 ns, 3 with 256 ns and 2 with 512 ns or 1,024 ns. With these
settings no section is dropped at append, however many frames end at once,
unless its frame waited for a page or descriptors (a port at its ``QUOTA``)
after its last payload word was taken: its commit comes that much later, and
it is dropped at append when its slot has started by then. With smaller
ones, which the write rules below still accept, a section that ends in a
burst of frame ends on many ports can find its slot started; it is dropped
at append and counted in ``APPEND_DROP``, never filed a lap late.

Frame checks
------------

The partition checks each burst, XGEM frame and Ethernet frame as follows.
An Ethernet frame's checks are made in the order of the table, and the first
that fails decides its counter.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Case
     - Outcome
     - Counter
   * - Any burst while enabled
     - processed
     - ``BURSTS``
   * - Burst header HEC mismatch
     - rest of the burst discarded
     - ``BURST_HEC_ERR``
   * - XGEM header HEC mismatch
     - rest of the burst discarded, open contexts untouched until their next
       fragment
     - ``XGEM_HEC_ERR``
   * - PORT_ID = 0xFFFF
     - idle frame, skipped with its payload
     -
   * - KEY_INDEX not 0
     - frame discarded, the context of its PORT_ID (if open) ends bad
     - ``TYPE_DROP``, also when its payload reaches the trailer
   * - Header or payload reaching the trailer
     - rest of the burst discarded without a BIP-32 check. A payload ends
       its fragment's context bad, and a header touches no context.
     -
   * - BIP-32 mismatch, in a burst that reached its trailer without a
       header error
     - counted only
     - ``BIP_ERR``
   * - First fragment (LF = 0, no open context) with every context open
     - fragment discarded
     - ``CONTEXT_FULL``
   * - Frame given up for want of a page or descriptors
     - dropped however it ends, and no check below is made
     - ``BUFFER_DROP``
   * - Frame length without FCS over 2,048 or under 60 bytes
     - dropped
     - ``LONG_DROP``
   * - EtherType, eCPRI revision or message type, or eCPRI fragmentation
       not accepted
     - dropped
     - ``TYPE_DROP``
   * - FCS mismatch
     - dropped
     - ``FCS_ERR``
   * - Late (below)
     - dropped
     - ``LATE_DROP``
   * - New flow with the flow table full
     - dropped
     - ``FLOW_FULL``
   * - Passed, but no descriptor while the receive FIFO is at its mark
     - dropped after the flow table took its SEQ_ID, and the flow's next
       committed section carries the gap mark
     - ``BUFFER_DROP``
   * - Committed
     - sent to the top
     - ``FRAMES_OK``, and ``SEQ_GAPS`` when marked

Every dropped frame frees all that it held. A given-up frame that a kill
ends (age-out, reclaim, key index) is counted in the kill's counter as well.
After a lost fragment, the rest of its frame opens a context of its own or
arrives with none, and ends in ``FCS_ERR`` or by age-out. When the words lost
in the receive FIFO include a burst's last word, the fragment being received
ends bad only when the port's next burst starts (or at an rx reset). Until
then its frame keeps the pages and descriptors it holds, and ``buffer_empty``
stays 0.

Frames and sections
===================

Reassembly
----------

An Ethernet frame is the concatenation of the XGEM payloads of one PORT_ID,
fragments with LF = 0 followed by one with LF = 1. A fragment with LF = 0 and
no open context for its PORT_ID opens one. A fragment with LF = 1 closes its
context, and with no open context it is a whole frame by itself. A partition
has ``CONTEXTS`` contexts (25).

Fragments of one PORT_ID are matched to contexts in the order they arrive,
however close together. A fragment sees the context that an earlier fragment
opened or closed even while that fragment is still being processed, so one
PORT_ID never holds two contexts and two first fragments never take one free
context.

A context is closed as bad and counted in ``AGE_OUTS`` when
(``slot_time`` - S) mod 2^16 is above ``AGE_LIMIT`` and below 32,768, with S
the slot time at header word A of its last fragment. A context whose S lies
after a stepped-back ``slot_time`` is therefore not aged. The pages held by a
partition's open contexts are capped at ``PAGE_CAP``. When a frame with a
context takes a page while these pages are at or above the cap, the oldest
other open context (by the order in which they were opened) is closed as bad
and counted in ``RECLAIMS``. A context that is the only one open goes on past
the cap. Only one reclaim is outstanding at a time, and a page taken past the
cap meanwhile asks for none, so the held pages can exceed ``PAGE_CAP`` while
a reclaim is outstanding. An rx reset closes the fragment being received as
bad, and the port's other open contexts go on.

Age-out and reclaim close one context at a time. A context is busy from the
cycle in which the delineator takes the header of one of its fragments until
the header of a later fragment, of any PORT_ID, reaches the stage of
reassembly that writes words to pages. A context that is not busy is closed
beside the frames in the partition, so a frame that waits for a page or
descriptors never delays the close, and the close frees the pages that such a
frame may be waiting for. The age scan visits one context a cycle, and such a
context is closed at most ``CONTEXTS`` + 2 cycles after its idle time passes
``AGE_LIMIT``. A reclaim closes it at most 6 cycles after the page that asks
for it is taken. A close comes later only while another close is pending, or
while the end of the close before it waits for room in the section sequencer's
job queue. A busy context is closed in order with its fragments, in the gap
between fragments after those already taken, so the close comes later while a
fragment is being received. A frame of that context that waits for a page or
descriptors while its close is pending is given up (Bursts and XGEM frames),
so the close never waits for buffer that only the close itself can free.

An age-out is cancelled when a fragment of the context arrives before it takes
effect, and the context stays open. A reclaim is not. A fragment that arrives
before it takes effect joins the context and is freed with it. A later
fragment of the same PORT_ID finds no context and starts a new frame, which
ends as any frame with a lost fragment does.

Accepted frames
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame bytes
     - Rule
   * - 0 to 11
     - DA and SA, any value
   * - 12 to 15, when bytes 12 to 13 are 0x8100
     - one 802.1Q tag, then the EtherType follows
   * - EtherType
     - 0xAEFE
   * - eCPRI byte 0
     - 0x10 (revision 1, C = 0)
   * - eCPRI byte 1
     - 0x00 (IQ data)
   * - eCPRI bytes 4 to 5
     - PC_ID, the eAxC ID that keys the flow
   * - eCPRI byte 6
     - SEQ_ID
   * - eCPRI byte 7
     - 0x80 (E = 1, subsequence 0)
   * - last 4 bytes
     - FCS, CRC-32 of IEEE 802.3 (clause 3.2.9), checked by residue

The section is the frame without its FCS, DA first. Its length L is 60 to
2,048 bytes.

Late test and slot times
------------------------

F is the partition's ``slot_time`` input in the cycle its delineator takes
header word A of the frame's first fragment, and C its ``slot_time`` in the
cycle it takes the frame's last payload word. For a frame closed by a
fragment with PLI = 0, C is its ``slot_time`` in the cycle it takes that
fragment's header word B. With ``HOLD`` and ``BUDGET`` of the port, the
release slot is R = C + ``HOLD`` and the deadline F + ``BUDGET``, both
modulo 2^16. The section is late when
(R - (F + ``BUDGET``)) mod 2^16 is 1 to 32,767. Note that a ``BUDGET`` below
R - F makes the section late, and a ``BUDGET`` above 32,768 can make an
on-time section read as late.

Flow table and gap mark
-----------------------

The flow table has ``CONTEXTS`` entries, each {valid, PC_ID, expected
SEQ_ID}, with no eviction. A frame that passes every check above and is not
late looks up its PC_ID.

* On a miss with a free entry, the entry is taken, the gap mark is 0 and the
  expected SEQ_ID becomes SEQ_ID + 1.
* On a miss with the table full, the section is dropped (``FLOW_FULL``).
* On a hit, the gap mark is 1 when SEQ_ID differs from the expected one, and
  the expected SEQ_ID becomes SEQ_ID + 1.

Only a committed section advances the expected SEQ_ID, so any section that
the partition drops leaves the flow's next section marked. The top adds the
marks for sections it drops itself (Release below). At the stream, a section
of a flow whose SEQ_IDs only go forward carries the mark exactly when its
SEQ_ID is not one more (modulo 256) than that of the flow's previous
released section. A flow's first released
section carries it only when an earlier section of the flow was dropped after
the flow's entry was taken.

Link
====

Messages
--------

A partition sends at most one message per core cycle, and every message
costs one credit. After core reset it holds ``LINK_FIFO_DEPTH`` credits
(20). The top returns a credit, as a one-cycle pulse on ``sec_credit``, for
each message that leaves its receive FIFO, at most one a cycle, so the
credits of messages that leave together come back over the following cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 32

   * - Kind
     - ``sec_tag``
     - ``sec_data``
     - Meaning
   * - 0 WRITE
     - {0, page[9:0], word[4:0]}
     - the word, bits 31:24 the first byte
     - write one word of a section, with bytes past the section's end 0
   * - 1 DESC, first
     - {0, last, taken[1:0], desc[7:0], image[35:32]}
     - image[31:0]
     - the first part of a descriptor
   * - 1 DESC, later
     - {0, last, part[45:32]}
     - part[31:0]
     - the next 46 bits of the descriptor image
   * - 2 COMMIT
     - {desc[7:0], gap, 0, flow[5:0]}
     - {release_slot[15:0], 0x0000}
     - file a section under its head descriptor
   * - 3 FREE, type 0
     - {0, 0, count[1:0], 00, page0[9:0]}
     - {00, page3[9:0], page2[9:0], page1[9:0]}
     - return count + 1 pages (1 to 4), unused page fields 0
   * - 3 FREE, type 2
     - {1, 0, 0000, 00, desc[7:0]}
     - 0
     - reclaim a written section: the descriptor, the pages it lists, and
       the next descriptor with its pages when it is continued

A descriptor is sent as 1 to 3 DESCs that carry its image, first part first,
and the one that carries ``last`` = 1 ends it, so the DESC after it is the
first of the next descriptor. Other messages may come between them, but
never a DESC of another descriptor. A section's DESCs and
WRITEs all come before its COMMIT or its FREE of type 2.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Image bits
     - Field
   * - 9:0
     - bytes held by this descriptor minus one (descriptor bits 89:80)
   * - 15:10
     - flow entry (descriptor bits 105:100)
   * - 25:16 and 35:26
     - pages 0 and 1: the first DESC ends here
   * - 75:36 (second DESC, bits 39:0 of its part)
     - pages 2 to 5, 10 bits each from page 2 up; part bits 45:40 are 0
   * - 101:82 (third DESC, bits 19:0 of its part)
     - pages 6 and 7
   * - 102 (third DESC, part bit 20)
     - continued (descriptor bit 91)
   * - 110:103 (third DESC, part bits 28:21)
     - next descriptor (descriptor bits 99:92); part bits 45:29 are 0

A descriptor that lists up to 2 pages takes one DESC, 3 to 6 pages two, and
7 or 8 pages, or a continued D0, three. The top writes the descriptor when
the last part arrives, with unsent image bits as 0, descriptor bit 90 as 0
and the port in bits 108:106.

The top writes a port's WRITEs to their banks in any order among the four
oldest messages in its receive FIFO, but a DESC, COMMIT or FREE acts only
once every older WRITE of that port has been granted to its bank. So a COMMIT
never files a section with a word still unwritten, and a FREE never returns
a page while a WRITE to it is still waiting. Messages other than WRITE act in
the order sent, and a COMMIT acts only once the descriptor of its port's
DESCs before it is written in the store, so the release engine never reads
a descriptor that is still being written.

A section of up to 8 pages has one descriptor, written once the frame has
ended good. A section of 9 to 16 pages has two. D0 is written when the ninth
page opens and names D1 as its next descriptor, and D1 is written at the end,
good or bad. A section that ends bad sends one message if it holds no written
descriptor: a FREE of type 0 with its pages, or two if it holds 5 to 8. A
section whose D0 is written first writes D1, with a length that lists the
pages D1 holds (128 x pages - 1), and then sends one FREE of type 2 naming
D0. A section that holds nothing sends nothing. On a FREE of type 2 the top
marks the descriptor in its reclaim set, which takes one mark a cycle, a
drop at append first and then the ports in round robin, and a reclaim
engine works through the set in the background: it reads each marked
descriptor, frees the pages it lists (the count comes from its length field)
and then the descriptor, and follows the descriptor's next field (bits
99:92) when it is continued. A section dropped at append is marked in the
same set. The partition takes a descriptor from its grant queue when it
sends the first DESC of a one-descriptor section, and D0 and D1 together
with the ninth page of a long one, so D1 always holds a page. The top grants
up to two pages and two descriptors a cycle for the whole block, at most one
grant a port (Grants and slot time). It takes every page of a FREE of type 0
in one cycle, and up to four such FREEs a cycle, one from each pair of ports
p and p + 4.

Descriptor
----------

The fields below are the descriptor as the top reads it. ``u_desc_a`` and
``u_desc_b`` hold it at the same address as a head half (pages 0 to 3 in bits
39:0, the length in 49:40, the flow in 55:50, continued in 56, the port in
59:57) and a tail half (pages 4 to 7 in bits 39:0, the next link in 47:40). A
descriptor of more than 4 pages, or continued, has its head in ``u_desc_a``
and its tail in ``u_desc_b``. A shorter one has only its head, written in
whichever of the two takes it first, and a 256-bit register beside them
records which, so that the store writes two short descriptors a cycle. A
second 256-bit register records which descriptors are long. A release read
of the next section of a slot that is streaming, when that section's
descriptor is short, reads only the SRAM that holds its head, and the other
SRAM takes a half of a link's write in the same cycle (any head in
``u_desc_a``, a tail or a short head in ``u_desc_b``). Every other read
takes both.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 10i+9 to 10i
     - page i, i = 0 to 7, unused pages 0
   * - 90:80
     - bytes held by this descriptor minus one. L - 1 for a one-descriptor
       section, 1,023 in D0 and L - 1,025 in D1, and 128 x pages - 1 in a
       D1 that a bad section writes before its FREE. Bit 90 is always 0
   * - 91
     - continued, 1 in D0 of a two-descriptor section
   * - 99:92
     - next descriptor, valid when continued
   * - 105:100
     - flow entry, 0 in D0 of a two-descriptor section, which is written
       before the frame's flow is looked up. The top takes a section's flow
       from its COMMIT at append and from D1 at release.
   * - 108:106
     - port, written 0 by the partition and set by the top from the link
   * - 127:109
     - 0

A descriptor lists ceil((field 90:80 + 1) / 128) pages. Page i of a section
(i = 0 to 15) is page i of D0 for i below 8 and page i - 8 of D1 otherwise.

Pages
-----

A section fills ceil(L / 128) pages from page word 0 in frame byte order.
Word w (0 to 31) of page p is in bank (w + 8 x p[0]) mod 16 at bank row
{p[9:0], w[4]}. A partition writes every word that holds section bytes, and
word 0 of a page before any other word of it.

Grants and slot time
--------------------

The top hands each partition page and descriptor numbers ahead of use, at most
one grant per cycle. It never has more than 8 pages and 4 descriptors granted
and unused at one partition. It counts a page as used when it sees a WRITE of
word 0 from that port, one cycle after the WRITE enters its receive FIFO.
Descriptors are counted from the ``taken`` field of the first DESC of a
descriptor, which gives how many descriptors the partition took from its
queue for it: 2 for D0 of a two-descriptor section (D1 is taken with it), 1
for a one-descriptor section and 0 for D1's own DESC. Later DESCs carry no
such field, and a FREE never counts. A DESC is counted with the same one-cycle delay as a WRITE.
Grants start once ``STATUS.init_done`` is 1 after core reset, go to every port
whether enabled or not, and stop for a port whose held pages (used and
granted) reach its ``QUOTA``.

``slot_time`` is the top's slot time, ``tod[SLOT_SHIFT+15:SLOT_SHIFT]`` of
the registered time of day, sent every cycle. A partition sees it 2 cycles
after the top does.

cfg bus
=======

The top sends a request as a one-cycle ``cfg_req`` with ``cfg_write``,
``cfg_addr`` (a byte address, 0x00 to 0xFC, word aligned) and ``cfg_wdata``.
The partition answers with a one-cycle ``cfg_ack`` 1 to 4 cycles later at its
pins, with ``cfg_rdata`` for a read and 0 for a write. The bridge registers
the answers of each arm's four partitions before it uses them, so a partition
register read takes one core cycle more than the partition's answer. At most
one request per partition is outstanding. The partition ignores writes to its
read-only registers.

APB and registers
=================

Map
---

APB3 runs on ``pclk``. ``apb_paddr`` is a byte address of 32-bit registers.
``apb_pready`` may stay low while the bridge waits for the core side, and
every access completes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address
     - Target
   * - 0x000 to 0x0FF
     - top registers
   * - 0x800 + 0x100 x p + a
     - register a (0x00 to 0xFC) of partition p, carried on the cfg bus
   * - any address that names no register, or with bits 1:0 not 0
     - PSLVERR, read data 0, nothing forwarded

Unused bits of a register read 0 and ignore writes. Writes to read-only
registers are ignored and answer OKAY.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 10 40

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x46485201
     - block identity
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0
     - release_enable
   * - 0x008
     - SLOT_SHIFT
     - RW
     - 3:0
     - 8
     - slot of 2^SLOT_SHIFT ns, 6 to 10
   * - 0x00C
     - GRACE
     - RW
     - 5:0
     - 8
     - slots a slot may start late and still stream
   * - 0x010
     - STATUS
     - RO
     - 10:0
     -
     - free pages in the free map
   * -
     -
     -
     - 20:12
     -
     - free descriptors in the free map
   * -
     -
     -
     - 24
     -
     - buffer_empty, no page or descriptor held by a section
   * -
     -
     -
     - 25
     - 0
     - init_done, the wheel sweep after core reset is over
   * - 0x014
     - PORT_EN
     - RO
     - 7:0
     - 0
     - copy of each partition's ``CTRL.enable``, updated when the bridge
       forwards a write to it
   * - 0x020 + 4p
     - QUOTA[p]
     - RW
     - 10:0
     - 128
     - page quota of port p, counting its granted and unused pages
   * - 0x040
     - RELEASED
     - RO
     - 31:0
     - 0
     - sections streamed
   * - 0x044
     - LATE_DROP
     - RO
     - 31:0
     - 0
     - sections dropped late by the release engine
   * - 0x048
     - APPEND_DROP
     - RO
     - 31:0
     - 0
     - sections dropped at append
   * - 0x04C
     - ECC_CORR
     - RO
     - 31:0
     - 0
     - corrected words
   * - 0x050
     - ECC_UNCORR
     - RO
     - 31:0
     - 0
     - uncorrectable words
   * - 0x054
     - GAP_MARKS
     - RO
     - 31:0
     - 0
     - sections streamed with the gap mark

Pages and descriptors that sit granted and unused in a partition count as used
in the free counts and as free for ``buffer_empty``. At idle, with every grant
queue full, STATUS shows 960 free pages, 224 free descriptors,
``buffer_empty`` = 1 and ``init_done`` = 1. STATUS follows the free maps and
the grant queues one cycle late. ``buffer_empty`` is registered, and the write
rule below and the rules for N in Starting a slot use the same registered
value. A page freed in a cycle counts for the quota from the next
cycle, which can delay a port's grant by one cycle but never lets it exceed
its ``QUOTA``. A port above a lowered quota gets no page until it falls below
it. ``RELEASED``, ``LATE_DROP`` and ``GAP_MARKS`` count one cycle after the
event.

Partition registers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 10 44

   * - a
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - RW
     - 0
     - 0
     - enable, bursts are discarded while 0. Set it only once
       ``STATUS.init_done`` is 1.
   * - 0x04
     - HOLD
     - RW
     - 7:0
     - 4
     - release slot after completion, 2 to 192
   * - 0x08
     - BUDGET
     - RW
     - 15:0
     - 64
     - deadline after the first fragment, in slots
   * - 0x0C
     - PAGE_CAP
     - RW
     - 10:0
     - 96
     - pages that open contexts may hold
   * - 0x10
     - AGE_LIMIT
     - RW
     - 15:0
     - 32
     - idle slots before an open context ages out, 0 to 32,766 (32,767 and
       above never age a context)
   * - 0x20
     - BURSTS
     - RO
     - 31:0
     - 0
     - bursts taken while enabled
   * - 0x24
     - BURST_HEC_ERR
     - RO
     - 31:0
     - 0
     - burst header HEC errors
   * - 0x28
     - XGEM_HEC_ERR
     - RO
     - 31:0
     - 0
     - XGEM header HEC errors
   * - 0x2C
     - BIP_ERR
     - RO
     - 31:0
     - 0
     - BIP-32 mismatches
   * - 0x30
     - FRAMES_OK
     - RO
     - 31:0
     - 0
     - sections committed
   * - 0x34
     - FCS_ERR
     - RO
     - 31:0
     - 0
     - frames with a bad FCS
   * - 0x38
     - TYPE_DROP
     - RO
     - 31:0
     - 0
     - EtherType, message type, fragmentation and key index drops
   * - 0x3C
     - LONG_DROP
     - RO
     - 31:0
     - 0
     - frames over 2,048 or under 60 bytes
   * - 0x40
     - LATE_DROP
     - RO
     - 31:0
     - 0
     - sections late at the partition
   * - 0x44
     - CONTEXT_FULL
     - RO
     - 31:0
     - 0
     - first fragments with no free context
   * - 0x48
     - RECLAIMS
     - RO
     - 31:0
     - 0
     - contexts closed by the page cap
   * - 0x4C
     - AGE_OUTS
     - RO
     - 31:0
     - 0
     - contexts closed by age
   * - 0x50
     - FLOW_FULL
     - RO
     - 31:0
     - 0
     - sections of a new flow with the table full
   * - 0x54
     - SEQ_GAPS
     - RO
     - 31:0
     - 0
     - committed sections marked by the partition
   * - 0x58
     - RX_OVERFLOW
     - RO
     - 31:0
     - 0
     - words lost at the receive FIFO
   * - 0x5C
     - BUFFER_DROP
     - RO
     - 31:0
     - 0
     - sections dropped for want of pages or descriptors

The age scan and the counters keep running while a partition is disabled, so
its open contexts age out as Reassembly states, also while a frame waits for a
page.

Write rules and errors
----------------------

``SLOT_SHIFT``, ``HOLD`` and ``BUDGET`` are written only while
``CTRL.release_enable`` = 0, every ``PORT_EN`` bit is 0 and
``STATUS.buffer_empty`` = 1. Otherwise the write answers PSLVERR, changes
nothing and is not forwarded to the partition. The same holds for a
``SLOT_SHIFT`` outside 6 to 10 and a ``HOLD`` outside 2 to 192. A ``HOLD``
below the value that the slot length needs (Bursts and XGEM frames, above) is
accepted, and sections can then be dropped at append. ``GRACE``,
``QUOTA``, ``PAGE_CAP``, ``AGE_LIMIT`` and both ``CTRL`` registers can be
written at any time.

To change the slot settings, clear every partition's ``CTRL.enable``, wait
for open contexts to age out and for the release engine to stream or drop
what is filed, clear ``CTRL.release_enable``, check ``buffer_empty`` and
write.

Stream
======

The top streams each section as beats on the AXI4-Stream output. Beat k
carries section bytes 32k to 32k + 31, with byte j of the beat in
``m_axis_tdata[8j+7:8j]``. ``m_axis_tkeep`` is all ones except on the last
beat, where its low (L mod 32) bits are set, or all 32 when L is a multiple
of 32. Lanes whose keep bit is 0 carry 0. ``m_axis_tlast`` is 1 on the last
beat. Once ``m_axis_tvalid`` is 1, the beat holds until ``m_axis_tready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``m_axis_tuser`` bits
     - Meaning
   * - 2:0
     - port of the section
   * - 3
     - gap mark, on every beat of the section
   * - 4
     - an uncorrectable ECC error in a word of the section in this beat
   * - 7:5
     - 0

For example, a 100-byte section leaves as four beats. Beat 0 has section
byte 0 (the first DA byte, bits 31:24 of page word 0) in ``tdata[7:0]``, and
beat 3 carries bytes 96 to 99 with ``tkeep`` = 0x0000000F and ``tlast`` = 1.

Each bank word is checked with its SEC-DED code. A single-bit error is
corrected and counted in ``ECC_CORR``. A double-bit error is counted in
``ECC_UNCORR``, the word is passed as read and the beat carries
``tuser[4]``. Words of a beat past the section's last word are not checked
or counted, because those bank words may never have been written.

Release
=======

Filing
------

A COMMIT files the section under R = ``release_slot``. Let N be the next slot
that the release engine will start. The top accepts the section when
(R - N) mod 2^16 is 0 to 255 and appends it to the tail of slot R's list. A
section outside that window is dropped there, its pages and descriptors are
freed, it is counted in ``APPEND_DROP`` and its flow's append-pending bit is
set. An accepted section takes the gap mark when the partition marked it or
its flow's append-pending bit is set, and clears that bit.

Sections of one slot leave in commit order. Within a port that is the order
of its COMMITs. Between ports it is the order in which the top takes them,
which is free, and the testbench checks the order within each port only.

Starting a slot
---------------

Slot N is due when (``slot_time`` - N) mod 2^16 is 0 to 32,767. The engine
starts slot N when ``release_enable`` is 1, slot N is due and every section
of slot N - 1 has had the read of its last beat issued to the banks or has
been dropped. N moves to N + 1 in that cycle, and from then on an append to
slot N is outside the window. While ``m_axis_tready`` is low the stream stops
inside a slot, so the next slot waits and is judged when it really starts.
If the engine starts slot N with (``slot_time`` - N) mod 2^16 above
``GRACE``, every section of the slot is dropped late, freed, counted in
``LATE_DROP``, and its flow's release-pending bit is set. Otherwise every
section streams. A streamed section carries the gap mark when it took one at
append or its flow's release-pending bit is set, and clears that bit. A page
is freed when the read of its last beat is issued to the banks, and a page
of a dropped section without being read. Descriptors are freed after their
last use. The engine never skips a slot.

Until the first cycle that ``release_enable`` is 1 after core reset, N is set
to ``slot_time`` in every cycle in which ``buffer_empty`` is 1 and keeps its
value while ``buffer_empty`` is 0. When ``release_enable`` rises later, N is
set to ``slot_time`` if ``buffer_empty`` is 1 and otherwise keeps its value.
So N stands still while release is off and a section is filed, and at the
enable the slots that fell due meanwhile are started in order from N, late
ones dropped. When ``release_enable`` falls, a slot under way is finished and
no new slot starts.

N never stays 576 or more slots behind the slot time. In every cycle in which
(``slot_time`` - N) mod 2^16 is 576 to 32,767, whether release is enabled or
not, no slot starts and N moves on to N' = t - ((t - N) mod 256) with
t = ``slot_time`` - 320. So N' equals N mod 256 and lies 320 to 575 slots
behind the slot time. Sections filed before the move stay filed and now lie
in slots 65 or more slots late, so the engine starts those slots in order
from N' and drops the sections late as above. An append that meets the move
is dropped at append. The engine then catches up at the rate of the latency
bound below for empty slots, so sections are accepted again within about
3,000 cycles. Every comparison of slots is made in half the 16-bit space, so
a forward step of the time of day by more than 32,767 slots reads as a step
backward, and N then waits for the slot time to come round to it.

The engine may read slot N's wheel entry and head descriptor before N is
due. Until N starts, an append to slot N updates the engine's copy (tail and
count, and head if the slot was empty), and the section leaves in slot N.

Latency
-------

With ``m_axis_tready`` held 1, the first beat of slot N has
``m_axis_tvalid`` = 1 at most 9 core cycles after the later of the first
cycle in which the registered ``tod`` shows slot N due and the cycle after
the previous slot's last beat. When slots that fell due empty lie between
slot N and the last slot that streamed, the previous slot is that last one,
and each of those empty slots adds 5 cycles to the cycle after its last
beat. Slots that fell due at a step of the time of day are not held to this
bound.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Seen at the ports
   * - ``core_rst_n``
     - ``m_axis_tvalid`` = 0, ``sec_valid`` = 0, no grants, ``cfg_ack`` = 0.
       Buffered and open sections are lost and counters read 0. APB answers
       PSLVERR. An access that the core side has not answered ends with
       PSLVERR, and one that it has answered ends with that answer, whole,
       or with PSLVERR. After release the top sweeps the wheel for 256
       cycles, then sets ``init_done`` and starts granting. Each partition holds
       ``LINK_FIFO_DEPTH`` credits. Every page and descriptor is free: the
       reset clears the free maps to all free, the reclaim set and its
       engine, the FREE registers and descriptor assembly, the commit
       queues, the store's head map and the credit stages of the links.
   * - ``rx_rst_n[p]``
     - Port p ignores its bus. The fragment it was receiving ends bad and
       is freed. Everything else goes on. A burst that starts right after
       the 4 ``rx_fwd_clk`` cycles that follow the reset is taken whole.
   * - ``presetn``
     - ``apb_pready`` = 1, ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, so an
       access completes at once with an error. A write already passed to the
       core side takes effect, and a read's answer is discarded.

A word lost at port p's receive FIFO is counted on ``rx_fwd_clk[p]``, and
the count crosses into ``core_clk`` before it reaches ``RX_OVERFLOW``. The
word is lost 3.5 ``rx_fwd_clk`` cycles after its last half is sampled at the
pins (3 cycles in a burst that starts on a falling edge), and the counter
holds it at most 7.25 cycles (9.3 ns) after that sample. A reset that meets such a count on its way leaves ``RX_OVERFLOW`` as
follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - ``RX_OVERFLOW`` of port p
   * - ``rx_rst_n[p]`` alone
     - Keeps its count. A lost word whose last half was sampled at least 5
       ``rx_fwd_clk`` cycles before ``rx_rst_n[p]`` falls is in it, one
       sampled less than 3.5 cycles before is not, and one in between may be
       or not. The reset clears the count on both sides of the crossing, and
       a word is kept when its count reached the last ``core_clk`` stage
       before the reset reached the ``core_clk`` side, which takes it 1 to 2
       ``core_clk`` cycles. The reset also empties the FIFO, which holds 33
       words while the partition takes none (32 in its entries and one
       offered to the delineator).
   * - ``core_rst_n``, alone or with ``rx_rst_n[p]``
     - Reads 0, and no word lost before the reset ends is counted after it,
       because the reset clears the count on the ``rx_fwd_clk`` side, the
       crossing and the counter, and holds them for far longer than a count
       takes to cross.

Each reset must be asserted for at least 64 ns with every clock running. The
bridge answers PSLVERR to an access whose setup phase begins within 2
``pclk`` cycles after the later of ``presetn`` and ``core_rst_n`` rising,
because its synchronized copies of them are still asserted. From the third
cycle it serves accesses, while the core side may still be sweeping the
wheel. A release that falls close to a ``pclk`` edge can take one cycle more
through the synchronizer, so software should leave 4 cycles before its first
access.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Resource
     - Requests
     - Outcome
   * - Bank
     - half-row read of the release engine, writes of up to 8 ports
     - The read wins. Among writes, the bank first serves the ports whose
       receive FIFO holds at least ``LINK_FIFO_DEPTH`` / 2 (10) entries and
       then the others, within each group in round robin from the port after
       the one it granted last. A port offers at most four words a
       cycle, one for each bank mod 4, each the oldest unwritten WRITE of
       those banks among its four oldest messages, and a word that loses
       waits. A read and a write never meet on one word, since a page is
       written only before its commit and read only after it.
   * - Wheel slot entry
     - appends, the engine's read or prefetch, the sweep after reset
     - Appends and the engine's take of the next slot pass one read and
       write of the entry each, one at a time, the take first and appends
       in round robin over ports. Each therefore sees the entry as the one
       before it left it. An append to the taken slot goes into the
       engine's copy. An append to a started slot is outside the window and
       dropped. An append to the last slot of the window uses the entry of
       the slot being walked, which its take cleared and which the engine
       walks from its own copy, so it starts a new list. The sweep runs
       before any append.
   * - Next-link and gap register file
     - append writing the old tail's link, engine reading a link
     - The engine reads links only of started slots, which take no appends,
       so the two never meet on one entry.
   * - Descriptor
     - write after the last DESC, release read, reclaim read of a marked
       descriptor
     - The SRAM port takes the release read first, then writes in round
       robin over ports, then reclaim reads. They never meet on one
       descriptor. A descriptor is written only by the port it was granted
       to, read for release only after its COMMIT, and read for reclaim
       only after it was marked, by its own port's FREE of type 2, which
       follows its DESCs and those of its next descriptor, or by a drop at
       append, which follows the COMMIT.
   * - Page or descriptor free map
     - frees (after release, FREE, reclaim) and grants in one cycle
     - A grant uses the map as it stood at the start of the cycle. A page
       taken from a FREE or from the release or reclaim engine in cycle t
       enters the map at the end of cycle t + 1, and a descriptor freed in
       cycle t at the end of cycle t, so a free and a grant in one cycle
       never name the same number. The page map takes every page of up to
       four FREEs of type 0 a cycle, one from each pair of ports p and
       p + 4 in round robin, beside the release engine's page and the
       reclaim engine's page, so a FREE waits at most one cycle. The
       descriptor map takes one free a cycle, the release engine's first,
       then the reclaim engine's, which waits until it is taken. A FREE of
       type 2 waits for no free: it marks its descriptor in the reclaim
       set, which takes one mark a cycle from the ports in round robin,
       after a drop at append. Up to two grants of each kind are made a
       cycle, to two different ports.
   * - Reclaim set
     - marks from a drop at append and from eight ports' FREEs of type 2,
       the engine taking a mark
     - One mark a cycle, the drop at append first, then the ports in round
       robin; a FREE waits in its register until it is marked. A descriptor
       is marked at most once, because it is held by one section, and the
       engine clears the mark it takes in the same cycle, so a mark and a
       take never meet on one descriptor.
   * - Flow entry
     - lookup by one frame, update by the frame before it of the same flow
     - The outcome is as if frames were checked one at a time in
       completion order. The later frame sees the earlier one's update or
       new entry.
   * - Context
     - a fragment, the age scan, a reclaim, an rx reset
     - Fragments find contexts in arrival order, so two fragments of one
       PORT_ID, however close, share one context. Age-out and reclaim close
       a context between fragments, one at a time. A fragment that arrives
       before an age-out takes effect keeps the context open. A reclaim
       never closes the context that asked for the page, and a fragment
       that arrives before the reclaim takes effect is freed with the
       context. An rx reset closes only the fragment being received.
   * - Pending-gap bits
     - set by a drop, cleared by the flow's next section
     - The append-pending bits are set and cleared by the append stage only,
       and the release-pending bits by the release engine only, one section
       at a time, so a set and a clear never meet.
   * - Register and its use
     - APB write and hardware use in one cycle
     - The hardware uses the old value in that cycle. ``GRACE`` applies to
       slots started after the write. ``QUOTA`` and ``SLOT_SHIFT`` take
       effect one cycle after the write.
   * - Counter
     - count and APB read in one cycle
     - The read returns the value before the count.
   * - ``RX_OVERFLOW``
     - a lost word's count on its way into ``core_clk``, an rx or core reset
     - As in Resets at the ports. An rx reset keeps the words lost at least
       5 ``rx_fwd_clk`` cycles before it and none lost less than 3.5 cycles
       before it, and a core reset leaves 0.
   * - cfg bus
     - a second APB access to a partition
     - It waits, with ``apb_pready`` low, until the first is answered.
   * - APB and reset
     - an access during or right after a reset
     - PSLVERR as in the reset table above.
