Stream edges
============

The block meets the outside world through two AXI4-Stream ports. On the west edge ``capture``
takes one firing of A-scans (16 channels x 512 samples, 2048 beats of 64 bits) into the four
A-scan banks, adding a (39,32) SEC-DED check to every word. On the east edge ``image_out`` reads
the finished image from the two image banks and sends it as 4096 beats of 32 bits. The lanes
read the A-scan words back through ``secded_decode``, which corrects one bad bit and flags two.

Both units sit behind clock gates enabled by ``start | busy | rst``. Each takes a one-cycle
``start``, raises ``busy`` on the edge that samples it, and drops ``busy`` once its last SRAM
access and its last pin transfer are done. Every pulse output is already 0 in the last cycle of
``busy``, and every SRAM input is registered and 0 in each cycle without an access.

In the timing tables below, cycle 0 is the cycle in which ``start`` is 1, and a signal "in
cycle n" is the value it holds between the edge that ends cycle n - 1 and the edge that ends
cycle n. A stream beat is taken on the edge that ends the cycle in which both valid and ready
are 1.

Capture
-------

Ports
~~~~~

=================  =====  =====  =====================================================
port               dir    width  meaning
=================  =====  =====  =====================================================
``start``          in     1      take one firing of 2048 beats
``busy``           out    1      from the edge that samples ``start`` to the last write
``ascan_tdata``    in     64     beat data, lands in a flop next to the pin
``ascan_tvalid``   in     1      lands in a flop next to the pin
``ascan_tlast``    in     1      lands in a flop next to the pin
``ascan_tuser``    in     1      frame marker, lands in a flop next to the pin
``ascan_tready``   out    1      straight from a flop, 0 in reset and while not started
``marked``         in     1      with ``start``: the firing begins at the frame marker
``first_beat``     out    1      pulse, two cycles after the firing's first beat is taken
``stream_error``   out    1      pulse, two cycles after a misplaced beat is taken
``inject_arm``     in     1      injection armed (level)
``inject_bank``    in     2      bank that takes the flipped word
``inject_bit_a``   in     6      word bit flipped, 0..38
``inject_bit_b``   in     6      second word bit, used when ``inject_two`` is 1
``inject_two``     in     1      flip two bits
``inject_done``    out    1      pulse, in the cycle of the flipped write
``abank_ce``       out    4      bank g at bit g
``abank_we``       out    4      equal to ``abank_ce`` (capture only writes)
``abank_addr``     out    44     bank g at bits 11g+10..11g
``abank_wdata``    out    156    bank g at bits 39g+38..39g
=================  =====  =====  =====================================================

Beat layout
~~~~~~~~~~~

Beat b of a firing (b = 0..2047) carries sample t = b >> 2 of the four channels 4g..4g+3 with
g = b & 3, channel 4g + j in bits 16j+15..16j. Beats 0, 1, 2 and 3 therefore carry sample 0 of
channels 0..3, 4..7, 8..11 and 12..15, and beat 2047 carries sample 511 of channels 12..15. Bank g
takes every fourth beat and stores channel 4g + j as c = j. Samples are s16.

Ready and the beat count
~~~~~~~~~~~~~~~~~~~~~~~~

``ascan_tready`` is a flop, so it cannot fall in the same cycle in which the last beat arrives.
Capture counts the beats it has taken from its pin flops, one cycle late, and decides in each
cycle whether the next cycle may still take a beat. It counts the current cycle as a beat
whenever ready is high, so ready for the next cycle is

    ready(n + 1) = receiving and (count(n) + taken(n - 1) + ready(n) < 2048)

where count(n) is the number of beats taken up to cycle n - 2 and taken(n - 1) is 1 when a beat
was taken in cycle n - 1.

