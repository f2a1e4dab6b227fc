========================
Horsham-SRDE integration
========================

1 Block
=======

The block ``srde`` is one flat ASAP7 layout with ten fakeram macros, designed
for 850 MHz at the slow corner with aging derates. Its function, ports and
registers are given in Horsham-SRDE specification and Horsham-SRDE
interface. The views below are built from the final database by
``scripts/write_views.sh``, one openroad session a corner, as part of
``make signoff``. The figures in these notes come from run signoff-13,
one ``make signoff`` from a clean checkout of commit ``8d14d34`` (the
layout swap-7), unless another run is named.

========  ==================================================================
View      Content
========  ==================================================================
Database  the routed OpenROAD database (``6_final.odb``)
GDS       the layout (``srde.gds``), with the fakeram macros as cells that
          have no drawn content, because the kit provides none
LEF       the abstract (``srde.lef``), with the pins of section 2 and the
          supply pins on M8 and M9, and obstructions on M1 to M7
Liberty   the block's timing model at the slow (``srde_slow.lib``, setup
          aging derate), fast (``srde_fast.lib``, hold aging derate) and
          typical (``srde_typical.lib``) corners, each written in a session
          of its own and without the SDC's driving cells
Netlist   the final Verilog netlist (``srde.v``) after scan insertion and
          routing, without fill, tap and decap cells
SPEF      the extracted parasitics at each corner (``srde_slow.spef``,
          ``srde_fast.spef``, ``srde_typical.spef``), each extracted in its
          corner's session; the kit's extraction rules hold one set, so the
          three carry the same values
SDC       the constraints of each mode at each corner
          (``srde_func_slow.sdc`` to ``srde_scan_shift_typical.sdc``), written
          out with the values and the corner's derates, so that each reads
          alone
========  ==================================================================

The view script fails when a view is missing or empty, when a view holds
another cell than ``srde`` (Liberty cell, LEF macro, netlist module, SPEF
design, SDC design, GDS top cell), and when the abstract's pins disagree
with the netlist's ports or with the pin table of section 2.

The SDC carries 5% OCV early and late on cells and nets, a 4% late derate on
cells for setup at the slow corner for aging, a 3% late derate on the capture
clock for hold at the fast corner, and 10% on the fakeram instances, which
have only a typical timing view. The clock uncertainty is 35 ps for setup and
10 ps for hold.

2 Pins
======

The pins are placed in the order listed below, from south to north on the
west and east edges and from west to east on the north edge. Buses run from
bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pins in order
   * - West
     - ``snap_data``, ``snap_header``, ``snap_first``, ``snap_last``,
       ``snap_valid``, ``snap_ready``, in the band between the two rows of
       data banks
   * - East
     - ``res_data``, ``res_valid``, ``res_ready``
   * - North
     - In the east half of the edge: ``clk``, ``aclk``, ``rst_n``,
       ``aresetn``, then ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``,
       ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``,
       ``axi_bvalid``, ``axi_bready``, ``axi_bresp``, ``axi_arvalid``,
       ``axi_arready``, ``axi_araddr``, ``axi_rvalid``, ``axi_rready``,
       ``axi_rdata``, ``axi_rresp``, then ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - South
     - none

The table below gives every signal pin with its edge, its place in the
edge's order, its layer, the centre of its shape in microns from the
block's lower-left corner, and the clock that times it. It is generated
from the LEF abstract by ``scripts/check_pins.py --write``, and the view
script checks each new abstract and netlist against it with the same
script, so the build fails when the abstract, the netlist and this table
disagree. The supply pins ``VDD`` and ``VSS`` are the M8 and M9 straps.

.. include:: pin_table.inc

3 Port budgets
==============

The outside of each interface is budgeted as the requirement sets it. The
snapshot port counts from the edge at the ``clk`` pin: the CFAR block
spends 765 ps of the 1,176 ps period, and the block spends the rest, its
clock insertion included. Its registers sit on an early branch of the
``core_clk`` tree, and ``snap_ready`` comes straight from a register
through one port buffer. The snapshot inputs carry hold buffers inside the
block for the whole insertion at the fast corner, so the CFAR block may
change its outputs right after the edge at ``clk`` (``-min 0`` in the SDC).
The result, AXI and scan ports count from the mean clock arrival at their
registers, so a chip that times the block flat must add the block's mean
insertion to those budgets (section 4).

The slack below is the worst over the paths that start or end at each
interface's ports, in the functional mode, from the final database and its
extracted parasitics (``make port-report`` on the signoff-13 layout): setup
at the slow corner with the setup aging derate, hold at the fast corner
with the hold aging derate. Every slack in the table, and the release 1.2
figures after it, is an *estimate for memory paths*: the fakeram macros
have only a typical timing view (0.7 V, 25 C), used at every corner with
the 10% derate of section 1, and any path into or out of them is timed
on it.

==================  =====  ======  ========================  ===============  ============  ===========
Interface           Ports  Edge    Outside budget            Counted from     Setup at SS   Hold at FF
                                                                              (estimate)    (estimate)
