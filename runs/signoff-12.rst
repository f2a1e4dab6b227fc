======================================================
Runs syn-9 to signoff-12, drt-1 to drt-4 and release-2
======================================================

This record covers the ``make signoff`` from a clean checkout of commit
``fa98038`` whose own ``signoff`` step ended SIGNOFF PASS (runs syn-9 to
signoff-12), four probes of the pin bridges that the ECO lays again
(drt-1 to drt-4), and the release bars on signoff-12's layout
(release-2).

signoff-12: one ``make signoff`` from a clean checkout
======================================================

``git clone`` of commit ``fa98038`` into an empty folder, with ``build``
a link to an empty folder, then a plain ``make signoff`` (the default
``SIGNOFF_FLAGS``, ``--record``) at 14 threads for the flow and 15 cores
for ``signoff``. It started at 18:10:45 and ended at 21:07:10, 2 h 56 min
in all. Probe drt-1 (below, 8 threads at a lower priority) ran beside it
from 18:17 to 18:55, during synthesis, the grid and placement. The flow
scripts, constraints and RTL of ``fa98038`` are those of ``0baf9e0``,
which signoff-11 ran; between them the Makefile gained ``make release``,
and documents and records changed.

===================================  ========  ==============================================
Stage (run)                          Time      Figures
===================================  ========  ==============================================
Synthesis (syn-9)                    361 s     the netlist of syn-6 and syn-8 (the same file
                                               digest)
Floorplan and grid                   144 s
Placement (place-11)                 2,091 s   WNS -186.3 ps, as place-10; the database is not
                                               the same file as place-10's
Clock tree (cts-11)                  422 s     setup +9.2 ps, hold +11.8 ps, as cts-10
Global route (grt-11)                665 s     no overflow, setup 0.0 ps, hold +12.0 ps
Trunk stage (trunks-11)              704 s     first session 670 markers to 0 in eight passes,
                                               1 of 115 missing; second session 11, 4, 3, 3,
                                               0 markers, **0 of 115**, as trunks-10
Detailed route (route-12)            1,699 s   30,456 markers to 0 in seven passes, peak
                                               17.4 GB
Extraction                           67 s
ECO (eco-9)                          1,073 s   308 cells changed, 4,935 nets ending on a pin
                                               away from its access point relaid, 5,529 in
                                               all, 5,171 markers to 0 in six passes (peak
                                               20.3 GB); setup +22.1 ps, hold +6.4 ps before
                                               and +12.0 ps after, estimated
Extraction after the ECO             58 s
Flavour swap (swap-6)                136 s     3 buffers to SLVT; setup +22.4 ps, hold +11.6 ps
Fill and final database              28 s
Views                                10.5 min  366 pins agree in abstract, netlist and table
``signoff run --record``             30.7 min  **SIGNOFF PASS, 28 checks**
Own checks                           11 min    all pass, see below
===================================  ========  ==============================================

The target ended with ``signoff: 0 failed``. Its verdict line::

    SIGNOFF PASS srde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures, written to ``runs/signoff.csv`` by ``--record``, worst of all
corners where not stated:

==================================  ====================================
Item                                signoff-12 (swap-6 layout)
==================================  ====================================
Setup, func SS                      +22.4 ps
Hold, func FF and scan_shift FF     +12.0 ps (the same path)
``snap_ready`` from the clock pin   +48.9 ps at SS
Snapshot inputs                     setup +39.4 ps at SS, hold +23.4 ps
                                    at FF (``make port-report``)
Data slew, capacitance, fanout      pass, worst slew 113.6 ps
Static IR drop                      VDD 1.22% (8.51 mV), VSS 1.14%
                                    (7.97 mV); 84.5 mW at TT with the
                                    workload
Routing, DRC, LVS                   0 markers, clean, clean
Die, utilization                    240.408 x 171.720 um, 52.56%
Cells placed                        110,550, 14,688 um2
Coverage, mutants                   99.2% lines, 97.7% branches; 96.7%
                                    of all mutants, 85% of control ones
==================================  ====================================

Against signoff-11 (the same flow files), setup moved from +21.1 to
+22.4 ps, hold stayed at +12.0 ps, and the layout has 13 cells more
(110,550 against 110,537). The stage databases from placement on are not
the same files as signoff-11's, so the flow is not repeatable bit for bit
between two runs at 14 threads; the synthesis netlist is.

