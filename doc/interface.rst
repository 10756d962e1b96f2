=====================================
Wineberry-GEMM engine: interface
=====================================

1 Overview
==========

The engine ``gemm_engine`` multiplies MXFP8 activation rows by a stationary
MXFP8 weight panel of 256 rows and C columns, where C is the number of
columns per tile (``COLUMNS``, 2 in this release, allowed from 2 to 4). A row
enters on the west in two beats, and its C FP32 results leave on the east in
two beats, one row every two cycles of ``clk``. Configuration and status are reached over a parallel register ring
clocked by ``ring_clk``. This document gives everything that can be observed
at the ports and in the ring registers. The arithmetic that produces the
results is defined in the specification's section on formats and arithmetic.

2 Ports
=======

The engine has the following ports. Every port but the clocks, the resets and
the scan ports is synchronous to the clock named in the table.

=================  =====  =====  ============  ======  ========================================
Port               Dir    Width  Clock         Edge    Function
=================  =====  =====  ============  ======  ========================================
``clk``            in     1                    north   main clock, 1.125 GHz
``rst_n``          in     1      async         north   main-domain reset, active low
``ring_clk``       in     1                    north   register ring clock, 100 MHz
``ring_rst_n``     in     1      async         north   ring-domain reset, active low
``act_valid``      in     1      ``clk``       west    activation beat valid
``act_data``       in     1056   ``clk``       west    activation beat
``act_ready``      out    1      ``clk``       west    activation beat accepted
``wgt_valid``      in     1      ``clk``       west    weight beat valid
``wgt_data``       in     256    ``clk``       west    weight beat
``wgt_ready``      out    1      ``clk``       west    weight beat accepted
``res_valid``      out    1      ``clk``       east    result beat valid
``res_data``       out    64     ``clk``       east    two FP32 results
``res_status``     out    4      ``clk``       east    result beat status
``res_ready``      in     1      ``clk``       east    result beat taken
``fault_flag``     out    1      ``clk``       north   permanent fault detected
``ring_in``        in     32     ``ring_clk``  north   ring frame from the previous engine
``ring_out``       out    32     ``ring_clk``  north   ring frame to the next engine
``scan_en``        in     1      shift mode    north   scan shift enable
``scan_in``        in     16     shift mode    north   scan chain inputs
``scan_out``       out    16     shift mode    north   scan chain outputs
=================  =====  =====  ============  ======  ========================================

A beat is transferred on a rising edge of ``clk`` at which both valid and ready
are high. A sender must hold valid and data stable until the beat is
transferred, and must not wait for ready before it raises valid. A ready
output can fall without a transfer, for example when input stops for a weight
load or a miss.

3 Activation port
=================

3.1 Beat format
---------------

A row is sent as two beats, beat 0 then beat 1. Each beat holds 16 elements of
every one of the eight 32-element K blocks, so that every tile receives its own
elements in every beat.

=====  ==============================================================  =========================================================
Beat   ``act_data[1023:0]``                                            ``act_data[1055:1024]``
=====  ==============================================================  =========================================================
0      element i (0 to 15) of block b at [128b + 8i + 7 : 128b + 8i]   scale of block b (0 to 3) at [1024 + 8b + 7 : 1024 + 8b]
1      element 16 + i of block b at [128b + 8i + 7 : 128b + 8i]        scale of block 4 + b at [1024 + 8b + 7 : 1024 + 8b]
=====  ==============================================================  =========================================================

Elements are E4M3 (bias 7, S.1111.111 is NaN, no infinity). Scales are E8M0
(2^(s-127), 0xFF is NaN). Element k of block b multiplies weight row
32b + k of the panel.

3.2 Flow control
----------------

The engine counts beats. The first beat after ``rst_n`` is beat 0 of a row, and
beats then alternate. Once beat 0 of a row has been accepted, ``act_ready`` stays
high until beat 1 is accepted, unless ``rst_n`` is asserted. A sender may leave
cycles between the two beats of a row.

``act_ready`` is high for beat 0 of a row only when every one of these holds:

* a complete weight panel has been loaded since the last ``rst_n``, and its
  check vectors are complete,
* the first configuration transfer from the ring after the last ``rst_n`` has
  arrived,
* ``wgt_valid`` was low in the previous cycle and no weight load is pending,
* no replay is pending or in progress,
* the output queue has room for the row and for every row ahead of it,
* the buffer half that the row will be written to is free.

With ``res_ready`` held high, the output queue never stops input, and rows can
be accepted at one every two cycles without a break.

