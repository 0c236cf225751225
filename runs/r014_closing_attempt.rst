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
