=======================================
Horsham-SRDE release notes, 1.1 and 1.2
=======================================

1 What the block is
===================

``srde`` is the super-resolution Doppler estimator of a 4D imaging radar
processor. For every range-Doppler cell that the CFAR detector flags it
takes 64 chirps of complex slow-time samples, forms the 8x8 forward-backward
smoothed real covariance, diagonalizes it by parallel-ordered cyclic Jacobi
and solves real-valued unitary ESPRIT for up to two sources. One 128-bit
result beat leaves per cell, and an AXI4-Lite port holds its configuration,
status and counters. It is one flat ASAP7 block of 240.408 x 171.720 um with
eight 256x64 and two 64x28 fakeram macros, closed at 850 MHz (1,176 ps) at
SS, 0.63 V, 100 C with aging derates.

2 Status of 1.1
===============

1.1 is the layout of run signoff-13, built by one ``make signoff`` from a
clean checkout of commit ``8d14d34``. The target's own ``signoff run
signoff/srde.toml --record`` step ended SIGNOFF PASS with 28 checks
passed, the project's own checks passed on the same layout, the
clock-layer report on the routed and the final database among them (0 of
115 trunk nets with wire below M6), and ``signoff/pending`` holds nothing
open. The release bars (``make release``, ``signoff run
signoff/srde.toml --release``) then ran on the same build from a clean
checkout of commit ``3ef9970``, which holds the run's record:
SIGNOFF PASS with 29 checks passed, the record check among them, which
found the run's 18 main figures within 2% of signoff-13's record (run
release-3).

Its GDS breaks two of the kit's rules that sign-off did not show, M6
bends at the header memory stacks and 21 nm gaps from VSS M3 pads to M3
wires (sections 5 and 7).

Changes from 1.0
----------------

1.0 was the layout of run signoff-12 (commit ``fa98038``), released by
run release-2. 1.1 changes the flow in two places and the RTL and the
constraints not at all:

- The main detailed route and the ECO's route keep at least ten access
  points a pin. In 1.0 the main route landed wires on the M2 bars of
  scan flops where the pin had no access point, and the ECO laid about
  4,900 such nets again so that its router would not stop on them
  (DRT-1231). The ECO of 1.1 routed 659 nets, against 5,529, with no
  stop.
- The views hold SPEF for each corner, where 1.0 held one file for all
  three.

3 Figures of run signoff-13
===========================

Run signoff-13 took 4 h 6 min for ``make signoff`` at 14 threads, of
which 37 min were ``signoff run --record`` at 15 cores.

The memory macros ``fakeram_256x64`` and ``fakeram7_64x28`` have one timing
view only, typical at 0.7 V and 25 C, which the constraints use at every
corner with a 10% cell derate. The timing figures marked *estimate for
memory paths* rest on it wherever a path starts or ends at a macro.

==================================  ==========================================
Item                                signoff-13
==================================  ==========================================
Setup, 1,176 ps at SS with aging    +26.6 ps (func SS), met at SS, TT and FF
                                    in both modes; *estimate for memory
                                    paths*
Hold at FF with aging               +12.0 ps in both modes; *estimate for
                                    memory paths*
``snap_ready`` from the clock pin   +48.8 ps at SS; *estimate for memory
                                    paths*
Snapshot inputs from the clock pin  setup +37.5 ps at SS, hold +23.2 ps
                                    at FF; *estimate for memory paths*
Clock slew, insertion, skew         54.9 ps; core_clk 206.5 to 253.8 ps,
                                    skew 47.3 ps; axi_clk 223.3 to 232.9 ps
                                    (SS, own clock report)
Static IR drop                      VDD 1.22%, VSS 1.14%; 84.5 mW at TT
Routing, DRC, LVS                   0 markers, clean, clean
Die and utilization                 240.408 x 171.720 um, 52.57%
Cells                               101,945 after synthesis, 110,579 placed
SLVT share                          0.13% (145 cells)
Throughput and latency (bench)      2,083 cycles per cell, 3,557 cycles
Coverage, mutants                   99.2% lines, 97.7% branches; 96.7% of
                                    all mutants and 85% of control mutants
                                    caught
Scan chains, reset                  8 chains shift; no control output
                                    unknown after reset
Clock trunk layers                  0 of 115 trunk nets with wire below M6,
                                    on the routed and the final database
