==========================
Horsham-SRDE design review
==========================

1 Findings
==========

The block plan was reviewed against the requirements before design work
began. Concrete cases were worked through it, its budgets were recomputed,
and only faults shown with a failing case were kept. Rows R1 to R8 come from
that review. Rows R9 to R14 were shown later on the fixed plan. Rows R15 to R21 come
from a review of the changed ingress and clock plan for the snapshot port
timed from the clock pin, made from the requirements, the specification and
a description of the change alone, before the RTL changed. The fixes are
carried in Horsham-SRDE specification, and no requirement was eased. The
findings are listed below with the testbench run or the flow run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A slot was freed when its cell left stage B, so the queue could be
       empty while stage C held an earlier cell. A cell arriving just after
       that cell entered stage C left about 5,930 cycles after its last beat,
       over the 5,400 bound.
     - High
     - A slot is held until its result beat is accepted, so an empty queue
       means an empty block (about 3,550 cycles). The wait behind a busy
       stage C is stated (R12).
     - ``latency`` run, figure ``latency_cycles`` against 5,400
   * - R2
     - ``rst_n`` falls 400 ps after an edge with ``snap_valid`` high. The
       beat is taken at the next edge and lost in reset. A fall just before
       an edge reaches thousands of synchronous resets inside their setup
       window.
     - High
     - Both edges of each reset are synchronized. The synchronizer output
       takes all port handshakes low at once, and the logic enters reset one
       register stage later.
     - ``core_reset``, ``axi_reset`` and ``min_reset`` runs
   * - R3
     - With no free slot, a cell ends with ``snap_last`` at beat 9. The
       registered ``snap_ready`` is still high at the next edge and takes the
       next cell's first beat and header with nowhere to put them. A
       mid-cell ``snap_first`` does the same with two beats.
     - Medium
     - A two-entry skid register sits between the input register and the
       queue, and ``snap_ready`` is high only when it can take two more
       beats.
     - ``framing`` run at a full queue
   * - R4
     - Two one-beat cells are taken at consecutive core edges. The event
       toggles flip twice before the next ``aclk`` edge, and the AXI side
       counts 0 of 2.
     - Medium
     - Counters stay in the core domain and are read over the synchronous
       crossing. Only CLEAR crosses by toggle, sampled every core cycle.
     - ``crossing`` run, cells at both ``aclk`` phases
   * - R5
     - One LSB below pi, w = tan(mu/2) is about 20,861 and needs about 31
       bits, and the discriminant about 60. The small root taken as
       (tr - sqrt(D))/2 loses about 14 bits, and a saturated discriminant
       can set a false unresolved flag.
     - Medium
     - Roots are kept as fractions in the cancellation-free form, and each
       Doppler is the arctangent of a fraction by CORDIC vectoring, with no
       divider.
     - ``sources`` run near +pi and -pi, model accuracy check
   * - R6
     - Three 20-bit microrotations a cycle take 1,237 ps with derates, setup
       and uncertainty against 1,176 ps. Two a cycle for 36 microrotations
       take 18 cycles and make a 71-cycle step.
     - Medium
     - Double-rotation CORDIC at two iterations a cycle on LVT, within the
       12 cycles of angle latency.
     - Placed timing at SS of ``cordic_angle`` within 5% of the period,
       ``step_cycles`` from the ``workload`` run
   * - R7
     - One pivot a cycle gives each iteration its own hardware with prefix
       adders. The angle unit needs 10,000 to 12,000 cells, not 5,000, which
       puts the block near 55,000 cells and 192 x 137 um.
     - Medium
     - Estimates corrected. The outline is derived again from the first
       synthesis.
     - First synthesis, with cells counted per unit in its run record
   * - R8
     - With 350 ps of insertion taken in full against the 376 ps that the
       snapshot output delay leaves, ``snap_ready`` misses by about 106 ps.
     - Low
     - The port budgets are derived in the specification (section 13.2).
       The snapshot port is counted from the clock pin, as the limits count
       it (C3). Its registers sit on an early branch of the tree (C4), and
       ``snap_ready`` comes from a register of its own (C1), so it met with
       +48.8 ps from the pin at SS in signoff-13.
     - ``snap_ready`` port item of the sign-off timing at SS, counted from
       the clock pin (signoff-13)
   * - R9
     - K1 e = 0 for e = (0, 0, 0, 0, 1, -1, 1, -1)/2, the steering vector at
       Doppler pi. A source there makes det(M1) zero, both roots collapse to
       0/0, and a second source is lost with it.
     - High
     - Rotated selection matrices K1r = cos f K1 + sin f K2 and
       K2r = cos f K2 - sin f K1, with f in {0, +60, -60} degrees chosen for
       the largest det(M1), and mu = 2 atan(w) + 2f wrapped to (-pi, pi].
     - ``sources`` run with a source at pi and a pair with one there, model
       accuracy check
   * - R10
     - The requirement leaves about 375 ps inside the block for the snapshot
       port with clock insertion included (1,176 - 765 - 35 = 376 ps).
       Counting from the mean clock arrival cancels the insertion and hides a
       miss of at least 58 ps on ``snap_ready`` at 300 ps of insertion.
     - Medium
     - The snapshot ports are constrained from the clock pin (C3), as the
       limits count them. Their registers hang on an early branch planned
       for about 230 ps of insertion (C4), ``snap_ready`` comes from a
       register of its own (C1), and hold buffers on each input cover the
       fast-corner insertion. In signoff-13 ``snap_ready`` had +48.8 ps from
       the pin at SS and the inputs +37.5 ps of setup at SS and +23.2 ps of
       hold at FF.
     - Snapshot ports timed from the clock pin in the sign-off timing at SS
       and FF, and ``make port-report`` for the inputs (signoff-13)
   * - R11
     - The requirement puts every trunk segment from the root to the last
       buffer level on M6-M7. The plan held only the H-tree there and left
       the nets from its taps to the last buffers to the tree builder on any
       layer.
     - Medium
     - All clock nets down to the last buffer level are on M6-M7, with
       tracks reserved across ``jacobi_rf``. The layer report covers all
       nets that drive a clock buffer or gate. The rule is in the
       specification, and the tree is not built yet.
     - Clock-layer report on the routed database
   * - R12
     - With the V pass inside its step, steps repeated every 65 cycles and
       stage C took about 2,760 cycles. A cell whose last beat arrived just
       after an earlier cell entered stage C left about 5,930 cycles later.
     - High
     - The V pass of a step overlaps the next step's pivot reads and angle
       calculation, so steps repeat every 48 cycles and each spans 64.
       Stage C takes about 2,100 cycles and the latency behind a busy stage C
       is about 4,620. A cell whose last beat arrives while an earlier cell
       is still in stage B takes up to about 5,650 cycles, which the
       requirement allows, because its queue was not empty.
     - ``latency`` run in both cases, ``step_cycles`` and
       ``cycles_per_cell`` from the ``workload`` run
   * - R13
     - A core reset interrupts a cell, and the sender goes on with the
       cell's remaining beats without ``snap_first``. The framing rules gave
       no outcome for them.
     - Medium
     - Beats without ``snap_first`` outside a cell are taken and discarded.
       They use no slot, produce no result, are not framing errors and are
       counted in STRAY_BEATS.
     - ``core_reset`` run with a reset mid-cell, ``framing`` run
   * - R14
     - Back-to-back short cells write bank 0 in consecutive cycles, so a
       front-end read of that bank waits longer than the one cycle that the
       plan allowed, and a front end that takes the data after one cycle
       reads a wrong word.
     - Medium
     - The one-cycle bound is removed. A read request is held until the bank
       grants it, and the front end stalls until the data is valid.
     - ``bank_conflict`` run
   * - R15
     - One scan flop drove the port buffer, the credit logic, ``pin_ready``
       and the next scan input, about 5 fF. Its clock-to-output of 87 to
       98 ps at SS leaves ``snap_ready`` 2 to 15 ps short of the 376 ps
       budget at 220 ps of insertion.
     - High
     - ``snap_ready`` comes from a port copy of the ready register with
       nothing else on its output, an SDFHx4 at the pin. An internal copy
       feeds the credit count and ``pin_ready``.
     - ``snap_ready`` port item of the sign-off timing at SS, counted from
       the clock pin
   * - R16
     - With the main tree reaching 299 ps, an early branch below 219 ps
       breaks the 80 ps skew limit, while a port flop of 5 fF needs 218 ps
       or less. No insertion met both.
     - High
     - The skew is measured over every ``core_clk`` register, early branch
       included. The branch is held within 70 ps of the latest register by
       delay buffers at its head, and the SDFHx4 port copy leaves
       ``snap_ready`` room up to about 240 ps.
     - Own clock report on the final layout, ``snap_ready`` port item
   * - R17
     - A scan chain that leaves the early branch for the main tree misses
       hold in shift at FF by 20 to 62 ps, and hold buffers on the
       functional inputs do not reach the scan input.
     - Medium
     - The flow repairs hold with both enables set as in shift, as it does
       for the chain inputs.
     - Sign-off hold in ``scan_shift`` at FF
   * - R18
     - The ready register's look-ahead kill came from the synchronizer's
       first stage. A late resolution there lets a beat in at the edge where
       reset begins.
     - Low
     - The core synchronizer has three stages, and the look-ahead comes from
       the second. ``rst_n`` must be low for at least 9 cycles.
     - ``min_reset`` and ``core_reset`` runs, sign-off ``crossings``
   * - R19
     - A reset pulse caught by exactly one edge let the ready rise again at
       the edge where the logic resets, so a beat was taken and lost.
     - Low
     - The ready register holds the kill itself as well as the look-ahead.
     - ``core_reset`` run
   * - R20
     - In ``test_mode`` the logic resets straight from ``rst_n`` while the
       ready is a register, so a beat can be taken at the edge where the
       logic resets.
     - Low
     - Stated as the one exception in section 9.2 of the specification.
       Resets are held inactive in scan shift.
     - None, as no run drives ``rst_n`` in ``test_mode``
   * - R21
     - The change did not put the early branch's tap and leaf nets on M6
       and M7.
     - Low
     - Every net from the root to the last buffer level of the branch is a
       trunk net like the main tree's, with the clock layer range.
     - Own clock layer report on the routed and final databases

