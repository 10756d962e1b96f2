.. ============================================================================
.. engine.rst : engine control, replay buffer, output queue and latency
.. ============================================================================

===========================
Engine control and dataflow
===========================

1 Design
========

The engine's own logic moves rows from the activation port to the tiles and
the center, keeps a copy of every row in the replay buffer, loads weight
panels, replays a block after a miss and queues the results for the result
port. It surrounds the eight tiles, the center reduction and the checker,
which are specified in their own sections. Every rule seen at the ports is
given in the interface specification, and the replay rules in the
specification's section on the replay protocol. This section gives the
implementation.

The units are listed below.

========================  ====================================================
Module                    Function
========================  ====================================================
``reset_distribution``    ``rst_n`` synchronizer and the distribution register
``input_stage``           input register, beat count and ``act_ready``
``replay_buffer``         eight element SRAMs, the scale SRAM and their ports
``replay_mux``            input register or replay read onto the distribution bus
``weight_load_control``   ``wgt_ready``, beat count and panel state
``weight_register``       weight register and the per-tile weight distribution
``replay_control``        buffer halves, replay reads, outcomes, miss counter, status
``output_queue``          result queue, credits and the output register
``sram_element``          wrapper of ``fakeram_256x128``
``sram_scale``            wrapper of ``fakeram7_128x64``
========================  ====================================================

A row moves as follows. The input register captures each accepted beat. In
the next cycle the beat is on the distribution bus, which feeds every tile
(128 bits each) and the center (all 1,056 bits), and the replay buffer writes
it. Twelve edges after the row's beat 1 was captured, the checker presents
the row's results and outcome. The replay control decides the row's final
outcome, and the output queue sends the row as two result beats. During a
replay the SRAM read register takes the place of the input register.

2 Input stage
=============

2.1 Input register
------------------

The input register holds one beat (1,056 bits) with its beat number, buffer
half and row slot. It is clocked through a clock gate enabled by
``act_ready``, a register, so that ``act_valid`` never reaches the gate, which
sits early in the clock tree. A beat loaded without ``act_valid`` is never
used. A one-bit register, ``captured``, marks the cycle after an acceptance,
in which the beat is on the distribution bus and is written to the replay
buffer.

2.2 act_ready
-------------

``act_ready`` is a register, ANDed with the synchronized reset. It is loaded
at every edge as follows.

* If a row's beat 0 is accepted and its beat 1 is not, it is 1.
* Otherwise it is 1 only when every condition of the interface
  specification's section 3.2 holds after the edge: a settled panel, a
  completed configuration transfer, ``wgt_valid`` low in the cycle before
  the edge and no load pending or in progress, no replay row left to read
  and no miss being processed at the edge, a free credit in the output queue,
  and room in the buffer (the newest half is open, or the other half is
  free).

The credit and the miss are taken from the state after the edge, so input
stops in the cycle after a miss is processed and never stalls for credits
while ``res_ready`` is high. The buffer room and the panel state are taken
from the state before the edge, which can delay a row by one cycle only.

3 Replay buffer
===============

3.1 Organization
----------------

The buffer holds two halves of 64 rows, one output block each. Its SRAMs
are listed below.

=====================  =====  ==============================  ========================
Macro                  Count  Word                            Address
=====================  =====  ==============================  ========================
``fakeram_256x128``    8      128 bits of block t, one beat   {half, row[5:0], beat}
``fakeram7_128x64``    1      the eight scales of a row       {half, row[5:0]}
=====================  =====  ==============================  ========================

Element SRAM t feeds tile t, and scale byte b of a word is the scale of
block b.

3.2 Write and read
------------------

A beat is written from the input register in the cycle after its
acceptance. The four scales of beat 0 are held in a register, clock gated by
that write, and the scale word is written with beat 1. The SRAMs are
single-port and are read only while input is stopped, starting at least two
edges after the last accepted beat, so that a read never meets a write.

A replayed row is read as two beats on consecutive edges. Both reads also
read the scale SRAM at the row's address, because the macro's output is
undefined after a cycle without a read. The replay multiplexer takes beat 0
scales from bits 31:0 of the scale word and beat 1 scales from bits 63:32.

3.3 Replay multiplexer
----------------------

In the cycle after a replay read the distribution bus carries the SRAM read
data. In every other cycle it carries the input register, whose contents
count only while ``act_valid`` on the bus is high. The bus also
carries ``dist_act_first``, which is 1 on both beats of a row in slot 0 of
its half, for an original row and for a replayed one.

4 Weight load
=============

4.1 Sequence
------------

The load follows the interface specification's section 4.2. The control
registers are listed below.

================  ============================================================
Register          Function
================  ============================================================
``load_pending``  set by ``wgt_valid`` while no load is in progress
``loading``       ``wgt_ready`` before the reset gate, high from the start of a load to its last beat
``wgt_beat``      beat number within the panel, 0 to 32
``panel_valid``   a complete panel has been loaded since the reset
``settle``        cycles left before rows may follow the last beat
================  ============================================================

