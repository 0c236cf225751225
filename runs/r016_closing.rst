r016: closing run of release 1.1
================================

Run r016 is ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit c04aa4f with an empty build folder. Commit c04aa4f holds the same RTL,
bench, constraints and layout scripts as r015's ab78159, and differs only in
documents. The run built every level to GDS with its views, ran the sign-off
on both partition variants side by side (7 cores each) and then on the top
(11 cores), with the project's own checks beside the top's run. Its figures
were written to ``runs/signoff.csv`` as the record of release 1.1.

Timeline: the hand-off took 11 minutes (22:06 to 22:16), the partitions'
runs 48 minutes side by side (to 23:04), most of it in mutants (2,870 s),
and the top's run 132 minutes (23:04 to 01:16), most of it in DRC (7,810 s), with the own checks beside it. Partition DRC draws ran beside the top's run
(below).

Sign-off
--------

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_port-west: SIGNOFF PASS fhr_port-west: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_top: SIGNOFF OPEN fhr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The ``record`` check is N/A on this run, because its figures are the first
record of release 1.1: it wrote 21 figures for each partition and compared
none. Every partition figure equals r015's, so the layouts repeat. The
partitions' logs:

::

  PASS  slack        30 of 30 items passed, 634 s
  PASS  drc          3 of 3 items passed, 2042 s
        note: the deck ran on 36 of the die's 121 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2870 s
        note: survivor 97 (control): rtl/port/rx_fifo.sv:92: u_port.u_rx_fifo.write_rst_n stuck at 1 ...
        note: survivor 98 (control): rtl/port/section_end.sv:516: u_port.u_section_end.step[1] stuck at 0 in 'step + 2'd1' ...
  figures: ... synth_cells=27468 ... power_mw=7.3683 ... setup_slack_ns=0.05805 hold_slack_ns=0.011121 ...

The west variant's draw left 92, 97 and 98, the south's 97 and 98. The test
plan gives each survivor's outcome.

The top passed every check but one goal, the die area, which is listed
with its reason in ``signoff/pending``. SIGNOFF OPEN is therefore the best
verdict that this outline can have. The top's log:

