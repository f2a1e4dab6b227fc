====================================================
Runs qp-1 to qp-3: the QUEUE_PEAK ECO on release 1.1
====================================================

These runs built the ECO of release 1.2 (specification, section 17) on the
final database of signoff-13 with ``make eco-final``, at 14 threads. The
patched copy synthesized to a netlist whose modules equal the frozen
netlist's everywhere but ``axi_regs``, ``core_stats`` and the top, which
``eco/cones.py`` checks before it traces the cones. The run qp-3 is the one
that the sign-off run qp-sign-1 judged; runs/qp-4.rst gives the layout
that cured its slew misses and the sign-off run signoff-14.

Runs qp-1 and qp-2
==================

qp-1 placed the change with every new cell at the mean place of the cells it
shares nets with. The new registers then sat at about (85, 125) um, between
the queue's fill logic and the read multiplexer, 100 um from any
``core_stats`` register, and took a clock leaf and a scan link from there.
The run was stopped, and the places are now held inside the box of the
unit's registers (the 10th to 90th percentile of their places). A later
start stopped in the change's repair, where the resizer refused to buffer
an old net with held loads (RSZ-3006), and another lost its router to the
machine's memory: beside it ran a rebuild of release 1.1 from a clean
checkout (rebuild-1, below), and the kernel ended the ECO's router at
22 GB. qp-2 then stopped in the router's third pass:

::

    [ERROR DRT-1231] Pin normalize/bundle\[1\].entry\[14\]\[10\]$_DFFE_PP_/D does not have access point

The pin is an old register's, on a net that the router laid again beside
the change. As in the main flow's ECO, its net is now routed again from the
start: ``eco/access_pins.txt`` names the pin, and the Makefile runs the
stage again in a fresh session for any new one.

Run qp-3
========

===================================  ========  ==============================================
Stage                                Time      Figures
===================================  ========  ==============================================
Synthesis of the patched copy        about     102,094 cells in its report (101,955 for
                                     10 min    release 1.1); ``axi_regs``, ``core_stats``
                                               and the top differ from the frozen netlist
Cones                                about     14 registers (7 new ``fill_peak``, 7 read
                                     1 min     data bits), 265 cells, 84 boundary points
Layout (qp-3)                        2,706 s   120 old gates and nets removed; 13 inputs
                                               moved to a nearer buffer of their tree;
                                               2,516 fill cells taken out; no instance of
                                               release 1.1 moved or resized; 422 nets routed
                                               again; 682, 95, 89 and 0 markers; peak
                                               22.6 GB
Extraction                           133 s
Repair (extracted parasitics)        2,092 s   setup +26.7 ps, hold +10.3 ps before; no
                                               setup miss; one hold buffer on the
                                               output of ``fill_peak[5]``, two nets
                                               routed again (8 and 0 markers); hold
                                               +11.7 ps after, on estimates
Fill and final database              41 s      110,733 cells, 52.61%, SLVT 145
Views                                about     366 pins agree with the netlist and the
                                     25 min    table
===================================  ========  ==============================================

The changed wiring was read by comparing the DEFs of release 1.1 and of
the ECO (``eco/wiring.py``): 576 nets, of which 273 are new, 120 removed,
149 old nets that the change reads or that lost a load, and 34 old nets
beside the change that the router laid again while it cleared its
markers (``axi_rst``, some counter and ``registers`` nets among them).
The frozen table of the ECO's sign-off lists them all
(``signoff/srde_queue_peak_frozen.toml``, from these lists). The net of
qp-2's pin (``normalize/_1242_``) was routed again and came out as in
release 1.1 but for a zero end extension that the frozen check does not
count; the first table listed it, and the check failed on that name
alone (run qp-sign-1), so the comparison now leaves extensions out. With
the table written again from the same lists, ``signoff run
signoff/srde_queue_peak.toml --only frozen`` passed every item of the
check on the same layout (run qp-frz-1, commit ``cd79e35``): placement,
clock tree, ports, pins, pin order, outline and the wiring of M1 to M9,
with the except list matching 304 listed nets, 120 removed cells and the
seven new registers.

The repair's table of the change's endpoints printed each slack 10^12
times too large (a unit slip in ``eco/repair.tcl``). Read in picoseconds,
the new registers have setup 343.9 to 740.7 ps and hold 49.8 to 67.2 ps,
and the read data bits setup 432.4 to 589.3 ps and hold 39.0 to 55.1 ps.

The data slew misses
====================