Own checks on the signoff-12 layout
===================================

========================  ======  ==================================================
Check                     Result  Figures
========================  ======  ==================================================
Clock report              PASS    all four corner and mode runs. SS: worst slew
                                  55.0 ps at ``clk_memory_4/A``, core_clk 206.4 to
                                  253.8 ps (skew 47.4 ps), axi_clk 222.7 to 232.7 ps
                                  (10.0 ps). FF: 45.7 ps, core_clk 129.1 to 157.9 ps
                                  (28.8 ps), axi_clk 127.7 to 134.8 ps (7.2 ps).
                                  Scan shift reads the same as func.
Clock layers, routed      PASS    0 of 115 trunk nets
Clock layers, final       PASS    0 of 115 trunk nets
Final floorplan           PASS    52.56%, 1.4:1, SLVT 146 of 110,550 cells (0.13%)
Scan flush                PASS    8 chains, 3,228 shift cycles
Four-state reset          PASS    every control output known over 206 cycles
========================  ======  ==================================================

The layer report on the final database (excerpt; the stub column is the
via stacks at the pins, listed per pin in the report's second part)::

    Clock trunk layers of build/srde/stages/6_final.odb
    797 clock nets: 115 trunk, 682 leaf (leaf nets are not judged)

    net                 driver            loads   M6 um   M7 um  stub um  other um
    aclk                port aclk         1 buf  28.896  15.680    0.044     0.000
    aclk_delay_0_net    aclk_delay_0/Y    1 buf   9.120   0.000    0.442     0.000
    clk_trunk_2_1_net   clk_trunk_2_1/Y   4 buf  38.416  29.120    0.592     0.000
    ...
      clk_trunk_2_1_net  clk_trunk_2_1/Y  M2 0.000 M3 0.009 M4 0.003 M5 0.140   0.152
      clk_trunk_2_9_net  total                                                  0.924
    clock_layers: PASS

Worst paths of signoff-12
=========================

Setup, func at SS, +22.4 ps: the estimator's sort index into its second
value, the path of signoff-8 to signoff-11 (abridged)::

    0.2260 ^ estimator/sort_index[1]$_SDFFCE_PN0P_/CLK, after clk_tap_57_leaf_7
    0.3038 v estimator/sort_index[1]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      ... the comparison and selection ...
    1.2979 ^ estimator/second_value[8]$_DFFE_PP_/D
    1.3611 ^ estimator/second_value[8]$_DFFE_PP_/CLK, after clk_tap_62_leaf_2
    1.3204   data required time (35 ps uncertainty, 20.5 ps pessimism removed)
    0.0224   slack (MET)

Hold, func and scan_shift at FF, +12.0 ps: a scan shift path in the
angle unit, from ``clk_tap_10_leaf_0`` to ``clk_tap_8_leaf_8``
(abridged)::

    0.1259 ^ jacobi/angle/v_stage[3][8]$_DFF_P_/CLK
    0.1647 v jacobi/angle/v_stage[3][8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.1660 v jacobi/angle/v_stage[2][14]$_DFF_P_/SI
    0.1557 ^ jacobi/angle/v_stage[2][14]$_DFF_P_/CLK
    0.1541   data required time (10 ps uncertainty, 16.1 ps pessimism removed,
             4.5 ps hold time)
    0.0120   slack (MET)

The ECO repairs hold to a margin of 12 ps, so the worst hold path moved
from signoff-11's snapshot skid buffer to another register pair at the
same margin.

Port report of signoff-12
=========================

``make port-report`` on the same build after the run (functional mode,
the final database with its extracted parasitics), worst slack of the
paths that start or end at each interface's ports::

    interface           ports   setup ps at SS   hold ps at FF
    snapshot inputs       115         39.4             23.4
    snap_ready              1         48.9            153.8
    result inputs           1        112.3             24.9
    result outputs        129        315.2             42.8
    AXI inputs             57        730.5             12.9
    AXI outputs            41        883.9             47.2

drt-1: the pin bridges read again, and one attempt at their cause
=================================================================

The ECO lays again every net that the ``eco_nets_pin_bridges`` procedure
(``flow/eco_nets.tcl``) lists: a net with an M2 wire that ends inside a
pin's M2 shape farther than 30 nm from each of the pin's preferred access
points. On signoff-11's routed database (``5_2_route.odb``) it reads
29,975 pins with M2 shapes and lists 4,967 nets.

The three pins on which the ECO's router had stopped with DRT-1231 (eco-1
and eco-2: the scan enable pins of ``estimator/cordic/x[1]``,
``jacobi/register_file/a_word[6][49]`` and ``v_word[3][31]``, all
SDFHx1) were read again on two routed databases kept from earlier runs
whose ECO logs name them (the three pins read the same on both). Each SE pin
is a 1.018 um M2 bar between two V1 stacks, with its preferred access
point at one end. On ``estimator/cordic/x[1]`` the scan enable net comes
in on M2 from the left and overlaps the bar's left end by 20 nm, and
leaves on M2 from its right end (an overlap of 32 nm), 1 um from the
preferred access point (coordinates in nm)::

    pin M2  211459 73926 212477 73944
    pref    211473 73863 M1
    wire M2 209313 73926 211479 73944
    wire M2 212445 73926 212778 73944

So the pin's own metal joins two routed pieces of the net: the router used
the pin as a feedthrough. The other two pins read differently. On
``a_word[6][49]`` the scan enable net touches only the bar's far end from
its preferred access point (a wire in from the left and a via up at that
end, 1 um from the preferred point). On ``v_word[3][31]`` the wire ends
18 nm from the preferred access point, within the procedure's tolerance,
so this pin has no bridge in that sense at all, and yet the ECO's router
stopped on it. The router states DRT-1231 for a routing tile in which
it finds a pin but none of the pin's access points; the router's tiles
were not read, so which wire made it find the pin there is not known.
Eight further listed pins, the first that the procedure meets on
signoff-11's routed database, were read in the same way: seven scan
inputs (SI, a 0.123 um bar) whose one wire ends 80 nm from the preferred
access point at the other end of the bar, and one SE bar with a wire on
its left end only and a via up there. None of the eight is a
feedthrough; the procedure lists them because it measures against the
preferred access points alone (the others cannot be read from Tcl or
Python in this installation). How many of the 4,967 nets are
feedthroughs was not counted. So the cause is narrowed, not found: one
of the three stops was at a feedthrough, one at a wire on the far end
of a bar, and one at a pin that the procedure does not list.

Attempt 1: no pin feedthrough in the main route (no effect)
------------------------------------------------------------

In the router's public source, a pin may serve as a feedthrough unless
some layer is marked right-way-on-grid-only or has more than one mask;
the kit's technology has neither. The probe marked M8, which carries only the grid's straps,
right-way-on-grid-only in the route stage's session before its
``detailed_route``, and cleared the mark before writing the database.
It ran ``flow/route.tcl`` so changed, from signoff-11's global route and
trunk stage, at 8 threads (37 min 51 s):

======================================  ==============  ==============
Figure                                  route-11        drt-1
======================================  ==============  ==============
Markers after passes 0 to 6             30,096, 3,096,  the same
                                        1,896, 43, 2,
                                        2, 0
Nets listed as pin bridges              4,967           4,967
Database                                                byte for byte
                                                        the same file
======================================  ==============  ==============

The mark changed nothing: the router in this installation does not take
it as a reason to drop pin feedthrough, or does not read it from the
database; and feedthrough explains at most one of the three stops. The
probe also shows that the route stage gives the same database at 8
threads as at 14. The change is not in the flow. Routing
blockages over a bar were considered and not run: the feedthrough runs
in the pin's own metal, so a blockage would have to cover one whole end
of each bar, M1 access included, and would change the access points of
every scan flop. The feedthroughs were counted next (drt-2).

drt-2 and drt-3: narrower lists for the ECO's relay
---------------------------------------------------

Two probes asked whether the ECO needs to lay all the listed nets again,
or whether a narrower list keeps its router from stopping. Both ran
``flow/eco.tcl`` with the list replaced, on signoff-12's routed
database and its extraction, in a scratch folder, after signoff-12 had
ended (drt-2 at 8 threads, drt-3 at 14; the repair changed the same 308
cells as eco-9 in both).

A script counted, on signoff-12's routed database, the pins whose M2 bar
a net's wires touch at two places more than 0.2 um apart, the true
feedthroughs: 12 pins on 12 nets (11 SDFHx1 SE bars and one XNOR2x1 A).
The bridge procedure lists 4,991 nets on that database at its tolerance
of 30 nm (4,935 after the ECO's repair), 1,434 at 100 nm, 845 at 200 nm
and 566 at 500 nm.

=====  ===============================  =========================================
Run    Nets laid again besides the      Router
       ECO's own
=====  ===============================  =========================================
eco-9  4,935 (30 nm list)               5,171 markers to 0 in six passes
drt-2  12 (the feedthroughs)            stopped in pass 0: DRT-1231 at
                                        ``jacobi/register_file/v_word[3][73]``
                                        SE, whose net touches only the bar's far
                                        end, 1 um from its preferred access point
drt-3  845 (200 nm list)                passes 0 and 1 (3,315 and 412 markers),
                                        then stopped in pass 2: DRT-1231 at
                                        ``jacobi/unit[1].rotation/cy_sum_q[0]``
                                        SI, a 0.123 um bar that no list above
                                        30 nm can reach
=====  ===============================  =========================================

So the ECO's broad list is not wasted: a wire on a bar of either length,
away from the pin's access points, stops a later router session once a
tile holding it is ripped up, and neither narrower list was enough. The
cause is narrowed to this: the main route lands wires on the M2 bars of
scan flops (SE and SI) at places where the pin has no access point; as a
feedthrough on 12 pins, otherwise as a single end. No change reached the
flow.

drt-4: ten access points a pin (clean in one probe)
---------------------------------------------------

The reading above points at the pin's access points rather than at the
wires: the router keeps at least three access points a pin by default
(its ``-min_access_points``), and a 1 um SE bar or a 0.123 um SI bar
touched away from them has none in the tile that holds the wire. drt-4
ran scratch copies of ``flow/route.tcl`` and ``flow/eco.tcl`` with
``-min_access_points 10`` on their ``detailed_route`` and with no pin
bridge net laid again in the ECO, from signoff-12's global route and
trunk stage, at 14 threads, from 22:12 to 23:11:

======================================  ==============  ==================
Figure                                  signoff-12      drt-4
======================================  ==============  ==================
Valid access points (pin access)        10,450 via,     13,434 via,
                                        178 planar      178 planar
Pin access                              3.7 min         8.9 min
Route markers by pass                   30,456, 3,283,  29,747, 3,086,
                                        1,881, 51, 9,   1,931, 38, 0
                                        9, 0
Route stage                             1,699 s         about 35 min
Nets listed as pin bridges              4,991           5,017
ECO cells changed                       308             337
ECO nets routed again                   5,529           659 (no bridge
                                                        net)
ECO markers by pass                     5,171, 543,     265, 5, 2, 0
                                        194, 12, 1, 0
DRT-1231 in the ECO                     none (bridge    none
                                        nets laid
                                        again)
ECO session                             1,073 s         about 22 min
Clock trunk layers, routed and ECO      0 of 115        0 of 115
ECO estimate: setup, hold               +22.1, +12.0    +27.0, +12.0 ps
======================================  ==============  ==================

So with ten access points a pin the ECO routes clean without laying the
bridge nets again. This is the first setting tried that keeps the stops
away at the main route rather than working round them in the ECO. It
costs about 5 minutes more of pin access in each of the two stages (the
route session took about 35 min against 28, with a CI rehearsal at the
lowest priority beside its first 16 minutes, and the ECO session about
22 against 18), and the ECO routes 659 nets rather than 5,529. It is
one probe from one global route; the ECO's result was not extracted,
swapped or signed off. The change is on the local branch ``drt-access``
(``flow/route.tcl`` and ``flow/eco.tcl``; the ECO there counts the
bridge nets for its report and no longer lays them again), which has
not run as committed. It is not on main, since main's flow is the one
that signoff-12 signed off; a ``make signoff`` of the branch (about 3
hours) decides whether it is merged. (Afterwards: the change went into the flow in
commit ``ee85523`` and ran in signoff-13, record signoff-13.)

release-2: the release bars
===========================

``make release`` in a fresh clone of commit ``2abc333`` (the record of
signoff-12 committed), with ``build`` a link to signoff-12's build
folder, at 15 cores, from 21:08:00 to 21:36:35. The release bars allow
nothing open, and ``signoff/pending`` holds no row. Its verdict line::

    SIGNOFF PASS srde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the record run, the ``record`` check now ran and passed (18 of 18
items: the run's main figures within 2% of ``runs/signoff.csv``), and the
other 28 checks passed with the same figures.