::

  PASS  power        13 of 13 items passed, 1604 s
  PASS  slack        36 of 36 items passed, 1660 s
  PASS  mutants      2 of 2 items passed, 2198 s
        note: survivor 10 (all): rtl/top/link_rx.sv:483: g_link[4].u_link_rx.desc_flow[5] stuck at 1 ...
        note: survivor 13 (all): rtl/port/fhr_port.sv:105: u_port_1.u_port.core_reset_n stuck at 1 ...
        note: survivor 23 (all): rtl/common/fhr_clock_mux.sv:9: u_port_4.u_port.u_rx_clock_mux.clk_out inverted
        note: survivor 30 (all): rtl/top/fhr_sram_256x32.sv:11: ... inverted at pin clk of u_timing_wheel.u_wheel.u_ram
  PASS  ir           2 of 2 items passed, 2923 s
        note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 720 points of power.sources
  PASS  lvs          7 of 7 items passed, 5774 s
  PASS  drc          3 of 3 items passed, 7810 s
        note: the deck ran on 794 of the die's 3969 windows; --seed draws others
  OPEN  goals        3 of 4 items passed, 0 s
        fail die_area_um2: 3.9238e+05 (at most 3.7631e+05) [open: the L's bounding box is 626.40 x 626.40 um ...]
  figures: ... synth_cells=67838 ... power_mw=270.97 ... setup_slack_ns=0.040846 hold_slack_ns=0.008992 ... exceptions=28 excepted_endpoints=19302

The draw caught 26 of 30 over all modules and 20 of 20 in control logic.
Mutant 10 survived because the drawn change sets the flow's bit 5 only on a
descriptor's later DESCs, and the late run's flow W sent one-DESC sections.
Flow W now sends 3-page sections (commit bb85f9e), and the sign-off's
mutant check on that bench (r017, ``--only
lock,design,bench,coverage,mutants`` on commit a114c1c) caught 27 of 30 and
20 of 20, with 13, 23 and 30 left. The test plan gives each survivor's
outcome.

The worst setup path at SS runs from the read data of the descriptor SRAM
``u_desc_store.u_desc_b`` into ``u_desc_store.head_place[103]`` (+40.8 ps),
a path whose SRAM timing rests on the typical-only view. The worst hold at
FF is +9.0 ps on the functional bound from ``scan_in[11]`` into
``u_port_2/scan_in[3]``, whose view asks 105.6 ps of hold at the partition's
first chain flop.

Own checks
----------

Every own check passed: flat timing in both modes at SS and FF, the lane
report, the floorplan checks of both levels, the scan shift simulation of the
three routed netlists, the four-state run and the read-back of the hand-off
views (114 arcs, none off by more than 10 ps).

::

  func SS setup_wns_ps                                   36.983       >= 0  PASS
  func SS hold_wns_ps                                    21.207       >= 0  PASS
  func SS core_clk_insertion_ps                         563.038     <= 595  PASS
  func SS core_clk_skew_top_ps                           77.839      <= 80  PASS
  func SS core_clk_skew_block_ps                         77.839     <= 100  PASS
  func FF hold_wns_ps                                    11.649       >= 0  PASS
  shift FF hold_wns_ps                                   10.693       >= 0  PASS
  ir_rail/VDD                             1.218 %       <= 3  PASS  fhr_port_south 0.3441 + fhr_top 0.8737
  ir_rail/VSS                             1.078 %       <= 3  PASS  fhr_port_west 0.2857 + fhr_top 0.7926
  slvt_share/block                         4.36 %      <= 28  PASS

The worst flat setup path is functional, from port 4's
``u_reassembly.cw[31]`` to ``u_section_end.crc_check[23]``. The top's skew of
77.8 ps lies between two SRAM clock pins (``u_bank_1`` at 485.2 ps and
``u_bank_12`` at 563.0 ps), 2.2 ps inside its limit. Lanes at SS: setup
49.0 to 78.0 ps, hold 123.2 to 134.2 ps, insertion 77.1 to 82.5 ps, skew at
most 3.4 ps and spread at most 30.0 ps.

Thin margins of release 1.0
---------------------------

Release 1.0's flat setup margin of +0.98 ps at SS lay on the functional
bound from a scan input into port 0's receive FIFO, whose chain started on
a receive FIFO entry, so the bound counted the whole ``core_clk`` insertion
(run record r014). It was structural, and starting the chains on a
``core_clk`` flop widened it: the worst flat setup path is now a functional
path inside a partition at +37.0 ps. The top's hold of +3.8 ps at FF in
release 1.0 lay on ``tod[21]`` into ``u_release_engine.tod_q[21]``, whose
capture flop sat 51.7 ps after the tree's mean arrival. It was structural
too. In r016 the top's worst hold at FF is +9.0 ps on another
path, the functional bound from ``scan_in[11]`` into port 2's ``scan_in[3]``
(above), and the ``tod`` inputs no longer set it. That bound is structural as
well: the input's hold budget counts from a reference flop's arrival at the
top, and the partition's view asks for the hold of its first chain flop
behind its own tree. A larger hold margin in the route ECO for the top's
scan inputs would widen it.

DRC on further draws
--------------------

After the partitions' runs, ``make drc-draws DRC_SEEDS="2 3 4"`` ran on each
partition variant of this build with 3 cores, each seed on 36 of the die's
121 windows. All six passed with no violation (508 to 566 s each). How far
the draws overlap was not measured. After the top's run, ``make drc-draws DRC_SEEDS=2 DRC_LEVELS=fhr_top
DRC_JOBS=12`` passed on the top, on another 794 of its 3,969 windows:

::

  PASS  drc          3 of 3 items passed, 6062 s
        note: the deck ran on 794 of the die's 3969 windows; --seed draws others
        note: 617414 markers lie in 15 rules that stock blocks break too, and are not judged

A seed-3 draw of the top, started beside it with 6 cores, was stopped before
it had finished so that seed 2 could finish in the session, and was not
read. Seeds 3 to 5 of the top did not run.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r012 (release 1.0, 3071a37)
     - r016 (release 1.1, c04aa4f)
   * - Partition synthesis, cells
     - 26,534
     - 27,468
   * - Partition die
     - 10,137 um²
     - 10,571 um²
   * - Partition setup / hold, south
     - +33.9 / +11.4 ps
     - +58.1 / +11.1 ps
   * - Partition setup / hold, west
     - +53.4 / +10.6 ps
     - +46.6 / +11.2 ps
   * - Partition power, south / west
     - 7.46 / 7.50 mW
     - 7.37 / 7.61 mW
   * - Top setup SS / hold FF, by the views
     - +24.2 / +3.8 ps
     - +40.8 / +9.0 ps
   * - Top synthesis, cells
     - 61,370
     - 67,838
   * - Top power at TT
     - 268.1 mW
     - 271.0 mW
   * - Top IR drop, VDD / VSS
     - 0.89 / 1.08%
     - 0.87 / 0.79%
   * - IR per rail over both levels, VDD / VSS
     - 1.15 / 1.46%
     - 1.22 / 1.08%
   * - SLVT share of the block
     - 4.66%
     - 4.36%
   * - Flat setup SS / hold SS / hold FF
     - +0.98 / +17.8 / +7.1 ps
     - +37.0 / +21.2 / +10.7 ps
   * - core_clk insertion at SS
     - 581.7 ps
     - 563.0 ps
   * - core_clk skew, top / across
     - 66.0 / 66.0 ps
     - 77.8 / 77.8 ps
   * - Top die, bounding box
     - 613.44 um side, 376,309 um²
     - 626.40 um side, 392,377 um²
   * - Top starting utilization
     - 52.8%
     - 52.3%

Not run
-------

- The release run with the release bars. The bars let nothing stay open,
  so it cannot pass at the top while the die-area goal is listed.
- The top's DRC on seeds 3 to 5.
- The four listed line-rate inputs (``make bench-drop-short``,
  ``bench-short-whole``, ``bench-desc-burst``, ``bench-store-release``) are
  outside the sign-off. Their figures in ``signoff/pending`` come from runs
  on the bench of later commits, which change no RTL.
- Flat timing at TT (only the read-back runs it).
