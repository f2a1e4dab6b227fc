=============================================================
Runs qp-4 and signoff-14: the QUEUE_PEAK ECO with repeaters
=============================================================

Run qp-4 built the ECO of release 1.2 again on the final database of
signoff-13, with the cure for the data slew misses of qp-sign-1 (record
qp-3), at 14 threads. Run signoff-14 is the ``make signoff`` that judged
both releases afterwards, in a fresh clone.

The cure
========

In release 1.1 nothing in ``core_stats`` read the queue's fill. Its seven
bits ran from the fill gates at about (40, 108) um to the read multiplexer
of ``axi_regs`` through buffers near the queue. The new ``fill_peak``
logic sits among the counters at about (185, 160) um, 193 to 195 um of
Manhattan distance from those gates, and in qp-3 it read the fill nets
directly: up to 377 ps of slew at SS against the 120 ps limit. The
buffers that qp-3 removed with the old multiplexer lay near the queue, so
keeping them would not have shortened that wire.

``eco/layout.tcl`` now lays a chain of repeaters on each old net that the
change reads from across the block: once the new cells have their places
and taps, a net whose driver lies more than 60 um from the mean place of
its new loads gets one BUFx4 for every further 60 um, placed on the line
between them and pushed 3 um out of any macro or its channel. The last
repeater drives the new loads, and the old net ends at the first, so the
resizer no longer has to buffer a net whose old loads it must hold
(RSZ-3006, record qp-3). The repeaters are new cells named ``eco_qp_r``,
so the frozen table's pattern covers them, and they are placed and
legalized like the other new cells with every old instance locked.

A trial of the placement part alone, on signoff-13's database at 8 threads,
laid 21 repeaters (three on each fill bit) and left no data slew miss on
placement estimates; the only two misses there were the clock trunk's
root pins, which the estimates overstate and sign-off passes.

Run qp-4
========

``make eco-final`` at commit ``481178a``, on the build of signoff-13
(15:55 to 17:00).

===================================  ========  ==============================================
Stage                                Time      Figures
===================================  ========  ==============================================
Synthesis and cones                  kept      as qp-3: 7 new and 7 changed registers,
                                               265 cone cells
Layout                               1,515 s   120 old gates and nets removed; 13 inputs
                                               moved to a nearer buffer of their tree;
                                               21 repeaters on the seven fill bits;
                                               2,992 fill cells taken out; no instance of
                                               release 1.1 moved or resized; 443 nets
                                               routed again, with qp-2's pin among them;
                                               774, 96, 68 and 0 markers in one
                                               attempt; peak 22.4 GB
Extraction                           76 s
Repair (extracted parasitics)        1,414 s   before: setup +26.5 ps, hold +8.3 ps
                                               (scan input of ``fill_peak[0]``), 0 slew
                                               and 0 capacitance misses; one hold
                                               buffer; after, on estimates for the two
                                               repaired nets: hold +11.9 ps
Fill and final database              27 s
Views                                843 s     366 pins agree with the netlist and the
                                               table
===================================  ========  ==============================================

The change's endpoints, from the repair's report on extracted parasitics
(the slack print now in picoseconds): the new registers have setup 271.6
to 668.9 ps and hold 49.7 to 67.1 ps, the read data bits setup 360.2 to
511.9 ps and hold 39.7 to 54.5 ps. The repeaters cost the fill paths
about 70 ps of their setup margin against qp-3.

In all the ECO added 295 cells (265 cone cells, 7 registers, 21
repeaters, two hold buffers) and removed 120. ``eco/wiring.py`` found 599
nets whose wiring differs from release 1.1, 35 of them old nets that the
router laid again beside the change; ``make eco-frozen RUN=qp-4`` wrote the
frozen table from those lists (commit ``0092955``), and ``signoff run
signoff/srde_queue_peak.toml --only frozen`` passed all 16 items on qp-4's
layout (run qp-frz-2, 290 s).

The placed change before detailed routing, with the new cells and the
nets routed again highlighted (x 30 to 215 um, y 95 to 172 um): the
change lies at the top right among the counters and under the AXI pins,
and the bundle running down to the left is the queue's fill with its
repeaters, at about (76, 120), (112, 133) and (148, 146) um.

.. image:: images/qp-4-placed.jpg

Run signoff-14
==============

A fresh clone of commit ``a379c5a``,
whose build folder held the 1.1 stages of signoff-13 (built by that run's
``make signoff`` from a clean checkout of ``8d14d34``), without any ECO
stage, own-check output or sign-off output. ``make signoff`` ran from
17:09 to 19:23 (2 h 14 min) at 14 threads (``signoff`` at 15 and 8 cores side by
side). It kept every 1.1 stage by its content stamp and built the ECO
itself:

===================================  ========
Stage                                Time
===================================  ========
Synthesis of the patched copy        344 s
Cones                                31 s
Layout                               1,271 s (774, 96, 68 and 0 markers,
                                     one attempt)
