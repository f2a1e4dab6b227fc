=============================================================
Runs syn-7 to signoff-10, trunks-9, and syn-8 to signoff-11
=============================================================

This record covers the ``make signoff`` from a clean checkout of commit
``8c518e2`` (the trunk stage with the jog rule of probe trunks-7), which
was stopped in its route stage once its trunk stage had read the same
miss as signoff-9 (runs syn-7 to trunks-8, together signoff-10); the
probe that found why (trunks-9); and the ``make signoff`` from a clean
checkout of commit ``0baf9e0`` that built and signed off the layout with
the corrected stage (runs syn-8 to signoff-11).

signoff-10: the jog rule in the flow (stopped)
==============================================

``git clone`` of commit ``8c518e2`` into an empty folder, then ``make
signoff`` at 14 threads, from 12:05. Synthesis gave the same netlist as
syn-6 (the same file digest). Placement differed from place-8 in the
orientation of three cells and gave the same figures (WNS -186.3 ps);
the clock tree (cts-9: setup +9.2 ps, hold +11.8 ps) and the global route
(grt-9: setup 0.0 ps, hold +12.0 ps, no overflow) read as cts-8 and grt-8.

The trunk stage (trunks-8, 766 s) read, from its log::

    trunks: 0 markers after the windowed route
    trunks: layer report on the first pass, 1 trunk nets miss: clk_trunk_2_1_net
    trunks: second pass, M5 jog blocked at 39676 86192 39740 86384
    trunks: second pass, M5 jog blocked at 39676 86177 39740 86271
    trunks: second pass, M5 jog blocked at 39676 86305 39740 86399
    trunks: 0 markers after the second pass
    trunks: layer report on the second pass, 1 trunk nets miss: clk_trunk_2_1_net

The three blockages were those of trunks-7, yet the layer report on the
stage's database read the jog of signoff-9 at the same place, **inside**
them (positions in um)::

    wire M5 0.128 {'M5': (39.696, 86.212, 39.72, 86.364)}
    via M5-M6 at (39.708, 86.224) and (39.708, 86.352)

The router read 2 markers, then 1, then 0 in its second route, against
11, 3 and 0 in trunks-7. The run was stopped at 13:31, in its detailed
route, since its layout could only repeat signoff-9's miss.

The cause: a second route in one session does not see new blockages
===================================================================

trunks-7 and trunks-8 set the same blockages. They differed in one thing:
trunks-7's test harness replaced the first ``detailed_route`` by reading
the first pass's wiring from a database, so its second route was the
first ``detailed_route`` of its session, while trunks-8, like trunks-3
and trunks-6 before it, called ``detailed_route`` twice in one session.
The router keeps its own copy of the design from its first call, and
the second call did not read the blockages that the script had set in
the database since: it routed the net again inside the first pass's
windows and laid the same jog. This reading fits every earlier probe
of the second pass:

