===============================================================================
Runs signoff-15, qp-frz-3, qp-frz-4, qp-sign-2, release-5 and prove-1
===============================================================================

Run signoff-15 is the first ``make signoff`` that built release 1.1 and
the QUEUE_PEAK ECO on it from a clean checkout in one run. Release 1.1
rebuilt and passed again, but the ECO failed the frozen check, because
the rebuilt 1.1 differed from signoff-13's in a few wires and the ECO's
frozen table had been taken from a build on signoff-13's database. The
other runs below are the cure and its trials on signoff-15's build, and
the proof of the register's clear priority.

signoff-15: one ``make signoff`` from a clean checkout
======================================================

``git clone`` of commit ``eff7a71`` into an empty folder, with ``build`` a
link to an empty folder, then a plain ``make signoff`` at 14 threads. From
this commit the target starts 1.1's ``signoff run`` (8 jobs) and then its
own checks as soon as 1.1 is built, builds the ECO beside them, and then
runs the ECO's ``signoff run --record`` (12 jobs) beside the ECO's own
checks. It ran from 20:31:41 to 00:39:02, 4 h 7 min in all.

===================================  ==========  ===========================================
Stage                                Time        Figures
===================================  ==========  ===========================================
Synthesis                            344 s       101,945 cells, as syn-10
Floorplan and grid                   122 s
Placement                            1,954 s     the same database as signoff-13's (checksum)
Clock tree                           377 s       log the same as signoff-13's; one net's
                                                 pin order differs (below)
Global route                         682 s       930,142 vias against 930,140
Trunk stage                          721 s       0 of 115 trunk nets below M6
Detailed route                       2,063 s     29,757 markers after the first pass
                                                 (29,747 in route-13), then 0
Extraction                           69 s
ECO of 1.1                           1,253 s
Extraction after the ECO             66 s
Flavour swap                         151 s
Fill and final database              25 s
Views                                11 min      22:42 to 22:53
1.1 ``signoff run`` (8 jobs)         39 min      22:53 to 23:32, beside the ECO build:
                                                 **SIGNOFF PASS, 29 checks**, the record
                                                 check 18 of 18 within 2% of signoff-13
1.1 own checks                       11 min      23:32 to 23:43, all pass
ECO synthesis and cones              6 min       14 registers, 265 cone cells, as qp-4
ECO layout                           1,698 s     beside 1.1's sign-off
ECO extraction and repair            1,217 s     one hold buffer, as qp-4
ECO fill and views                   14 min      to 00:03
ECO ``signoff run --record``         36 min      00:03 to 00:39: **SIGNOFF FAIL**, 28 checks
                                                 pass, frozen fails
ECO own checks                       12 min      00:03 to 00:15, beside it, all pass
===================================  ==========  ===========================================

The target ended with ``signoff: 1 failed``. Its verdict lines::

    SIGNOFF FAIL srde_queue_peak (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.1 build took 2 h 21 min where signoff-13's took 3 h 13 min, and the
ECO took 70 min beside 1.1's sign-off against signoff-14's 62 min alone.
Everything after 1.1's views took 1 h 46 min, where signoff-14 took
2 h 14 min with the sign-off runs and own checks after the ECO, so
starting 1.1's sign-off and own checks beside the ECO build saved about
28 min.

Release 1.1, rebuilt, held to signoff-13's record: setup +26.7 ps (func
SS), hold +12.0 ps, 523,650 um of wire, 84.5 mW, 14,690 um2 of cells.
Every own check passed: the clock report at SS and FF in both modes
(worst clock slew 54.9 ps, core_clk 206.4 to 253.8 ps with 47.4 ps of
skew, axi_clk 223.3 to 232.9 ps with 9.7 ps at SS), the trunk layers on
the routed and final databases, the final floorplan, the scan flush (8
chains) and the four-state reset check.

On the ECO, every check but frozen passed, the goals among them (295 cells
added, 120 removed, 0 resized, 0 moved, 602 nets routed again, setup
+26.7 ps, hold +12.0 ps), and every own check passed: the clock report
(core_clk 206.3 to 253.5 ps, skew 47.3 ps, axi_clk 223.8 to 233.6 ps at
SS), the trunk layers on the ECO's routed and final databases, the final
floorplan, the scan flush with chain 5 of 1,589 flops, and the four-state
reset check with QUEUE_PEAK reading 0.

