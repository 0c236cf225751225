r022: closing run of the top with the clock ECO
================================================

Run r022 lays the top out again at commit 56a3e9b, which adds the clock ECO
stage ``5_6_clock_eco`` to the top's flow, and signs it off. The RTL, the
constraints and the partitions' layouts are those of r021 (commit 5072c52):
the partitions' stages did not run again, since none of their inputs
changed, and their GDS and RTL are the ones that r021's sign-off passed. The
top ran again from its floorplan, because its settings file changed, and
came out as r021's up to the hold ECO: the clock ECO met the same latest
sink (607.4 ps) and made the same 30 swaps as its trial on r021's routed
database. The sign-off of the top ran with ``--record`` on 12 cores, as the
``signoff`` target runs it, with the project's own checks beside it at a low
priority.

Why
---

The flat timing of r021 missed two targets of the specification at SS: the
``core_clk`` insertion (606.7 ps against 595 ps) and the top's skew (81.9 ps
against 80 ps). A reading of the routed top's clock network showed 1,163 top
sinks over 590 ps, in five groups: two clock gates of port 6's link FIFO and
one of port 2's, the release engine's gated branches, four SRAM clock pins
and a branch of the register tree under a BUFx4. The tree builder had
estimated the latest sink at 582 ps, and routed wires put it at 607 ps, with
differences between estimate and routed latency from -30 to +25 ps across
the sinks. A rebuilt tree would move every sink again, so the repair is an
ECO on the routed database.

Layout against r021
-------------------

- The top's flow gains the stage ``5_6_clock_eco`` between the hold ECO and
  the final stage (design specification, core_clk tree). On the routed
  database it swapped 30 clock cells to a faster flavour of the same outline
  and pins: 12 leaf buffers below two clock gates of port 6's link FIFO, one
  clock gate of port 2's (RVT to LVT), 9 buffers of the release engine's
  gated branches, 5 SRAM clock buffers and 3 buffers of the register tree
  (LVT to SLVT). The latest top sink went from 607.4 to 584.9 ps at SS in
  the stage's own timing, the earliest stayed at 525.5 ps, setup went from
  +16.6 to +8.8 ps and hold stayed at +10.3 ps.
- A first version of the stage, without its setup and hold guard, reached
  584.0 ps but left setup at -0.4 ps, since swaps on the SRAM clock buffers
  clock the banks earlier against their input paths. The guard keeps a swap
  only if setup and hold stay at their levels or inside the ECO's margins.

Timeline: the top reached GDS and its views in about 13 minutes (08:03 to
08:16), 6 threads. Flat timing ran beside the last views, and the top's
sign-off started at 08:21.

Sign-off
--------

::

  fhr_top: SIGNOFF OPEN fhr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The only open item is the die-area goal, which ``signoff/pending`` lists
(the L's bounding box of 408,781 um2 against 376,309 um2), so SIGNOFF OPEN
is the best verdict of this outline. Every other check passed, among them
lvs, drc (820 windows of the default draw), clocks (13 of 13 items), routing
and levels, which had not reported in r021. The run took 109 minutes (08:21
to 10:10), DRC most of it at about five windows a minute while the other
checks ran and about eighteen after. It wrote 23 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r022
     - r021 (unfinished run)
   * - Setup, worst of func and shift at SS, TT, FF
     - +9.9 ps (func SS)
     - +19.5 ps (func SS)
   * - Hold, func FF and shift FF
     - +9.3 ps, +3.3 ps
     - +9.0 ps, +3.3 ps
   * - Mutants, all and control draws
     - 27 of 30, 19 of 20 (survivors 13, 23, 30 and 102)
     - the same
   * - IR drop, VDD and VSS
     - 0.785%, 0.632%
     - 0.785%, 0.631%
   * - Power at TT
     - 276.3 mW
     - not reported
   * - Exceptions and the endpoints they cover
     - 28, 19,552
     - not reported
   * - Bench runs
     - 92 s
     - 98 s

The setup slack fell by 9.6 ps from r021 because the clock ECO clocks five
banks' SRAMs and some of the link FIFOs' rows earlier; the stage's guard
kept it above its margin of 5 ps. ``make check-targets-final`` after the run
passed: SLVT 5.24% of the block's cells (12.53% of the top's), and IR drop
per rail 1.099% on VDD and 0.918% on VSS with the worse partition.

Own checks
----------

``make own-checks`` exited 0.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r022
     - r021
   * - Flat setup, func SS
     - +8.6 ps
     - +17.5 ps
   * - Flat hold, func SS and FF, shift FF
     - +22.7, +10.7, +10.7 ps
     - +22.7, +10.4, +10.2 ps
   * - core_clk insertion at SS (target 595 ps)
     - 584.3 ps (bank 14's SRAM)
     - 606.7 ps, failed
   * - core_clk skew in the top at SS (target 80 ps)
     - 59.5 ps
     - 81.9 ps, failed
   * - core_clk skew across the block at SS (target 100 ps)
     - 59.5 ps
     - 81.9 ps
   * - core_clk insertion and top skew at FF
     - 368.6 ps, 47.8 ps
     - 373.0 ps, 52.2 ps
   * - Lane report, floorplan and scan targets, scan shift simulation,
       four-state run, read-back
     - passed
     - passed

Bench after the run
-------------------

Commit 1083997, after this run's sign-off started, adds a phase to the
errors run in which every receive FIFO loses words behind late short
sections, and ``RX_OVERFLOW`` must count them exactly (test plan, Overflow
behind late short sections). The top's sign-off of r022 ran the bench of
commit 56a3e9b and left mutant 102 (control), ``full_if_hold`` of port 4's
receive FIFO stuck at 0. The new bench, built with Verilator from the
sign-off's own mutated design of r022 and run as the sign-off runs it
(``+test=errors``, seed 1), passes with no mutant and fails with mutant 102
(section 612 of port 4 lost). The phase costs 1.1 to 1.9 s a seed of the
errors run.

Not run: a sign-off of the partitions on this commit (their layouts are
r021's), DRC on further draws of windows, the release bars, and a clean
clone with an empty build folder.
