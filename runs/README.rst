=================
Horsham-SRDE runs
=================

Each run that decided something is listed below, newest last, with the
stage it reached and its figures. Timing is at the slow corner (SS, 0.63 V,
100 C) with the aging derate, 5% OCV and 35 ps of setup uncertainty. Before
the clock tree the clocks are ideal. Each run named here has a record in
this folder.

==========  ===========  ========  ==========  =========  ========  =====  ===========  ===========================================
Run         Stage        WNS (ps)  TNS (ns)    Hold (ps)  Overflow  DRC    Cells (um2)  Outcome
==========  ===========  ========  ==========  =========  ========  =====  ===========  ===========================================
syn-1       synthesis    -300      -39.6       n/a        n/a       n/a    12,913       angle unit stages chain two adds
syn-2       synthesis    -76       -1.5        n/a        n/a       n/a    12,723       speculative second iteration
place-1     placement    -23.9     -0.21       not run    not run   n/a    14,530       syn-1 netlist, 88 min, utilization 54.6%
place-2     global pl.   stopped   stopped     not run    not run   n/a    n/a          timing-driven placement, over 30 min
place-3     repair       -364      -53.9       not run    not run   n/a    n/a          synthesis buffer chains on the sign nets
cts-1       clock tree   -195      n/a         -33.3      not run   n/a    n/a          place-1 database, skew 163 ps, trial only
place-4     placement    -172.8    -1.71       not run    not run   n/a    14,192       syn-2, 54 min, 50.9%; only chain ports fail
cts-2       clock tree   0.0       0.0         4.5        not run   n/a    n/a          scripted trunk, 983 clock pins over 60 ps
cts-3       clock tree   0.0       0.0         4.7        not run   n/a    n/a          BUFx16f subtree roots, 18 pins over, skew 41 ps
route-1     routing      -0.2      -0.0003     5.0        0         1      14,838       global route with repair, 64 router passes, 145 min
signoff-1   sign-off     met       met         -13.9      0         1      14,699       no ECO; FAIL, misses listed, record written
place-5     placement    -174.6    -1.69       not run    not run   n/a    n/a          grid at 10.8 um M8, 43 min, 51.0%
cts-4       clock tree   0.0       0.0         4.8        not run   n/a    n/a          split subtree roots, 0 pins over 60 ps, skew 47 ps
grt-2       global rt.   -6.2      -0.017      5.0        0         n/a    n/a          cts-4 database; grid DRC on it: no judged marker
syn-3       synthesis    n/a       n/a         n/a        n/a       n/a    n/a          RTL names kept; rtl check passes on it
place-6     placement    -170.8    -1.68       not run    not run   n/a    n/a          syn-3, 38 min, 51.0%
cts-5       clock tree   1.0       0.0         4.4        not run   n/a    n/a          syn-3, 0 pins over 60 ps, skew 48 ps
grt-3       global rt.   0.9       0.0         5.0        0         n/a    n/a          syn-3; routed in detail as route-2 
eco-1       ECO          met       met         met        n/a       526    n/a          route-1; hold met, 51 slew pins, router markers
route-2     routing      n/a       n/a         n/a        0         0      n/a          grt-3 database, 20 router passes, 141 min
eco-2       ECO          n/a       n/a         n/a        n/a       n/a    n/a          route-2; router stopped on SE pins (DRT-1231)
signoff-2   sign-off     +29.4     0.0         +0.9       0         0      14,725       no ECO; FAIL on a pending row only
signoff-3   sign-off     +29.4     0.0         +0.9       0         0      14,725       OPEN: slew and IR drop left
eco-3       ECO          n/a       n/a         n/a        n/a       0      n/a          route-2; header straps, 5,118 nets relaid, 82 min
swap-1      ECO          +15.7     0.0         +3.7       n/a       n/a    n/a          eco-3; 19 drivers to SLVT, slew misses 5 -> 0
signoff-4   sign-off     +4.5      0.0         +2.3       0         0      n/a          eco-3 without swap-1; FAIL: 5 slew pins, IR met
signoff-5   sign-off     +15.7     0.0         +2.3       0         0      14,736       swap-1 layout; PASS, figures recorded
syn-4       synthesis    n/a       n/a         n/a        n/a       n/a    n/a          snapshot port copy, 101,955 cells
place-5     placement    -186.3    -1.71       not run    not run   n/a    n/a          misses only at the chain ports, 35 min
cts-6       clock tree   +13.1     0.0         +11.9      not run   n/a    n/a          scripted leaves, early branch 230-236 ps
grt-4       global rt.   -25.2     -0.130      +12.0      0         n/a    n/a          slew and hold buffers after setup repair
grt-5       global rt.   +0.3      0.0         +12.0      0         n/a    n/a          last setup pass keeps the buffers
route-3     route        n/a       n/a         n/a        n/a       0      n/a          31 min; trunk layers 40 of 114 nets
eco-4       ECO          +27.2     0.0         +7.9       n/a       0      n/a          193 cells, 5,218 nets relaid, 22 min
swap-2      ECO          +27.0     0.0         +11.6      n/a       n/a    n/a          3 drivers to SLVT, slew misses 2 -> 0
signoff-6   sign-off     +27.0     0.0         +9.9       0         0      14,681       FAIL: clocks not run, offset names
signoff-7   sign-off     +27.0     0.0         +9.9       0         0      14,681       swap-2 layout; PASS, figures recorded
route-4     route        n/a       n/a         n/a        n/a       0      n/a          twin root; clock slew 55.5, layers 29/115
grt-6       global rt.   n/a       n/a         n/a        0         n/a    n/a          probe: trunk net on M4-M5 guides at once
syn-5       synthesis    n/a       n/a         n/a        n/a       n/a    n/a          clean checkout of 738ee8b, 101,945 cells
place-7     placement    -186.3    -1.71       not run    not run   n/a    n/a          31 min, 50.92%, repeats place-5
cts-7       clock tree   +9.2      0.0         +11.8      not run   n/a    n/a          twin root, early branch 227-233 ps
grt-7       global rt.   0.0       0.0         +12.0      0         n/a    n/a          10 min
route-5     route        n/a       n/a         n/a        n/a       0      n/a          26 min; trunk layers 31 of 115 nets
eco-5       ECO          +21.6     0.0         +12.0      n/a       0      n/a          269 cells, 5,360 nets relaid, 21 min
swap-3      ECO          +22.3     0.0         +11.7      n/a       n/a    n/a          4 drivers to SLVT, slew misses 0
signoff-8   sign-off     +22.3     0.0         +11.7      0         0      14,685       make signoff in one go, 2 h 46 min; PASS
route-6     route        n/a       n/a         n/a        n/a       n/a    n/a          probe: trunk nets routed first, 11/115
route-7     route        n/a       n/a         n/a        n/a       0      n/a          trunks stage on branch trunk-first, 11/115
route-8     route        n/a       n/a         n/a        n/a       0      n/a          probe: trunks held special; crash at end
trunks-1    trunks       n/a       n/a         n/a        n/a       60     n/a          narrow windows: 3/115, markers at M5 straps
trunks-2    trunks       n/a       n/a         n/a        n/a       0      n/a          M5 windows off the straps: 2/115
trunks-3    trunks       n/a       n/a         n/a        n/a       0      n/a          second pass, 0.08 um margin: same 2/115
trunks-4    trunks       n/a       n/a         n/a        n/a       16228  n/a          margins under a pitch: stopped
trunks-5    trunks       n/a       n/a         n/a        n/a       0      n/a          second pass with V5 closed: 0/115
eco-6       ECO          +21.6     0.0         +12.0      n/a       0      n/a          probe: trunk nets kept, 5,360 nets relaid
syn-6       synthesis    n/a       n/a         n/a        n/a       n/a    n/a          clean checkout of 579fc83, 101,945 cells
place-8     placement    -186.3    -1.71       not run    not run   n/a    n/a          31 min, repeats place-7
cts-8       clock tree   +9.2      0.0         +11.8      not run   n/a    n/a          4th axi_clk delay buffer 10 um south
grt-8       global rt.   0.0       0.0         +12.0      0         n/a    n/a          10 min
trunks-6    trunks       n/a       n/a         n/a        n/a       0      n/a          10 min; trunk layers 1 of 115 after 2 passes
route-9     route        n/a       n/a         n/a        n/a       0      n/a          27 min; trunk layers 1 of 115 nets
eco-7       ECO          +22.6     0.0         +12.0      n/a       0      n/a          301 cells, 5,517 nets relaid, 18 min
swap-4      ECO          +22.9     0.0         +9.8       n/a       n/a    n/a          3 drivers to SLVT, slew misses 0
signoff-9   sign-off     +22.9     0.0         +10.2      0         0      14,687       make signoff in one go, 2 h 54 min; PASS
trunks-7    trunks       n/a       n/a         n/a        n/a       0      n/a          probe: the jog blocked in pass 2, 0/115
syn-7       synthesis    n/a       n/a         n/a        n/a       n/a    n/a          clean checkout of 8c518e2, netlist of syn-6
place-9     placement    -186.3    -1.71       not run    not run   n/a    n/a          38 min, 3 cells flipped against place-8
cts-9       clock tree   +9.2      0.0         +11.8      not run   n/a    n/a          as cts-8
grt-9       global rt.   0.0       0.0         +12.0      0         n/a    n/a          13 min
trunks-8    trunks       n/a       n/a         n/a        n/a       0      n/a          pass 2 in the same session: same jog, 1/115
signoff-10  sign-off     stopped   stopped     stopped    0         n/a    n/a          stopped in the route stage after trunks-8
trunks-9    trunks       n/a       n/a         n/a        n/a       0      n/a          probe: pass 2 in a fresh session, 0/115
syn-8       synthesis    n/a       n/a         n/a        n/a       n/a    n/a          clean checkout of 0baf9e0, netlist of syn-6
place-10    placement    -186.3    -1.71       not run    not run   n/a    n/a          38 min, as place-9
cts-10      clock tree   +9.2      0.0         +11.8      not run   n/a    n/a          as cts-8
grt-10      global rt.   0.0       0.0         +12.0      0         n/a    n/a          13 min
trunks-10   trunks       n/a       n/a         n/a        n/a       0      n/a          13 min; 0/115 after pass 2 (fresh session)
route-11    route        n/a       n/a         n/a        n/a       0      n/a          33 min; trunk layers 0 of 115 nets
eco-8       ECO          +19.9     0.0         +12.0      n/a       0      n/a          296 cells, 5,471 nets relaid, 23 min
swap-5      ECO          +21.1     0.0         +11.9      n/a       n/a    n/a          5 drivers to SLVT, slew misses 0
signoff-11  sign-off     +21.1     0.0         +12.0      0         0      14,687       make signoff 2 h 50 min, record run; PASS
release-1   release      +21.1     0.0         +12.0      0         0      14,687       make release on signoff-11's build; PASS (29)
syn-9       synthesis    n/a       n/a         n/a        n/a       n/a    n/a          clean checkout of fa98038, netlist of syn-6
drt-1       route        n/a       n/a         n/a        n/a       0      n/a          probe: M8 right-way-on-grid-only; same file
place-11    placement    -186.3    -1.71       not run    not run   n/a    n/a          35 min, as place-10
cts-11      clock tree   +9.2      0.0         +11.8      not run   n/a    n/a          as cts-10
grt-11      global rt.   0.0       0.0         +12.0      0         n/a    n/a          11 min
trunks-11   trunks       n/a       n/a         n/a        n/a       0      n/a          12 min; 0/115 after pass 2 (fresh session)
route-12    route        n/a       n/a         n/a        n/a       0      n/a          28 min; trunk layers 0 of 115 nets
eco-9       ECO          +22.1     0.0         +12.0      n/a       0      n/a          308 cells, 5,529 nets relaid, 18 min
swap-6      ECO          +22.4     0.0         +11.6      n/a       n/a    n/a          3 buffers to SLVT, slew misses 0
signoff-12  sign-off     +22.4     0.0         +12.0      0         0      14,688       make signoff 2 h 56 min, own step; PASS
release-2   release      +22.4     0.0         +12.0      0         0      14,688       make release on signoff-12's build; PASS (29)
drt-2       ECO          n/a       n/a         n/a        n/a       n/a    n/a          probe: 12 feedthrough nets only; DRT-1231
drt-3       ECO          n/a       n/a         n/a        n/a       n/a    n/a          probe: 845 far-end nets only; DRT-1231
drt-4       route, ECO   +27.0     0.0         +12.0      n/a       0      n/a          probe: 10 access points a pin; ECO clean
syn-10      synthesis    n/a       n/a         n/a        n/a       n/a    n/a          clean checkout of 8d14d34, netlist of syn-9
place-12    placement    -186.3    -1.71       not run    not run   n/a    n/a          42 min, as place-11
cts-12      clock tree   +9.2      0.0         +11.8      not run   n/a    n/a          as cts-11
grt-12      global rt.   0.0       0.0         +12.0      0         n/a    n/a          16 min
trunks-12   trunks       n/a       n/a         n/a        n/a       0      n/a          20 min; 0/115 after pass 2, as trunks-11
route-13    route        +27.0     0.0         +5.9       n/a       0      n/a          10 access points a pin; 5 passes, 49 min
eco-10      ECO          +27.0     0.0         +12.0      n/a       0      n/a          337 cells, 659 nets rerouted, no DRT-1231
swap-7      ECO          +26.6     0.0         +12.0      n/a       n/a    n/a          2 buffers to SLVT, slew misses 0
signoff-13  sign-off     +26.6     0.0         +12.0      0         0      14,690       make signoff 4 h 6 min, own step; PASS
release-3   release      +26.6     0.0         +12.0      0         0      14,690       make release on signoff-13's build; PASS (29)
rebuild-1   global rt.   n/a       n/a         n/a        n/a       n/a    n/a          clean checkout of 32df6c3; stopped in route
qp-1        ECO layout   n/a       n/a         n/a        n/a       n/a    n/a          places unbounded, then killed at 22 GB
qp-2        ECO layout   n/a       n/a         n/a        n/a       n/a    n/a          stopped on DRT-1231 in the third pass
qp-3        ECO          +26.7     0.0         +10.3      0         0      14,706       274 cells, 576 nets; 43 slew pins over
qp-sign-1   sign-off     +26.7     0.0         +12.0      0         0      14,706       27 checks pass; electrical, frozen FAIL
qp-frz-1    frozen only  n/a       n/a         n/a        n/a       n/a    n/a          table from qp-3's lists written again; PASS
qp-4        ECO          +26.5     0.0         +8.3       0         0      14,708       21 repeaters on the fill; 0 slew misses
qp-frz-2    frozen only  n/a       n/a         n/a        n/a       n/a    n/a          table from qp-4's lists; 16 of 16 items pass
signoff-14  sign-off     +26.5     0.0         +12.0      0         0      14,708       make signoff, both releases; PASS, PASS
release-4   release      +26.5     0.0         +12.0      0         0      14,708       ECO configuration --release; PASS (30)
prove-1     proof        n/a       n/a         n/a        n/a       n/a    n/a          QUEUE_PEAK proof PASS; update-wins copy fails
signoff-15  sign-off     +26.7     0.0         +12.0      0         0      14,690       clean make signoff 4 h 7 min; 1.1 PASS
                                                                                        (29), ECO 28 pass, frozen FAIL
