.. ============================================================================
.. tile.rst : micro-architecture of the hardened tile
.. ============================================================================

==========================
Tile micro-architecture
==========================

1 Design
========

The tile ``gemm_tile`` owns one 32-element K block of a row. It holds
``COLUMNS`` weight columns of 32 E4M3 elements, their E8M0 scales and a
32-entry check vector in flip-flops. Each activation beat brings 16 elements
of the block. The tile multiplies them by the matching 16 weights of every
column and by 16 check-vector entries, and adds the products exactly, so that
two beats give a 42-bit block sum per column and a 48-bit check sum. The sums
and the check vector are defined in the specification's section on formats
and arithmetic, section 2. Scales never enter the datapath. They only set the
check vector's alignment and the NaN flags.

Eight copies of the tile are placed in the engine. ``COLUMNS`` comes from
``gemm_pkg`` (2 to 4) and is never overridden at the instance. Column lanes
above ``COLUMNS`` are not built, and their sums and flags are zero.

2 Ports
=======

The tile has the ports below, all synchronous to ``clk``. Every input is
captured in a register at the tile boundary, and every output comes straight
from a register.

==============  ===  =====  =====================================================
Port            Dir  Width  Function
==============  ===  =====  =====================================================
``clk``         in   1      main clock
``rst``         in   1      synchronous reset, active high
``act_valid``   in   1      activation beat present
``act_phase``   in   1      0: elements 0 to 15 of the block, 1: elements 16 to 31
``act_data``    in   128    16 E4M3 elements, element i at [8i+7:8i]
``wgt_valid``   in   1      weight beat for this tile present
``wgt_scale``   in   1      1: scale beat, 0: element beat
``wgt_column``  in   2      column of an element beat
``wgt_data``    in   256    scale beat: scale of column j at [8j+7:8j],
                            element beat: element k at [8k+7:8k]
``sum_valid``   out  1      block-sum beat present
``sum_phase``   out  1      0: columns 0, 1 and check, 1: columns 2 and 3
``sum_data``    out  132    phase 0: column 0 at [41:0], column 1 at [83:42],
                            check sum at [131:84], phase 1: column 2 at [41:0],
                            column 3 at [83:42], zero at [131:84]
``sum_nan``     out  3      NaN flag of each slot in the same order, [2] is 0 in
                            phase 1
``scan_en``     in   1      scan shift enable and test enable of every clock gate
``scan_in``     in   8      scan chain inputs, stitched by the flow
``scan_out``    out  8      scan chain outputs, 0 in the RTL
==============  ===  =====  =====================================================

The engine must respect three rules at these ports. The two beats of a row
come as phase 0 then phase 1, with any number of cycles between them, and the
next row may follow at once. Element beats of one tile come at least 8 cycles
apart. A scale beat may come at any time, even in the cycle after an element
beat, and starts a new panel, whose first element beat may follow it in the
next cycle. No activation beat comes while a panel is loading or within 16
cycles after the tile's last element beat. The first activation beat after
``rst`` and after a scale beat has phase 0, so a reset or a new panel never
splits a row.

3 Pipeline
==========

The pipeline is listed below. Edges are counted from edge T, at which the
tile's input register captures a row's phase-1 beat. The phase-0 beat goes
through the same stages at least one edge earlier.

=====  =====================================================================
Edge   Registered at this edge
=====  =====================================================================
T      input register: beat, phase and valid, beat operand register (loaded
       at T or earlier)
T+1    80 products as signed significand and exponent, activation NaN flag
T+2    fixed-point rows reduced from 16 to 2 in carry-save form, per column
T+3    phase 0: half-block sum in carry-save form, phase 1: block sum with its
       low half added and its high half in carry-save form
T+4    output register: columns 0 and 1 and check sum, ``sum_phase`` = 0
T+5    output register: columns 2 and 3, ``sum_phase`` = 1
=====  =====================================================================