The repair's own count found 43 pins over the 120 ps data slew limit,
which it could not mend because every old net was held. They are the
loads of the queue's fill nets (``queue_fill[0]`` to ``[5]`` and one
buffered copy), up to 377 ps at SS:

::

    statistics/eco_qp_c239/A              120.00  377.01 -257.01 (VIOLATED)
    queue/_3551_/Y                        120.00  244.59 -124.59 (VIOLATED)

In release 1.1 the fill reached the read multiplexer through buffers that
the placement repair had laid across the block. Those buffers fed only the
old cone, so the ECO removed them as dead logic before the new cells chose
the buffer nearest to them, and the fill gates at (40, 108) um now drive
about 150 um of wire to the new cells at (185, 160) um. The cure is to
keep a boundary net's buffers until the new cells have taken their taps,
and to let the repair buffer the old nets that the change reads. It was
not made in this session, since a new layout, repair and views take about
two hours here.

The new registers take four clock leaves of ``core_stats``, each left at
24 registers or fewer, and join chain 5 (1,582 to 1,589 flops) ahead of
``statistics/unresolved[6]``. The change's repair on placement estimates
added one buffer. The estimates read the whole block 40 ps short of setup
and 49 ps short of hold, on paths of release 1.1 that extraction clears,
so that figure judges nothing.

The picture shows the placed change before detailed routing, with the new
cells and the nets they touch highlighted (x 130 to 215 um, y 140 to
172 um). The cells sit in two groups, the read multiplexer's under the
AXI pins and the peak registers' among the counters, and the long lines to
the left are the queue's fill nets, which release 1.1 also ran to the
multiplexer.

.. image:: images/qp-3-placed.jpg

Rebuild-1
=========

A plain ``make final`` from a clean checkout of commit ``32df6c3`` (release
1.1) ran from 08:44 to 11:10 at 14 threads. Synthesis (642 s), floorplan
(25 s), grid (227 s), placement (3,156 s), clock tree (749 s) and global
route (1,314 s) finished. The netlist and the floorplan and grid databases
are the same files as signoff-13's, and the placement database differs,
as between signoff-11 and signoff-12. It was stopped in the detailed route
to leave the machine's memory to the ECO's router.

Sign-off run qp-sign-1
======================

``signoff run signoff/srde_queue_peak.toml -j 12`` (no ``--record``) on
qp-3's database, netlists and GDS, 14:22 to 15:05, ended SIGNOFF FAIL
with 27 checks passed and three failed: ``electrical`` (the slew misses
above), ``frozen`` (one listed name, above, since mended) and ``record``
(no row yet for this configuration, since the run was not recorded). The own checks ran on
the same layout and all passed.

==========================  ===========================  ===========================
Item                        Release 1.1 (signoff-13)     ECO (qp-3, qp-sign-1)
==========================  ===========================  ===========================
Setup, worst                +26.6 ps (func SS)           +26.7 ps (func SS)
Hold, worst                 +12.0 ps (FF, both modes)    +12.0 ps (FF, both modes)
Cells placed                110,579                      110,733
Utilization                 52.57%                       52.61%
Frozen table                n/a                          274 cells added, 120
                                                         removed, 0 resized, 0
                                                         moved, 576 nets routed
                                                         again
Equivalence, gate sim.      pass                         pass, against the patched
                                                         netlist
Data slew                   0 pins over                  43 pins over at SS
Routing, DRC, LVS           clean                        clean
Static IR drop              1.22% at 84.5 mW             1.22% at 84.5 mW
Coverage, mutants           99.2%, 97.7%; 96.7%, 85%     99.2%, 97.7%; 96.7%, 85%
Clock slew, skew (SS)       54.9 ps; core 47.3 ps        54.9 ps; core 47.3 ps
Trunk layers                0 of 115 below M6            0 of 115 below M6, routed
                                                         and final
Scan flush                  8 chains                     8 chains, chain 5 of 1,589
Four-state reset            pass                         pass, QUEUE_PEAK reads 0
==========================  ===========================  ===========================

The goals of the configuration passed: setup 0 ps or more, hold 5 ps or
more, and no instance of release 1.1 moved. The four mutants that
survive are those of release 1.1 (record mutants-1); none was drawn in
the new register. The patched testbench passes its eleven runs in 13.6 s.
A make signoff from a clean checkout that ends SIGNOFF PASS for both
configurations was not reached in this session.

The final layouts of release 1.1 (signoff-13) and of the ECO (qp-3), the
latter with the new cells highlighted, are shown below.

.. image:: images/signoff-13.jpg

.. image:: images/qp-3.jpg
