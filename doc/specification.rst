==========================
Horsham-SRDE specification
==========================

1 Design
========

Horsham-SRDE (block ``srde``) estimates up to two Doppler frequencies for each
range-Doppler cell that the CFAR detector flags. A cell brings 64 chirps of
complex slow-time samples with 16-bit I and Q, in 32 beats of a 64-bit
valid/ready stream with a 48-bit header on the first beat. The block queues
the cell and forms the 8x8 real covariance of its forward-backward smoothed,
unitary-transformed subarrays of length 8. It diagonalizes that matrix by
cyclic Jacobi and solves real-valued ESPRIT for up to two sources above a
programmable noise floor. Each cell leaves as one 128-bit result beat. An
AXI4-Lite port sets the noise floor and the source limit and reads status and
counters.

The block is one flat ASAP7 design with ten SRAM macros. It is designed for 850 MHz
(1,176 ps) at the slow corner (SS, 0.63 V, 100 C) with the aging derates of a
15-year mission profile. The parameter ``ROT_UNITS`` sets the number of
rotation units and covariance lanes. It is 2, and 3 is also legal. The
figures here are for 2 unless stated otherwise. The ports and
registers are specified in Horsham-SRDE interface.

The main figures are listed below. Figures that rest on the planned schedule
are estimates until the workload run measures them.

=============================================  =================  ==================
Figure                                         Requirement        Design (estimate)
=============================================  =================  ==================
Cycles per cell, sustained                     3,000 at most      about 2,100
Cells per second at 850 MHz                    283,000 at least   about 405,000
Latency from last beat, empty queue            5,400 cycles       about 3,550 cycles
Latency from last beat, behind a busy stage C  5,400 cycles       about 4,620 cycles
Jacobi step span                               70 cycles at most  64 cycles
Sweeps per cell                                6                  6
=============================================  =================  ==================

2 Pipeline
==========

A cell passes through four stages. Stage A is the queue and holds up to 64
cells. Stages B, C and D hold one cell each. The work and cycle counts per
cell are given below.

=====  ==================================================  ============================================  =====================
Stage  Units                                               Work per cell                                 Cycles
=====  ==================================================  ============================================  =====================
A      ``snap_ingress``, ``snap_queue``                    write up to 32 beats and the header           32 at most
B      ``front_end``, ``cov_lane`` x 2, ``cov_normalize``  57 subarrays x 36 entries, then the shift     1,026 plus read waits
C      ``jacobi_engine``, ``jacobi_rf``, ``rot_unit`` x 2  load, 42 steps, eigenpair hand-off            about 2,100
D      ``esprit``, ``result_out``                          select, least squares, quadratic, arctangent  400 at most
=====  ==================================================  ============================================  =====================

Stage B takes 57 x 36 / 2 = 1,026 cycles, because each lane updates one
covariance entry a cycle. Stage C takes about 2,100 cycles (section 5.4), so
it sets the throughput at one cell every 2,100 cycles, or about 405,000 cells
a second. With one unit, stage B would take 2,052 cycles and each rotation
pass 32 cycles, so a step would exceed 70 cycles. One unit is therefore not
legal. With three units, stage B takes 684 cycles and each pass 12 cycles.

A cell keeps its queue slot until its result beat has been accepted, so the
queue is empty only when no earlier cell is anywhere in the block. A stage
passes its cell on only when the next stage has taken the previous one.

2.1 Latency
-----------

The latency is counted from the edge that takes the cell's last beat, or,
for a cell that a first beat closes, from the edge that takes that beat, to
the edge that takes its result beat, with ``res_ready`` held high. It is derived below
for a cell into an empty queue and for a cell whose last beat arrives just
after an earlier cell entered stage C.

==========================================  ===========  =====================
Part                                        Empty queue  Behind a busy stage C
==========================================  ===========  =====================
Input register, skid register, queue write  10           10
Stage B                                     1,026        hidden
Wait for the earlier cell in stage C        0            about 2,100
Normalization and load into stage C         10           10
Stage C                                     2,100        2,100
Stage D                                     400          400
Result register                             2            2
Total, about                                3,550        4,620
==========================================  ===========  =====================

Both figures are under the 5,400-cycle bound, with margins of about 1,850 and
780 cycles. A cell whose last beat arrives while an earlier cell is still
in stage B also waits for the rest of that stage and for the earlier cell's
stage C, and takes up to about 5,650 cycles (about 4,600 with three units).
The requirement allows this, because that cell's queue was not empty.

3 Queue
=======

The 64 cell slots occupy eight ``fakeram_256x64`` banks of 256 words of
64 bits, each behind an ``sram_256x64`` wrapper. Beat b of slot s is written
to bank b mod 8 at word 4s + b div 8 (beat 13 of slot 5 goes to bank 5,
word 21). One cell therefore writes each bank at most once in eight cycles.

The header is held in two ``fakeram7_64x28`` memories behind ``sram_64x28``
wrappers, at word s for slot s. Their contents are listed below.

===============  =====  ===============================
Memory           Bits   Contents
===============  =====  ===============================
Header memory 0  23:0   header bits 23:0
Header memory 0  24     framing-error flag of the cell
Header memory 0  27:25  last beat of the cell, bits 2:0
Header memory 1  23:0   header bits 47:24
Header memory 1  25:24  last beat of the cell, bits 4:3
Header memory 1  27:26  0
===============  =====  ===============================

The header word is written when the cell closes. Only the beats that arrive
are written to the banks, and the front end substitutes zero samples for the
beats past the stored last beat.

``snap_ready`` comes straight from a flip-flop, so the block reacts to a beat
one cycle late. A two-entry skid register between the input register and the
queue holds the beat that arrives while ``snap_ready`` falls. It also holds
the first beat of a new cell when no slot is free, until a slot is freed.
``snap_ready`` is high only when the skid register can take every beat that
can still arrive, counting a beat that a high ready in the cycle before
admits. While one first beat waits for a slot it can rise for single cycles
to admit one more beat, and it stays low once two beats wait.

