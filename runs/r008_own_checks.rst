r008: the project's own checks on bad inputs
============================================

The project's own checks hold the flat timing, the lane report, the cell
flavours, the rails and both floorplans to their targets. Each of them must be
seen to fail on a figure over its target, and on an input that it cannot read
whole. We ran every check on a good input and on at least two bad ones. Three
bad inputs ended in a Python traceback instead of a FAIL line, and the top's
floorplan check failed a good legal placement. All four are fixed.

What was run
------------

The flat and lane reports do not exist yet, so their inputs are small reports
written by hand in the format that the flat-timing and lane-report scripts
write. The target check got two small partition netlists, a top netlist with
the eight partitions and nineteen SRAMs, and IR reports shaped like the
sign-off reports. These inputs are in ``tests/cases/checks/``. It also ran
once on the real build, with the arguments of ``make check-targets-final``.

The floorplan checks read the real DEFs of the build in progress, read-only.
Their bad DEFs are altered copies, written outside the tree by
``tests/cases/checks/make_bad_defs.py`` and never committed. Both checks were
called with the arguments of their make recipes rather than through make, so
no stage was rebuilt. ``$LEFS`` below stands for the technology and cell LEFs,
and ``$TOP_LEFS`` also holds the SRAM LEFs and both partition abstracts.

::

  python3 scripts/check_flat.py --flat tests/cases/checks/flat_func_SS.rpt \
      tests/cases/checks/flat_func_FF.rpt tests/cases/checks/flat_shift_SS.rpt \
      tests/cases/checks/flat_shift_FF.rpt
  python3 scripts/check_flat.py --lanes tests/cases/checks/lanes_SS.rpt \
      tests/cases/checks/lanes_FF.rpt
  python3 scripts/check_targets.py \
      --partition-netlist fhr_port_south=tests/cases/checks/port_south.v \
      --partition-netlist fhr_port_west=tests/cases/checks/port_west.v \
      --top-netlist fhr_top=tests/cases/checks/top.v \
      --partition-report fhr_port_south=tests/cases/checks/ir_south.json \
      --partition-report fhr_port_west=tests/cases/checks/ir_west.json \
      --top-report fhr_top=tests/cases/checks/ir_top.json \
      --limits signoff/fhr_port.limits.toml signoff/fhr_top.limits.toml
  python3 tests/cases/checks/make_bad_defs.py --build build --out build/checks_bad
  python3 scripts/check_floorplan.py --design fhr_port_south \
      --settings flow/fhr_port/settings.tcl --limits signoff/fhr_port.limits.toml \
      --start build/fhr_port_south/2_5_preplace.def \
      --placed build/fhr_port_south/3_4_place_detail.def --lef $LEFS
  python3 scripts/check_floorplan_top.py --settings flow/fhr_top/settings.tcl \
      --limits signoff/fhr_top.limits.toml --start build/fhr_top/2_5_preplace.def \
      --placed build/fhr_top/3_2_scan_stitch.def --lef $TOP_LEFS

For each bad case, one input in these lines was swapped for a bad one, and the
others stayed good. The good runs end as follows.

::

  all figures within their targets                      (--flat and --lanes)
  cell-flavour and rail targets met
  floorplan and scan targets met                        (both partitions, top)

Bad inputs
----------

Figures over their targets::

  func SS core_clk_skew_block_ps          112.400     <= 100  FAIL
  SS lane_3 skew_ps                        30.000      <= 25  FAIL
  slvt_share/fhr_port_south               40.00 %      <= 28  FAIL  4 SLVT, 4 LVT, 2 RVT; ...
  ir_rail/VDD                              3.22 %       <= 3  FAIL  fhr_port_south 0.62 + fhr_top 2.6
  FAIL  port bus, rx_rst_n and the chain ports on the bottom edge (1 elsewhere)
  FAIL  channels between partitions and from each row to the other arm 11.66 13.00 10.32
        11.66 11.88 11.88 11.88 11.88 um, at most 12
  FAIL  ports 4 to 7 stand 1.296 um from the left edge

Moving a partition in the top also moved it into the rows, so those two runs
also fail the macro halo (381 rows) and the soft blockage over the channel.

