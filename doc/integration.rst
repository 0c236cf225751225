==============================
Ulua-FHR integration notes
==============================

Ulua-FHR is a hardened block for the OLT chip: eight port partitions, each
abutting its PHY, and a top with nineteen SRAMs that streams the rebuilt
fronthaul sections to the packet engine. This page tells the chip team how to
place it, what its pins, clocks, timing views, exceptions, power, resets and
scan are, and what we read back from the views that we hand over. The design
and its derivations are in the design specification, and what is seen at the
pins and registers in the interface specification.

Every figure here names the run it comes from. These notes describe the
block as built by the closing run r025, which laid out every level from the
RTL that gives up a frame waiting alone for a page, on an L of 648.00 um
with its clock tree in SLVT. The partitions' layouts are those of commit
0d69f9c and the top's those of commit 1c48c7f. Figures of earlier runs
(r021, r022, r024) are named as such where this page keeps them, and
describe the layouts before r025.

The sign-off of r025 passed at both partition variants (SIGNOFF PASS, 26 checks each). The top's run passed every check that reported before the notes were written (25 checks, slack among them); mutants, drc, routing, levels, goals, record had not reported, so the top has no verdict. The project's checks that run beside the sign-off passed: flat timing of both modes, the lane report, the floorplan and scan targets, the scan shift simulation, the four-state simulation and the read-back. The README lists what is open.

Release 1.1 remains tag release-1.1 (commit 9721743), and release 1.0 tag
release-1.0 (commit 3071a37). The integration notes of each release are the
ones in its tag.

The read-back is the closing run's own run of ``make readback`` on the build
of r025, which it only reads. Tables that a script writes say so, and are
renewed with ``make readback-tables`` after each closing or release run.

Outline and placement
=====================

The block is an L: a square of 648.00 x 648.00 um less its upper-right
quarter, the 324.00 x 324.00 um notch, which belongs to the OLT's timing unit.
The L covers 314,928 um², and its bounding box of 419,904 um² is what the
sign-off counts as die area (r025). The job queue of 8 entries and the
receive FIFO of 32 words set each partition's size, and the link FIFOs of 20
entries, the allocator's two grants a cycle and the page map's four FREEs a
cycle add to the top (design specification, Frame ends back to back,
Receive FIFO high-water mark, and Link credits and receive FIFOs). The top's
synthesis has 88,191 cells (r025), the 8 partitions and 19 SRAMs among them,
so the floorplan asks for a 647.16 um side at 52% utilization. The side is
set at 648.00 um, the grid step above that, and the L starts at 51.86%
(r025, floorplan stage). The bounding box is 11.6% over the die-area goal of
376,309 um² that the outline frozen with the RTL set (a 613.44 um side), and
the goal is listed as open. The origin is the outer lower-left corner, and
the block is placed unrotated (R0), because ports 0 to 3 must abut their PHYs
on the bottom edge and ports 4 to 7 on the left edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bounding box
     - (0, 0) to (648.00, 648.00) um
   * - Notch
     - (324.00, 324.00) to (648.00, 648.00) um, no cells and no wires of
       the block
   * - Keep-out inside the block at the notch
     - the block's own routing blockage stands 0.5 um back from the notch
       edges, and its core stops 2.16 um short of the notch, top and right
       edges (r021)
   * - Partitions
     - 106.380 x 106.380 um each (r025), 3.456 um back from the PHY edge,
       with their lower-left corners at x (ports 0 to 3) or y (ports 4 to 7)
       of 121.824, 240.192, 358.560 and 476.928 um, so 11.988 um apart along
       both edges (r025)
   * - Abstract
     - ``fhr_top/views/fhr_top.lef``, ``CLASS BLOCK``, ``SIZE 648 BY
       648``

The abstract's size is the bounding box, but its obstructions cover the L
only. In the abstract of r025, on every layer from the wells to M9 and Pad,
they are the L's two rectangles, (0, -0.023) to (648.00, 324.00) um and
(0, 324.00) to (324.00, 648.00) um, so the notch is free for the timing unit
on every layer. The 0.023 um below the origin is the abstract writer's own
margin on the bottom edge. The GDS outline (layer 235/0) is the same L
(r021).

Metal over the block
--------------------

