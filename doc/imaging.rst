Imaging datapath
================

The imaging datapath turns one firing of A-scans into a contribution to every pixel of the
64 x 64 image. It is built from ``corner_fetch``, ``LANES`` copies of ``lane`` and
``image_accumulate``. For each pixel, ``corner_fetch`` reads the four delay-bank words of the
pixel's cell and forms the transmit delay of the firing element. Each lane then handles its own
16/LANES receive channels, one channel per cycle, and ``image_accumulate`` adds the lane sums and
accumulates them into the image banks. One pixel enters every 16/LANES cycles (we call this
figure CPP below), so a firing takes 4096 x CPP cycles plus a short fill and drain.

Pixels are visited with z outer and x inner, so pixel number p is x = p mod 64, z = p / 64.

Arithmetic
----------

Every step below is exact at the stated width unless it says RNE (round to nearest, ties to even).

Cell and weights
~~~~~~~~~~~~~~~~

For pixel (x, z) the cell is i = min(x >> 2, 14), k = min(z >> 2, 14), and the offsets are
fx = x - 4i and fz = z - 4k. Both lie in 0..3 for most pixels and in 0..7 for the last cell of
each axis, where pixels 61..63 extrapolate from nodes 14 and 15. The axis weights are
w_x = 4 - fx for node i and fx for node i + 1, and the same on z, so each axis sums to 4 and the
corner weights w_x w_z lie in -21..49 and sum to 16.

Bilinear delay
~~~~~~~~~~~~~~

For a delay field D (u16, 1/16 sample) of one element at the four corners::

    S = sum over the corners of w_x w_z D        (signed, 24 bits)
    d = RNE(S / 16), clamped to [0, 65535]

The hardware forms S in two steps, which is exact and needs only multiplies by the 4-bit
weights. With u_x the x weight of the even node column, B0 and B1 the fields of the even and
odd column in one node row, and u_z the z weight of the even node row::

    A = 4 B1 + u_x (B0 - B1)            (one per node row, s21)
    S = u_z A_even + (4 - u_z) A_odd

These multiplies need no multiplier array. Each 4-bit weight u is split one stage ahead into two
radix-4 digits, u = 4 h + l with h and l in -2..2, so a product is the sum of two terms that are
each 0, once or twice the other operand. A negative digit inverts its term and adds 1 at bit 0
of the sum. A and S are kept as carry-save pairs (a sum and a carry vector, exact modulo 2^24),
and the only carry-propagate add of the bilinear is done together with the rounding. That add
wraps at 24 bits after the rounding bias instead of before it, which gives the same d as long as
S stays below 2^23 - 8. With the weights that occur (-3 to 7, the extrapolated ones included) the
magnitude of S is at most 58 x 65535.

The transmit delay tx of firing f is the bilinear value of element f's field, and the receive
delay rx(c) of channel c is that of element c's field.

Sample value
~~~~~~~~~~~~

For channel c, t = tx + rx(c) (17 bits, 1/16 sample), n = t >> 4 and frac = t & 15. The channel
is in gate when gate_start <= n <= gate_end and n <= 511. The surface pass (pass 0) uses
SURF_GATE and the flaw pass (pass 1) uses FLAW_GATE. A channel out of gate adds 0 and reads
nothing. A channel in gate reads A-scan word (c, n) from bank c >> 2 at address {c[1:0], n}.
The word is decoded with the (39,32) SEC-DED code of doc/streams.rst, which gives
{s[n+1], s[n]}, and::

    v = s[n] + RNE((s[n+1] - s[n]) * frac / 16)

Note that the rounding belongs to the correction term, so its tie goes to the even correction and
not to an even v. The value v always lies between s[n] and s[n+1], so it fits s16. The lane forms
the correction as radix-4 digit terms of both samples (frac = 4 h + l + 16 frac[3], with the
digits of s[n] negated) in a carry-save pair, and adds the pair in the stage that rounds it.

