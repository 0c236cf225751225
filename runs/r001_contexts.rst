r001: contexts per port from trial synthesis
============================================

The partition RTL at commit 9f279eb was synthesized for ``fhr_port_south`` at the
slow corner with CONTEXTS set to 24, 25, 26, 28 and 32 in a scratch copy of the
package, with the project's synthesis script and three threads.

========  ======  ======  ==============
CONTEXTS  Cells   Flops   Against 26,000
========  ======  ======  ==============
24        25,251  10,577  -2.9%
25        26,266  10,893  +1.0%
26        26,729  11,209  +2.8%
28        27,894  11,841  +7.3%
32        29,813  13,105  +14.7%
========  ======  ======  ==============

Each context costs about 520 cells and 316 flops, of which the context table
and the flow table entry take most. At the planned 32 contexts the partition
is 15% over its estimate, so CONTEXTS is set to 25, the nearest to 26,000
cells. The plan's floorplan sizes assumed about 11,000 flops, and 25 contexts
give 10,893, so the partition footprint stands.

The counts are before scan swap and layout repair, which add cells. They were
made while the RTL was still being debugged against the testbench, so later
fixes move them a little; the run table follows each synthesis.