``sum_valid`` is high for exactly the two cycles after edges T+4 and T+5 of
each row, so rows sent back to back give a sum beat in every cycle. A phase-0
half sum is held until the row's phase-1 beat reaches edge T+3. The block
register holds its sums through edge T+5, while the next row's phase-0 beat
passes the half-sum register at edge T+4.

The multipliers do not select a half of the weight store themselves, because
that multiplexer and the fanout of its select line do not fit in the product
cycle. The tile predicts the phase of its next beat instead. The prediction
is 0 after ``rst`` and after a scale beat and is inverted by every beat that
the input register takes, so by the rules of section 2 it equals
``act_phase`` on every beat, and an assertion checks this at the port. The
beat operand register holds the predicted half of every weight column (16
elements each) and of the check vector (16 entries). It is loaded in the
cycle after any edge that changes the prediction or the stores, which is
always before the next beat reaches the input register, so the product stage
reads only the input register and the beat operand register.

4 Arithmetic units
==================

4.1 Product registers
---------------------

Each column lane has 16 multipliers and the check lane has 16 more. The
multiplier decodes both operands, multiplies the significands and applies the
sign, so the product is registered in two's complement with its exponent. A
column product is pre-shifted by the two low bits of its exponent, so the
tree stage only places it at a multiple of four bits. The fields of each
product register are shown below.

=============  ==========================  =====  ================================
Lane           Field                       Bits   Value
=============  ==========================  =====  ================================
column         significand                 12     ``(-1)^(sa^sw) * sig_a * sig_w * 2^(e mod 4)``
column         exponent                    3      ``floor(e / 4)``, with ``e = Ea + Ew - 2``
check          significand                 29     ``(-1)^sa * sig_a * c_k``
check          exponent                    4      ``Ea - 1``
=============  ==========================  =====  ================================

The check multiplier forms the four partial products of ``sig_a`` and the
entry, inverting the entry for a negative activation. It then adds ``sig_a``
once, because ``sig_a * ~c + sig_a = -(sig_a * c)``. A 4:2 compressor and a
3:2 row reduce the five rows to two ahead of one carry-propagate adder.

4.2 Conversion and tree
-----------------------

In the tree stage every product is shifted to its fixed-point position
and becomes one row of a two's complement number. To avoid sign extension
across the whole width, the top bit of each row is inverted, which adds half
the row's range. The rows are then unsigned, and 16 of them are reduced to a
sum and a carry by three levels of 4:2 compressors, modulo the sum width.

=======  =========  ==========  ====================  ====================
Lane     Row width  Tree width  Bias of one row       Bias of a block
=======  =========  ==========  ====================  ====================
column   37         42          2^36                  2^41
check    43         48          2^42                  2^47
=======  =========  ==========  ====================  ====================

Each beat's rows add up to less than half the tree width's range, and the 32
rows of a block carry exactly half the range as bias, which is removed by
inverting the top bit of the block sum.

4.3 Half and block sums
-----------------------

At the phase-0 beat the lane holds the sum and carry rows as they are. At the
phase-1 beat a 4:2 compressor merges them with the new rows, and the low half
of the block sum (21 bits for a column, 24 for the check) is added at once.
The high half is registered in carry-save form with the low half's carry and
added in front of the output register, which has no other logic. No stage of
the activation path then holds a carry chain longer than 24 bits, apart from
the 29-bit adder of the check multiplier.

5 Weight load and check vector
==============================

5.1 Weight store
----------------

The scale beat writes the scales of the tile's columns and the largest of them
at the next edge. The shift of each column, ``maxs - s_j`` saturated at 31, is
registered one edge later. An element beat writes its column at the next edge
and with it a flag that is set when any element of the column is NaN.

5.2 Check-vector builder
------------------------

Four shift-and-add units build the check vector while the panel loads. Each
column is processed in the 8 cycles after its beat, one element per unit and
cycle, so that every entry ``c_k`` collects one term per column. The check
store is four rings of eight entries. At every step each unit adds its term to
the entry at the head of its ring and writes the result to the tail, and after
eight steps every entry is back in place. The first column after a scale beat
starts every entry from zero. The schedule of one column is shown below, with
L the edge at which the input register captured the element beat.

