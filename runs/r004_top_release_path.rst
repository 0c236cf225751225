r004: the release engine's read path at the top
===============================================

The RTL of 36ebba1 corrects each bank word as it arrives, so that only a
select lies between the beat buffer and the stream registers. Both partitions
and the top were taken through detailed placement from a clean clone with
``make top-place PNR_THREADS=6 SYNTH_THREADS=6``, and the top again at c285bb4
with ``PNR_THREADS=8``. Timing is at SS with the 5% derates and the clock
uncertainty, ideal clocks and placement parasitics, on the partitions' own
views.

The partitions met with room: +65.3 ps (south) and +56.9 ps (west) on
core_clk, TNS 0, 26,242 cells each at synthesis. The top missed by 238 ps, with
a TNS of -128.9 ns over the 1,410 bits of the beat buffer:

::

    u_release_engine.beat_pipe[2][10]  (the beat's half select)
      18 inverters of repeater chain, about 420 ps
      AND2, OA21 and four more inverters, the 16-to-8 half select
      XNOR and four XOR2, the syndrome, then the correction
    u_release_engine.g_buffer[4].stored[14]        -237.8 ps

The half select fans out to 312 mux bits that sit beside the bank pairs, which
run around the inner corner, and the corrected word must then cross to the
release engine's fence in the vertical arm. The SRAM's output delay (218 ps),
the wire and the decoder did not fit one cycle.

The fix registers the beat's half row (8 words of 39 bits) beside the bank
pairs, behind one clock gate enabled by the beat's valid tag, and decodes in
the next cycle. The beat buffer grows from five to six entries to keep one
beat a cycle across the extra stage. The release latency becomes 8 cycles,
within the 9 of the specification.

=========  =========  ============  ===========  ==========  ========
Commit     Top cells  core_clk WNS  core_clk     Bench       Latency
           (synth)                  TNS                      (cycles)
=========  =========  ============  ===========  ==========  ========
36ebba1    55,722     -237.8 ps     -128.9 ns    12 of 12    7
c285bb4    56,310     +7.7 ps       0            12 of 12    8
=========  =========  ============  ===========  ==========  ========

The bench figures at c285bb4 (``signoff run signoff/fhr_top.toml --only
bench``): lost words 0, release latency 8 cycles, release stall cycles 77.

Other groups at c285bb4: rx_fwd_clk +76.6 ps (south lanes) and +79.1 ps
(west), pclk +4.83 ns, the set_max_delay group +154 ps, hold at ideal clocks
+10.1 ps. scan_clk misses by 50.3 ps from ``scan_en`` to the falling-edge
capture flops of ``u_port_1``: the input delay of the flow's constraints
leaves half of the 10 ns shift period less 4 ns for the wire to the far
partition. It is 0.5% of the period; the shift mode's own budget of the
sign-off modes is judged with the whole sign-off, which has not run.

The floorplan check (``make top-check-floorplan``) passed on this run: the L is
a 613.44 um square less a 306.72 um notch (282,231 um2), starting utilization
52.2% and 52.6% placed, channels of 11.88 to 11.99 um, four complete chains of
4,417 flops. Not checked: clock trees, hold after the trees, routing, and the
top's FF and TT corners.

Run r005 placed the top again at d7100e5, after the free maps began serving a
link's FREE ahead of the reclaim of a written descriptor (40f91bc). Synthesis
gave 56,337 cells (56,273 without buffers and ties). Every group met: core_clk
+80.7 ps (worst end ``u_page_allocator.u_page_map.free_count[10]``), scan_clk
+56.0 ps, the reset to the partitions +118.7 ps, rx_fwd_clk +76.6 and
+79.1 ps, pclk +4.79 ns, hold at ideal clocks +16.5 ps, placer overflow 0.098.
The scan_clk miss of c285bb4 came and went with the placement of the
``scan_en`` repeaters, so it rests on placement alone and will be judged again
after the clock tree.