The block's signals route on M2 to M7 (the partitions to M6). The power grid
takes M1 and M2 rails, straps on M5, M6 and M7, and straps of 1.6 um at a
6.4 um pitch on both M8 and M9, which cover half of each layer. The chip
routes no signal over the block. Supply enters only from above, at bump sites
on the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bump sites
     - 120 for VDD and 108 for VSS (r021), 16 um pads on a 50 um pitch, each
       rail's sites at the centres of the other's, every centre at least
       10.16 um inside the L (14.36 um for the nearest in r021)
   * - Bump file
     - ``fhr_top/2_4_pdn.bumps.csv`` (net, x, y and pad size in um), written
       by the power grid stage; ``2_4_pdn.sources.toml`` beside it lists the
       M9 feed points under each pad
   * - Supply pins in the abstract
     - ``VDD`` and ``VSS`` on the M9 straps (and on M1, M2, M6 and M8,
       r021)

The top's sign-off feeds its grid at the bump sites. Its power sources are
the M9 feed points under the pads, 813 for VDD and 720 for VSS in r021, kept
in ``signoff/fhr_top_power.toml``, a copy of the grid stage's list, which the
sign-off checks against the build's (the check passed in r021).

Pins
====

Each port's bus, its ``rx_fwd_clk`` and ``rx_rst_n`` stand on its partition's
die edge with the forwarded clock in the middle of the 18 bus pins, and each
partition's four chain ports stand beside them. The stream leaves on the top
edge of the vertical arm. The time of day enters on the notch's side edge
beside the release engine, and APB, ``core_clk`` and ``core_rst_n`` on the
notch's lower edge at the inner corner, with ``scan_clk``, ``scan_en``,
``test_mode`` and the top's own chains on its side edge. Every pin is
0.024 um wide and reaches 0.192 um into the block, on M5 across a horizontal
edge and on M4 across a vertical one (r021). Positions are pin centres along
the edge, in um from the origin.

.. include:: integration_pins.rst

The table is written by ``scripts/pin_table.py`` from the top's abstract, and
the script fails on a pin that sits on no edge of the L or belongs to no
interface.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 0.964506 ns
     - every register of both levels and all 19 SRAMs, through one tree from
       the notch corner and each partition's own tree
   * - ``rx_fwd_clk[p]``
     - 1.286008 ns
     - port p's 36 capture flops and the write side of its receive FIFO,
       straight from the pin into the partition
   * - ``pclk``
     - 10 ns
     - the APB side of the bridge
   * - ``scan_clk``
     - 10 ns
     - every register, through a clock mux per domain, while ``test_mode``
       is 1

Every clock is asynchronous to every other. The crossings are built in three
ways, each bounded in the constraints to one period of the faster clock with
clock latency ignored (Timing exceptions).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Crossing
     - Built as
   * - ``rx_fwd_clk[p]`` and ``core_clk``
     - asynchronous FIFO of 32 words, Gray-coded pointers and drop count,
       each bit through a 3-stage synchronizer
   * - ``pclk`` and ``core_clk``
     - request and acknowledge handshake, each through a 3-stage
       synchronizer, with the access and the answer held while their signal
       is up
   * - Resets into each domain
     - asserted asynchronously, released through a 3-stage synchronizer in
       every domain that they clear
   * - ``scan_clk`` and the rest
     - no crossing in operation: a clock mux gives each register one clock,
       chosen by the static ``test_mode``

core_clk insertion
------------------

The chip's tree should balance against the latest clock pin of the block.
Flat timing measures the latency from the ``core_clk`` pin to every register
and SRAM clock pin of both levels with extracted parasitics and 5% derates.
The top's SRAM clock pins are fed by arrival, and every skew figure below
counts them with the registers. The SS and FF figures are r022's own flat
timing. Flat timing in the sign-off flow runs SS and FF only, so TT comes from
the read-back on the build of r022 alone. The flat report gives the earliest
and latest pin over the block and over each level, so the top's registers
are not reported apart from its SRAMs. The view's row is the latency that the
timer gives the top's Liberty in the read-back's wrapper, for the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - core_clk latency (ps)
     - SS
     - TT
     - FF
   * - Clock pins, earliest
     - 524.8 (SRAM)
     - 397.5 (SRAM)
     - 319.6
   * - Clock pins, latest
     - 584.3 (SRAM)
     - 446.1 (SRAM)
     - 368.6 (SRAM)
   * - SRAM clock pins, earliest and latest
     - 524.8, 584.3
     - 397.5, 446.1
     - 324.6, 368.6
   * - Partition registers, earliest and latest
     - 544.4, 581.7
     - 402.4, 432.8
     - 319.6, 350.7
   * - Skew over the top
     - 59.5
     - 48.6
     - 47.8
   * - Skew over the block
     - 59.5
     - 48.6
     - 49.0
   * - Skew inside one partition, most
     - 19.0
     - 15.9
     - 15.9
   * - Liberty view, clock tree path, least and most
     - 483.6, 560.0
     - 367.1, 427.5
     - 294.4, 353.7