==========  ==============================================================
Edge        Step
==========  ==============================================================
L+1         column written to the weight store, builder started
L+2..L+9    one element per unit read from the stored column
L+3..L+10   term ``(W << 4) >>> shift`` registered
L+4..L+11   check store rotated, new head entries written at the tail
==========  ==============================================================

The check vector is complete at edge L+11 after the tile's last element beat.
A column beat that comes 8 cycles after the previous one has its first read at
L+10, in the cycle after the previous column's last read, and the builder
keeps pace with the weight port.

6 NaN flags
===========

The flags follow the specification's section on formats and arithmetic,
section 2.3. The activation flag is formed at edge T+1 from the 16 elements of
each beat and held with the half sum. The column flags come from the weight
store and do not change while rows run.

===========  ==================================================================
Slot         Flag
===========  ==================================================================
column j     NaN activation element in the row, or NaN weight in column j, or
             scale of column j equal to ``8'hFF``
check        NaN activation element in the row, or a NaN weight or a scale of
             ``8'hFF`` in any column
===========  ==================================================================

7 Clock gating and reset
========================

Every clock gate is a ``clock_gate`` instance whose test enable is ``scan_en``.
The gates and what they enable are shown below. The input register, the
valid bits and the load control run on the free clock.

========================  ===============================================  ===========
Registers                 Enable                                           Gates
========================  ===============================================  ===========
scales, largest scale     scale beat in the input register                 1
shifts                    the cycle after a scale beat                     1
weight column j           element beat for column j                        ``COLUMNS``
builder read stage        builder busy, 8 cycles a column                  1
builder term stage        read stage valid                                 1
check store               term stage valid                                 1
beat operand register     beat in the input register, or the cycle after   1
                          ``rst``, a scale beat, a weight column write or
                          a check-store write
product registers         activation beat in the input register            1 per lane
tree registers            product valid                                    1 per lane
half-block sums           tree valid, phase 0                              1 per lane
block sums                tree valid, phase 1                              1 per lane
output register           block valid, or the cycle after it               1
========================  ===============================================  ===========

``rst`` clears the valid bits of the pipeline and the output, and the load
state (scale pending, builder busy and its stage valid bits, and the flag
that marks the first column of a panel), and sets the predicted phase to 0.
One cycle of ``rst`` is enough. Data registers, the weight store and the
check store have no reset, so the tile needs a complete panel after a reset
before rows are sent.

8 Cell count
============

The counts below come from a trial synthesis of the RTL with Yosys, with the
hierarchy kept and the default ABC mapping, against the ASAP7 LVT SS
libraries. They are counted before scan insertion, buffering and the clock
tree, so they are estimates. Every flip-flop maps to ``DFFHQNx1``, whose
inverted output costs about one inverter per flip-flop, and these inverters
are included.

======================================================  ===========  ===========
Unit                                                    COLUMNS = 2  COLUMNS = 4
======================================================  ===========  ===========
column lanes: multipliers                               4,480        8,960
column lanes: product and tree registers, conversion    4,080        8,160
column lanes: carry-save trees                          4,088        8,176
column lanes: half-block and block sums                 1,426        2,852
check lane: multipliers                                 7,840        7,840
check lane: product and tree registers, conversion      4,624        4,624
check lane: carry-save tree                             2,338        2,338
check lane: half-block and block sums                   810          810
beat operand register and phase prediction              2,632        3,656
check-vector builder and check store                    3,866        4,617
weight store, scales and shifts                         1,266        2,477
input and output registers, control                     1,261        1,352
clock gates                                             21           31
total                                                   38,732       55,893
of which flip-flops                                     4,420        6,161
======================================================  ===========  ===========

Each weight column adds about 8,600 cells. The check lane and the builder
change little with ``COLUMNS`` (about 20,000 cells together), because the
check multiplier is 4 by 25 bits against 4 by 4 for a weight column.
