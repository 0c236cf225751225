r025: closing run of the lone-wait repair and of the layout's misses
====================================================================

Run r025 builds every level from the RTL that gives up a frame waiting alone
for a page (commit cef1033), with a top flow that answers the four misses of
r024's layout: flat timing at the stream port, lane 4's spread, the top's
starting utilization, and the sign-off that did not finish. The partitions'
RTL, bench and layout are those of commit 0d69f9c, the top's layout that of
commit 1c48c7f; the commits between them change only the top's flow scripts
and constraints, and documents.

Why
---

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Miss
     - Change
   * - A whole frame that needs more pages than its port's ``QUOTA`` leaves
       waited for good after a burst's last words on a disabled port
       (``BUFFER_DROP`` 0 and ``buffer_empty`` 0 forty slots later on every
       seed)
     - reassembly gives up a frame that has waited 64 cycles for a page or
       descriptors while no other open context of its partition holds a
       page (interface specification, Bursts and XGEM frames; design
       specification, Receive FIFO high-water mark). Test: errors run,
       phase lone_wait, which fails on the RTL of a156e7f on seeds 1 to 5;
       phase last_close_returns, which fails with the limit at 4 cycles
   * - Flat timing missed at the stream port (setup -13.7 ps from
       ``m_axis_tready``, hold -9.6 ps at ``m_axis_tdata``)
     - the input and hold ECOs take the stream and ``tod`` budgets against
       both the top's and the block's mean clock arrival after extraction,
       the partitions' registers counted from the views' clock summaries
   * - Lane 4's spread 62.3 ps, 13 bits with three hold buffers each
     - the lanes' shift-side early budget in the flow's constraints stands
       20 ps below sign-off's
   * - The top's starting utilization 53.4%
     - the L's side is 648.00 um (51.9%), and the clock tree is built in
       SLVT (below)

Diagnosis
---------

Stream port. A reading of r024's routed top with both corners loaded put the
reference pin of the top's constraints at 501.4 ps (late, SS), where flat
timing's was 558.3 ps, so the top met ``m_axis_tready`` by 43.1 ps alone and
missed it by 13.7 ps in the block: the 25 ps that the input ECO allowed fell
57 ps short. The constraints pick that pin when they are read, before
extraction, so it also lay 25 ps before the top's own mean after
extraction. The ECOs now compute the offsets from the extracted layout.

Lanes. At the route ECO's input of r024, ``rx_data[64]`` already carried three
hold buffers and ``rx_data[65]`` none, with shift-mode hold at FF of +51.8
and +24.3 ps in the flow's timing. Sign-off read +38.6 ps on ``rx_data[65]``
and at least +26.2 ps on every unbuffered lane bit at FF, 14 ps more than
the flow. Repair at a 15 ps hold margin buffered the bits that its budget
read below it, which split lane 4. With the early budget 20 ps lower, repair
leaves the lanes alone, and sign-off still holds them to the full budget.

