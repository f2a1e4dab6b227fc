===========================================================================
Runs grid-1, grid-2, deck-1, gcd-1, signoff-16, drc-1, drc-2 and signoff-17
===========================================================================

The final GDS of release 1.1 and of the QUEUE_PEAK ECO, as the flow of
commit ``6131daf`` builds them, break the kit's rule M6.AUX.3 (M6 may not
bend) at (23.821, 82.910), (28.187, 83.410) and (32.653, 89.534) um and
further places. ``signoff``'s DRC did not show it, since its deck reads
only some windows of a die this size. The runs below found the cause, a
second fault of the same grid that the flow's deck does not report (gaps
at short edges on M3), and built and judged both layouts with the cure.

Probes grid-1 and grid-2: the supply grid alone
===============================================

The grid stage's database was read in OpenROAD, every supply wire shape
and via layer shape written out by layer, and each layer's shapes merged
in KLayout, so that a shape that is not a rectangle after merging is a
bend.

- grid-1, the grid of commit ``6131daf``: 46 merged M6 shapes are not
  rectangles, 23 on VDD and 23 on VSS, all at the via stacks of the
  header memory straps (``flow/header_straps.tcl``). Each stack lands a
  V5 via whose M6 enclosure is 46 x 522 nm and a V6 via whose M6
  enclosure is 54 x 500 nm at the same place; merged, the two make a
  cross. The grid generator lays a 54 x 522 nm M6 rectangle over every
  stack of the core grid, which covers both; the header straps copied
  the two vias without it. The VSS grid's M3 pads (90 x 34 nm, at the
  M2-M5 stacks on the rails) had their centres 3 nm past an M3 track,
  so a signal wire on that track passes 21 nm from the pad's end, where
  rule M3.S.2 asks 25 nm from a tip to a side.
- grid-2, the grid of commit ``44193c5``: no merged shape on M1 to M9 is
  other than a rectangle. The header stacks carry one M6 pad each, the
  bounding box of both vias' M6, and with the M5 straps at an offset of
  0.309 um the 11,131 VSS pads lie 12 nm and the 11,114 VDD pads 24 nm
  past a track, which leaves the signal wire on that track at least
  25 nm from the pad.

Probe deck-1: the flow's deck on small layouts
==============================================

The flow's own DRC deck (the platform's KLayout deck) was run on small
GDS files drawn for the purpose: two M2 or M3 wires with a 10 nm side
gap, and wire ends 20 to 28 nm apart. It reported no marker of rules S.1
to S.5 of the M1-M3 table on any of them. Each of those rules selects
edges by length and drops a marker that touches an edge of another
length class; a marker between two wires touches the wires' ends, so
every marker is dropped. ``signoff``'s DRC did not report them either.
The project therefore measures those gaps itself on the whole GDS
(``scripts/wire_rules.py``, below).

Probe gcd-1: the platform's example design
===========================================

The flow's example design ``gcd`` was built on ASAP7 in a scratch folder
outside the project, only to see whether the M3 gap comes from the
platform's grid. ``scripts/wire_rules.py`` on its GDS: 8 misses of
M3.S.2, each 21 nm between a grid M3 pad and an M3 wire, as in grid-1.

Run signoff-16
==============

``make signoff`` at 14 threads in the working copy whose flow, scripts
and Makefile held the content of commit ``44193c5``, from 20:33:55 to
23:13:06 (2 h 39 min). It was not a clean checkout: synthesis and the
floorplan were kept by content from builds of the same inputs on this
machine earlier that day, and the grid stage from a build of the same
content 27 s before the run started; every stage from placement on was
built in this run.

===================================  ==========  ===========================================
Stage                                Time        Figures
===================================  ==========  ===========================================
Placement                            1,199 s
Clock tree                           300 s
Global route                         439 s
Trunk stage                          528 s       117 trunk nets; 4 below M6 after the first
                                                 pass, 0 after the second, 0 markers
Detailed route                       1,292 s     29,368 markers after the first pass, then 0
Extraction                           37 s
ECO of 1.1                           809 s
Extraction after the ECO             40 s
Flavour swap                         91 s
Fill and final database              16 s
Views                                8 min       to 22:01
1.1 ``signoff run`` (8 jobs)         33 min      22:01 to 22:34, beside the ECO build:
                                                 **SIGNOFF PASS, 29 checks**, the record
                                                 check 18 of 18 within 2% of signoff-13
1.1 own checks                       8 min       22:34 to 22:42: wire rules and both trunk
                                                 layer reports fail (below)