==================  =====  ======  ========================  ===============  ============  ===========
Snapshot inputs     115    west    765 ps, hold 0 ps         ``clk`` pin      +37.5 ps      +23.2 ps
``snap_ready``      1      west    765 ps                    ``clk`` pin      +48.7 ps      +153.8 ps
Result inputs       1      east    530 ps                    mean arrival     +112.4 ps     +24.7 ps
Result outputs      129    east    530 ps                    mean arrival     +315.5 ps     +42.3 ps
AXI inputs          57     north   1,176 ps of 2,352 ps      mean arrival     +729.6 ps     +13.0 ps
AXI outputs         41     north   1,176 ps of 2,352 ps      mean arrival     +886.4 ps     +47.1 ps
==================  =====  ======  ========================  ===============  ============  ===========

Release 1.2 (the QUEUE_PEAK ECO, section 9) keeps every budget. ``make
port-report`` on its final database (run signoff-14) gave setup at SS and
hold at FF of +37.4 and +23.3 ps for the snapshot inputs, +48.9 and
+153.7 ps for ``snap_ready``, +112.3 and +24.4 ps for the result input,
+314.4 and +42.6 ps for the result outputs, +709.0 and +13.0 ps for the
AXI inputs and +885.2 and +47.2 ps for the AXI outputs. Only the AXI
figures moved by more than 2 ps: the new read multiplexer decodes
``axi_araddr`` again.

In scan shift every scan and test port has 5 ns of the 10 ns period each
way. The hold slack in the last column is the margin left at the ports
for the chip's own hold at FF.

4 Clocks
========

``clk`` carries ``core_clk`` at 1,176 ps. ``aclk`` carries ``axi_clk`` at
2,352 ps and must be divided by two from the same source, with its rising
edges aligned to those of ``clk``, because the paths between the two domains
are timed as synchronous. Inside the block each clock has a tree with
at most 350 ps of insertion, 80 ps of skew and a 60 ps transition at the
slow corner. The two trees are balanced to each other within 80 ps,
counted from the two pins. Any skew between ``clk`` and ``aclk`` at the
pins adds to that, and the chip's timing of the block must include it. In
scan shift both pins carry 100 MHz.

The insertion from each pin to its registers' clock pins, in the
functional mode with extracted parasitics (the project's clock report on
the signoff-13 layout), is given below for the top's balancing. The mean is
what the result, AXI and scan budgets count from.

==========  ======  =====================  ==========  ==========
Clock       Corner  Insertion (ps)         Mean (ps)   Skew (ps)
==========  ======  =====================  ==========  ==========
core_clk    SS      206.5 to 253.8         232.4       47.3
core_clk    FF      129.1 to 157.9         144.1       28.8
axi_clk     SS      223.3 to 232.9         229.3       9.7
axi_clk     FF      128.0 to 134.8         132.5       6.9
==========  ======  =====================  ==========  ==========

The 116 snapshot port registers take the early branch of ``core_clk``
(227.2 to 233.4 ps at SS in the tree stage's report, with placement
parasitics) and are included in the ``core_clk`` rows.

Hold inside the block is repaired with a 12 ps margin in the flow. Flat
timing at a top has read hold inside a block 4 to 6 ps worse than the block
alone, so the block keeps at least 5 ps at its own sign-off in both modes:
+12.0 ps in scan shift and +12.0 ps in the functional mode at FF
in run signoff-13, an *estimate for memory paths* as in section 3.

5 Resets
========

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
active low and asynchronous, and both edges are synchronized inside. Each can
be asserted and released in any order relative to the other. ``rst_n`` must
stay low for at least 9 ``clk`` cycles and ``aresetn`` for at least 4
``aclk`` cycles, with both clocks running. No port accepts a transfer while
the logic behind it is in reset. In scan shift the synchronizers are
bypassed, so both resets must be held high.

6 Scan and test
===============

The block has eight scan chains, stitched by location after synthesis. Chain
i runs from ``scan_in[i]`` to ``scan_out[i]``. Each chain input and output
passes an AND gate with ``test_mode``, so in functional mode ``scan_out`` is
low. The scan flops have only an inverted output, so a chain with an odd
number of flops shifts out the complement of what was shifted in; the
lengths are printed by ``scripts/scan_flush.py``; release 1.2 adds its 7
new flops to chain 5 (1,582 to 1,589 flops). Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``aclk``, so no chain changes clock. Shift runs at
100 MHz on both clocks with ``test_mode`` and ``scan_en`` at 1. In
functional mode ``test_mode`` and ``scan_en`` must be 0. The timed modes are
``func`` and ``scan_shift``.

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 mesh: M8
straps of 1 um every 10.8 um and M9 straps of 1 um every 21.6 um, each a
VDD and VSS pair, over the whole outline. With the workload's activity at
the typical corner (0.7 V), the block draws 84.5 mW (about 121 mA), the same current in
each rail, of which the ten memories take 53.8 mW and leakage
1.4 mW.

