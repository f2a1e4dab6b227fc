===========================================================
Runs hold-1, route-14, eco-11, signoff-18, mend-1, route-15
===========================================================

This record covers the cure of the trunk layer miss of signoff-16 and
signoff-17 (issue 37): the clock trunk nets held as fixed metal in every
detailed route after the trunk stage, and what the first layout with
that hold showed.

The miss
========

In signoff-16 and signoff-17 the trunk stage ended with 0 trunk nets
below M6 and 0 markers, and the detailed route of the whole design then
laid M5 on one trunk net. The project's layer report on the routed and
final databases of both configurations read (signoff-17)::

    FAIL  clk_tap_27_net: 0.320 um below M6 (M5 0.320), joining no pin
    FAIL  clk_tap_27_net: stub to clk_tap_27_leaf_6/A is 3.092 um, over 2.0 um
    clock_layers: FAIL 1 nets

and (signoff-16)::

    FAIL  clk_tap_60_net: 2.176 um below M6 (M5 2.176), joining no pin
    clock_layers: FAIL 1 nets

The route stage copied the trunk wiring in as ordinary routed wiring.
The router keeps such wiring only until a marker needs it moved; it then
rips the net up and lays it again inside the net's global guides, which
reach down to its pins on every layer, so nothing kept it on M6 and M7.
Wire type FIXED and dont_touch do not stop the router, and a special net
held in the stage's own session had stopped it in route-8.

hold-1: a held route on the platform's example design
=====================================================

The platform's example design (``gcd``) built to global route in a
scratch folder, its clock nets routed once for reference wiring, then
three ways of routing the rest with the clock nets held as special nets
of that wiring:

- in the same session as the database (as route-8): the router stopped
  at its start, ``malloc_consolidate(): unaligned fastbin chunk
  detected``, signal 6;
- written as DEF with ``write_guides``, read in a fresh session
  (``read_lef``, ``read_def``, ``read_guides``), held there: 0 markers,
  424 nets routed, 6 held;
- the wiring of that session appended back into the global-routed
  database net by net: every net's DEF wiring equal to the fresh
  session's, and each held net's to the reference (434 and 6 of 440).

``flow/held_route.tcl`` is that third way. Before it takes the wiring
back, it checks that each held net was held with exactly the shapes of
its wiring in the stage's session; with one shape dropped from one net
it stopped with ``FLW-0993`` (seen once on the example design).

route-14 and eco-11: the working copy at 62359df
================================================

In the working copy, synthesis to the trunk stage built fresh (the cache
of earlier sessions was gone), then the route stage with the hold,
1,686 s at 14 threads: 29,085 markers after the first pass of the held
route, 0 at the end; 110,932 nets taken back, 117 held. Layer report on
``5_2_route.odb``: ``clock_layers: PASS``, every trunk net 0.000 um of
other wire; ``clk_tap_27_net`` had 1.240 um of stubs in all and
``clk_tap_60_net`` 1.427 um. The ECO stage of 1.1 (eco-11, 1,936 s, 524
nets routed again, 117 held) left 0 markers, and the layer report on
``5_3_eco.odb`` passed too.

Run signoff-18: ``make signoff`` from a clean checkout of 62359df
=================================================================

``git clone`` of commit ``62359df`` into an empty folder beside the
locked limits, ``build`` a link to an empty folder, then a plain ``make
signoff`` at 14 threads, from 16:19 to 19:45. For the first 80 minutes route-14
and eco-11 ran beside it, so its stage times are longer than alone.

===================================  ==========  ===========================================
Stage                                Time (s)    Figures
===================================  ==========  ===========================================
Synthesis                            330
Placement                            1,637
Clock tree, global route             355, 590
Trunk stage                          491         4 nets below M6 after the first pass, 0
                                                 after the second, 0 markers
Route (held)                         1,247       29,085 markers after the first pass, 0 at
                                                 the end; 117 held
ECO of 1.1 (held)                    947         0 markers; 117 held
QUEUE_PEAK ECO layout (held)         1,534       117 held
QUEUE_PEAK ECO repair (held)         1,127       117 held
===================================  ==========  ===========================================