Utilization. At 639.36 um the top held 53.3% with the r025 partitions. The
L of 648.00 um holds 51.9%. Its first layout (r025a) built a clock tree of
9 to 20 levels, 412.7 to 696.8 ps at the tree's estimate, where 639.36 um
gave 7 to 18 levels and 319.0 to 589.8 ps on the same netlist: the tree
balances the top's registers against the partitions' pins plus their own
trees, and the trunk to those pins took two more levels. The clock ECO of
r025a found the top's sinks at 628.9 to 703.3 ps, and the run was stopped.
Runs of the tree stage alone from the same placement (4 threads):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tree stage
     - Levels
     - Latency at the estimate, ps
   * - 639.36 um, LVT (r024's flow)
     - 7 to 18
     - 319.0 to 589.8
   * - 643.68 um, LVT
     - 7 to 15
     - 345.5 to 626.1
   * - 648.00 um, LVT
     - 9 to 20
     - 412.7 to 696.8
   * - 648.00 um, LVT, buffer distance 150 or 300 um
     - 9 to 20
     - 412.7 to 696.8
   * - 648.00 um, LVT, clusters of 30 sinks
     - 8 to 18
     - 372.0 to 657.0
   * - 648.00 um, LVT, clusters of 55 um
     - 8 to 18
     - 375.6 to 647.5
   * - 643.68 um, LVT, clusters of 30 sinks (and of 55 um)
     - 7 to 16
     - 364.3 to 627.6 (359.5 to 636.9)
   * - 648.00 um, SLVT
     - 8 to 17
     - 273.7 to 571.6
   * - 643.68 um, SLVT
     - 7 to 15
     - 267.3 to 516.8

The buffer distance changed nothing and the clusters gained a level at
most, so the closing layout builds the tree in SLVT on the 648.00 um L. The
second layout (r025b) also took the block's budgets into the constraints
from the tree stage on. Read before extraction they put the block's mean
77.3 ps after the top's at global route, where the extracted layout gives
under 10 ps, and repair chased paths that were met (-179.9 ps after the tree
stage). It was stopped at detailed routing and the budgets stay in the ECOs
alone.

Layout
------

The partitions ran from synthesis (28,972 cells) to GDS and views with the
flow of r024, and came out with setup +62.4 and +45.3 ps and hold +10.8 and
+10.6 ps (south, west) in the flow's own final timing. A second build of the
south variant from the same inputs gave the same DEF.

The closing top (r025c, 88,191 cells in synthesis) built its tree at 273.7 to
571.6 ps at the estimate. The input ECO read the block's mean 7.7 ps after
the top's at SS and 6.3 ps before it at FF. The clock ECO found the top's
sinks at 500.5 to 559.8 ps and made no swap. The top's final timing in the
flow: setup +7.1 ps, hold +12.5 ps. It took about 20 minutes on 6 threads
from synthesis.

Own checks
----------

Flat timing of r025 (``make flat-timing``, 4 threads a session) met every
figure: setup +7.1 ps at SS and +80.6 ps at FF, hold +27.1 ps at SS and +10.6
ps at FF in functional mode, shift hold +27.1 ps at SS and +7.1 ps at FF;
core_clk insertion 569.0 ps at SS (372.6 ps at FF); top skew 59.5 ps and
block skew 69.1 ps at SS. Every lane met its figures
(``runs/lane_report.txt``): setup 21.3 to 82.7 ps and hold 122.7 to 155.9 ps
at SS, insertion 90.0 to 100.0 ps, skew at most 4.3 ps, spread at most 30.4
ps (lane 4).

Sign-off
--------

Both partition variants were signed off with ``--record`` at commit 0d69f9c,
5 jobs each, side by side from 23:17, beside the top's later layouts, a
landing-check trial and the own checks:

- fhr_port-south: SIGNOFF PASS, 26 checks, in 8,700 s. Slack: setup +70.3
  ps at func SS, hold +10.4 ps at func FF. The bench's twelve runs took 418 s
  in all; gatesim passed 24 of 24 (96 gate-level runs, the longest 319 s
  against the limit of 20 minutes). Mutants: 2 of 2, with
  survivors 21, 99 and 101 (test plan, Surviving mutants). DRC on 36 of 121
  windows.
- fhr_port-west: SIGNOFF PASS, 26 checks, in 8,594 s. Slack: setup +51.2 ps
  at func SS, hold +10.8 ps at func FF. The bench's runs took 403 s;
  gatesim 24 of 24 (the longest run 353 s); mutants 2 of 2 with the same
  three survivors.

The top's run at commit 1c48c7f (10 jobs, from 01:25) passed 25 checks before this record was written at landing: lock, rebuilt, design, size, structure, placement, crossings, equiv, bench, coverage, grid, power, parasitics, electrical, slack, corners, rtl, ir, gatesim, macros, exceptions, clocks, constrained, sdc, lvs. Slack: setup +5.5 ps at func SS, hold +12.6 ps at func FF (+32.3 ps at SS); shift setup +347.3 ps, hold +12.6 ps at FF. The ir check read 0.78% on VDD and 0.63% on VSS. mutants, drc, routing, levels, goals, record had not reported; mutants had run all 50 of its mutants by 04:00 and not yet judged them. The run wrote no verdict, and the goals check would leave the top open on the listed die-area goal in any case.

The top's sign-off ran alone once the partitions' runs had ended, except for
their last minutes of mutants. Its mutant and gate-level compiles held about
20 GB each beside a 15 GB driver, and the machine was given swap files on
disk (24, 20 and 16 GB) while it ran, which took up to 39 GB of swap.
