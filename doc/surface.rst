Surface extraction and spline fit
=================================

After the surface pass the two image banks hold an image of the part surface. ``surface_extract``
follows the surface echo across the 64 columns, one column after the other, and gives each column
a depth in 1/16 row. ``spline_fit`` takes every fourth depth as a knot and fits a natural cubic
spline, whose 16 segments stay in flops for the refraction solver. Both units start on the same
``extract_start`` pulse and work in phase 3 of the frame. The reference model is
model/surface_model_pkg.sv, and it gives the same bits as the RTL for every input.

Every step below is exact unless it says RNE (round to nearest, ties to even). Pixel (x, z) is
column x, row z, with 0 <= x, z <= 63.

Peak tracking
-------------

The magnitude of a pixel v (s32) is m = abs(v) taken as an unsigned 32-bit number, so the most
negative pixel -2^31 has the magnitude 2^31 and compares as the largest possible value.

The search window of column 0 is rows ``surf_row_min`` to T, where T = max(``surf_row_min``,
``surf_row_max``). A register pair with the maximum below the minimum therefore searches the single
row ``surf_row_min``. Column x > 0 searches

    low = max(p - ``track_win``, ``surf_row_min``),  high = min(p + ``track_win``, T)

where p is the peak row of column x - 1. The peak row p of a column is the lowest row of its
window with the largest magnitude, so a tie goes to the row with the smaller number.

Sub-row refinement
------------------

Let a, b and c be the magnitudes of rows p - 1, p and p + 1. The neighbours are taken from the
image even where they lie outside the search window, so a peak on the window edge is still
refined. Only a neighbour outside the image (p = 0 or p = 63) gives the offset 0. With

    N = a - c,  D = a - 2b + c         (exact, 34 bits)

the offset is 0 when D >= 0, because the parabola through the three points then has no maximum.
D = 0 is one such case, and D > 0 can only occur when a neighbour outside the window is larger
than the peak. Otherwise the offset in sixteenths of a row is

    q = RNE(8 N / D), limited to -8 .. +8

which is the vertex of the parabola, N / (2D) rows, limited to half a row either way. Limiting
before or after the rounding gives the same q because +-8 are on the grid. The column depth is
256 p + 16 q in s8.8 (low four bits zero). It lies between 0 and 63 rows, since the rows 0 and 63
take no offset.

The division is a radix-2 restoring division of abs(8N) by abs(D). A first step sets q to 8 when
abs(N) >= abs(D). Otherwise four steps give Q = floor(16 abs(N) / abs(D)) and the remainder R, and
abs(q) = (Q >> 1) + (Q[0] and (R != 0 or Q[1])). Its operands are abs(N) <= 2^31 and abs(D) <= 2^32, and
the remainder stays below 2^33.

Spline
------

Knot k (k = 0..15) is the depth of column 4k, at x = 4k. Knot 16 sits at x = 64, past the image,
and is extrapolated from columns 60 and 63 so that the knots stay evenly spaced:

    y16 = RNE((2^24 y63 + K3 (y63 - y60)) / 2^24)       (Q8, saturated to 16 bits)

with K3 = RNE(2^24 / 3) = 5592405. The value y63 + (y63 - y60)/3 has a fraction of 0, 1/3 or 2/3 of
a Q8 step, and the error of K3 moves it by less than 2^-11 of a step, so y16 equals the exactly
rounded value. Knots 0..15 lie in 0..63 rows and y16 in -21..84.

The spline is natural (M_0 = M_16 = 0) with h = 4. The second derivatives M_1..M_15 solve

    M_(k-1) + 4 M_k + M_(k+1) = r_k,   r_k = 6 (y_(k+1) - 2 y_k + y_(k-1)) / h^2