==================================  ==========================================

4 Views
=======

``make signoff`` builds the hand-off views from the final database into
``build/srde/views``; none of them is committed. They are the routed
database, the GDS, the LEF abstract with the pins in the order of the
integration notes and the supply pins on M8 and M9, Liberty at the slow,
fast and typical corners, each written in a session of its own, the
netlist without fill, taps or decaps, SPEF at the slow, fast and typical
corners, each extracted in its corner's session, and the SDC of each
mode at each corner written out to read alone. Horsham-SRDE
integration, section 1, describes each, and its section 2 gives the pin
table that the view script checks the abstract and the netlist against.

5 Limits of this release
========================

- The kit's extraction rules hold one set, so the three SPEF files carry
  the same values; only the derates of the SDC and the Liberty corners
  differ between corners.
- The GDS holds the fakeram macros as cells without drawn content, since
  the kit provides none.
- The ECO's count of nets that end a wire on a pin away from its
  preferred access point stays near 1.0's (4,951 after the repair, 4,935
  in 1.0), since it measures from the preferred access point alone.
  Whether each such wire now ends at one of the added access points was
  not read (the other access points cannot be read from Tcl or Python in
  this installation); the ECO's router did not stop on any of them. The
  count is a report, not a check.
- The requirement's estimate of about 50,000 cells stands against
  110,579 in the layout; the specification, section 14, gives the reasons
  by unit.
- The GDS breaks the kit's rules in two ways that sign-off did not show
  (section 7): M6 bends at the 46 supply via stacks over the header
  memories (M6.AUX.3: M6 may not bend), and the VSS grid's M3 pads lie
  21 nm from the signal wires on the next M3 track (M3.S.2: 25 nm from a
  tip to a side). Both were found on the grid stage of the same grid
  scripts (probe grid-1); this release's GDS was not measured, since it
  is not on this machine.

6 Release 1.2
=============

Release 1.2 adds the read-only register QUEUE_PEAK at 0x2C, the largest
queue fill since the core reset or the last CLEAR (Horsham-SRDE
interface, sections 4 and 5), as a functional ECO on the layout of 1.1
(specification, section 17).

6.1 Status of 1.2
-----------------

1.2 is the ECO layout that run signoff-14 built and judged: one ``make
signoff`` in a fresh clone of commit ``a379c5a``, 17:09 to 19:23.
``signoff run signoff/srde_queue_peak.toml --record`` ended SIGNOFF PASS
with 29 checks passed (the frozen check among them; antenna, rebuilt,
levels, faults and record had nothing to judge), ``signoff run
signoff/srde.toml`` beside it ended SIGNOFF PASS for 1.1 with its record
check holding the figures to signoff-13's, and the project's own checks
passed on both layouts. ``signoff/pending`` holds nothing open for either.

The clone's build folder held the 1.1 stages that signoff-13's ``make
signoff`` built from a clean checkout of ``8d14d34``; make kept them, since
the content of their inputs is the same at ``a379c5a``, and built the ECO
from nothing. The ECO's database came out the same file as that of run
qp-4 (the same checksum), which built it on the same 1.1 database an hour
earlier.

Run signoff-15, one ``make signoff`` from a clean checkout of ``eff7a71``
that built both releases, rebuilt 1.1 and passed it again (SIGNOFF PASS,
held to signoff-13's record, every own check passed), but its ECO failed
the frozen check alone: the rebuilt 1.1 differed from signoff-13's in a
few wires, and the frozen table committed from qp-4's lists did not fit
the ECO built on it. Make now writes the table from each build's own
lists. On signoff-15's build, with the table written so by ``make eco-final``
of commit ``2c2f4d6`` (every stage kept), ``signoff run
signoff/srde_queue_peak.toml`` ended SIGNOFF PASS with 30 checks, the
frozen check and the record check among them (run qp-sign-2), and its
release bars passed on the same build (run release-5). The one ``make
signoff`` from a clean checkout with that cure, signoff-17, ran with the
present grid (section 7): its ECO passed the frozen check (16 of 16) and
ended SIGNOFF PASS.

The release bars of the ECO's configuration (``signoff run
signoff/srde_queue_peak.toml --release``) then ran on signoff-14's build
from commit ``60dbf5c``, which holds the record, from 19:23 to 20:01:
SIGNOFF PASS with 30 checks passed, the record check among them, which
found the run's 18 main figures within 2% of the recorded rows (run
release-4).