2 Changes after sign-off
========================

The block was changed after run signoff-5 for the snapshot port counted
from the clock pin and for the open own checks. Each change is listed
below with its reason and the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - No.
     - Change
     - Reason
     - Effect
   * - C1
     - ``snap_ready`` from a port copy of the ready register, whose next
       state takes the kill a cycle ahead and the kill itself
     - ``snap_ready`` missed by 224.2 ps from the clock pin through the
       kill's buffer tree and the port gate (signoff-5), R15, R19
     - +47.8 ps from the clock pin at SS (signoff-6)
   * - C2
     - Core reset synchronizer of three stages, ``rst_n`` at least 9 cycles
     - R18
     - ``crossings`` passes, bench reset runs pass with the three-stage
       timing
   * - C3
     - Snapshot ports constrained from the clock pin, their registers
       listed as clocked apart
     - The locked limits count the snapshot port from the pin
     - Snapshot input hold +23.2 ps at FF with about fifteen buffers an
       input (signoff-6)
   * - C4
     - Early branch of the tree for the 116 snapshot port registers, held
       within 70 ps of the latest register
     - The 376 ps budget from the pin, R16
     - Skew 48.6 ps over every ``core_clk`` register (swap-2 layout)
   * - C5
     - Leaf buffers placed by script instead of the tree builder's levels
     - 235 of 315 trunk nets joined on M2-M5 between side-by-side buffers
       (signoff-5)
     - 40 of 114 trunk nets with wire below M6 (route-3)
   * - C6
     - A twin root for the east half, and clock buffers moved 6 um apart
       on each trunk net
     - 68.1 ps at the half buffers' inputs, and 27 joins of pins under
       3 um apart (route-3)
     - 55.5 ps worst clock slew and 29 of 115 trunk nets (route-4, not
       signed off)
   * - C7
     - Header memory straps drawn in the grid stage
     - They were added by the ECO only to spare a rebuild
     - Static IR drop 1.22% (signoff-6)
   * - C8
     - Slew repaired after timing repair at global route, with a 10%
       margin, and a last setup pass that keeps every buffer
     - Timing repair removed buffers that held slew (route-2, 181 ps)
     - No slew miss at sign-off, setup +0.3 ps at global route (grt-5)
   * - C9
     - The ECO routes nothing when it changes nothing
     - Its incremental route costs the first passes on every tile
     - eco-4 still changed 193 cells and routed (12 min)
   * - C10
     - Hold repaired with a 12 ps margin at every stage
     - A top reads hold 4 to 6 ps worse than the block alone, and
       signoff-5 had +2.3 ps
     - Hold +9.9 ps in scan shift and +11.8 ps in the functional mode at
       FF (signoff-6)
   * - C11
     - Floorplan held to the outline of the RTL freeze instead of deriving
       it again
     - The limits hold the die area to 41,300 um2
     - 240.408 x 171.720 um, 41,283 um2, 52.54% (signoff-6)
   * - C12
     - The hand-off SDC written for each mode at each corner, with the
       grade's values and the corner's derates, and each view checked to
       hold the block alone
     - The integrator needs both modes' constraints readable without the
       build folder; one functional SDC at the slow corner was written
       before
     - Six SDC views built and checked in signoff-8
   * - C13
     - The abstract's pins checked against the netlist's ports and a pin
       table in the integration notes, generated from the abstract
     - The integrator places the block from the pin table; nothing tied
       the two together before
     - 366 pins agree in signoff-8; the check fails on a moved pin and on
       five other bad inputs in CI
   * - C14
     - The own clock report runs every corner and mode and fails at the
       end
     - It stopped at the first miss, so swap-2 had figures at SS only
     - All four runs pass in signoff-8 (55.5 ps at SS, 45.1 ps at FF)
   * - C15
     - A report of each interface's worst setup and hold slack at SS and
       FF (``make port-report``)
     - The integration notes give the slack of each interface; signoff
       gives the worst of all ports only
     - Figures of signoff-8 in the integration notes, section 3
   * - C16
     - The clock trunk nets routed first in a stage of their own, on a
       copy that holds only them, with M2-M5 blocked outside per-layer
       windows at their pins, and the misses routed again with the other
       nets' windows and V5 closed; the route stage copies the wiring in
       and the ECO keeps it
     - The global router put whole trunk nets on M4-M5 and the detailed
       router left the M6-M7 guides for short detours (grt-6, route-4):
       31 of 115 trunk nets missed in signoff-8
     - 1 of 115 on the routed and final databases of signoff-9 (a 0.128 um
       M5 jog), against 31 in signoff-8; 0 of 115 once on a trunk pass
       from signoff-8's global route (trunks-5)
   * - C17
     - The axi_clk delay buffers step south where the spot west lies on
       a macro
     - A delay buffer put on a north memory was legalized one row from
       the next and the two were joined on M2-M3 (route-7)
     - The fourth delay buffer 10 um south of the third in cts-8; its net
       passes the layer report in signoff-9
   * - C18
     - The trunk stage's second route (the misses again) and its mend each
       run in a fresh session, and a miss's own M5 jog is blocked as well
     - The router keeps its copy of the design from its first call in a
       session and did not read the blockages set for the second route:
       trunks-8 laid signoff-9's M5 jog again inside the blockages over
       it
     - 0 of 115 on the trunk pass in trunks-9 (11, 4, 3, 3, 0 markers);
       0 of 115 on the routed and final databases of signoff-11 and
       signoff-12
   * - C19
     - The route stage's and the ECO's detailed route keep at least ten
       access points a pin (``-min_access_points 10``), and the ECO no
       longer lays again the nets that end a wire on a pin away from its
       preferred access point
     - The main route landed wires on the M2 bars of scan flops (SE, SI)
       where the pin had no access point, and a later router session
       stopped there with DRT-1231 (eco-1, eco-2; probes drt-2 and drt-3);
       the ECO worked round it by laying about 4,900 such nets again
       (eco-9: 5,529 nets rerouted)
     - Probe drt-4, then eco-10 in signoff-13: the ECO routed 659 nets in
       one attempt, 265, 5, 2 and 0 markers, no DRT-1231, with 4,951 such
       nets left as routed; 13,434 valid via access points against
       10,450
   * - C20
     - The views write SPEF for each corner, each extracted in its
       corner's session
     - The hand-off asks for SPEF at each corner; signoff-12 wrote one
       file, read by all three corners' sessions
     - Three files in signoff-13, with the same values, since the kit's
       extraction rules hold one set