Extraction                           63 s
Repair                               1,155 s
Fill and final database              26 s
Views                                804 s
Both ``signoff`` runs, side by side  18:11 to 18:51 (1.1) and to 18:57
                                     (ECO)
Own checks on both layouts           26 min (18:57 to 19:23)
===================================  ========

The ECO's cell, net and removed-net lists, its wiring comparison and its
final database and DEF came out the same files as qp-4's (compared with
``cmp`` and ``sha1sum``), so the run rebuilt qp-4 exactly at the same
thread count.

Both configurations ended SIGNOFF PASS with 29 checks passed:

- ``signoff/srde.toml`` (release 1.1, without ``--record``, so that its
  record check held the figures to signoff-13's within 2%): antenna,
  frozen, rebuilt, levels and faults had nothing to judge.
- ``signoff/srde_queue_peak.toml --record``: antenna, rebuilt, levels,
  faults and record had nothing to judge (the record check writes the
  configuration's first rows, now in ``runs/signoff.csv`` under
  ``srde_queue_peak``). The frozen check passed its 16 items: no change
  in placement, clock tree, ports, pins, pin order, outline or the
  wiring of M1 to M9 outside the listed names, and every listed name
  matched a change. The goals passed: setup +26.5 ps, hold +12.0 ps
  (at least 5), no cell moved, with 295 cells added, 120 removed, 0
  resized and 599 nets routed again.

Every own check passed on both layouts (``make signoff`` printed
``signoff: 0 failed``). On the ECO's databases: the clock report at SS
and FF in both modes (23,847 clock pins, worst clock slew 54.9 ps at SS,
core_clk insertion 206.3 to 253.5 ps with 47.2 ps of skew and axi_clk
224.8 to 234.5 ps with 9.7 ps at SS, against 206.5 to 253.8 ps and 223.3
to 232.9 ps in 1.1); the trunk layers on the routed and the final
database (115 trunk nets, none with wire below M6 beyond the pin stubs);
the final floorplan (1.4:1, 52.61%, SLVT 145 of 110,754 cells, ports in
order on their tracks); the scan flush on the ECO netlist (8 chains,
chain 5 of 1,589 flops, 3,242 shift cycles in 322 s); and the four-state
reset check, in which QUEUE_PEAK read 0 and every control output was
known over 206 cycles.

==========================  ===========================  ===========================
Item                        Release 1.1 (signoff-14)     ECO (signoff-14)
==========================  ===========================  ===========================
Setup, worst                +26.6 ps (func SS),          +26.5 ps (func SS), the
                            ``estimator/sort_index[1]``  same path
                            to ``second_value[9]``
Hold, worst                 +12.0 ps (FF, both modes),   +12.0 ps, the same path
                            ``lanes[1].covariance``
                            accumulator to
                            ``normalize/trace[43]`` SI
Change's endpoints          n/a                          setup 271.6 ps or more,
                                                         hold 39.7 ps or more (qp-4
                                                         repair report)
Cells placed                110,579                      110,754
Utilization                 52.57%                       52.61%
Wire length                 523,642 um                   525,033 um
Data slew                   0 pins over, worst 114.8 ps  0 pins over, worst 114.8 ps
Static IR drop              1.22% at 84.5 mW             1.22% at 84.5 mW
Routing, DRC, LVS           0 markers, clean, clean      0 markers, clean, clean
Bench latency               3,557 cycles                 3,563 cycles
Coverage, mutants           99.2%, 97.7%; 96.7%, 85%     99.2%, 97.7%; 96.7%, 85%
Clock skew (sign-off)       40.0 ps                      39.8 ps
==========================  ===========================  ===========================

The worst setup and hold paths are the same before and after the ECO:
they lie in the Jacobi estimator and the covariance lanes, far from the
change. The bench's latency into an empty queue reads 6 cycles more on
the patched bench, whose runs read QUEUE_PEAK over AXI in between.

What was not run: a ``make signoff`` that rebuilds 1.1 in the same run as
the ECO (about 4 h for 1.1 at signoff-13's pace, on top of this run's
2 h 20 min), and the release bars on the ECO's configuration until its
record was committed (below).

Run release-4: with the record committed (commit ``60dbf5c``),
``signoff run signoff/srde_queue_peak.toml -j 8 --release`` on
signoff-14's build, 19:23 to 20:01, ended SIGNOFF PASS with 30 checks
passed; its record check found the 18 main figures within 2% of the
rows that signoff-14 wrote.

The final layouts of release 1.1 (signoff-13) and of the ECO (qp-4, the
same database as signoff-14's), the latter drawn with the new cells
highlighted, are shown below (``scripts/layout_picture.py --highlight``
with the added cells, 1,000 pixels wide).

.. image:: images/signoff-13.jpg

.. image:: images/qp-4.jpg
