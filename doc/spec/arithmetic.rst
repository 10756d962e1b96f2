.. =============================================================================
.. arithmetic.rst : formats, arithmetic and the checker's bound
.. =============================================================================

======================
Formats and arithmetic
======================

Every row of 256 activation elements produces one FP32 result for each of the
C weight columns (C is ``COLUMNS`` in ``gemm_pkg``, 2 in this release and
allowed from 2 to 4) and one check sum. The results are exact block sums,
aligned, added and rounded once. The check sum is formed the same way from a
check column and is compared with the sum of the C results against a bound.
Result slots 0 to 3 exist at the ports, and a slot at or beyond C is always 0
and takes no part in the check. This section defines every step to the bit.
The Python model in ``model/gemm_model.py`` follows it line by line, and the
RTL must match the model on every bit of every result and on every outcome.

Exponents below are biased unless the text says otherwise. A biased combined
exponent ``e`` stands for the unbiased exponent ``e - 254``.

1 Operand formats
=================

Elements are OCP E4M3 and scales are E8M0. The fields of an element ``x`` are
decoded as follows.

============  ==================================  ==============================
Field         Definition                          Notes
============  ==================================  ==============================
sign          ``x[7]``
exponent      ``E = max(x[6:3], 1)``
significand   ``sig = {x[6:3] != 0, x[2:0]}``     4 bits, 0 to 15
value         ``(-1)^sign * sig * 2^(E-10)``      largest 448, smallest 2^-9
NaN           ``x[6:0] == 7'h7F``                 no infinity
scale ``s``   ``2^(s-127)``                       ``8'hFF`` is NaN
============  ==================================  ==============================

Results are IEEE 754 binary32. The only NaN that the engine produces is the
quiet NaN ``32'h7FC00000``.

2 Block sums from the tiles
===========================

2.1 Column sums
---------------

For tile ``b`` and weight column ``j`` (``j`` below C) the tile forms, exactly,

.. code-block:: text

   S[b][j] = sum over k of (-1)^(sa_k ^ sw_kj) * sig_a_k * sig_w_kj * 2^(Ea_k + Ew_kj - 2)

as a 42-bit two's complement number. Its value is
``S[b][j] * 2^(e[b][j] - 254 - 18)`` with the combined exponent
``e[b][j] = sa[b] + sw[b][j]``, where ``sa[b]`` is the activation scale of
block ``b`` and ``sw[b][j]`` the scale of column ``j`` in tile ``b``. The
largest magnitude is ``32 * 14 * 14 * 2^28`` (below 2^41), so the sum never
overflows.

2.2 Check vector and check sum
------------------------------

Each tile holds a check vector built from its own weight panel. With
``maxs[b]`` the largest of the tile's column scales and
``W = (-1)^sw * sig_w * 2^(Ew - 1)``, entry ``k`` is

.. code-block:: text

   c[b][k] = sum over j below C of (W_kj << 4) >>> (maxs[b] - sw[b][j])

The shift is arithmetic and takes the floor, and a shift of 31 or more gives
0 or -1. The entry is 25 bits with 13 fraction bits. The tile then forms the
exact 48-bit check sum

.. code-block:: text

   C[b] = sum over k of A_k * c[b][k],   A = (-1)^sa * sig_a * 2^(Ea - 1)

whose value is ``C[b] * 2^(ec[b] - 254 - 22)`` with ``ec[b] = sa[b] + maxs[b]``.
Note that ``ec[b]`` is the largest ``e[b][j]`` of the tile.

2.3 NaN flags
-------------

A column flag is set by a NaN activation element of the block, a NaN weight
element of the column or a column scale of ``8'hFF``. The check flag is set by
a NaN activation element or by any column's NaN weight or NaN scale. A NaN
activation scale is detected in the center.

3 Center reduction
==================

3.1 Alignment
-------------

Each of the C result lanes aligns its eight block sums to the largest
combined exponent of the column. The check lane does the same with the eight
check sums. The alignment exponents and shifts are given below.

=============  ==============================================  =====================================
Lane           Alignment exponent                              Aligned operand (48 bits)
=============  ==============================================  =====================================
column ``j``   ``M[j] = max(102, max over b of e[b][j])``      ``(S[b][j] << 6) >>> min(M[j] - e[b][j], 63)``
check          ``Mc = max over b of ec[b]``                    ``C[b] >>> min(Mc - ec[b], 63)``
=============  ==============================================  =====================================