At full rate ready is 1 in cycles 1 to 2048 and falls on the edge that takes beat 2047. If
``ascan_tvalid`` is low in the cycle where ready could be the last, ready drops for one cycle
and comes back, so exactly 2048 beats are taken per ``start`` for any pattern of valid. Beats
offered after the 2048th stay on the pins until the next ``start``.

Full-rate timing (``ascan_tvalid`` always 1):

=======  ================  =================================================================
cycle    ``ascan_tready``  activity
=======  ================  =================================================================
0        0                 ``start``
1        1                 beat 0 taken at the end of the cycle
2        1                 beat 1 taken, beat 0 in the pin flops
3        1                 ``first_beat``, beat 0 stored in bank 0's slot
b + 1    1                 beat b taken (b up to 2047, cycle 2048)
b + 4    1 or 0            first of the four words of beat b (t > 0) at bank g's pins
2049     0                 beat 2047 in the pin flops, no beat taken
2051     0                 first of the eight last words at bank 3's pins
2058     0                 last write of the firing
2059     0                 ``busy`` still 1, every output idle
2060     0                 ``busy`` 0
=======  ================  =================================================================

``busy`` is 1 for 2059 cycles at full rate. Gaps in ``ascan_tvalid`` only stretch the firing.

Bank words and the write queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word (c, n) of a bank sits at address {c[1:0], n[8:0]} and holds {check[6:0], s[n + 1], s[n]}
with s[512] = 0. When sample t > 0 arrives for a bank, the bank writes the four words (c, t - 1)
for c = 0..3 in that order, one per cycle. After sample 511 it also writes the four words
(c, 511) = {check, 0, s[511]}, so the last beat of each bank writes eight words. Every address
of every bank is written exactly once per firing, in increasing n for each channel.

Each bank keeps two 64-bit sample slots. Beat t goes into slot t[0], so the slots hold the
current and the previous sample of the bank's four channels, and the words of the pair
(t - 1, t) are formed from them as they are written. A beat for a bank comes at most every
fourth cycle and its four words take four cycles, so the last word of one beat is written in
the cycle in which the next beat lands. The queue of pending words per bank is therefore eight
deep in effect (four for one beat, eight after sample 511), and it is held as the two slots and
a word counter rather than as eight 39-bit entries, which saves about 700 flops over the four
banks. An assertion in each bank fails if a beat lands while more than one word of the
previous beat is still pending, which is the overflow case.

Frame marker and misplaced beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream carries no firing number, so the source marks the start of each frame instead:
``ascan_tuser`` is 1 on beat 0 of firing 0 of the surface pass and 0 on every other beat,
the replay of the flaw pass included. The sequencer starts the surface pass's firing 0 with
``marked`` 1. Such a firing first hunts for the marker: every beat taken with ``tuser`` 0 is
dropped, and the first beat taken with ``tuser`` 1 becomes beat 0. Ready stays 1 while
capture hunts, so a source that is out of step is drained at full rate up to its next frame.
In step, the marker is the first beat offered and the hunt costs nothing.

From beat 0 on, a beat is misplaced when it has ``tuser`` 1 and is not the marker that ended a
hunt, when it has ``tlast`` 1 and is not beat 2047, or when it is beat 2047 without ``tlast``.
A misplaced beat ends the firing. It is not stored, ready is 0 from the second cycle after it was taken, and ``stream_error``
pulses two cycles after it was taken. The one beat that may still be taken in between (ready
was already 1 for it) is dropped too. Queued words of earlier beats are written, and ``busy``
falls as usual. The sequencer then abandons the frame (doc/interface.rst).

Beats dropped in a hunt are not checked, so their ``tlast`` does not matter. In the formula for
ready above, count(n) and taken(n - 1) count stored beats only, so dropped beats do not bring
the end of the firing closer.

Error injection
~~~~~~~~~~~~~~~

