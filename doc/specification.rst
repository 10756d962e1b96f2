==========================================
Wineberry-GEMM engine: specification
==========================================

1 Design
========

Wineberry-GEMM is a checksum-verified MXFP8 matrix engine for an inference
accelerator that carries 512 such engines. Each engine sits between an
activation buffer on the west and a vector unit on the east. It multiplies a
stream of 256-element activation rows by a stationary weight panel of 256 rows
and ``COLUMNS`` columns and returns ``COLUMNS`` FP32 results per row, one row
every two cycles of the 1.125 GHz main clock. A check column, carried through
the same datapath, catches arithmetic faults. A row whose results disagree
with its check sum marks its 64-row output block, and the block is replayed
from an SRAM buffer while input stalls.

The design has two hardened levels.

==========  ===============  ======  =====================================================
Level       Module           Copies  Contents
==========  ===============  ======  =====================================================
Tile        ``gemm_tile``    8       weight and check store, 16 x (COLUMNS + 1) products, block-sum trees
Engine      ``gemm_engine``  1       input stage and replay buffer, center reduction, checker, output queue, ring node
==========  ===============  ======  =====================================================

Everything seen at the ports is specified in the interface document. The
sections included at the end of this document specify the tile, the
arithmetic, the replay protocol, the engine's control and the ring node.

2 Sizing
========

``COLUMNS`` is a package parameter, allowed from 2 to 4, and was set once
after the first synthesis of the tile to the value whose cell count came
nearest the planned 27,000 cells. The counts below come from that synthesis
(ORFS Yosys flow, LVT cells at SS, before scan and repair).

=========  ===========  ==========  ===================
COLUMNS    Tile cells   Area (um2)  MAC per cycle
=========  ===========  ==========  ===================
4          68,600       8,410       512
3          58,365       7,223       384
2          48,019       5,949       256
=========  ===========  ==========  ===================

No value reaches 27,000, so ``COLUMNS`` is 2 and the planned tile size is
corrected to the measured one. The check lane alone is about a third of the
tile at any column count, because each of its 16 products multiplies a 25-bit
check-vector entry by a 4-bit significand. The design is neither padded nor
cut.

The engine's own logic synthesized to 50,222 cells, against the planned
20,000. The center reduction takes 36,539 of them, mostly in its 24 aligners
(barrel shifters of 42 to 48 bits with guard bits and the injection gate). The
planned engine size is corrected to the measured one as well, and the count
by unit stands in the run records.

The planned sizes, the corrected ones and the latest measured counts are
listed below.

============  =========  ==========  ==============================================
Level         Planned    Corrected   Measured
============  =========  ==========  ==============================================
gemm_tile     27,000     48,019      48,051 at synthesis with scan flops (R11)
gemm_engine   20,000     50,222      50,659 own cells at synthesis, 76,370 placed
                                     and routed (R37)
============  =========  ==========  ==============================================

3 Clocks and modes
==================

The design has two clocks and two modes.

============  ==========  ==========  ============================================
Clock         ``func``    ``shift``   Notes
============  ==========  ==========  ============================================
``clk``       889 ps      10 ns       main clock; setup uncertainty 27 ps, hold 8 ps
``ring_clk``  10 ns       10 ns       asynchronous to ``clk``; setup uncertainty 300 ps, hold 8 ps
============  ==========  ==========  ============================================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold at SS and FF. The SRAM views are typical only and carry a 10% derate. In
``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.

The two clocks meet only in the ring node's transfers, which are toggle
handshakes through two-flop synchronizers with the data held stable while a
request is open. Each is bounded by a maximum delay of one ``clk`` period in
the constraints, so that the held word settles before its request toggle can
be sampled.

4 Pipeline and latency
======================

Latency counts clock edges from the edge that captures a row's beat 1 in the
input register (for a replayed row, in the SRAM read register) to the edge
that transfers its last result beat with ``res_ready`` high. The
specification's limit is 17. The implemented pipeline takes 15, as the table
shows with beat 1 at edge 1.

