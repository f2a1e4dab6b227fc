========================
Horsham-SRDE integration
========================

1 Block
=======

The block ``srde`` is one flat ASAP7 layout with ten fakeram macros, designed
for 850 MHz at the slow corner with aging derates. Its function, ports and
registers are given in Horsham-SRDE specification and Horsham-SRDE
interface. The views below are built from the final database by
``scripts/write_views.sh``, one openroad session a corner. They were last
built from the layout of run swap-2 (route-3 after the ECO of run eco-4
and its flavour swap), which run signoff-7 signed off (SIGNOFF PASS) with the
snapshot port counted from the clock pin.
The project's own checks still miss on that layout for the clock slew at
the two half buffers of the trunk (68.1 ps against 60 ps at SS) and for
the clock trunk layers (see the README and ``signoff/pending``). Neither
changes the views' timing figures, which come from the extracted layout.

========  ==================================================================
View      Content
========  ==================================================================
Database  the routed OpenROAD database
GDS       the layout, with the fakeram macros as cells that have no drawn
          content, because the kit provides none
LEF       the abstract, with the pins in the order of section 2, supply pins
          on M8 and M9, and obstructions on M1 to M7
Liberty   the block's timing model at the slow, fast and typical corners,
          written without the SDC's driving cells
Netlist   the final Verilog netlist after scan insertion and routing
SPEF      the extracted parasitics at each corner
SDC       the constraints by mode (``func`` and ``scan_shift``) with derates
========  ==================================================================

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

3 Clocks
========

``clk`` carries ``core_clk`` at 1,176 ps. ``aclk`` carries ``axi_clk`` at
2,352 ps and must be divided by two from the same source, with its rising
edges aligned to those of ``clk``, because the paths between the two domains
are timed as synchronous. Inside the block each clock has a tree with
at most 350 ps of insertion (about 260 ps planned), 80 ps of skew and a 60 ps
transition at the slow corner. In the swap-2 layout ``core_clk`` reaches its
registers at 208.6 to 257.2 ps and ``axi_clk`` at 214.9 to 225.0 ps at SS. The two trees are balanced to each other
within 80 ps, counted from the two pins. Any skew between ``clk`` and
``aclk`` at the pins adds to that, and the chip's timing of the block must
include it. In scan shift both pins carry 100 MHz.

The snapshot port is budgeted from the clock pin: its 765 ps outside the
block count from the edge at ``clk``, and the block spends the rest,
insertion included. Its registers sit on an early branch of the
``core_clk`` tree, and ``snap_ready`` comes straight from a register
through one port buffer. The snapshot inputs carry hold buffers inside the
block for the whole insertion at the fast corner, so the CFAR block may
change its outputs right after the edge at ``clk`` (``-min 0`` in the SDC).
The result, AXI and scan port budgets count from the mean clock arrival at
their registers, so a chip that times the block flat must add the block's
mean insertion to those budgets (about 260 ps for ``core_clk`` at SS).

Hold inside the block is repaired with a 12 ps margin in the flow. Flat
timing at a top has read hold inside a block 4 to 6 ps worse than the block
alone, so the block keeps at least 5 ps at its own sign-off in both modes:
+9.9 ps in scan shift and +11.8 ps in the functional mode at FF in run
signoff-6.

4 Resets
========

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
active low and asynchronous, and both edges are synchronized inside. Each can
be asserted and released in any order relative to the other. ``rst_n`` must
stay low for at least 9 ``clk`` cycles and ``aresetn`` for at least 4
``aclk`` cycles, with both clocks running. In scan shift the synchronizers
are bypassed, so both resets must be held high.

5 Power
=======

The supply pins VDD and VSS are the block's M8 and M9 mesh. The block holds
its static IR drop to 2% of the supply per rail, counted from those pins,
with 3.5 mW in each active data bank, 0.8 mW in each header memory and the
logic power of the workload. In a hierarchy the drops of the levels add, so
this 2% is the block's share, and the chip's grid must hold its drop to
the block's pins within the chip's share.

6 Routing
=========

Signals inside the block use M1 to M7 over the whole outline, and M8 and M9
carry only the power mesh. The chip routes no signal across the block below
M8. The clock trees of the block are routed on M6 and M7 down to their last
buffer level.

7 Scan
======

The block has eight scan chains, stitched by location after synthesis. Chain
i runs from ``scan_in[i]`` to ``scan_out[i]``. Each chain input and output
passes an AND gate with ``test_mode``, so in functional mode ``scan_out`` is
low. The scan flops have only an inverted output, so a chain with an odd
number of flops shifts out the complement of what was shifted in; the
lengths are printed by ``scripts/scan_flush.py``. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``aclk``, so no chain changes clock. Shift runs at
100 MHz on both clocks with ``test_mode`` and ``scan_en`` at 1, and the port
delays in shift are 5 ns of the 10 ns period each way. In functional mode
``test_mode`` and ``scan_en`` must be 0. The timed modes are ``func`` and
``scan_shift``.

8 Status
========

The block is not signed off in the requirement's sense, which asks for
``signoff`` to pass and the project's own checks to pass on one
``make signoff`` run from a clean checkout. That run has not been made,
and two own checks miss on the latest layout. The table of targets and
measured results in the README gives the current status.