qp-frz-3    frozen only  n/a       n/a         n/a        n/a       n/a    n/a          table from signoff-15's build; 15 of 16
qp-frz-4    frozen only  n/a       n/a         n/a        n/a       n/a    n/a          collinear wires joined; 16 of 16 pass
qp-sign-2   sign-off     +26.7     0.0         +12.0      0         0      14,708       ECO on signoff-15's build, generated table;
                                                                                        PASS (30)
release-5   release      +26.7     0.0         +12.0      0         0      14,708       ECO --release on signoff-15's build; PASS (30)
grid-1      grid         n/a       n/a         n/a        n/a       n/a    n/a          6131daf: 46 M6 bends at header stacks
grid-2      grid         n/a       n/a         n/a        n/a       n/a    n/a          44193c5: no bend; M3 pads 12, 24 nm off
deck-1      DRC deck     n/a       n/a         n/a        n/a       n/a    n/a          flow's deck: no M2/M3 S.1-S.5 marker
gcd-1       probe        n/a       n/a         n/a        n/a       n/a    n/a          example design: 8 M3.S.2 gaps of 21 nm
signoff-16  sign-off     +30.5     0.0         +12.0      0         0      14,696       PASS, PASS; wire rules 35/38 M4 tips,
                                                                                        trunk layers 1 of 117 (own checks)