``loading`` rises at the first edge at which ``load_pending`` is already
set, no row is half accepted and every accepted row has retired, and falls
with the last beat. A ``wgt_valid`` that is seen closes the open block one edge later, from a register, which closes the same half: no row can start at that edge.
``settle`` is loaded with 18 by the last beat, so the first row beat after a
load is accepted at the earliest on the 20th edge after the edge that took
the last weight beat. A tile then receives its next
activation beat 20 cycles after its last weight beat, against the 16 that it
needs.

4.2 Tile distribution
---------------------

The weight register captures each accepted beat through a clock gate
enabled by ``wgt_ready`` and decodes its tile and column. A beat loaded
without ``wgt_valid`` is never marked valid. In the next cycle it drives the tiles and the
center as follows.

===========  ========================  ===================  =======================================
Beat         ``wgt_valid`` of tile t   ``wgt_column``       ``wgt_data`` of tile t
===========  ========================  ===================  =======================================
0 (scales)   every tile                (unused)             bytes 4t to 4t+3 of the beat at [31:0], the beat above
1 + 8c + t   tile t only               c                    the beat as received
===========  ========================  ===================  =======================================

The center receives every beat as received, with ``dist_wgt_scale`` set on
the scale beat.

5 Replay control
================

5.1 Buffer halves
-----------------

Each half has the state below. A block opens in the half that does not hold
the newest block, with its first row, once that half is free.

===========  ====  ===========================================================
Field        Bits  Function
===========  ====  ===========================================================
``count``    7     rows written to the half for its block
``closed``   1     the block has 64 rows or a weight load was seen
``retired``  7     rows of the current attempt retired, from slot 0 up
``missed``   1     the current attempt has a miss
===========  ====  ===========================================================

A half is free when it is closed and ``retired`` equals ``count``. Every
accepted row has retired when both halves have ``retired`` equal to
``count`` and no replay row is left to read. Rows of a half are checked in
slot order, so a count of retired rows is enough. A row that leaves with an
outcome other than discarded or miss adds one to ``retired``. A miss that is
replayed sets ``retired`` of its half to 0, and a discarded row changes
nothing.

5.2 Outcome
-----------

Each row issued on the distribution bus carries a one-bit attempt tag, taken
from the issue tag when its beat 1 is issued, into an eight-entry queue that
the checker's ``check_valid`` reads in order. A replayed miss flips the check
tag at once and the issue tag when the replay reads its first row. Every row
that was in flight, or issued in between, therefore arrives with the old tag
and is discarded. Only one replay can be open at a time, so one bit is
enough.

The final outcome of a row is decided in the cycle in which ``check_valid``
is high, in the following order.

=============================================  =====================  =======
Condition                                      Outcome                Code
=============================================  =====================  =======
tag differs from the check tag                 discarded              2
checker miss, flag low, counter below limit    miss, replay follows   1
checker miss, otherwise                        kept miss              4
checker unchecked                              unchecked              3
checker pass                                   pass                   0
=============================================  =====================  =======

The counter in the second row is the consecutive-miss count after this miss
is counted, and a miss limit of 0 acts as 1. A ring clear in the same cycle
acts first, so the row is judged with the flag low and the counter at 0.

5.3 Consecutive misses and fault flag
-------------------------------------

The 4-bit counter advances at the first miss (outcome 1 or 4) of a block
attempt and saturates at 15. It is cleared when a block attempt completes
with no miss, that is when a half becomes closed with ``retired`` equal to
``count`` and ``missed`` clear. ``fault_flag`` rises when a miss takes the
counter to the limit or above. A ring clear lowers the flag, sets the
counter to 0 and clears ``missed`` in both halves. The miss and replay
counts saturate at 16'hFFFF and are cleared by ``rst_n`` only.

5.4 Replay reads
----------------

A replayed miss loads the replay pointer with slot 0 of the missed row's
half, and marks whether the newer half follows. The first read of a row
waits until no row is half accepted at the input, the input register holds
no beat that is still to be written, and the output queue has a credit.
Beat 1 is read at the next edge. After the last row of the failed block the
pointer moves to slot 0 of the newer half, if any, and after its last row
the replay ends. ``act_ready`` can rise at the edge that reads the last
beat 1, so the first new beat is accepted one edge later.

A miss found while a replayed row is half read lets its beat 1 be read. That
row carries the old tag and leaves as discarded, and the new replay starts
at the next free edge. The tiles and the center therefore always see both
beats of a row. The replay protocol model abandons such a read instead. The
difference adds one discarded row at the result port, which the receiver
drops under the rules of the replay protocol.

5.5 Status
----------

The status sent to the ring is listed below.