While ``inject_arm`` is 1, the next word written to bank ``inject_bank`` is stored with bit
``inject_bit_a`` flipped, and bit ``inject_bit_b`` too when ``inject_two`` is 1. Bit 0 is data
bit 0 and bit 32 + r is check bit r. ``inject_done`` is 1 in the cycle in which that word
is at the bank's pins. The flipped word is the first write to the bank whose queue stage sees
the arm, which is the first write that reaches the pins at least one cycle after the arm rises.
An arm taken before ``start`` therefore lands on word (0, 0) of the bank.

The arm is honoured once. Capture ignores it after an injection until it has been 0 for a cycle
or the next ``start`` comes, so an arm that the register file clears one cycle after
``inject_done`` does not flip a second word. A bit index above 38 flips nothing, and with
``inject_two`` and equal indices one bit is flipped. The register file rules both out.

Reset and start
~~~~~~~~~~~~~~~

Reset clears the pin flops' valid and ready copies, the beat count, the queues, the pulses and
every SRAM input, and holds ``ascan_tready`` at 0. Reset in mid-firing abandons the firing, and
the next marked firing finds the frame again at the source's next marker. ``start`` must come
only while ``busy`` is 0.

SEC-DED code
------------

The code is a Hsiao (39,32) code: every column of the parity-check matrix H has odd weight,
the seven check bits have weight-1 columns and the 32 data bits have distinct weight-3 columns.
We use 32 of the 35 weight-3 columns and leave out {0,1,2}, {3,4,5} and {0,1,6}, which gives
rows of 13 or 14 data bits, so each check bit is a parity over 14 or 15 inputs.

Check bit r is the parity of the data bits listed against r below. The table gives, for each
data bit, the check bits that cover it.

========  ==========  ========  ==========  ========  ==========  ========  ==========
data bit  check bits  data bit  check bits  data bit  check bits  data bit  check bits
========  ==========  ========  ==========  ========  ==========  ========  ==========
0         0, 1, 3     8         0, 3, 5     16        1, 2, 6     24        2, 3, 5
1         0, 1, 4     9         0, 3, 6     17        1, 3, 4     25        2, 3, 6
2         0, 1, 5     10        0, 4, 5     18        1, 3, 5     26        2, 4, 5
3         0, 2, 3     11        0, 4, 6     19        1, 3, 6     27        2, 4, 6
4         0, 2, 4     12        0, 5, 6     20        1, 4, 5     28        2, 5, 6
5         0, 2, 5     13        1, 2, 3     21        1, 4, 6     29        3, 4, 6
6         0, 2, 6     14        1, 2, 4     22        1, 5, 6     30        3, 5, 6
7         0, 3, 4     15        1, 2, 5     23        2, 3, 4     31        4, 5, 6
========  ==========  ========  ==========  ========  ==========  ========  ==========

As masks over data bits 31..0, the rows are:

=====  ==============
check  data mask
=====  ==============
0      0x00001FFF
1      0x007FE007
2      0x1F81E078
3      0x638E2389
4      0xACB24C92
5      0xD5549524
6      0xFA691A40
=====  ==============

For example, data 0x00000001 has check bits 0, 1 and 3 set, so its word is 0x0B_00000001.

Decoding
~~~~~~~~

The decoder forms the syndrome (the check bits recomputed from the data, XOR the stored check
bits) and matches it against every column of H.

=====================================================================  ==================  ================  ================
syndrome                                                               ``data``            ``single_error``  ``double_error``
=====================================================================  ==================  ================  ================
0                                                                      as stored           0                 0
a data column                                                          that bit corrected  1                 0
a check column (weight 1)                                              as stored           1                 0
any other value (even weight, an unused weight-3 column, weight 5, 7)  as stored           0                 1
=====================================================================  ==================  ================  ================

Every single-bit error among the 39 bits is corrected, every double error is flagged, and the
two flags are never 1 together. On a double error the data passes uncorrected. Three or more
bits in error can alias to a single error and be miscorrected, as with any SEC-DED code.