ECO synthesis and cones              260 s
ECO layout                           1,484 s
ECO extraction and repair            849 s
ECO fill and views                   8 min       to 22:53
ECO ``signoff run --record``         20 min      22:53 to 23:13: **SIGNOFF PASS, 29 checks**,
                                                 the frozen check 16 of 16
ECO own checks                       8 min       22:53 to 23:01, beside it; wire rules and
                                                 both trunk layer reports fail (below)
===================================  ==========  ===========================================

The target ended with ``signoff: 6 failed``, the six own checks below. Its
verdict lines::

    SIGNOFF PASS srde_queue_peak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of ``signoff`` (report.json of each run):

=======================  ==================  ==================
Figure                   1.1                 ECO
=======================  ==================  ==================
Setup (func SS)          +30.5 ps            +30.3 ps
Hold (FF, both modes)    +12.0 ps            +11.7 ps
Power at TT              84.48 mW            84.47 mW
Static IR drop           1.22%               1.22%
Cell area                14,696 um2          14,714 um2
Placed cells             110,613             110,788
Wire                     523,800 um          525,225 um
Utilization              52.58%              52.63%
ECO change               n/a                 295 cells added, 120 removed,
                                             0 moved or resized, 592 nets
                                             routed again
Stock DRC markers        30,882 in 16        30,918
                         rules, not judged
=======================  ==================  ==================

The ECO's ``--record`` wrote its rows into ``runs/signoff.csv``; they were
not committed, since the record holds the figures of the released 1.2
(signoff-14).

Own checks
----------

Passed on both layouts: the clock report at SS and FF in both modes
(1.1: worst clock slew 57.0 ps at SS, core_clk 203.9 to 258.5 ps with
54.6 ps of skew, axi_clk 222.8 to 233.2 ps with 10.3 ps; ECO: 57.1 ps,
core_clk skew 54.3 ps, axi_clk 10.3 ps), the final floorplan (SLVT 147
cells, 0.13%), the scan flush (8 chains; chain 5 of 1,589 flops in the
ECO) and the four-state reset check (QUEUE_PEAK reads 0 in the ECO).

Failed on both layouts, and listed in ``signoff/pending``:

- The trunk layer report on the routed and on the final database, one
  net::

      FAIL  clk_tap_60_net: 2.176 um below M6 (M5 2.176), joining no pin
      clock_layers: FAIL 1 nets

  The trunk stage laid ``clk_tap_60_net`` on M6 and M7 with 0 markers.
  The detailed route of the whole design laid its part between y = 134.5
  and 140.2 um again (the M7 wires at x = 185.552 and 185.616 um and the
  M6 jogs between them) and took M5 at x = 185.580 um from y = 137.424
  to 139.600 um. This run's clock tree differs from signoff-15's (117
  trunk nets against 115), whose layouts kept every trunk net on M6 and
  M7; which difference made the router move this net was not found. No cure was tried.

