======================
Horsham-SRDE interface
======================

1 Ports
=======

The block ``srde`` takes cells on the snapshot stream at its west edge and
returns one result beat per cell on its east edge. AXI4-Lite, the clocks,
the resets and the test ports are on the north edge. The snapshot and result
ports are on ``clk`` (``core_clk``) and the AXI4-Lite port is on ``aclk``
(``axi_clk``). The parameter ``ROT_UNITS`` (2 or 3, default 2) changes no
port.

1.1 Snapshot stream
-------------------

The snapshot stream is listed below. Its input and output delays are 765 ps
of the 1,176 ps period.

===============  ===  =====  =========================================
Port             Dir  Width  Function
===============  ===  =====  =========================================
``snap_valid``   in   1      beat valid
``snap_ready``   out  1      block can take a beat, from a flip-flop
``snap_data``    in   64     two complex samples (section 2.2)
``snap_header``  in   48     cell header, taken on the first beat only
``snap_first``   in   1      first beat of a cell
``snap_last``    in   1      last beat of a cell
===============  ===  =====  =========================================

1.2 Results
-----------

The result port is listed below. Its input and output delays are 530 ps of
the 1,176 ps period.

=============  ===  =====  =========================================
Port           Dir  Width  Function
=============  ===  =====  =========================================
``res_valid``  out  1      result beat valid, from a register
``res_ready``  in   1      receiver can take the beat
``res_data``   out  128    result beat (section 3.2), from registers
=============  ===  =====  =========================================

1.3 AXI4-Lite
-------------

The AXI4-Lite port is listed below. Its input and output delays are 1,176 ps
of the 2,352 ps period of ``aclk``.

===============  ===  =====  ========================
Port             Dir  Width  Function
===============  ===  =====  ========================
``axi_awvalid``  in   1      write address valid
``axi_awready``  out  1      write address ready
``axi_awaddr``   in   8      write byte address
``axi_wvalid``   in   1      write data valid
``axi_wready``   out  1      write data ready
``axi_wdata``    in   32     write data
``axi_wstrb``    in   4      write byte strobes
``axi_bvalid``   out  1      write response valid
``axi_bready``   in   1      write response ready
``axi_bresp``    out  2      write response, always 0
``axi_arvalid``  in   1      read address valid
``axi_arready``  out  1      read address ready
``axi_araddr``   in   8      read byte address
``axi_rvalid``   out  1      read data valid
``axi_rready``   in   1      read data ready
``axi_rdata``    out  32     read data
``axi_rresp``    out  2      read response, always 0
===============  ===  =====  ========================

1.4 Clocks and resets
---------------------

The clocks and resets are listed below. Both resets are asynchronous inputs
and are synchronized inside the block.

===========  ===  =====  ========================================================================
Port         Dir  Width  Function
===========  ===  =====  ========================================================================
``clk``      in   1      ``core_clk``, 1,176 ps (850 MHz)
``aclk``     in   1      ``axi_clk``, 2,352 ps, divided by two from ``clk``, rising edges aligned
``rst_n``    in   1      core reset, active low
``aresetn``  in   1      AXI reset, active low
===========  ===  =====  ========================================================================

1.5 Test
--------

The test ports are listed below. In functional mode ``test_mode`` and
``scan_en`` must be 0.

=============  ===  =====  ====================================================================
Port           Dir  Width  Function
=============  ===  =====  ====================================================================
``test_mode``  in   1      1 in scan shift, bypasses the reset synchronizers
``scan_en``    in   1      scan enable of the inserted scan flip-flops
``scan_in``    in   8      chain inputs, bit i feeds chain i
``scan_out``   out  8      chain outputs, 0 before scan insertion
=============  ===  =====  ====================================================================

2 Snapshot stream
=================

2.1 Transfer
------------

