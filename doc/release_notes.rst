=====================================
Horsham-SRDE release notes, 1.0 draft
=====================================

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

2 Status of 1.0
===============

1.0 is not released. The release bars (``signoff run signoff/srde.toml
--release``) allow nothing open, and one item of the requirement is still
open: the clock trunks are on M6 and M7 alone on 114 of 115 trunk nets,
and one net (``clk_trunk_2_1_net``) carries a jog of 0.128 um on M5 in the
project's layer report. These notes describe the candidate built by run
signoff-9, which is one ``make signoff`` from a clean checkout of commit
``579fc83``.

3 Figures of run signoff-9
==========================

Run signoff-9 took 2 h 54 min at 14 threads, with ``signoff`` at 15 cores,
and ended SIGNOFF PASS with 28 checks passed.

==================================  ==========================================
Item                                signoff-9
==================================  ==========================================
Setup, 1,176 ps at SS with aging    +22.9 ps (func SS), met at SS, TT and FF
                                    in both modes
Hold at FF with aging               +10.2 ps in both modes
``snap_ready`` from the clock pin   +49.3 ps at SS
Snapshot inputs from the clock pin  setup +39.4 ps at SS, hold +23.4 ps at FF
Clock slew, insertion, skew         55.0 ps; core_clk 206.4 to 253.7 ps,
                                    skew 47.4 ps; axi_clk 222.7 to 232.7 ps
                                    (SS, own clock report)
Static IR drop                      VDD 1.22%, VSS 1.14%; 84.5 mW at TT
Routing, DRC, LVS                   0 markers, clean, clean
Die and utilization                 240.408 x 171.720 um, 52.56%
Cells                               101,945 after synthesis, 110,543 placed
SLVT share                          0.13%
Throughput and latency (bench)      2,083 cycles per cell, 3,557 cycles
Coverage, mutants                   99.2% lines, 97.7% branches; 96.7% and
                                    85% of control mutants caught
Scan chains, reset                  8 chains shift; no control output
                                    unknown after reset
Clock trunk layers                  1 of 115 trunk nets with wire below M6
                                    (miss: 0.128 um on M5)
==================================  ==========================================

4 Views
=======

``make signoff`` builds the hand-off views from the final database into
``build/srde/views``; none of them is committed. They are the routed
database, the GDS, the LEF abstract with the pins in the order of the
integration notes and the supply pins on M8 and M9, Liberty at the slow,
fast and typical corners, the netlist without fill, taps or decaps, the
extracted SPEF, and the SDC of each mode at each corner written out to read
alone. Horsham-SRDE integration, section 1, describes each, and its section
2 gives the pin table that the view script checks the abstract and the
netlist against.

5 Open items
============

- Clock trunks on M6 and M7 only. The requirement asks for a clean
  clock-layer report from the routed database. Five attempts have missed
  it; the best, the trunk stage of signoff-9, leaves one net with a jog
  of 0.128 um on M5 beside a buffer whose input net lands its via stack
  on the M6 track that the net runs along. ``signoff/pending`` gives the
  causes found (runs, record signoff-9). A probe that blocks that jog in
  the trunk stage's second pass cleared it on the trunk pass (trunks-7);
  it has not yet run through a full ``make signoff``.
- The cause of the router's DRT-1231 stops (wires ending on a pin's M2
  shape away from its access points) is not fixed at the main route: the
  ECO lays those nets again whenever it routes (4,936 nets in eco-7).
