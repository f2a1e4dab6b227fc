==============================================================
place-5 and cts-4: the revised grid and clock tree on syn-2
==============================================================

Runs place-5 and cts-4 are the first stages of the second full build of
the syn-2 netlist, made with the grid and floorplan of commit ``8662e10``
and the clock tree stage of commit ``3ea4a20``. The grid has M8 straps
every 10.8 um instead of 21.6 um, and at most seven cuts in each stack from
M5 to M8. The header memories stand 0.96 um apart, and the west and east
port pins sit on M4 tracks. The build ran at seven threads beside an ECO of
route-1 at eight.

Placement took 43 minutes. The report of the stage reads::

    Utilization      50.98 %
    Cells           105489 (LVT 104498, RVT 612, SLVT 379 = 0.4 %)
    WNS               -174.6 ps
    TNS              -1688.4 ps

As in place-4, every failing endpoint is a chain port or the first flop of
a chain, which the clock tree stage gates with ``test_mode``.

The clock tree stage took 13 minutes. It adds two buffers below the centre
buffer, each over two arms of the first trunk level. After the tree
builder, it splits 55 subtree roots that drove more than eight leaf
buffers. A trial on the cts-3 database, with placement parasitics, gave
these figures::

    cts-3 tree              worst 66.8 ps, 18 pins over 60 ps, skew 40.9 ps
    roots split             worst 66.8 ps at clk_trunk_1_0/A, 4 pins over, skew 50.6 ps
    roots split and halves  worst 47.6 ps, 0 pins over, skew 51.7 ps

The centre had been split into two copies first, which moved the miss to
the root net (86.8 ps at the two copies' inputs), so the extra level was
kept instead. The project's clock report on the cts-4 database, at SS in
``func`` with placement parasitics, reads::

    worst slew   44.5 ps at clk_trunk_2_2/A, 0 pins over 60 ps
    core_clk     274.7 .. 321.7 ps, mean 287.4, skew 46.9 ps
    axi_clk      278.5 .. 282.3 ps, mean 280.4, skew  3.8 ps

After repair, setup was met at 0.0 ps and hold at +4.8 ps, with six delay
buffers ahead of the ``axi_clk`` root. Insertion is about 11 ps later than
in cts-3 because of the extra level. On route-1 the routed insertion was
30 to 35 ps below the placement estimate, which leaves about 60 ps under
the 350 ps limit. Nothing was measured after routing in this record.

Global route and the grid's rule check
--------------------------------------

Global route of the cts-4 database (grt stage of commit ``eae9822``, which
still repairs the scan enable tree under the functional case analysis)
ended with no overflow and 717,827 um of wire. Usage was 37.7% on M2,
29.8% on M3, 15.1% on M4, 2.9% on M5, 4.5% on M6 and 0.9% on M7, so the
doubled via stacks cost M6 and M7 nothing visible. After repair the stage
read -6.2 ps of setup slack (-17.2 ps in all) and +5.0 ps of hold.
Detailed routing of this database was not run in this session.

To check the new grid before routing, the cts-4 database was streamed to
GDS and given to ``signoff run --only drc``. The deck ran on 90 of the
die's 450 windows and found no marker in any judged rule, where signoff-1
had 154 of M6.W.2. The 34,158 markers of the ten rules that stock blocks
also break were not judged. The only failed item was the pending row for
the M6 markers, which the final layout of this grid has not yet replaced.
