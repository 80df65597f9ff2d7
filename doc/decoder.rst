Decode-and-invert pipeline
==========================

The decoder (``itd_decode``) takes one fill record from the fill response
interface, builds the instance's inverse world-to-object matrix and writes the
448-bit response data, with the record's ID and miss-queue entry, to the bank
write port. It starts at most one record every four cycles, in either format,
and can take the first beat of the next record from the second cycle after a
start, so two first beats can be three cycles apart. From the cycle in which the
first beat is taken to the first cycle of ``wr_valid`` it takes 22 cycles for a
quantized record and 23 cycles for a full record whose second beat follows
directly. Every idle cycle between the two beats of a full record, every cycle
that a record waits for the four-cycle spacing, and every cycle of back-pressure
adds one cycle.

The arithmetic is specified below to the bit. The reference model
(``model/itd_model.py``) implements it with integers and is the golden
reference for the RTL, which must match it bit for bit.

Fill records
------------

A full record arrives in two beats, beat 0 first, with ``fill_rsp_format`` = 0
on both. Bits 255 to 64 of beat 1 are ignored.

============ ============ =================================
beat, bits   field        format
============ ============ =================================
0, [31:0]    scale x      FP32
0, [63:32]   scale y      FP32
0, [95:64]   scale z      FP32
0, [111:96]  q w          Q1.15, two's complement
0, [127:112] q x          Q1.15, two's complement
0, [143:128] q y          Q1.15, two's complement
0, [159:144] q z          Q1.15, two's complement
0, [191:160] t x          FP32
0, [223:192] t y          FP32
0, [255:224] t z          FP32
1, [63:0]    attributes   copied to response bits [447:384]
============ ============ =================================

A quantized record is one beat with ``fill_rsp_format`` = 1.

============ ============ =================================
bits         field        format
============ ============ =================================
[15:0]       scale x      FP16
[31:16]      scale y      FP16
[47:32]      scale z      FP16
[59:48]      q w          Q1.11, two's complement (12 bits)
[71:60]      q x          Q1.11
[83:72]      q y          Q1.11
[95:84]      q z          Q1.11
[127:96]     t x          FP32
[159:128]    t y          FP32
[191:160]    t z          FP32
[255:192]    attributes   copied to response bits [447:384]
============ ============ =================================

A quantized component is widened to Q1.15 by appending four zero bits. An FP16
scale is converted exactly to FP32 (exponent plus 112, fraction shifted left by
13). Infinities and NaNs keep their class, and FP16 subnormals become zeros of
the same sign.

Result
------

Response word *k* (bits [32k+31:32k]) is element M[i][j] with k = 4i + j of

.. math::

   M = S^{-1} R^{T} [\,I \mid -t\,], \qquad
   M_{ij} = R_{ji}\, r_i \;(j < 3), \qquad
   M_{i3} = -r_i \,(R_{0i} t_0 + R_{1i} t_1 + R_{2i} t_2),

where r\ :sub:`i` is the reciprocal of scale i and R is the homogeneous rotation
of q = (w, x, y, z):

.. math::

   R = \begin{bmatrix}
   w^2+x^2-y^2-z^2 & 2(xy-wz) & 2(xz+wy) \\
   2(xy+wz) & w^2-x^2+y^2-z^2 & 2(yz-wx) \\
   2(xz-wy) & 2(yz+wx) & w^2-x^2-y^2+z^2
   \end{bmatrix}.

R is not divided by the norm n = w² + x² + y² + z². The requirements fix the
homogeneous form, so a quaternion that is not of unit norm scales every word of
the matrix by n.

Arithmetic
----------

Every value below is an integer with an explicit scale. Operands and results
that are zero, infinite or NaN are handled by the rules of the next section.
FP32 inputs with a zero exponent field (zeros and subnormals) are zeros of
their sign.

Rotation entries
   With w, x, y, z the Q1.15 integers, each R\ :sub:`ji` is computed exactly as
   a 34-bit two's complement integer in units of 2\ :sup:`-30` (magnitude at
   most 2\ :sup:`32`). Its magnitude is then truncated to a 24-bit significand:
   with ``lead`` the number of leading zeros of the 33-bit magnitude, the
   significand is bits [32:9] of the magnitude shifted left by ``lead``, and
   the entry is significand × 2\ :sup:`-21-lead`. A zero entry stays an exact
   zero with a positive sign.