Writes have priority over front-end reads of the same bank. A read request is
held until the bank grants it, and the front end stalls until the data is
valid. A stream of short cells writes bank 0 in consecutive cycles, so there
is no fixed bound on the wait. The 1,026 cycles of stage B exclude it.

The cell framing and the handling of stray beats are specified in
Horsham-SRDE interface, section 2.

4 Front end and covariance
==========================

The samples of a cell are x(n) = I(n) + jQ(n) for chirps n = 0 to 63, with
zero for chirps past the cell's close. For subarray k (chirps k to k+7,
k = 0 to 56) and i = 0 to 3, the front end forms two real 8-vectors without
multipliers::

    u(i)   =   I(k+i) + I(k+7-i)        v(i)   =    Q(k+i) + Q(k+7-i)
    u(i+4) =   Q(k+i) - Q(k+7-i)        v(i+4) = -( I(k+i) - I(k+7-i) )

The values are 17-bit signed. The lanes accumulate the 36 entries
of the upper triangle without rounding::

    R(i,j) = sum over k = 0..56 of ( u(i) u(j) + v(i) v(j) ),   i <= j

With Q8 the sparse unitary matrix below, u and v are the real and imaginary
parts of sqrt(2) Q8'x for the subarray x. R is therefore exactly
Q8'(R_f + P8 conj(R_f) P8)Q8, the forward-backward averaged covariance in the
unitary basis, where R_f is the sum of x x' over the subarrays::

    Q8 = 1/sqrt(2) [ I4   jI4 ]        Q7 = 1/sqrt(2) [ I3   0        jI3 ]
                   [ P4  -jP4 ]                       [ 0    sqrt(2)  0   ]
                                                      [ P3   0       -jP3 ]

Pn is the n x n exchange matrix. Each ``cov_lane`` holds two 17x17
multipliers, an adder and 41-bit signed accumulators for its 18 entries.

When the last subarray is in, ``cov_normalize`` forms the trace T, the sum of
R(i,i), and the smallest shift s >= 0 for which T >> s is below 2^16. Each
entry becomes A(i,j) = R(i,j) >>> s, an arithmetic shift that rounds toward
minus infinity, as an 18-bit signed value. The 6-bit shift travels with the
cell as the block exponent of its eigenvalues.

The widths follow from the sample range. Each u and v lies in
[-65536, 65534]. One product is at most 2^32 in magnitude, one subarray adds
two, and 57 subarrays give less than 57 x 2^33, which is below 2^39. R
therefore fits 40 signed bits, and the accumulators keep one spare bit. T is
below 2^42, so s is at most 26. After the shift the trace is below 2^16. The
matrix is positive semidefinite, so no entry exceeds its largest eigenvalue,
which is below 2^16, and 18 signed bits leave one bit for rounding growth in
the rotations.

5 Jacobi engine
===============

5.1 Register file
-----------------

``jacobi_rf`` holds the full symmetric matrix A and the eigenvector matrix V
as 128 words of 18 bits (2,304 flip-flops). V is in Q2.16, with 1.0 stored as
65536. At the start of a cell, A is loaded from both halves of the normalized
matrix in one cycle and V is set to the identity. Each rotation unit reads two
words and writes two words a cycle, so the file has four read and four write
ports for the units, plus the pivot read and the hand-off read. The read and
write selects are decoded a cycle ahead from the static schedule and
registered in copies near each group of words, so that no select net has more
than 64 loads.

5.2 Rotation
------------

A step rotates four disjoint pairs (p, q), p < q. For each pair the angle is::

    t = atan( 2 A(p,q) / (A(q,q) - A(p,p)) ) / 2,      |t| <= pi/4

When A(q,q) - A(p,p) is negative, both components are negated before the
angle is taken. When both are zero, t = 0. The rotation J is the identity
except J(p,p) = c, J(p,q) = s, J(q,p) = -s and J(q,q) = c, with c = cos t and
s = sin t as 18-bit Q2.16 values. The step applies A <- J'AJ and V <- VJ.

An element pair is rotated as (x, y) -> (cx - sy, sx + cy). The row pass
takes x = A(p,r) and y = A(q,r), and the column passes of A and V take
x = A(r,p), y = A(r,q) and x = V(r,p), y = V(r,q), for r = 0 to 7. Each
output is the sum of two 36-bit products, rounded to nearest by adding 2^15
and shifting right arithmetically by 16, then saturated to 18 bits. Each
``rot_unit`` rotates one element pair a cycle with four 18x18 multipliers and
a 4-cycle pipeline, multiplying in one stage and adding and rounding in the
next.

``cordic_angle`` is one pipelined unit that accepts a pivot each cycle. It
uses double rotations. The pivot vector (A(q,q) - A(p,p), 2A(p,q)) is driven
to the x axis with each microrotation applied twice, while a second vector
that starts at (1/K, 0) is turned once by the same signs, so it ends at
(cos t, sin t) without a second pass. The pivot vector is folded to x >= 0
and normalized so that its leading one sits at bit 20, which also performs
the first iteration exactly. Eighteen double-rotation iterations follow, two
a cycle, on a 23-bit pivot vector and a 24-bit (Q2.22) cosine and sine
vector that starts at 2^22/K. The second iteration of each cycle is formed
for both signs of the first as one carry-save sum of shifted input terms,
each term truncated on its own, and the first sign then selects one, so the
two iterations do not chain two carry-propagate adders. The outputs are
rounded to Q2.16. The latency is 12 cycles, which the schedule allows.
The depth of this loop is fixed by the step limit, because the next step's
pivots are the results of the last step and cannot be pipelined across steps.

5.3 Ordering
------------

Six sweeps of seven steps are run for each cell. The pairs follow a
round-robin parallel ordering. Each step holds four disjoint pairs, and each
of the 28 pairs is rotated once in a sweep. The same seven-step table is used
in all six sweeps, and the sequencer and the arithmetic model hold the same
table.

5.4 Step schedule
-----------------

The schedule of one step is listed below, in cycles from its first pivot
read. The V pass of a step runs with the step's held angles while the next
step reads its pivots and computes its angles.