The requirement allows 2% of static IR drop per rail, shared out between
the levels of a hierarchy since their drops add. The block's own drop,
counted from its M8 and M9 pins with the memories' power of the
requirement, is 1.22% on VDD and 1.14% on VSS, worst at the data
banks. The chip's grid may therefore drop at most 0.78% of the supply
to the block's pins.

8 Routing and keep-outs
=======================

Signals inside the block use M1 to M7 over the whole outline, and M8 and
M9 carry only the power mesh. The abstract obstructs M1 to M7 over the
whole outline, so the chip places no cell and routes no wire on those
layers inside it. Over the block the chip may route on M8 and M9 only in
the gaps between the block's straps, keeping the kit's spacing to them,
and it joins the block's supply at its M8 and M9 straps. The signal pins
are on the edges at the layers of the table in section 2. The clock trees
of the block run on M6 and M7 down to their last buffer level, with via
stacks at the buffer pins: the project's layer report reads 0 of 115
trunk nets with wire below M6 on the routed and the final database.

9 Status
========

Run signoff-13 built this layout by one ``make signoff`` from a clean
checkout of commit ``8d14d34``. Its ``signoff run --record`` step ended
SIGNOFF PASS with 28 checks passed, the project's own checks passed on
the same layout, and nothing is open in ``signoff/pending``. This layout
is release 1.1 (Horsham-SRDE release notes, 1.1, which also list what
changed from 1.0); the release bars passed on it (run release-3).

The GDS of release 1.1, and of 1.2, which keeps its grid, breaks two of
the kit's rules that sign-off did not show: the merged M6 bends at the
46 supply via stacks over the header memories (M6.AUX.3), and the VSS
M3 pads lie 21 nm from the signal wires on the next M3 track (M3.S.2,
25 nm). The present flow lays the grid without either, and runs
signoff-16 and signoff-17 (a clean checkout) built both releases'
layouts with it (SIGNOFF PASS for both); those layouts have two open
misses of the project's own checks, M4 tips on adjacent tracks 12 or
24 nm from grid M4 pads (M4.S.3/S.4, 40 nm) and M5 on one clock trunk
net, over the 2.0 um stub limit, and are not released
(Horsham-SRDE release notes, section 7). The flow now holds the clock
trunk nets in every detailed route; its first layout so built (run
signoff-18) kept every trunk net on M6 and M7 but failed sign-off on
six corner gaps at trunk stubs, and the layout with the mending route
added for them has not been built. The pin check passed on
the abstracts and netlists of both runs (366 signal pins; VDD and VSS on M8 and
M9), and their outline and constraints are those of 1.1.

Release 1.2 adds the read-only register QUEUE_PEAK at 0x2C (Horsham-SRDE
interface, sections 4 and 5) as a functional ECO on this layout. Its
ports, pins, clocks, port budgets and power are those of release 1.1. ID
is unchanged, and 0x2C reads 0 in release 1.1 and in 1.2 until a cell has
arrived, so software cannot tell the two releases apart by reading the
block and must take the release from the chip's own records.

Release 1.2 is signed off (run signoff-14: one ``make signoff`` in a fresh
clone of commit ``a379c5a``, SIGNOFF PASS for both configurations and
every own check passed on both layouts, and the ECO configuration's
release bars passed on the same build, run release-4; Horsham-SRDE
release notes, section 6). A rebuild from a clean checkout (signoff-15)
can differ from it in a few wires near the change. Its views are built by the same script into
``build/queue_peak/views``, from the ECO's final database
``build/queue_peak/stages/7_final.odb``, and have the same set, names,
pins, outline, supply pins and obstructions as those of 1.1; the pin check
passed on them. What differs for the chip:

- the netlist, GDS and SPEF hold the change (110,754 cells in the layout,
  110,579 in 1.1), and scan chain 5 holds 1,589 flops;
- in the Liberty at the slow corner, the setup arcs of ``axi_araddr``
  move by -28 to +37 ps (the worst, ``axi_araddr[4]``, 168.5 ps against
  150.0 ps for ``axi_araddr[5]`` in 1.1) and its hold arcs by up to
  23 ps, the setup arc of ``axi_arvalid`` by up to 21 ps, and the
  clock-to-output of ``axi_rdata`` grows by up to 15 ps (571.1 ps); the
  other AXI arcs move by up to 3 ps, every other arc by less than 2 ps,
  and the area by 18 um2 (a comparison of the two sets of Liberty files,
  number by number, at all three corners);
- the SDC names ``registers/axi_rdata[24]$_SDFFE_PP0P_/CLK`` in place of
  ``registers/data_held$_SDFF_PP0_/CLK`` as the reference pin of the AXI
  ports' delays, since the register nearest the mean ``axi_clk`` arrival
  changed with the new parasitics; the values are the same.

A chip that takes release 1.2 takes all of these views together.