3.3 Output blocks
-----------------

Rows are grouped into output blocks of 64 rows. A block closes after its 64th
row, or early when a weight load begins. Each block is written to one half of
the replay buffer as it arrives. A half is reused only when every row of the
block it holds has retired. A row is retired when it has left the checker with
any outcome but discarded and no replay of its block is pending. A discarded
row is not retired, and its re-sent copy retires in its place.

4 Weight port
=============

4.1 Panel format
----------------

A panel is 1 + 8C beats (17 in this release) on ``wgt_data[255:0]``, sent in
this order.

=================  ==============================================================
Beat               Contents
=================  ==============================================================
0                  scale beat: scale of tile t, column j at byte 4t + j (t 0 to 7, j below C); other bytes are ignored
1 + 8c + t         element beat: the 32 weights of column c of tile t, weight k at byte k
=================  ==============================================================

Tile t holds weight rows 32t to 32t + 31. Weight k of column c in tile t is
the panel's element at row 32t + k, column c.

4.2 Flow control
----------------

``wgt_ready`` and ``act_ready`` are never high in the same cycle. A weight load
proceeds as follows.

1. The sender raises ``wgt_valid`` with the scale beat. From the next cycle
   ``act_ready`` is low, except that beat 1 of a row whose beat 0 was already
   accepted is still accepted. The open block closes.
2. ``wgt_ready`` rises once no row is half accepted, no replay is pending and
   every accepted row has retired. A row accepted before ``wgt_ready`` rises is
   computed with the old panel throughout, scales included.
3. The 1 + 8C beats are transferred. ``wgt_ready`` may stay high between them.
   The sender holds ``wgt_valid`` high from the scale beat to the panel's last
   beat.

4. After the last beat ``wgt_ready`` falls. Rows are accepted again 20 cycles
   after the last beat, once the tiles' check vectors are complete.

A sender that raises ``wgt_valid`` again right after the last beat starts the
next panel at once. The panel is invalid from the first beat of a load until
its last beat, and after ``rst_n``.

5 Result port
=============

5.1 Beat format
---------------

Each row leaves as two beats, in the order in which rows were accepted. A row
that is replayed leaves again, after the rows that were in flight when its
miss was found.

=====  ==========================  ==========================  ===============================================
Beat   ``res_data[31:0]``          ``res_data[63:32]``         ``res_status[3:0]``
=====  ==========================  ==========================  ===============================================
0      column 0                    column 1                    {0, first row of block, replayed row, 0}
1      column 2, or 0              column 3, or 0              {1, outcome[2:0]}
=====  ==========================  ==========================  ===============================================

A column beyond C reads as 0. ``res_status[3]`` marks the last beat of a row. The first-row bit is set on row
0 of every block, and again on row 0 of a replay of that block. The replayed bit
is set on every row re-issued from the replay buffer. The outcome is one of the
following.

=======  ===============  ==================================================================
Code     Outcome          Receiver action
=======  ===============  ==================================================================
0        pass             keep the row
1        miss             drop every row of this block received so far; a replay follows
2        discarded        drop the row; it is sent again
3        unchecked        keep the row; it has a NaN operand or an infinite result
4        kept miss        keep the row; no replay follows because ``fault_flag`` is high
5 to 7   (unused)
=======  ===============  ==================================================================

Results are FP32. A NaN operand gives the quiet NaN 0x7FC00000. Overflow gives
infinity of the sum's sign, and an exact zero gives +0.

5.2 Latency
-----------

With ``res_ready`` high and the output queue empty, the last result beat of a
row is transferred 15 clock edges after the edge that captured the row's beat 1
in the input register, or, for a replayed row, in the replay buffer's read
register. The specification's limit is 17 edges. A replayed row passes the
same pipeline from the read register as a fresh row from the input register.
The read register is not seen at the ports. The earliest edge at which it can
read a replayed row's beat 1 follows from port events (the miss's outcome 13
edges after the missed row's beat 1, the first read one edge after that and at
least two edges after the last accepted beat, and the rows of one replay two
edges apart), and a replayed row's latency is counted from that edge, which
never understates it. When the two beats of a row are back to back, the
latency is 16 edges from beat 0.

5.3 Flow control
----------------

``res_valid`` and the beat stay stable while ``res_ready`` is low. The receiver
may hold ``res_ready`` low for any time; input then stops once the output queue
cannot hold every row in flight.

6 Checking and replay
=====================

6.1 Normal operation
--------------------

