r014: first closing run of release 1.1
======================================

Run r014 was ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean clone
at commit a732817 with an empty build folder. Both partitions passed. The
top's sign-off and the project's own flat timing failed, and the machine was
shut down before the top's run had finished, so its report is lost. This
record holds what was read from the logs before then.

Partitions
----------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - fhr_port-south
     - fhr_port-west
     - r012 (south / west)
   * - Verdict
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 26 checks
     - PASS / PASS
   * - Setup slack at SS
     - +44.6 ps
     - +46.6 ps
     - +33.9 / +53.4 ps
   * - Hold slack
     - +10.5 ps
     - +11.2 ps
     - +11.4 / +10.6 ps
   * - Cells after synthesis
     - 27,468
     - 27,468
     -
   * - Die area
     - 10,571 um²
     - 10,571 um²
     - 10,137 um²

The mutant check passed on both, with survivors 92, 97 and 98 in the default
draw. Mutant 98 (``step[1]`` of the section-end state held at 0) lies in the
new descriptor assembly, and the bench had no case that shows it. The
``record`` check was N/A, because no earlier record of this RTL existed.

Top
---

The top's ``rebuilt`` check failed, because the committed power sources
were those of the frozen 613.44 um side. Commit 447d0bb writes them again
from this run's grid stage (``make power-sources``). The rest of the top's
report was not read.

Flat timing
-----------

The project's flat timing failed at SS. Hold (+25.9 ps at SS, +10.9 ps at
FF) and skew (72.7 ps at the top) met their targets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r014
     - r012
     - Target
   * - core_clk insertion at SS
     - 637.0 ps
     - 581.7 ps
     - 595 ps
   * - Setup, func, SS
     - -33.8 ps
     - +0.98 ps
     - 0
   * - Skew, top and block
     - 72.7 ps
     - 66.0 ps
     - 80 ps

The latest sink was ``u_release_engine.g_buffer[1].stored[204]``. The whole
tree arrived about 55 ps later than in r012, and the partitions' sinks at
588 to 617 ps.

The worst setup paths run from ``scan_in[k]`` into the scan input of
``rx_fifo`` entry 1 in ports 1, 2 and 3 (-33.8 ps) and port 0 (-5.0 ps).
This is release 1.0's thinnest flat margin (+0.98 ps), the functional
mode's bound of one ``rx_fwd_clk`` period from a chain end to the forwarded
clock's registers, which keeps the crossing constrained although ``scan_en``
is 0 and the path carries nothing in that mode. The path now meets longer
wires in the grown L and the shift mode's hold buffers. One more path missed
by 5.9 ps, from ``m_axis_tready`` into ``u_release_engine.tdata_inverted``.

Scan simulation of the three levels and the four-state run passed. The
figures above come from the logs of this run, and the run's report
folders were lost with the machine.

Layout trials after the run
---------------------------

On a new machine, ``make -j3 handoff`` and ``make flat-timing`` at commit
447d0bb reproduced the run's flat figures to the last digit (insertion
636.980 ps, setup -33.797 ps), so the layout is deterministic. Each trial
below is the same two targets in a clone with one change, from the stage
that the change touches. The reports show two causes.

- The scan-in paths start at the mean ``core_clk`` arrival, since the chain
  ends' input delay counts from it (482 ps after it), and end on
  ``rx_fwd_clk`` flops, whose bound of 1,286.008 ps ignores clock latency.
  The chain's first flop is a receive FIFO entry, so every picosecond of
  ``core_clk`` insertion comes off that bound. Inside the partition the
  same path carries three hold buffers (122 ps) for shift mode.
- The top's tree spends skew on data paths. Its partition branches and its
  register branches both carry stacks of two or three buffers within 20 um
  (about 60 ps), and the leaves of a sink 180 um from the root sit 14 levels
  down. Built with the tree builder's ``-no_timing``, the same placement gave
  a mean register latency of 573 ps at the tree stage, against 621 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Trial (flat figures at SS, hold at FF)
     - Insertion
     - Setup
     - Hold SS
     - Hold FF
     - Skew top
     - Verdict
   * - 0: 447d0bb as it stands
     - 637.0 ps
     - -33.8 ps
     - +25.9 ps
     - +10.9 ps
     - 72.7 ps
     - 3 fail
   * - 2: top tree balanced (``-no_timing``)
     - 583.6 ps
     - -0.08 ps
     - +1.5 ps
     - +1.0 ps
     - 62.2 ps
     - 2 fail
   * - 3: trial 2, and partition chains start on a core_clk flop
     - 563.0 ps
     - +37.0 ps
     - +21.2 ps
     - +11.6 ps
     - 77.8 ps
     - pass
   * - 4: trial 3, and the partitions' trees balanced too
     - 616.0 ps
     - +25.0 ps
     - +10.2 ps
     - -9.7 ps (shift)
     - 69.2 ps
     - 3 fail
   * - 3b: trial 3, with SRAM clock feeds taken from any level of the tree
     - 561.6 ps
     - +37.0 ps
     - +25.1 ps
     - +11.6 ps
     - 91.4 ps
     - 1 fail

Trial 2's thin hold figures are output hold on ``m_axis_tdata`` at FF
(+0.95 ps), whose budget counts from the mean arrival of all 108,000 sinks.
Trial 3's top skew of 77.8 ps is set by two SRAM clock pins, ``u_bank_1``
at 485.2 ps and ``u_bank_12`` at 563.0 ps. In trial 3b the feeds for the
far banks came from earlier nets, but the spread grew, and the change was
not kept. In trial 3 the sign-off's slack, electrical and crossings checks
passed on both partitions (slack 30 of 30 items, electrical 13 of 13). The
top's sign-off was not run on the trial. The closing run r015 started from
trial 3's state, commit ab78159.

Release 1.0's thinnest margins
------------------------------

The flat setup margin of +0.98 ps at SS in release 1.0 was this scan-in
path into port 0's receive FIFO. It is structural: with the chain starting
on a forwarded-clock flop, its slack falls by each picosecond that the
``core_clk`` tree grows. Starting the chains on a ``core_clk`` flop removes
the crossing from the functional mode, since that path is false for setup
there (``scan_en`` is 0). Falling-edge flops lead their chains, so the three
chains that hold capture flops still start on one of them, and their bound
ends half a forwarded period later, with 171.7 ps to spare in r015. Trial
3's worst flat setup path, the same in r015, is a functional one at +37.0
ps, from port 4's ``u_reassembly.cw[31]`` to ``u_section_end.crc_check[23]``.

The top's hold margin of +3.8 ps at FF in release 1.0 was read again on a
rebuild of commit 3071a37 on this machine (``signoff run ... --only slack``,
stopped after the functional mode): +4.0 ps at FF, on the input ``tod[21]``
into ``u_release_engine.tod_q[21]``. The input's hold budget counts from the
reference register at the mean arrival (298.3 ps at FF), while the capturing
flop's clock arrives 51.7 ps later, so the path needs one hold buffer, and
the flow's hold margin of 10 ps in the route ECO shrank to 4 ps after
extraction. It is structural in the same way as the setup margin: a
capture register that the tree clocks late against the mean takes its port
hold out of repair. A larger hold margin in the route ECO, or the balanced
tree of trial 3, widens it.