=====  ==========================================================================
Edge   Stage
=====  ==========================================================================
0      input register, beat 0 (beat 1 at 1)
2      tile input register (beat 1)
3      products as sign, significand and exponent
4      fixed-point conversion and carry-save tree, 16 to 2
5      half-block sum of beat 1 (beat 0's half sum is held)
6      block sum in the tile output register
7      aligned sums in the center, after the spine wire
8-10   eight-way sum, normalization and rounding to FP32
12     checker sum in carry-save form
13     checker final addition and comparison with the bound
14     output register, beat 0, with status (beat 1 at 15)
16     last result beat transferred
=====  ==========================================================================

Every tile port is registered at the tile boundary, so the spine wires between
the tiles and the center get nearly a full cycle.

5 Floorplan
===========

5.1 Tile
--------

The tile is square at 58% utilization. Its signal and clock pins are on its
south edge, so that every copy faces the spine: the north row is placed R0
and the south row MX. Signals use M1 to M6, and the supply pins are on M6.

5.2 Engine
----------

The outline is 1.6 times as wide as it is tall. The tiles stand in two rows
of four, north and south of a horizontal spine, with channels between tiles of
at most 12 um. Data flows from west to east. The west band holds the act and
wgt pins, the input register and the replay buffer: four element SRAMs in a
row beside the north tiles, four beside the south tiles and the scale SRAM at
the spine, each R0 or MY with its M4 pin edge facing a channel of at least
10 um. The spine carries the activation and weight buses east and the block
sums to the center between tile columns 1 and 2. The east band holds the
output queue and the res pins. Clocks, resets, ring, ``fault_flag`` and scan
pins are on the north edge. Engine signals use M1 to M7.

5.3 Outline
-----------

The outline follows from the tile. The tile's 6,436 um2 of cells (scan flops
swapped in) at 58% utilization give a core of 11,088 um2, 105.30 um square,
and with a 1.08 um core margin a tile of 107.503 um square. The engine's
outline is then built from the tile and the SRAMs (16.72 by 84.00 um and
16.72 by 21.60 um), with x on the 0.432 um grid where the sites and the M3 and
M5 tracks meet and y on the 2.16 um grid of the rows and the M4 tracks.

========================================  ===================================  ==========
Dimension                                 Derivation                           Value (um)
========================================  ===================================  ==========
SRAM pin channel                          11.0 rounded up to the x grid        11.232
tile channel                              10.0 rounded up to the x grid        10.368
west band                                 3 pin channels and 4 SRAM widths     100.656
tile pitch                                tile and one tile channel            117.936
east band                                 20.0 rounded up to the x grid        20.304
die width                                 west band, 3 pitches, tile, east     582.336
die height                                width / 1.6, up to the y grid        365.040
north and south bands                     10.0 rounded up to the y grid        10.800
spine                                     height, bands and two tiles          127.937
========================================  ===================================  ==========

The die is 582.336 by 365.040 um (1.595:1), 212,576 um2. These sizes follow
the tile's count at the RTL freeze of section 10 and move with it.

6 Power and layers
==================

The engine's grid is an M8 and M9 mesh with M7 and M8 straps over the tiles
and M5 straps over the SRAMs to reach their M4 supply pins. The tiles have M6
supply pins. Static IR drop is within 3% per rail in total, split as 1.0%
inside a tile, fed at its M6 pins, and 2.0% in the engine, fed at its M9
pins, with each ``fakeram_256x128`` taken as 3 mW and the
``fakeram7_128x64`` as 1 mW. The split gives the tile its own, smaller share
because its grid is short and dense, while the engine's grid carries the
whole engine's current.

7 Scan and clock gating
=======================

Every register but the reset synchronizers is a scan flop. The tile has 8
chains. The engine has ``scan_in[15:0]`` and ``scan_out[15:0]``: chains 0 to
14 are ``clk`` chains, each through four or five tile chains and the engine's
own flops, and chain 15 holds the ``ring_clk`` flops. Clock gates are the
wrapped ICG cell with ``scan_en`` as its test enable. They gate the tile's
weight and check store (enabled only during a load), the tile and center
pipeline stages (by valid), the input register and the output queue.

8 Decisions on the second reading of the plan
=============================================

The second reading of the plan found six cases (S1 to S6 in the design
review). They are settled as follows, and the interface document states each
rule where it is seen.

