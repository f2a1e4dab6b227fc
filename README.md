# Horsham-SRDE

Horsham-SRDE (`srde`) is the super-resolution Doppler estimator of a 4D
imaging radar processor. For every range-Doppler cell that the CFAR detector
flags it takes 64 chirps of complex slow-time samples, forms the 8x8
forward-backward smoothed real covariance, diagonalizes it by parallel-ordered
cyclic Jacobi, and solves real-valued unitary ESPRIT for up to two sources.
One 128-bit result beat leaves per cell. It is one flat ASAP7 block with eight
256x64 and two 64x28 SRAM macros, closed at 850 MHz (1,176 ps) at SS, 0.63 V,
100 C with aging derates.

**Status: SIGNOFF PASS (run signoff-5), with three of the project's own
checks still missing.** The RTL, model and testbench are complete and pass,
and the RTL is frozen (section "RTL freeze" below). The block has been
taken through placement, a scripted clock tree, routing, an ECO, fill and
GDS at full size. Run signoff-5 ran the whole `signoff run` on the layout
of run swap-1 (the routed database of run route-2, after the ECO of run
eco-3 and its flavour swap) and ended SIGNOFF PASS: setup and hold are
met in both modes at SS, TT and FF, data slew and static IR drop are within
their limits, routing, DRC and LVS are clean and the RTL comparison
passes. The project's own checks on that layout pass for the clock tree
(slew, insertion, skew), the outline, the scan chains and the reset; they
miss for the clock trunk layers (235 of 315 trunk nets with wire below
M6) and for the snapshot port budget counted from the clock pin, and the
size is twice the requirement's estimate. Each miss is listed with its
figure and cause in `signoff/pending`. `make signoff` has not yet been
run from a clean checkout in one go; the layout was built stage by stage
by the committed scripts, whose content stamps match. The bench figures
come from the RTL of commit `07bdb66`, the layout runs from the RTL that is
frozen, and each run is recorded in `runs/`.

![final srde, run swap-1 (eco-3 layout)](runs/images/eco-3.png)

## Targets and results

The table below compares the specification's targets with the latest
measured figure and names the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with aging | 1,176 ps | setup met in both modes at SS, TT and FF, worst +15.7 ps (func SS), extracted parasitics | signoff-5 |
| Hold at FF with aging | 0 ps | met in both modes at SS, TT and FF, worst +2.3 ps (scan_shift FF, at a chain input), +4.2 ps in func | signoff-5 |
| Cycles per cell, sustained | 3,000 | 2,083 | bench `workload` |
| Latency into an empty queue | 5,400 cycles | 3,556 | bench `latency` |
| Latency behind a cell in Jacobi | 5,400 cycles (no other cell waiting) | 4,555 | bench `latency` |
| Jacobi step span | 70 cycles | 64 | bench `workload` (STEP_MAX) |
| Size | about 50,000 cells | 101,893 cells after synthesis, 108,531 placed (miss, see the specification, section 14) | syn-3, signoff-5 |
| Outline | 1.4:1 at 52% | 240.41 x 171.72 um die, 52.68% | signoff-5 (own final floorplan check) |
| SLVT share | 28% of cells | 0.41% | signoff-5 layout (own final floorplan check) |
| Coverage, lines and branches | 90% | 99.2%, 97.8% | signoff-5 (`coverage`) |
| Mutants, all and control | 85%, 70% | 96.7%, 85% (4 survivors, `runs/mutants-1.rst`) | `signoff --only mutants` |
| Clock insertion and skew | 350 ps, 80 ps | core_clk 254.4 to 298.9 ps, skew 44.5 ps; axi_clk 286.2 to 289.7 ps; means 22.4 ps apart at SS | signoff-5 layout (own clock report) |
| Clock slew | 60 ps | 44.2 ps worst at SS, 41.2 ps at FF, no pin over, both modes | signoff-5 layout (own clock report) |
| Clock trunk on M6 and M7 | only stubs below | 235 of 315 trunk nets with wire below M6 (miss) | signoff-5 layout (own layer report) |
| Data slew | 120 ps | 0 pins over at SS, TT and FF, worst 114.0 ps | signoff-5 |
| Static IR drop per rail | 2% | VDD 1.22%, VSS 1.14% at 90.1 mW, worst at data banks 5 and 1 | signoff-5 |
| DRC, LVS, antennas | clean | DRC and LVS clean; the kit has no antenna rules | signoff-5 |
| Routing | no violation | no overflow; 0 router markers, 0 opens, 0 shorts | eco-3, signoff-5 |
| Scan chains | shift through every chain | 8 chains pass on the final netlist | signoff-5 layout (scan flush) |
| Snapshot port, counted from the clock pin | about 375 ps inside the block | snap_ready -224.2 ps (miss); met from the mean arrival, as the locked limits count it | signoff-5 layout (own snapshot budget) |