A beat is taken at every ``clk`` edge at which ``snap_valid`` and
``snap_ready`` are both 1. ``snap_data``, ``snap_header``, ``snap_first``
and ``snap_last`` are read only at a transfer, and the block places no other
rule on ``snap_valid``.
``snap_ready`` is 1 only when the two-entry skid register inside the block can
take every beat that can still arrive, counting a beat that a ready of 1 in
the cycle before admits. It can therefore fall while ``snap_valid`` is 1, and
the beat is then held by the sender. While one first beat waits in the skid
register for a free slot, ``snap_ready`` can still rise for single cycles to
admit one more beat, and it stays 0 once two beats wait. While a slot is
free and no beat waits in the skid register, ``snap_ready`` is 1, except for
one cycle after a first beat that closes an open cell. A cell takes a slot
at its first beat and frees it when its result beat is accepted, and the
queue holds 64 cells.

2.2 Sample packing
------------------

Beat b (0 to 31) of a cell carries chirps 2b and 2b+1, as listed below. All
values are two's complement.

=====  ===============
Bits   Content
=====  ===============
15:0   I of chirp 2b
31:16  Q of chirp 2b
47:32  I of chirp 2b+1
63:48  Q of chirp 2b+1
=====  ===============

``snap_header`` is taken on the beat with ``snap_first`` = 1 and returned
unchanged in the cell's result beat. It is ignored on the other beats.

2.3 Framing
-----------

A cell opens with a beat that has ``snap_first`` = 1. It closes on the beat
with ``snap_last`` = 1 or on its beat 31, whichever comes first. A cell that
closes on beat 31 with ``snap_last`` = 1 is good. The other cases are listed
below. A flagged cell has bit 115 of its result set and is counted once in
FRAMING_ERRORS. Chirps past a cell's close are taken as zero samples.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``snap_last`` on beat k < 31
     - The cell closes at beat k and is flagged. Beats k+1 to 31 are zero.
   * - ``snap_first`` and ``snap_last`` on one beat
     - A one-beat cell, flagged. Beats 1 to 31 are zero.
   * - Beat 31 without ``snap_last``
     - The cell closes at beat 31 and is flagged. The beats that follow
       without ``snap_first`` are stray.
   * - ``snap_first`` while a cell is open, as its beat k
     - The open cell closes with beats k to 31 zero and is flagged. The beat
       opens a new cell with its header.
   * - A beat with ``snap_first`` = 0 while no cell is open
     - A stray beat. It is taken and discarded, uses no slot, produces no
       result, is not a framing error and is counted in STRAY_BEATS. Its
       ``snap_last`` has no effect.

Beats left over from a cell that a core reset interrupted are stray beats
under the last rule.

3 Results
=========

3.1 Transfer
------------

A result beat is taken at each ``clk`` edge at which ``res_valid`` and
``res_ready`` are both 1. Once ``res_valid`` is 1, it stays 1 with
``res_data`` stable until the beat is taken. ``res_ready`` may be held low
for any time. The cell then keeps its slot, later cells wait in the pipeline
and the queue, and ``snap_ready`` falls when the queue is full. Cells leave
in the order of their first beats.

3.2 Result layout
-----------------

The fields of ``res_data`` are listed below. The Doppler and eigenvalue
codes are defined in Horsham-SRDE specification, sections 6.1 and 7.

=======  =============  ====================================================
Bits     Field          Content
=======  =============  ====================================================
47:0     header         ``snap_header`` of the cell's first beat
63:48    Doppler 0      signed, code x pi / 32768 rad per chirp
79:64    Doppler 1      signed, same code
95:80    lambda0        code of the largest eigenvalue
111:96   lambda1        code of the second largest eigenvalue
113:112  source count   d, 0 to 2
114      unresolved     1 when the pair's roots are complex
115      framing error  1 when the cell was flagged (section 2.3)
127:116  sequence       result beats accepted since the core reset, mod 4096
=======  =============  ====================================================

The first cell after a core reset carries sequence number 0. Doppler 0 is at
most Doppler 1 when both are resolved, and an unused Doppler field is 0.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide at the byte addresses listed below, in the
``aclk`` domain. Unlisted addresses read 0. Writes to read-only or unlisted
addresses are ignored, and all responses are OKAY (0).

