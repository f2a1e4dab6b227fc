=====================================================
cts-2 and cts-3: the scripted trunk on the full block
=====================================================

The tree stage was rewritten after run cts-1. A script builds the
``core_clk`` trunk (root below ``clk``, centre buffer, two levels of four,
64 taps over equal flop groups), the tree builder works below the taps
only, each SRAM clock pin gets a buffer of its own, ``axi_clk`` is
balanced to ``core_clk`` by buffers ahead of its root, and each chain port
is gated by ``test_mode``.

Trials on the place-1 database decided the shape. Figures are register
clock arrivals at the slow corner, placement parasitics with clock wires
on M6::

    16 taps, SRAMs on register leaves   tap inputs 130.2 .. 132.7 ps
                                        registers 222 .. 335 ps (skew 113 ps)
    64 taps, SRAMs on register leaves   registers 253 .. 314 ps (skew 61 ps)
                                        the latest four taps were those with an SRAM

With 16 taps the trunk itself was balanced within 2.5 ps, but the tree
builder made subtrees of depth two and three below a tap, which spread the
arrivals. With 64 taps of about 110 flops each it made one level below a
tap. Hanging an SRAM clock pin on a register leaf slowed that leaf by up to
40 ps, so each SRAM pin now gets its own buffer from the net above the
leaves. The trial with repair then met setup and hold with 1,810 hold
buffers, against 5,871 in cts-1, once the chain ports were gated (before
that, the chain inputs failed setup by 152 ps and blocked hold repair).

Run cts-2 on the place-4 database used a BUFx8 as the first buffer below
each tap, chosen by the tree builder. The project's clock report, with
placement parasitics, read::

    worst slew   100.0 ps at clkbuf_4_7_0_clk_tap_63_net/A, 983 pins over 60 ps
    core_clk     292.5 .. 335.0 ps, mean 305.4, skew 42.6 ps
    axi_clk      309.6 .. 315.8 ps, mean 312.5, skew  6.2 ps

Every net over the limit was a subtree root driving 16 to 18 leaf buffers
across its tap's area, and the centre net (72.5 ps). Run cts-3 sets the
subtree root to BUFx16f and the centre buffer to BUFx24::

    worst slew    66.8 ps at clk_trunk_1_0/A, 18 pins over 60 ps
    core_clk     270.4 .. 311.3 ps, mean 282.7, skew 40.9 ps
    axi_clk      265.7 .. 269.8 ps, mean 267.7, skew  4.2 ps (five balance buffers)

======================  ===========  ===========
Figure                  cts-2        cts-3
======================  ===========  ===========
Worst clock slew        100.0 ps     66.8 ps
Pins over 60 ps         983          18
core_clk insertion      292..335 ps  270..311 ps
core_clk skew           42.6 ps      40.9 ps
Setup WNS after repair  0.0 ps       0.0 ps
Hold WNS after repair   4.5 ps       4.7 ps
Hold buffers            2,144        1,837
Run time                14 min       13 min
======================  ===========  ===========

The remaining slew misses are on the centre net, whose four branches run
about 70 um each; they are judged again on extracted parasitics after
routing. Not measured here: the fast corner alone, the scan_shift mode
and extracted parasitics.