Inputs that cannot be read whole::

  tests/cases/checks/lanes_truncated.rpt          -          -  FAIL
    no end line, so the report is cut short
  tests/cases/checks/flat_unparsed_line.rpt       -          -  FAIL
    line 21 not understood: figure hold_wns_ps
  slvt_share/fhr_port_south     -      <= 28  FAIL  cannot run: ...port_south_truncated.v: no module
  ir_report/fhr_top             -             FAIL  cannot run: ...ir_top_truncated.json: not JSON
  FAIL  cannot read: no NETS section                    (partition DEF cut in half)
  FAIL  cannot read: no SPECIALNETS section             (top DEF cut in half)

An unreadable flat or lane report also fails as missing under its mode and
corner. An unreadable netlist or IR report leaves the whole-block share or the
rail sums unmeasured, and those fail too.

============================  ===========================================  ===========================
Check                         Bad input                                    Outcome
============================  ===========================================  ===========================
check_flat ``--flat``         core_clk block skew 112.4 ps against 100     FAIL, exit 1
check_flat ``--flat``         report without its end line                  FAIL, exit 1
check_flat ``--flat``         ``figure`` line without a value              FAIL, exit 1
check_flat ``--flat``         ``partition`` line without a name            traceback, FAIL after fix
check_flat ``--flat``         missing report                               FAIL, exit 1
check_flat ``--lanes``        lane 3 skew 30 ps against 25                 FAIL, exit 1
check_flat ``--lanes``        report cut in the flop rows                  FAIL, exit 1
check_flat ``--lanes``        flop row with lane ``l1``                    traceback, FAIL after fix
check_flat ``--lanes``        SS report not given                          FAIL, exit 1
check_targets                 SLVT 40% in fhr_port_south                   FAIL, exit 1
check_targets                 VDD 0.62% + 2.6% against 3%                  FAIL, exit 1
check_targets                 netlist cut before ``endmodule``             FAIL, exit 1
check_targets                 IR report cut in half                        FAIL, exit 1
check_targets                 IR report that is a JSON list                traceback, FAIL after fix
check_targets                 real build, top sign-off report missing      FAIL, exit 1
check_floorplan               rx_data[3] moved to the top edge             FAIL, exit 1
check_floorplan               placed DEF cut in half                       FAIL, exit 2
check_floorplan               missing placed DEF                           FAIL, exit 2
check_floorplan_top           u_port_1 moved 1.34 um, channel 13.0 um      FAIL, exit 1
check_floorplan_top           u_port_5 2 um off its edge                   FAIL, exit 1
check_floorplan_top           placed DEF cut in half                       FAIL, exit 2
============================  ===========================================  ===========================

Fixes
-----

The flat check took the lane of a flop row and the name of a partition line
without testing them first. So ``flop l1 ...`` stopped it with ``ValueError:
invalid literal for int() with base 10: 'l1'``, and a bare ``partition`` with
``IndexError``. Both lines are now refused as lines not understood. The target
check stopped with ``AttributeError: 'list' object has no attribute 'get'`` on
a report that is valid JSON but no object. It now reports that it cannot run,
and does the same for an IR item that is no object.

The two floorplan checks printed ``ERROR cannot read`` on an unreadable input.
They still exit with 2, but the line now reads ``FAIL  cannot read`` so that
every failing run shows a FAIL line.

On the top's legal placement (``3_4_place_detail.def``) the top floorplan check
failed all four chains, although they are whole::

  chain 0: net net545 drives 0 scan inputs after 4418 flops
  FAIL  0 complete scan chains, target 4, 0 scan flops in none

Timing repair puts 5 to 11 buffers between each chain's last flop and its
``scan_out`` port, and the trace followed at most four. It now follows any
number of repeaters, as the partition check does. Afterwards all four chains
are complete on both top DEFs (4418, 4419, 4418 and 4419 flops). Before the fix
they were complete only on ``3_2_scan_stitch.def``, which
``make top-check-floorplan`` reads.

The target check on the real build measured the SLVT shares that follow. The
rails could not be summed, because the top's sign-off report was not written
yet.

==============  ==========
Level           SLVT share
==============  ==========
fhr_port_south  2.07%
fhr_port_west   1.30%
fhr_top         13.32%
whole block     4.38%
==============  ==========

Not tried
---------

The flat-timing sessions were not run, so the flat and lane checks have read
only hand-written reports, never one from the timer. The target check's stale
input test (a build file rewritten after the sign-off report) was not tried on
a bad input. The top floorplan check was not given a missing DEF. None of these
checks calls a tool of its own, so a time-out or an undecided proof cannot
occur inside them.
