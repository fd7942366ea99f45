Arithmetic cores
================

The refraction solver takes its square roots, reciprocals and Newton steps from three pipelined
cores: ``square_root``, ``reciprocal`` and ``divider``. Each core is an unsigned function from
integers to an integer, and the caller keeps track of the binary point. Each result is the exact
mathematical value rounded to nearest with ties to even (RNE). It saturates to all ones when the
rounded value does not fit the result width. We write each core to the contract that industrial
dividers and square roots are specified by: whenever the operands lie in the stated range, the
output equals the rounded exact value ("Proof Engineering in the Large: Formal Verification of
Pentium 4 Floating-Point Divider", section 7). For all three cores the stated range is every value
that the operand ports can hold, so the solver only has to keep its operands inside the port widths.

A core accepts new operands in every cycle and has no reset, valid or enable. The solver carries
its own valid bits beside the data.

Interface
---------

Each core has exactly ``STAGES`` register ranks between its operands and its result. An operand
that is stable in cycle c gives its result in cycle c + ``STAGES``, and the result comes straight
from a flop. Rank 1 has logic in front of it, so the operands should come from flops with no logic
of their own. The defaults are the solver's widths.

==============  ================  =======  ==================================================
core            parameter         default  meaning
==============  ================  =======  ==================================================
square_root     RADICAND_WIDTH    39       operand width
square_root     FRACTION          0        F, the root is scaled by 2^F
square_root     ROOT_WIDTH        20       result width
square_root     STAGES            8        register ranks and latency in cycles
reciprocal      DIVISOR_WIDTH     20       operand width, at most POWER + 1
reciprocal      POWER             32       K, the dividend is 2^K, at least QUOTIENT_WIDTH
reciprocal      QUOTIENT_WIDTH    22       result width
reciprocal      STAGES            8        register ranks and latency in cycles
reciprocal      COPIES            1        equal copies of the result register
divider         DIVIDEND_WIDTH    28       dividend width
divider         DIVISOR_WIDTH     31       divisor width
divider         FRACTION          16       F, the quotient is scaled by 2^F
divider         QUOTIENT_WIDTH    19       result width
divider         STAGES            10       register ranks and latency in cycles
==============  ================  =======  ==================================================

STAGES may be anything from 1 to the number of steps of the core (given in each section below),
and for the divider at most QUOTIENT_WIDTH - 1. The solver keeps its reciprocals with COPIES of 2
(water) and 3 (part), one result register for each multiplier that reads it, so that no single
register is pulled between distant readers.

==============  =========  ===================  ===============================================
core            port       direction, width     value
==============  =========  ===================  ===============================================
all             clk        in, 1                core clock
square_root     radicand   in, RADICAND_WIDTH   A
square_root     root       out, ROOT_WIDTH      RNE(sqrt(A * 4^F)), saturated
reciprocal      divisor    in, DIVISOR_WIDTH    d
reciprocal      quotient   out, COPIES x        RNE(2^K / d), saturated, all ones for d = 0,
                           QUOTIENT_WIDTH       in each copy
divider         dividend   in, DIVIDEND_WIDTH   n
divider         divisor    in, DIVISOR_WIDTH    d
divider         quotient   out, QUOTIENT_WIDTH  RNE(n * 2^F / d), saturated, all ones for d = 0
==============  =========  ===================  ===============================================

The solver's operands lie in the following ranges. Inside them the square root and the
reciprocal never saturate, while the divider saturates whenever the step reaches 8 pixels.

=====================  ============================  ==========================================
instance               operand                       result
=====================  ============================  ==========================================
square_root (d1, d2)   N = dx^2 + dz^2 (Q24),        d (Q12), at most 741,455
                       below 2^39
reciprocal             d (Q12), 2048 to 741,455      1/d (Q20), 5,793 to 2^21
divider (step)         abs(T') (Q20), below 2^28,    step (Q16), saturates at 2^19 - 1, and
                       divisor (Q20), 1 to 2^31 - 1  the solver then limits it to 4 pixels
=====================  ============================  ==========================================

Square root
-----------

The square root is a restoring radix-2 recurrence that takes two radicand bits per step and
develops one root bit. We run it on X = A * 4^(F+1), which is the scaled radicand with one more
pair of zero bits, so it develops one root bit below the result. There are
ceil((RADICAND_WIDTH + 2F + 2) / 2) steps, 21 for the solver's instance.

After step j the recurrence holds the integer root r of the leading pairs X_j of X and the
remainder X_j - r^2, which lies between 0 and 2r. The next step forms 4 (X_j - r^2) + p from the
next pair p and subtracts 4r + 1. The root bit is 1 exactly when the difference is not negative,
because (2r + 1)^2 = 4r^2 + 4r + 1. This is the division loop with the divisor replaced by twice
the partial root plus the new bit, as "Proof Engineering in the Large: Formal Verification of
Pentium 4 Floating-Point Divider", section 3, describes for square roots. Since the remainder never
exceeds 2r, step j needs a subtractor of only j + 4 bits, and the early stages hold more steps.

At the end the recurrence holds s = floor(2 sqrt(M)) with M = A * 4^F. Write q = floor(sqrt(M)),
then s = 2q + 1 when sqrt(M) is at least q + 1/2 and s = 2q otherwise. The core returns q + s[0].
This is the correctly rounded root, because sqrt(M) = q + 1/2 would need 4M = (2q + 1)^2, and an
even number is never an odd square. Ties therefore cannot occur, and no remainder test is needed.

For example, A = 12 with F = 0 gives s = floor(sqrt(48)) = 6, so the root is 3 (sqrt(12) = 3.46),
while A = 13 gives s = floor(sqrt(52)) = 7 and a root of 4 (sqrt(13) = 3.61). For the solver,
dx = 3 and dz = 4 pixels give N = 25 * 2^24 and d = 20480, which is 5 pixels in Q12.

The square root saturates only when ROOT_WIDTH is smaller than the number of steps. The solver's
instance never saturates, since sqrt(2^39 - 1) rounds to 741,455.

Divider
-------

The divider is a restoring radix-2 recurrence on the scaled dividend N = n * 2^F. Before the
first step we compare the leading part H = floor(N / 2^QUOTIENT_WIDTH) with the divisor. H is at
least d exactly when the quotient needs more than QUOTIENT_WIDTH bits, and this also catches
d = 0, so that comparison alone decides saturation on overflow. It runs beside the first steps and
does not lengthen them.

Otherwise H is the first partial remainder. Each of the following QUOTIENT_WIDTH steps doubles the
remainder, brings in the next bit of N and subtracts d when it fits. After step i the partial
dividend N_i (the bits of N taken so far) equals Q_i d + R_i with 0 <= R_i < d. This is the loop
invariant of "Proof Engineering in the Large: Formal Verification of Pentium 4 Floating-Point
Divider", section 7, in integer form. It carries over from step to step because 2 R_i + b is below
2d, so one subtraction decides the bit. After these steps Q is floor(N / d) and R = N - Q d is the
exact remainder.

One more step compares 2R with d. The quotient is rounded up when 2R > d, or when 2R = d and Q is
odd, which is RNE of N / d. The same subtraction gives the round bit, and an equality comparator
beside it finds the exact half, so no sticky tree is needed. The rounded quotient saturates when
the increment carries out of QUOTIENT_WIDTH bits. There are QUOTIENT_WIDTH + 1 steps, 20 for the
solver's instance. As with the floating-point divider in section 7 of the same paper, we check the
rounding step apart from the loop, against the invariant that the loop leaves behind.

Two adjacent steps are merged into one radix-4 step wherever the stages allow it, starting from
the last, until one stage is left for two radix-2 steps. The solver's instance has two radix-2
steps in its first stage and nine radix-4 steps after them, one per stage, and STAGES must be at
most QUOTIENT_WIDTH - 1. A radix-4 step brings in two bits of N and compares 4 R_i plus those
bits with d, 2d and 3d in three subtractors side by side, as the reciprocal does. By the
invariant the value lies below 4d, so the digit lies in 0..3 and it equals the two bits that two
radix-2 steps would give, with the same remainder. The value 3d is formed beside the first steps
and carried along (a radix-4 first step, which only a core with many steps per stage has,
subtracts d and 2d as two operands instead). The last step develops the lowest quotient bit q
and the round bit together. After it, 2R = d means that the step's input equals (2q + 1) d, and
only q = 0 needs that flag, because a tie with q odd rounds up anyway. So the exact half is a
comparison of the step's input with d.

For example, with F = 16 a dividend of 3 and a divisor of 2^17 give 3 * 2^16 / 2^17 = 1.5, which
rounds to 2, and a dividend of 1 gives 0.5, which rounds to 0.

Reciprocal
----------

The reciprocal 2^K / d is the divider with a dividend of one and F = K, but it has two quotient
bits per step so that its 23 result bits fit 8 stages. Each radix-4 step compares four times the
remainder with d, 2d and 3d in three subtractors side by side. It keeps the largest multiple that
fits, and the digit is that multiple. The value 3d is formed once in the first stage and carried
along. The invariant is the divider's, with 4 R_i below 4d, so the digit lies in 0..3 and the new
remainder stays below d. With an odd number of bits (the round bit included) the first step is a
radix-2 step. There are 1 + QUOTIENT_WIDTH / 2 steps when QUOTIENT_WIDTH is even, 12 for the
solver's instance.

The reciprocal develops one bit below the result and adds it in, as the square root does. A tie
would need 2^(K+1) = (2q + 1) d. The only odd factor of a power of two is 1, so the divisor would
have to be 2^(K+1), which a DIVISOR_WIDTH of at most K + 1 bits cannot hold. Saturation comes from
the same comparison of H = 2^(K - QUOTIENT_WIDTH) with d as in the divider, and from a carry out of
the increment.

For the solver, d = 20480 (5 pixels in Q12) gives 2^32 / 20480 = 209,715.2, so the quotient is
209,715, which is 0.2 in Q20.

Pipeline stages
---------------

Each step is given a relative delay, and the steps are cut into STAGES groups of about equal
delay. A square root step costs 2 + ceil(log2(j + 4)), because its subtractor grows. A radix-2
divider step costs 4 and a radix-4 one 6, a radix-4 reciprocal step 5 and its radix-2 first
step 3. The last step of each core also carries the increment and the saturation. Every stage keeps at least one step, so the latency is
exactly STAGES whenever STAGES does not exceed the number of steps. The solver's instances are cut
as follows.

=========================  ========================  ==========================
core                       steps per stage            bits of the widest step
=========================  ========================  ==========================
square_root, 8 stages      4 3 2 3 3 2 2 2            23
reciprocal, 8 stages       2 1 2 1 2 2 1 1            22 (three in parallel)
divider, 10 stages         2 1 1 1 1 1 1 1 1 1        33 (three in parallel)
=========================  ========================  ==========================

Rounding of products and shifts
-------------------------------

Every other operation in the solver that drops low bits rounds to nearest even at its stated
width. To drop k bits from a value v, take q = floor(v / 2^k) and the remainder r = v - q 2^k,
which lies in 0 .. 2^k - 1. The result is q + 1 when r > 2^(k-1), or when r = 2^(k-1) and q is
odd, and q otherwise. Because q is the floor, the same rule holds for two's complement values and
gives the rounded exact value for either sign. In hardware this is
(v + 2^(k-1) - 1 + v[k]) >>> k, one addition before an arithmetic shift. A product is formed
exactly and then rounded this way. Saturation, where a format asks for it, is applied after
rounding.

The model package ``model/arith_model_pkg.sv`` gives these rules as ``rne_shift`` (unsigned),
``rne_shift_signed`` and ``rne_product``, next to ``sqrt_rne``, ``recip_rne`` and ``div_rne``,
which return exactly what the cores return. The functions work on 128-bit vectors, so every
intermediate value is exact for the widths above.

Why we trust the cores
----------------------

The argument above is an induction over the steps. It holds for every width, and the rounding
step is argued apart from the loop. This is the shape of proof that "Turning the Formal
Verification of VLSI Hardware into Reality", section 3.4, finds suited to parameterized data path
modules. The model works by integer division and an integer square root, not by the cores'
recurrences. The testbench checks it against the exact value by integer tests only. Every value
and every half-point is made an integer by scaling, as "Formal Verification of the Pentium 4
Floating-Point Multiplier", section 4, does with its factor 2^BN. A root r of M is correctly
rounded when (2r - 1)^2 < 4M < (2r + 1)^2. A quotient q of N / d is correctly rounded when
2 abs(N - q d) < d, or when 2 abs(N - q d) = d and q is even.

The testbench ``tests/unit/arith_tb.sv`` (file list ``tests/unit/arith_tb.f``) drives the solver's
three instances with a new operand in every cycle and compares each result with the model exactly
STAGES cycles later. It also checks every model result with the integer tests above. The operands
mix uniform values, values of random length, radicands next to squares and to midpoints, exact
halves and exact quotients for the divider, quotients next to the saturation limit, and the edges
of each range, division by zero among them. Four small instances (a square root of 9 bits with
F = 1 that saturates, one of 10 bits whose root is one bit wider than the partial root, a
reciprocal and a divider) are swept over every operand. Between them they use 1, 2, 4 and 4
stages, one of them as many stages as steps. With ``+sweep`` the solver's reciprocal walks through
all 2^20 divisors instead. The bench prints PASS or FAIL and ends with an error on a failure.
It runs in the simulator (see tools/) and in Verilator::

   verilator --binary --timing --top-module arith_tb -f tests/unit/arith_tb.f -Mdir build/arith/verilator
   build/arith/verilator/Varith_tb

=============================  ==============================  ==========================
run                            results compared                outcome
=============================  ==============================  ==========================
simulator, 400,000 cycles      2,800,075 core, 2,800,112       PASS, 79,596 exact halves
                               model                           and 112,646 saturations
simulator, 1,000,000 cycles    7,000,075 core, 7,000,112       PASS
                               model
simulator, ``+sweep``          7,340,107 core, 7,340,144       PASS
(every reciprocal divisor)     model
Verilator, 400,000 cycles      2,800,075 core, 2,800,112       PASS
                               model
=============================  ==============================  ==========================

The bench was seen to fail on copies of the cores with ties rounded up in the divider, with the
round bit of the square root dropped, with a wrong 3d in the reciprocal and with one extra rank in
the square root, and on a copy of the model that rounds ties up. A copy of the reciprocal that
refuses digit 3 when the remainder would become exactly zero passed, and rightly so, because
4R = 3d never occurs for a power-of-two dividend (by the argument of the tie above).

No formal proof was run on the cores. The square root and the divider of the solver were tested
on the random mix above, not on every operand.

Timing and size
---------------

Each core was synthesized alone for the SS corner with RVT and LVT cells against a 740 ps clock,
which is the 889 ps period less about 150 ps for uncertainty, OCV and wires. Its netlist was then
timed at 889 ps with 25 ps of uncertainty and a 60 ps input delay, without wires. These figures
are estimates for one core alone and will move in the placed block.

===================================  ==========  =======  ===============  ===============
core                                 cells       flops    worst stage      slack at 889 ps
===================================  ==========  =======  ===============  ===============
square_root 39 to 20, 8 stages       2,308       307      626 ps           208 ps
reciprocal 20 to 22, 8 stages        4,214       529      651 ps           183 ps
divider 28 and 31 to 19, 10 stages   5,804       671      674 ps           160 ps
===================================  ==========  =======  ===============  ===============

Two square roots, two reciprocals and the divider come to about 18,800 cells. The divider is the
largest because it carries its 31-bit divisor and remainder through ten ranks and has twenty
subtractors of 32 bits. A radix-2 reciprocal needed three steps in most stages and missed the 740 ps
clock by about 120 ps in the same trial, which is why it is radix-4. The divider's figures are
those of its radix-2 form. Its steps were merged into radix-4 steps later, because two radix-2
steps per stage missed the clock in the placed block, and it was not synthesized alone again.