drc-1       DRC          n/a       n/a         n/a        n/a       0      n/a          signoff-16 1.1, seed 6: PASS
drc-2       DRC          n/a       n/a         n/a        n/a       0      n/a          signoff-16 ECO, seed 6: PASS
signoff-17  sign-off     +30.5     0.0         +12.0      0         0      14,696       clean checkout 2 h 58 min; PASS, PASS;
                                                                                        own: 34/34 M4 tips, trunk layers 1/117
hold-1      probe        n/a       n/a         n/a        n/a       0      n/a          example design: held route from DEF clean
route-14    route        n/a       n/a         n/a        n/a       0      n/a          62359df, trunks held; trunk layers 0/117
eco-11      ECO          n/a       n/a         n/a        n/a       0      n/a          62359df, trunks held; trunk layers 0/117
signoff-18  sign-off     +27.7     0.0         +12.0      0         6      14,694       clean checkout of 62359df; FAIL, FAIL on 6
                                                                                        corner gaps at trunk stubs; layers 0/117
mend-1      route        n/a       n/a         n/a        n/a       0      n/a          mending route on route-14: 5 trunk nets
                                                                                        touched, trunk layers 0/117
route-15    route        n/a       n/a         n/a        n/a       0      n/a          86235f8 route stage with the mend, 37 min;
                                                                                        trunk layers 0/117