=========  ====================================  ===============  ==========
Run        Second route                          Session          Result
=========  ====================================  ===============  ==========
trunks-3   other nets' windows closed (0.08 um)  the same         same jog
trunks-4   margins 0.04-0.06 um                  fresh (harness)  16,228 markers
trunks-5   V5 closed as well                     fresh (harness)  0 of 115
trunks-6   V5 closed (signoff-9's stage)         the same         same jog
trunks-7   the jog blocked on M5 as well         fresh (harness)  0 of 115
trunks-8   the jog blocked (signoff-10's stage)  the same         same jog
=========  ====================================  ===============  ==========

So signoff-9's record read too much into trunks-6: it took the cuts of the
jog inside the V5 blockage for a router that ignores cut-layer blockages,
but that route had read none of the second route's blockages at all. The
trunk stage now ends its first session by writing the database with the
blockages of the next route and the route's name to a state file, and
the Makefile runs each further route (the misses again, then a mend if
markers are left) in a fresh session, ``flow/trunks_again.tcl``
(commit ``e09061e``).

trunks-9: the stage with a fresh session for the second route
=============================================================

The stage of commit ``e09061e`` run by ``make route`` from signoff-10's
global route, in a scratch copy of its build folder, at 14 threads
(891 s in all; stopped after the trunk stage). The first session
repeated trunks-8 (670 markers to 0 in eight passes, the same one miss,
12.1 GB peak). The second session read the 36,997 blockages from the
database, and its route read 11, 4, 3, 3 and 0 markers (7 min 42 s,
13.2 GB peak)::

    trunks: next route: second
    trunks: second pass, 36997 blockages read
    trunks: 0 markers after the second pass
    trunks: layer report on the second pass, 0 trunk nets miss:
    trunks: next route: none

signoff-11: one ``make signoff`` from a clean checkout
======================================================

``git clone`` of commit ``0baf9e0`` into an empty folder, with ``build``
an empty link, then ``make signoff SIGNOFF_FLAGS="--record --release"``
at 14 threads for the flow and 15 cores for ``signoff``. It started at
13:47:39 and ended at 16:37:52, 2 h 50 min in all. A CI rehearsal of the
same commit (a fresh clone, an empty HOME, ``bash .ci/run`` at the lowest
priority) ran beside its first 15 minutes: 7 passed, 0 failed.

===================================  ========  ==============================================
Stage (run)                          Time      Figures
===================================  ========  ==============================================
Synthesis (syn-8)                    459 s     the netlist of syn-6 (the same file digest)
Floorplan and grid                   150 s
Placement (place-10)                 2,254 s   as place-9 (WNS -186.3 ps)
Clock tree (cts-10)                  487 s     setup +9.2 ps, hold +11.8 ps, as cts-8
Global route (grt-10)                761 s     no overflow, setup 0.0 ps, hold +12.0 ps
Trunk stage (trunks-10)              804 s     first session 670 markers to 0 in eight passes,
                                               1 of 115 missing; second session 11, 4, 3, 3,
                                               0 markers, **0 of 115**
Detailed route (route-11)            1,968 s   30,096 markers to 0 in seven passes, peak
                                               17.3 GB; layer report 0 of 115
Extraction                           93 s
ECO (eco-8)                          1,373 s   296 cells changed, 4,899 nets ending on a pin
                                               away from its access point relaid, 5,471 in
                                               all, 5,217 markers to 0 in six passes; setup
                                               +19.9 ps, hold +6.4 to +12.0 ps estimated
Extraction after the ECO             113 s
Flavour swap (swap-5)                180 s     5 drivers to SLVT; setup +21.1 ps, hold +11.9 ps
Fill and final database              30 s
Views                                14 min    366 pins agree in abstract, netlist and table
``signoff run --record --release``   0 s       SIGNOFF ERROR (the pair of flags)
Own checks                           12 min    all pass, see below
``signoff run --record``, by hand    35 min    SIGNOFF PASS, 28 checks
===================================  ========  ==============================================

The make target's signoff step stopped at once: ``make signoff`` was
called with ``SIGNOFF_FLAGS="--record --release"`` to apply the release
bars in the same run, and ``signoff`` takes no such pair::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target ran the own checks after it, as it does after any failed check,
and ended at 16:37:52 (2 h 50 min) with ``signoff: 1 failed``. The
``signoff run signoff/srde.toml -j 15 --record`` that ``make signoff``
runs by default was then started by hand in the same checkout, on the
same build folder, at 16:26:21 while the own checks ran (34 min 44 s, to 17:01:05), and
the release bars ran apart after its record was committed
(``make release``, added in commit ``11637a1``, 34 min). So the
layout was built and checked by one ``make signoff`` from a clean
checkout, but its ``signoff`` verdict comes from the run started by hand.

Own checks on the signoff-11 layout
===================================

========================  ======  ==================================================
Check                     Result  Figures
========================  ======  ==================================================
Clock report              PASS    all four corner and mode runs. SS: worst slew
                                  55.0 ps at ``clk_memory_4/A``, core_clk 206.4 to
                                  253.8 ps (skew 47.4 ps), axi_clk 223.1 to 233.0 ps
                                  (9.8 ps). FF: 45.6 ps, core_clk 129.1 to 157.9 ps
                                  (28.8 ps), axi_clk 127.9 to 135.0 ps (7.1 ps).
                                  Scan shift reads the same as func.
Clock layers, routed      PASS    0 of 115 trunk nets
Clock layers, final       PASS    0 of 115 trunk nets
Final floorplan           PASS    52.56%, 1.4:1, SLVT 149 of 110,537 cells (0.13%)
Scan flush                PASS    8 chains, 3,228 shift cycles
Four-state reset          PASS    every control output known over 206 cycles
========================  ======  ==================================================

The layer report on the final database (excerpt; the stub column is the
via stacks at the pins, listed per pin in the report's second part)::

    Clock trunk layers of build/srde/stages/6_final.odb
    797 clock nets: 115 trunk, 682 leaf (leaf nets are not judged)

    net                 driver            loads   M6 um   M7 um  stub um  other um
    aclk                port aclk         1 buf  28.896  15.680    0.044     0.000
    clk_trunk_1_0_net   clk_trunk_1_0/Y   4 buf  72.952  62.528    0.738     0.000
    clk_trunk_2_1_net   clk_trunk_2_1/Y   4 buf  38.416  29.120    0.592     0.000
    ...
      clk_trunk_2_1_net  clk_trunk_2_1/Y  M2 0.000 M3 0.009 M4 0.003 M5 0.140   0.152
      clk_trunk_2_1_net  total                                                  0.592
    clock_layers: PASS

``clk_trunk_2_1_net``, the net of the last miss, now runs on M6 and M7
alone past its buffer's input stack; its M5 length at the buffer's
output pin is the via stack's enclosure (0.140 um).

The verdict line of the record run::

    SIGNOFF PASS srde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures, written to ``runs/signoff.csv`` by ``--record``, worst of all
corners where not stated:

==================================  ====================================
Item                                signoff-11 (swap-5 layout)
==================================  ====================================
Setup, func SS                      +21.1 ps
Hold, func FF and scan_shift FF     +12.0 ps (the same path)
``snap_ready`` from the clock pin   +49.1 ps at SS
Snapshot inputs                     setup +38.9 ps at SS, hold +23.4 ps
                                    at FF (``make port-report``)
Data slew, capacitance, fanout      pass, worst slew 113.9 ps
Static IR drop                      VDD 1.22% (8.5 mV), VSS 1.14%;
                                    84.5 mW at TT with the workload
Routing, DRC, LVS                   0 markers, clean, clean
Die, utilization                    240.408 x 171.720 um, 52.56%
Cells placed                        110,537, 14,687 um2
Coverage, mutants                   99.2% lines, 97.7% branches; 96.7%
                                    of all mutants, 85% of control ones
==================================  ====================================

Worst paths of signoff-11
=========================

Setup, func at SS, +21.1 ps: the estimator's sort index into its second
value, the path of signoff-8 and signoff-9 (abridged)::

    0.2266 ^ estimator/sort_index[1]$_SDFFCE_PN0P_/CLK, after clk_tap_57_leaf_7
    0.3045 v estimator/sort_index[1]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      ... the comparison and selection ...
    1.2995 ^ estimator/second_value[8]$_DFFE_PP_/D
    1.3613 ^ estimator/second_value[8]$_DFFE_PP_/CLK, after clk_tap_62_leaf_2
    1.3207   data required time (35 ps uncertainty, 20.5 ps pessimism removed)
    0.0211   slack (MET)

Hold, func and scan_shift at FF, +12.0 ps: a scan shift path between two
registers of the snapshot skid buffer, both on ``clk_tap_0_leaf_1``
(abridged)::

    0.1233 ^ ingress/skid[1][65]$_DFFE_PP_/CLK
    0.1542 v ingress/skid[1][65]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.1544 v ingress/skid[0][69]$_DFFE_PP_/SI
    0.1488 ^ ingress/skid[0][69]$_DFFE_PP_/CLK
    0.1424   data required time (10 ps uncertainty, 23.1 ps pessimism removed,
             6.8 ps hold time)
    0.0120   slack (MET)

Hold rose from +10.2 ps in signoff-9 to +12.0 ps, the margin to which
the ECO repairs hold; the slack of signoff-9's worst hold path (the
header write enable into the upper header memory) was not looked up in
this run.

release-1: the release bars
===========================

``make release`` in a fresh clone of commit ``c9bf5ff`` (the record of
signoff-11 committed), with ``build`` a link to signoff-11's build folder,
at 15 cores, from 17:02:57 to 17:37:14. The release bars allow nothing
open, and ``signoff/pending`` holds no row. Its verdict line::

    SIGNOFF PASS srde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the record run, the ``record`` check now ran and passed (18 of 18
items: the run's main figures within 2% of ``runs/signoff.csv``), and the
other 28 checks passed with the same figures.