1.2 has the GDS faults of 1.1 (sections 5 and 7), since the ECO
keeps 1.1's grid.

6.2 Changes from 1.1
--------------------

- The register QUEUE_PEAK at 0x2C: bits 6:0 hold the largest value of
  STATUS bits 6:0 since the core reset or the last CLEAR, 0 to 64, and
  bits 31:7 read 0. It lives in ``core_stats`` beside STEP_MAX and is read
  over the counters' synchronous crossing; a CLEAR wins over an update in
  the same core cycle, and ``aresetn`` alone leaves it as it is. 0x2C no
  longer reads as an unlisted address; 0x30 and above still read 0.
- The ECO, on the routed database of 1.1, added 295 cells (the 7
  ``fill_peak`` scan flops, 265 cells of the cones of those and of the 7
  changed read data bits, 21 repeaters on the queue's fill and 2 hold
  buffers), removed 120 gates of the old read multiplexer, and routed 599
  nets again, 35 of them old nets that the router laid again beside the
  change. No instance of 1.1 moved or changed size; the frozen check holds
  every other instance's place and every other net's wiring on M1 to M9.
- Scan chain 5 grows from 1,582 to 1,589 flops; the other chains keep
  their lengths.
- Cells in the layout: 110,754 (110,579 in 1.1); utilization 52.61%
  (52.57%).
- The RTL, testbench, model, constraints and flow of 1.1 are unchanged:
  the change is ``eco/queue_peak.patch``, applied to a copy.

6.3 Figures of run signoff-14
-----------------------------

==================================  ==========================================
Item                                1.2 (signoff-14)
==================================  ==========================================
Setup, 1,176 ps at SS with aging    +26.5 ps (func SS), met at SS, TT and FF
                                    in both modes; *estimate for memory
                                    paths* (section 3)
Hold at FF with aging               +12.0 ps in both modes; the goal is 5 ps;
                                    *estimate for memory paths*
Data slew                           0 pins over at SS, TT and FF, worst
                                    114.8 ps at FF (a pin of 1.1)
Clock slew, skew                    54.9 ps worst clock slew; core_clk skew
                                    47.2 ps, axi_clk 9.7 ps (SS, own clock
                                    report)
Static IR drop                      1.22% at 84.5 mW at TT
Routing, DRC, LVS                   0 markers, clean, clean
Equivalence, gate simulation        pass, against the patched RTL, on the
                                    new synthesized and the ECO netlists
Throughput and latency (bench)      2,083 cycles per cell, 3,563 cycles into
                                    an empty queue (3,557 in 1.1: the
                                    patched bench's extra register reads)
Coverage, mutants                   99.2% lines, 97.7% branches; 96.7% of
                                    all and 85% of control mutants; the four
                                    survivors are those of 1.1
Scan chains, reset                  8 chains shift on the ECO netlist, chain
                                    5 of 1,589 flops; no control output
                                    unknown after reset, QUEUE_PEAK among
                                    them
Clock trunk layers                  0 of 115 trunk nets with wire below M6
                                    on the ECO's routed and final databases
==================================  ==========================================

6.4 Views
---------

``make signoff`` writes the views of 1.2 from the ECO's final database
into ``build/queue_peak/views``, with the same script and the same set as
1.1 (section 4): the database ``7_final.odb``, the GDS, the LEF, Liberty,
netlist and SPEF at each corner, and the SDC of each mode at each corner.
The pins, their order and layers, the outline, the supply pins and the
port budgets are those of 1.1, and the pin check passed on the ECO's
abstract and netlist (366 signal pins). Each corner's Liberty was written
in a session of its own, as for 1.1. Horsham-SRDE integration, section 9,
lists where the views differ from 1.1's for the chip: the AXI read
address and read data arcs of the Liberty, and the reference pin of the
AXI ports' delays in the SDC. None of the views is committed.

6.5 Limits of 1.2
-----------------

- The limits of 1.1 (section 5) hold for 1.2 as well.
- The testbench does not tell a CLEAR that wins over a same-cycle rise of
  the queue fill from one that loses: a copy of the RTL in which the
  update wins passes every run (Horsham-SRDE design review, row Q8). The
  priority shows at the ports only when the fill rises for exactly the
  clear's core cycle and falls in the next. A proof on the register in
  ``core_stats`` covers it and fails that copy (run prove-1), but it takes
  the core-side clear pulse as given.
- 1.2 was signed off with 1.1's stages kept from an earlier clean build
  (section 6.1). The single ``make signoff`` from a clean checkout that
  rebuilt both (signoff-15) failed the ECO's frozen check. The one with
  the frozen table written from the build (signoff-17) passed it, but
  with the present grid, so it built new layouts rather than 1.2's
  (section 7).
- A rebuild of 1.1 from the same commit is not bit-exact: the early clock
  branch's sinks can be connected in another order (Horsham-SRDE design
  review, row Q17), so a rebuilt 1.2 can differ from the handed-over one
  in a few wires near the change.

