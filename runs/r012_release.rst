r012: release 1.0
=================

Run r012 is ``make -j3 release`` from a clean clone of commit 3071a37 with an
empty build folder. It built every level to GDS with its views, ran the
sign-off command with ``--release`` on both partition variants side by side
(7 cores each) and then on the top (11 cores), with the project's own checks
beside the top's run. The release bars compare each level's main figures with
the record in ``runs/signoff.csv``, which the closing run r011 wrote. Commit
3071a37 differs from r011's f37148e only in documents and a comment of the
read-back script, so this run also shows that the build repeats.

Timeline: the hand-off took 13 minutes (04:39 to 04:52), the partitions' runs
40 minutes side by side (to 05:32), most of it in mutants (2,456 s), and the
top's run 122 minutes (05:32 to 07:34), most of it in DRC (7,264 s), with
the own checks and other simulations beside it.

Sign-off
--------

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  fhr_port-west: SIGNOFF PASS fhr_port-west: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  fhr_top: SIGNOFF PASS fhr_top: 31 passed; not applicable: frozen, antenna, faults

Each partition's ``record`` check passed 20 of 20 items. The last lines of
the partitions' logs:

::

  PASS  mutants      2 of 2 items passed, 2456 s
        note: survivor 12 (all): rtl/common/fhr_reset_mux.sv:9: ... test_rst_n inverted ...
        note: survivor 92 (control): rtl/port/link_tx.sv:62: u_port.u_link_tx.credits[4] stuck at 1 ...
        note: survivor 97 (control): rtl/port/rx_fifo.sv:92: u_port.u_rx_fifo.write_rst_n stuck at 1 ...
        note: survivor 99 (control): rtl/common/fhr_reset_mux.sv:9: ... func_rst_n stuck at 1 ...
  PASS  record       20 of 20 items passed, 0 s
  figures: ... synth_cells=26534 ... power_mw=7.4636 ... setup_slack_ns=0.033928 hold_slack_ns=0.011396 ... exceptions=13 excepted_endpoints=22370
  SIGNOFF PASS fhr_port-south: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's log:

::

  PASS  slack        36 of 36 items passed, 1293 s
  PASS  power        13 of 13 items passed, 1655 s
  PASS  mutants      2 of 2 items passed, 1839 s
        note: survivor 11 (all): rtl/port/fhr_port.sv:105: u_port_1.u_port.core_reset_n stuck at 1 ...
        note: survivor 23 (all): rtl/common/fhr_clock_mux.sv:9: u_port_4.u_port.u_rx_clock_mux.clk_out inverted
  PASS  ir           2 of 2 items passed, 2702 s
        note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 636 points of power.sources
  PASS  lvs          7 of 7 items passed, 3571 s
  PASS  drc          3 of 3 items passed, 7264 s
        note: the deck ran on 769 of the die's 3844 windows; --seed draws others
        note: 569109 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: ... synth_cells=61370 ... power_mw=268.1 ... setup_slack_ns=0.02417 hold_slack_ns=0.003765 ... exceptions=28 excepted_endpoints=17092
  SIGNOFF PASS fhr_top: 31 passed; not applicable: frozen, antenna, faults

Own checks
----------

All passed (``own checks: exit 0``, then the target check). Every figure of
flat timing and of the lane report equals r011's, and the read-back compared
114 arcs with no miss, as in r011:

::

  func SS setup_wns_ps                                    0.978       >= 0  PASS
  func FF hold_wns_ps                                     7.104       >= 0  PASS
  func SS core_clk_insertion_ps                         581.658     <= 595  PASS
  func SS core_clk_skew_top_ps                           65.985      <= 80  PASS
  func SS core_clk_skew_u_port_0_ps                      14.102      <= 80  PASS
  func SS core_clk_skew_block_ps                         65.985     <= 100  PASS
  scan-sim: fhr_port_south PASS
  scan-sim: fhr_port_west PASS
  scan-sim: fhr_top PASS
  xcheck: PASS
  READBACK PASS arcs: 114 compared, 0 misses, limit 10 ps (insertion rows for information)
  ir_rail/VDD                             1.152 %       <= 3  PASS  fhr_port_west 0.262 + fhr_top 0.8896
  ir_rail/VSS                             1.455 %       <= 3  PASS  fhr_port_south 0.3759 + fhr_top 1.079
  slvt_share/block                         4.66 %      <= 28  PASS

Against r011
------------

The routed DEF of every level is byte for byte the one of r011, and so is the
layout picture that ``make picture`` draws from it. The GDS files differ only
in their time stamps. Every sign-off figure of the partitions equals r011's
record, and the top's figures equal r011's as well
(setup +24.2 ps SS, hold +3.8 ps FF, power 268.1 mW, IR 0.89% and 1.08%,
mutants 28 of 30 and 20 of 20 with the same survivors).

Further draw
------------

After the run, the top's DRC check ran on the seed-2 draw of this build
(``make drc-draws DRC_SEEDS=2 DRC_LEVELS=fhr_top DRC_JOBS=8``, 6,553 s):

::

  PASS  drc          3 of 3 items passed, 6553 s
        note: the deck ran on 769 of the die's 3844 windows; --seed draws others
        note: 573135 markers lie in 14 rules that stock blocks break too, and are not judged

How far the two draws overlap was not measured.

Not run
-------

- The three listed probes (``make bench-short-tails``, ``bench-drop-tails``,
  ``bench-commit-hold``) are outside the sign-off and were not part of this
  run. Their figures in ``signoff/pending`` come from runs on the bench of
  later commits, which does not change the design.
- The top's DRC on windows outside its default draw and the seed-2 draw.
- Flat timing at TT (only the read-back runs it).
