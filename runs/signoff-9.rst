=================================================================
Runs route-8, trunks-1 to trunks-7, eco-6, and syn-6 to signoff-9
=================================================================

This record covers the probes that turned the trunk-first route of
route-7 into the trunk stage of the flow (route-8, trunks-1 to trunks-5,
and the ECO probe eco-6), and the one ``make signoff`` from a clean checkout that built
the layout with it (runs syn-6 to signoff-9). Every probe started from the
global route of signoff-8 (``5_1_grt.odb``) in a scratch folder; none of
them changed the main line's layout.

route-7 read again: the misses came from the trunk pass
=======================================================

route-7's layer report on the trunk pass's own database read 5 failing
nets and on the full route 11. The difference was the count, not the
route: the trunk pass's copy holds no leaf nets, so a tap's input net no
longer drives a buffer with an output net there and the report did not
judge it as a trunk net. With the 115 trunk nets named from the full
design (``clock_layers.py --nets``, added for this), the trunk pass
already had the same 11 misses, at the same places, as the full route.
The full route had changed none of the trunk wiring.

The misses, by place (positions in um)::

    aclk               M5 0.192 beside the port pin, a jog to a parallel M5 track
    aclk_delay_3_net   M2-M3 0.414 joining aclk_delay_3/Y and aclk_delay_2/A (0.07 um apart)
    clk_trunk_1_2_net  stub 3.442 at its BUFx16f output (M4 2.460), in the band of an M8 strap;
                       M5 jogs 1.152, 1.600, 1.536 at x 209.3-209.5
    clk_trunk_2_2_net  stub 2.866 at its output, in the band of an M8 strap; M4 1.240
    clk_tap_29_net     stub 2.622, in the band of an M8 strap
    clk_tap_3_net      stub 2.934 at clk_tap_3_leaf_0/A, in the band of an M8 strap; M5 0.128
    clk_tap_4_net      M2-M5 0.978 joining clk_memory_8/A and clk_tap_4_leaf_6/A; M5 0.256
    clk_tap_0, clk_tap_2 (twice), clk_tap_13, clk_trunk_2_12: M5 jogs of 0.128 to 0.320

Every jog lies in a window opened for some trunk pin, on M5, where the
router shifted an M6 wire by two or three tracks through M5 rather than
M7. The long stubs ran along the wide output pins inside windows of
0.8 um round the whole pin.

route-8: trunk nets held as special nets (dropped)
==================================================

To keep the full route from moving the trunk wiring at all, route-8 made
each trunk net a special net for the full route, with its wiring copied in
as special wires (segments, vias and the patches read from the wire's
data), its pins marked special, and copied back after. The first attempt
stopped at once on the trunk nets' guides (``DRT-0218``, guide not
connected to the design); with the guides of the held nets removed, the
router read 30,582 markers after its first pass, 0 after its seventh, and
then stopped with signal 11 in ``updateDbAccessPoints``
(``odb::dbITerm::setAccessPoint``) while it wrote the result, the crash
that holding the other nets special had given in route-6. A first try of
route-8 and an ECO probe beside it were also ended by the kernel for lack
of memory, with two trunk passes of about 21 GB each running beside them
on 47 GB. Since route-7 had shown that the full route keeps the trunk
wiring, the route stage copies it in with ``dbWire append`` as route-7
did, and the hold was taken out again.

trunks-1: narrower windows
==========================

Windows shrink upward: on M2 and M3 0.3 um round the whole pin, where the
access point lies; on M4 0.35 um and on M5 0.2 um round the pin's centre;
the ``aclk`` and ``clk`` ports open only their own M5 column and no layer
below. Three threads, eight passes, about 30 minutes, 21 GB:

=====  =====================================
Pass   Markers
=====  =====================================
0      749
1-4    138, 117, 88, 72
5-7    71, 71, 60 at the end
=====  =====================================

