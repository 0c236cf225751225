r021: closing run of the repaired RTL
=====================================

Run r021 builds and signs off the RTL that repairs seven faults of release
1.1, at commit 5072c52, in the build folder of the session that made the
repairs. Stages whose inputs did not change were taken from that folder
(stages are redone when their inputs' content changes), and every stage of
every level ran again on the new RTL, since the package, the partitions and
the top all changed. The sign-off ran with ``--record`` on both partition
variants side by side (7 cores each), then on the top (12 cores), with
the project's own checks beside the top's run, each command as the
``signoff`` target of the Makefile runs it. Its figures were written to
``runs/signoff.csv``.

RTL against release 1.1 (commit 9721743):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Files
   * - N follows the slot time before the first ``release_enable`` only
       while the buffer is empty
     - ``rtl/top/release_engine.sv``, an assertion in ``timing_wheel.sv``
   * - The APB bridge's held response has no reset and changes only when an
       access is answered, with an assertion
     - ``rtl/top/apb_bridge.sv``
   * - Age-out only below 32,768 idle slots
     - ``rtl/port/reassembly.sv``
   * - Frames and sections given up for want of pages or descriptors at the
       receive FIFO's high-water mark of 21 words, counted in
       ``BUFFER_DROP`` (0x5C), and the receive FIFO of 32 words
     - ``rtl/port/reassembly.sv``, ``section_end.sv``, ``rx_fifo.sv``,
       ``fhr_port.sv``, ``rtl/common/fhr_pkg.sv``
   * - Link FIFOs and credits of 20 entries, with field registers for the
       eight oldest entries
     - ``rtl/common/fhr_pkg.sv``, ``rtl/top/link_rx.sv``

Layout against r020:

- The top's side is 639.36 um (52.5% starting utilization) instead of
  626.40 um, with the bump feed points of the grown grid
  (``signoff/fhr_top_power.toml``).
- The partitions' capture buffer is a BUFx6f of RVT instead of a BUFx12f.
  The first sign-off of this RTL failed the partitions' clocks check on
  both variants: with the receive FIFO of 32 words the forwarded clock's
  tree reached a mean arrival of 141.5 ps at SS (south), and the capture
  flops at 76.1 ps were 65.4 ps ahead of it, against 64.3 ps (5% of the
  period). With the slower buffer they sit at 89.8 to 96.2 ps, 49.5 ps ahead
  (south) and 50.7 ps (west).
- The top gains a hold ECO stage, 5_5_hold_eco. A sign-off of slack and
  electrical on the first layout of this RTL (setup +0.2 ps) failed hold on
  two input paths whose budgets the flow's SDC does not give:
  ``scan_in[30]`` into ``u_port_7/scan_in[2]`` in functional mode against
  core_clk (-7.2 ps at TT, -4.3 ps at SS, -6.6 ps at FF) and
  ``m_axis_tready`` into the release engine in shift mode at FF (-1.6 ps).
  The stage sets both budgets 10 ps below the mean arrival and repairs hold
  only (269 buffers on the final layout). On the final layout the same
  check passed all 36 slack items.

Timeline: the partitions reached GDS with their views in 4 minutes (04:04
to 04:08) and the top in 15 (04:08 to 04:23), 6 threads each. The
partitions' sign-off took 77 minutes side by side (04:09 to 05:26), most of
it in mutants (4,593 and 4,644 s), and the top's did not finish before this record was written: it started at 05:27 and had run about 100 minutes, with its DRC at about four windows a minute. The own checks
ran from 05:13 at a low priority beside the partitions' mutants and the
top's run.

Sign-off
--------

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_port-west: SIGNOFF PASS fhr_port-west: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_top (unfinished): PASS lock, rebuilt, design, size, structure, placement, bench, crossings,
    coverage, equiv, grid, gatesim, electrical, parasitics, slack (36 of 36), corners, macros,
    power, rtl, mutants, ir; N/A frozen, antenna; not reported: lvs, drc, clocks, routing, sdc,
    constrained, exceptions, levels, goals, record

The ``record`` check is N/A at the partitions, since the run wrote their
record anew. The partitions' worst setup is +91.7 ps (south) and +79.6 ps
(west), their worst hold +10.1 and +9.9 ps at FF, their port skew 50.6 and
50.7 ps against 64.3 ps, and their IR drop 0.29% and 0.31%. Their mutant
draws caught 29 of 30 and 16 of 20 on both variants and left 19, 93, 99, 101
and 102. Commit 3907517, after this run, checks the gap mark of every section
behind a given-up one on flow entries 14 to 19, and fails on the sign-off's
own mutated netlists of 19, 93 and 102 on both layouts; 99 and 101 have
written arguments in the test plan.

The top's slack check passed every item: setup +19.5 ps (func SS), hold +9.0
ps (func FF) and +3.3 ps (shift FF). Its draw of mutants caught the same as
r020's but for 102 (control), the receive FIFO's full flag held in a cycle
without a write, which no legal input reaches since a port gives frames up at
the high-water mark. Its IR drop was 0.785% on VDD and 0.631% on VSS. Its
DRC ran at about four windows a minute, against about eight in r019, and had
finished 230 of 794 windows at 07:00, so its end would have come after the
session's landing. The top is not signed off in r021.

Own checks
----------

``make own-checks`` exited 1: flat timing failed two of its figures at SS,
and every other check passed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r021
     - r020
   * - Flat setup, func SS
     - +17.5 ps
     - +12.6 ps
   * - Flat hold, func SS and FF, shift FF
     - +22.7, +10.4, +10.2 ps
     - +11.5, +5.8 ps (func)
   * - core_clk insertion at SS (target 595 ps)
     - 606.7 ps, failed (``g_link[2].u_link_rx.g_column[3].g_row[0].stored[33]``)
     - 579.3 ps
   * - core_clk skew in the top at SS (target 80 ps)
     - 81.9 ps, failed (bank 8's SRAM at 524.8 ps against that register)
     - 67.2 ps
   * - core_clk skew across the block at SS (target 100 ps)
     - 81.9 ps
     - 67.2 ps
   * - Lane insertion, skew, spread at SS
     - 95.9 to 107.9, at most 5.4, at most 38.7 ps
     - 77.1 to 82.5, 3.4, 15.2 ps
   * - Floorplan and scan targets, scan shift simulation, four-state run,
       read-back
     - passed
     - passed

The latest core_clk pin is a storage register of port 2's link FIFO, whose
rows grew from 12 to 20 entries, and the side grew by 13 um. The tree was
not rebuilt for these in this run, so both figures stay open.

Bench
-----

Every sign-off run passed on seeds 1 to 5 in the simulator before the run
(``tools/bench_run.sh``, 60 runs), and the sign-off's bench ran them in its
own build. The bench's runs took 106 s at the partitions and 98 s at the top in the sign-off against the 40 s
it advises, since the new phases add about 55 us of simulated time.

The listed and former listed inputs, on the RTL of this run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Probe (seeds 1 to 5)
     - Result
   * - ``make bench-drop-short`` (25 a port, 4 frames behind)
     - fails: ``drop_lost_words`` 1,241, 1,229, 1,189, 1,303, 1,277 (615
       words in the receive FIFOs on seed 1, every one after a FREE wait)
   * - same, 2 a port with 2 frames behind
     - passes
   * - ``make bench-short-whole``
     - no word lost; 2 to 3 sections a port given up on seeds 2, 3 and 5
       (447, 158 and 486 words of sections that had to leave), passes on 1
       and 4
   * - ``make bench-drop-written`` at 6/4, 7/4 and 13/1
     - passes
   * - ``make bench-desc-burst`` (31 frames)
     - passes
   * - ``make bench-long-ends``, without and with a backlog of 12
     - passes

Not run: DRC on further draws of this run's layouts, the release bars, and
a clean clone with an empty build folder.
