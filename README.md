# Horsham-SRDE

Horsham-SRDE (`srde`) is the super-resolution Doppler estimator of a 4D
imaging radar processor. For every range-Doppler cell that the CFAR detector
flags it takes 64 chirps of complex slow-time samples, forms the 8x8
forward-backward smoothed real covariance, diagonalizes it by parallel-ordered
cyclic Jacobi, and solves real-valued unitary ESPRIT for up to two sources.
One 128-bit result beat leaves per cell. It is one flat ASAP7 block with eight
256x64 and two 64x28 SRAM macros, closed at 850 MHz (1,176 ps) at SS, 0.63 V,
100 C with aging derates.

**Status: releases 1.1 (run signoff-13) and 1.2 (the QUEUE_PEAK ECO,
run signoff-14) were signed off and handed over, but their GDS breaks the
kit's rule M6.AUX.3 (M6 may not bend) at the supply via stacks over the
header memories, and their grid's VSS M3 pads lie 21 nm from the signal
wires on the next M3 track (M3.S.2 asks 25 nm).** `signoff`'s DRC did not
show either: its deck reads only some windows of this die, and the
flow's deck drops every marker of the M1-M3 gap rules at short edges.
Both faults were found on the grid stage of commit `6131daf`, whose grid
scripts built those releases (probe grid-1); the released GDS files are
not on this machine and were not measured.

The flow now lays one M6 pad over each header memory stack and the M5
straps at an offset of 0.309 um, and `scripts/wire_rules.py` measures the
bends and the gaps at short edges on the whole GDS. Run signoff-17, one
`make signoff` from a clean checkout of commit `07a9c6f` (2 h 58 min),
built 1.1 and the ECO with it: **SIGNOFF PASS for `signoff/srde.toml` and
`signoff/srde_queue_peak.toml` (28 checks each; the clone had no locked
limits beside it, so the lock check had nothing to compare), and on the
whole GDS no bend and no M2 or M3 gap under its rule.** On those layouts
the detailed route laid M5 on one clock trunk net after the trunk stage
had kept it on M6 and M7 (`clk_tap_27_net`, a 3.092 um stub where the
limit is 2.0 um), so the clock-layer report failed.

**Every detailed route after the trunk stage now holds the trunk nets**
(`flow/held_route.tcl`): the design is routed in a fresh session, read
from DEF, with each trunk net a special net of its own wiring, and the
other nets' wiring is taken back. **The last finished layout is run
signoff-18, one `make signoff` from a clean checkout of commit `62359df`
(`runs/signoff-18.rst`):** the clock-layer report passed on the routed
and the final database of 1.1 and of the ECO, but **`signoff` failed
both on six corner-to-corner gaps** (M2-M4, routing and drc) between
trunk stubs and signal wires, which the router does not check against a
held net's shapes. Commit `86235f8` ends each held route with a
mending route that holds nothing; on the held route's database of the
working copy (route-14, the content of signoff-18's route stage; probe
mend-1) that route left 0 markers and the clock-layer report passed,
as it did after the route stage of the present flow (route-15), but
**no layout of the present flow has been
built or signed off yet**, so nothing here is signed off beyond
signoff-17's layouts (with their trunk layer miss) and the released
1.1 and 1.2. The M4 tips on adjacent tracks (31 and 30 in signoff-18's
GDS, 34 in each of signoff-17's) lie 12 or 24 nm from the M4 pad of a
grid stack, where M4.S.3/S.4 asks 40 nm, and stand in `signoff/pending`.
In signoff-17, setup is +30.5 ps and hold +12.0 ps in 1.1, setup
+30.4 ps and hold +11.9 ps with the ECO, met in both modes at SS, TT and
FF (estimates for the memory paths, as the next section says).

Before that, a `make signoff` from a clean checkout that builds both in
one run (signoff-15, commit `eff7a71`, 4 h 7 min) rebuilt 1.1 and passed
it again, held to signoff-13's record, but the ECO failed the frozen
check there, since the committed frozen table did not fit the rebuilt
1.1 (`runs/signoff-15.rst`). Make now writes the table from each build's
own lists, with a 2 um bound on old nets laid again beside the change;
the ECO configuration passed with it on signoff-15's build (qp-sign-2,
release-5), and in signoff-16 and signoff-17.