Reciprocals
   r\ :sub:`i` is 1/s\ :sub:`i` rounded once to FP32, nearest even, with an
   unbounded exponent. A result below 2\ :sup:`-126` after rounding is flushed
   to a zero of the scale's sign. This happens for every scale of magnitude
   above 2\ :sup:`126`, and no reciprocal overflows.

Rotation words
   M\ :sub:`ij` (j < 3) is the exact product of the truncated entry and
   r\ :sub:`i` (a 48-bit significand product), rounded once to FP32.

Dot product
   For each term j the exact 48-bit product of the entry significand and the
   translation significand (1.f of t\ :sub:`j`) is truncated to its upper 32
   bits, a window W\ :sub:`j` with exponent E\ :sub:`j` =
   e\ :sub:`t` − lead − 155, where e\ :sub:`t` is the biased exponent of
   t\ :sub:`j`. Only finite nonzero terms take part. With E the largest
   E\ :sub:`j`, each window is shifted right by E − E\ :sub:`j` (truncating;
   32 or more gives zero), negated when the signs of entry and translation
   differ, and the three are added exactly into a 35-bit two's complement sum
   S. The dot product d is S × 2\ :sup:`E`. Its magnitude (at most 34 bits) is
   truncated to a 24-bit significand in the same way as an entry: with
   ``lead`` the leading zeros of the 34-bit magnitude, the significand is bits
   [33:10] after the shift and the exponent of its last bit is
   E + 10 − lead. A sum of zero, or no finite nonzero term, gives d = +0.

Translation words
   M\ :sub:`i3` is the exact product of d and r\ :sub:`i` with the sign
   inverted, rounded once to FP32.

Final rounding
   Every output word is the result of one rounding of an exact product to
   nearest even, with an unbounded exponent. Results of 2\ :sup:`128` or more
   after rounding become infinities, and results below 2\ :sup:`-126` become
   zeros of the product's sign.

Zeros, infinities and NaNs
--------------------------

Products follow IEEE 754: the sign is the exclusive OR of the operand signs
(inverted for translation words), zero times infinity is NaN, and a NaN operand
gives NaN. The dot product is NaN if any translation is NaN, if an infinite
translation meets a zero entry, or if infinite terms of both signs occur, and
is infinite if any other term is infinite. Every NaN result is the word
``7FC00000``.

============================================== ===================================================
input                                          result
============================================== ===================================================
scale ±0 or subnormal                          r = ±∞: row words ±∞, NaN where the entry (or d) is zero
scale ±∞, or of magnitude above 2\ :sup:`126`  r = ±0: row words ±0, NaN where d is infinite or NaN
scale NaN                                      the whole row is NaN
zero quaternion                                R = 0: rotation words are zeros with the sign of r;
                                               d = +0, so translation words are −0 for a positive
                                               scale (NaN for zero, infinite or NaN scales and for
                                               infinite or NaN translations)
translation subnormal                          treated as a zero of its sign
translation ±∞                                 term ±∞ (NaN if its entry is zero), translation word
                                               ±∞ or NaN
translation NaN                                translation word NaN
============================================== ===================================================

Identity and the full-format zero translation, for example, give
M00 = M11 = M22 = ``3F7FFC00`` (1 − 2\ :sup:`-14`, because w = 1 − 2\ :sup:`-15`
is the largest Q1.15 value), zeros elsewhere in the rotation and ``80000000``
(−0) in the translation words.

Error against the exact inverse
-------------------------------

Let E be the exact inverse computed from the normalised quaternion q/√n, with
the same scales and translation. For a record with finite scales and
translations, a nonzero quaternion and a row whose reciprocal is not flushed,
every finite word satisfies

.. math::

   |M_{ij} - E_{ij}| \le \frac{|n-1| + 2^{-20} n}{|s_i|} + 2^{-125}
   \quad (j < 3), \qquad
   |M_{i3} - E_{i3}| \le \frac{|n-1| + 2^{-20} n}{|s_i|}
   \,(|t_0| + |t_1| + |t_2|) + 2^{-125}.

The term |n − 1| is the cost of the homogeneous form and dominates for
quantized unit quaternions. Rounding each component of a unit quaternion to
nearest moves it by at most half a step, so |n − 1| is within about
2\ :sup:`-14` for Q1.15 and 2\ :sup:`-10` for Q1.11 components (the identity in
Q1.15 gives n = 1 − 2\ :sup:`-14` + 2\ :sup:`-30`). The term 2\ :sup:`-20` n
covers the truncation of the entries and of the dot product, the reciprocal and
the final rounding. The last term covers results flushed to zero.

