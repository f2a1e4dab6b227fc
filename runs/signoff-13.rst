=======================================
Runs syn-10 to signoff-13 and release-3
=======================================

This record covers the ``make signoff`` from a clean checkout of commit
``8d14d34`` whose own ``signoff`` step ended SIGNOFF PASS (runs syn-10 to
signoff-13), and the release bars on its layout (release-3). Against
signoff-12 the flow changed in two places:

- The route stage's and the ECO's ``detailed_route`` keep at least ten
  access points a pin (``-min_access_points 10``), as probe drt-4 ran
  (record signoff-12), and the ECO no longer lays again the nets that end
  a wire on a pin away from its preferred access point; it counts them
  for its report. With that list gone, the ECO's exception that kept such
  trunk nets out of its relay went too (commit ``ee85523``).
- The views write SPEF for each corner (``srde_slow.spef``,
  ``srde_fast.spef``, ``srde_typical.spef``), each extracted in its
  corner's session, where signoff-12 wrote one file for all three
  (commit ``8d14d34``). The kit's extraction rules hold one set, so the
  three files carry the same values and differ only in their date line.
  The changed view script ran once before signoff-13, on signoff-12's
  final database in a scratch folder at one thread: the three Liberty
  models and the functional SDC came out the same files as signoff-12's,
  and the scan shift SDC differed only in the order of two derate lines.

signoff-13: one ``make signoff`` from a clean checkout
======================================================

``git clone`` of commit ``8d14d34`` into an empty folder, with ``build``
a link to an empty folder, then a plain ``make signoff`` (the default
``SIGNOFF_FLAGS``, ``--record``) at 14 threads for the flow and 15 cores
for ``signoff``. It started at 23:46 and ended at 03:52:15, 4 h 6 min in
all. Beside it ran the view script's trial above (23:46 to 00:05, one
thread at the lowest priority) and a CI rehearsal of the same commit
(00:07 to 00:27, lowest priority), and release-3 (below) beside its own
checks from 03:40. The stages took longer than signoff-12's throughout,
by 20% to 70%, also from 00:27 to 03:40 with nothing else running; the
reason was not found. The figures up to the trunk
stage are those of signoff-12, and the route's markers by pass are those
of probe drt-4.

===================================  ========  ==============================================
Stage (run)                          Time      Figures
===================================  ========  ==============================================
Synthesis (syn-10)                   439 s     101,945 cells, as syn-9
Floorplan and grid                   158 s
Placement (place-12)                 2,523 s   WNS -186.3 ps, as place-11
Clock tree (cts-12)                  564 s     setup +9.2 ps, hold +11.8 ps, as cts-11
Global route (grt-12)                947 s     no overflow, setup 0.0 ps, hold +12.0 ps
Trunk stage (trunks-12)              1,200 s   first session 670 markers to 0 in eight passes,
                                               1 of 115 missing; second session 11, 4, 3, 3,
                                               0 markers, **0 of 115**, as trunks-11
Detailed route (route-13)            2,942 s   pin access 9.3 min with 13,434 valid via
                                               access points (10,450 in route-12);
                                               29,747 markers to 0 in five passes, peak
                                               18.1 GB
Extraction                           97 s
ECO (eco-10)                         1,459 s   337 cells changed, 659 nets routed again in
                                               one attempt, 265, 5, 2 and 0 markers, **no
                                               DRT-1231**; 4,951 nets that end a wire on a
                                               pin away from its preferred access point
                                               counted and left as routed (peak 20.7 GB);
                                               setup +27.0 ps, hold +5.9 ps before and
                                               +12.0 ps after, estimated
Extraction after the ECO             92 s
Flavour swap (swap-7)                195 s     2 buffers to SLVT; setup +26.6 ps, hold
                                               +12.0 ps, slew misses 0
Fill and final database              32 s
Views                                15 min    366 pins agree in abstract, netlist and
                                               table; SPEF at three corners
``signoff run --record``             37 min    **SIGNOFF PASS, 28 checks**
Own checks                           16 min    all pass, see below
===================================  ========  ==============================================

The target ended with ``signoff: 0 failed``. Its verdict line::

    SIGNOFF PASS srde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures, written to ``runs/signoff.csv`` by ``--record``, worst of all
corners where not stated:

==================================  ====================================  ====================
Item                                signoff-13 (swap-7 layout)            signoff-12
==================================  ====================================  ====================
Setup, func SS                      +26.6 ps                              +22.4 ps
Hold, func FF and scan_shift FF     +12.0 ps (the same path)              +12.0 ps
``snap_ready`` from the clock pin   +48.8 ps at SS                        +48.9 ps
Snapshot inputs                     setup +37.5 ps at SS, hold +23.2 ps   +39.4 ps, +23.4 ps
                                    at FF (``make port-report``)
Data slew, capacitance, fanout      pass, worst slew 114.8 ps (FF)        113.6 ps
Static IR drop                      VDD 1.22% (8.51 mV), VSS 1.14%        the same
                                    (7.97 mV); 84.5 mW at TT with the
                                    workload
