===============================================
route-1: global and detailed route of cts-3
===============================================

The cts-3 database was routed globally with signals on M2 to M7 and the
clock range M6 to M7 for every clock net that drives no register, then
repaired on global-route parasitics at both corners, then routed in
detail. Global routing, with its repair and incremental route, took 22
minutes at eight threads.

Global routing ended with no overflow on any layer::

    Layer   Resource   Demand    Usage
    M2        917982   344942   37.58%
    M3       1226874   362625   29.56%
    M4        941699   142253   15.11%
    M5        968446    21543    2.22%
    M6        751482    30467    4.05%
    M7        759184     7156    0.94%
    Total    5565667   908986   16.33%     overflow 0 / 0 / 0
    Total wirelength: 706784 um

Repair on the routed estimates found 48 slew violations (89 buffers), 125
setup endpoints (412 cells resized, 322 of them to another flavour, 43
buffers) and 94 hold endpoints (94 buffers). The stage report reads::

    Setup WNS           -0.2 ps
    Setup TNS           -0.3 ps
    Hold WNS             5.0 ps

Design area after repair is 20,631 um2 with the macros, 53% of the core.

Detailed routing ran at eight threads. The router warned that each of the
246 west and east port pins lies half an M4 pitch (24 nm) off the M4
tracks (DRT-0421), because the floorplan spaces them by whole pitches from
a start that is not on a track. The violations after each iteration were::

    iteration 0   29,940   (38 min, M2 end-of-line keep-out the most)
    iteration 1    4,198   (43 min)
    iteration 2    3,002   (25 min)
    iteration 3       82
    iteration 4        4
    iterations 6 to 63     1   (the stage ended after 143 minutes in all)

    violation type: Metal Spacing
        srcs: inst:queue/header_high/macro net:queue/header_low_read\[0\]
        bbox = (23.0040, 85.8240) - (23.0400, 85.8720) on Layer M4

The one marker left is a spacing miss on M4 between a read net of the
lower header memory and the obstruction of the upper one, where the two
memories stand one above the other. Later iterations did not move it, so it
needs a change at the header memories (a wider gap or a routing blockage
beside the upper memory's pins) or a hand fix on that net. The routed
signal wire is 528,781 um with 1,105,843 vias.

The floorplan now centres those pins on tracks, and the floorplan check
fails on a database whose port pins lie off track (run checks-1). That
change reaches a layout only at the next floorplan run. On this database
the ECO stage moves the pins instead.