========  ==========================================================
Cycle     Work
========  ==========================================================
0 to 3    pivot reads of A(p,p), A(q,q) and A(p,q), one pair a cycle
13 to 28  row pass of A, 32 element-pair rotations on two units
29 to 44  column pass of A, 32 rotations
45 to 60  column pass of V, 32 rotations
47        last write of A
48        first pivot read of the next step
63        last write of V, end of the step span
========  ==========================================================

The budget of the first 13 cycles is one read cycle and 12 cycles of angle
latency. Each pass takes 32 / 2 = 16 cycles, and an element pair read in
cycle n is written in cycle n + 3. The column pass of A reads the rows in the
order in which the row pass wrote them, so that no read overtakes a write
still in the pipeline. The next step's row pass starts at cycle 48 + 13 = 61,
after the V pass has issued its last rotation at cycle 60, so the units are
never shared.

A step therefore spans 64 cycles from its first pivot read to its last
rotated write, both included, against the limit of 70, and steps repeat
every 48 cycles. With three units a unit owns up to three rows, so each
pass takes 4 x 3 = 12 cycles, steps repeat every 40 cycles and a step spans
52. The span of each step is measured and reported to ``core_stats`` as
``step_span``, and the longest is read from STEP_MAX: 64 with two units and
52 with three.

Stage C takes 41 x 48 + 64 + 1 = 2,033 cycles from the load to the hand-off
for the 42 steps (41 x 40 + 52 + 1 = 1,693 with three units). Stage D then
reads the columns of V that it needs before it releases the engine, so
stage C holds a cell for about 2,100 cycles.

5.5 Hand-off
------------

After the last step the engine passes the eight diagonal entries A(i,i), the
shift, the slot and the configuration that it sampled to stage D. Stage D
requests the columns of V that it needs, one at a time, and then releases the
engine, which can then take the next cell. The configuration (NOISE_FLOOR and
MAX_SOURCES) is sampled when a cell enters stage C.

6 ESPRIT
========

6.1 Eigenvalues and source count
--------------------------------

Eigenvalue i is the integer L(i) = max(A(i,i), 0) << s. It is carried as a
16-bit unsigned float code, which is monotonic as an integer. For L below
2048 the code is L itself. Otherwise e is the bit length of L less 11, the
mantissa is m = L >> e (11 bits, with its top bit set and the lower bits
truncated), and the code is e in bits 15:11 and m in bits 10:0. The value is
m x 2^e. The exponent saturates at 31 with m = 2047, which the widths of
section 4 do not reach.

Stage D sorts the eigenvalues in descending order, with ties taken lower
index first. lambda0 and lambda1 are the codes of the largest two. The source
count d is the number of the largest MAX_SOURCES eigenvalues whose code is
strictly greater than NOISE_FLOOR, compared as integers. A MAX_SOURCES field
of 1 allows one source, and any other value allows two. The signal subspace
E (8 x d) holds the columns of V for those eigenvalues.

6.2 Selection matrices
----------------------