Every row is checked against its check sum. A row whose difference exceeds the
bound is a miss. On a miss the engine stops input after the current row,
finishes the rows in flight and marks them discarded, then re-issues the failed
block from its row 0, followed by every row accepted after it, in order, with
the replayed bit set. Re-issued rows wait for room in the output queue as new
rows do. Input resumes at the edge after the one that reads the last re-issued
row's beat 1, unless a condition of section 3.2 stops it. A replayed block can
miss again, and is replayed again.

6.2 Consecutive misses and the fault flag
-----------------------------------------

A saturating counter (4 bits) counts consecutive failed block attempts. It
advances by one at the first miss of a block attempt, and clears when a block
attempt completes with no miss. Discarded rows neither count as misses nor
complete a block. When a miss takes the counter to the miss limit or above
(a limit of 0 acts as 1), ``fault_flag`` rises. That miss is reported as kept
miss: it neither stops input nor discards rows. While ``fault_flag`` is high,
no block is replayed and every row is checked and marked pass or kept miss.
``fault_flag`` stays high until a write of the control register's clear bit
or ``rst_n``. The clearing write also sets the counter to 0 and forgets a
miss already seen in the open block attempt, so the next miss of that block
is replayed and the receiver drops the block, kept rows included.

7 Register ring
===============

7.1 Frames
----------

The ring is parallel. One 32-bit frame per ``ring_clk`` cycle enters on
``ring_in`` and leaves one cycle later on ``ring_out``.

=========  =========  =========================================================
Bits       Field      Meaning
=========  =========  =========================================================
31         valid      frame present
30         write      1 write, 0 read
29:21      hop        nodes still to pass before the target
20:16      address    register address
15:0       data       write data, or read data on the way back
=========  =========  =========================================================

A node takes a valid frame whose hop count is 0. It performs the write or the
read and forwards the frame with hop count 511, which no later node of a
512-engine ring can count down to 0. A read returns the register's value in the
data field, and a write is forwarded with its data unchanged. Every other valid
frame is forwarded with its hop count reduced by one. A frame that is not valid
is forwarded unchanged.

7.2 Registers
-------------

The node holds the following registers. Reads of other addresses and of bits
not listed return 0, and writes to them or to read-only registers have no
effect.

=======  ===============  ======  =======  ==================================================
Addr     Register         Access  Reset    Fields
=======  ===============  ======  =======  ==================================================
0x00     identity         R       0x0102   [15:8] revision (0x01), [3:0] columns per tile (C)
0x01     control          W       0x0000   [0] clear ``fault_flag`` and the consecutive-miss counter; reads 0
0x02     miss limit       RW      0x0003   [3:0] consecutive failed attempts that raise ``fault_flag``
0x03     fault injection  RW      0x0000   [15] persistent, [14] once (reads 0), [13:11] tile, [10:8] sum, [5:0] bit
0x04     status           R       0x0000   [0] ``fault_flag``, [1] replay pending or in progress, [7:4] consecutive misses
0x05     miss count       R       0x0000   rows that missed (outcome 1 or 4), saturating at 0xFFFF
0x06     replay count     R       0x0000   block replays started, saturating at 0xFFFF
=======  ===============  ======  =======  ==================================================

Fault injection inverts bit ``bit`` of block sum ``sum`` of tile ``tile`` at
the center aligner's input: sum 0 to C - 1 is a weight column, 4 is the check
sum, and other values or a bit beyond the sum's width (42 bits for a column, 48
for the check sum) have no effect. With persistent set, every row is affected.
Writing once as 1 affects the next row to reach the aligners after the command
arrives in the ``clk`` domain. Every single injection that arrives before that
row acts on it, and a bit named more than once, by single injections or by the
persistent injection, is inverted once. The center registers the target, so a
change of the target or of the persistent bit reaches the aligners one ``clk``
cycle after the ``clk`` side holds it.

The status, miss count and replay count registers are copies of ``clk``-domain
state, refreshed continuously by the status transfer. A read returns a value at
most 8 ``ring_clk`` plus 4 ``clk`` cycles old (under 9 ``ring_clk`` cycles at
the functional clocks). The counters are cleared by ``rst_n`` only.

7.3 Transfer between clocks
---------------------------