and r_k = 3 (y_(k+1) - 2 y_k + y_(k-1)) / 8 is exact in Q11. The system is solved by the Thomas
algorithm. Its elimination factors c'_k = 1 / (4 - c'_(k-1)) with c'_0 = 0 are fixed, and we store
C_k = RNE(2^24 c'_k) as unsigned Q24 constants:

=====  ==================  ==========
k      c'_k                C_k (hex)
=====  ==================  ==========
1      1/4                 400000
2      4/15                444444
3      15/56               449249
4      56/209              4497E3
5      209/780             44984A
6..15  q_(k-1)/q_k         449851
=====  ==================  ==========

Here q_0 = 1, q_1 = 4 and q_k = 4 q_(k-1) - q_(k-2). The factors converge to 2 - sqrt(3), and from
k = 6 on they round to the same constant.

Every step of the fit is one multiply-add of the form

    S(x, K, A, s, w) = sat_w(RNE((A + x K) / 2^s))

where x and A are integers, K is a constant, and sat_w saturates to a w-bit two's complement range.
d'_k and M_k are s8.20 (28 bits). The steps are:

==========================  ===================================================================
value                       step
==========================  ===================================================================
d'_k, k = 1..15             S(2^9 r_k(Q11) - d'_(k-1), C_k, 0, 24, 28), d'_0 = 0
M_15                        d'_15
M_k, k = 14..1              S(M_(k+1), -C_k, 2^24 d'_k, 24, 28)
a_k (Q12)                   16 y_k, exact
b_k (Q16)                   S(2 M_k + M_(k+1), -K23, 2^34 (y_(k+1) - y_k), 28, 24)
c_k (Q20)                   S(M_k, 2^23, 0, 24, 24)
d_k (Q24)                   S(M_(k+1) - M_k, K23, 0, 24, 24)
==========================  ===================================================================

with K23 = RNE(2^24 x 2/3) = 11184811. In real terms b_k = (y_(k+1) - y_k)/4 - 2 (2 M_k + M_(k+1))/3,
c_k = M_k / 2 and d_k = (M_(k+1) - M_k)/24, each with one rounding.

Since abs(r_k) <= 55.2 and the system is diagonally dominant, abs(d'_k) < 21 and abs(M_k) < 28, so the
28-bit steps never saturate. The coefficients can: d_k saturates (at +-0.5) once abs(M_(k+1) - M_k)
exceeds 12, which needs a second difference of the knots of at least 32 rows, and c_k saturates once
abs(M_k) reaches 16. Such a surface has a step of tens of rows between knots 4 pixels apart, which
the tracker can only follow with a large ``track_win``. The testbench drives such a zigzag surface
on purpose.

Against a spline computed in double precision from the same knots, the fit is off by at most
0.5 LSB in b, 1.1 LSB in c and 1.5 LSB in d, and z(x) by at most 3.5e-5 row, over the smooth
surfaces of the testbench.

Worked example
--------------

Take a surface echo of amplitude 2^20 and a Gaussian envelope with a width of 1.6 rows, at depth
12.2 in some column. Rows 11, 12 and 13 give a = 597460, b = 1032319 and c = 816631. Then
N = -219171 and D = -650547, 8N/D = 2.695, q = 3 and the depth is 12 + 3/16 rows (0x0C30).
On a flat surface at 20.5 rows, rows 20 and 21 have the same magnitude and the peak is row 20.
There a = 435407 (row 19) and b = c = 951017, so N/(2D) = 1/2 exactly, q = 8 and the depth is
0x1480 (20.5 rows).

For the spline, let every depth be 20 rows (0x1400) except column 32 at 21 rows. Knot 8 is 0x1500,
y16 = 0x1400, r_7 = r_9 = 0.375 and r_8 = -0.75. The solve gives M_7 = M_9 = 182492 (0.1740) and
M_8 = -287854 (-0.2745), and segment 7 is a = 0x014000, b = 0x003372, c = 0x01646E and
d = 0xFB3724, so z(28 + t) rises from 20 rows at t = 0 to 21 rows at t = 4.

Ports
-----

``surface_extract``:

=================  ====  =========  ==========================================================
port               dir   width      meaning
=================  ====  =========  ==========================================================
clk, rst           in    1          core clock, synchronous reset
start              in    1          one-cycle pulse, begins an extraction
surf_row_min       in    6          working set, stable while busy
surf_row_max       in    6          working set, stable while busy
track_win          in    3          working set, stable while busy
ibank_ce           out   2          image bank b at bit b, from flops
ibank_addr         out   2 x 8      bank b at 8b + 7 .. 8b, from flops
ibank_rdata        in    2 x 256    bank b at 256b + 255 .. 256b
col_valid          out   1          one cycle per column, columns 0..63 in order
col_index          out   6          column number
col_depth          out   16         depth, s8.8
busy               out   1          from the cycle after start to one cycle after column 63
=================  ====  =========  ==========================================================

``spline_fit``:

=================  ====  =========  ==========================================================
port               dir   width      meaning
=================  ====  =========  ==========================================================
clk, rst           in    1          core clock, synchronous reset
start              in    1          the same pulse as the extractor's
col_valid          in    1          column stream
col_index          in    6
col_depth          in    16
spline_coef        out   16 x 96    segment k at 96k + 95 .. 96k as {a, b, c, d}
knot_y             out   17 x 16    knot k at 16k + 15 .. 16k, s8.8
busy               out   1          from the cycle after start to the last coefficient write
=================  ====  =========  ==========================================================

The extractor never drives ``we`` or ``wdata`` of the image banks. ``ibank_ce`` and ``ibank_addr``
are zero in every cycle without a read, and at most one bank is read in a cycle. ``spline_fit``
is busy for the whole extraction, so its busy rises before the extractor's falls. ``knot_y`` and
``spline_coef`` are reset to zero and change only while ``spline_fit`` is busy. Neither unit
has a pulse output that can be 1 in its last busy cycle.

Timing
------

The extractor reads one row a cycle from rows max(low - 1, 0) to min(high + 1, 63) of a column.
The bank output is taken into a 32-bit flop through an AND-OR pixel select with a registered
one-hot select, then the magnitude is formed in the next stage and compared in the one after.
The next column's window is set once the last row of the column has been compared, so each column
costs its rows read plus five cycles. The refinement of a column takes eight cycles and overlaps
the next column.

``spline_fit`` runs one forward step of the Thomas algorithm as each knot arrives (the step for
d'_(k-1) needs y_k). After column 63 it forms y16, the last forward step and then, for
k = 15 down to 0, one back-substitution step and the three coefficient steps, five cycles per
segment. The multiply-add unit has four stages (operands, three 28 x 9 partial products, sum,
round and saturate), so a result is available four cycles after its operands. While the fit
runs, bits 27..0 of segment k in ``spline_coef`` hold d'_k, which is read for M_(k-1) before c_k
and d_k are written over it.

If R is the number of rows read over all 64 columns, both units are idle R + 422 cycles after
``start``. The worst case is a full window for column 0 and ``track_win`` = 7, with R = 64 + 63 x 17
= 1135, which gives 1557 cycles. A track window of 2 (R of about 490) gives about 910 cycles.

Size
----

A synthesis of each unit alone at the slow corner, with the team's settings and no layout, gives
the figures below. They are estimates. Most of the fit is its 1,808 output flops (coefficients
and knots), each with an inverter on its output and an enable gate in front.

=================  ======  =====  ==================================================
unit               cells   flops  slowest path (met at 889 ps, estimate)
=================  ======  =====  ==================================================
surface_extract    2,408   480    refinement operands to the N register, 7 ps spare
spline_fit         9,761   2,374  multiply-add sum stage, 0 ps spare
=================  ======  =====  ==================================================