Pipeline
--------

A record starts when it is complete in the input register and at least four
cycles after the previous start. Cycle S is the start cycle; row i of a step
runs i cycles after row 0. Every multiplication takes two cycles, one to reduce
the partial products to carry-save form and one for the carry-propagate add.

=============== ======================================================================
cycle           step
=============== ======================================================================
S + i           scale i (FP16 scales converted) enters the reciprocal unit
S + 2           quaternion, translation, ID, entry and attributes leave the input register
S + 3 … S + 6   squarer operands: (x ± y, w ± z), then (w, x, y, z), (x ± z, w ± y), (y ± z, w ± x)
S + 4 … S + 7   squares, carry-save
S + 5 … S + 8   squares, carry-propagate
S + 6 … S + 9   rotation entries: (R10, R01), the diagonal, (R02, R20), (R21, R12)
S + 9 + i       column i of R, magnitudes
S + 10 + i      entries normalised to 24 bits
S + 11 + i      dot-product multipliers, carry-save; term exponents, largest finite term
S + 12 + i      dot-product multipliers, carry-propagate; shift distances, special cases
S + 13 + i      windows aligned, negated and reduced to carry-save form
S + 14 + i      sum and its negation, magnitude; r\ :sub:`i` leaves the reciprocal unit;
                operands of the rotation words of row i
S + 15 + i      d normalised; output multipliers, carry-save, rotation words of row i
S + 16 + i      output multipliers, carry-propagate, rotation words of row i
S + 17          rounding of row 0, which waits one cycle in its own register;
                operands of the three translation words
S + 18          rounding of row 1; rows 0 and 1, ID, entry and attributes written
                to the write register or the spare buffer;
                output multipliers, carry-save, translation words
S + 19          rounding of row 2, written to the same register;
                output multipliers, carry-propagate, translation words
S + 20          rounding of the translation words, written to the same register
S + 21          ``wr_valid`` high, unless the previous record still waits
=============== ======================================================================

A quantized record starts one cycle after its beat is taken, a full record one
cycle after its second beat, unless the spacing of four cycles delays it.

=========================== ======= ==================================================
unit                        count   structure
=========================== ======= ==================================================
reciprocal (``itd_recip``)  1       14 stages: unpack with the first quotient digit,
                                    12 stages of one radix-4 SRT digit with a
                                    carry-save remainder and on-the-fly quotient,
                                    remainder sign and sticky; rounding follows the
                                    last stage
rotation unit               1       squarer operands, four folded squarers and the
(``itd_rotation``)                  sums of four squares for the rotation entries
folded squarer              4       16-bit ones' complement operand with a correction
(``itd_square``)                    row, four squares a cycle for four cycles
dot-product multiplier      3       24 × 24 (``itd_mul24``), one term of a row each
output multiplier           3       24 × 24 (``itd_mul24``): the rotation words of
                                    rows 0, 1 and 2, then the three translation words
rounding (``itd_round``)    3       one per output multiplier
=========================== ======= ==================================================

The quaternion is held for the four squarer cycles, the translation and the
record's ID, entry and attributes pass along registers that each hold a record
for four cycles, and the entries of a row travel beside its dot product until
the reciprocal is ready. The dot products and reciprocals of rows 0 and 1 are
kept until the translation words are formed. The operands of the output
multipliers are loaded one cycle ahead, so that no multiplexer precedes a
multiplier. Every register group with an enable is clocked through
``itd_clock_gate``, and its enable includes ``rst``. The valid flops of the
pipeline, the input state, the output state and ``wr_valid`` are not gated.

Ports and flow control
----------------------

=================== ===== ====== ==========================================================
port                dir   width  function
=================== ===== ====== ==========================================================
``clk``             in    1      core clock
``rst``             in    1      synchronous reset, active high
``scan_en``         in    1      test enable of the clock gates
``fill_rsp_valid``  in    1      fill response beat valid
``fill_rsp_format`` in    1      0 full record, 1 quantized record
``fill_rsp_data``   in    256    fill response beat
``fill_rsp_ready``  out   1      beat accepted when high with ``fill_rsp_valid``
``mq_fill_valid``   in    1      the oldest entry with a request outstanding has no response yet
``mq_fill_id``      in    24     ID of that entry
``mq_fill_entry``   in    4      that entry
``dec_fill_take``   out   1      pulse one cycle after the first beat is taken
``wr_valid``        out   1      a decoded record waits for its bank write
``wr_id``           out   24     its ID
``wr_entry``        out   4      its miss-queue entry
``wr_data``         out   448    its response data
``wr_grant``        in    1      pulse: the write is granted this cycle
``dec_idle``        out   1      no beat, record or result anywhere in the decoder
=================== ===== ====== ==========================================================

