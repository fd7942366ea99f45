Refraction solver and refill sequencer
======================================

The delay banks hold, for every node of the 16 x 16 grid and every element, the one-way flight
time from the element to the node in 1/16 sample. The ``refill_sequencer`` fills them twice per
frame. In water mode (``refract_mode`` = 0) every delay is the straight path through water. After
the surface pass it fills them again with refracted delays: the ray leaves the element, crosses
the spline surface at some x and goes on through the part, and the delay is the minimum over x of

::

   T(x) = s_w * d1(x) + s_p * d2(x)
   d1 = length((x, z(x)) - (x_e, z_e))     element to surface point
   d2 = length((x_n, z_n) - (x, z(x)))     surface point to node

The sequencer finds that minimum with six Newton iterations per element and node in the
``refraction_solver`` pipeline, which accepts one iteration per cycle and hands the next x back 47
cycles after issue. The sequencer's issue register closes the loop, so each solve goes round a
ring of exactly 48 cycles, and 48 solves (three node words) are in flight at once.

The square roots, reciprocals and the step division are the correctly rounded cores of
doc/arithmetic.rst. Every other operation is an exact integer operation or a round to nearest,
ties to even (RNE) at the width given below, so the model in model/solver_model_pkg.sv and the RTL
agree bit for bit.

Newton iteration
----------------

With z, z' and z'' the spline and its derivatives at x, the terms of one iteration are

::

   dx1 = x - x_e      dz1 = z - z_e      dx2 = x_n - x      dz2 = z_n - z
   u1 = dx1 + dz1 z'                     u2 = dx2 + dz2 z'
   v1 = u1 / d1                          v2 = u2 / d2
   T'  = s_w v1 - s_p v2
   T'' = s_w (1 + z'^2 - v1^2 + dz1 z'') / d1 + s_p (1 + z'^2 - v2^2 - dz2 z'') / d2
   G   = T'' without its z'' terms

By Cauchy-Schwarz each 1 + z'^2 - v^2 is the square of (dz - dx z') / d, so G is never negative
in exact arithmetic. A curved surface can make T'' zero or negative, so we divide by
D = max(T'', G, 2^-20) and limit the step:

::

   s  = sign(T') * min(abs(T') / D, L)
   x' = min(max(x - s, 0), 64)

L starts at 4 pixels and halves each time T' changes sign between two iterations of a solve, down
to 0.5 pixel. Without the halving a node close below a sloped surface (slope 0.3, node 0.8 pixel
under it) swings between two points 4 pixels apart forever, because T is nearly a cone there and
T'' is small on both sides. The domain clamp keeps x on the spline, and not between element and
node, because on a sloped surface the refraction point can lie outside that span.

After the sixth iteration we write the quadratic model of T at the step Delta = x - x' that was
actually applied,

::

   delay = T - T' Delta + T'' Delta^2 / 2 = T - Delta (T' - T'' Delta / 2)

which is the value at x' to second order, so the six evaluations give six updates without a
seventh pass. The second form needs two products instead of three.

Start point
-----------

Each node gets the ratio of the straight ray from element to node at the knot above the node,
r = (y_i - z_e) / (z_n - z_e), and each element starts at x0 = x_e + r (x_n - x_e). The
straight ray is a poor start for a node far to the side. For steel under water (s_p = s_w / 4)
the refraction point of such a ray lies within about a quarter of the water depth of the element,
while the straight ray crosses the surface tens of pixels away, further than six steps of 4
pixels can reach. We therefore also limit the start offset to the critical cone of a flat
surface: abs(x0 - x_e) <= (y_i - z_e) s_p / s_w, with the sine s_p / s_w of the critical angle in
place of its tangent. Where s_p >= 4 s_w the limit is 4 times the water depth, so it never binds.

Nodes above and near the surface
--------------------------------

A node above the surface (z_n < y_i, the knot above the node) gets the straight water delay
s_w times the distance from element to node even in refraction mode. The solver runs its six iterations like any other,
with the surface point replaced by the node, the part leg set to zero and x held.

