r018: closing attempt with the store's shared read cycle
========================================================

Run r018 is ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 0da070f with an empty build folder, started at 03:36. Commit 0da070f
has the descriptor store that writes beside a release read of a short
descriptor (commit eff384f) and the tod_step run's release backlog beside its
burst at ``HOLD`` 7 with 64 ns slots. Its partitions have the RTL and flow of
r016.

The hand-off took 10 minutes. Both partition variants then passed, with
every figure equal to r016's, so their layouts repeat:

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_port-west: SIGNOFF PASS fhr_port-west: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  south: ... setup_slack_ns=0.05805 hold_slack_ns=0.011121 power_mw=7.3683 ...
  west:  ... setup_slack_ns=0.046639 hold_slack_ns=0.011157 power_mw=7.612 ...

The mutant draws left 92, 97 and 98 on the south variant and 97 and 98 on the
west variant (r016 had them the other way round).

Flat timing failed
------------------

The own checks beside the top's sign-off found the flat timing at SS failing
in functional mode on three endpoints, all from ``m_axis_tready`` into the
release engine (``tdata_inverted[187]``, ``tdata_inverted[175]`` and
``buffer_count[2]``):

::

  func SS setup_wns_ps                                  -12.425       >= 0  FAIL
  func SS setup_tns_ps                                  -30.704       >= 0  FAIL

The top's own timing gave the same path +12.1 ps. A port budget counts from
the clock's mean arrival at the registers of the layout that is timed
(``at_mean_arrival``). In the flat block the reference is a flow-table flop of
port 2 at 558.1 ps, in the top alone a ``link_rx`` flop at 543.2 ps, because
the partitions' own trees put most of the block's registers later. That is
14.9 ps less for every input path in the block. The path itself was 7.6 ps
slower in the flat extraction and its capture 2.1 ps earlier, 24.5 ps in all.
The path holds four hold buffers (146 ps), which the top's hold at FF needs,
so the margin was the logic's. In r016 the same structure passed by a wider
margin.

The top's sign-off was stopped at 05:00, after lock, rebuilt, design, size,
structure, bench (25 of 25), equiv, placement, crossings, coverage and grid
had passed, since its layout would not be the one to sign off. A run of the
sign-off's mutant check on the bench of commit 7adfd85 was stopped with it.

Fix
---

Stage 5_4_input_eco (commit 218866d) repairs setup on the routed top with the
late budgets of ``tod`` and ``m_axis_tready`` 25 ps tighter, and then hold and
slews, and routes the changes. On a copy of r018's routed top the stage
resized 10 cells for setup, put in 250 hold buffers at its hold margin and
left no router violation. The first try repaired slews at the route ECO's
margin of 5%, and the sign-off's electrical check then failed on one pin,
``rebuffer14016/Y`` into a bank's ``wd_in``, at 0.337 ns against 0.32. At three
times that margin the stage resized 4 more cells and put in one buffer:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check on r018's top with stage 5_4
     - Before
     - After
   * - Flat setup, func SS
     - -12.4 ps
     - +12.6 ps
   * - Flat hold, func SS and FF
     - +10.6 / +4.6 ps
     - +11.5 / +5.8 ps
   * - ``signoff run signoff/fhr_top.toml --only slack,electrical``
     - not run
     - slack 36 of 36 (+24.7 / +10.8 ps), electrical 13 of 13

The closing run r019 at commit 218866d builds the stage from a clean build.

DRC draws
---------

Seeds 2, 3 and 4 of both partition variants ran on r018's partitions (``make
drc-draws DRC_SEEDS="2 3 4" DRC_LEVELS="fhr_port-south fhr_port-west"
DRC_JOBS=3``), 36 of 121 windows each, and passed with no violation. The
partitions of r016 and r019 have the same figures.