Verdict of 1.1::

    SIGNOFF FAIL srde (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (85.67, 104.86) in srde; stock blocks have none
    FAIL  routing      4 of 7 items passed
            fail rules/Corner_Spacing/M2: 2 ...: clk_tap_61_net and jacobi/register_file/_03351_ at 191.154 147.051 um, clk_trunk_2_8_net and result/_1413_ at 170.586 71.415 um
            fail rules/Corner_Spacing/M3: 3 ...: clk_tap_10_net and jacobi/angle/net10007 at 127.143 18.461 um, clk_tap_18_net and lanes[0].covariance/accumulator[10][38] at 85.671 104.861 um, clk_trunk_1_1_net and lanes[1].covariance/_0518_ at 94.347 125.645 um
            fail rules/Corner_Spacing/M4: 1 ...: clk_tap_8_split_net and jacobi/angle/net10070 at 106.499 50.580 um

Every other check passed, the lock and the record among them (18 of 18
main figures within 2% of signoff-13's): setup +27.7 ps, hold +12.0 ps,
84.5 mW, 14,694 um2 of cells, 525,540 um of wire.

Verdict of the ECO, with the same six gaps at the same places in its
routing and drc checks::

    SIGNOFF FAIL srde_queue_peak (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check passed 16 of 16; setup +27.5 ps, hold +11.9 ps. The
target ended at 19:44:42 (3 h 26 min) with ``make`` exiting 2.

Own checks of 1.1 and of the ECO: the layer report passed on the routed
and the final database of both (``clock_layers: PASS``, 117 trunk nets);
the clock report, the final floorplan, the scan flush and the four-state
reset check passed on both; the wire rule measurement found no bend and
no M2 or M3 gap under its rule, and 31 (1.1) and 30 (ECO) M4 tips on
adjacent tracks, as ``signoff/pending`` lists. Clock at SS: worst slew
56.9 ps, core_clk insertion 203.9 to 257.6 ps with 53.6 ps of skew,
axi_clk 222.6 to 232.4 ps.

All six gaps lie between a trunk net's stub near a pin (M2 to M4) and a
signal wire. The router checks corner-to-corner spacing between its own
wires but not against a special net's shapes, so the held route ended
with 0 markers while its merged result held these gaps.

mend-1: a mending route on the held route's database
====================================================

In the working copy, ``detailed_route`` with the route stage's
arguments and nothing held, in a fresh session on route-14's
``5_2_route.odb``: 0 markers after its first pass, about 15 min in all
(19:07 to 19:21). It
changed 5 trunk nets, those of the gaps above (``clk_tap_10_net``,
``clk_tap_18_net``, ``clk_tap_61_net``, ``clk_tap_8_split_net``,
``clk_trunk_1_1_net``), each by less than 1 nm of wire on any layer in
the report's table, and the layer report on the result passed. The route
stage and every other held route now end with that mending route
(commit ``86235f8``), which reports the held nets it changed.

route-15: the route stage at 86235f8
====================================

``make route`` in the working copy at 86235f8's content, from the same
global route and trunk stage as route-14, 2,219 s: the held route as in
route-14 (0 markers at its end, 110,932 nets taken back, 117 held), then
the mending route, 0 markers after its first pass::

    held_route: route, the mending route changed 5 held nets: clk_tap_10_net, clk_tap_18_net, clk_tap_61_net, clk_tap_8_split_net, clk_trunk_1_1_net
    route: 2219 s

The layer report on its ``5_2_route.odb`` read ``clock_layers: PASS``,
the same report line for line as mend-1's. The later stages (the ECO of
1.1 and the QUEUE_PEAK ECO, each with its held route and mend) and
``signoff`` were not run on 86235f8: no ``make signoff`` has been run on
it, so whether signoff's routing and drc checks pass with the mend is
not known.

The layout picture of signoff-18's 1.1 (supply straps hidden):

.. image:: images/signoff-18.jpg
   :width: 100%
