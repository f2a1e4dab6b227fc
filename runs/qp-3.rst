==================================================
Runs qp-1 to qp-3: the QUEUE_PEAK ECO on release 1.1
==================================================

These runs built the ECO of release 1.2 (specification, section 17) on the
final database of signoff-13 with ``make eco-final``, at 14 threads. The
patched copy synthesized to a netlist whose modules equal the frozen
netlist's everywhere but ``axi_regs``, ``core_stats`` and the top, which
``eco/cones.py`` checks before it traces the cones. The run qp-3 is the one
that the sign-off of run signoff-14 judged.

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
===================================  ========  ==============================================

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