Routing, DRC, LVS                   0 markers, clean, clean               the same
Die, utilization                    240.408 x 171.720 um, 52.57%          52.56%
Cells placed                        110,579, 14,690 um2                   110,550, 14,688 um2
Wire length                         523,642 um                            524,056 um
Coverage, mutants                   99.2% lines, 97.7% branches; 96.7%    the same
                                    of all mutants, 85% of control ones
==================================  ====================================  ====================

Own checks on the signoff-13 layout
===================================

========================  ======  ==================================================
Check                     Result  Figures
========================  ======  ==================================================
Clock report              PASS    all four corner and mode runs. SS: worst slew
                                  54.9 ps at ``clk_memory_4/A``, core_clk 206.5 to
                                  253.8 ps (skew 47.3 ps), axi_clk 223.3 to 232.9 ps
                                  (9.7 ps). FF: 45.5 ps, core_clk 129.1 to 157.9 ps
                                  (28.8 ps), axi_clk 128.0 to 134.8 ps (6.9 ps).
                                  Scan shift reads the same as func.
Clock layers, routed      PASS    0 of 115 trunk nets
Clock layers, final       PASS    0 of 115 trunk nets
Final floorplan           PASS    52.57%, 1.4:1, SLVT 145 of 110,579 cells (0.13%)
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
      clk_trunk_2_9_net  clk_trunk_2_9/Y  M2 0.000 M3 0.015 M4 0.003 M5 0.036   0.054
      clk_trunk_2_9_net  total                                                  0.924
    clock_layers: PASS

DRT-1231 at the main route
==========================

Up to signoff-12 the main route landed wires on the M2 bars of scan
flops (SE and SI) where the pin had no access point, and the ECO's router
stopped with DRT-1231 on such a pin unless the ECO laid those nets again
(eco-1 and eco-2, probes drt-2 and drt-3; probe drt-4 in record
signoff-12 ran the change below). With ten
access points a pin in the main route, the router found 13,434 valid via
access points against 10,450, and the ECO of signoff-13 routed 659 nets
in one attempt without a stop, leaving the 4,951 nets that its procedure
still counts as routed. The count stays near signoff-12's (4,935 after
the ECO's repair), since the procedure measures from the preferred access
point alone: a wire may now end at one of the other access points, which
cannot be read from Tcl or Python in this installation. The cost is about
6 minutes more of pin access in each of the two router sessions (9.3
against 3.1 min in the route, 9.2 against 3.6 min in the ECO). The
stops are kept away at their cause, the missing access points, rather
than worked round in the ECO; the Makefile's second attempt of the ECO
on a stop stays, and did not run.

Worst paths of signoff-13
=========================

Setup, func at SS, +26.6 ps: the estimator's sort index into its second
value, the path of signoff-8 to signoff-12, now to bit 9 (abridged)::

    0.2264 ^ estimator/sort_index[1]$_SDFFCE_PN0P_/CLK, after clk_tap_57_leaf_7
    0.3040 v estimator/sort_index[1]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      ... the comparison and selection ...
    1.2937 ^ estimator/second_value[9]$_DFFE_PP_/D
    1.3611 ^ estimator/second_value[9]$_DFFE_PP_/CLK, after clk_tap_62_leaf_2
    1.3203   data required time (35 ps uncertainty, 20.5 ps pessimism removed)
    0.0266   slack (MET)

Hold, func and scan_shift at FF, +12.0 ps: a scan shift path from the
covariance accumulator into the normalizer, both under ``clk_tap_22_leaf_5``
(abridged)::

    0.1207 ^ lanes[1].covariance/accumulator[14][31]$_DFF_P_/CLK
    0.1499 v lanes[1].covariance/accumulator[14][31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.1500 v normalize/trace[43]$_DFFE_PP_/SI
    0.1451 ^ normalize/trace[43]$_DFFE_PP_/CLK
    0.1380   data required time (10 ps uncertainty, 23.0 ps pessimism removed,
             5.9 ps hold time)
    0.0120   slack (MET)

Port report of signoff-13
=========================

``make port-report`` on the same build after the run (functional mode,
the final database with its extracted parasitics), worst slack of the
paths that start or end at each interface's ports::

    interface           ports   setup ps at SS   hold ps at FF
    snapshot inputs       115         37.5             23.2
    snap_ready              1         48.7            153.8
    result inputs           1        112.4             24.7
    result outputs        129        315.5             42.3
    AXI inputs             57        729.6             13.0
    AXI outputs            41        886.4             47.1

The ``snap_ready`` setup slack reads 48.7 ps here and 48.75 ps in
``signoff`` (48.8 ps rounded); the port report reads the slow SPEF at
both corners, which holds the same values as the fast one.

release-3: the release bars
===========================

``make release`` in a fresh clone of commit ``3ef9970`` (the record of
signoff-13 committed), with ``build`` a link to signoff-13's build
folder, at 15 cores, from 03:40:21 to 04:27:46, beside the own checks of
signoff-13 and ``make port-report``. The release bars allow nothing
open, and ``signoff/pending`` holds no row. Its verdict line::

    SIGNOFF PASS srde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the record run, the ``record`` check now ran and passed (18 of 18
items: the run's main figures within 2% of ``runs/signoff.csv``), and the
other 28 checks passed.
