=========================================================
Runs grt-6, syn-5 to signoff-8, and the trunk-first probe
=========================================================

This record covers one probe of the global router on the route-4 tree
(grt-6), the one ``make signoff`` from a clean checkout of commit
``738ee8b`` (runs syn-5, place-7, cts-7, grt-7, route-5, eco-5, swap-3 and
signoff-8), and a probe of routing the clock trunk nets first (route-6).

grt-6: why whole trunk nets lay on M4 and M5
=============================================

On route-3 and route-4 the longest trunk misses (``clk_trunk_1_2_net``,
133 um on M4 and M5; ``clk_trunk_2_2_net``, 104 um) already had only or
mostly M1-M5 guides from the global route. grt-6 read route-4's tree
database, set the layers as ``flow/grt.tcl`` does (signals M2-M7, clock
M6-M7, adjustment 0.25) and listed the guides of five trunk nets before and
right after the first ``global_route``, before any repair:

::

    GUIDES before clk_trunk_1_2_net sig=CLOCK
    GUIDES after_grt clk_trunk_1_2_net sig=CLOCK M1:5 M2:5 M3:5 M4:11 M5:4
    GUIDES after_grt clk_trunk_2_2_net sig=CLOCK M1:8 M2:8 M3:8 M4:14 M5:9 M6:7 M7:3
    GUIDES after_grt clk_trunk_1_1_net sig=CLOCK M1:5 M2:5 M3:5 M4:5 M5:5 M6:11 M7:4

The net is marked CLOCK and its five pins are buffer pins, so the router's
layer range for non-leaf clock nets applies, and the layer usage table of
the same run reads M6 at 4.05% and M7 at 0.85%. A second run with no
capacity adjustment, which needed no extra overflow iterations, gave the
same guides. So the global router itself put the net on M4 and M5, with M6
and M7 nearly empty; the cause inside the router was not found.

Of the short misses on route-4, the M4 and M5 boxes of the trunk wires
were compared with the nets' guides: the detours of 0.1 to 4 um down to M4
and M5 lie outside every guide of their net, and the M4 detours of 0.48 to
0.53 um lie under the grid's M5-M8 via stacks, in the bands of the M8
straps. The detailed router thus leaves the M6-M7 guides for short
detours, and no command limits the layers of one net in detailed routing.

signoff-8: one ``make signoff`` from a clean checkout
=====================================================

``git clone`` of commit ``738ee8b`` into an empty folder, with ``build``
an empty link, then ``make signoff`` at 14 threads for the flow and 15
cores for ``signoff``. It started at 01:46 and ended at 04:32, 2 h 46 min
in all:

===================================  ========  ==============================================
Stage (run)                          Time      Figures
===================================  ========  ==============================================
Synthesis (syn-5)                    381 s     101,945 cells
Floorplan and grid                   141 s
Placement (place-7)                  1,876 s   50.92%, WNS -186.3 ps at the chain ports only
Clock tree (cts-7)                   375 s     setup +9.2 ps, hold +11.8 ps; early branch
                                               227.2 to 233.4 ps, main tree 240.8 to 279.8 ps
                                               (placement parasitics)
Global route (grt-7)                 592 s     no overflow, setup 0.0 ps, hold +12.0 ps
Detailed route (route-5)             1,577 s   0 markers
Extraction                           57 s
ECO (eco-5)                          1,256 s   before: setup +21.6 ps, hold +6.8 ps, 40 slew
                                               misses; 269 cells, 5,360 nets laid again
                                               (4,840 end a wire on a pin away from its
                                               access point); after: hold +12.0 ps
Extraction, flavour swap (swap-3)    203 s     4 drivers to SLVT; setup +22.3 ps, hold
                                               +11.7 ps, 0 slew misses
Fill, final database, views, GDS     about 11  each view checked for its cell; the abstract's
                                     min       366 pins agree with the netlist and the pin
                                               table
``signoff run --record``             31 min    SIGNOFF PASS, 28 checks
Own checks                           17 min    see below
===================================  ========  ==============================================

The verdict line::

    SIGNOFF PASS srde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the make target's end::

    own: clock-report passed
    own: clock-layers-routed FAILED (log build/signoff/own/clock-layers-routed.log)
    own: clock-layers FAILED (log build/signoff/own/clock-layers.log)
    own: check-final passed
    own: scan-flush passed
    own: reset-x passed
    signoff: 2 failed

The figures, written to ``runs/signoff.csv`` by ``--record``, worst of all
corners where not stated:

==================================  ====================================
Item                                signoff-8 (swap-3 layout)
==================================  ====================================
Setup, func SS                      +22.3 ps
Hold, func FF and scan_shift FF     +11.7 ps (the same path)
``snap_ready`` from the clock pin   +49.4 ps at SS
Snapshot inputs                     setup +38.4 ps at SS, hold +23.6 ps
                                    at FF (``make port-report``)
Data slew, capacitance, fanout      pass, worst slew 113.4 ps
Static IR drop                      VDD 1.22% (8.5 mV), VSS 1.14%;
                                    84.5 mW at TT with the workload
Routing, DRC, LVS                   0 markers, clean, clean
Die, utilization                    240.408 x 171.720 um, 52.55%
Cells placed                        110,506, 14,685 um2
==================================  ====================================

The layout is the same as route-4's up to the tree, since both come from
the same scripts at the same thread count: placement repeats place-5
exactly (WNS -186.3 ps), and the clock slew, insertion and skew equal
route-4's.

Own checks on the signoff-8 layout
==================================

