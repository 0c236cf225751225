r002: both partition variants through detailed placement
========================================================

``make place DESIGN=fhr_port_south`` and ``DESIGN=fhr_port_west`` with four
threads, at the inputs of commit ff0b6cb (25 contexts). Timing is at SS with
the 5% derates and the clock uncertainty of the constraints, with ideal clocks
and placement parasitics, scan flops swapped in, chains stitched and clock
gates in.

=======  ======  ===========  ===========  ======  ==========  ===========
Variant  Cells   Setup WNS    Setup TNS    Hold    Overflow    Utilization
=======  ======  ===========  ===========  ======  ==========  ===========
south    27,708  +44.9 ps     0            +17.7   0.0996      57.9% start,
                                           ps                  59.2% placed
west     27,708  +50.5 ps     0            +14.5   0.0961      57.9% start,
                                           ps                  59.3% placed
=======  ======  ===========  ===========  ======  ==========  ===========

The core is 99.1 x 99.4 um (9,851 um2). The worst core_clk paths are the
51-bit BCH check of an XGEM header, from the receive FIFO's read data to the
header check register (17 cells, 884 of 912 ps), and the CRC residue compare
at a frame's end (18 cells). Both meet at placement; if the clock tree takes
more than their margin, each splits over two stages.

Not checked here: the clock trees, hold after the trees, routing, and the lane
targets (forwarded-clock insertion, capture skew and data-minus-clock spread),
which need the built tree.
