r003: the top placed on the partitions' own views
=================================================

Until this run the top was placed on hand-made stand-ins for the partitions. The
partition flow now writes its own views from the legal placement of each
variant (``make views-all``), and the top's stages depend on them, so
``make top-place`` places the top on the real abstracts and timing views.

What was run
------------

Each variant gets ``fhr_port_VARIANT.lef`` and ``fhr_port_VARIANT_SS.lib``,
``_TT.lib`` and ``_FF.lib`` under ``build/fhr_port_VARIANT/views/``, written
from ``3_4_place_detail.odb``. Every file comes from a session of its own with
only its corner's cell libraries loaded, from a copy of the partition's flow
constraints without ``set_driving_cell``. The partitions have no clock tree
yet, so their clocks are ideal and every arc is an estimate until the partition
is routed.

``make top-place PNR_THREADS=4 SYNTH_THREADS=4`` ran from a clean export of
four commits, because the working tree held RTL that was not committed yet:

* run A at 9fce0a2, with the top RTL of 61c8561 (two link stages each way) and
  views written by ``make views-all`` from the partitions of run r002
* run B at 668232a, after the four-lane link with one register stage each way
  (0a0ab36) and two smaller top RTL commits, on the same views
* run C at 781e41e, after the receive FIFO and the partition's initial credits
  went to 12 entries (23c1e5f). This changed the partition RTL, so the one
  make call synthesized and placed both partitions again and wrote their views
  before the top; ``make views-all`` then added the TT and FF views.
* run D at 8c879ae, after two more top RTL commits (1d9fe48 holds the free
  maps, bank pin registers and stream data as complements; 8de599a changes the
  bank priority and the link window), on the views of run C

For comparison, views with the reset arcs as first written (the stage run by
hand with an empty ``VIEW_RESETS``) went to a scratch folder, and the top of
run A was placed on them with ``PARTITION_LIBS`` and ``TOP_DIR`` on the make
line. All runs go from synthesis through detailed placement, and
``make top-check-floorplan`` passed on runs A to D. In runs C and D the check
placed the top a second time, because each top stage hashed its input before
make had rebuilt it; the second placement gave the same slacks, and the stamps
now wait for their inputs (73a05c5). Timing is at SS with the 5% derates and
the uncertainty of the constraints, ideal clocks and placement parasitics, with
the partitions' SS views.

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
C                      70,689       -5.4 ps /    +165.6 ps /  +28.3 ps    0.099     52.0% /
                                    -5.4 ps      0                                  52.4%
D                      72,122       -177.5 ps /  +193.6 ps /  +15.5 ps    0.100     52.1% /
                                    -4.01 ns     0                                  52.4%
=====================  ===========  ===========  ===========  ==========  ========  ===========

The cells are standard cells after repair, without taps. Synthesis gave 57,871
cells with 18,243 registers for A, 60,171 with 18,339 for B and 58,195 with
16,771 for C (SLVT 3.1 to 3.2%), and 56,650 with 17,219 for D (SLVT 4.7%).
Utilization counts cells, SRAMs and partition footprints over the L, from the
floorplan check on ``2_5_preplace.def`` and ``3_2_scan_stitch.def``. The outline follows the netlist: a 613.44 um square
less a 306.72 um notch (282,231 um2) for A, C and D, 617.76 and 308.88 um
(286,221 um2) for B. The run table gives the L's area and the core_clk slack.
Other groups in run C all meet: rx_fwd_clk +71.4 ps on the south lanes and
+79.2 ps on the west, pclk +4.85 ns, scan_clk +419 ps. Hold is the worst end of
any group at ideal clocks.

The partitions of run C, at the same settings as r002:

=======  ======  ==========  ==========  =======  ========  ===========
Variant  Cells   core_clk    rx_fwd_clk  Hold     Placer    Utilization
                 WNS         WNS                  overflow  placed
=======  ======  ==========  ==========  =======  ========  ===========
south    27,731  +57.1 ps    +71.6 ps    +18.3    0.0995    59.7%
                                         ps
west     27,642  +47.8 ps    +79.3 ps    +16.0    0.0961    59.4%
                                         ps
=======  ======  ==========  ==========  =======  ========  ===========

Worst paths across the partition edge in run C:

