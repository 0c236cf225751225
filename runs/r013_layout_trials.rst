r013: layout trials of the release 1.1 RTL
==========================================

Run r013 is three layout trials of the release 1.1 RTL, each ``make -j3
handoff`` in a clone of the branch at the commit named, followed by the
sign-off command's ``--only slack,electrical`` on the top (and on the south
partition in the first). They decided the outline and two fixes before the
closing run. No whole sign-off ran on them.

Trial 1, commit cd5ae6e (03c0378 for the top)
---------------------------------------------

The RTL with the packed DESCs, the reclaim set, the two-a-cycle descriptor
store, a job queue of 8 and commit queues of 16.

- Partitions: 27,468 cells at the floorplan, core 10,350 um² at 58% (was
  9,851), die 102.762 x 102.870 um (was 100.2 x 100.4). South, sign-off
  slack check: setup +44.6 ps, hold +10.5 ps, electrical 13 of 13. West
  after the route ECO: setup +37.1 ps, hold +11.7 ps (the flow's figures).
- Top on the frozen side of 613.44 um: the floorplan gave 54.56% starting
  utilization, more than one point over 52% (the partitions 84,569 um², the
  SRAMs 55,947 um², the top's 67,956 cells 13,474 um²). The first layout was
  stopped at its clock tree. Commit 03c0378 set the side to 626.40 um, the
  grid step below the 628.37 um that 52% needs: 52.33%, and the top's
  floorplan checks all pass (channels 11.61 to 11.72 um).
- Top at 626.40 um, the flow's route ECO: setup +0.78 ps and hold +12.1 ps by
  its own figures, with the worst path from the descriptor store's read
  address mux through the new 256-bit head map into ``place_pipe[0]``, which
  the ECO could not repair.
- Top, sign-off slack check: setup -2.7 ps at SS in functional mode, one
  endpoint of 47,836:

::

  fail setup/func/SS: -0.002668 ns (at least 0), u_port_7/cfg_ack to u_apb_bridge.arm_ack[1]$_SDFF_PP0_/D; 1 of 47836 endpoints miss
  figures: period_ns=0.96451 setup_slack_ns=-0.002668 hold_slack_ns=0.006513

The path starts at port 7's ``cfg_ack`` on the view's scan_clk arc (392 ps
from the partition's scan_clk pin), which the functional mode bounds at one
core_clk period without clock latency, and runs 300 um or so from the far
end of the west arm to the bridge's answer register at the inner corner,
through two rebuffers, the arm's OR4, and seven hold buffers (200 ps) that
the hold repairs at the clock tree, global route and route ECO put on it for
the same wire's core_clk path. The next four paths of the report are also
port 7's cfg answers (+1.9 to +12.5 ps). The flow's constraints group
scan_clk apart from the functional clocks, so no repair saw the bound.

Trial 2, the same with a second setup repair after hold in the route ECO
------------------------------------------------------------------------

The sign-off slack check gave the same -2.668 ps on the same path, because
the flow's constraints still leave the path unbounded. The change was not
kept.

Trial 3, commit c24f144
-----------------------

Two fixes: the store reads its head map at the SRAM address register, one
cycle later (8ad8b28), and the top's flow constraints carry the functional
mode's bound on the partitions' cfg answers (c24f144), written as
``set_max_delay -from`` the partition pins. The flow's route ECO reported
setup +7.3 ps and hold +12.1 ps, and the top synthesized to 70,339 cells. The
sign-off slack check failed by far more:

::

  fail setup/func/SS: -0.10228 ns (at least 0), u_port_3/cfg_rdata[2] to u_apb_bridge.arm_rdata[0][2]$_SDFF_PP0_/D; 4 of 47834 endpoints miss, by 0.1974 ns in all
  figures: period_ns=0.96451 setup_slack_ns=-0.10228 hold_slack_ns=0.006799

A bound ``-from`` a pin that is not a clock pin starts the path at that pin
with no arrival, so the flow timed these wires without the view's 390 ps
clock-to-output arc and gave them room that sign-off does not. Commit 5f6be5b
writes the bound ``-through`` the pins.

Trial 4, commit 5f6be5b
-----------------------

The flow's route ECO: setup +5.9 ps, hold +10.1 ps; the top at 67,838 cells
at its floorplan, 52.33%.
The sign-off's slack and electrical checks on the top pass:

::

  PASS  slack        36 of 36 items passed, 769 s
  figures: period_ns=0.96451 setup_slack_ns=0.019732 hold_slack_ns=0.011822

Setup +19.7 ps and hold +11.8 ps, against +24.2 and +3.8 ps in release 1.0.
The closing run started from this state (commit a732817, which adds only
this record's first part).
