r003: the top placed on the partitions' own views
=================================================

Until this run the top was placed on hand-made stand-ins for the partitions. The
partition flow now writes its own views from the legal placement of each
variant (``make views-all``), and the top's stages depend on them, so
``make top-place`` places the top on the real abstracts and timing views.

What was run
------------

The views were written by ``make views-all PNR_THREADS=4 SYNTH_THREADS=4`` at
commit 616cb56 from ``3_4_place_detail.odb`` of both variants, whose inputs
are those of run r002 (partition RTL at 8277798, 25 contexts). Each variant
gets ``fhr_port_VARIANT.lef`` and ``fhr_port_VARIANT_SS.lib``, ``_TT.lib`` and
``_FF.lib`` under ``build/fhr_port_VARIANT/views/``. Every file comes from a
session of its own with only its corner's cell libraries loaded, from a copy of
the partition's flow constraints without ``set_driving_cell``. The partitions
have no clock tree yet, so their clocks are ideal and every arc is an estimate
until the partition is routed.

``make top-place PNR_THREADS=4 SYNTH_THREADS=4`` then ran from a clean export
of two commits, because the working tree held RTL that was not committed yet:

* run A at 9fce0a2, with the top RTL of 61c8561 (two link stages each way)
* run B at 668232a, after the four-lane link with one register stage each way
  (0a0ab36) and two smaller top RTL commits; synthesis ran again here

For comparison, views with the reset arcs as first written (the stage run by
hand with an empty ``VIEW_RESETS``) went to a scratch folder, and the top of
run A was placed on them with ``PARTITION_LIBS`` and ``TOP_DIR`` on the make
line. All runs go from synthesis through detailed placement, and
``make top-check-floorplan`` passed on runs A and B. Timing is at SS with the
5% derates and the uncertainty of the constraints, ideal clocks and placement
parasitics, with the partitions' SS views.

Results
-------

=====================  ===========  ===========  ===========  ==========  ========  ===========
Run                    Placed       core_clk     Reset to     Hold at     Placer    Utilization
                       cells        WNS / TNS    partitions   ideal       overflow  start /
                                                 WNS / TNS    clocks                placed
=====================  ===========  ===========  ===========  ==========  ========  ===========
Stand-in views         71,206       -46.6 ps /   -55.3 ps /   +19.3 ps    0.097     not kept /
(earlier run)                       -86.6 ps     -159.8 ps                          52.6%
Real views, reset      70,794       -54.9 ps /   -120.5 ps /  +14.4 ps    0.097     52.3% /
arcs as written                     -850 ps      -618 ps                            52.6%
A                      71,909       +24.8 ps /   +178.8 ps /  +31.1 ps    0.099     52.3% /
                                    0            0                                  52.6%
B                      74,180       +12.3 ps /   +142.0 ps /  +30.1 ps    0.098     51.6% /
                                    0            0                                  52.0%
=====================  ===========  ===========  ===========  ==========  ========  ===========

The cells are standard cells after repair, without taps; synthesis gave 57,871
cells with 18,243 registers for A and 60,171 with 18,339 for B (SLVT 3.2%).
Utilization counts cells, SRAMs and partition footprints over the L, from the
floorplan check on ``2_5_preplace.def`` and ``3_2_scan_stitch.def``. Run B's
outline grew with its netlist to a 617.76 um square less a 308.88 um notch
(286,221 um2, against 282,231 um2 before). The run table gives the L's area
and the core_clk slack. Other groups in run B all meet: rx_fwd_clk +72.1 ps on
the south lanes and +78.9 ps on the west, pclk +4.83 ns, scan_clk +291 ps. Hold
is the worst end of any group at ideal clocks.

Worst paths across the partition edge in run B:

* out: ``u_port_3/cfg_rdata[31]``, 428 ps after the partition's clock in its
  view, then 230 ps of repeaters along the bottom arm and the read select into
  ``u_apb_bridge.response_data[31]``, +12.3 ps. This is the worst core_clk path
  of the top.