A decoded word with a single error is used corrected and counted as one ``sec_event``. A double
error is counted as one ``ded_event`` and the data are used as read. Channels out of gate never
count.

Sums
~~~~

The lane sum is the exact sum of v over the lane's channels (s19). The pixel sum is the exact
sum over all 16 channels (s20). The image pixel is s32: firing 0 of a pass writes the pixel sum,
sign-extended, and every later firing adds it, modulo 2^32 (no overflow is reachable, since 16
firings stay inside s24).

Worked example
~~~~~~~~~~~~~~

Pixel (62, 9) lies in cell i = 14, k = 2 with fx = 6 and fz = 1, so w_x = (-2, 6) and
w_z = (3, 1). Say element c has the fields 1000 at node (14, 2), 1040 at (15, 2), 1010 at (14, 3)
and 1060 at (15, 3). Then S = -6000 + 18720 - 2020 + 6360 = 17060 and rx = RNE(1066.25) = 1066.
With tx = 1200 the total is t = 2266, so n = 141 and frac = 10. With s[141] = 100 and
s[142] = -27 the correction is RNE(-127 x 10 / 16) = RNE(-79.375) = -79 and v = 21. Two ties
show the rounding: s = (4, 7) with frac = 8 gives RNE(1.5) = 2 and v = 6, while s = (5, 2) gives
RNE(-1.5) = -2 and v = 3.

Storage
-------

Delay banks
~~~~~~~~~~~

Node (i, k) is in bank 2 k[0] + i[0] at address 8 (k >> 1) + (i >> 1), so the four corners of a
cell are in four different banks. For the corner in bank b (b = 2 bz + bx), the node column is
the one of i and i + 1 whose parity is bx, and the address part is (i + 1) >> 1 for bx = 0 and
i >> 1 for bx = 1 (the same on z with bz). The corner is node i when bx = i[0], else node
i + 1, so the even column carries the weight u_x = fx when i is odd and 4 - fx when i is even
(u_z likewise from k and fz). In the example, all four corners sit at address 15, u_x = -2 and
u_z = 3.

A-scan and image banks
~~~~~~~~~~~~~~~~~~~~~~

An A-scan word (c, n) sits in bank c >> 2 at address {c[1:0], n} and holds
{check[6:0], s[n+1], s[n]} with s[512] = 0. Image row z is in bank z[5] at address
{z[4:0], x[5:3]}, and pixel x occupies bits 32 (x mod 8) + 31 .. 32 (x mod 8).

Pipeline
--------

Cycle 0 is the cycle in which ``start`` is 1. The table gives the cycle in which each step of
pixel p and lane channel j (0..CPP-1) takes place, with C = CPP.

================================  =========================  ==========================================
step                              cycle                      register loaded at the end of it
================================  =========================  ==========================================
issue, cell and weights           1 + pC + j                 delay-bank ce and address
delay-bank read                   2 + pC + j
read data                         3 + pC + j                 corner registers, straight from rdata
row differences (S0)              4 + pC + j                 B0 - B1 and B1 of both rows, digits of u_x
rows along x (S1)                 5 + pC + j                 A of both rows, digits of u_z and 4 - u_z
along z (S2)                      6 + pC + j                 S
round and clamp (S3)              7 + pC + j                 rx, tx (one copy per lane)
add tx, gate (S4)                 8 + pC + j                 A-scan ce and address, frac
A-scan read (S5)                  9 + pC + j
read data (S6)                    10 + pC + j                A-scan word, straight from rdata
decode (S7)                       11 + pC + j                s[n], s[n+1], event flags
correction product (S8)           12 + pC + j                (s[n+1] - s[n]) x frac, carry-save
sample value (S9)                 13 + pC + j                v, or 0 out of gate
lane sum (S10)                    14 + pC + j                lane_sum, at j = C - 1
lane sums                         14 + (p + 1)C              lane sums held, image ce and address (slot 0)
image read (slot 0), pixel sum    15 + (p + 1)C              pixel sum
image read data (slot 0)          16 + (p + 1)C              word register, from rdata
word update                       17 + (p + 1)C              word register, rotated by one slot
image write (last pixel of word)  18 + (p + 1)C
================================  =========================  ==========================================