The column lanes keep 6 guard bits below the unit of the largest block, so an
aligned column operand has the unit ``2^(M[j] - 254 - 24)``. The check lane
keeps the unit of its largest block, ``2^(Mc - 254 - 22)``. Bits shifted below
the unit are dropped (the floor of the two's complement value).

The floor of 102 on ``M[j]`` places the unit of a column lane at or above
2^-176. Every subnormal result is then reached by a left shift in section 3.3,
and the normalizer needs no right shift. It drops at most 7 units of 2^-176
from a column, which section 5 counts.

3.2 Eight-way sum
-----------------

The eight aligned operands of a lane are added exactly into a 51-bit two's
complement sum ``Y``. Eight 48-bit operands cannot overflow it.

3.3 Normalization and FP32 rounding
-----------------------------------

A column lane rounds ``Y`` once to FP32, to nearest with ties to even, with
subnormal results. The steps use the sign ``s = Y[50]`` and the magnitude
``|Y|``.

#. ``L = min(lzc(|Y| - s), M[j] - 102)``, where ``lzc`` counts leading zeros
   in 51 bits (51 for zero). ``|Y| - s`` is ``Y`` with its bits inverted when
   negative, so ``L`` counts redundant sign bits and needs no negation.
#. ``N = |Y| << L``, at most ``2^51``.
#. ``q = N[51:27]``, guard ``N[26]``, sticky ``|N[25:0]``,
   ``q' = q + (guard & (sticky | q[0]))``, 25 bits.
#. ``f = Y != 0 ? M[j] - 102 - L : 0``.
#. ``R = (f << 23) + q'``. If ``R >= 32'h7F800000`` the result is infinity of
   sign ``s``, else ``{s, R[30:0]}``.

When the clamp in step 1 acts, bit 50 of ``N`` has the weight 2^-126 and
``q`` is the subnormal significand. A negative sum that is a power of two is
shifted one place further than its magnitude needs and gives ``N = 2^51``,
that is ``q = 2^24``. The addition in step 5 lets such a significand, and a
rounding carry, raise the exponent field, and it also takes a subnormal that
rounds up to 2^-126. Exact zero gives +0.

A column flag of any tile, or an activation scale of ``8'hFF`` in the row,
replaces the result by ``32'h7FC00000``.

For the checker, each column lane also reports its window top
``top[j] = M[j] - 226 - L`` and the significand's top bit ``q'[24]``, called
the carry below. The value of the result is ``q' * 2^(top[j] - 25)`` before
any overflow, so the top is known before rounding. A result is at most
``2^(top[j] - 1)``.

3.4 Check sum
-------------

The check sum is normalized in two's complement but never rounded to FP32.
It is held as a 33-bit two's complement mantissa and a 10-bit two's
complement exponent, with ``Lc = lzc(|Yc| - Yc[50])``.

============  ========================================  ===================================
Field         Definition                                Notes
============  ========================================  ===================================
mantissa      ``({Yc[50], Yc} << Lc)[51:19]``           floor, sign bit 32
exponent      ``xc = Mc - 226 - Lc``                    unbiased, -277 to 284
value         ``mantissa * 2^(xc - 31)``
============  ========================================  ===================================

The check sum's magnitude is at most ``2^(xc + 1)``, which is its window top.
The floor leaves an error below one mantissa unit, as truncation would.

3.5 Fault injection
-------------------

An injected fault inverts one bit of one block sum at the aligner's input,
before the shift. Bits 0 to 41 exist in a column sum and bits 0 to 47 in a
check sum. A fault aimed at a column at or beyond C, at a sum index above 4
or at a bit beyond the sum's width has no effect. Inverting bit ``k`` changes
the sum by ``2^k`` (the sign bit by ``2^41`` or ``2^47``), so its weight is
``2^(k - 18)`` in units of the block's unbiased combined exponent for a column
and ``2^(k - 22)`` for the check sum.

4 Checker
=========

4.1 Window sum
--------------

The checker forms the difference ``D`` between the sum of the C results and
the check sum in a 64-bit window. The window top ``T`` is the largest of the C
result tops and the check sum's top ``xc + 1``. One window unit is
``2^(T - 60)``. Every operand is placed with its top at bit 60 and shifted
right by ``min(T - top, 63)``, with the bits below the window dropped, as
listed below.

==========  ================================================  =================
Operand     Value in window units                             Taken into ``D``
==========  ================================================  =================
result      ``({q', 35'b0}) >> min(T - top[j], 63)``          with its sign
check sum   ``({mantissa, 28'b0}) >>> min(T - xc - 1, 63)``   subtracted
==========  ================================================  =================

The significand ``q'`` is ``2^24`` when the carry is set and
``{R[30:23] != 0, R[22:0]}`` otherwise, so it can be recovered from the FP32
result and the carry. Because the tops come from the pre-rounding exponents, a carry needs no
new shift and only sets bit 59 of the operand. The check sum is shifted
arithmetically, which takes the floor. Every operand is at most ``2^60`` units,
so ``|D| <= (C + 1) * 2^60`` fits 64 bits.

4.2 Bound
---------

The bound is a power of two computed from two running maxima over the rows
of the current block attempt, including the current row:

* ``Emax``, the largest ``ec[b]`` of the row (equal to ``Mc``), and
* ``Amax``, the largest ``max(x[6:3], 1)`` over the row's 256 activation
  elements.

A row with the first-row mark (``dist_act_first``) starts the maxima afresh,
even when it is unchecked. An unchecked row (section 4.3) is left out of both
maxima. The bound is ``B = 2^b`` with

.. code-block:: text

   b = max(Emax + Amax - 260, -145)

The weight magnitudes do not enter, because the check vector's truncation
(section 5) exceeds the rounding of the results for every weight exponent.

4.3 Outcome
-----------

A row whose results include an infinity or a NaN is unchecked. Otherwise the
bound is expressed in window units, ``p = min(max(b - T + 60, 0), 63)``, and
the row passes when ``D >>> p`` is 0 or -1, that is when
``-B <= D < B``. Clamping ``p`` to the window can only widen the pass range,
which is harmless because a fault-free ``|D|`` stays under half of ``B``
(section 5).
The outcome codes are listed below.

==========  ====  =============================================
Outcome     Code  Condition
==========  ====  =============================================
pass        0     checked, ``-B <= D < B``
miss        1     checked, otherwise
unchecked   2     a result is infinite or NaN
==========  ====  =============================================

5 Derivation of the bound
=========================

Write ``E = Emax - 254`` and ``A = Amax``. An activation element is below
``2^(A-6)`` and a weight element below ``2^9``, so a result is below
``256 * 2^(A-6) * 2^9 * 2^E = 2^(A+11+E)``. The difference ``D`` of a fault-free
row is the sum of the following errors, each a strict upper bound, for C
columns.

===================  ==========================================================  =================================
Source               Reasoning                                                   Bound on ``|D|``
===================  ==========================================================  =================================
check vector         floor of at most C - 1 shifted terms per entry, each        ``(C-1) * 2^(A-11+E)``
                     below 2^-13, over 256 activation elements
column alignment     7 truncated operands per column, unit ``2^(M[j]-278)``      ``7C * 2^(max(E,-152)-24)``
FP32 rounding        half an ulp, at most ``2^-24`` of each normal result        ``C * 2^(A-13+E)``
subnormal rounding   half of 2^-149 for each result                              ``C * 2^-150``
check alignment      7 truncated operands, unit ``2^(E-22)``                     ``7 * 2^(E-22)``
check mantissa       floor to 33 bits, below ``2^-31`` of a check sum under      ``2^(A-18+E)``
                     ``C * 2^(A+11+E) <= 2^(A+13+E)``
window               C + 1 operands truncated or floored, unit ``2^(T-60)``,     ``(C+1) * 2^(max(E,-152)-31)``
                     ``T <= max(E,-152) + 29``
===================  ==========================================================  =================================

No term grows when C falls. A smaller C only removes results, check-vector
terms and window operands, so a derivation made at C = 4 covers every allowed
C. At C = 4 the first and third terms add up to ``2^(E+A-9)``. Against
``B = 2^max(E+A-6, -145)``, with ``A >= 1``, the terms give the following
shares.

==================================  ==============  ==============
Terms                               C = 4           C = 2
==================================  ==============  ==============
check vector and FP32 rounding      at most 1/8     at most 3/64
subnormal rounding                  at most 1/8     at most 1/16
check mantissa                      at most 2^-12   at most 2^-12
both alignments                     at most 2^-13   at most 2^-13
window                              at most 2^-23   at most 2^-24
==================================  ==============  ==============

A fault-free row therefore stays below ``0.26 * B`` at C = 4 and below
``0.11 * B`` at C = 2, under half of the bound in both cases.
The bound stays a power of two, so the comparison in section 4.3 needs only
the position of the difference's leading bits.

An inverted bit of weight ``w >= 2B`` is caught unless it makes a result
infinite. It moves ``D`` by ``w``, adds at most ``2^-23 * w`` of rounding and
window error, and leaves ``|D| > 1.7 * B``. For the block with the largest
combined exponent ``B <= 2^(E+9)``, so inverting the top bit of its column
sum (``2^(E+23)``) or of its check sum (``2^(E+25)``) is always caught while
the bound is above its floor. At scales of 127 and ``Amax = 15`` the column
bits 28 to 41 and the check bits 32 to 47 of that block are caught.

6 Model and test cases
======================

``model/make_cases.py`` writes the case sets into ``tests/cases/NAME/`` with a
fixed seed per set. The model reads C from the ``COLUMNS`` parameter in
``rtl/gemm_pkg.sv``, so the sets follow the package and must be written again
whenever it changes. Each set holds the files listed below, and every file
starts with a comment line that marks it as generated.

================  ==============================================================
File              Contents, one value per line in hex
================  ==============================================================
``weights.hex``   1 + 8C weight beats (17 at C = 2) of 64 digits in port order: the
                  scale beat (tile ``t`` column ``j`` at byte ``4t + j``), then
                  beat ``1 + 8c + t`` with element ``k`` of column ``c`` of tile
                  ``t`` at byte ``k``
``rows.hex``      two activation beats of 264 digits per row, beat 0 first
``expected.hex``  one line of 33 digits per row: the outcome (0 pass, 3
                  unchecked) and the four result slots, slot 3 first, with
                  every slot at or beyond C zero
``meta.hex``      the number of rows
================  ==============================================================

The script checks every set before it writes it. It gives each row the bound
of its own operands, which is the smallest that any block attempt can give
that row, and it fails when a fault-free row misses or reaches half of the
bound. It also inverts the top bit of the block sum with the largest combined
exponent in every checked row and fails when that fault is neither caught nor
below ``2B``. The option ``--bound-adjust N`` scales the bound by ``2^N`` and
writes nothing, and ``--self-test`` confirms that a bound 16 times too small is
refused. The sets and their largest ratio of ``|D|`` to ``B`` at C = 2 are
listed below.

=====================  ====  ===================================================  =============
Set                    Rows  Contents                                             Largest ratio
=====================  ====  ===================================================  =============
``random``             128   random elements, scales near 127, 8C distinct        2.9e-4
                             weight scales
``special``            128   NaN elements and scales, subnormal and zero          1.2e-2
                             results, largest elements, overflow and underflow
``range_ends_top``     16    every element 448, every weight scale 0xB2,          0
                             activation scales 0xB1 to 0xB3
``range_ends_bottom``  16    every element 448, every weight scale 0x27,          5.3e-2
                             activation scales 0x26 to 0x28
``range_ends_signs``   16    +448 and -448 columns at weight scale 0xBB,          0
                             activation scales 0xA8 to 0xBB
``tile_scales``        128   a different weight scale in every tile and column    2.4e-5
``workload``           256   four blocks of random rows                           3.5e-4
``nan_block``          64    row 0 with one activation scale of 0xFF, scales 127  2.9e-5
``second_panel``       64    a second random panel                                2.6e-4
=====================  ====  ===================================================  =============

The three range sets need a weight panel each, because one panel cannot reach
both ends of the exponent range. In ``range_ends_bottom`` every result rounds
to zero or to the smallest subnormal while the check sum lies between 2^-155
and 2^-148, so the floor of the bound decides the outcome.