`make signoff` builds the 1.1 database from the frozen RTL, testbench,
constraints and flow, then builds the ECO from `eco/queue_peak.patch`
applied to a copy under `build/queue_peak`.

The ECO (runs qp-4 and signoff-14, which built the same database) copied
the cones of the 7 new and 7 changed registers (265 cells) from the
patched netlist into the 1.1 database, removed 120 gates of the old
cones, laid 21 repeaters on the queue's fill where the new logic reads it
195 um away, placed the change beside `core_stats` and `axi_regs` with
no instance of 1.1 moved or resized, stitched the new flops into chain 5
and routed 599 nets again (35 of them old nets that the router laid again
beside the change). The first layout of the change (qp-3) missed the data
slew limit on the fill's wire; `runs/qp-3.rst` and `runs/qp-4.rst` give
the cause and the cure.

![srde after the QUEUE_PEAK ECO (run qp-4); the change lies at the top right, under the AXI pins, and runs/qp-4.rst shows it close up](runs/images/qp-4.jpg)

## Targets and results

Both memory macros, `fakeram_256x64` and `fakeram7_64x28`, have one timing
view only, typical at 0.7 V and 25 C. The constraints use it at the slow
and the fast corner with a 10% cell derate (the setup aging derate added
at the slow corner) and take its setup and hold times as given, so every
path into or out of the ten macros is timed on it. The timing figures
below are marked *estimate for memory paths* for that reason.