A node on or just below the surface is solved like the others. The part leg d2 goes to zero at
its minimum there, which would take 1/d2 out of range, so below low = min(max(D_MIN, 0.5), 16)
pixels we replace d2 by the quadratic (d2^2 + low^2) / (2 low), which meets d2 with the same slope
at low. The reciprocal then sees low, T' and T'' are those of the quadratic (the v2^2 term of T''
is dropped), and the function being minimized stays smooth. Against the true minimum this adds at
most s_p low / 2 samples. The water leg's reciprocal operand is kept at least 0.5 pixel, which
only a probe touching the surface would reach.

Arithmetic range
----------------

The arithmetic below is exact to its stated rounding whenever abs(dx) and abs(dz) of both legs stay
under 128 pixels, abs(z') under 4 and abs(z'') under 2. Outside, the differences, slope and curvature
saturate at those values, so the delay is wrong but bounded. The delay is close to the least flight
time only in the narrower operating range given under Accuracy. A delay over 4095.94 samples
saturates to 65535. With water slowness at most 16 samples per pixel a water delay stays under
46,340 and never saturates.

Fixed-point formats
-------------------

Qn means n fraction bits, and sN or uN the signed or unsigned width. RNEk(v) is v / 2^k rounded to
nearest even. Every term of a sum is aligned before the sum is rounded once.

==========  =======================================================  ======  ==================
value       definition                                               format  range
==========  =======================================================  ======  ==================
x           iterate                                                  Q16     u23, [0, 64]
seg, t      seg = min(x >> 18, 15), t = RNE4(x - seg 2^18)           Q12     u15, [0, 4]
a, b, c, d  spline coefficients of segment seg                       12..24  s24
qz          RNE16(t d + c 2^16)                                      Q20     s25
g           RNE16(3 t d + 2 c 2^16)                                  Q20     s26
linear      RNE12(t b + a 2^16)                                      Q16     s29
t2          RNE12(t^2)                                               Q12     u17
z'          RNE20(t g + b 2^16), clamped to [-4, 4)                  Q12     s15
z           RNE16(t2 qz + linear 2^16)                               Q16     s29
z''         RNE7(g - c), clamped to [-2, 2)                          Q12     s14
dx1, dz1    RNE4(x - x_e 2^8), RNE4(z - z_e 2^8), saturated          Q12     s20, (-128, 128)
dx2, dz2    RNE4(4i 2^16 - x), RNE4(4k 2^16 - z), saturated          Q12     s20
N1, N2      dx^2 + dz^2                                              Q24     u39
u1, u2      RNE16(dx 2^12 + dz z')                                   Q8      s19
ez1, ez2    RNE12(dz z'')                                            Q12     s22
zsq         RNE10(z'^2)                                              Q14     u19, at most 16
d1, d2      RNE(sqrt(N)), square root core                           Q12     u20, < 181.02
low         min(max(D_MIN 2^4, 2048), 65536)                         Q12     0.5 to 16 pixels
r1, r2      RNE(2^32 / max(d1, 2048)), RNE(2^32 / max(d2, low))      Q20     u22, at most 2
leg         d2, or below low RNE21(RNE12(N2) r2 + low 2^20)          Q12     u23
T           RNE12(s_w d1 + s_p leg), s_p term 0 for a straight node  Q12     u26
v1, v2      RNE14(u r)                                               Q14     s18, under 4.13
rho1, rho2  RNE18(s_w r1), RNE18(s_p r2)                             Q14     u20
w1, w2      RNE16((2^14 + zsq) 2^14 - v^2), v2^2 dropped below low   Q12     s18
T'          RNE6(s_w v1 - s_p v2)                                    Q20     s29, under 2^28
m1, m2      w1 + ez1, w2 - ez2                                       Q12     s22
G           RNE6(rho1 max(w1, 0) + rho2 max(w2, 0))                  Q20     u31
T''         RNE6(rho1 m1 + rho2 m2), saturated to s32                Q20     s32
D           max(T'', G, 1)                                           Q20     u31, [1, 2^31 - 1]
q           RNE(abs(T') 2^16 / D), divider core, saturates           Q16     u19
s           min(q, 2^18 >> shrink), with the sign of T'              Q16     at most 4 pixels
x'          min(max(x - s, 0), 2^22), x for a straight node          Q16     u23
Delta       x - x'                                                   Q16     s20
T''s        RNE8(T'' before saturation), saturated to s21            Q12     s21
bend        RNE9(T' 2^9 - T''s Delta)                                Q20     s31
delay       RNE32(T 2^24 - Delta bend), to [0, 65535]                Q4      u16, samples
==========  =======================================================  ======  ==================

The slownesses s_w and s_p are u4.12, x_e is s12.8 (x_e = ELEM_X0 + e ELEM_PITCH, exact), and z_e
is PROBE_Z, s8.8. ``shrink`` counts the sign changes of T' in a solve, at most 3. It rises in an
iteration other than the first when T' is not zero and its sign differs from the previous
iteration's.

The cores see these operands, all inside their ports, so none of them saturates except the divider
for steps of 8 pixels or more, which the step limit cuts anyway:

===========  ==============================  ==================
core         operand                         result
===========  ==============================  ==================
square_root  N, u39, Q24                     d, u20, Q12
reciprocal   d in [2048, 741455], Q12        2^32 / d, u22, Q20
divider      abs(T') < 2^28, D in [1, 2^31)  q, u19, Q16
===========  ==============================  ==================

Start point in fixed point
~~~~~~~~~~~~~~~~~~~~~~~~~~

======  =============================================================  ======  =====
value   definition                                                     format  width
======  =============================================================  ======  =====
cone    RNE(s_p 2^12 / s_w), 4.0 where s_p >= 4 s_w or s_w = 0         Q12     u15
ratio   0 if y_i <= z_e, 1 if y_i - z_e >= z_n - z_e, else RNE of the  Q12     u13
        quotient (y_i - z_e) 2^12 / (z_n - z_e)
reach   RNE12(max(y_i - z_e, 0) cone)                                  Q8      u19
offset  RNE12((4i 2^8 - x_e) ratio), clamped to [-reach, reach]        Q8      s22
x0      min(max(x_e + offset, 0), 64), shifted to Q16                  Q16     u23
======  =============================================================  ======  =====

Example
~~~~~~~

Flat surface at 20.5 rows, probe at z 10, s_w = 4, s_p = 1, D_MIN 2, element 7 at x_e = 30
(7680 in Q8), node (9, 10) at (36, 40). The ratio is RNE(10.5 * 4096 / 30) = 1434, the cone
ratio 1024 (0.25) and the reach 672 (2.625 pixels). The straight-ray offset 6 * 1434 / 4096 =
2.1 pixels lies inside the reach, so x0 = 32.1 (2103808).

In the first iteration segment 8 gives t = 416 (0.102), z = 20.5 (1343488) and z' = z'' = 0.
Then dx1 = 8608, dz1 = 43008, dx2 = 15968, dz2 = 79872, so d1 = 43861 (10.708) and
d2 = 81453 (19.886). The reciprocals are 97922 and 52729, v1 = 3215 and v2 = 3212, which gives
T' = 617472 (0.589) and T'' = G = 427286 (0.407). The step is RNE(617472 * 65536 / 427286) =
94706 (1.445 pixels) and x1 = 30.656. The second iteration gives T' = -15488 and a step of
-0.035 pixel, after which T' stays within a few LSB of zero and x settles at 30.69. The written
delay is 997 (62.31 samples). A brute-force search of T over x in real arithmetic finds
62.301 samples at x = 30.691.

Pipeline
--------

Stage n holds the values of an iteration n cycles after its issue. A two-stage product forms the
partial products of each multiplier split at the middle of one operand, then adds them with the
aligned addend and rounds (``product_sum``). A value that two or more multipliers read is kept in
one register per reader: the slownesses, the cosines (``COPIES`` of ``product_sum``), the
reciprocals (``COPIES`` of ``reciprocal``) and the applied step of the bend product. The probe
depth is registered inside the solver, next to the slownesses.

======  ======================================================================
stages  work
======  ======================================================================
1       segment, coefficient multiplexer, 3d, lateral differences in Q16
2       dx1, dx2 rounded and saturated
2-3     qz, g, linear, t2
4-5     z', z, and g - c rounded to z''
6-7     clamps of z' and z'', depth differences, dz1 and dz2
8-9     N1, N2, u1, u2, ez1, ez2, zsq
10-17   square roots
18      floors of the reciprocal operands, near flag
19-26   reciprocals
27-28   v1, v2, rho1, rho2, quadratic part leg
29-31   w1, w2, T', part leg selection, T
31      m1, m2, max(w, 0), abs(T'), shrink
32-33   G, T''
34      divisor
35-44   divider
45-47   step limit, x - s, domain clamp: next x (write-back)
48-53   Delta, bend, quadratic model, saturation: delay
======  ======================================================================

A square (t2, N, zsq, w) is split into the squares of its two halves and their cross product,
which saves about a third of its partial products.

The next x leaves from a stage-47 flop and enters the sequencer's issue register, so a solve is
reissued exactly 48 cycles after its previous issue. The solver asserts that every write-back
comes no more than 48 cycles after its issue, and the sequencer asserts that every later
iteration it issues finds its write-back in the same cycle. The delay of a last iteration is ready
53 cycles after issue.

Sequencer
---------

Ports follow the unit rules of doc/interface.rst: ``start`` is taken while idle, ``busy`` rises
with it and falls one cycle after the register of the last bank write has been cleared.

=============  ===  ==========  ===============================================
port           dir  width       meaning
=============  ===  ==========  ===============================================
clk, rst       in   1           clock, synchronous reset
start          in   1           one-cycle start, taken when not busy
refract_mode   in   1           0 water delays, 1 refracted delays
elem_x0        in   16          s8.8
elem_pitch     in   16          s8.8
probe_z        in   16          s8.8
slow_water     in   16          u4.12
slow_part      in   16          u4.12
d_min          in   16          u8.8
spline_coef    in   16 x 96     segment k at bits 96k+95..96k, {a, b, c, d}
knot_y         in   17 x 16     s8.8, knot k at bits 16k+15..16k
dbank_ce       out  4           one bit per delay bank
dbank_we       out  4           equal to dbank_ce
dbank_addr     out  4 x 6       {k[3:1], i[3:1]} of the node
dbank_wdata    out  4 x 256     node word, element e at bits 16e+15..16e
busy           out  1           from the start to the end of the last write
=============  ===  ==========  ===============================================

The ring has 48 slots: slot s belongs to lane s / 16 and element s mod 16, so each lane carries
one node word. A free lane takes the next node from a three-entry queue at its element 0, runs
six rounds (one in water mode) and frees itself after element 15 of the last round. The delays of
a node word therefore come out in 16 consecutive cycles, in element order, and are shifted into
a word register. The node address waits in a small queue filled when the last round of a node is
issued, and the finished word goes to bank {k[0], i[0]} at address {k[3:1], i[3:1]} from
registered ports. The head of the address queue is copied into a register every cycle, so the
bank select starts from a flop. The copy is current when a word completes, because the entry
was written at least 48 cycles earlier and the head moves at most once in 16 cycles, and an
assertion checks this at every word. Each bank's ce, we, address and data are zero in every cycle in which that bank
is not written.

A setup unit fills the node queue in node order (n = 16k + i). In refraction mode it first divides
out the cone ratio with a restoring divider (14 quotient bits), then for each node below the
surface the ratio (12 quotient bits, then one rounding step) and the reach (a two-stage product),
about 18 cycles a node, well inside the 288 cycles a lane spends on one node. Water mode and
nodes above the surface need no division and take one cycle. A lead pipeline of six stages ahead
of the issue register forms x_e, the start offset and x0, so the first issue of a solve uses x0
and every later one the x handed back by the solver.

The measured fill times, from the start pulse to the fall of busy, are 4,162 cycles in water mode
and 24,817 to 24,834 cycles in refraction mode, depending on how many of the first nodes need a
division. The refill cannot be much shorter under the 48-cycle ring:
the 256 node words leave one lane with 86 of them, which it issues over 86 x 6 = 516 rounds of
48 cycles (24,768 cycles, less the 32 after its window in the last round). The setup of the first
nodes (about 30 cycles) and the 53-cycle latency add the rest.

Size and timing
---------------

A synthesis trial of ``refill_sequencer`` with the solver and the real cores at the slow corner
(RVT and LVT cells, a 740 ps clock that leaves about 150 ps of the 889 ps period for uncertainty,
OCV and wires) gives the following estimate. It is a trial without placement, not a sign-off
figure.

=============================================  =======  =========
part                                           cells    registers
=============================================  =======  =========
square roots, reciprocals, divider (5 cores)   18,850   2,340
rest of the solver: products, carried values   48,960   9,430
sequencer: setup, ring, lead, bank ports        7,900   2,420
total                                          75,710   14,190
=============================================  =======  =========

The solver and sequencer come to about twice the 35,000 cells budgeted for them. About 12,000
partial-product bits in 32 products, the five cores and some 9,400 pipeline bits that carry x, the
leg terms and the delay terms past the cores make up the difference. The four 256-bit bank data
registers and the 240-bit word register are 1,264 of the sequencer's registers. The trial's worst
path is about 60 to 80 ps over 740 ps, through the partial products of the flight-time product,
where the slowness register drives 44 loads after synthesis joined its copies.

Accuracy
--------

Within the operating range below, every refracted delay lies within 0.75/16 sample (0.047 sample)
of the least flight time. The reference is a brute-force minimum of T over x in [0, 64], in real
arithmetic on the rounded spline coefficients: a grid, then golden sections around its best point.
For a pair whose part leg at that minimum is shorter than low the reference is the minimum of T
with the solver's quadratic leg, which lies up to s_p low / 2 above the true minimum (see Nodes above
and near the surface). The bench prints that bias, up to 28/16 sample on the plan's surfaces. The rounding of the delay field alone accounts for 0.5/16. Figures below are
in 1/16 sample.

Operating range
~~~~~~~~~~~~~~~

The limits apply to the smooth surface that the knots lie on, over the image width (x from 0 to 64),
with every knot on it to within its rounding of 1/16 row. The standoff is the depth of that surface
below the probe, z(x) - PROBE_Z.

==============  ==================================================================================
quantity        range
==============  ==================================================================================
slowness        s_p at most s_w / 2 (steel under water is about s_w / 4)
elements        x_e from -36 to 100 pixels, so at most 36 pixels beyond either side of the image
D_MIN           at least 2 pixels (a D_MIN above 16 pixels acts as 16)
slope           abs(z') at most 0.3
standoff        at least 2 pixels, and at most the largest standoff in the table below
water delay     s_w times the largest standoff at most 256 samples
curvature       abs(z'') times the largest standoff at most 0.25
nodes           any depth below the surface, from nodes on it to the bottom row of the grid
==============  ==================================================================================

Put another way, the radius of curvature must be at least four times the largest standoff, so a
surface under a standoff of 32 pixels may bend no tighter than a radius of 128 pixels. The water
delay limit costs nothing in use, because beyond it the echo from the deepest point of the surface
comes back after the 512 samples of an A-scan and the surface pass cannot find it. The largest
standoff, in pixels, is

===============  ===============  ===============
abs(z') up to    s_p <= s_w / 4   s_p <= s_w / 2
===============  ===============  ===============
0.1              64               48
0.2              48               40
0.3              32               32
===============  ===============  ===============

Nodes above the surface take the straight water delay, which the bench holds to within 0.55/16 of
the exact distance (0.528 at worst in the runs below).

The limits come from the start point and the six steps. The start lies inside the critical cone of
a flat surface, at most standoff times s_p / s_w to the side of the element. On a sloped surface
the refraction point of an element far to the side lies further out, about standoff times the
tangent of the critical angle plus the slope angle, and six steps of at most 4 pixels, halved at
each change of sign, must cover the difference. That gap grows with the standoff, the slope and
s_p / s_w, which is why the largest standoff falls with the slope and with s_p / s_w. The same
shortfall in x costs more samples the larger s_w is, and the water delay limit bounds that. A
surface that bends with a radius not much larger than the water path focuses the rays, and T then
has two minima, or a ridge between the start and the minimum.

Results
~~~~~~~

The plan's surfaces, compared pair by pair on a 1/16 pixel grid:

=================================================  ======  =====  =====  =================  ========
surface (probe z, s_w, s_p)                        pairs   worst  mean   near the surface   in range
=================================================  ======  =====  =====  =================  ========
flat at 20.5 rows (10, 4, 1)                       2560    0.497  0.251  none               yes
slope 7 degrees (5, 4, 1)                          2701    0.515  0.244  19, worst 0.497    yes
slope 0.2, elements -20 to 100 (-10, 4, 1.5)       1942    0.509  0.244  26, worst 0.488    no
slope 0.3 (-20, 3.5, 1.75)                         2437    0.714  0.248  75, worst 0.498    no
flat at 24, nodes on it (15, 4, 1)                 2530    0.504  0.243  30, worst 0.484    yes
flat at 20, elements 0 to 60 (-40, 2, 0.5)         2692    0.499  0.235  124, worst 0.485   yes
=================================================  ======  =====  =====  =================  ========

The slope 0.2 and slope 0.3 surfaces reach standoffs of 47.8 and 53.2 pixels, beyond the 40 and 32
allowed for them. Both still meet the bound, but planes of slope 0.3 with s_p = s_w / 2 and the
elements spread from -36 to 100 miss from a standoff of 40 pixels on (the last row of the table
under Outside the range).

The range sweep of tests/unit/solver_model_tb.sv checks the range itself. For each of the three
slope rows it takes planes of either sign at the largest and at the least standoff, three tilted
waves and two tilted bumps at the curvature limit. Each has s_w = 4, s_p = s_w / 2 or s_w / 4 with
the standoff limit of that column, and the elements spread from -36 to 100 in either order. Four
more settings add a ripple of period 13.8 pixels under a standoff of 2.2 to 3 pixels, a plane of
slope 0.25 through a row of nodes, water of slowness 16 with D_MIN of 16 and a largest standoff of
16 pixels, and water of slowness 1. Next, 54 settings put a near-flat surface 1 to 3 pixels above a
node row at each largest standoff, with s_w at the water delay limit, D_MIN of 2 and of 18 and the
elements from -36 to 100 in either order. The surface rises a quarter row across the image, so its
knots fall on several 1/16 rows. Then come 24 settings drawn across the range (plane, wave or bump,
with every limit drawn) and 240 drawn near its corners, with the largest standoff within 6 pixels of
its limit, s_p = s_w / 2 in three draws of four and s_w / 4 in the others, s_w at 60 to 100% of the
water delay limit, one end of the array within 6 pixels of -36 or 100, and D_MIN of 2 to 3 or of 16
to 40 pixels. Every setting is checked against the range before it runs. Its reference uses a 1/4
pixel grid to keep the run short, and a run with RANGE_GRID set to 16 gave the same worst figure for
every setting. In the run of ``make unit`` (seed 1, 2 to 2.5 minutes) the bench prints::

    FIGURE range sweep: 349 settings (85 corners, 24 drawn, 240 drawn near the corners), refracted
    797815 worst 0.546 mean 0.250; part leg under D_MIN 63305 worst 0.528; water 568384 worst 0.528;
    deepest node 67.1 pixels; over 0.75: 0 (lsb = 1/16 sample)

==========================================  =====  =========  =====  ==================  ===========
settings                                    count  refracted  worst  under D_MIN         water worst
==========================================  =====  =========  =====  ==================  ===========
slope up to 0.1, standoff up to 64 or 48    9      21685      0.513  283, worst 0.502    0.508
slope up to 0.2, standoff up to 48 or 40    9      21655      0.514  201, worst 0.494    0.508
slope up to 0.3, standoff up to 32          9      21564      0.512  196, worst 0.494    0.508
ripple, nodes on the surface, slownesses    4      10251      0.546  389, worst 0.519    0.528
near-flat at the largest standoff           54     167459     0.526  12253, worst 0.526  0.510
drawn across the range                      24     46283      0.532  4405, worst 0.526   0.519
drawn near the corners                      240    508918     0.528  45578, worst 0.528  0.519
whole sweep                                 349    797815     0.546  63305, worst 0.528  0.528
==========================================  =====  =========  =====  ==================  ===========

The largest figure, 0.546, is the setting with water of slowness 16. Eight runs with
``+range_draws=100``, ``+range_corner_draws=750`` and ``+range_seed`` of 11 to 18 drew 6,800 more
settings, 6,000 of them near the corners, and their worst was 0.611.

Outside the range
~~~~~~~~~~~~~~~~~

Outside the range the arithmetic still works as specified and the delay is a finite value, but six
steps no longer reach the least flight time. The delay then misses it, mostly on the long side, by
a fraction of a sample just past a limit and by several samples further out:

======================================================  =====================  ======================
setting                                                 limit broken           worst, pairs over 0.75
======================================================  =====================  ======================
28 + 4 sin(2 pi x / 48), standoff 24 to 32, D_MIN 1     slope, curvature,      84.3 (5.3 samples), 75
                                                        D_MIN
plane 0.3 at standoff 32, s_p = 0.75 s_w                slowness               48.7 (3.0 samples), 83
plane 0.25 through a row of nodes, D_MIN 0.5            D_MIN                  0.97, 1
sweep with standoff and curvature limits 25 % larger    standoff               1.53, 7
flat at 7.4 rows, standoff 64, s_w 10.4, s_p = s_w / 2  standoff, water delay  0.99, 2
dip to 13.8 rows, standoff 62, s_w 15.5, s_p = s_w / 2  standoff, water delay  2.58, 13
======================================================  =====================  ======================

On the curved surface the misses fall where T has two minima or the start lies on the far side of
a ridge. The sweep row comes from a run with ``+range_stretch=1.25``, whose largest standoffs are
80, 60 and 40 pixels for s_p up to s_w / 4 and 60, 50 and 40 for s_p up to s_w / 2. Two of its
349 settings miss, the planes of either sign at slope 0.3 and s_p = s_w / 2.

The last two rows are given by their registers and knots in the bench, with the elements from -31
to 100 and from 94 to -36 pixels and D_MIN of 2 and 18.6 pixels. In both, element 14 starts at the
cone limit for a node 60 to 90 pixels to the side and 2 to 13 pixels under the surface, and its six
steps stop short of the minimum. For node (1, 5) of the first they go from x = 59.37 to 56.02
against a minimum at 54.56 (delay 16563 against 16562.006), and for node (9, 4) of the second from
3.43 to 8.08 in steps that shrink early, against 9.99 (21088 against 21085.417).

Users must keep the probe, the element positions, the slownesses and D_MIN inside the range. The
surface must also be smoother than the extractor often makes it. A single knot one row off a
straight line gives the spline a curvature of about 0.27 per pixel at that knot, far beyond the
limit at any standoff. The frame runs of the top-level testbench, whose knots step by up to a row
between neighbours, show misses of up to 25.4/16 sample (doc/verification.rst), which its own
bound of two samples accepts.

Verification
------------

tests/unit/solver_model_tb.sv runs the comparisons above and the saturation and step-limit checks.
It fails when a refracted delay of one of the six plan surfaces or of the range sweep is more than
0.75 off its reference, when a water delay is more than 0.55 off, or when a setting of the sweep
lies outside the range. The curved surface and the four settings outside the range are only
reported, and the bench fails if one of those settings falls inside it. Two plusargs widen the
sweep for a failing run: ``+range_bound=B`` judges the sweep against B instead of 0.75, and
``+range_stretch=F`` multiplies the largest standoffs and the curvature limit by F, both in the
range check and in the corner settings. With ``+range_bound=0.5`` 347 of the 349 settings fail
(5675 delays over), because the rounding of the delay field alone reaches 0.5, and with
``+range_stretch=1.25`` two settings fail (the table above). ``+range_draws``,
``+range_corner_draws`` and ``+range_seed`` set the numbers of settings drawn across the range
(24) and near its corners (240), and their seed. A copy of the bench that put the near-flat
settings with s_p = s_w / 2 at the largest standoffs for s_w / 4 failed with 12 settings outside the
range, and one with s_w 20% over the water delay limit failed with 54.

tests/unit/solver_tb.sv runs the sequencer with the real cores through a
water fill and six refraction refills, compares all 256 node words with the model's table, checks
that every node is written once to its bank and address and that unused bank ports stay zero, and
requires a water fill to take at most 4,200 cycles and a refill at most 24,900. Three more
geometries at the edges of the arithmetic range (saturating delays, a zigzag spline whose slope and
curvature clamp, D_MIN of 0 and of 40) are filled in both modes for bit-exactness alone. It then
resets the unit part-way through a fill of the other mode, and pulses ``start`` with the other mode
in the middle of a refill, and checks that the fill that follows, or the one under way, is exact.
The file lists are tests/unit/solver_model_tb.f and tests/unit/solver_tb.f.
