=====================================================
syn-3: register names kept, and its build to routing
=====================================================

Run signoff-1 failed the RTL comparison: 1,828 of 9,544 register next
states and 16 memory address inputs differed, and 1,632 RTL registers had
no partner by name. The synthesized netlist was of the current RTL (its
stamp matched the inputs), so the cause lay in synthesis:

- The RTL reader turns unpacked arrays into memories, and the memory pass
  widened them to four elements a row before mapping them to flops. So
  ``a_word`` became 2 x 576 bits instead of 8 x 144, and netlist
  ``bank_address[1]`` held what the RTL calls ``bank_address[4]``. That
  gave the 16 memory inputs and most of the differing registers.
- The CORDIC angle table became a ROM whose read register was moved behind
  it and rebuilt as 23 unnamed flops (``estimator/cordic/_6260_`` and on).
- The state machine pass recoded the ESPRIT issue registers one-hot.
- Registers with equal inputs were merged, among them the register file's
  load selects, which the RTL duplicates to limit fanout.

``flow/synth_names.tcl``, sourced by ORFS after the RTL is read, maps the
arrays and the table to registers up front, keeps every state machine in
its RTL encoding and keeps duplicate registers. On the synthesized netlist
of that script (an unplaced database made from it), ``signoff run --only
rtl`` gave the figures below.

==========  ===================================  =================================
Item        syn-2 (signoff-1, final netlist)     syn-3 (synthesized netlist)
==========  ===================================  =================================
registers   FAIL, 1,828 of 9,544 differ          PASS, 11,209 of 11,211 proved, 2
                                                 on random runs
macros      FAIL, 16 of 674 differ               PASS, 674 of 674
unpartnered 1,632 RTL, 1,618 netlist             none
time        1,560 s                              616 s
==========  ===================================  =================================

``signoff run --only gatesim,size,structure`` on the same netlist passed
gatesim (22 of 22) and size (101,890 cells). Structure failed only on the
chain ports, which have no chains before layout. The netlist has 11,155
flops against 11,125, and Yosys reports 18,582 um2 against 18,377 um2 for syn-2
(+1.1%, macros included).

The syn-3 netlist was then built to global route in a separate build
folder (commit ``686fdd9``, seven threads, beside the route-1 ECO)::

    place  38 min   utilization 50.97 %, 104,221 cells (SLVT 49), WNS -170.8 ps at chain ports only
    cts    10 min   52 subtree roots split, setup +1.0 ps, hold +4.4 ps
                    clock report, SS func, placement parasitics:
                    worst slew 46.8 ps, 0 pins over 60 ps
                    core_clk 274.6 .. 322.4 ps, mean 288.2, skew 47.8 ps
                    axi_clk  294.0 .. 297.9 ps, mean 296.1
    grt    15 min   no overflow, 721,590 um; setup +0.9 ps, hold +5.0 ps

Detailed routing of this database was not run in this session.