=======  ==============  ======  ==========  ==============================================
Address  Name            Access  Reset       Content
=======  ==============  ======  ==========  ==============================================
0x00     ID              RO      0x53524445  block identifier
0x04     CONTROL         RW      0           bit 0 CLEAR, reads 0
0x08     NOISE_FLOOR     RW      0x0000      bits 15:0, eigenvalue code
0x0C     MAX_SOURCES     RW      2           bits 1:0, source limit
0x10     STATUS          RO      see 4.2     queue fill, busy, core in reset
0x14     CELLS_IN        RO      0           cells opened
0x18     CELLS_OUT       RO      0           result beats accepted
0x1C     FRAMING_ERRORS  RO      0           cells flagged
0x20     UNRESOLVED      RO      0           result beats accepted with the unresolved flag
0x24     STEP_MAX        RO      0           longest Jacobi step span in core cycles
0x28     STRAY_BEATS     RO      0           stray beats discarded
0x2C     QUEUE_PEAK      RO      0           bits 6:0, largest queue fill, from release 1.2
=======  ==============  ======  ==========  ==============================================

Release 1.1 has no QUEUE_PEAK, and there 0x2C reads 0 as an unlisted address.
Addresses from 0x30 up are unlisted in every release.

4.2 Fields
----------

Writing 1 to CONTROL bit 0 (CLEAR) clears all counters, STEP_MAX and
QUEUE_PEAK. The bit
is self-clearing and reads 0, and bits 31:1 of CONTROL read 0. A CLEAR
crosses to the core by toggle. A read that starts after its write response
returns only what was counted since the clear. A CLEAR takes effect when its
write takes place, one ``aclk`` cycle after the later of its AW and W
transfers. A CLEAR written before the AXI logic entered reset takes effect.
One whose write would fall at or after the edge where the AXI logic enters
reset is dropped with its transaction (section 6.1) and clears nothing.

NOISE_FLOOR holds an eigenvalue code. A source is counted only when the code
of its eigenvalue is strictly greater. MAX_SOURCES = 1 allows one source, and
any other value allows two. Bits above each field read 0. Both are sampled
by a cell when it enters the Jacobi stage.

The STATUS fields are listed below.

=====  =============  ================================================================
Bits   Field          Content
=====  =============  ================================================================
6:0    queue fill     slots held, 0 to 64
7      reserved       0
8      busy           1 while any cell, or a stray beat not yet discarded, is in the block
9      core in reset  1 while the core logic is in reset
31:10  reserved       0
=====  =============  ================================================================

The counters are 32 bits wide and wrap. They, STEP_MAX and QUEUE_PEAK are
kept in the core domain, updated in every core cycle, cleared by the core
reset and by CLEAR, and read over the synchronous crossing. ``aresetn`` alone
leaves them as they are. Their events are listed below.

==============  ==================================================================
Register        Counts or holds
==============  ==================================================================
CELLS_IN        cells opened by a first beat, counted when the beat takes its slot
CELLS_OUT       result beats accepted
FRAMING_ERRORS  cells flagged, once each
UNRESOLVED      result beats accepted with bit 114 set
STEP_MAX        the largest step span since the core reset or CLEAR
STRAY_BEATS     stray beats taken and discarded
QUEUE_PEAK      the largest queue fill since the core reset or CLEAR
==============  ==================================================================

QUEUE_PEAK bits 6:0 hold the largest value of the STATUS queue fill seen in
any core cycle since the core reset or the last CLEAR, 0 to 64, and bits 31:7
read 0. It takes the fill of a cycle at the next core edge. A read therefore
returns at least every fill that STATUS returned before it, unless a CLEAR or
a core reset came between, and a queue that fills under backpressure reads
64. The core cycle in which the clear acts sets QUEUE_PEAK to 0, and from
the next cycle on it takes the fill again, so a read ordered after the
CLEAR's write response returns the largest fill from that next cycle on. Like
the counters, QUEUE_PEAK is defined from the first core reset on.

4.3 Access
----------

A write needs one AW and one W transfer, which may arrive in either order or
together. The write takes place one ``aclk`` cycle after the later of the two
transfers, at the edge that raises ``axi_bvalid``. At most one write is
outstanding, so no further AW or W is taken until the B transfer is done. A read takes one AR transfer and answers with
one R transfer, and at most one read is outstanding. ``axi_wstrb`` is applied
byte by byte on RW registers, and a byte with its strobe at 0 keeps its value.
A CLEAR needs strobe bit 0. The master must hold each valid, address and data
until its ready, as AXI4-Lite requires. Addresses are word aligned.