``secded_decode`` is purely combinational, with no clock: four XOR levels for the syndrome,
three for the column match and one for the correction, about 12 to 14 gate levels. In the
lane it sits between the A-scan read-data register and a register of its own. ``secded_encode``
is the syndrome half alone and sits inside capture between the sample slots and the SRAM input
registers.

=================  =====  =====  ===============================================
port               dir    width  meaning
=================  =====  =====  ===============================================
``word``           in     39     {check[6:0], data[31:0]} as read from the bank
``data``           out    32     corrected data
``single_error``   out    1      one bit was wrong and has been corrected
``double_error``   out    1      uncorrectable, ``data`` is the stored data
=================  =====  =====  ===============================================

The package ``secded_model_pkg`` gives the same code as untimed functions: ``secded_check``,
``secded_word`` (data to the 39-bit word), ``secded_decode_word`` and ``secded_flip_mask`` (the
bits an injection flips). Its decoder searches the columns one at a time, unlike the RTL.

Image out
---------

Ports
~~~~~

=================  =====  =====  =====================================================
port               dir    width  meaning
=================  =====  =====  =====================================================
``start``          in     1      send the image once
``busy``           out    1      from the edge that samples ``start`` until the cycle
                                 after the last beat is taken
``ibank_ce``       out    2      image bank b at bit b (read only, no write port)
``ibank_addr``     out    16     bank b at bits 8b+7..8b
``ibank_rdata``    in     512    bank b at bits 256b+255..256b
``image_tdata``    out    32     pixel, s32, from a flop
``image_tvalid``   out    1      from a flop, 0 in reset
``image_tlast``    out    1      from a flop, 1 on x = 63 of every row
``image_tuser``    out    1      from a flop, 1 on pixel (0, 0)
``image_tready``   in     1      drives only the skid buffer's load enables
=================  =====  =====  =====================================================

Operation
~~~~~~~~~

Pixels go out in the order p = 0..4095 with z = p / 64 and x = p mod 64. Row z lives in bank
z[5] at address {z[4:0], x[5:3]}, pixel x at bits 32(x mod 8)+31..32(x mod 8). We read the
bank once per pixel and keep only the selected 32 bits, so each word is read eight times. The
read data is selected by bank and pixel and written straight into a four-entry pixel queue.

A read is issued only while fewer than four pixels are pending (issued and not yet taken from
the queue). A read issued in cycle n has its SRAM inputs in cycle n + 1, its data in cycle
n + 2 and can leave the queue in cycle n + 3, so three credits are in use at full rate and the
fourth covers one cycle of back-pressure. An assertion fails if the queue would overflow.

A two-entry skid buffer holds the beat on the pins (main register) and one more (skid
register). The queue hands a pixel to the buffer whenever the skid register is empty, which is
the registered ready that the rest of the unit sees. ``image_tready`` only decides whether the
main register loads (when it is empty or its beat is being taken) and whether a full skid
register empties into it. A beat that arrives while the main register is held goes to the skid
register, and internal ready is then 0 for a cycle. With ready in the pattern 1, 1, 0 the unit
sends a beat in every cycle in which ready is 1:

=======  ================  ===============  =============  =============================
cycle    ``image_tready``  pins             skid register  from the queue
=======  ================  ===============  =============  =============================
k        1                 p (taken)        empty          p + 1 into the main register
k + 1    1                 p + 1 (taken)    empty          p + 2 into the main register
k + 2    0                 p + 2 (held)     empty          p + 3 into the skid register
k + 3    1                 p + 2 (taken)    p + 3          none, p + 3 moves to the pins
k + 4    1                 p + 3 (taken)    empty          p + 4 into the main register
=======  ================  ===============  =============  =============================