* in: ``u_apb_bridge.cfg_addr[7]`` to ``u_port_3/cfg_addr[7]``, arriving at
  725 ps against an 81 ps setup in the view, +129.3 ps.
* reset: ``core_rst_n`` to ``u_port_3/core_rst_n``, 571 ps of wire and
  repeaters from the inner corner against a 251 ps setup, +142.0 ps.

The early sign-off, ``signoff run signoff/fhr_top.toml -j 4 --early`` on run
B's ``3_4_place_detail.def`` with the views that the configuration names, gave
SIGNOFF PARTIAL: placement (taps), exceptions, constrained and sdc pass, with
78,169 timed endpoints. The lock was not compared, because the run was made
from the export.

The link register stages were placed between each partition and the corner
without help (for port 3 their centres sit 100 to 130 um from the middle of its
link edge, toward the corner), so no placement by query was added.

Reset budget
------------

With the stand-in views the path from ``core_rst_n`` to the partitions' reset
pins missed its 964.5 ps bound by 55 ps, and with the real views by 120 ps.
The wire was not the cause. The view gave the reset pin a setup of 790 ps
(south) and 713 ps (west):

::

      964.51  964.51   max_delay
     -824.33  140.17   library setup time
     260.62   data arrival time        u_port_3/core_rst_n
     -120.45  slack (VIOLATED)

The partition's flow constraints leave ``test_mode`` free, so in the session
that writes the view the reset reaches every register through the
synchronizers' test bypass, and that path of 790 ps is what the view records.
The bypass only carries the reset in test mode, where the shift constraints
bound it at 5 ns. In functional mode the reset pin feeds only the partition's
synchronizers, 196 ps away at SS. The top's wire of about 400 um took 260 ps
after repair, against the 140 ps that the bypass left. Repair then took the
target to be out of reach and stopped early, so core_clk also ended at
-54.9 ps in that run.

The fix is in the views, not in a budget. The views stage writes each corner's
view twice in one session, once with the test controls free and once with
``test_mode`` held at 0, and takes the arcs of the reset pins (``core_rst_n``,
``rx_rst_n``) from the second. The reset keeps its functional bound of one core
period at the top, and no constraint of either level was changed. The reset
now meets with 142 ps to spare, and repair reaches the core_clk paths.

Not checked
-----------

* The views rest on ideal clocks and placement parasitics of unrouted
  partitions. They are estimates, and the top's core_clk margin of 12 ps
  (register read bus) is smaller than the skew that the clock tree will add.
* The top's flow times SS only. The FF views were read once, in a session of
  their own on run B's database with the FF cell libraries (the SRAMs have one
  view), at ideal clocks: hold across the partition edge is +35.3 ps out of the
  partitions (into ``g_link[0].u_in_payload``) and +37.7 ps into them
  (``grant_id``). The top's own SRAM write data misses hold there by 11.8 ps
  (``u_bank_7.u_ram/wd_in[1]``), which the flow does not repair yet. No session
  has read the TT views.
* With the functional reset arcs the top no longer sees the partition's test
  bypass in shift mode. Flat, that path is the top wire plus the bypass, about
  0.57 + 0.82 ns against the 5 ns shift bound, and the partition's own shift
  constraints bound its part.
* We checked that the views carry the partition's 5% derate in their setup
  checks and not the clock uncertainty, by writing one with and one without
  them (the setup of ``core_rst_n`` moved from 754 to 790 ps with the derates
  and did not move with the uncertainty). The views were not compared with flat
  timing of both levels.
* ``make top-check-floorplan`` holds ``3_2_scan_stitch.def``. On
  ``3_4_place_detail.def`` it finds no complete chain, because the trace stops
  at the repair buffer on each ``scan_in``, so the chains were not checked
  after detailed placement.
* There is no global route yet, so the overflow is the placer's.
