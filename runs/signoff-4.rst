==========================================================================
eco-3, swap-1, signoff-4 and signoff-5: the ECO closed on route-2
==========================================================================

These runs took the routed database of run route-2 (record
``runs/signoff-2.rst``) through the ECO stage, a flavour swap on its
result, fill, the GDS and the hand-off views, and made two whole
``signoff run`` passes. The stages up to detailed route are those of
route-2, whose stamps match the scripts of this commit; the ECO, the swap
and the final stage ran from ``make final`` at commit ``77ced42``, whose
stage scripts are unchanged since. So ``make final`` from a
checkout of this commit rebuilds the same layout, the ECO included
(``ECO=1`` is now the default); ``make signoff`` has not been run from a
clean checkout in one go (about seven hours).

eco-3
=====

``flow/eco.tcl`` of commit ``872917e`` (eight threads, 4,917 s with its
repair and pin access) read route-2 with the parasitics extracted from it.

Repair
    19 nets over the data slew limit buffered (25 buffers), no setup
    violation, 114 endpoints under the 5 ps hold margin (108 hold
    buffers, then 1 more for the shift paths). Legalization moved only the
    134 new cells. The same counts as eco-2.

Supply straps over the header memories (``flow/header_straps.tcl``)
    454 shapes: on each header memory 10 new M5 straps of each net with
    their M4-M5 vias on the memory's supply rows; over
    ``queue/header_low`` one new M8 strap of each net with its M8-M9 via
    (the core M8 straps already cross ``queue/header_high``); via stacks
    M5-M8 at every new crossing. Four signal nets had wires within 100 nm
    of the new shapes and were laid again.

Wires ending on pins away from their access points (``flow/eco_nets.tcl``)
    Of 29,522 pins with M2 shapes (SDFH* D, SE and SI, XOR2x1 and XNOR2x1
    A and B, NOR3x2 A), 4,862 nets had an M2 wire ending inside such a
    pin farther than 30 nm from its preferred access point. They were laid
    again from their guides. In eco-1 and eco-2 the router's first
    incremental pass had stopped with DRT-1231 on three of them
    (``estimator/cordic/x[1]``, register file ``a_word[6][49]`` and
    ``v_word[3][31]``, all scan enable nets): that pass loads every routed
    net in every tile, and a tile that holds the end of such a wire but
    none of the pin's access points has nothing to connect the pin to. The
    three nets are in the list, and the run did not stop.

Detailed route
    5,118 nets laid again in all. Pin access took 11 min 16 s, and the
    router 1 h 0 min 22 s in five passes, with markers falling from 6,928
    to 924, 588, 7 and 0; peak 37.4 GB. Signal wiring: 541,725 um and
    1,119,946 vias (route-2: 541,765 um, 1,120,240 vias).

The flow's own view after the route, with the repaired nets estimated,
read setup +29.4 ps, hold +5.0 ps and no slew miss. The extraction told
otherwise (below).

swap-1
======

``flow/extract_eco.tcl`` extracted the ECO's database afresh (103 s) and
``flow/eco_vt.tcl`` read it with both corners (273 s):

=====================  ========  ========
Flow's view            Before    After
=====================  ========  ========
Setup WNS              +4.5 ps   +15.7 ps
Hold WNS               +3.7 ps   +3.7 ps
Data slew misses       5         0
=====================  ========  ========

It swapped the drivers of the nets within 5% of the 120 ps limit to SLVT
of the same cell and size, 19 in one round (eight buffers, seven scan
flops, two inverters, an OR4 and a NOR2), and undid none for hold. The
five misses were on nets that the ECO had laid again; the setup loss
from +29.4 to +4.5 ps came with the same rerouting (see signoff-4).

The stage was seen to fail once on a bad input: with the margin set to
-1 (so that no pin is picked) on the same database it swapped nothing and
stopped with FLW-0971, "5 pins stay over the data slew limit after the
flavour swap", writing no database.

Final layout
============

The final stage placed 610,088 fillers on the swapped database (42 s).
The views were written one session a corner (slow 273 s), and KLayout
streamed the GDS (192.2 MB).

signoff-4
=========

A whole ``signoff run`` on the final layout built from eco-3 without the
swap, from a scratch clone with no shared folder beside it (so ``lock``
was not applicable), with the pending list of signoff-3. It ended SIGNOFF
FAIL, as a first look:

============  ======  ====================================================================
Check         Result  Figures
============  ======  ====================================================================
slack         PASS    worst setup +4.5 ps (func SS, ``estimator/sort_index[1]`` to
                      ``second_value[12]``), worst hold +2.3 ps (scan_shift FF,
                      ``scan_in[5]``), +4.2 ps (func FF)
electrical    OPEN    5 pins over 120 ps at SS in both modes, worst 124.5 ps at
                      ``estimator/place11427/A``; TT and FF clean
ir            FAIL    1.22% on VDD (8.55 mV at ``queue/bank[5]``), 1.14% on VSS: met,
                      so the pending row for IR had nothing under it
record        FAIL    setup slack +4.5 ps against +29.4 ps in ``runs/signoff.csv``,
                      over the 23.5 ps that the check allows
routing       PASS    0 markers, 0 opens in 108,436 signal nets, 0 shorts, nothing
                      above M7
drc           PASS    no judged marker, with the new straps and via stacks
grid, lvs     PASS    as all the others
============  ======  ====================================================================

The drop at the header memories fell from 3.05% (signoff-2) to below the
data banks'; the worst points are now the banks at 1.22% and 1.14%. The
five slew misses are the ones that the flow's extraction found before
the swap, pin for pin.

signoff-5
=========

