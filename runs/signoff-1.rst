==========================================
signoff-1: the first whole sign-off run
==========================================

The whole ``signoff run signoff/srde.toml --record`` was made on the layout
of run route-1 after the final stage (fill with 612,211 fillers of the three
flavours) and the KLayout stream (726,437 instances of 190 cells, the two
fakeram macros as empty black boxes). The ECO stage was not run on this
layout, because detailed routing ended too late in the session for another
routing pass, so the final stage read the routed database directly, from a
scratch copy of the project whose stage folder the run took with
``-D stages=...``. Both modes ran at SS, TT and FF with the aging derates.
Every check but one ended within 39 minutes at twelve jobs. The routing
check, which reruns the router's checker tile by tile, took 55 minutes: its
first tiles showed markers (70, 90 and 43 around (150, 55) um, mostly M2
end-of-line keep-out) that went away when it checked those tiles again in
smaller parts, and it ended with 0 opens, 0 shorts and the one M4 spacing
marker that the router had left. The run ended with the verdict FAIL and
wrote ``runs/signoff.csv`` (``--record``), whose figures are this run's.
(The end of the run was read in its report after the session in which it
was started; the first version of this record called it unfinished.)

The pending list in force when the run started still held rows for
structure, antenna, placement, equivalence, crossings, grid, gatesim,
power, macros, parasitics, corners, clocks, sdc, constrained and
exceptions, from before any routed database existed. Each of those checks
passed every item of its own and failed only the item that reports a
pending row with nothing under it. Those rows are now removed. The checks
that failed on their own items are listed below.

==============  ===================================================================================
Check           Result
==============  ===================================================================================
slack           setup met in both modes at every corner; hold misses by 0.4 ps in func at FF
                (2 endpoints, chain link in ``normalize``) and by 10 to 14 ps in scan_shift at SS,
                TT and FF at ``scan_in[6]`` to ``statistics/stray_beats[26]/SI``
electrical      261 pins over the 120 ps data slew at SS (80 at FF), worst 238 ps at the inputs of
                the scan enable tree's second level (``scan_enable_2_21_buffer/A``)
drc             154 markers of M6.W.2 (maximum vertical M6 width 640 nm) near (138, 137) um, which
                stock blocks do not break
rtl             1,828 of 9,544 register next states differ from the RTL and 16 memory inputs of
                ``queue/bank[4]`` and ``bank[1]``; 1,632 RTL registers and 1,618 netlist registers
                have no partner by name
ir              6.24% on VDD and 5.74% on VSS (43.7 and 40.2 mV) at 89.6 mW of workload power,
                against 2%, worst at ``queue/header_high`` (30.3, 82.9) um
routing         1 M4 spacing marker, ``queue/header_low_read[0]`` against the abutting memory
                ``queue/header_high`` at (23.02, 85.85) um; 0 opens and 0 shorts in 109,311 nets
==============  ===================================================================================

The hold misses in scan_shift are at one chain input whose first flop is
clocked late. The flow repairs shift hold with the functional budgets and
both enables set, which gave 5 ps of margin on placement estimates but
not on extracted parasitics. The func miss is 0.4 ps on a chain link. The
scan enable tree is held constant by case analysis in the flow's repair
sessions, so ``repair_design`` never sized it; it needs to be repaired
with the case analysis lifted, as placement does. The M6 width markers lie
on the grid's via stacks from M5 to M8: the markers are 0.054 um wide and
0.99 um tall, the M6 pad of pdngen's 13-cut V5 array across the 1 um M8
strap (read from the database's via definitions), while M6.W.2 allows
640 nm. The static drop is worst at the two header memories, which sat
between M8 pairs 21.6 um apart (73.9 and 95.5 um) and drew their current
through about 10 um of 0.12 um M5; the worst standard cells, just below
them, read 3%, and all but 500 cells read under 2%. The RTL comparison matches registers by name, and
synthesis renamed the registers of the ESPRIT CORDIC and merged or renamed
the slot bits of ``result.estimate``; the final netlist was proved equal to
the synthesized one (equiv passes), and the gate-level bench passes on both.

The project's own checks were run on the same layout, with parasitics
extracted by the view stage::

    clock_report  slow  worst slew 71.1 ps at clkbuf_4_5_0_clk_tap_63_net/A, 30 pins over 60 ps
                        core_clk 241.5 .. 276.5 ps, mean 255.5, skew 35.0 ps
                        axi_clk  256.7 .. 261.8 ps, mean 259.1, skew  5.1 ps
    clock_report  fast  worst slew 65.1 ps, 12 pins over; core_clk 149.4 .. 179.1 ps, skew 29.7 ps
    clock_layers  FAIL 170 of 216 trunk nets have wire below M6 (most under 1 um between
                  adjacent buffers; clk_trunk_1_2_net 129 um on M4 and M5)
    check_floorplan --final  utilization 52.59%, SLVT 1.07%, chains pass;
                  FAIL 246 port pins off their tracks
    scan_flush    PASS, chains of 1,577 (six), 1,578 and 85 flops, 361 s
    reset_x_check PASS (CI)

The slew misses sit on the nets from each tap's subtree root to its leaf
buffers and on the centre net, as in run cts-3. Insertion and skew meet
350 ps and 80 ps, and the two clocks' means are 3.6 ps apart at SS.

The measured areas and the outline of this layout are listed below, from
the run's placement figures.

=========================================  ====================
Item                                       Value
=========================================  ====================
Standard cells (no fill, taps aside)       14,699 um2
Taps                                       139 um2
Macros, 8 x 256x64 and 2 x 64x28           5,793 um2
Core                                       234.36 x 167.40 um, 39,232 um2
Die, 1.4:1                                 240.41 x 171.72 um, 41,283 um2
Utilization (cells, taps, macros / core)   52.59%
Placed cells                               109,451 (SLVT 1,176)
=========================================  ====================

These figures are from the final mode of the floorplan check, which counts
as the sign-off's placement check does.