- The wire rules on the final GDS (1.1; the ECO's has the same lines but
  38 misses on M4.S.3/S.4, 16 at 12 nm and 22 at 24 nm)::

      M2.S.1: 0   ... M3.S.5: 0   (all ten M2 and M3 lines)
      M4.AUX.3 bends: 0
      M4.S.2: 0
      M4.S.3/S.4: 35 MISS, smallest gap 12 nm (rule 40 nm); at (170.983, 149.883); (170.983, 154.203); (176.261, 157.917); (133.183, 149.883); (149.261, 103.917)
      M5.AUX.3 bends: 0   ... M7.S.3/S.4: 0   (all nine M5 to M7 lines)
      wire_rules: FAIL, 35 misses (build/srde/stages/6_final.gds, whole die)

  The bends are gone on every layer, the three places named above among
  them, and no M2 or M3 gap is under its rule. The 35 M4 gaps (16 at
  12 nm, 19 at 24 nm) each lie between the 104 x 24 nm M4 pad of a grid
  M2-M5 stack on a rail and the end of a signal wire on the track beside
  it: a KLayout query of the merged M4 shapes at each gap found such a
  pad in all 35 (and in all 38 of the ECO's). The router is given M4's
  end-of-line spacing on one track only, and ``signoff`` lists the
  adjacent-track rule among those that stock blocks break and does not
  judge it. No cure was tried. The layouts before this run were not
  measured for it (their GDS files are not on this machine), but their
  grid stacks had the same M4 pads.

The wire rule measurement was also seen to fail on bad inputs: its tests
draw one bend or gap of each kind tested (M6 bend, M2.S.3, M2.S.4,
M3.S.2, M6.S.3/S.4, M7.S.2) on small layouts, and a file that can't be
read or lacks a layer, and each fails.

Runs drc-1 and drc-2: DRC draws at seed 6
=========================================

``signoff run CONFIG --only drc --seed 6`` on signoff-16's layouts draws
the windows that cover the first of the places named above. The same
draw was not run on the earlier layouts, whose GDS files are not on this
machine.

- drc-1, 1.1 (``signoff/srde.toml``, 2 jobs): PASS, 3 of 3 items, 1,768 s; the
  deck ran on 90 of the die's 450 windows; 28,643 markers in 16 rules
  that stock blocks break too, not judged.
- drc-2, ECO (``signoff/srde_queue_peak.toml``, 4 jobs): PASS, 3 of 3 items,
  953 s; 90 of 450 windows; 28,716 markers in the same 16
  rules, not judged.

Run signoff-17: ``make signoff`` from a clean checkout
======================================================

``git clone`` of commit ``07a9c6f`` (this grid, the wire rule
measurement, and the documents of signoff-16) into an empty folder, with
``build`` a link to an empty folder, then a plain ``make signoff`` at 14
threads, from 04:38:17 to 07:36:58, 2 h 58 min. The folder had no
locked limits beside it, so ``signoff``'s lock check had nothing to
compare (not applicable) and each configuration counted 28 checks.

===================================  ==========  ===========================================
Stage                                Ended at    Figures
===================================  ==========  ===========================================
Synthesis and floorplan              04:42       101,945 cells
Grid                                 04:44
Placement                            05:06
Clock tree                           05:11       the same clock figures at SS as signoff-16's
Global route                         05:19
Trunk stage                          05:30       117 trunk nets; 4 below M6 after the first
                                                 pass, 0 after the second, 0 markers; the
                                                 same marker counts as signoff-16's
Detailed route                       05:56       29,369 markers after the first pass, then 0
ECO of 1.1, flavour swap, final      06:15
Views                                06:26
1.1 ``signoff run`` (8 jobs)         06:56       **SIGNOFF PASS, 28 checks**, the record
                                                 check 18 of 18 within 2% of signoff-13
ECO layout, repair, final            07:08
ECO ``signoff run --record``         07:37       **SIGNOFF PASS, 28 checks**, the frozen
                                                 check 16 of 16, goals 9 of 9
===================================  ==========  ===========================================

The target ended with ``signoff: 6 failed``, the same six own checks as
in signoff-16. Its verdict lines::

    SIGNOFF PASS srde_queue_peak: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: 1.1 setup +30.5 ps, hold +12.0 ps, 84.48 mW, 14,696 um2 of
cells, 523,820 um of wire, 110,614 placed cells; the ECO setup +30.4 ps,
hold +11.9 ps, 295 cells added, 120 removed, 590 nets routed again.
The clock report, the final floorplan (SLVT 148 cells, 0.13%), the scan
flush and the four-state reset check passed on both layouts.

Own checks that failed, on both layouts:

- Wire rules: 34 M4 tips on adjacent tracks under 40 nm in each final
  GDS (16 at 12 nm, 18 at 24 nm), each beside the M4 pad of a grid
  stack; every other line 0, with no bend and no M2 or M3 gap::

      M4.S.3/S.4: 34 MISS, smallest gap 12 nm (rule 40 nm); at (170.983, 149.883); (170.983, 154.203); (176.261, 157.917); (133.183, 149.883); (149.261, 103.917)
      wire_rules: FAIL, 34 misses (build/srde/stages/6_final.gds, whole die)

- Trunk layers, on the routed and final databases of both: another net
  than in signoff-16::

      FAIL  clk_tap_27_net: 0.320 um below M6 (M5 0.320), joining no pin
      FAIL  clk_tap_27_net: stub to clk_tap_27_leaf_6/A is 3.092 um, over 2.0 um
      clock_layers: FAIL 1 nets

  The trunk stage's database holds no M5 wire over 0.2 um on this net; the detailed route
  laid 3.1 um of M5 on it at x = 127.884 and 127.980 um, from y = 127.696
  to 130.832 um. ``clk_tap_60_net``, which missed in signoff-16, passed.
  The trunk stage gave the same marker counts in both runs and the main
  route's first pass differed by one marker, so which trunk net the
  router moves is not stable from one build to the next.

The ECO's ``--record`` rows were not committed, for the reason given
for signoff-16.

The layout picture of 1.1 (supply straps hidden):

.. image:: images/signoff-16.jpg
   :width: 100%