* out: ``u_port_3/cfg_rdata[20]``, 420 ps after the partition's clock in its
  view, then about 500 ps of repeaters along the bottom arm with the 8:1 read
  select spread over them, into ``u_apb_bridge.response_data[20]``: -5.4 ps,
  the only failing end of the top. Runs A and B had the same path at +53 and
  +12 ps.
* in: ``u_apb_bridge.cfg_wdata[14]`` to ``u_port_7/cfg_wdata[14]``, arriving at
  719 ps against an 80 ps setup in the view, +137.0 ps.
* reset: ``core_rst_n`` to ``u_port_3/core_rst_n``, 531 ps of wire and
  repeaters from the inner corner against a 268 ps setup, +165.6 ps.

The register bus is the one partition interface that crosses an arm with no
register stage, and its read side spends more than the half period that the
partition leaves outside it. The RTL designer has a note on it (register each
partition's read data at the bridge before the select).

Run D misses inside the top, not at the partition edge, where its worst
paths meet (+36.1 ps out, +139.6 ps in). Its 81 failing ends run from the
release engine's skid-buffer read through the ECC check into the stream output
registers:

::

     9    7.75   36.42   61.39   61.39 v u_release_engine.buffer_read[1]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
     1    0.71   19.34   32.56  259.87 ^ _071768_/Y (OA331x2_ASAP7_75t_SL)
     1   24.11  140.13   74.36  385.63 v load_slew31834/Y (BUFx2_ASAP7_75t_R)
     1   18.58  238.50  180.99  566.62 ^ rebuffer28098/Y (INVx1_ASAP7_75t_SL)
     2    8.03   70.99  131.58  698.20 ^ load_slew31747/Y (BUFx2_ASAP7_75t_R)
     2    3.31   24.72   41.60  756.25 ^ remap28949/Y (XOR2x2_ASAP7_75t_SL)
                 23.21    0.08 1083.08 ^ u_release_engine.m_axis_tuser[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                               -177.45   slack (VIOLATED)

The wire from the read select at (214, 471) um goes up to the stream fence at
(226, 600), over to the syndrome logic at (130, 558) and back to the flag
register at (224, 602), through an INVx1 that drives it at a 238 ps slew.
The same end had +24.8, +32.1 and +6.1 ps in runs A, B and C, so this path was
near the limit before the complement change pushed it over. A repair allowed
to spend more area for each picosecond, tried by hand on run D's stitched
database, left -128 ps on another SRAM input and a larger TNS, so a repair
setting alone does not close it. The RTL designer has a note: a register
between the ECC check and the stream output registers, or the flags computed a
cycle earlier.

The link register stages were placed between each partition and the corner
without help (in run B, for port 3 their centres sit 100 to 130 um from the
middle of its link edge, toward the corner), so no placement by query was
added.

The early sign-off, ``signoff run signoff/fhr_top.toml -j 4 --early`` on the
``3_4_place_detail.def`` of runs B and C with the views that the configuration
names, gave SIGNOFF PARTIAL both times: placement (taps), exceptions,
constrained and sdc pass, with 78,169 and 71,835 timed endpoints. The lock was
not compared, because the runs were made from the export.

A global route of run C's placement on M2 to M7, made by hand as an estimate
and not by a flow stage, used 6.3% of the tracks and left two gcell edges on M6
over capacity, at the inner corner (306.7, 278.2 um).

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
now meets with 142 to 194 ps to spare, and repair reaches the core_clk paths.

Not checked
-----------

* The views rest on ideal clocks and placement parasitics of unrouted
  partitions. They are estimates, and the clock tree's skew will come on top of
  the register read bus, which already misses by 5 ps.
* The top's flow times SS only. The FF views were read in a session of their
  own on the databases of runs B and C with the FF cell libraries (the SRAMs
  have one view), at ideal clocks. In run C, hold across the partition edge is
  +39.4 ps out of the partitions (into ``g_link[5].u_in_payload``) and +38.8 ps
  into them (``grant_id``). The top's own SRAM write data misses hold there by
  up to 11.3 ps (``u_bank_5.u_ram/wd_in[5]``), which the flow does
  not repair yet. No session has read the TT views.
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
* The overflow in the table is the placer's. The flow has no routing stage
  yet, and the one global route above was not repeated for the other runs.