## RTL freeze

The RTL in `rtl/` is frozen as of commit `790fe81` (the last change was a
comment in `snap_ingress.sv`; the logic is that of commit `07bdb66`). A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The measured areas and the outline are given in the
records of runs signoff-2 and signoff-5 and in the specification,
section 10.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `srde` |
| `models/` | behavioural models of the two SRAM macros |
| `model/` | bit-exact Python model and its tests |
| `tb/`, `tests/` | self-checking testbench, vector generator and its vectors (`tests/cases/`, generated by `tests/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | ORFS synthesis settings and the Tcl stages: floorplan, grid, scan, placement, clock tree, global and detailed route, extraction, ECO, fill, views |
| `scripts/` | grade set-up from the installed kit, the own checks, GDS streaming and hand-off views, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and pictures |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. Sign-off is the installed `signoff`
command. Only its SIGNOFF PASS counts as signed off.

## Use

    make synth            # ORFS synthesis at the slow corner
    make place            # floorplan, grid, scan, placement with timing repair (about 55 min)
    make gpl              # the same through global placement only, as CI runs it
    make cts              # scripted clock trunk, leaf trees, chain port gates, repair (about 13 min)
    make grt route        # global route with repair, detailed route (about 20 and 145 min)
    make final            # extraction, ECO, flavour swap, fill, GDS and the hand-off views
    make final ECO=0      # the same from the routed database, without the ECO
    make signoff          # every stage from a clean checkout, then signoff and the own checks
    make ci               # what CI runs

Each stage saves its database in `build/srde/stages` and reruns only when
the content of its script, its input database or the constraints change.
`make signoff` runs `signoff run signoff/srde.toml --record` and then the
project's own checks, which cover what the command does not measure:

| Check | Target | Script |
|---|---|---|
| Clock slew at every clock pin, insertion, skew, both clocks, each corner and mode | 60 ps, 350 ps, 80 ps | `scripts/clock_report.tcl` (`make clock-report`) |
| Clock trunk on M6 and M7, root to the last buffer level, with pin-access stubs listed | only stubs below | `scripts/clock_layers.py` (`make clock-layers`) |
| Snapshot port setup at SS with the budget counted from the clock pin, as the requirement counts it | no miss | `scripts/snap_pin_budget.tcl` (`make snap-budget`) |
| Outline, utilization, SLVT share, pin sides, order and tracks, chains | 1.4:1, 52%, 28% | `scripts/check_floorplan.py --final` (`make check-final`) |
| Scan shift through every chain on the final netlist | each chain passes | `scripts/scan_flush.py` (`make scan-flush`) |
| No control output unknown after reset, four-state | none | `scripts/reset_x_check.sh` (`make reset-x`) |

Each of these was seen to fail once on a bad input; the runs are named in
the run records. A miss stands in `signoff/pending` under a key without a
colon.

The test command is `bash .ci/run`. It runs
`signoff run signoff/srde.toml --only lock,design,bench,coverage,mutants`, the model's tests,
synthesis and the flow through global placement, `signoff run --early` on
the placed database, the floorplan and scan target check and the four-state
reset check. The layout stages after global placement take hours and run
only in `make signoff`.