The ECO's own targets, as the `make signoff` of run signoff-14 measured
them at commit `a379c5a`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup in both modes | met | +26.5 ps (func SS), *estimate for memory paths* | signoff-14 |
| Hold in both modes | 5 ps at least | +12.0 ps (func and scan_shift FF), *estimate for memory paths* | signoff-14 |
| Instances of 1.1 moved | none | 0 moved, 0 resized | signoff-14 (`frozen`, `goals`) |
| Cells added or removed, nets routed again | as few as the change needs | 295 added (265 cone cells, 7 registers, 21 repeaters, 2 hold buffers), 120 removed, 599 nets (35 of them old nets beside the change) | signoff-14 (`goals`), qp-4 |
| Frozen table | every other place and wire as in 1.1 | all 16 items pass, with every listed name matching a change | signoff-14 (`frozen`, table from qp-4's lists); on signoff-15's rebuilt 1.1 only with the table written from its own build (qp-frz-4) |
| Data slew | 120 ps | 0 pins over at SS, TT and FF, worst 114.8 ps (an old pin of 1.1) | signoff-14 |
| Own checks on the ECO | pass | clock report at every corner and mode (worst clock slew 54.9 ps, core_clk skew 47.2 ps, axi_clk 9.7 ps at SS), trunk layers 0 of 115 below M6 (routed and final), final floorplan (52.61%, SLVT 0.13%), scan flush (chain 5 of 1,589 flops), four-state reset with QUEUE_PEAK reading 0: all pass | signoff-14 |

The figures below are those of release 1.1.

The table below compares the specification's targets with the latest
measured figure and names the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with aging | 1,176 ps | setup met in both modes at SS, TT and FF, worst +26.6 ps (func SS), extracted parasitics, *estimate for memory paths* | signoff-13 |
| Hold at FF with aging | 0 ps, and 5 ps kept for a top's flat timing | met in both modes at SS, TT and FF, worst +12.0 ps (func and scan_shift FF), *estimate for memory paths* | signoff-13 |
| Snapshot port, counted from the clock pin | 765 ps outside, 376 ps inside | snap_ready +48.8 ps at SS; inputs setup +37.5 ps at SS, hold +23.2 ps at FF; *estimate for memory paths* | signoff-13 (`make port-report` for the inputs) |
| Cycles per cell, sustained | 3,000 | 2,083 | bench `workload` |
| Latency into an empty queue | 5,400 cycles | 3,557 | bench `latency` |
| Latency behind a cell in Jacobi | 5,400 cycles (no other cell waiting) | 4,555 | bench `latency` |
| Jacobi step span | 70 cycles | 64 | bench `workload` (STEP_MAX) |
| Size | about 50,000 cells in the requirement, 100,000 planned after the first synthesis | 101,945 cells after synthesis, 110,579 in the final layout (the specification, section 14, gives the reasons by unit) | signoff-13 |
| Outline | 240.41 x 171.72 um (41,300 um2 at most), 52% | 240.408 x 171.720 um die, 41,283 um2, 52.57% | signoff-13 (own final floorplan check passes too) |
| SLVT share | 28% of cells | 0.13% (145 of 110,579) | signoff-13 (own final floorplan check) |
| Coverage, lines and branches | 90% | 99.2%, 97.7% | signoff-13 (`coverage`) |
| Mutants, all and control | 85%, 70% | 96.7%, 85% (`runs/mutants-1.rst` names the survivors) | signoff-13 (`mutants`) |
| Clock insertion and skew | 350 ps, 80 ps | core_clk 206.5 to 253.8 ps, skew 47.3 ps; axi_clk 223.3 to 232.9 ps, skew 9.7 ps, at SS | signoff-13 (own clock report, every corner and mode) |
| Clock slew | 60 ps | 54.9 ps worst at SS, 45.5 ps at FF, 0 pins over in either mode | signoff-13 (own clock report) |
| Clock trunk on M6 and M7 | only stubs below | 0 of 115 trunk nets with wire below M6 on the routed and final databases, as in signoff-11 and signoff-12; with the present grid, 1 of 117 in signoff-17 (`clk_tap_27_net`, a 3.092 um stub on M5; a miss) and 0 of 117 in signoff-18 (trunk nets held), whose 1.1 layout failed `signoff` on six corner gaps at trunk stubs | signoff-13, signoff-17, signoff-18 (own layer report) |
| Data slew | 120 ps | 0 pins over at SS, TT and FF, worst 114.8 ps | signoff-13 |
| Static IR drop per rail | 2% | VDD 1.22%, VSS 1.14% at 84.5 mW, worst at data banks 5 and 1 | signoff-13 |
| DRC, LVS, antennas | clean | `signoff`'s DRC (some windows of the die) and LVS clean; the kit has no antenna rules. Not clean on the whole die: M6 bends at the 46 header memory stacks and VSS M3 pads 21 nm from M3 wires, found on the same grid scripts' grid stage (grid-1). With the present grid (signoff-17): no bend and no M2 or M3 gap under its rule on the whole GDS, 34 M4 tips on adjacent tracks under 40 nm (own check, a miss) | signoff-13; grid-1; signoff-17 (`wire_rules`) |
| Routing | no violation | no overflow; 0 router markers, 0 opens, 0 shorts (signoff-13). signoff-18 (1.1): 6 corner-to-corner gaps, Corner_Spacing on M2 (2), M3 (3) and M4 (1), each between a held trunk net's stub and a signal wire; the mending route of `86235f8` is not yet in a finished layout | signoff-13, signoff-18 |
| Scan chains | shift through every chain | 8 chains pass on the final netlist | signoff-13 (scan flush) |
| Reset | no control output unknown | every control output known over 206 cycles | signoff-13 (four-state reset check) |

## RTL freeze

The RTL in `rtl/` was frozen as of commit `790fe81` (the logic is that of
commit `07bdb66`). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. One change was made since,
in commits `d3c6829` and `961580d`: `snap_ready` from a register of its own
and a three-stage core reset synchronizer, for the miss of `snap_ready`
counted from the clock pin on the signoff-5 layout (-224.2 ps) under the
limits that now count the snapshot port from the pin. The outline of the
freeze is kept (specification, section 10). Release 1.2 leaves `rtl/`,
`tb/`, `model/`, `constraints/` and `flow/` as they are: its change is
`eco/queue_peak.patch`, applied to a copy (specification, section 17).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `srde` |
| `models/` | behavioural models of the two SRAM macros |
| `model/` | bit-exact Python model and its tests |
| `tb/`, `tests/` | self-checking testbench, vector generator and its vectors (`tests/cases/`, generated by `tests/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | ORFS synthesis settings and the Tcl stages: floorplan, grid, scan, placement, clock tree, global route, the clock trunk nets routed first, detailed route, extraction, ECO, fill, views |
| `eco/` | release 1.2: the QUEUE_PEAK change as a patch, the script that applies it to a copy, the cone tracer and the ECO stages on the 1.1 database |
| `scripts/` | grade set-up from the installed kit, the own checks, GDS streaming and hand-off views, layout picture |
| `signoff/` | sign-off configurations of release 1.1 (`srde.toml`) and of the ECO (`srde_queue_peak.toml`, whose frozen table make writes from each ECO build's lists), shared settings, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and pictures |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. Sign-off is the installed `signoff`
command. Only its SIGNOFF PASS counts as signed off.

## Use

    make synth            # ORFS synthesis at the slow corner (about 6 min)
    make place            # floorplan, grid, scan, placement with timing repair (about 37 min)
    make gpl              # the same through global placement only, as CI runs it
    make cts              # scripted clock tree with the early branch, chain port gates, repair (about 7 min)
    make grt route        # global route with repair, the trunk stage, detailed route (about 11, 12 and 28 min)
    make final            # extraction, ECO, flavour swap, fill, GDS and the hand-off views (about 33 min)
    make final ECO=0      # the same from the routed database, without the ECO
    make eco-final        # release 1.2: the patched copy, its synthesis, the cones, the ECO's layout, repair, fill and views (signoff-14: 62 min)
    make signoff          # every stage of 1.1, then the ECO built while 1.1's sign-off and own checks run; then the ECO's sign-off beside its own checks
    make release          # the release bars on the layout that make signoff built, once its record is committed
    make port-report      # worst setup and hold slack of each interface at SS and FF (a report for the integration notes)
    make ci               # what CI runs
    formal/prove.sh DIR   # the QUEUE_PEAK proof on the patched core_stats and on a copy where the update wins

The flow runs at 14 threads and `signoff` at 15 cores (`NUM_CORES` and
`SIGNOFF_CORES` in the Makefile), since routing repeats exactly only at a
fixed thread count. The times above are those of run signoff-12 at 14
threads on this machine's 15 cores: synthesis 361 s, placement 2,091 s,
clock tree 422 s, global route 665 s, trunk stage 704 s, detailed route
1,699 s, ECO 1,073 s, views 10.5 min, `signoff` 31 min and the own checks
11 min. Run signoff-13, with ten access points a pin in the route and
the ECO, took 4 h 6 min: synthesis 439 s, placement 2,523 s, clock tree
564 s, global route 947 s, trunk stage 1,200 s, detailed route 2,942 s,
ECO 1,459 s, views 15 min, `signoff` 37 min and the own checks 16 min.
Its pin access took about 6 minutes more in each of the two router
sessions; the other stages were 20% to 70% slower than signoff-12's with
the same inputs, also while nothing else ran (00:27 to 03:40), for a
reason not found. Two runs of
the same commit at 14 threads gave the same netlist but not the same
placement database (signoff-11 and signoff-12), so figures move by a few
picoseconds between runs; the route stage gave the same database at 8
threads as at 14 from the same inputs (probe drt-1). Run signoff-14,
with the 1.1 stages kept, took 2 h 14 min: the ECO 62 min (synthesis
344 s, layout 1,271 s, repair 1,155 s, views 804 s), both `signoff` runs
side by side 46 min, and the own checks on both layouts 26 min; its ECO
database was the same file as qp-4's, built an hour before at the same
thread count. Run signoff-15, a `make signoff` from a clean checkout that
built both, took 4 h 7 min against the 5 h 30 min aimed at: 1.1's stages
2 h 21 min (synthesis 344 s, placement 1,954 s, clock tree 377 s, global
route 682 s, trunk stage 721 s, detailed route 2,063 s, ECO 1,253 s,
views 11 min), then the ECO 70 min with 1.1's `signoff` run (39 min at 8
jobs) and own checks (11 min) beside it, then the ECO's `signoff` run
(36 min at 12 jobs) with its own checks (12 min) beside it. The ECO's
layout and repair, each with a detailed route of the whole block, take
48 of the ECO's 70 min. Run signoff-16, with synthesis, floorplan and grid kept,
took 2 h 39 min: placement 1,199 s, clock tree 300 s, global route 439 s,
trunk stage 528 s, detailed route 1,292 s, ECO 809 s, then the ECO
build beside 1.1's `signoff` run (33 min) and own checks (8 min), and
the ECO's `signoff` run (20 min) beside its own checks. Run signoff-17, from a clean
checkout, took 2 h 58 min: 1.1's stages to the views 1 h 48 min, then
the ECO to 07:08 beside 1.1's `signoff` run (30 min), and the ECO's
`signoff` run to 07:37. Run signoff-18 (held trunk nets, without the
mending route) took 1 h 20 min from checkout to the routed database (17:38) and
2 h 38 min to the ECO's final database (18:57), with other runs beside
it for its first 80 minutes; each mending route adds about 15 minutes
(probe mend-1), four in all in `make signoff`.

Each stage saves its database in `build/srde/stages` (the ECO's in
`build/queue_peak/stages`) and reruns only when the content of its script,
its input database or the constraints change. `make signoff` runs
`signoff run signoff/srde.toml` without `--record`, so that its record
check holds the rebuilt 1.1 database to signoff-13's figures, and then
the project's own checks on 1.1, while it builds the ECO; then it runs
`signoff run signoff/srde_queue_peak.toml --record` and the own checks on
the ECO's layout side by side. The own checks cover what the command
does not measure:

| Check | Target | Script |
|---|---|---|
| Clock slew at every clock pin, insertion, skew, both clocks, each corner and mode | 60 ps, 350 ps, 80 ps | `scripts/clock_report.tcl` (`make clock-report`) |
| Clock trunk on M6 and M7, root to the last buffer level, with pin-access stubs listed, on the routed and the final database | only stubs below | `scripts/clock_layers.py` (`make clock-layers-routed clock-layers`) |
| Outline, utilization, SLVT share, pin sides, order and tracks, chains | 1.4:1, 52%, 28% | `scripts/check_floorplan.py --final` (`make check-final`) |
| Scan shift through every chain on the final netlist | each chain passes | `scripts/scan_flush.py` (`make scan-flush`) |
| No control output unknown after reset, four-state | none | `scripts/reset_x_check.sh` (`make reset-x`) |
| Abstract pins against the netlist's ports and the integration notes' pin table (inside `make views`) | all agree | `scripts/check_pins.py` |
| Wire rules on the whole GDS that `signoff`'s DRC leaves unjudged: bends on M4-M7 (AUX.3; the deck reads only some windows of this die), gaps at short edges on M2 and M3 (S.1 to S.5 of the M1-M3 table, which the flow's deck does not report), tip-to-tip gaps on one track and adjacent tracks on M4-M7 (S.2 to S.4). Not measured: M1 (the cells' own layouts), the corner rule S.6 of M1-M3, the parallel run rule S.5 of M4-M7, and M8 and M9 | none | `scripts/wire_rules.py` (`make wire-rules`) |

Each of these was seen to fail once on a bad input; the runs are named in
the run records. The snapshot budget script counted from the clock pin was
retired once `signoff` came to judge that port from the pin. A miss stands
in `signoff/pending` under a key without a colon.

The test command is `bash .ci/run`. It runs
`signoff run signoff/srde.toml --only lock,design,bench,coverage,mutants`,
the ECO's `signoff run signoff/srde_queue_peak.toml --only lock,design,bench`
on the patched copy (`make eco-bench`), the model's tests,
synthesis and the flow through global placement, `signoff run --early` on
the placed database, the floorplan and scan target check, the four-state
reset check, the tests of the pin check and the wire rule measurement on
small inputs, and then
`formal/prove.sh build/formal`, the proof that QUEUE_PEAK reads 0 after a
core cycle with CLEAR whatever the fill, which also fails a copy in which
the update wins. The layout stages after global placement take hours and run
only in `make signoff`.
