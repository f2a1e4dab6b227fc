======================================================
place-4: placement of the syn-2 netlist with allowance
======================================================

The syn-2 netlist (the angle unit with its speculative second iteration)
was taken through the floorplan with the 6% growth allowance, the grid,
scan stitching and timing-driven placement. Repair kept the synthesis
buffers, as in place-1. The stage took 54 minutes at eight threads, with a
clock tree trial running beside it.

The report of the stage reads::

    Utilization      50.94 %
    Cells           105210 (LVT 104141, RVT 705, SLVT 364 = 0.3 %)
    WNS               -172.8 ps
    TNS              -1712.6 ps

    (top)                 -172.8   7  lanes[0].covariance/accumulator[9][4]$_DFF_P_/QN -> scan_out[0]
    queue                 -133.4   1  scan_in[0] -> queue/bank_address[1][5]$_DFF_P_/SI
    statistics            -110.4   2  scan_in[6] -> statistics/stray_beats[26]$_SDFFE_PP0P_/SI

Every failing endpoint is a chain port or the first flop of a chain. In
the functional constraints the chain ports share the north-edge budget of
a whole core period, which leaves no time inside the block, so these
paths cannot be met and repair stopped on them (RSZ-0062). All register
to register paths met, including the angle unit that limited place-1.
The clock tree stage now gates each chain input and output with
``test_mode`` (run cts-3), which removes these paths in functional mode.
The stage still spent part of its repair time on them, since placement
runs before the gates are added.

=================  ===========  ===========
Figure             place-1      place-4
=================  ===========  ===========
Netlist            syn-1        syn-2
Utilization        54.6%        50.9%
Cells              109,655      105,210
SLVT share         4.8%         0.3%
WNS, internal      -23.9 ps     met
Run time           88 min       54 min
=================  ===========  ===========

Not measured in this run: hold, routing and the grid's drop.
