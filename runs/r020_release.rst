r020: release run of release 1.1
================================

Run r020 is ``make -j3 release`` from a clean clone of commit 9721743 with an
empty build folder, started at 08:52. It built every level to GDS with its
views, ran the sign-off command with ``--release`` on both partition variants
side by side (7 cores each) and then on the top (11 cores), with the project's
own checks beside the top's run. The release bars let nothing stay open, and
compare each level's main figures with the record in ``runs/signoff.csv``,
which the closing run r019 wrote.

Commit 9721743 differs from r019's 218866d in the bench (the errors run's
phase of late short sections, which catches partition mutant 92), in the
Makefile's probe targets and in documents and run records. No RTL, constraint
or layout script changed, so this run also shows that the build repeats: the
routed DEF and the netlist of every level are byte for byte those of r019,
and so is the layout picture that ``make picture`` draws from the top's DEF.

Timeline: the hand-off took 10 minutes (08:52 to 09:02), the partitions' runs
44 minutes side by side (to 09:46), most of it in mutants, and the top's run
130 minutes (09:46 to 11:56), most of it in DRC (7,801 s), with the own checks
beside it. Simulations of the bench outside the sign-off, on one or two cores
at a lower priority, and from 11:15 the first minutes of a further DRC draw
(stopped, and run again after this run) shared the machine with the top's run,
which is 30 minutes longer than r019's.

Sign-off
--------

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  fhr_port-west: SIGNOFF PASS fhr_port-west: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  fhr_top: SIGNOFF FAIL fhr_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

Both partitions pass with the release bars; each ``record`` check passed 25
of 25 items against r019's record. The top passed every check but the goals,
where the die area of the grown L is listed in ``signoff/pending`` with its
reason. Under the release bars a listed item fails, so SIGNOFF FAIL is the
verdict that this outline gives; without them r019 gave SIGNOFF OPEN on the
same item. The top's ``record`` check passed 25 of 25 items. Release 1.1 is
therefore not signed off at the die-area goal, and its release goes on from
this run's routed database, as the requirements allow for a target that
stays listed with its best figure and cause (design specification, Frame
ends back to back, Options).

The top's log:

::

  PASS  bench        25 of 25 items passed, 174 s
        note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        36 of 36 items passed, 1570 s
  PASS  mutants      2 of 2 items passed, 1966 s
        note: survivor 13 (all): rtl/port/fhr_port.sv:105: u_port_1.u_port.core_reset_n stuck at 1 ...
        note: survivor 23 (all): rtl/common/fhr_clock_mux.sv:9: u_port_4.u_port.u_rx_clock_mux.clk_out inverted
        note: survivor 30 (all): rtl/top/fhr_sram_256x32.sv:11: ... inverted at pin clk of u_timing_wheel.u_wheel.u_ram
  PASS  lvs          7 of 7 items passed, 2720 s
  PASS  power        13 of 13 items passed, 3090 s
  PASS  ir           2 of 2 items passed, 4147 s
        note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 720 points of power.sources
  PASS  drc          3 of 3 items passed, 7801 s
        note: the deck ran on 794 of the die's 3969 windows; --seed draws others
  FAIL  goals        3 of 4 items passed, 0 s
        fail die_area_um2: 3.9238e+05 (at most 3.7631e+05) [open: the L's bounding box is 626.40 x 626.40 um, ...]
  PASS  record       25 of 25 items passed, 0 s
  figures: ... synth_cells=69790 ... power_mw=270.2 period_ns=0.96451 setup_slack_ns=0.024682 hold_slack_ns=0.010835 ... exceptions=28 excepted_endpoints=19848 ...
  SIGNOFF FAIL fhr_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

The ``figures`` line of every level equals r019's, item for item.

Mutants
-------

The partitions' default draws caught 30 of 30 over all modules and 18 of 20
in control logic on both variants, and left 97 and 98. Partition mutant 92
(bit 4 of ``link_tx``'s credit count stuck at 1), a survivor of r019's south
draw, is caught by the errors run, whose new phase of late short sections
holds every link FIFO full (test plan, Late long sections in a burst). The
top's default draw caught 27 of 30 over all modules and 20 of 20 in control
logic (one more in each proved equivalent), and left 13, 23 and 30, as in
r019, with the arguments of the test plan. The bench's twelve runs took 72
and 74 s in the partitions' runs and 82 s in the top's, against the 40 s
that the sign-off advises.

Own checks
----------

All passed (``own checks: exit 0``, then the targets over both levels).
Every figure equals r019's:

::

  func SS setup_wns_ps                                   12.572       >= 0  PASS
  func SS hold_wns_ps                                    11.469       >= 0  PASS
  func SS core_clk_insertion_ps                         579.258     <= 595  PASS
  func SS core_clk_skew_top_ps                           67.177      <= 80  PASS
  func SS core_clk_skew_u_port_0_ps                      14.283      <= 80  PASS
  func FF hold_wns_ps                                     5.827       >= 0  PASS
  ir_rail/VDD                              1.13 %       <= 3  PASS  fhr_port_south 0.3441 + fhr_top 0.7857
  ir_rail/VSS                            0.9407 %       <= 3  PASS  fhr_port_west 0.2857 + fhr_top 0.655
  cell-flavour and rail targets met

The lane report (``make lane-handoff RUN=r020``) differs from r019's only in
its header, the scan shift simulation of all three routed netlists and the
four-state run passed, and the read-back compared the same 114 arcs with no
miss (its ``arcs.txt`` is byte for byte r019's). The target check prints the
top's IR drop as "the run judged it pass, verdict FAIL", since the top's
verdict is FAIL on the goal.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r020 (release 1.1)
     - r012 (release 1.0)
   * - Verdicts with the release bars
     - PASS, PASS, FAIL (die-area goal, listed)
     - PASS, PASS, PASS
   * - Top setup and hold by its views
     - +24.7 ps SS, +10.8 ps FF
     - +24.2 ps SS, +3.8 ps FF
   * - Flat setup, func SS
     - +12.6 ps
     - +0.98 ps
   * - Partition setup, south and west
     - +58.1 and +46.6 ps
     - +33.9 and +53.4 ps
   * - Top cells in synthesis
     - 69,790
     - 61,370
   * - Top power at TT
     - 270.2 mW
     - 268.1 mW
   * - IR drop per rail over both levels
     - VDD 1.13%, VSS 0.94%
     - VDD 1.15%, VSS 1.46%
   * - Die (bounding box)
     - 392,377 um² (listed)
     - 376,309 um²
   * - Listed line-rate inputs
     - five (``bench_drop_short``, ``bench_drop_written``,
       ``bench_short_whole``, ``bench_desc_burst``, ``bench_long_ends``)
     - three (``bench_short_tails``, ``bench_drop_tails``,
       ``bench_commit_hold``), all met in release 1.1

Further draws
-------------

After the run, the top's DRC check ran on the seed-2 draw of this build
(``make drc-draws DRC_SEEDS=2 DRC_LEVELS=fhr_top DRC_JOBS=12``, 5501 s):
PASS on 794 of the die's 3,969 windows, with no violation of a judged rule. The partitions' further draws (seeds 2 to 4 of both
variants, 36 of 121 windows each) passed on r018's partitions, which are byte
for byte this run's.

Not run
-------

- The top's DRC on seeds 3 to 5 of this layout: each draw takes over an hour
  on this machine, and they did not fit the session.
- The five listed line-rate inputs are outside the sign-off (each would fail
  its run). Their figures in ``signoff/pending`` come from runs of the bench
  of commit 9721743 or before on the same RTL.
- Flat timing at TT (only the read-back runs it).