The transmit delay runs through the same four steps in corner_fetch, alongside the lanes, so each
lane sees the tx of its pixel in S4 of every channel.

The last write of a firing is in cycle W = 18 + 4096 C. ``last_write`` is 1 in that cycle, and
``busy`` is 1 from cycle 1 to cycle W + 1, which is 4096 C + 19 cycles (16,403 with four lanes and
32,787 with two). The image is read for slot 0 only, while slot 7 of the previous word was
written at least C - 3 cycles earlier, so the single-port image bank never sees a read and a
write in one cycle. The word register is loaded from the read data in cycle 16 + (p + 1)C, and
the pixel sum of slot 0 is added one cycle later. Each update adds the pixel sum to the lowest
slot and rotates the word down by one slot, so the slot being updated needs no select and the
word is back in order after its eighth pixel.

``image_accumulate`` registers the lane sums in the cycle after they are loaded and adds them in
the next cycle, so the wires from the lanes and the adder are timed apart. The pixel sum is ready
a cycle before the word update and holds until the next pixel's. CPP must be at least 4 (LANES
of 2 or 4), so that the read of a word comes at least one cycle after the write of the previous
one.

Units
-----

All three units work only while a firing is imaged. Their clock gates open on
``image_start | busy | rst``, with the ``busy`` of ``image_accumulate``, which covers every stage
and the last write. The same ``start`` pulse goes to ``corner_fetch`` and ``image_accumulate``.

corner_fetch
~~~~~~~~~~~~

==================  ====  ==================  ======================================================
port                dir   width               meaning
==================  ====  ==================  ======================================================
start               in    1                   begin one firing, sampling firing, pass and the gates
firing              in    4                   transmit element f
pass                in    1                   0 surface gate, 1 flaw gate
surf_gate_start     in    9                   gate of pass 0, whole samples
surf_gate_end       in    9
flaw_gate_start     in    9                   gate of pass 1
flaw_gate_end       in    9
busy                out   1                   1 from cycle 1 to cycle 6 + 4096 C (last tx load)
dbank_ce            out   4                   read enables, bank b at bit b
dbank_addr          out   4 x 6               bank b at 6b + 5 .. 6b
dbank_rdata         in    4 x 256             bank b at 256b + 255 .. 256b
lane_valid          out   LANES               a channel of lane l is at S0
lane_channel        out   LANES x CB          channel j within the lane, CB = log2(CPP)
lane_corner         out   1024                lane l at (1024/LANES) l + ..., see below
lane_weight         out   LANES x 8           u_x in bits 3..0, u_z in bits 7..4 (signed)
lane_tx             out   LANES x 16          transmit delay, four cycles behind the corners
lane_gate_start     out   LANES x 9           gate of the pass
lane_gate_end       out   LANES x 9
==================  ====  ==================  ======================================================

Lane l owns channels l C .. l C + C - 1. Its corner bus holds, for delay bank b and channel j,
the 16-bit field of element l C + j of bank b's word at bits 16 (b C + j) + 15 .. 16 (b C + j).
The corner registers take the read data exactly as it leaves the macros, with no permutation,
and the weights u_x and u_z follow the banks instead. Each lane gets its own copy of the weights, the
transmit delay, the gate values, the valid bit and the channel count, as separate registers, so
that each copy can be placed beside its lane. The delay banks are read in every cycle of a
pixel at the address of its cell, so the corner registers load on every clock and need no enable.

lane
~~~~