Real-valued ESPRIT uses the selection matrices K1 = Re(Q7' J2 Q8) and
K2 = Im(Q7' J2 Q8), where J2 = [0 I7] selects the last seven of eight
chirps. For the real steering vector d(mu) of a source at mu radians per
chirp, tan(mu/2) K1 d(mu) = K2 d(mu).

K1 has a null vector at mu = pi, e = (0, 0, 0, 0, 1, -1, 1, -1) / 2. A source
at or near Doppler pi then makes the system singular, which loses a second
source as well. To avoid this, stage D uses rotated selection matrices::

    K1r = cos(f) K1 + sin(f) K2
    K2r = cos(f) K2 - sin(f) K1,      f in { 0, +60, -60 degrees }

They satisfy tan(mu/2 - f) K1r d(mu) = K2r d(mu), and their singular points
lie at mu = pi, -pi/3 and +pi/3. Two sources can spoil at most two of the
three, so one angle always keeps the system well conditioned. For each f,
stage D forms the d x d matrices M1 = E'K1r'K1r E and M2 = E'K1r'K2r E. It
keeps the f with the largest det(M1) for d = 2, or the largest M1 for d = 1,
with ties taken in the order 0, +60, -60.

6.3 Roots and Doppler
---------------------

For d = 2 the roots w of det(M2 - w M1) = 0 are the roots of the quadratic
a w^2 + b w + c with::

    a = det(M1)
    b = -( M1(0,0) M2(1,1) + M1(1,1) M2(0,0) - M1(0,1) M2(1,0) - M1(1,0) M2(0,1) )
    c = det(M2)
    D = b^2 - 4ac

No matrix is inverted. For D >= 0 the roots are kept as fractions in the
cancellation-free form q = -(b + sign(b) sqrt(D)) / 2, w1 = q / a and
w2 = c / q, with sign(0) = +1. Each Doppler is mu = 2 atan(w) + 2f, wrapped
to (-pi, pi]. The arctangent of each fraction is taken by CORDIC vectoring of
the vector (denominator, numerator), negated when the denominator is
negative, so no divider is needed. A root near infinity (mu near 2f + pi) and
a small root beside a large one both keep full precision. For d = 1,
mu = 2 atan(M2 / M1) + 2f.

A negative discriminant marks the pair unresolved. Doppler 0 is then taken
from the real part of the complex roots, 2 atan(-b / 2a) + 2f, Doppler 1 is
0, the unresolved flag is set and d is reported as 2.

Stage D uses one multiplier, an iterative square root and an iterative
CORDIC, and has no divider. It takes at most 400 cycles. Its fixed-point
widths are those of the arithmetic model, which the RTL matches bit for bit.

7 Result
========

A Doppler is coded as a signed 16-bit value with mu = code x pi / 32768
radians per chirp, and +pi is reported as -32768. The codes of a result
follow the source count, as listed below.

=============  ==================  ==========  ==========
Case           Doppler 0           Doppler 1   Unresolved
=============  ==================  ==========  ==========
d = 0          0                   0           0
d = 1          the source          0           0
d = 2, D >= 0  the lower code      the higher  0
d = 2, D < 0   from the real part  0           1
=============  ==================  ==========  ==========

``result_out`` reads the cell's header and framing flag back from the header
memories, adds the estimate, the eigenvalue codes, the source count and the
sequence number, and holds the beat in the output registers until it is
accepted. The sequence number counts the result beats accepted since the core
reset, modulo 4096, so the first cell after a reset carries 0. Cells leave in
the order of their first beats. The slot is freed when the beat is accepted.
The bit layout is given in Horsham-SRDE interface, section 3.

8 Arithmetic model
==================

The Python model (package ``srde_model``) is bit-exact to the RTL at each
stage boundary: the 41-bit covariance, the normalized matrix and shift, A and
V after each step, the eigenvalue codes and chosen columns, and the result
beat. The RTL matches it, and the parallel ordering, CORDIC widths and stage D
formats are defined there. The model also carries a floating-point
reference, used only to judge accuracy. It reports the largest Doppler error
in LSB over each set of cases. The testbench compares the result port with
vectors that the model writes into ``tests/cases/``.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

``core_clk`` enters on ``clk`` with a period of 1,176 ps. ``axi_clk`` enters
on ``aclk`` with 2,352 ps, twice the core period, with rising edges aligned.
Paths between the two domains are timed as synchronous. The AXI side reads
core state and counters directly, and the core reads configuration directly
when a cell enters stage C. The only command from the AXI side, CLEAR,
crosses by toggle, and the core samples the toggle every core cycle, twice
the rate at which it can flip. Counters are not passed the other way by
toggle, because a toggle sampled at half rate would lose events in
consecutive core cycles. The ``axi_clk`` tree is balanced to the
``core_clk`` tree within the 80 ps skew limit.

9.2 Resets
----------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
asynchronous active-low inputs. Both edges of each are synchronized by a
``reset_sync``, of three stages for ``rst_n`` and two for ``aresetn``. The
assertion is synchronized too, because an asynchronous one would reach the
synchronous resets of about 7,000 flip-flops inside their setup window. The
synchronizer output takes the port handshakes low at once (``snap_ready``,
``res_valid``, ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid``, ``axi_rvalid``). One register stage later the logic enters
reset, so no transfer completes at the edge where reset begins.

``snap_ready`` is timed from the clock pin (section 13.2), so it is the
output of one register with no gate after it. That register takes the kill
of the next cycle from the core synchronizer's second stage, and the kill
itself, so it drops at the same edge as the other handshakes and stays low
through a kill of one cycle. The third stage keeps that look-ahead off the
synchronizer's first stage. In ``test_mode`` the kill follows ``rst_n``
without a clock, so ``snap_ready`` then drops one edge after the logic
enters reset, and a beat can be taken at that edge. Resets are not used in
scan shift, and scan capture does not exercise the port protocol. All other
flip-flops have a synchronous active-high reset from that stage, so that all
of them can become scan flip-flops. Each side clears its half of each toggle
handshake while either reset is active.

The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - queue, pipeline and cells in flight (no result), counters, STEP_MAX,
       QUEUE_PEAK (from release 1.2), sequence number
     - AXI registers, so configuration is intact, and AXI service
   * - ``aresetn`` alone
     - AXI registers to their reset values, AXI channels to idle, a
       transaction in progress
     - cells in flight, which finish with the configuration they sampled,
       counters, and QUEUE_PEAK (from release 1.2)

Beats of a cell that a core reset interrupted and that arrive after it
without ``snap_first`` are stray beats. A cell that enters stage C after the
fourth ``aclk`` edge that follows the fall of ``aresetn`` samples the reset
values of NOISE_FLOOR and MAX_SOURCES. Before that edge the values sampled
are free.

9.3 Minimum reset length
------------------------

The minimum lengths are set as the sum of what each reset must clear. The
clocks must run throughout. The derivation for ``rst_n`` is given below.

===========================================================  ==========
Item                                                         clk cycles
===========================================================  ==========
Three synchronizer stages                                    3
Register stage from the synchronizer to the logic reset      1
At least one edge with the logic in reset                    1
One ``aclk`` edge to clear the AXI half of each toggle       2
Margin for a metastable capture at either edge of the pulse  2
Total, minimum length of ``rst_n`` low                       9
===========================================================  ==========

The derivation for ``aresetn`` is given below, in ``aclk`` cycles. The core
clears its half of each toggle at its next ``clk`` edge, which falls inside
the ``aclk`` cycle in reset.

=============================================================  ===========
Item                                                           aclk cycles
=============================================================  ===========
Two synchronizer stages                                        2
Register stage from the synchronizer to the logic reset        1
At least one edge with the logic in reset, core toggle halves  1
Total, minimum length of ``aresetn`` low                       4
=============================================================  ===========

Four ``aclk`` cycles are eight ``clk`` cycles, so both resets can be driven
from one pulse of nine core cycles.

9.4 Modes
---------

The two modes are ``func`` and ``scan_shift``. In ``scan_shift`` both clock
ports carry 100 MHz, ``test_mode`` and ``scan_en`` are 1 and the reset
synchronizers are bypassed, with both reset ports held inactive. The block
has no clock gates. Eight scan chains are stitched by location. Chains 0
to 6 are on ``core_clk`` and chain 7 holds the ``axi_clk`` domain alone, so
that no chain changes clock.

10 Floorplan
============

The die is a 1.4:1 rectangle, wider than tall, sized for 52% utilization,
counting standard cells, taps and macros over the core. The plan estimated
7,700 um2 of standard cells. Synthesis of the RTL gives 12,723 um2 (about
100,000 cells, run syn-2 in the run records), so the outline is derived from
that figure. The floorplan stage computes it as listed below.

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
Standard cells after synthesis              12,723
Scan flops in place of 11,125 plain flops   811
Taps, about 4,240                           124
``fakeram_256x64``, 8 x 16.72 x 42.00 um    5,618
``fakeram7_64x28``, 2 x 14.63 x 6.00 um     176
Total                                       19,452
Core at 52%                                 37,405
==========================================  ==========

Placement repair and the clock tree add cells, so the floorplan sizes the
core for this total plus a 6% growth allowance. At 1.4:1 and a whole
number of rows this gives a core of 234.36 x 167.40 um (620 rows) and a die
of 240.41 x 171.72 um (41,283 um2). The areas measured on the final layout
are given in the record of run signoff-2. The rows count is chosen so that
the north memories keep their M4 pins on track. The memories are placed as listed below, and the logic
follows the data from west to east.

================  ===================================================================
Region            Contents
================  ===================================================================
South-west row    data banks 0 to 3, flush with the south core edge, the pins of each
                  pair facing a shared 10 um channel
North-west row    data banks 4 to 7, mirrored, flush with the north core edge
West band         ingress registers at the west pins, queue control, both header
                  memories, front end, covariance lanes at its east end
Centre east       ``jacobi_rf`` as one compact region, rotation units beside it,
                  ``cordic_angle`` on its west side
East              ``esprit`` and the result registers at the east pins
North, east half  ``axi_regs`` under the AXI pins, with the clock and reset pins
================  ===================================================================

Each row of banks is 42 um tall, so the west band between the rows is about
53 um tall. The fakeram pins sit on M4 at one side of each macro, which is why
the banks of a pair face each other across a channel. The channels also carry
the hold buffers that the memories' 50 ps hold time calls for. The pins are
placed as listed below.

=====  ====  ==================================================
Edge   Pins  Groups
=====  ====  ==================================================
West   116   snapshot stream, in the band between the bank rows
East   130   results
North  120   AXI4-Lite (98), clocks and resets (4), test (18)
=====  ====  ==================================================

The input and output registers of the snapshot and result ports are placed
within a few microns of their pins, because the snapshot budget leaves no
room for wire.

11 Clock tree
=============

The clock trees are built by script, without the tree builder. Two
``core_clk`` roots sit just inside the core below ``clk`` on the north edge,
8 um apart, and each drives one half buffer over two of the four buffers
of the first trunk level, and then a second level of four and 64 taps.
One root alone drove both halves in the layout of run signoff-7, and the
halves' inputs saw 68.1 ps at SS over about 230 um of wire; with the twin
root the worst clock slew is 54.9 ps at SS (run signoff-13). The flops
are split at the median, alternately in x and y, into 64 groups of equal
size, and each tap is placed at the centroid of its group. Each trunk
buffer is placed at the centroid of the buffers that it drives. A trunk
buffer whose point falls inside the bulk of ``jacobi_rf`` (the 10th to 90th
percentile of its cell locations) is moved just outside it, so the trunk
is drawn around the register file. Each tap's flops are then halved across
their wider spread until a group holds at most 24 flops within 16 um (half
perimeter), and a leaf buffer drives each group from its centroid. A tap
with more than ten leaves is split into itself and a copy, each over one
half of the leaves. The cells are listed below.

==================  ========================  ===================
Level               Cell                      Count
==================  ========================  ===================
Roots               ``BUFx24_ASAP7_75t_L``    2
Halves              ``BUFx16f_ASAP7_75t_L``   2
First trunk level   ``BUFx16f_ASAP7_75t_L``   4
Second trunk level  ``BUFx12f_ASAP7_75t_L``   16
Taps                ``BUFx12f_ASAP7_75t_L``   64, and a copy where split
Leaves              ``BUFx12f_ASAP7_75t_L``   about ten a tap
==================  ========================  ===================

Two earlier trees put the tree builder's levels below the taps. Its
buffers stood side by side, and the router joined 235 of 315 trunk nets on
M2 to M5 in run signoff-5, most by less than 2 um. The leaves placed here
stand about a group's width apart. Once every buffer is placed, the clock
buffers are moved apart until no two pins of one trunk net lie within
6 um, because the router still joined pins 0.4 to 2.8 um apart on the low
layers in run route-3.

The snapshot port registers (``pin_valid``, the 114 ``pin_beat`` bits and
the port copy of the ready register, 116 flops at the west pins) are taken
off the tree before the trunk is built and hang on an early branch. A
chain of ``BUFx16f_ASAP7_75t_L`` buffers at most 50 um apart runs from the
root toward their centroid, where a tap drives leaf buffers of at most 16
flops. The branch is timed from the clock pin (section 13.2), so it must
stay early, while the skew limit holds over every register of
``core_clk``, branch included. If its earliest register arrives more than
70 ps before the latest register of the main tree at the slow corner,
delay buffers go in front of its first buffer, one at a time.

Every clock net that drives a clock buffer, from the root to the last
buffer level, is routed on M6 and M7. Only the leaf nets from the last
buffers to the clock pins of registers and memories use the lower layers.
The SRAM clock pins are taken off the net before the tree is built. Each
then gets a ``BUFx16f_ASAP7_75t_L`` of its own beside its pin, driven from
the net above the nearest register leaf, so a memory is clocked with the
registers around it and no register leaf carries a macro's load.

The ``axi_clk`` tree from ``aclk`` has a root below its pin and one tap with
its leaves. It is balanced to ``core_clk`` by buffers in front of its root,
each 10 um west of the one it feeds, or 10 um south where that spot lies
on a macro or within 2 um of one, added one at a time until its mean
register arrival at the slow corner is within 15 ps of the ``core_clk``
mean. (A buffer put on a north memory was legalized one row from the one
it feeds, and the router joined the two on M2 and M3.)

The limits at the slow corner are 350 ps of insertion, 80 ps of skew and a
60 ps clock transition. The main tree is planned for about 260 ps of
insertion and the early branch for about 230 ps (section 13.2). The result
and AXI port registers stay near the mean arrival, so that the derated
part of the latency costs their paths little. The slew is measured
on the final layout at every pin of the clock tree (buffers and clock pins
of registers and memories), at each corner and mode, and the build fails
where one is over. Insertion and skew are measured there too, over the
register clock pins of each clock.

The clock-layer report reads the routed database and covers all nets that
drive a clock buffer, from the root to the last buffer level. It fails on
any wire of such a net outside M6 and M7, apart from pin-access stubs of at
most 2 um at each cell pin, which it lists with their lengths.

The global router takes the clock layer range only as a preference, and
the detailed router leaves its guides for short detours, so the trunk
nets are routed first, in a stage of their own (``flow/trunks.tcl``), on a
copy of the global-routed design that holds only those nets. M2 to M5 are
blocked there except in windows at the trunk pins: on M2 and M3 0.3 um
round the pin; on M4 0.35 um and on M5 0.2 um round its centre, an M5
window moved to the side of the grid's M5 strap pair where it would touch
it; at the ``clk`` and ``aclk`` ports only the pin's own M5 column. Windows
of two pins of one net that meet are cut apart. The layer report judges
the result; each net that misses is routed again with the other nets'
windows closed down to their own wiring, the cut layer V5 closed
except at its own pins and its own M5 jogs blocked, so that it cannot
step down from M6 anywhere else. That second route, and a mend without
blockages where markers are left, each run in a fresh session
(``flow/trunks_again.tcl``), since the router does not read blockages
set after its first call in a session. The route stage copies the trunk
wiring into the full design and routes the rest around it with the
trunk nets held (``flow/held_route.tcl``): the design is written as DEF
with its guides and routed in a fresh session in which each trunk net is
a special net made of its own wiring, so that the router treats it as
fixed metal and cannot lay it again; the other nets' wiring is then
taken back, after a check that each trunk net was held with exactly its
shapes. The router checks no corner-to-corner spacing against a special
net's shapes, so each held route ends with a mending route of the merged
design in the stage's own session, with nothing held, which lays again
only what a marker needs and may move a trunk net's wiring there; the
held nets that it changed are reported, and the layer report judges
them. The ECO of 1.1 and the layout and repair of the QUEUE_PEAK ECO
route the same way. A trunk net that an ECO has to lay again, because a
cell on it changed or one of its pins stopped an earlier attempt, is
routed like any other net, and the layer report on the final database
judges it.

In functional operation each chain input and output is gated by
``test_mode``, so that no register path reaches a chain port and
``scan_out`` stays low as in the RTL. The gates are added in the clock tree
stage.

12 Power grid
=============

The grid uses M1 and M2 rails, M5 straps that also cross the memories' M4
supply pins, and an M8 and M9 mesh that forms the block's supply pins. M6 and
M7 carry no straps, only the via stacks from M5 to M8, so that the clock
trunks and the register-file selects keep those layers. Signals are limited
to M1 to M7. The straps are listed below.

=====  ==========  ==========  ==========  ===================================
Layer  Width (um)  Pitch (um)  Direction   Note
=====  ==========  ==========  ==========  ===================================
M1/M2  0.018       0.54        row         rails on every row
M5     0.12        5.4         vertical    VDD and VSS 0.072 um apart, offset 0.309 um
M8     1.0         10.8        horizontal  via stacks to M5, at most 7 cuts
M9     1.0         21.6        vertical    block supply pins with M8
=====  ==========  ==========  ==========  ===================================

Each stack from M5 to M8 has at most seven cuts in a column, which keeps
its M6 and M7 pads at 0.52 um, below the 640 nm maximum M6 width. The
grid stage lays one M6 rectangle over both vias of each such stack, since
the M5-M6 via's M6 (46 x 522 nm) and the M6-M7 via's (54 x 500 nm) alone
cross into a shape that bends, which M6 may not do (M6.AUX.3).

Each stack from the M2 rails to M5 has an M3 pad 90 nm wide and 34 nm
high, whose 34 nm ends need 25 nm to an M3 wire (M3.S.2, an edge of 36 nm
or less against a longer one); the router keeps only M3's 18 nm. The M5
offset of 0.309 um puts each pad's centre 12 nm (VSS) or 24 nm (VDD) past
an M3 track, so that no 18 nm track wire can run 18 to 25 nm from a pad's
end: wires on nearer tracks are too close for the router, and the next
track out lies 30 nm or more from the end.

The header memories stand 0.96 um apart, so that no access wire to the lower
edge of one meets the other's obstruction.

Static IR drop is held to 2% per rail, counted from the block's M8 and M9
pins, with 3.5 mW in each active data bank and 0.8 mW in each header memory
added to the power that each macro's timing view gives in the workload
(2.42 mW for each of the ten in run signoff-2). The macros then draw
53.8 mW, or about 77 mA at the 0.7 V typical supply, in the west third of
the die. The logic's power comes
from the workload run on the final netlist. At 0.7 V the limit is 14 mV per
rail, which is planned to be shared as listed below. The shares are
estimates until the first IR analysis.

==================================================  =========
Part of the path                                    Drop (mV)
==================================================  =========
M8 and M9 mesh and the via stacks to M5             4
M5 straps and their vias to the rails and memories  4
M1 and M2 rails to the cells                        6
Total                                               14
==================================================  =========

The first analyses found the worst drop at the header memories rather
than at the cells: 6.24% in run signoff-1 and, with M8 every 10.8 um,
3.05% on VDD and 2.81% on VSS at ``queue/header_low`` in run signoff-2,
2.3% at ``queue/header_high``. Each header memory draws about 3.2 mW
(4.6 mA) through eight M4 supply rows 0.096 um wide, and the grid reached
them only through three M5 straps of each net, 5.4 um apart, running 4 to
6 um to the nearest M8 strap of the net. The grid stage therefore adds over
each header memory, once the grid is drawn (``flow/header_straps.tcl``):

- M5 straps of both nets every 1.08 um between the core ones, over the
  memory's height, with the memory grid's M4-M5 via on every supply row
  (10 new straps of each net on each memory);
- an M8 strap of a net where no M8 strap of that net crosses the memory,
  1 um wide and 1 um from any other M8 strap, as near the memory's middle
  as that allows (one of each net over ``queue/header_low``; the core
  straps already cross ``queue/header_high``);
- the core grid's M5-M8 via stack at every new crossing of M5 and M8
  straps over the memory, with the M6 rectangle over both vias that the
  grid stage lays on each core stack, and its M8-M9 via where an M9 strap
  of the net crosses a new M8 strap.

Every via is a copy of the via that the grid stage drew at the same kind
of crossing. In runs eco-3 and swap-1 the same straps were added to the
routed database by the ECO, and with them (run signoff-5) the drop was
1.22% on VDD and 1.14% on VSS, at the data banks ``queue/bank[5]`` and
``queue/bank[1]``; the header memories were no longer the worst points.

13 Timing plan
==============

13.1 Internal paths
-------------------

The margins below are at the slow corner with 5% OCV, the 4% aging derate and
35 ps of setup uncertainty. Hold is checked at the fast corner with a 3% late
derate on the capture clock and 10 ps of uncertainty. The plan for the
critical paths is listed below.

====================================  ==========================================================================
Path                                  Plan
====================================  ==========================================================================
``jacobi_rf`` read and write selects  decoded a cycle ahead, registered in copies, 64 loads at most
Angle unit stage                      two double-rotation iterations a cycle, on LVT
Rotation unit                         multiply in one stage, add, round and saturate in the next
Snapshot input                        first flip-flop at the pin, no logic before it
``snap_ready``                        straight from a flip-flop, gated only by the reset kill
Result port                           output registers at the pins, ``res_ready`` into a skid register
Memory reads                          218 ps typical plus the 10% derate of a typical-only view, then a register
====================================  ==========================================================================

Placed timing at the slow corner must be within 5% of the period before
routing starts. SLVT is held under 28% of cells, with LVT as the main flavour
for flip-flops and clock buffers.

13.2 Port budgets
-----------------

The snapshot port is budgeted from the clock pin, as the requirement counts
the 375 ps left inside the block with clock insertion and wire included.
The result, AXI and scan ports are budgeted from the mean clock arrival at
their registers. The budget inside the block is the period less the
external delay and the 35 ps setup uncertainty, as listed below.

===============  ==================  =============  ===================
Ports            External delay      Budget inside  Counted from
===============  ==================  =============  ===================
Snapshot stream  765 of 1,176 ps     376 ps         clock pin
Results          530 of 1,176 ps     611 ps         mean arrival
AXI4-Lite        1,176 of 2,352 ps   1,141 ps       mean arrival
Scan shift       5,000 of 10,000 ps  4,965 ps       mean arrival
===============  ==================  =============  ===================

From the pin, ``snap_ready`` spends its 376 ps on the late-derated
insertion (9%), the clock-to-output of its register, the port buffer and
wire. With about 65 ps of clock-to-output from an SDFHx4 that drives only
the port buffer, and about 55 ps of buffer and wire into the 10 fF load,
the insertion must stay under about 235 ps at SS, while the main tree is
planned for about 260 ps. The snapshot port registers therefore sit on an
early branch of the tree (section 11), and ``snap_ready`` is the output of
a register of its own whose next state includes the core kill
(section 9.2). The branch is held within 70 ps of the latest register of
``core_clk``, so that the skew limit holds over every register.

The snapshot inputs gain the early-derated insertion for setup, but their
hold must cover the whole fast-corner insertion with its 8% late derate,
10 ps of uncertainty and the register's hold time: about 160 ps at FF. The
hold repair places buffers between each input's port buffer and its
register, beside the register, 15 on each input in run cts-6. Against the
mean arrival, the result and AXI ports need hold only for their
register's offset from the mean.

The tree stage of runs cts-7 to cts-12 reported the early branch at 227.2
to 233.4 ps and the main tree at 240.8 to 279.8 ps at SS with placement
parasitics. The figures of the signoff-13 layout, with extracted
parasitics (the insertion from the own clock report, the ``snap_ready``
slack from ``signoff`` and the inputs' slack from the port report), are
listed below.

=====================================  ====================
Item                                   signoff-13
=====================================  ====================
``core_clk`` insertion, SS             206.5 to 253.8 ps
``snap_ready`` setup from the pin, SS  +48.8 ps
Snapshot input setup, SS               +37.5 ps
Snapshot input hold, FF                +23.2 ps
=====================================  ====================

14 Size
=======

The requirement estimates the block at about 50,000 cells, and the first
plan at 55,000. The first synthesis at the slow corner on LVT (run syn-2)
gave 100,285 cells and 12,723 um2 of standard-cell area, so the planned
size was corrected to 100,000 cells, and the specification's limits count
against that figure. ROT_UNITS is already at 2, the smallest legal value,
because one unit misses the latency bound, so the parameter cannot bring
the count nearer 50,000. The counts are listed below.

==========================================  ============  ===================
Count                                       Cells         Run
==========================================  ============  ===================
Requirement's estimate                      about 50,000
Plan before synthesis                       55,000
Planned size after the first synthesis      100,000
Synthesis of the current RTL                101,945       syn-6 to syn-10
Placed, with port and repair buffers        103,980       place-7 to place-12
Final layout, with tree and hold buffers    110,579       signoff-13
==========================================  ============  ===================

The synthesized count of each unit in run syn-2 is listed below next to the
plan's estimate. The current RTL differs from it by the register-name
settings of run syn-3 and the snapshot ingress change (section 13.2).

==============================================  ======  ===========
Unit                                            Plan    Synthesized
==============================================  ======  ===========
``cordic_angle``                                10,000  22,488
``jacobi_rf``                                   15,000  14,673
``rot_unit`` x 2                                6,400   13,216
``jacobi_engine`` sequencer and pair table      \-      2,899
``cov_lane`` x 2 and ``cov_normalize``          7,100   15,342
Front end, ingress and queue                    2,700   7,678
``esprit`` with its CORDIC and multiplier       5,000   20,370
``result_out``, ``axi_regs``, ``core_stats``    3,800   3,567
==============================================  ======  ===========

The angle unit is the largest difference. Every one of its eighteen
iterations is its own hardware with carry-save sums for both signs of the
paired iteration, since it accepts a pivot each cycle. The ESPRIT stage keeps
25-bit words in a 17-entry register file beside its multiplier, square root
and CORDIC. Narrowing that datapath is the first candidate for a smaller
block.

15 RTL freeze
=============

The RTL was frozen at the state of the repository that made run route-1,
whose logic is that of the angle unit's rewrite, and the outline with it
(section 10). A later change to the RTL needs a reason from a report, a
review or a failing test, named with the change. One change was made
since: the snapshot ready register and the three-stage core reset
synchronizer (sections 9.2 and 13.2), for the miss of ``snap_ready``
counted from the clock pin on the layout of run signoff-5 (-224.2 ps) and
the limits that count the snapshot port from the pin.

Release 1.1 was signed off on that RTL and handed over. Release 1.2 adds one
register as a functional ECO on the routed database of release 1.1, so the
frozen RTL, testbench, model, constraints and flow stay as they are and
still rebuild the 1.1 database (section 17).

16 Verification plan
====================

The testbench is self-checking and is written from this specification and
Horsham-SRDE interface, apart from the RTL. It compares each result beat with
the model's vectors, checks each handshake against the port rules, and reads
the registers back over AXI4-Lite. Its runs are listed below.

=================  ===================================================================
Run                Checks
=================  ===================================================================
``workload``       sustained cells, throughput (``cycles_per_cell``), step span
                   (``step_cycles``) and the activity for power
``latency``        latency into an empty queue (``latency_cycles``) and behind a cell
                   in stage C
``backpressure``   ``res_ready`` held low, queue full, ``snap_ready`` and slot release
``framing``        early ``snap_last``, ``snap_first`` mid-cell, long cells and stray
                   beats, at a full queue too
``crossing``       one-beat cells at both phases of ``aclk``, CLEAR against
                   increments
``sources``        sources near +pi and -pi, a pair with one there and one near 0,
                   unresolved pairs and the source limit
``axi``            AW and W in either order, reads and writes in one cycle, strobes,
                   unlisted addresses
``core_reset``     ``rst_n`` alone in mid-traffic and in each cycle of a transfer, an
                   access in the first cycle after it
``axi_reset``      ``aresetn`` alone, likewise, cells in flight keeping their sampled
                   configuration
``min_reset``      both resets at their minimum length, alone and together, from a
                   random state
``bank_conflict``  back-to-back short cells against front-end reads of one bank
=================  ===================================================================

From release 1.2 the runs also read QUEUE_PEAK where it moves, as listed
below.

=================  ===================================================================
Run                QUEUE_PEAK check
=================  ===================================================================
``workload``       the peak agrees with the largest fill that the testbench saw
``backpressure``   64 once the queue has filled
``crossing``       a CLEAR in the same core cycle as a rise of the fill
``core_reset``     0 after the core reset and after a CLEAR with the queue empty
``axi_reset``      unchanged across ``aresetn`` alone
=================  ===================================================================

The testbench cannot aim a CLEAR at the one core cycle of a rise, so a
proof on the patched ``core_stats`` (``formal/prove.sh``) checks the
register itself by k-induction. After the core reset or a core cycle with
the clear pulse it reads 0, whatever the fill. Otherwise it takes the larger
of its value and the fill, and bits 31:7 read 0. The same script runs the
proof on a copy in which the update wins and fails unless that copy fails.

The figures ``cycles_per_cell``, ``latency_cycles`` and ``step_cycles`` are
held to 3,000, 5,400 and 70 cycles.

Sign-off uses the installed ``signoff`` command at both corners with aging
applied. It covers the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in both modes with
extracted parasitics, port budgets, electrical limits, placement, routing,
the power grid with static IR drop, DRC and LVS. The project's scripts
cover the rest: a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, the
clock-layer report, and the clock slew at each pin of the tree. The design
is signed off only when one full run passes at every level and those scripts
pass.

17 Release 1.2
==============

17.1 Change
-----------

Release 1.2 adds QUEUE_PEAK at 0x2C (Horsham-SRDE interface, sections 4 and
5). The system sets the CFAR thresholds of each range line against the
64-slot queue, and the register tells how close a burst came to filling it.
In ``core_stats`` a 7-bit register beside STEP_MAX takes the larger of its
value and the queue fill in every core cycle. The core reset and CLEAR set
it to 0, and a CLEAR wins over an update in the same cycle. ``axi_regs``
returns it at word 0x0B over the synchronous crossing that the counters use.
Nothing else changes.

17.2 Method
-----------

The change is a patch in ``eco/`` that make applies to a copy of the RTL,
testbench and tests under ``build/``. The copy is synthesized with the
frozen flow's settings. The ECO script reads the final database of release
1.1 and its parasitics at each corner. It copies the fan-in cones of the new
and changed registers from the new netlist into the database by name and
removes the gates that no longer drive anything. The new flip-flops are scan
flip-flops on the nearest ``core_clk`` leaf, stitched into the ``core_clk``
chain that passes nearest ``core_stats``. Only new and resized cells are
placed, in the free sites nearest their pins, with every other instance
locked. An old net that the change reads from across the block gets a
chain of repeaters, one at most every 60 um on the line from its driver to
the new loads, so that its wire keeps within the data slew limit: the
queue's fill, which ``core_stats`` did not read in release 1.1, takes three
on each bit. Only the nets that the change touches are routed again. Timing
and hold are repaired on the change alone, and fill, the GDS and the
hand-off views are written again.

The new registers take the nearest ``core_stats`` clock leaves that
drive fewer than 24 registers, and enter chain 5 ahead of its nearest
``core_stats`` register, which takes the chain from 1,582 to 1,589 flops
(runs qp-3 and qp-4). The other chains keep their lengths.

The ECO has its own sign-off configuration with the same limits. Its frozen
table holds every instance's place and every net's wiring of release 1.1,
except the cells and nets that the ECO lists. Make writes the table after
every ECO build from that build's lists, because two builds of release 1.1
from the same commit differ in a few wires, and the router then lays a
different set of old nets again beside the change (run signoff-15). An old
net that the ECO did not route joins the table only if every wire that it
gained or lost lies within 2 um of the change's own wiring, so a net changed
elsewhere fails the frozen check. Its own targets are setup met and hold of
at least 5 ps in both modes, no instance outside the change moved, at most
325 cells added and at most 660 nets routed again.