In r022 the earliest pin at SS and TT is the clock pin of bank 8's SRAM
(``u_bank_8``), and the latest that of bank 14's SRAM (``u_bank_14``) at SS
and bank 12's (``u_bank_12``) at TT and FF. At FF the earliest pin is a
register of port 1's reassembly. Every figure is inside the specification's
limits of 595 ps of insertion, 80 ps of skew within a level and 100 ps
across the block, at every corner. The top's clock ECO holds the latest top
sink to 585 ps at SS in its own timing (design specification, core_clk
tree).

The view's clock tree path is shorter than flat timing at both ends, by 15.0
to 24.3 ps at the latest pin and by 25.2 to 41.2 ps at the earliest (r022).
A one-off run of flat timing on the build of r011 at TT, with the 5% derates
taken out of a scratch copy of the constraints, showed the two causes. The
view's clock tree path carries no derate, and the timer adds none to it in
the wrapper: without derates, flat timing put the latest register at
418.8 ps, against the view's 419.4 in r011. The view's least path is the
earliest early arrival at any register, 357.3 ps in that run against the
view's 357.1, while the table's earliest figure is the least late arrival
under the late derate. That run has not been repeated. A chip that balances
its tree on the view should therefore apply its own 5% late derate to the
view's clock tree path. In r022, 1.05 times the view's most lies 2.8 to
3.7 ps after flat timing's latest pin. Taken without that derate, the view's
mean latency would clock the block 20 to 33 ps early (r022). The port arcs,
which are what the chip times, agree within 3.2 ps (Views read back).

The forwarded clocks run from their pins into the partitions without a top
tree. In each partition the 36 capture flops hang on a clock buffer of their
own, a BUFx6f of RVT (``BUFx6f_ASAP7_75t_R``), straight from the forwarded
clock's mux (r021). Their insertion to the capture flops is 95.9 to 107.9 ps
at SS and 51.8 to 57.8 ps at FF, with 5.4 ps of skew at most among a lane's
flops (r021, lane report). ``pclk`` reaches its registers 173.9 to 198.8 ps
after its pin at SS by the view, or 179.2 to 205.5 ps after the wrapper's
port that drives the pin (read-back of r022). ``scan_clk`` insertion was not
measured.

Timing views
============