========================  ======  ==================================================
Check                     Result  Figures
========================  ======  ==================================================
Clock report              PASS    all four corner and mode runs. SS: worst slew
                                  55.5 ps at ``clk_memory_4/A``, core_clk 206.0 to
                                  253.6 ps (skew 47.5 ps), axi_clk 216.0 to 225.1 ps
                                  (9.1 ps). FF: 45.1 ps, core_clk 128.9 to 157.9 ps
                                  (29.1 ps), axi_clk 124.2 to 130.5 ps (6.3 ps).
                                  Scan shift reads the same as func.
Clock layers, routed      FAIL    31 of 115 trunk nets
Clock layers, final       FAIL    31 of 115 trunk nets, the same as routed
Final floorplan           PASS    52.55%, 1.4:1, SLVT 147 of 110,506 cells (0.13%)
Scan flush                PASS    8 chains
Four-state reset          PASS    every control output known over 206 cycles
========================  ======  ==================================================

The 31 trunk misses are of the kinds seen on route-4: the two long nets
of grt-6 (``clk_trunk_1_2_net`` 133.2 um, ``clk_trunk_2_2_net`` 76.8 and
26.8 um below M6), two tap nets with about 12 um on M4 and M5, stubs of
2.1 to 14.4 um, and detours of 0.13 to 4 um down to M4 or M5 joining no
pin.

Worst paths of signoff-8
========================

Setup, func at SS, +22.3 ps: the estimator's sort index into its second
value, through the east root (abridged)::

    0.2268 ^ estimator/sort_index[1]$_SDFFCE_PN0P_/CLK, after clk_tap_57_leaf_7
    0.3047 v estimator/sort_index[1]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    0.3416 v estimator/place10796/Y (BUFx6f_ASAP7_75t_L)
      ... 22 gates of the comparison and selection ...
    1.2984 ^ estimator/second_value[8]$_DFFE_PP_/D
    1.3614 ^ estimator/second_value[8]$_DFFE_PP_/CLK, after clk_tap_62_leaf_2
    1.3207   data required time (35 ps uncertainty, 20.4 ps pessimism removed)
    0.0223   slack (MET)

Hold, func and scan_shift at FF, +11.7 ps: one covariance accumulator
flop into the next on the scan path, both behind ``clk_tap_15_leaf_1``
(abridged)::

    0.1163 ^ lanes[0].covariance/accumulator[17][29]$_DFF_P_/CLK
    0.1469 v lanes[0].covariance/accumulator[17][29]$_DFF_P_/QN
    0.1471 v lanes[0].covariance/accumulator[17][25]$_DFF_P_/SI
    0.1399 ^ lanes[0].covariance/accumulator[17][25]$_DFF_P_/CLK
    0.1354   data required time (10 ps uncertainty, 21.3 ps pessimism removed)
    0.0117   slack (MET)

route-6: routing the trunk nets first (probe)
=============================================

A fourth attempt at the trunk layers, tried outside the flow on route-4's
global-routed database (the same as grt-7's), in two passes:

1. A copy of the database keeps only the 115 trunk nets (every other
   signal net removed) and blocks M2 to M5 with 42,144 obstructions
   everywhere except windows 0.8 um around each trunk pin and port. The
   router then lays the trunk nets on M6 and M7 with via stacks in the
   windows: 6,686 um of wire, 3,518 um on M6 and 2,936 um on M7, 229 um
   on M2 to M5, 0 markers after 45 min at four threads beside signoff-8.
2. The trunk wiring is copied into the full database net by net
   (``dbWire.append``, which keeps the patches), and the whole design is
   routed in detail around it: 0 markers in 34 min at ten threads, peak
   16.8 GB, 523,929 um of wire. No trunk wire was laid again.

The clock layer report on the result fails on 11 of 115 trunk nets,
against 29 to 31 without the first pass, and the two long nets of grt-6
are gone::

    FAIL  clk_trunk_1_2_net: stub to clk_trunk_1_2/Y is 3.442 um, over 2.0 um
    FAIL  clk_trunk_1_2_net: 1.600 um below M6 (M5 1.600), joining no pin
    FAIL  clk_trunk_2_2_net: 1.240 um below M6 (M4 1.200, M5 0.040), joining no pin
    FAIL  clk_tap_3_net: stub to clk_tap_3_leaf_0/A is 2.934 um, over 2.0 um
    FAIL  aclk: 0.192 um below M6 (M5 0.192), joining no pin
    clock_layers: FAIL 11 nets

Every remaining miss lies inside a pin window: jogs of 0.13 to 1.6 um on
M5 and stubs of 2.1 to 3.4 um at the wide pins of the BUFx16f buffers,
the ``aclk`` port (a pin on M5), and two delay buffers whose windows meet.
Narrower windows (0.3 um on M2 to M4, 0.2 um on M5) left markers in the
windows: the first pass with the other nets held special ended its 20
passes with 73, and with the other nets removed it still had 243 in its
second pass when it was stopped, for lack of time. Putting the two passes into the
route stage needs the trunk-only copy as a database of its own: holding
the other nets as special nets in one database stopped the router at the
end of the first pass (a crash in ``updateDbAccessPoints``), and a DEF
read with ``read_def -incremental`` brought no wiring in. Neither pass is
in the flow yet, so signoff-8 does not have it.

route-7
=======

The two passes were then written as a stage of their own,
``flow/trunks.tcl``, ahead of ``flow/route.tcl``, which copies the trunk
wiring in with ``append`` before it routes. They stand on the local branch
``trunk-first`` and not on the main line, since the main line must build
the layout that signoff-8 signed off. From signoff-8's global route at
fourteen threads, the trunk stage took 7 min (0 markers) and the route
25 min (0 markers, peak 17.6 GB), and the clock layer report read the same
11 of 115 trunk nets as route-6. A first version traced only the nets
marked CLOCK and found 102 trunk nets, and another removed nets while it
still looked for trunks, which hid 13 of them; the stage now traces the
clock network from the ports as the report does, before it removes any
net.