5 Ordering
==========

The outcome wherever two requests meet on one address or resource is listed
below. Where the outcome is free, the testbench accepts either.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Resource
     - Requests
     - Outcome
   * - NOISE_FLOOR, MAX_SOURCES
     - AXI write and a cell's sampling in the same core cycle
     - The old value is sampled. The write applies from the next cell.
   * - Counters, STEP_MAX
     - CLEAR and an increment or update in the same core cycle
     - The clear wins, and the register reads 0 afterwards.
   * - QUEUE_PEAK
     - CLEAR and a rise of the fill in the same core cycle
     - The clear wins for that cycle. From the next cycle the register takes
       the fill of that cycle, so the rise shows only if the fill still has
       that value then.
   * - Counters, STATUS, QUEUE_PEAK
     - AXI read and a core update near the same edge
     - Free. The read returns the value before or after the update.
   * - Any register
     - AXI read and AXI write in the same cycle
     - Independent. A read returns the value before its AR transfer edge,
       so a read whose AR is taken at or before the edge where a write takes
       place returns the old value.
   * - Write channels
     - AW and W
     - Free order, or together. The write waits for both.
   * - Queue bank
     - Snapshot write and front-end read in the same cycle
     - The write goes first. The read is held until granted, with no fixed
       bound, and the front end stalls. Only the latency shows it.
   * - Queue slot
     - A first beat with no free slot
     - The beat waits in the skid register and ``snap_ready`` falls.
   * - Result port
     - A result with ``res_ready`` low
     - ``res_valid`` stays 1 with stable data. The slot is held.
   * - Port handshake
     - A reset assertion against a transfer
     - A transfer completes only at edges before the synchronizer output
       falls. The handshake outputs are 0 from then on, one register stage
       before the logic enters reset.
   * - Both resets
     - Assertion or release in any order
     - Free. Each reset acts alone as in section 6.

6 Resets and modes
==================

6.1 Reset behaviour
-------------------

No port takes a transfer while the logic behind it is in reset. The
behaviour during and after each reset is listed below. When both are
asserted, both columns apply.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During
     - After release
   * - ``rst_n``
     - ``snap_ready`` and ``res_valid`` are 0 and no beat is taken. Cells in
       the queue and pipeline are dropped without a result. STATUS reads core
       in reset 1 from the synchronizer output on. Once the logic is in
       reset, the counters, STEP_MAX and QUEUE_PEAK read 0 and STATUS reads fill 0 and
       busy 0. The AXI port serves reads and writes, and configuration writes take
       effect.
     - The queue is empty and the next result carries sequence number 0.
       NOISE_FLOOR and MAX_SOURCES keep their values. Beats without
       ``snap_first`` are stray until a cell opens.
   * - ``aresetn``
     - The AXI ready and valid outputs are 0 and no transfer is taken. A
       transaction in progress is dropped without a response. The snapshot
       and result ports work on, cells in flight finish with the
       configuration they sampled, the counters keep counting and
       QUEUE_PEAK keeps its value and its updates.
     - CONTROL, NOISE_FLOOR and MAX_SOURCES hold their reset values, and the
       counters, STEP_MAX and QUEUE_PEAK keep theirs. A cell entering the
       Jacobi stage samples NOISE_FLOOR 0 and MAX_SOURCES 2.

After a release the handshake outputs rise once the synchronizer and the
register stage behind it have released. A request held from the first cycle
after the release completes at the first edge at which its ready is 1.

6.2 Minimum reset length
------------------------

The minimum reset lengths are listed below. Both clocks must run while a
reset is low.

===========  =================  ==============
Reset        Minimum low time   In core cycles
===========  =================  ==============
``rst_n``    9 ``clk`` cycles   9
``aresetn``  4 ``aclk`` cycles  8
===========  =================  ==============

6.3 Scan shift
--------------

In scan shift, ``test_mode`` and ``scan_en`` are 1, both clock ports carry
100 MHz and both reset ports are held at 1, because the reset synchronizers
are bypassed. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``aclk``. The port
delays in shift are 5 ns of the 10 ns period each way.