``fill_rsp_ready`` is low while ``rst`` is high and while the pipeline is
stalled. For the first beat of a record it also needs ``mq_fill_valid``, no
complete record waiting to start, and the previous record at least two cycles
past its start (the input register is read for three cycles). The ID and entry
are captured with the first beat. For the second beat of a full record it is
high whenever the pipeline is not stalled and does not depend on
``mq_fill_valid``, because the miss queue may already have moved on to the
next entry. ``fill_rsp_format`` of the second beat is ignored.

The ready term is computed a cycle ahead into a flop, and only ``rst`` and the
stall flop are combined with it at the port. It therefore sees ``mq_fill_valid``
one cycle late. This is safe because ``mq_fill_valid`` rises when a request
leaves, long before its response can arrive, and falls two cycles after a
first beat is taken, while the pipeline state still holds the ready low.

The output stage has a write register and a spare buffer, each holding the
``wr_id``, ``wr_entry`` and ``wr_data`` of one record. The write register
drives the ports directly from its flops, so no logic lies between the decoder
and the long wires to the scheduler and the miss queue. A record is written
into the write register in its three output cycles when that register is free
at its first output cycle (or is granted in that cycle), and otherwise into the
spare buffer. A record in the spare buffer moves to the write register after
the grant of its predecessor: its ``wr_id`` and ``wr_entry`` at the grant, its
data one cycle later. The writes therefore leave in the order in which the
records were taken.

``wr_valid`` rises in the cycle after the last write of a record into the write
register. For a record that waited in the spare buffer it rises two cycles
after the grant of its predecessor at the earliest. The outputs then hold
unchanged until ``wr_grant``. ``wr_id`` and ``wr_entry`` take a new value only while
``wr_valid`` is low, and at least one cycle before it rises. The scheduler
relies on this when it registers the bank folded from ``wr_id``.

Because ``wr_grant`` arrives late in the cycle, it reaches only the valid
flop, the state flops of the output stage, the stall flop and the clock-gate
enables of the write register's ID group and first data group and of the spare
buffer's first group, each through a few gates. The stall flop is set
when the spare buffer holds a record that is not copied in the following cycle
and the next record's first output cycle would be that cycle. While it is set
the whole pipeline holds, so no record is dropped or overwritten, and no beat
is accepted. With records four cycles apart, the pipeline never stalls as long
as every record is granted by its cycle S + 25, four cycles after its
``wr_valid`` can first rise. Each further cycle of waiting costs at most one
cycle.

Reference model and test records
--------------------------------

``python3 model/itd_model.py records tests/cases/records.hex`` writes the test
records, one per line after a comment line that names the command. Each line
is a 964-bit hexadecimal word (241 digits) holding the format in bits
[963:960], beat 1 in [959:704], beat 0 in [703:448] and the expected response
data in [447:0]. The records cover the identity in both formats, rotations of
45, 90, −90 and 180 degrees about each axis, random rotations, scales and
translations in both formats, exponents near both ends of the range, powers of
two and their neighbours as scales, products that round from exactly half way,
the zero quaternion, extreme quaternion components, zero, infinite, NaN and
subnormal scales in both formats, subnormal, infinite and NaN translations and
cancelling dot products.

``python3 model/itd_model.py check`` decodes these records and 3,000 random
unit-quaternion records, compares every word with the exact inverse in rational
arithmetic and fails if a word lies outside the bound above. ``check --tight``
halves the |n − 1| term and must fail.

``python3 model/itd_model.py random FILE COUNT SEED`` writes records with
random bits in every scale, translation and, for half of them, quaternion
field, which exercises the reciprocal and the special cases far more densely.

The unit testbench (``tb/itd_decode_tb.sv``, run by
``scripts/run_decode_tb.sh``) feeds every record with random gaps before and
between beats and grants each write after a random delay, and compares every
bit of ``wr_data``, ``wr_id`` and ``wr_entry``, the holding of the output until
its grant, ``dec_fill_take``, and ``dec_idle`` at the end. The script runs the
test records four times with different gaps and grant delays, and 1,000 random
records once. ``+records=FILE`` selects another record file.
