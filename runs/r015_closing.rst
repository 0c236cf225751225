r015: closing run of release 1.1, cut off in the top's sign-off
================================================================

Run r015 is ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ab78159 with an empty build folder. It holds the two layout fixes of
the trials after r014 (the top's tree built balanced, and the partitions'
chains started on a ``core_clk`` flop) and the bench of 003d3d7. It built
every level to GDS with its views, ran the sign-off on both partition
variants side by side (7 cores each) and then started it on the top (11
cores), with the project's own checks beside the top's run. The machine was
shut down about 25 minutes into the top's sign-off, and the build folder,
with every log and report of the run, was lost with it. What stands below
was read from the logs while the run went on, and the partitions' figures
from the ``runs/signoff.csv`` that the run wrote in its clone. The closing
run was made again as r016 (``runs/r016_closing.rst``).

Timeline: the hand-off took 17 minutes (20:31 to 20:48), the partitions'
runs 55 minutes side by side (20:48 to 21:43), most of it in mutants
(3,213 s), with a landing-check trial and a rebuild of release 1.0 beside
them. The top's run started at 21:43 and had passed lock, rebuilt, design,
size, structure, placement, bench (25 of 25 items, 168 s), equiv,
crossings, coverage and grid when the machine stopped.

Sign-off
--------

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_port-west: SIGNOFF PASS fhr_port-west: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_top: no verdict (cut off)

The ``record`` check is N/A on this first run of the release 1.1 RTL: it
wrote 21 figures for each level and compared none. The partitions' logs:

::

  PASS  slack        30 of 30 items passed, 1322 s
  PASS  drc          3 of 3 items passed, 2232 s
        note: the deck ran on 36 of the die's 121 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 3213 s
        note: survivor 97 (control): rtl/port/rx_fifo.sv:92: u_port.u_rx_fifo.write_rst_n stuck at 1 ...
        note: survivor 98 (control): rtl/port/section_end.sv:516: u_port.u_section_end.step[1] stuck at 0 in 'step + 2'd1' ...
  figures: ... synth_cells=27468 ... power_mw=7.3683 ... setup_slack_ns=0.05805 hold_slack_ns=0.011121 ...

The west variant's draw left 92, 97 and 98 (17 of 20 in control logic, 30
of 30 over all modules), the south's 97 and 98 (18 of 20). The test plan
gives each survivor's outcome.

Own checks
----------

Every own check passed (``own checks: exit 0``): flat timing in both modes
at SS and FF, the lane report, the floorplan checks of both levels, the scan
shift simulation of the three routed netlists, the four-state run and the
read-back of the hand-off views. The flat figures equal those of layout
trial 3 of r014.

::

  func SS setup_wns_ps                                   36.983       >= 0  PASS
  func SS hold_wns_ps                                    21.207       >= 0  PASS
  func SS core_clk_insertion_ps                         563.038     <= 595  PASS
  func SS core_clk_skew_top_ps                           77.839      <= 80  PASS
  func SS core_clk_skew_block_ps                         77.839     <= 100  PASS
  func FF hold_wns_ps                                    11.649       >= 0  PASS
  shift FF hold_wns_ps                                   11.649       >= 0  PASS

The worst flat setup path is functional, from port 4's
``u_reassembly.cw[31]`` to ``u_section_end.crc_check[23]``. The chain-end
bounds into the forwarded-clock domain keep 171.7 ps. The top's skew of 77.8
ps lies between two SRAM clock pins (``u_bank_1`` at 485.2 ps and
``u_bank_12`` at 563.0 ps), 2.2 ps inside its limit. Lanes at SS: setup 49.0
to 78.0 ps, hold 123.2 to 134.2 ps, insertion 77.1 to 82.5 ps, skew at most
3.4 ps and spread at most 30.0 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r012 (release 1.0, 3071a37)
     - r015 (ab78159)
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
   * - Flat setup SS / hold SS / hold FF
     - +0.98 / +17.8 / +7.1 ps
     - +37.0 / +21.2 / +11.6 ps
   * - core_clk insertion at SS
     - 581.7 ps
     - 563.0 ps
   * - core_clk skew, top / across
     - 66.0 / 66.0 ps
     - 77.8 / 77.8 ps
   * - Top starting utilization
     - 52.8% (613.44 um side)
     - 52.3% (626.40 um side)

Not run
-------

DRC on further draws (``make drc-draws``: the top's seeds 2 to 5, seeds 2
to 4 of both partition variants) did not run on this layout, because the
top's run needed the memory and the session's time. Partition draws
with seeds 2 to 4 had started beside the top's run and were lost unread.
The release run with the release bars did not run.
