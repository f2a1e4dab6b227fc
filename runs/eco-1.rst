===========================================
eco-1: the ECO stage on the route-1 layout
===========================================

The ECO stage was run for the first time on the routed database of
route-1, with parasitics extracted from it, at eight threads in a copy of
the project (``flow/eco.tcl`` as in commit ``686fdd9``). The stage's report
reads::

    Before                          After, repaired nets estimated
      Setup WNS     2.6 ps            Setup WNS     2.6 ps
      Hold WNS     -1.2 ps            Hold WNS      5.0 ps
      Slew misses   261               Slew misses    51

    Changed cells                131
    Port pins moved onto tracks  360
    Trunk nets off M6-M7         170
    Rerouted nets                671

Repair added 25 buffers in 20 nets for slew and resized one cell, added 103
hold buffers at both corners and 2 more for shift hold at ``scan_in[6]``.

Three earlier attempts stopped in detailed routing with DRT-1231 on
``jacobi/register_file/a_word[1][460]/SE``, a pin of the net
``scan_enable_1_485_net``, which the ECO had not touched. Padding the
changed cells and leaving the scan enable tree out of the repair changed
nothing. The stage now captures the router's log and, for each pin named in
DRT-1231, destroys the wires of that pin's net as well and routes again. In
this run the second attempt stopped in its third pass on
``estimator/cordic/y[20]/SI``, and the third attempt ran all 64 passes. The
stage took 135 minutes and about 37 GB.

The router ended with 526 markers: 174 end-of-line keep-out, 165 shorts,
147 spacing, 21 end-of-line spacing, 17 cut spacing and 2 cut shorts. They
are spread over the core, with 70 in the 20 um square at (40, 60) um. The
stage also moved the supply pins, since its pin loop did not skip them, and
left VDD and VSS with one M8 pin each (the final floorplan check failed on
that). The loop now skips the supply pins. The layout is therefore not a
candidate for sign-off, and no whole ``signoff run`` was made on it.

After the final stage, ``signoff run --only slack,electrical,clocks`` gave
the figures below. ``clocks`` passed all 16 items, and the run's figures were
2.5 ps of setup slack and 4.4 ps of hold slack.

===========  ===========================================  ===========================================
Check        signoff-1 (route-1, no ECO)                  eco-1
===========  ===========================================  ===========================================
slack        hold -0.4 ps func FF, -10.2 to -13.9 ps      met, setup and hold, both modes, SS, TT, FF
             scan_shift at ``scan_in[6]``                 (setup +2.5 ps, hold +4.4 ps)
clocks       passed                                       passed, 16 of 16 items
electrical   261 pins over 120 ps at SS, worst 238 ps     51 pins over at SS (20 at FF), worst 238 ps
                                                          at ``scan_enable_2_21_buffer/A``
===========  ===========================================  ===========================================

The own checks on the same layout:

- clock report, SS, ``func``, extracted parasitics: worst 73.7 ps at
  ``clkbuf_4_5_0_clk_tap_63_net/A``, 36 pins over 60 ps; core_clk 242.3 to
  276.7 ps (skew 34.4 ps), axi_clk 256.7 to 261.8 ps. This is the tree of
  cts-3; the split subtree roots of cts-4 are not in this layout.
- clock layers: 167 of the trunk nets still have wire below M6 after their
  reroute (170 before), so rerouting does not move them.
- final floorplan check: utilization 52.62%, SLVT 1.08%, port pins on
  their tracks; failed on the supply pins as above.

The scan enable tree stays over the slew limit, because the ECO no longer
sizes it; the global route stage now does (commit ``17fb58c``), which no
routed layout has yet.
