r019: closing run of release 1.1 with the input ECO
===================================================

Run r019 is ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 218866d with an empty build folder, started at 05:32. Against r016
(commit c04aa4f) the commit adds the descriptor store's shared read cycle
(commit eff384f), the bench of commits 0da070f to 745c9da (the tod_step run's
release backlog, the FRAMES_OK re-read, the long frame-end option and the
run-time cuts) and the top's input ECO stage 5_4_input_eco (run r018). The
run built every level to GDS with its views, ran the sign-off on both
partition variants side by side (7 cores each) and then on the top (11
cores), with the project's own checks beside the top's run. Its figures were
written to ``runs/signoff.csv`` as the record of release 1.1.

Timeline: the hand-off took 10 minutes (05:32 to 05:42), the partitions'
runs 51 (to 06:33) minutes side by side, most of it in mutants, and the top's
run 100 (06:33 to 08:13) minutes, most of it in DRC, with the own checks beside it.
The top's layout is byte for byte the one on which r018's trial verified the
input ECO (same netlist and DEF checksums), and the partitions' are r018's.

Sign-off
--------

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_port-west: SIGNOFF PASS fhr_port-west: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_top: SIGNOFF OPEN fhr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The ``record`` check is N/A, since the run writes the record of release 1.1
anew: 21 figures a level. The partitions' figures equal r016's and r018's,
and their mutant draws left 92, 97 and 98 on the south variant and 97 and 98
on the west one. The bench's runs took 79 and 83 s there.

The top passed every check but one goal, the die area of the grown L
(392,377 um² against 376,309), which is listed with its reason in
``signoff/pending``. SIGNOFF OPEN is therefore the best verdict that this
outline can have. The top's log:

::

  PASS  bench        25 of 25 items passed, 167 s
        note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
  PASS  power        270.2 mW on the run test=workload, mode func, corner TT
  PASS  slack        36 of 36 items passed, 1501 s
        0.024682 ns (at least 0), u_port_7/cfg_rdata[20] to u_apb_bridge.arm_rdata[1][20]$_SDFF_PP0_/D
  PASS  mutants      2 of 2 items passed, 1904 s
        90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
        100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
        note: survivor 13 (all): rtl/port/fhr_port.sv:105: u_port_1.u_port.core_reset_n stuck at 1 ...
        note: survivor 23 (all): rtl/common/fhr_clock_mux.sv:9: u_port_4.u_port.u_rx_clock_mux.clk_out inverted
        note: survivor 30 (all): rtl/top/fhr_sram_256x32.sv:11: ... inverted at pin clk of u_timing_wheel.u_wheel.u_ram
  PASS  ir           0.78571 % (at most 2) VDD, 0.655 % VSS
  PASS  lvs          7 of 7 items passed, 4656 s
  PASS  drc          3 of 3 items passed, 6168 s
        note: the deck ran on 794 of the die's 3969 windows; --seed draws others
  figures: ... synth_cells=69790 ... power_mw=270.2 period_ns=0.96451 setup_slack_ns=0.024682 hold_slack_ns=0.010835 ... exceptions=28 excepted_endpoints=19848 ...

The top's worst setup path is the same bound on a partition's cfg answer
into the APB bridge as in r018's own timing, and the input ECO's ports now
have more than that. The mutant survivors are those of run r017, with the
arguments of the test plan.

Own checks
----------

Every own check passed (``own checks: exit 0``, and the targets over both
levels after the top):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r019
     - r016
   * - Flat setup, func SS
     - +12.6 ps (an input path of ``m_axis_tready``)
     - +37.0 ps
   * - Flat hold, func SS and FF, shift FF
     - +11.5, +5.8, +10.8 ps
     - +21.2, +11.6, +10.7 ps
   * - core_clk insertion at SS, flat
     - 579.3 ps (limit 595)
     - 563.0 ps
   * - core_clk skew at SS, top and partition
     - 67.2 and 14.8 ps (limit 80)
     - 77.8 and 14.8 ps
   * - Lanes at SS: setup, hold, insertion, skew, spread
     - 48.6 to 78.1, 123.1 to 154.6, 77.1 to 82.5, at most 3.4, at most
       15.2 ps
     - 49.0 to 78.0, 123.2 to 134.2, 77.1 to 82.5, at most 3.4, at most
       30.0 ps
   * - IR drop per rail over both levels
     - VDD 1.13%, VSS 0.94% (limit 3%)
     - 1.22%, 1.08%
   * - SLVT share of the block
     - 4.31% (top 10.69%)
     - 4.36% (top 11.00%)
   * - Starting utilization, top; channels
     - 52.4%; 11.61 to 11.72 um
     - 52.3%; 11.61 to 11.72 um
   * - Read-back arcs
     - 114, 0 misses
     - 114, 0 misses

The scan shift simulation of all three routed netlists and the four-state
run passed.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r019 (release 1.1)
     - r012 (release 1.0)
   * - Top setup and hold by its views
     - +24.7 ps SS, +10.8 ps FF
     - +24.2 ps SS, +3.8 ps FF
   * - Flat setup, func SS
     - +12.6 ps
     - +0.98 ps
   * - Top cells in synthesis
     - 69,790
     - 61,370
   * - Top power at TT
     - 270.2 mW
     - 268.1 mW
   * - Die (bounding box)
     - 392,377 um² (listed)
     - 376,309 um²

The store's long map and its lookup, with the layout's share of them, took the
top from r016's 67,838 cells to 69,790 (2.9%) in synthesis, and its starting
utilization from 52.3% to 52.4%.

Not run
-------

Further DRC draws of the top (seeds 2 to 5) did not run on this layout; the
partitions' draws of r018 cover theirs. No release run was made.