The layer report on the result, with the nets named, read **3 of 115**:
``aclk_delay_3_net`` (the two pins 0.07 um apart), ``clk_tap_4_net``
(joining two pins 1 um apart on M2-M3) and ``clk_trunk_2_1_net`` (M5
0.128). The port jog and every long stub were gone. Of the 60 markers, 57
lay on M5, 41 of them spacing or shorts between the trunk wire and a VDD
or VSS strap of the grid and the rest against the blockages beside it: an
M5 window of 0.2 um that touches one of the grid's M5 straps (0.12 um
wide, in pairs 0.072 um apart, every 5.4 um) leaves no legal via there. A
copy with 0.8 um on M2 and M3 (the same M4 and M5 windows) followed the
same counts (721, 135, 117, 88, 72, 71), so the markers come from the M4
and M5 windows.

trunks-2: M5 windows off the straps, same-net windows cut apart
===============================================================

Two changes to trunks-1. An M5 window that comes within 0.06 um of the
grid's M5 strap pair moves to the side of the pair nearer the pin's
centre, and the M4 window grows to cover it, so that the stack steps
across on M4 (163 of 910 M5 windows moved). Where two windows of one net
meet, both are cut back to a blocked strip of 0.1 um about the midline
between them (4 pairs). Four threads, 14 minutes:

=====  =====================================
Pass   Markers
=====  =====================================
0      670
1-7    38, 12, 3, 2, 1, 1, 0
=====  =====================================

The layer report read **2 of 115** with no marker:
``aclk_delay_3_net``, whose two pins stand 0.07 um apart and cannot be
cut apart, and ``clk_trunk_2_1_net``, an M5 jog of 0.128 um at
x 39.70-39.72, y 86.21-86.36, in the window of its own buffer's input pin,
which belongs to the net before it.

The delay buffer stands there because ``trunk_balance`` puts each axi_clk
delay buffer 10 um west of the one it feeds, and the fourth spot fell on
the north memory ``queue/bank[7]`` (x 73.2 to 89.9 um); legalisation then
put it one row from ``aclk_delay_2``. The clock tree stage now steps
south instead where the spot west lies on a macro or within 2 um of one.

For the jog, the trunk stage now judges its first pass with the layer
report on the trunk nets named from the full design, takes the wiring of
each net that misses off, closes every other net's windows down to that
net's own wiring there (grown by 0.08 um), and routes the misses again.
If markers are left after either pass, it lifts the blockages and lets
the router mend them on any layer, so that no marker reaches the full
route; the layer report then shows what that cost.

trunks-3: the second pass
=========================

The trunk stage as first committed, with both passes, from the same global
route at four threads (25 minutes). The first pass repeated trunks-2
exactly (670 markers after the first pass, 0 after the seventh, the same
two nets). The second pass took the wiring of both nets off, closed the
other nets' windows to their wiring grown by 0.08 um, and routed them
again: 2 markers, then 1, then 0, and the layer report read the **same 2
of 115**, with ``clk_trunk_2_1_net`` laid exactly as before.

The cause is in the geometry there. The net runs west to east on M6 along
y 86.224 um. Its buffer's input pin, on ``clk_trunk_1_0_net``, lands its
via stack on that same M6 track at x 39.79 to 39.84 um and goes on up to
M7, so the net must step round it; it steps down to M5 at x 39.708, two M5
tracks (0.096 um) west of the stack, and up again 0.128 um further on.
The stack's M5 enclosure grown by 0.08 um reached that track, so the
closed window still held it.

trunks-4: margins under a track's pitch (dropped)
=================================================

The second pass grew the other nets' wiring by 0.04 um across M5 and
0.06 um across M4, less than the 0.048 um pitch, so that no wire of a net
routed again would fit on a free track beside it. Run from trunks-3's
first pass (read in by a test harness in place of the first
``detailed_route``), the router read **16,228 markers** after its first
pass of the second route, between that wiring and the blockages; it was
stopped. The margin went back to 0.08 um.

trunks-5: V5 closed in the second pass
======================================

The second pass keeps 0.08 um on M2 to M5 and closes the cut layer V5
as well: V5 stays open only in the M5 windows of the nets routed again
and round the other nets' own V5 cuts, grown by 0.04 um, where a new cut
(0.024 um wide, 0.034 um from any other) cannot stand. A net routed again
then has no way down from M6 except at its own pins. From trunks-3's
first pass, at eight threads, the second route read 8 markers, then 1,
then 0, and the layer report on it read **0 of 115**: both
``clk_trunk_2_1_net`` and ``aclk_delay_3_net`` passed, the delay buffer's
net now by a via stack at each of the two pins 0.07 um apart. This is
the stage as committed in ``579fc83``, which signoff-9 ran.