The frozen check against the committed table (taken from qp-4's lists)::

    FAIL  frozen       9 of 16 items passed, 572 s
            fail layer/M1: 8 changes: net17397 (VIA12 new at 187.425 161.415), registers._0351_ (...) and 3 more
            fail layer/M2: 11 changes: net17397 (...), net8459 (VIA23 new at 186.165 161.775), ... and 6 more
            fail listed: 8 frozen.except names that match no change: cov_matrix[554], net17395, normalize._1242_, ... and 3 more

Cause
-----

The placement databases of signoff-13 and signoff-15 are the same file.
After the clock tree, the DEFs differ only in the order of the sinks on
``clk_early_leaf_1_net``. The trunk script detaches the early branch's
flops in the order of ``lsort -unique`` on their object handles, and the
handles' order can change between runs. Global route then laid two more
vias and the detailed route went its own way in a few places. On that
database the ECO's layout and repair added the same cells, but the
resizer named its two hold buffers ``hold17397`` and ``hold17398`` (nets
``net17396`` and ``net17397``) where qp-4 had ``hold17396`` and
``hold17397``, and the router laid 39 old nets again beside the change
where qp-4 laid 35: ten of them new to the list, six of qp-4's left as
they were. ``normalize/_1242_``, routed again by the ECO, came out as one
wire where 1.1 has two collinear pieces, so the frozen check, which
compares shapes, saw no change on it.

The flow of 1.1 stays as it is for this ECO (specification, section 17),
so a later rebuild of 1.1 can differ again in the same way.

Cure
----

Make now writes the frozen table after every ECO build from that build's
lists into ``build/queue_peak/frozen.toml``, which the ECO configuration
includes (commit ``355fc8e``). ``eco/wiring.py`` joins collinear wires
before it compares two nets, as the frozen check does, and lists an old
net that the ECO did not route only when every wire that it gained or
lost lies within 2 um of the change's own wiring. In signoff-15 the 39
such nets lie within 0.76 um at most. A net changed farther away is left
out, so that the frozen check fails on it: with the bound set to 0.2 um
for a trial, four of them (``axi_rst`` and ``ingress/net10597`` at
0.252 um, ``net11557`` at 0.561 um and ``registers/net6044`` at
0.756 um) were printed as changed away from the change and left out of
the table. The goals now bound the change to 325 cells added and 660
nets routed again.

Runs qp-frz-3 and qp-frz-4
==========================

``signoff run signoff/srde_queue_peak.toml --only frozen`` on a copy of
signoff-15's build folder, with the table written from its lists:

- qp-frz-3, before collinear wires were joined: 15 of 16 items passed;
  ``listed`` failed on ``normalize._1242_`` alone.
- qp-frz-4, with the present ``eco/wiring.py`` (602 nets, 309 listed by
  name): **16 of 16 items passed**.

The same script on qp-4's DEFs lists the same 599 nets as qp-4's list,
whose table passed in signoff-14.

Run qp-sign-2
=============

A copy of signoff-15's build folder, in a checkout of commit ``2c2f4d6``:
``make eco-final`` kept every stage of 1.1 and of the ECO by content and
wrote the wiring list and the frozen table (00:49 to 00:51), then
``signoff run signoff/srde_queue_peak.toml -j 15`` without ``--record``
ran from 00:51 to 01:30, beside a CI rehearsal of the same commit::

    PASS  frozen       16 of 16 items passed, 673 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS srde_queue_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals held the change within the new bounds (295 cells added, 602
nets routed again), and the record check found the figures within 2% of
signoff-14's rows: setup +26.7 ps against +26.5 ps, hold +12.0 ps,
525,044 um of wire against 525,033 um, 84.5 mW. The own checks had
passed on this ECO database in signoff-15 (the table does not enter
them). The CI rehearsal of ``2c2f4d6`` in a fresh clone with an empty
HOME passed its 8 steps and the proof in 17 min.

Run release-5: ``signoff run signoff/srde_queue_peak.toml -j 15
--release`` on the same build folder at commit ``6113028``, 01:30 to
02:03, ended SIGNOFF PASS with 30 checks passed, the record check finding
the 18 main figures within 2% of signoff-14's rows.

Run prove-1
===========

``formal/prove.sh`` (commit ``57f6c3e``) applies the patch to a copy and
proves, by k-induction in SymbiYosys with Yices, five properties of the
patched ``core_stats`` with every input free: the register reads 0 after
a core cycle with the core reset or with the clear pulse, whatever the
fill; otherwise it takes the larger of its value and the fill; and
``queue_peak`` is the register with bits 31:7 at 0. The induction closes at
step 2. The script then makes a copy in which the update wins over a
same-cycle clear, the copy that every testbench run passes (design review,
row Q8), and fails unless the proof fails on it::

    prove: patched PASS, k-induction, 0.7 s
    prove: mutant update-wins caught by clear_wins, 0.6 s

Each property was also seen to fail on a copy made for it, and the script
was seen to fail on an undecided proof (depth 1), a surviving copy, a
missing ``sby``, an edit that does not match and a solver error. The proof
takes the core-side clear pulse as given: the crossing of a CLEAR from the
AXI side and the read path through ``axi_regs`` rest on the testbench.

What was not run
================

A ``make signoff`` from a clean checkout of a commit that holds the cure.
The ECO's rows that signoff-15's ``--record`` wrote were not committed,
since that run failed; ``runs/signoff.csv`` keeps signoff-14's.