``signoff run signoff/srde.toml --record`` (signoff 1.6d, fifteen cores,
46 min, the routing check the longest at 2,748 s) on the final layout of
swap-1, from the working checkout at commit ``24b02f2`` (the pending list
without the data slew and IR rows), ended with SIGNOFF PASS: 28 checks
passed and none failed or stayed open.

============  ======  ====================================================================
Check         Result  Figures
============  ======  ====================================================================
slack         PASS    worst setup +15.7 ps (func SS, ``estimator/sort_index[1]`` to
                      ``second_value[12]``), worst hold +2.3 ps (scan_shift FF,
                      ``scan_in[5]`` to ``normalize/bundle[0].entry[12][11]``), +4.2 ps
                      in func (FF, ``normalize/cov_slot[5]`` to a covariance SI)
electrical    PASS    0 pins over 120 ps at SS, TT and FF in both modes; worst 114.0 ps
                      at ``jacobi/register_file/place6214/A`` (SS)
ir            PASS    1.22% on VDD (8.55 mV at ``queue/bank[5]``), 1.14% on VSS
                      (7.96 mV at ``queue/bank[1]``), at 90.1 mW
routing       PASS    0 markers, 0 opens in 108,436 signal nets, 0 shorts, nothing
                      above M7, nothing outside the die
drc           PASS    258 rules run, no judged marker; the GDS holds every wire and cell
                      of the database
coverage      PASS    99.2% of lines (1,721 of 1,735), 97.8% of branches (854 of 873)
size          PASS    93,771 cells, buffers and ties aside (100,000 planned)
all others    PASS    lock, design, structure, bench, placement, crossings, equiv,
                      mutants, lvs, gatesim, grid, macros, parasitics, corners, power
                      (90.1 mW at TT on the workload), rtl, exceptions, clocks,
                      constrained, sdc, goals
============  ======  ====================================================================

Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    7 of 7 items passed, 135 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 179 s
    PASS  placement    4 of 4 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  crossings    3 of 3 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 456 s
    PASS  lvs          7 of 7 items passed, 1055 s
    PASS  gatesim      22 of 22 items passed, 1139 s
    PASS  grid         7 of 7 items passed, 1192 s
    PASS  macros       11 of 11 items passed, 1230 s
    PASS  electrical   13 of 13 items passed, 1348 s
    PASS  parasitics   3 of 3 items passed, 1356 s
    PASS  slack        36 of 36 items passed, 1360 s
    PASS  corners      11 of 11 items passed, 1360 s
    PASS  power        4 of 4 items passed, 1593 s
    PASS  drc          3 of 3 items passed, 1609 s
    PASS  rtl          7 of 7 items passed, 1818 s
    PASS  exceptions   3 of 3 items passed, 1968 s
    PASS  clocks       16 of 16 items passed, 1969 s
    PASS  constrained  19 of 19 items passed, 1969 s
    PASS  sdc          23 of 23 items passed, 1969 s
    PASS  ir           2 of 2 items passed, 2444 s
    PASS  routing      5 of 5 items passed, 2748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote 16 figures to ``runs/signoff.csv``: setup slack
+15.7 ps (from +29.4 ps in signoff-3), hold +2.3 ps (from +0.9 ps), cell
area 14,736 um2, wire length 541,726 um, power 90.1 mW.

The only pending rows are the project's own (below), which signoff does
not judge.

Own checks
==========

Run on the final database and views of swap-1 (``make clock-report
clock-layers snap-budget check-final scan-flush reset-x`` at two
threads)::

    clock_report  slow func        worst slew 44.2 ps, 0 pins over 60 ps
                                   core_clk 254.4 .. 298.9 ps, mean 265.9, skew 44.5 ps
                                   axi_clk  286.2 .. 289.7 ps, mean 288.3, skew  3.5 ps
    clock_report  slow scan_shift  the same
    clock_report  fast func        worst slew 41.2 ps, 0 over; core_clk 156.9 .. 186.2 ps,
                                   mean 166.0, skew 29.3 ps
    clock_report  fast scan_shift  the same                                    PASS
    clock_layers  FAIL 235 of 315 trunk nets have wire below M6 (210 in route-2)
    snap_budget   FAIL snap_ready -224.2 ps from the clock pin (+41.7 ps from the mean
                  arrival at 265.9 ps); snapshot inputs +417.5 ps from the clock pin
    check_floorplan --final  PASS, die 240.408 x 171.720 um (1.4000:1), utilization
                  52.68%, SLVT 447 of 108,531 cells (0.41%), port pins on tracks,
                  chains of 1,581 to 1,583 flops (seven) and 85
    scan_flush    PASS, all eight chains, 375 s
    reset_x_check PASS

The ECO made the trunk-layer miss worse: 235 trunk nets fail against 210
on route-2. The 25 new ones were laid again by the router's later passes,
which rip up nets near markers, clock trunks included, and some now join
their loads through stubs over 2 um on M3 and M4 (``clk_tap_12_net``: a
3.6 um stub to its split subtree root). The ECO does not lay trunk nets
again of its own accord.

Measured areas and outline
==========================

From the figures of signoff-5 and the final floorplan check:

=========================================  ====================================
Item                                       Value
=========================================  ====================================
Standard cells (no fill)                   14,736 um2
Macros, 8 x 256x64 and 2 x 64x28           5,793 um2
Core                                       234.36 x 167.40 um, 39,232 um2
Die, 1.4:1                                 240.41 x 171.72 um, 41,283 um2
Utilization                                52.68%
Placed cells                               108,531 (SLVT 447)
Synthesized cells                          101,893
Power (workload, TT)                       90.1 mW
=========================================  ====================================