3 Release 1.2 review
====================

The QUEUE_PEAK change (specification, section 17) was reviewed before the
patch and the ECO were written, from the requirements, the specification,
Horsham-SRDE interface and the change with its patch plan alone. The RTL,
the sign-off configuration and the ECO scripts were not read for it, and
nothing was simulated. Its findings are listed below with the fix and the
run that covers each. Three further cases were worked through and found
sound: the toggle halves cleared at different edges during a reset, a full
queue (the fill never exceeds 64, and a 65th first beat waiting in the skid
register holds no slot), and the crossing of the seven bits, which change
only at core edges and are sampled at one ``aclk`` edge. Rows Q15 and Q16
come from checks that the review asked for, which failed on behaviour of
the frozen RTL that the documents had stated loosely.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - Cones copied by name collide with or miss the database's names,
       since gate and net names are numbered by synthesis. Read data bits
       6:0 read the whole mux, the decode and the fill, so a copy rewires
       about 50 register outputs and loads the roots of buffered trees.
     - High
     - New cells and nets take an ``eco_qp`` name in their unit. The cones
       end at registers, ports and gates of modules whose synthesized text
       equals the frozen netlist's (checked by ``eco/cones.py``), which the
       database holds under the same names, and synthesis buffers there are
       looked through. A new input reads the buffer of its net's tree
       nearest to it, and an old net read from more than 60 um away gets
       a chain of repeaters to the new cells: the first layout (qp-3) left
       the queue's fill unbuffered over 195 um and missed the data slew
       limit on 43 pins. The read data registers keep their scan wiring,
       and only their D pins move.
     - ECO configuration's ``equiv``, ``gatesim`` and ``electrical``
       (signoff-14); ``eco/cones.py`` fails when a module outside the
       listed units differs
   * - Q2
     - The change loads old nets, and a repair that may touch only the
       change cannot mend an old path that it slows.
     - Medium
     - Loads go on the nearest buffer of a tree, and the repair holds every
       other cell and net. The ECO configuration holds setup to 0 and hold
       to 5 ps on every endpoint, not only the change's.
     - ECO configuration's ``slack`` and ``goals``
   * - Q3
     - Free sites hold fill, so new cells cannot be placed without moving
       start cells, and a rule that removes cells driving nothing would
       take taps and fill.
     - Medium
     - Fill is removed only in windows of 3 um by three rows around the new
       cells and laid again after routing, and the frozen table lists it.
       Dead gates are traced back only from the replaced D nets, and
       physical cells, registers and macros are never removed.
     - ECO configuration's ``frozen`` and ``placement``
   * - Q4
     - The router can lay again nets that the change did not touch.
     - Medium
     - The frozen table compares every net's wiring on M1 to M9 with
       release 1.1, so any such net fails the check unless it is listed.
       Make lists such a net only when every wire that it gained or lost
       lies within 2 um of the change's own wiring, and the goals bound the
       nets routed again to 660.
     - ECO configuration's ``frozen`` and ``goals``
   * - Q5
     - A clock leaf near ``core_stats`` can be over its cluster size once it
       takes the new registers, which moves the arrival of its flops.
     - Medium
     - Each new register takes the nearest leaf of its unit that drives
       fewer than 24 registers. No clock buffer is added, so no trunk net
       changes.
     - Own clock report and clock-layer report on the ECO's databases
   * - Q6
     - Seven scan flops lengthen a chain and invert its parity, and the
       documents gave no chain lengths to check against.
     - Low
     - The flush traces each chain's length and parity from the netlist.
       The new flops enter a ``core_clk`` chain ahead of the nearest
       ``core_stats`` register, and the run record gives the lengths.
     - Own scan flush on the ECO's netlist
   * - Q7
     - Shift paths through the new flops can miss hold, and the repair named
       no mode.
     - Medium
     - The repair mends hold in ``func`` and again with both enables set as
       in shift.
     - ECO configuration's ``slack``, both modes
   * - Q8
     - A check of a CLEAR against a rise that then holds passes whether the
       clear wins or not.
     - Medium
     - No port-level check was found. The priority shows only when the fill
       rises for exactly the clear's core cycle and falls in the next, and
       the documents give no port timing to aim at that. The ``crossing``
       run sweeps a first beat over twelve core cycles around a CLEAR and
       checks that the rise then shows. A proof on the patched
       ``core_stats`` (``formal/prove.sh``, in CI) shows by k-induction
       that the register reads 0 after any core cycle with the clear
       pulse, whatever the fill, and otherwise takes the larger of its
       value and the fill, and a copy in which the update wins fails it.
     - Proof run prove-1 (the update-wins copy fails ``clear_wins``). The
       testbench still passes that copy, and the proof takes the core-side
       clear pulse as given, so the crossing and the read path rest on the
       testbench runs that read QUEUE_PEAK
   * - Q9
     - The documents gave no cycle at which the fill changes, so an exact
       check of the workload's peak could not be written, and a read racing
       the CLEAR may return 0 with cells queued.
     - Low
     - The interface gives bounds: every read returns at least each fill
       that STATUS returned before it since the last CLEAR or core reset,
       and at most 64. The testbench tracks the fill from the port traffic
       and checks every read against a window of eight core cycles either
       way, a margin of its own that the documents do not give.
     - Every run (``check_counters``); the workload reads 8 against bounds
       of 8 to 8
   * - Q10
     - The interface said that after ``aresetn`` all registers hold their
       reset values, against the counters and QUEUE_PEAK that it keeps.
     - Low
     - Corrected in Horsham-SRDE interface, section 6.1. The ordering row
       and the fields in section 4.2 are worded more closely too.
     - None, a document change
   * - Q11
     - Resets in mid-traffic: ``aresetn`` with a read of 0x2C outstanding and
       cells moving, a CLEAR just before an AXI reset, and a core reset with
       a full queue.
     - Low
     - QUEUE_PEAK uses the counters' clear and reset terms, so it acts with
       them. The testbench writes a CLEAR at each of the last aclk edges
       before the AXI logic enters reset and checks that CELLS_IN and
       QUEUE_PEAK are cleared or kept together, resets the AXI side during
       a read of 0x2C, and resets the core with the queue full and a 65th
       first beat waiting. A peak update missed during an AXI reset cannot
       be seen at the ports and is not covered.
     - ``axi_reset``, ``core_reset`` and ``backpressure`` runs
   * - Q12
     - Before the first core reset the register can hold any 7-bit value.
     - Low
     - The interface defines QUEUE_PEAK from the first core reset on, as
       the counters are. The four-state check reads it after both resets.
     - Own four-state reset check on the patched RTL
   * - Q13
     - The ``axi`` run's check of unlisted addresses could still include
       0x2C.
     - Low
     - 0x2C is a listed address from release 1.2, and 0x30 and above are
       checked to read 0.
     - ``axi`` run
   * - Q14
     - Software cannot tell release 1.1 from 1.2, since ID is unchanged and
       0x2C reads 0 in both until a cell arrives.
     - Low
     - None in the block, since the change leaves everything else as it
       was. The integration notes say so.
     - None
   * - Q15
     - The new check of a CLEAR before an AXI reset failed on the frozen
       RTL: a CLEAR whose AW and W transfers complete at the last edge
       before the AXI logic enters reset clears nothing, against the
       interface's rule that a CLEAR written before the reset takes effect.
     - Low
     - The write takes place one ``aclk`` cycle after its transfers, at the
       edge where the logic enters reset, so it is dropped with its
       transaction as section 6.1 of the interface says for any transaction
       in progress. The interface now says so in section 4.2, and the check
       follows it. The RTL of release 1.1 is unchanged.
     - ``axi_reset`` run
   * - Q16
     - The new check of ``snap_ready`` at a full queue failed on the frozen
       RTL: the ready rises for single cycles while one first beat waits in
       the skid register, against the rule that it is high only when the
       skid register can take two more beats.
     - Low
     - The ready counts a beat that a ready in the cycle before can still
       admit, so at most one more beat enters and none is lost. The
       specification, section 3, and the interface, section 2.1, now give
       that rule, and the check fails only where a beat could be lost. The
       RTL of release 1.1 is unchanged.
     - ``backpressure`` run
   * - Q17
     - A ``make signoff`` from a clean checkout rebuilds release 1.1 with a
       few wires that differ from the build whose lists wrote the committed
       frozen table, so the ECO's repair cells take other names and the
       router lays other old nets again beside the change. Run signoff-15
       failed the frozen check so.
     - Medium
     - The early clock branch's pins are detached in the order of their
       object handles (``lsort -unique`` in the trunk script), which can
       change from one run to the next. One net's pin order differed after
       the clock tree, and one via after global route. The frozen flow is
       left as it is for this ECO, and make now writes the frozen table
       from each build's own lists, with the nearness rule and goal bounds
       of row Q4.
     - signoff-15 (found); ``--only frozen`` on signoff-15's ECO with the
       generated table (run qp-frz-4) and the ECO configuration there
       (run qp-sign-2)