The writable registers cross to the ``clk`` domain, and the status back to the
``ring_clk`` domain, by a toggle request and acknowledge, each through a
two-flop synchronizer, with the data held stable while a request is open. The
ring side repeats the configuration transfer continuously, so the ``clk`` side
holds the ring registers' values within 4 ``ring_clk`` plus 8 ``clk`` cycles
of any write (under 5 ``ring_clk`` cycles at the functional clocks), and within
4 ``ring_clk`` plus 4 ``clk`` cycles of the release of either reset. One
request and acknowledge pair carries both words: the status word returns with
the acknowledge.

The control register's clear bit and the fault injection register's once bit
are one-shot commands. Each is carried as a toggle bit in the transferred word.
A command written again before the previous toggle of that command has been
carried by an acknowledged transfer is held and applied after it, so two writes
always give two actions, which meet at one row when no row comes between them
(section 7.2). Up to three commands of one kind can wait, and a fourth written
while three wait merges with them. A single injection uses the injection fields
carried with its command. A one-shot command whose transfer is acknowledged
during ``rst_n``, or that rides in the first transfer after it, is dropped.
After ``ring_rst_n`` the ring side marks its transfers as fresh until one has
been acknowledged, and the ``clk`` side adopts the toggle bits of a fresh
transfer, and of its own first transfer after ``rst_n``, without acting on
them.

8 Resets
========

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain. Every ready and valid output of a port
(``act_ready``, ``wgt_ready``, ``res_valid`` and the valid bit of ``ring_out``)
is forced low from the moment its domain's reset is asserted, so no transfer
is taken in the cycle in which a reset takes hold. ``fault_flag`` is forced low
by ``rst_n`` in the same way.

8.1 Main reset
--------------

``rst_n`` alone clears the ``clk`` domain: the replay buffer is empty, no
weight panel is valid, the output queue is empty, every row in flight is lost,
``fault_flag``, the consecutive-miss counter and the miss and replay counts are
0. ``act_ready`` stays low until a complete panel has loaded and the first
configuration transfer after the reset has arrived. After ``rst_n`` the senders
must restart at a row boundary (beat 0) and a panel boundary (the scale beat).
The ring registers keep their values, and the ``clk`` side receives them with
the first transfer.

``rst_n`` must be held low for at least 4 cycles of ``clk``, which clears the
synchronizer, the reset distribution register and every pipeline stage.

8.2 Ring reset
--------------

``ring_rst_n`` alone returns the ring registers to their reset values and
clears the ring side of both transfers. The ``clk`` domain keeps running with
the configuration it holds until the continuous transfer brings the reset
values, within 3 ``ring_clk`` plus 4 ``clk`` cycles of the release. One-shot toggles carried
by the first transfers after the ring reset are adopted without action.
Frames that enter during the reset, or before the third edge after its
release, are lost. The node serves the frame it
samples at the third ``ring_clk`` edge after the release, so ``ring_out`` can
first carry a valid frame in the fourth cycle after it.

``ring_rst_n`` must be held low for at least one ``ring_clk`` cycle plus 4
``clk`` cycles (13.6 ns at the functional clocks, 50 ns in shift mode), so
that the ``clk`` side sees the cleared request. Status reads return 0 until
the second transfer after a ring reset.

8.3 Both resets
---------------

When both resets are asserted together, each domain behaves as in 8.1 and 8.2,
in either order of release. At power-up both must be held low together for at
least the ring reset's minimum length.

9 Order where requests meet
===========================

The following table gives the outcome wherever two requests can meet on one
resource.

=========================================  ==================================================================
Case                                       Outcome
=========================================  ==================================================================
beat 0 and ``wgt_valid`` on one edge       the row is accepted and uses the old panel; ``wgt_ready`` waits for it to retire
miss found while input is mid-row          beat 1 of the row is still accepted; the row is then discarded and replayed
miss found during a replay                 the replay finishes the rows in flight as discarded and starts again from row 0
weight load pending during a replay        the replay completes first; ``wgt_ready`` rises after every row has retired
ring write and a one-shot command repeat   both actions take place, in order of arrival
ring frame during ``ring_rst_n``           lost; no register changes
``rst_n`` during a weight load             the panel is invalid; the sender restarts with the scale beat
``rst_n`` during a row                     the row is lost; the sender restarts with beat 0
``ring_rst_n`` during a transfer           the ``clk`` side keeps its values until the next complete transfer
=========================================  ==================================================================

10 Scan
=======

In shift mode (``scan_en`` high, both clocks at 100 MHz) the 16 chains shift
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are ``clk`` chains
through the tiles' chains and the engine's own registers, and chain 15 holds
the ``ring_clk`` registers. The scan chains are stitched by the physical flow.