7 Layouts with the present grid
===============================

The grid scripts that built 1.1 and 1.2 copied two via shapes onto each
supply via stack over the header memories without the M6 pad that the
grid generator lays over every other stack, so the merged M6 of each of
those 46 stacks is a cross; and they placed the VSS M3 pads 3 nm off an
M3 track, 21 nm from a signal wire on the next one. ``signoff``'s DRC
reads only some windows of this die, and the flow's deck reports no
marker of the M1-M3 gap rules at short edges, so neither showed.

The flow now lays one M6 pad, the bounding box of both vias' M6, over
each header stack, and the M5 straps at an offset of 0.309 um, which
puts the pads 12 nm (VSS) and 24 nm (VDD) past a track. The project's
own measurement ``scripts/wire_rules.py`` reads the whole GDS for bends
on M4 to M7, gaps at short edges on M2 and M3, and tip-to-tip gaps on
M4 to M7.

Run signoff-17, one ``make signoff`` from a clean checkout of commit
``07a9c6f`` (record ``runs/signoff-16.rst``), built 1.1 and the ECO with
it:

- ``signoff run`` ended SIGNOFF PASS for both configurations, 28 checks
  each (the clone had no locked limits beside it, so the lock check had
  nothing to compare): setup +30.5 ps and hold +12.0 ps in 1.1, +30.4 ps
  and +11.9 ps with the ECO, *estimates for memory paths*; 1.1 within 2%
  of signoff-13's record on its 18 main figures.
- On the whole GDS of both: no bend on M4 to M7 and no gap under its
  rule on M2 or M3.
- Misses, listed in ``signoff/pending``: 34 M4 tips on adjacent tracks in
  each GDS lie 12 or 24 nm from the M4 pad of a grid M2-M5 stack, where
  M4.S.3/S.4 asks 40 nm; and the trunk layer report finds M5 on one clock
  trunk net, ``clk_tap_27_net`` (a 3.092 um stub, over the 2.0 um limit,
  and 0.320 um joining no pin), on the routed and final databases of
  both. No cure for either was tried.
- Clock: worst clock slew 57.0 ps at SS, core_clk insertion 203.9 to
  258.5 ps with 54.6 ps of skew, axi_clk 222.8 to 233.2 ps (1.1, own
  clock report).

Run signoff-16, the same content built in a working copy with synthesis,
floorplan and grid kept, ended the same way (29 checks each, the lock
among them), with 35 and 38 M4 tips and ``clk_tap_60_net`` (2.176 um of
M5) as the trunk net off M6 and M7. The DRC draw that covers the first
of the bends found on the old layout passed on both of its layouts (runs
drc-1 and drc-2).

Every detailed route after the trunk stage now holds the trunk nets as
fixed metal. Run signoff-18, one ``make signoff`` from a clean checkout
of commit ``62359df`` (record ``runs/signoff-18.rst``), built 1.1 and the
ECO that way: the trunk layer report passed on the routed and final
databases of both, but ``signoff`` failed both on their routing and drc
checks, six corner-to-corner gaps on M2 to M4 between trunk stubs and
signal wires, which the router does not check against held nets; 27
other checks passed in each, setup +27.7 ps and hold +12.0 ps in 1.1,
+27.5 ps and +11.9 ps with the ECO. The flow now ends
each held route with a mending route that holds nothing (commit
``86235f8``); no layout of it has finished.

These layouts are not released: the release bars were not run on them,
and the misses are open. Their views are built by ``make signoff``
as for 1.1 and 1.2 (sections 4 and 6.4).