signoff-9 showed that the V5 closure does not do what it was written for
(trunks-6 below): its second pass laid the same jog again, with both V5
cuts of the jog inside a V5 blockage and its M5 wire 16 nm into an M5
blockage at the edge of a window, and the router read no marker. So the
router does not treat a blockage on a cut layer as a bar to its own cuts,
and trunks-5's result came from a different route of the two nets
together, not from the closure.

eco-6: the ECO with trunk nets kept
===================================

The ECO stage as committed, on signoff-8's routed database and
parasitics at three threads beside the probes: the same repair as eco-5,
5,360 nets relaid, 6,571 markers after the first pass and 0 after the
fifth, setup and hold as eco-5 (hold +12.0 ps estimated). No trunk net was
listed for a pin bridge there, so the new rule, which keeps a trunk net
that is listed only for a pin bridge, changed nothing on that database.

signoff-9: one ``make signoff`` from a clean checkout
=====================================================

``git clone`` of commit ``579fc83`` (branch ``closure-9``) into an empty
folder, with ``build`` an empty link, then ``make signoff`` at 14 threads
for the flow and 15 cores for ``signoff``. It started at 08:42 and ended
at 11:36, 2 h 54 min in all.

===================================  ========  ==============================================
Stage (run)                          Time      Figures
===================================  ========  ==============================================
Synthesis (syn-6)                    360 s     STAGE_SYNTH
Floorplan and grid                   150 s
Placement (place-8)                  1,876 s   the same as place-7
Clock tree (cts-8)                   359 s     early branch 227.2 to 233.4 ps, main tree 240.8
                                               to 279.8 ps (placement parasitics); axi_clk
                                               balanced with 4 delay buffers, the fourth 10 um
                                               south of the third
Global route (grt-8)                 611 s     no overflow, setup 0.0 ps, hold +12.0 ps
Trunk stage (trunks-6)               583 s     first pass 670 markers to 0 in eight passes,
                                               1 of 115 missing; second pass 2 markers to 0,
                                               the same 1 of 115
Detailed route (route-9)             1,631 s   30,432 markers to 0 in seven passes, peak 17.5 GB
Extraction                           49 s
ECO (eco-7)                          1,058 s   301 cells changed, 4,936 nets ending on a pin
                                               away from its access point relaid, 5,517 in
                                               all; hold +6.4 to +12.0 ps estimated
Extraction after the ECO             62 s
Flavour swap (swap-4)                149 s     3 drivers to SLVT; setup +22.9 ps, hold +9.8 ps
Fill and final database              28 s
Views                                13 min    366 pins agree in abstract, netlist and table
``signoff run --record``             33 min    SIGNOFF PASS, 28 checks
Own checks                           13 min    see below
===================================  ========  ==============================================

The trunk stage's layer report read one miss after both passes, and the
report on the routed database reads the same::

    797 clock nets: 115 trunk, 682 leaf (leaf nets are not judged)
    FAIL  clk_trunk_2_1_net: 0.128 um below M6 (M5 0.128), joining no pin
    clock_layers: FAIL 1 nets

It is the jog of trunks-2 and trunks-3, at the same place (x 39.70 to
39.72 um, y 86.21 to 86.36 um): the net runs along the M6 track on which
its own buffer's input net lands its via stack, and steps round it on M5
two tracks away. ``aclk_delay_3_net`` passes now that the fourth delay
buffer stands 10 um south of the third.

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
Item                                signoff-9 (swap-4 layout)
==================================  ====================================
Setup, func SS                      +22.9 ps
Hold, func FF and scan_shift FF     +10.2 ps (the same path)
``snap_ready`` from the clock pin   +49.3 ps at SS
Snapshot inputs                     setup +39.4 ps at SS, hold +23.4 ps
                                    at FF (``make port-report``)
Data slew, capacitance, fanout      pass, worst slew 114.0 ps
Static IR drop                      VDD 1.22% (8.5 mV), VSS 1.14%;
                                    84.5 mW at TT with the workload
Routing, DRC, LVS                   0 markers, clean, clean
Die, utilization                    240.408 x 171.720 um, 52.56%
Cells placed                        110,543, 14,687 um2
==================================  ====================================