1. ``act_ready`` falls in the cycle after ``wgt_valid`` is first seen, and
   ``wgt_ready`` rises only after every accepted row has retired, so a row and
   a panel are never accepted on one edge and a row uses one panel throughout.
2. A node forwards a frame it took with hop count 511, which no later node of
   a 512-engine ring can count down to 0.
3. Unchecked rows (a NaN operand or an infinite result) are left out of the
   running maxima of the bound.
4. Transfers after a ring reset are marked fresh and their toggle bits are
   adopted without action, and a repeated one-shot command is held until the
   previous toggle has been acknowledged.
5. Discarded rows neither count as misses nor complete a block, and the
   consecutive-miss counter advances once per failed block attempt.
6. A miss that no replay follows has its own outcome code, kept miss, and the
   receiver keeps that block's rows.

9 Clock trees
=============

Each level's tree is built from BUFx12 buffers in LVT, with wire estimates
on M5, and the flow constraints are read again after the tree so that every
port budget counts from the registers' mean clock arrival. The tree builder
balances the free registers against the gated branches with chains of delay
buffers, and a step after it removes delay buffers from a chain while its
registers stay later than the mean by more than half a buffer.

At the engine the tiles' clock pins are taken off the clock net before the
tree is built, so that the tree builder balances only the engine's
registers, clock gates and SRAMs. The tiles then get a trunk of their own
from the clock root: a buffer at the middle of the spine, one between each
pair of tile columns and one at each column, which drives the north and the
south tile's pin across the spine. Delay buffers at the root of the trunk
bring the tiles' registers (the pin arrival plus the middle of the shortest
and longest clock tree paths of the tile's timing views, 248 ps at SS and
153 ps at FF) to the mean arrival of the engine's ``clk`` registers.

Three steps follow the tree builder at the engine. Register clock pins more
than 60 um from their leaf buffer, such as the ring's port registers on the
far side of a tile, get a buffer of their own. Each leaf driver whose
registers arrive early against the 90th percentile of its clock's leaves
gets a chain of delay buffers, counted from both corners, which holds the
port registers inside the sign-off window of 5% of the period around the
mean. Each SRAM then gets a clock buffer of its own beside its clock pin,
fed from the first net up its branch that arrives 100 ps ahead of the input
register's mean, so that the SRAM is clocked at least 60 ps early. Its 50 ps
input hold is then met without buffer chains, and the read path to the far
tiles gains the same time.

The ``ring_clk`` pin lies on the north edge and the root of its tree in the
spine, so its root wire gets a buffer under the pin and a second halfway
down the nearest channel between north tiles.

Both levels end with a repair on the routed database. The design is
extracted with the platform's via resistances, repaired for slew, setup and
hold, and routed again around the placement of the unchanged cells. A net
whose loads are over the slew limit after extraction is split by position
into groups of 16 loads, each behind a buffer of its own.

10 RTL freeze
=============

The RTL is frozen at the release that carries this section. The tile's and
the engine's RTL change from here on only for a reason from a report, a
review or a failing test, given in the commit that makes the change. The
outline of section 5.3 follows the tile's count at the freeze (48,051 cells
synthesized, 6,436 um2 with scan flops).

The table lists the RTL changes made since the freeze, each with the report
that called for it.

=============================  ==============================================  ==================================
Change                         Reason                                          Behaviour
=============================  ==============================================  ==================================
Replay control: ``row_start``  Sign-off of run R14 missed setup by 37.8 ps     unchanged (equivalence check of
selects the next state last,   from ``act_valid`` into the replay control,     the old and new replay control,
in ``row_start_select``        where synthesis had folded ``row_start`` 11     284 points proved)
                               gates deep into the counters and compares
Center: every waiting single   The testbench case of two single injections     single injections meet at one row
injection is held as a bit     before one row: the row took only the second    (interface, section 7.2); the
mask of its tile and sum       command, with the fields that the target        timing of a command against the
                               registers held at that row                      rows is unchanged
=============================  ==============================================  ==================================

.. include:: spec/tile.rst

.. include:: spec/arithmetic.rst

.. include:: spec/protocol.rst

.. include:: spec/engine.rst

.. include:: spec/ring.rst