==================  ====  ====================  ====================================================
port                dir   width                 meaning
==================  ====  ====================  ====================================================
valid               in    1                     from lane_valid
channel             in    CB                    from lane_channel
corner              in    1024 / LANES          from lane_corner
weight              in    8                     from lane_weight
tx                  in    16                    from lane_tx
gate_start          in    9                     from lane_gate_start
gate_end            in    9                     from lane_gate_end
abank_ce            out   4 / LANES             read enable, A-scan bank 4l/LANES + b at bit b
abank_addr          out   (4 / LANES) x 11      address {c[1:0], n}, 0 when idle
abank_rdata         in    (4 / LANES) x 39
lane_sum            out   19                    signed, held until the next pixel's sum
sum_valid           out   1                     1 for one cycle when lane_sum is loaded
sec_event           out   1                     pulse for a corrected read
ded_event           out   1                     pulse for a double-error read
==================  ====  ====================  ====================================================

The lane has no start or busy of its own, because it is a fixed-latency pipeline driven by
``valid``. The parameter LANE does not change the logic, because the lane's channels reach it
through its corner bus. Every lane has the same latency, so all lane sums are loaded in the same cycle. With
two lanes, lane l reads bank 2l for channels j = 0..3 and bank 2l + 1 for j = 4..7, and the read
data register takes the bank of the read through a two-way select. ``sec_event`` and
``ded_event`` of several lanes can be 1 in the same cycle, and each counts once.

image_accumulate
~~~~~~~~~~~~~~~~

==================  ====  ================  ==========================================================
port                dir   width             meaning
==================  ====  ================  ==========================================================
start               in    1                 begin one firing
firing              in    4                 firing 0 writes without reading
lane_sum            in    LANES x 19        lane l at 19l + 18 .. 19l
sum_valid           in    1                 from lane 0
busy                out   1                 cycles 1 to W + 1
last_write          out   1                 1 in cycle W of every firing
ibank_ce            out   2                 image bank b at bit b
ibank_we            out   2
ibank_addr          out   2 x 8             bank b at 8b + 7 .. 8b
ibank_wdata         out   2 x 256
ibank_rdata         in    2 x 256
==================  ====  ================  ==========================================================

Every SRAM input of the three units is a register that is 0 in every cycle without an access.
The image word of eight pixels is read once, in the cycle after its first pixel sum is ready,
updated pixel by pixel in a register and written back in the cycle after its last update. The
pulse ``last_write`` falls one cycle before the last cycle of ``busy``, so a stopped clock never
freezes it.

Timing
------

The clock period is 889 ps at SS. Both SRAM read data paths end in a register with at most a
two-way select in front of it: the corner registers and the lane's A-scan word register take the
read data directly (two lanes add the bank select), and the image word register takes it through
the bank select and its load select. The deepest stages are the rounding of the bilinear (the
carry-propagate add of S with the bias, then the clamp), the 17-bit add of tx followed by the
gate compares, the rounding of the sample value, and the image slot update (a 32-bit add and the
load select). The corner registers feed only their own lane. The transmit delay, the weights and the pass controls are the values that fan out to all
lanes, and they have one register copy per lane.

Verification
------------

model/imaging_model_pkg.sv computes the pixel sums of one firing from the node delay table and
the four A-scan banks, and the accumulation into the image. tests/unit/imaging_tb.sv runs the
RTL with four and with two lanes side by side. It first resets a firing midway and checks that
everything idles, then runs four firings (firings 0 and 7 of the surface pass, firings 0 and 15
of the flaw pass) on an image bank filled with random words. Delays are random, with 15% drawn
over the whole u16 range or set to 0 or 65535 so that the clamps act, samples are random, and
1.5% of the A-scan words carry one or two flipped bits. After every firing the bench compares
each image word with the model, the counts of ``sec_event`` and ``ded_event`` with the model's,
the image reads (none in firing 0, else 512) and writes (512), the cycles of ``busy`` and of
``last_write`` with the table above, and it checks that every SRAM input of the datapath is 0
while idle. The file list is tests/unit/imaging_tb.f and the seed is given as ``+seed=N``.