Own checks on the signoff-9 layout
==================================

========================  ======  ==================================================
Check                     Result  Figures
========================  ======  ==================================================
Clock report              PASS    all four corner and mode runs. SS: worst slew
                                  55.0 ps at ``clk_memory_4/A``, core_clk 206.4 to
                                  253.7 ps (skew 47.4 ps), axi_clk 222.7 to 232.7 ps
                                  (10.0 ps). FF: 45.8 ps, core_clk 129.1 to 157.8 ps
                                  (28.8 ps), axi_clk 127.7 to 134.8 ps (7.2 ps).
                                  Scan shift reads the same as func.
Clock layers, routed      FAIL    1 of 115 trunk nets (``clk_trunk_2_1_net``, M5
                                  0.128 um)
Clock layers, final       FAIL    the same 1 of 115
Final floorplan           PASS    52.56%, 1.4:1, SLVT 146 of 110,543 cells (0.13%)
Scan flush                PASS    8 chains
Four-state reset          PASS    every control output known over 206 cycles
========================  ======  ==================================================

The layer report on the final database (excerpt; the stubs are the via
stacks at the pins)::

    797 clock nets: 115 trunk, 682 leaf (leaf nets are not judged)
    clk_trunk_2_1_net  clk_trunk_2_1/Y  4 buf  M6 38.416  M7 28.800  stub 0.618  other 0.128
      clk_trunk_2_1_net  clk_trunk_2_1/Y  M2 0.000 M3 0.045 M4 0.003 M5 0.132   0.180
    FAIL  clk_trunk_2_1_net: 0.128 um below M6 (M5 0.128), joining no pin
    clock_layers: FAIL 1 nets

The axi_clk mean arrival moved from 222.1 ps to 228.8 ps at SS with the
fourth delay buffer's new place, still within the tree's balance to
core_clk (232.3 ps).

Worst paths of signoff-9
========================

Setup, func at SS, +22.9 ps: the estimator's sort index into its second
value, the path of signoff-8 (abridged)::

    0.2261 ^ estimator/sort_index[1]$_SDFFCE_PN0P_/CLK, after clk_tap_57_leaf_7
    0.3039 v estimator/sort_index[1]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    0.3408 v estimator/place10796/Y (BUFx6f_ASAP7_75t_L)
      ... the comparison and selection ...
    1.2975 ^ estimator/second_value[8]$_DFFE_PP_/D
    1.3611 ^ estimator/second_value[8]$_DFFE_PP_/CLK, after clk_tap_62_leaf_2
    1.3204   data required time (35 ps uncertainty, 20.5 ps pessimism removed)
    0.0229   slack (MET)

Hold, func and scan_shift at FF, +10.2 ps: the header write enable into
the upper header memory, launched from ``clk_tap_7_leaf_2`` and captured
at the memory through ``clk_memory_8`` (abridged)::

    0.1196 ^ queue/header_write$_SDFF_PP0_/CLK
    0.1520 ^ queue/header_write$_SDFF_PP0_/QN
    0.2041 v queue/header_high/macro/we_in (fakeram7_64x28), after two hold buffers
    0.1465 ^ clk_memory_8/Y
    0.1939   data required time (10 ps uncertainty, 15.5 ps pessimism removed,
             50 ps hold time of the memory)
    0.0102   slack (MET)

Hold is 1.5 ps lower than in signoff-8 and keeps the 5 ps that the
integration notes promise a top.

trunks-7: the jog itself blocked (probe after signoff-9)
========================================================

A probe of one more rule for the second pass, after signoff-9 and outside
the flow: before a failing net's wiring is taken off, its own M5 wiring
that lies outside its own M5 pin windows (the jog) is blocked on M5 for
the second pass, grown by 0.02 um, which keeps 0.036 um from the other
net's via stack beside it. Run with a test harness from signoff-9's own
trunk pass (the first ``detailed_route`` replaced by reading that pass's
wiring) at fourteen threads: three M5 blockages at x 39.676 to 39.740 um;
the second route read 11 markers, then 3, then 0, and the layer report
read **0 of 115**. The rule is on the local branch ``trunk-jog``
(``flow/trunks.tcl``, about 20 lines); it has not run through the route,
the ECO or sign-off, so the main line keeps the stage that signoff-9 ran.