==========================  ==================================================
Signal                      Value
==========================  ==================================================
``sts_fault_flag``          fault flag register
``sts_replay_active``       a replay row is left to read, or a read took place at the last edge
``sts_consecutive_misses``  counter
``sts_miss_count``          rows with outcome 1 or 4
``sts_replay_count``        replayed misses
==========================  ==================================================

6 Output queue
==============

6.1 Credits and depth
---------------------

A row holds a credit from the edge that accepts its beat 0, or reads its
beat 0 from the buffer, to the edge after the one that loads its beat 1 into
the output register. With ``res_ready`` high and the beats back to back,
beat 0 is taken at edge t1 - 1 and the credit returns at edge t1 + 15, so a
credit is held for 16 edges. Rows start at most every second edge, so at
most eight rows hold a credit at once. The queue has nine credits and nine
entries, one more than that, because the credit counter is updated late at
both ends to keep the ports off the long paths: a fresh row is counted the
edge after its beat 0, and a returned credit the edge after its pop.

A new row starts only when fewer than nine rows hold a credit after the
edge, which with ``res_ready`` high never stops input. When ``res_ready`` is
low, every row that holds a credit reaches the queue and finds an entry.

6.2 Entries and output register
-------------------------------

An entry holds a row's 128 result bits, its first-row and replayed bits and
its outcome. Each entry has its own clock gate, and the write and read
pointers are one-hot. The output register holds one result beat with its
status and drives ``res_data`` and ``res_status``. ``res_valid`` is its
valid bit ANDed with the synchronized reset.

A row enters the queue at the edge after its ``check_valid``. If the queue
is empty and the output register is free at that edge, beat 0 goes straight
to the output register. Beat 1 is loaded from the queue at the edge that
transfers beat 0, and the row then leaves the queue. The output register
holds its beat while ``res_ready`` is low.

7 Pipeline and latency
======================

The edges of a row are listed below. Edge t1 captures the row's beat 1 in
the input register, or in the SRAM read register for a replayed row.

=======  =====================================================================
Edge     Registered at this edge
=======  =====================================================================
t1       input register (or SRAM read register), beat 1
t1+1     tile input register
t1+2     tile products
t1+3     tile carry-save tree
t1+4     tile block sum
t1+5     tile output register, columns 0, 1 and check
t1+6     tile output register, columns 2 and 3
t1+7     center reduction, to edge t1+11
t1+12    checker register, ``check_valid``
t1+13    queue entry, output register with beat 0, outcome state and ``act_ready`` after a miss
t1+14    output register with beat 1
t1+15    beat 1 transferred, with ``res_ready`` high
=======  =====================================================================

The latency is therefore 15 edges, against the specification's limit of 17.
It holds for every row while ``res_ready`` is high, replayed rows included,
because the queue is empty whenever the port is never stalled. The center's
own stages are given in its section.

8 Reset distribution
====================

``rst_n`` goes through the two-flop reset synchronizer, which asserts
``rst_n_sync`` at once and releases it at the second edge after ``rst_n``
rises. One distribution register turns ``rst_n_sync`` into the synchronous,
active-high ``rst`` of the engine's registers, the tiles, the center, the
checker and the ring node's ``clk`` side. ``act_ready``, ``wgt_ready``,
``res_valid`` and ``fault_flag`` are ANDed with ``rst_n_sync``, so they fall
as soon as ``rst_n`` is asserted.

``rst`` rises at the first edge after ``rst_n`` falls and falls at the third
edge after ``rst_n`` rises. With ``rst_n`` held low for the interface
specification's minimum of 4 cycles, ``rst`` is sampled high at 6
consecutive edges. Every engine register with a reset is cleared, and so is
every tile and center register, one edge behind its boundary register. Registers without a reset hold data
only, which is qualified by a valid bit that has one.

9 Scan and clock gating
=======================

9.1 Scan chains
---------------

The tiles' 64 chains are joined in series into engine chains 0 to 14 as
follows. Tile chain k is chain k mod 8 of tile k / 8.

========  ======================  =======
Chain i   Tile chains k           Count
========  ======================  =======
0 to 3    5i to 5i + 4            5
4 to 14   4i + 4 to 4i + 7        4
========  ======================  =======

``scan_in[i]`` feeds the first tile chain of chain i, each tile chain feeds
the next, and the last drives ``scan_out[i]``. The physical flow adds the
engine's own registers to chains 0 to 14 and the ``ring_clk`` registers to
chain 15. In the RTL ``scan_in[15]`` is unused and ``scan_out[15]`` is 0.

9.2 Clock gates
---------------

The engine's own clock gates are listed below. ``scan_en`` is the test
enable of every one of them and goes to every tile.

===========================  =======  ===============================================
Registers                    Gates    Enable
===========================  =======  ===============================================
input register               1        beat accepted
weight register              1        weight beat accepted
beat 0 scales                1        beat 0 written to the buffer
output queue entries         8        row written to that entry
output register              1        beat loaded, or ``rst``
===========================  =======  ===============================================
