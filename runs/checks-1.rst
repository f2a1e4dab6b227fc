=========================================
checks-1: the own checks on a bad input
=========================================

Each of the project's own checks was run once on an input that it must
reject, and once on one that it must pass. The inputs were the databases
of runs place-1 and cts-1 (the older netlist, 7,143 flops), copies of them
changed in memory, and a scratch run of the flow's example design ``gcd``
on ASAP7, which served only as a routed database with a clock tree and is
not part of this project.
The wire rule measurement, added later, was run on the small layouts
that its tests draw (``make script-test``) and on the final GDS of run
signoff-16.

=======================  ==========================================  ======================================================
Check                    Bad input                                   Result
=======================  ==========================================  ======================================================
``clock_report.tcl``     the trial tree of run cts-1                 FAIL, worst slew 114.0 ps, 352 pins over 60 ps
``clock_layers.py``      ``gcd`` routed with the stock clock layers  FAIL 2 nets, 7.7 and 8.4 um of trunk on M2 to M5
``clock_layers.py``      ``gcd`` with the trunk held to M6 and M7    FAIL 1 net, a 2.85 um low-layer jumper between two buffers
``clock_layers.py``      the same after that net was routed again    PASS, stubs 1.06 um in all
``check_floorplan.py``   cts-1 with every third LVT cell on SLVT     FAIL, SLVT 30.1% over 28%
``check_floorplan.py``   chain gates driven by ``scan_en``           FAIL, all eight chains
``check_floorplan.py``   the global route of run route-1             FAIL, 246 port pins off their layer's tracks
``check_floorplan.py``   global placement of the fixed floorplan     PASS, in a CI rehearsal in a fresh clone
``scan_flush.py``        place-1 netlist, ``--break-chain 3``        FAIL, chain 3 broken at flop 504, 286 of 568 bits wrong
``scan_flush.py``        place-1 netlist, ``--break-enable 5``       FAIL, 1,072 of 1,072 bits unknown on chain 5
``scan_flush.py``        place-1 and cts-1 netlists as they are      PASS, chains of 1,008 to 1,009 flops and one of 85
``reset_x_check.sh``     reset taken off ``axi_bvalid``              FAIL (commit 752617a; also off ``snap_ready``)
``check_pins.py``        swap-2 pin table with ``snap_data[1]`` at   FAIL, 1 difference: y is 47.868 um in the abstract
                         y 47.900 um
``check_pins.py``        the swap-2 abstract, netlist and table      PASS, 366 signal pins agree; VDD and VSS on M8-M9
``port_report.tcl``      a SPEF path that does not exist             FAIL, no parasitics at the path
``clock_layers.py``      with ``--nets``, trunks-2's trunk pass and  FAIL 2 nets (a join of two pins on M2-M3, a 0.128 um
                         the 115 trunk nets named from the design    jog on M5); PASS on trunks-5's second pass
``wire_rules.py``        small layouts of its tests, each with one   FAIL on each; PASS on the clean wires alone
                         M6 bend or one M2, M3, M6 or M7 gap under
                         its rule, an unreadable file, no M7
``wire_rules.py``        signoff-16's final GDS of 1.1               FAIL, 35 M4 tips on adjacent tracks (signoff-16)
=======================  ==========================================  ======================================================

The ``gcd`` run also showed how the router treats the clock layers. Global
routing holds every clock net that drives no register to the clock range
(M6 and M7), but detailed routing takes the guides as a preference and
joined two buffers 2.2 um apart on M2 to M5. Routing such nets again in
the ECO stage left 167 of 170 below M6 (eco-1), so the trunk nets are now
routed first, on M6 and M7 alone, in the trunk stage.

The scan flush check simulates only the cells that feed a scan input, scan
enable or clock pin, since a simulation of the whole netlist took 459 s for
56,753 cells. Flop data inputs are left floating there, so a flop that fails
to take its scan input turns unknown. Two neighbouring scan inputs swapped
in a copy of the netlist were found only by the count of flops in no chain,
because the shorter chain still shifts correctly.

The pin check's own tests (``tests/test_check_pins.py``, run by CI) write
a small abstract, netlist and table and see the check fail on a moved pin,
a swapped order, a wrong layer, a port missing from the abstract, a supply
on a signal layer and a missing table. The port report is a report and not
a check, but it fails when a group has no timed path or the parasitics are
missing, so that the integration notes never take a blank as a figure.