Timing with ``image_tready`` always 1: the first read is issued in cycle 1, its data returns in
cycle 3, pixel 0 is on the pins in cycle 5 and pixel p in cycle 5 + p. Pixel 4095 is taken at
the end of cycle 4100, and ``busy`` is 1 for 4101 cycles. With the pattern 1, 1, 0 it is 1 for
6148 to 6150 cycles, depending on the phase of the pattern. ``image_tvalid`` is 0 in the last
cycle of ``busy``, so the stopped clock leaves the port idle.

Unit testbench
--------------

tests/unit/stream_tb.sv drives both units and the decoder. Each unit runs on a clock gated
by ``start | busy | rst`` as at the top, and the bench fails if any of its outputs is active
while ``busy`` is 0. The A-scan banks are the ``sram_2048x39`` wrappers with their simulation
models, and every word is read back through the bank port and decoded with ``secded_decode``.
The image banks are modelled in the bench and return random data in every cycle that does not
follow a read, so a unit that relied on held read data would fail. Every SRAM input is checked
to be 0 in cycles without an access. The bench prints ``BENCH PASS`` and ends with a fatal
error otherwise.

======================  ===============================================================
run                     checks
======================  ===============================================================
decoder                 every single flip of 39 bits corrected and every double flip
                        flagged with data unchanged, over 40 words (31,200 cases), and
                        all 128 syndromes against the model
full rate               random samples, 2048 beats taken in 2048 consecutive cycles,
                        the 2049th refused, every word written once and correct,
                        ``first_beat`` two cycles after beat 0, ``busy`` 2059 cycles
gaps 70, gaps 20        valid high in 70% and 20% of cycles
gap before 2047, 2046   one idle cycle in front of that beat at full rate, ready drops for
                        one cycle and rises again, ``busy`` 2061 and 2060 cycles
tlast early             stray tlast on beat 1000, the firing ends there with 1000 beats
                        stored, beat 1001 taken and dropped, one pulse two cycles later
tlast missing           no tlast on beat 2047, with gaps, 2047 beats stored
tlast both              stray tlast on beat 5, the firing ends at beat 5
marked                  in step (``busy`` 2059 cycles), after 37 junk beats (2096), after
                        300 junk beats with gaps, with tlast on junk beats (ignored)
marker misplaced        a marker beat that also has tlast, a second marker at beat 300,
                        ``tuser`` on beats 700 and 0 of an unmarked firing
hunt reset              reset after 150 of 400 junk beats, nothing stored, the next marked
                        firing drops the other 249 and stores from the marker
inject and misplaced    an arm for bank 2 across a firing that ends at beat 6 before its
                        first bank 2 write, which flips word (0, 0) of the next firing
inject one              data bit 7 of bank 2, armed before ``start``, lands on word (0, 0)
inject two              bits 35 and 12 of bank 3, with gaps, decodes as a double error
inject check            check bit 6 (word bit 38) of bank 0
inject late             bits 20 and 33 of bank 1, armed after beat 1000, lands on the
                        first write after the arm
image ready             4096 beats in order, ``tuser`` and ``tlast``, ``busy`` 4101 cycles
image 1,1,0             no ready cycle without a beat after the first, at most 6151 cycles
image random 50, 90     ready in 50% and 90% of cycles, beats held stable while not taken
reset                   reset in mid-firing and mid-image, then one clean run of each,
                        ``ascan_tready`` and ``image_tvalid`` 0 throughout reset
======================  ===============================================================

Each firing also checks the word contents after decoding, that ``inject_done`` pulses once
with the flipped write, and that only the injected word decodes with an error.

The bench is built with Verilator (``--binary --timing``) from tests/unit/stream_tb.f and
runs in about one second. It also runs in the four-state simulator, whose command is in
tools/. Both pass with seeds 1 to 4. Three deliberately wrong designs were each caught: the
last words written as {s[511], 0}, a skid buffer that never loads its skid register, and a
bank queue that writes a fifth word per beat (caught by the overflow assertion). A pixel queue
given five credits for four entries trips its overflow assertion, and a capture whose ``busy``
falls one cycle early fails the cycle count.