==========  ===========  ========  ==========  =========  ========  =====  ===========  ===========================================

The mutant runs are recorded in mutants-1, and the own checks on bad
inputs in checks-1. Runs route-2, eco-2, signoff-2 and signoff-3 share the
record signoff-2, runs eco-3, swap-1, signoff-4 and signoff-5 the
record signoff-4, runs syn-4 to signoff-7 the record signoff-6, and runs grt-6, syn-5 to
signoff-8, route-6 and route-7 the record signoff-8, and runs route-8,
trunks-1 to trunks-7, eco-6 and syn-6 to signoff-9 the record signoff-9, and runs syn-7
to signoff-10, trunks-9 and syn-8 to signoff-11 the record signoff-11, and runs syn-9 to
release-2 and drt-1 to drt-4 the record signoff-12, and runs syn-10 to
release-3 the record signoff-13, and runs rebuild-1, qp-1 to qp-3,
qp-sign-1 and qp-frz-1 the record qp-3, and runs qp-4, qp-frz-2,
signoff-14 and release-4 the record qp-4, and runs signoff-15, qp-frz-3,
qp-frz-4, qp-sign-2, release-5 and prove-1 the record signoff-15, and runs grid-1, grid-2, deck-1, gcd-1, drc-1, drc-2 and signoff-17 the record signoff-16. Hold in the signoff-1 row is the worst of both modes at
all corners.