The block is timed as a macro from its abstract and a Liberty view of each
corner, or flat from its netlists and parasitics. The SRAMs have typical
views only (``fakeram*.lib``), which every corner reads, with a 10% derate on
their cells.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Liberty of the top
     - Kit and conditions
   * - SS
     - ``fhr_top_SS.lib``
     - ASAP7 SS libraries, 0.63 V, 100 C; setup sign-off
   * - TT
     - ``fhr_top_TT.lib``
     - ASAP7 TT libraries, 0.70 V, 25 C; power
   * - FF
     - ``fhr_top_FF.lib``
     - ASAP7 FF libraries, 0.77 V, 0 C; hold sign-off

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``fhr_top/views/fhr_top.lef``
     - abstract for placement and routing, every corner
   * - ``fhr_top/views/fhr_top_{SS,TT,FF}.lib``
     - macro timing of one corner, written in a session with only that
       corner's kit loaded
   * - ``fhr_top/final/fhr_top.v``, ``fhr_top.spef``
     - the top's netlist and parasitics, with the partitions as instances
       of ``fhr_port_south`` and ``fhr_port_west``
   * - ``fhr_port_{south,west}/final/*.v``, ``*.spef``
     - the partitions' netlists and parasitics, read under each instance's
       path (``read_spef -path``) for flat timing, as
       ``scripts/flat_timing.tcl`` does
   * - ``fhr_top/final/fhr_top.sdc``
     - the constraints that the layout was built with (test controls free,
       functional clocks and ``scan_clk`` logically exclusive), for
       reference only
   * - ``constraints/fhr_top_func.sdc``, ``fhr_top_shift.sdc``
     - the sign-off modes; they source the sign-off's ``sdc.tcl`` for the
       port budgets counted from the mean clock arrival

The top's views are written from its routed database after three ECO
stages. Sign-off takes a port budget from the mean clock arrival of the
layout that it reads: the top's registers in the top's own run, and every
register of the block in flat timing, where the partitions' trees put the
mean later. The input ECO (``5_4_input_eco``) takes the stream and ``tod``
budgets against both means after extraction and repairs setup. The partitions' registers count
from each partition view's clock summary (``views/fhr_port_*_SS.clock`` and
``_FF.clock``: the count of ``core_clk`` registers and their mean arrival from
the clock pin), added to the arrival at each instance's pin. The hold ECO
(``5_5_hold_eco``) buffers the chain inputs against ``core_clk`` and the
functional inputs against ``scan_clk``, two hold relations that the flow's
constraints do not time, and keeps both budgets. The clock ECO (``5_6_clock_eco``) moves clock cells
on the paths of the latest ``core_clk`` sinks to a faster threshold voltage,
until every top sink is within 585 ps at SS (design specification, core_clk
tree).

The views are written with ``test_mode`` free, so every pin carries its
functional clock and ``scan_clk`` at once, and the reset pins take their
arcs from functional mode. A chip mode that sets ``test_mode`` cannot reach
inside the views, so it must bound the crossings between ``scan_clk`` and the
functional clocks that the views show, as the top's own modes do with the
partitions' views: one ``core_clk`` period in functional mode and half a scan
period in shift mode, with no hold relation (Timing exceptions). The Liberty
view carries no derate on its delay arcs, while its setup and hold arcs
already hold the block's 5%. Time it with the chip's own 5% derates, as the
read-back does.

Figures that rest on the SRAMs' typical-only views are estimates: every path
into or out of an SRAM at SS and FF (the bank reads, the descriptor and wheel
reads), the SRAM clock pin latencies above, the power and the IR drop.

Timing exceptions
=================

Every exception of each mode at each level is listed here with its reason.
The sign-off counts 13 exceptions in a partition, which cover 24,734
endpoints in the south variant and 24,786 in the west (run r021). For the top
it counted 28 exceptions over its two modes, which covered 19,552 endpoints
in r022. The sign-off gives no count for each exception, and we did not
count them one by one. The clock derates and the SRAM derates in both modes
of the top are not exceptions and are not counted.

Top, functional mode (``fhr_top_func.sdc`` and ``fhr_top_interfaces.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Exception
     - Covers
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode`` and on ``scan_en``
     - every clock mux and scan flop
     - functional mode: each mux passes its functional clock and each flop
       takes D
   * - ``set_max_delay 964.506 -ignore_clock_latency`` from ``scan_clk`` to
       ``core_clk``, ``pclk`` and ``rx_fwd_clk_*``, and the reverse
     - partition pins that the views time on both clocks
     - the views keep ``scan_clk`` at every pin; bounded, not cut
   * - ``set_false_path -hold`` for the same two crossings
     - same
     - ``scan_clk`` reaches no register in this mode
   * - ``set_false_path -setup`` from ``scan_in[*]`` to ``core_clk`` and
       from ``core_clk`` to ``scan_out[*]``
     - the 36 chain inputs and outputs
     - ``scan_en`` is 0, so no flop takes ``scan_in``; ``scan_out`` is
       sampled only in shift mode; hold stays checked
   * - ``set_max_delay 1286.008`` from ``scan_in[*]`` to ``scan_clk`` and
       ``rx_fwd_clk_*``, and from ``scan_clk`` to ``scan_out[*]``
     - the chain ends where the partition views meet other clocks
     - bounded crossings through the views' scan arcs
   * - ``set_false_path -hold`` for those chain-end crossings
     - same
     - no hold relation between asynchronous clocks
   * - ``set_max_delay 964.506`` from ``core_rst_n`` and from ``presetn``
     - the reset synchronizers' first stages
     - asynchronous reset, bounded to one period of the fastest clock that
       it clears
   * - ``set_max_delay 1286.008`` from ``rx_rst_n[*]``
     - the partitions' rx reset synchronizers
     - the partition clears the forwarded-clock domain first
   * - ``set_false_path -hold`` from the three resets
     - same
     - an asynchronous input has no hold relation
   * - ``set_max_delay 964.506`` from ``pclk`` to ``core_clk`` and back
     - the APB handshake synchronizers and held access
     - request and the data it qualifies arrive within one capture cycle
   * - ``set_false_path -hold`` from ``pclk`` to ``core_clk`` and back
     - same
     - the synchronizers take any arrival

Top, shift mode (``fhr_top_shift.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Exception
     - Covers
     - Reason
   * - ``set_case_analysis 1`` on ``test_mode`` and on ``scan_en``
     - every clock mux, scan flop and reset bypass
     - shift: every register on ``scan_clk``, taking its scan input
   * - ``set_max_delay 5000`` from the functional clocks to ``scan_clk``
       and back
     - partition pins that the views time on both clocks
     - the views keep the functional clocks at every pin; half a scan period
   * - ``set_false_path -hold`` for the same two crossings
     - same
     - no functional clock reaches a register in this mode
   * - ``set_max_delay 5000`` from the three resets
     - every flop, through the synchronizers' test bypass
     - a reset settles before the next shift edge
   * - ``set_false_path -hold`` from the three resets
     - same
     - asynchronous input

Partition (``fhr_port_func.sdc``, ``fhr_port_interfaces.sdc`` and
``fhr_port_shift.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Mode
     - Exception
     - Covers
     - Reason
   * - func
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - clock muxes and scan flops
     - functional mode
   * - func
     - ``set_max_delay 964.506`` from ``core_rst_n``, 1286.008 from
       ``rx_rst_n``
     - the reset synchronizers
     - asynchronous resets, one period of the clock they clear
   * - func
     - ``set_false_path -hold`` from both resets
     - same
     - asynchronous input
   * - func
     - ``set_max_delay 964.506`` from ``rx_fwd_clk`` to ``core_clk`` and
       back
     - receive FIFO pointers, drop count and reset synchronizers
     - the bits of a Gray pointer arrive within one capture cycle
   * - func
     - ``set_false_path -hold`` for both directions
     - same
     - the synchronizers take any arrival
   * - shift
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - clock muxes, scan flops, reset bypass
     - shift mode
   * - shift
     - ``set_max_delay 5000`` from both resets
     - every flop, through the test bypass
     - a reset settles before the next shift edge
   * - shift
     - ``set_false_path -hold`` from both resets
     - same
     - asynchronous input

Flat timing adds ``constraints/flat_partition_crossings.sdc`` after a top mode:
the partitions' own ``rx_fwd_clk_p`` to ``core_clk`` bounds and hold false
paths (four lines for each port), which the top's modes do not need because
the views hide those crossings. The views themselves are written from the
flow's constraints (``fhr_top_flow.sdc``, ``fhr_port_flow.sdc``), which add a
logically exclusive clock group of ``scan_clk`` against the functional clocks
behind the clock muxes, ``set_disable_inferred_clock_gating`` on the clock
muxes (``test_mode`` is static) and, at the top, a false path from
``core_rst_n`` and ``presetn`` to the outputs, which they reach only through
the test bypass. The top's flow constraints also bound the
paths through the partitions' ``cfg_ack`` and ``cfg_rdata`` pins to one
``core_clk`` period, because the clock group would otherwise hide from repair
the functional mode's bound on the views' ``scan_clk`` launch there. None of
these is in a sign-off mode.

Power and IR drop
=================

The sign-off's power check simulates the testbench's workload run (all eight
ports at line rate with short and long sections and cut frames, then short
sections alone) on the final netlist at the signed-off period, with extracted
parasitics, at the typical corner. The SRAMs count at 7 mW for each 2048x39,
3 mW for each 256x64 and 2 mW for the 256x32, and each partition at its own
run's figure.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - TT
     - SS, FF
     - Run
   * - ``fhr_top``, partitions and SRAMs included
     - 276.3 mW
     - not run
     - r022
   * - ``fhr_port_south``
     - 8.38 mW
     - not run
     - r021
   * - ``fhr_port_west``
     - 7.97 mW
     - not run
     - r021

The top's row is the sum of the instance table of its sign-off in r022,
35.2 mW for the top's own cells and 55.7 mW for the SRAMs' Liberty views, the
fixed SRAM powers (120 mW) and the eight partitions at the power of their own
runs in the table (65.4 mW).

The static IR limit of 3% per rail is shared out as 1% inside a partition and
2% for the top, because a partition's drop adds to the top grid's drop where
it connects.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Drop
     - VDD
     - VSS
     - Run
   * - Partition, worse variant (limit 1%)
     - 0.314% (west)
     - 0.286% (south)
     - r021
   * - Top (limit 2%)
     - 0.785%
     - 0.632%
     - r022
   * - Partition and top (limit 3%)
     - 1.099%
     - 0.918%
     - r021 and r022

In r021 the south variant has 0.293% on VDD and 0.286% on VSS, the west one
0.314% and 0.245%, each with its supply fed over its 20 pin shapes on M6.
The top's grid is fed at 813 VDD and 720 VSS feed points (r021, r022), and its
drop is read from the voltages that its sign-off wrote. The sum adds the
worse partition on each rail (west on VDD, south on VSS). All power and IR
figures rest on the SRAMs' typical views and on the fixed SRAM powers above,
so they are estimates.

Resets
======

``core_rst_n``, ``rx_rst_n[7:0]`` and ``presetn`` are asynchronous inputs.
Each must be asserted for at least 64 ns with every clock running, alone or
together. What each reset clears and what is seen at the ports is given in
the interface specification, section Resets at the ports, and the derivation
of the minimum length in the design specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - Alone
   * - ``core_rst_n``
     - 64 ns
     - clears both levels' core domain; buffered and open sections are
       lost, counters read 0, the stream is idle; grants start after a
       256-cycle sweep of the wheel
   * - ``rx_rst_n[p]``
     - 64 ns
     - port p only: its open fragment ends bad, other ports go on; the PHY
       keeps ``rx_valid`` low during the reset and for 4 ``rx_fwd_clk``
       cycles after it
   * - ``presetn``
     - 64 ns
     - the APB side only, while traffic goes on. APB answers PSLVERR for
       2 ``pclk`` cycles after the later of ``presetn`` and ``core_rst_n``
       and serves from the third. Software should leave 4 cycles, since a
       release close to a ``pclk`` edge can take one more

Scan
====

The block has 36 chains, stitched by location, each with its own
``scan_in`` and ``scan_out`` pin. The tester shifts them on ``scan_clk`` at
100 MHz with 4 ns of the period outside the block on each side, and holds the
functional inputs meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Ports
     - Flops per chain
   * - 4 in each partition, 32 in all
     - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]`` for port p, on the
       partition's PHY edge
     - 3,019 or 3,020
   * - 4 of the top
     - ``scan_in[35:32]``, ``scan_out[35:32]``, notch side edge
     - 6,566

The chain lengths are those of r021 (its stitching files and its scan shift
simulation). The longest chain takes 6,566 shift cycles, 65.7 us at 100 MHz.
During shift ``test_mode`` and ``scan_en`` are both 1: every clock mux passes
``scan_clk`` and every reset synchronizer is bypassed. In operation both are 0.
``test_mode`` is static and must be set before the clocks start. The scan
shift simulation (``make scan-sim``) passed every chain of the routed
netlists of all three levels in r022, with no mismatch and no unknown bit.

Lane report
===========

The lane report is part of the hand-off. It gives the setup and hold margin
of every captured bit of all eight lanes at SS and FF, with each lane's
insertion, skew and data-minus-clock spread, against the budget derived in
the design specification, section Lane capture budget. It is committed as
``runs/lane_report.txt``, which ``make lane-handoff RUN=<run>`` writes from
the closing run's flat timing and the integrator commits. The committed file
names the run that it comes from in its first line. In r022 every lane is
within budget, with setup 69.3 to 69.9 ps and hold 102.9 to 130.8 ps at SS,
and setup 99.8 to 103.3 ps and hold 131.7 to 146.0 ps at FF. The
data-minus-clock spread is 38.7 ps at most at SS and 15.7 ps at FF, against
the limit of 50 ps.

Views read back
===============

``make readback READBACK_ROOT=BUILD`` reads a finished build as the chip team
would, only reads that folder and writes to ``READBACK_DIR``
(``build/readback`` unless given). The closing run's own checks ran it on
the build of r022, with the build's absolute path as ``READBACK_ROOT``, and
every step passed. We have not run it apart from that run on this build.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Read
     - How
     - Result
   * - Top LEF in a placer
     - the kit's tech and cell LEFs, a wrapper netlist generated from the
       LEF pins, the block placed with ``place_macro``
     - 683 signal pins, placed whole
   * - Top Liberty, SS, TT and FF, in the timer
     - the wrapper timed at a few ports of each interface, the chip's 5%
       derates, the kit's BUFx4 driving every input and 4 fF on every
       output
     - 108 arcs within -1.5 to +3.2 ps of flat timing (below)
   * - Top Liberty, every table
     - each table against its template, and the timer's read
     - pass, 9,304 tables on 2,337 templates at SS, no warning
   * - Partition Liberty, 6 files
     - the same
     - pass
   * - Liberty pins against LEF pins, 9 files
     - names compared
     - pass
   * - Top GDS against its LEF
     - each LEF pin covered by a pin shape and labelled on the same metal in
       the GDS top cell, every label a LEF pin, the outline (235/0) at the
       LEF's size and origin, and the notch free in the LEF
     - pass, 685 pins (693 labels), no miss, the 102,195 um² notch free
   * - Partition GDS against their LEFs
     - the same
     - pass, 190 pins each, outline 105.894 x 105.840 um
   * - Flat timing, functional mode, SS, TT and FF
     - ``scripts/flat_timing.tcl`` on the same build, with the same port
       arcs
     - setup +8.6 / +88.5 / +99.8 ps, hold +22.7 / +16.1 / +10.7 ps

The view stage splices the reset pins' tables into each Liberty file from a
second, functional-mode model, whose template names mean other axes in the
first. It gives each spliced table the first model's template of the same
axes, or a copy of its own template under a new name, so that every table
fits its template and is read against its own index values. It writes the
top's abstract with the notch cut out of every obstruction. In r022 no
Liberty table is off its template, so the arc comparison ran on the files as
written. Its ports are those of the table below, and it leaves out the reset
pins.

Each arc is measured alike in the wrapper and in flat timing: the port
against its clock with no delay outside the block and no clock uncertainty,
so that what is left is the block's own requirement (setup and hold, in ps
against the clock edge at the clock pin) or delay (clock pin to output). The
forwarded-clock bus bits are taken from each launching edge. Each cell gives
the Liberty, flat timing and their difference. The insertion rows compare the
view's clock tree path with the earliest and latest ``core_clk`` pin of flat
timing, for information only. Since the SRAM clock pins count with the
registers, those two rows compare with an SRAM pin where it is the extreme
(in r022 both pins at SS and TT and the latest at FF), although their
labels speak of registers. Every other row must agree within 10 ps.

.. include:: integration_arcs.rst

A read-back before r011 timed the Liberty's output delays without the chip's
derates. They were about 5% short (longest) or long (shortest) against flat
timing, 22 to 33 ps, while its setup and hold arcs agreed, which shows that
the view's delay arcs carry no derate. That run has not been repeated.

The read-back was seen to fail on a bad input with the views of r011. With
the pin ``m_axis_tvalid`` taken out of a copy of the top's LEF, the Liberty
check found a Liberty pin that the LEF lacks in each corner's file, the GDS
check a label with no LEF pin, and the timing step no path to the port at any
corner. With ``m_axis_tdata[0]`` taken out instead, a read-back before r011
could not build the wrapper (the bus had a gap), and its GDS check found the
label. Neither case has been repeated on later views.

Not read back: the shift mode and the scan ports' arcs, the reset pins' arcs,
the ``rx_fwd_clk`` and ``scan_clk`` clock tree paths of the view, the copies
of the parasitics and constraints beside the views (``views/*.spef``,
``views/*_sdc``), the DEF files, and the GDS by DRC or LVS, which the sign-off
runs. In r021 both partitions passed DRC on 36 of their 121 windows, and
LVS. In r022 the top passed DRC on 820 of its 4,096 windows, and LVS. No
further draw of DRC windows has run on these layouts.
The GDS holds the SRAMs as empty cells, since the kit gives them no layout,
so the chip's GDS merge must bring their layouts.
