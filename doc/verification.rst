.. =============================================================================
.. verification.rst : engine testbench runs and their coverage
.. =============================================================================

===========================
Wineberry-GEMM verification
===========================

1 Testbench
===========

The engine testbench ``gemm_engine_tb`` drives ``gemm_engine`` through its
ports alone and checks every result against the case sets that the reference
model writes into ``tests/cases/``. The eight tiles are tested where they
stand, inside the engine. The bench was written from the interface
specification and the specification's sections on arithmetic, the replay
protocol and the engine, and not from the RTL.

The bench is built by Verilator with ``--binary --timing``. It uses no DPI,
writes no file, overrides no parameter and reads no signal inside the engine.
``clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 10 ns,
with a random phase between them. Random choices come from ``$urandom``,
seeded by ``+seed``. A watchdog ends a run after 400 us of simulated time
(``+watchdog_us`` changes it), and every wait for traffic has its own limit,
so a hung engine ends with ``BENCH FAIL``. A run prints one line for every
failed check, a summary, and ``BENCH PASS`` as its last line only when no
check failed.

The units of the bench are listed below.

=========================  ====================================================
Module                     Function
=========================  ====================================================
``gemm_engine_tb``         clocks, resets, the engine and the twelve runs
``bench_pkg``              case sets, directed and exact rows, column and check-sum models, settings and counters
``activation_driver``      rows on the activation port, with gaps between and within rows
``weight_driver``          panels on the weight port
``result_receiver``        result port pace and the receiver's status rules
``ring_controller``        ring frames on ``ring_clk``, forwarding rules, ``ring_out`` looped to ``ring_in``
``scoreboard``             outcome and results of every kept row against the case set
``latency_monitor``        edges from beat 1 in to the last result beat of every row
=========================  ====================================================

2 Checks in every run
=====================

The following rules are checked at every edge of every run.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Source
   * - every kept row has the case set's outcome and results
     - arithmetic, section 6
   * - every row was accepted with its own set's panel
     - interface, section 4.2
   * - ``act_ready`` stays high between the two beats of a row
     - interface, section 3.2
   * - ``act_ready`` and ``wgt_ready`` are never high together
     - interface, section 4.2
   * - no row is accepted within 20 edges of a panel's last beat
     - interface, section 4.2
   * - ``wgt_ready`` does not fall without a transfer
     - interface, section 2
   * - ``act_ready`` falls without a transfer only after ``wgt_valid`` or a miss
     - interface, sections 2, 4.2, 6.1
   * - a waiting result beat and its status do not change
     - interface, section 5.3
   * - beat 0 status is ``{0, first, replayed, 0}``, beat 1 is ``{1, outcome}``
     - interface, section 5.1
   * - the first-row bit is set on row 0 of every block and of its replays
     - interface, section 5.1
   * - the replayed bit is set on exactly the re-issued rows
     - interface, section 5.1
   * - a discarded row comes only after a miss
     - replay protocol, section 2.5
   * - after a miss the next kept row is row 0 of the replay
     - replay protocol, section 2.5
   * - every accepted row is taken exactly once, in order
     - replay protocol, section 2.5
   * - latency at most 17 edges for every timed row, fresh or replayed
     - interface, section 5.2
   * - a replayed row leaves at least 15 edges after the earliest read of its
       beat 1
     - interface, section 5.2, engine, sections 3.2, 5.4 and 7
   * - ``act_ready``, ``wgt_ready``, ``res_valid``, ``fault_flag`` low 1 ps after ``rst_n`` falls and at every edge while it is low
     - interface, section 8
   * - valid bit of ``ring_out`` low during ``ring_rst_n`` and in the three cycles after its release
     - interface, sections 8, 8.2
   * - every frame is forwarded by the hop rule, and a read returns data
     - interface, section 7.1
   * - the bench's column model gives the results of every row of ``random``,
       ``tile_scales`` and ``workload`` before it is used (run ``directed``)
     - arithmetic, section 3
   * - the bench's check sum of every exact row equals its column sums
       (run ``directed``)
     - arithmetic, section 2.2

The receiver model names each result row by its position in the order of
acceptance. After a miss of row r, the discarded rows that follow are r + 1
onwards, and the replay starts at row 0 of r's block and re-issues every row
whose beat 0 was accepted up to the edge at which the miss left the engine.
A row is timed when the output queue has drained since the last cycle in
which a result beat waited for ``res_ready``, and no beat waited since.

A replayed row's latency counts from the edge at which the replay buffer's
read register takes its beat 1, which the ports do not show. The bench counts
from the earliest edge at which the specification lets that read take place,
which follows from what the ports show. The missed row takes its outcome 13
edges after its own beat 1 (engine, section 7). Beat 0 of the replay's first
row is read one edge after that at the earliest, at least two edges after the
last accepted beat (engine, section 3.2), and after the last read of an
earlier replay, whose half-read row keeps its beat 1 (engine, section 5.4).
The last accepted beat is beat 1 of the last row whose beat 0 was accepted by
the miss's edge. Each row of a replay is read two edges after the one before
it, and a replayed row that misses hands its own earliest edge on to its
replay. The true read can only come later, so the latency counted this way is
never below the true one, and a count of 17 or less shows the limit. Because
the buffer feeds the same pipeline as the input register, a count below 15
also fails (interface, section 5.2), since the buffer would then have read
earlier than the specification allows.

Fault injection inverts bit 47 of the check sum of the tile whose largest
column scale is the panel's largest. The results of such a row are exact, so
they are compared as well. In the random sets the activation scales lie
within 4 of 127, so the inverted bit is at least twice the bound in every
checked row (arithmetic, section 5). A row with a NaN activation scale is
unchecked and immune to injection, and the bench makes such rows from any
case by writing 8'hFF into one scale, which lets it choose the rows that an
injection can hit.

2.1 Directed rows
-----------------

The bench makes a tenth set, ``directed``, at run time. It uses the panel of
``random``, and its results come from the bench's own copy of the column
lanes (arithmetic, sections 2.1 and 3.1 to 3.3), which leaves NaN operands
out. The rows are listed below.

=======  =================================================================================
Rows     Contents
=======  =================================================================================
0 to 3   rows 0 to 3 of ``random`` with tile 0 zero and its activation scale 8'hFE
4        scales 127, exponent fields at most 3, and a field of 7 at byte 94 of beat 0
5        scales 127, exponent fields at most 7
6        scales 127, exponent fields at most 3
=======  =================================================================================

In rows 0 to 3 every other block lies at least 63 places below tile 0, so
each column sum is minus the count of negative block sums. The lane then
normalizes a sum of a few units, which needs a leading-zero count of 48 to 51.

Rows 4 and 6 are sent behind a single injection into bit 20 of the check sum
of the tile with the largest combined exponent. With every activation scale
at 127 the inverted bit weighs ``2^(4 - Amax) * B``, that is 2B at
``Amax = 3`` and B / 8 at ``Amax = 7`` (arithmetic, section 5). Byte 94 of
beat 0 is element 14 of block 5.

2.2 Exact rows
--------------

A fault-free row's difference ``D`` lies far inside the bound, so an error of
a few units in a check sum changes no outcome in the case sets. The eleventh
set, ``exact``, is made by the bench at run time with a panel of its own so
that ``D`` is known to the last unit. Its operands are listed below.

=========================  ===============================================================
Operand                    Values
=========================  ===============================================================
activation scales          127
column 0 scale             127 in every tile
other column scales        123 in every tile
weight elements            exponent fields 0 to 5, a quarter zero
activation elements        block 0 only, exponent fields 0 to 7 with one field of 7 in
                           every row, a quarter zero
=========================  ===============================================================

No step of the arithmetic then drops a bit. The check vector's shift of 4
acts on weights that are whole multiples of 2^-9, every block sits at its
lane's alignment exponent, the column sums stay below 2^24 and round exactly,
and the check sum stays below 2^28 units and fits the checker's 33-bit
mantissa.
``D`` is therefore exactly 0 (arithmetic, sections 2 to 4). The bench forms
each row's check sum from its own copy of the check vector (arithmetic,
section 2.2) and fails the set if it differs from the column sums.

The rows are sent with a persistent injection into bit 23 of the check sum of
tile 0 and a miss limit of 1. With ``Emax = 254`` and ``Amax = 7`` the bound
is ``B = 2`` and bit 23 weighs exactly B, so ``D`` is -B where that bit was 0
and +B where it was 1. The first passes and the second is a kept miss
(arithmetic, section 4.3, and interface, section 6.2), and the bench expects
that outcome in every row. A check sum of tile 0 that is too large by one
unit or more moves ``D`` below the end it sat on and changes the outcome. One
that is too small leaves the outcome as it was, so the rows rely on a faulty
bit raising the sum in some rows and lowering it in others. The set is drawn
afresh for each of eight panels of 16 rows, which varies the check vectors as
well as the rows.

Tile 0 is the copy in which the tile's sign-off draws its mutants, and the
eight copies are one RTL module.

3 Runs
======

The runs and their plusargs are listed in ``tb/runs.txt``. Each run is listed
below with what it adds to the checks of section 2.

.. list-table::
   :header-rows: 1
   :widths: 12 50 20 18

   * - Run
     - Checks
     - Covers
     - Status
   * - ``workload``
     - The 256 rows of ``workload`` back to back with ``res_ready`` high.
       Prints ``FIGURE cycles_per_row`` (from row 16 to the last row) and
       ``FIGURE latency_cycles`` (largest latency), and gives the activity
       for power.
     - throughput goal, latency limit
     - passes, 2.000 cycles per row, 15 edges
   * - ``operands``
     - Sets ``random`` and ``special``: NaN elements and scales, subnormal and
       zero results, the largest elements, overflow.
     - arithmetic, sections 1 to 4
     - passes
   * - ``stalls``
     - Gaps before rows and between beats with every row timed (R4), then
       random ``res_ready``, then ``res_ready`` held low until input stops,
       then every row timed again.
     - R4, interface 5.3
     - passes
   * - ``weights``
     - A load inside a block with rows waiting (they resume exactly 20 edges
       after the last beat), a load between blocks, ``tile_scales`` (R3), a
       panel with scales in the bytes of absent columns, two panels back to
       back, and ``wgt_valid`` raised on the edge of a beat 0 (that row uses
       the old panel, then ``second_panel``).
     - R3, interface 4.1, 4.2, 9
     - passes
   * - ``inject_once``
     - One injected row in a stream with gaps between beats: one miss,
       discarded rows, a replay, every row taken once, counters. Then an
       injection aimed at a chosen row and a load raised during its replay.
       Every row is timed, replayed rows included. Then single injections
       written 60 ns apart with no row flowing, each group followed by four
       exact rows: two commands (tiles 1 and 2, sums 0 and 1), a command and a
       plain write of other fields, a command and a ``ring_rst_n`` of the
       minimum length, one bit named twice, and a column of the second pass
       with one of the first. Row 0 must carry every named bit inverted once,
       with the fields of its own command, and rows 1 to 3 none.
     - acceptance, interface 5.2, 6.1, 7.2, 7.3, 9
     - passes
   * - ``inject_persistent``
     - A NaN row followed by two blocks and a load (R2). Persistent injection
       with limit 3 (two misses, then the flag and kept misses, R5), a clear
       with injection on (three misses again, R6), limit 1, and three blocks
       with NaN rows and a load after the flag (R2). Every row is timed,
       replayed rows included.
     - R2, R5, R6, acceptance, interface 5.2
     - passes
   * - ``nan_bound``
     - ``nan_block``: an injection aimed at row 4 after the NaN row 0 misses,
       and with limit 1 every checked row after row 0 is a kept miss.
     - arithmetic 4.2
     - passes
   * - ``resets``
     - ``rst_n`` for its minimum of 4 ``clk`` cycles in each of 20 cycles from
       beat 0 of a row and in each cycle of a panel load and its 20 settling
       cycles, valid held high, then an access in the first cycle after
       release (R7). ``ring_rst_n`` alone in traffic, once for 4 ``ring_clk``
       cycles and once for its minimum of one ``ring_clk`` cycle plus 4
       ``clk`` cycles (13.556 ns). A write during it and writes sampled at
       the first and second ``ring_clk`` edges after the release are lost,
       and a read sampled at the third edge returns the reset value of the
       miss limit. 24 trials from random traffic, started just after a write
       of the miss limit and a clear, six of each kind: both resets with
       ``rst_n`` released first, ``rst_n`` alone, both with ``ring_rst_n``
       released first, and ``ring_rst_n`` alone. Each reset is held for its
       minimum, and every release of ``ring_rst_n`` is followed by the same
       three frames.
     - R7, interface 8, 9
     - passes
   * - ``crossings``
     - ``rst_n`` after 2 to 5 ring writes: the first row sees the ring's limit
       and injection (R8). ``rst_n`` in each of 64 ``clk`` cycles after a ring
       load, with the configuration and with a once command pending (adopted
       without action). A clear and a once command each written twice in
       adjacent ring cycles (two actions). Then 408 resets at their minimum
       lengths: ``ring_rst_n`` alone, and with ``rst_n`` released before or
       after it, each started 0.1 ns after a ring load and after the ``clk``
       side's answer to it, delayed by 0 to 67 ``clk`` periods (two round
       trips). Before each reset the ring holds limit 1 and a persistent
       injection, both toggles are set, ``fault_flag`` is high and exact
       rows flow. After ``ring_rst_n`` alone, every row whose beat 1 is
       taken by the seventh ``clk`` edge after the release is a kept miss,
       and ``fault_flag`` does not fall. After both resets, the rows that
       left before ``rst_n`` fell are kept misses. In every case the rows
       from 40 ``clk`` cycles after the release pass with exact results, so
       no clear or single injection came from the toggles of the first
       transfers, and the three frames of ``resets`` follow the release. The
       edges of the loads and answers are derived as listed in section 6.
     - R8, interface 7.3, 8.2, 8.3
     - passes
   * - ``ring``
     - Reset values, read-back of every field, unused addresses, writes to
       read-only registers, a frame for another node, injections without
       effect (sum 5, bits beyond a sum), status and counters under
       injection, counters across ``ring_rst_n``, replay pending while the
       receiver stalls, and two chained nodes (hop 1 taken on the second
       pass, a taken once command acts once). Status and miss count read
       at the third and fourth edges after ``ring_rst_n``, which come before
       the second transfer, read 0 while the miss count is not 0.
     - interface 7.1, 7.2
     - passes
   * - ``directed``
     - The three range sets with injection off (R1). Discarded rows neither
       counted nor completing a block (limit 2, one miss then a kept miss).
       Kept misses after the flag. Counterexamples P1a and P1b of the replay
       protocol. The directed rows of section 2.1: sums of a few units,
       row 4 first in its block passes the injection, row 6 after row 5 in
       one block passes it, and row 6 first in a block after row 5 misses
       it and passes its replay. The exact rows of section 2.2 on both ends
       of the pass range.
     - R1, P1a, P1b, interface 6.2, arithmetic 2.2, 3.3, 4.2, 4.3
     - passes
   * - ``mixed``
     - 24 rounds of random rows, gaps, receiver stalls, once commands, loads,
       panel changes, ``rst_n`` and ``ring_rst_n``.
     - all of section 2
     - passes

P1b is run with persistent injection on a block in which only row 0 is
checked. Row 0 misses, the replay re-issues it, input resumes, and the
replayed row 0 misses again with ``wgt_valid`` raised in between, as the
replay protocol's table asks. The limit of 3 then turns the third miss into
a kept miss, which lets the load go ahead after exactly two replays.

4 Status
========

The status in section 3 was measured with the case sets in ``tests/cases/``
at two columns per tile, the value of ``COLUMNS`` in this release, at commit
17b111d. Every run passes, and the twelve runs take about 3.5 s together on
the RTL. Seven runs time 514 replayed rows, and every one of them counts
exactly 15 edges, as every timed fresh row does.

5 Mutants without a port effect
===============================

Three mutants of the sign-off draws change no value at the engine's ports, so
no test of this bench can catch them. They are listed below with the reason.

============================================  ==================================================================
Mutant                                        Reason
============================================  ==================================================================
first-row base of the running exponent        The bound exponent is ``max(Emax + Amax - 260, -145)`` with
at 4 instead of 0 (``row_checker``)           ``Amax <= 15``. A base of 4 changes ``Emax`` only when it is below
                                              4, where the floor gives -145 either way, and a later row that
                                              raises ``Emax`` above 4 gives the same maximum from either base.
product valid of tile 4 held high             The tree and the half and block sums then reload on idle cycles,
(``gemm_tile``)                               from whatever the distribution bus holds (the input register loads
                                              whenever ``act_ready`` is high). Each extra sum beat reaches the
                                              tile output register after the center has taken the real one, and
                                              the next row's sum replaces it before the center reads again. With
                                              two columns the center reads the tile's valid and phase only in
                                              assertions.
output register enable of tile 0 held         The register then also loads in cycles in which ``sum_valid`` is
high (``gemm_tile``, ``u_output_gate``)       low. Its input in those cycles is the phase-1 word, which is zero
                                              at two columns, and the register already holds that word after
                                              the second sum beat of every row. It holds another word in such a
                                              cycle only after a ``rst`` that arrives with ``block_valid`` high,
                                              or from power-up, and the next row's phase-0 word overwrites it
                                              before the center reads. At two columns the center's aligners
                                              load the tile's sums only at stage 5 of its own row schedule,
                                              when both versions hold that row's phase-0 word, and ``rst``
                                              clears the schedule together with the tiles. The change is seen
                                              at the tile's own ``sum_data`` port, which the engine's bench
                                              cannot reach.
============================================  ==================================================================

6 Not tested
============

The following points are not tested by the bench.

* The edge at which the replay buffer reads a replayed row. The bench times
  such a row from the earliest edge that the specification allows (section
  2), which bounds its latency from above.
* Saturation of the miss and replay counts at 16'hFFFF, which needs 65,535
  misses.
* The value read from bits that the register table does not list (miss limit
  [15:4], fault injection [7:6]). The bench prints them only.
* The edges at which the ring side loads a transfer and the ``clk`` side
  answers it. The ports do not show them, so the bench derives them from
  its own release of ``ring_rst_n``, with the first load at the third
  ``ring_clk`` edge, a load at every third edge after it and the answer at
  the third ``clk`` edge after a load (ring node, sections 4.1 and 5.1).
* Clock ratios other than the functional one. Every run uses a ``clk``
  period of 0.889 ns and a ``ring_clk`` period of 10 ns, with a random phase
  between them, and the reset sweep of ``crossings`` relies on these clocks.
* Metastability. A synchronizer stage in the simulation always takes its
  input at the first edge, so the extra edge that a metastable stage adds is
  never seen.
* A reset shorter than its minimum.
* The power-up reset at its minimum length. Every run starts with both resets
  low together for 45 to 55 ns from the simulator's two-state initial
  values. The four-state check of section 8 holds both at the minimum from
  an unknown state.
* Injection into sum 3 with two columns per tile.
* Scan shift, which has its own simulation.
* The engine on a netlist, apart from the acceptance run of section 9. The
  same runs serve the sign-off command's gate-level check.

7 Specification points
======================

The bench takes the following readings where the specification leaves room.

* The interface's rule that a ready output is never taken back without a
  transfer is read together with section 4.2, which lowers ``act_ready`` after
  ``wgt_valid``, and section 6.1, which stops input on a miss. A fall of
  ``act_ready`` with neither is a failure.
* The consecutive-miss counter is 4 bits and saturates at 15 (interface 6.2,
  engine 5.3), also after the flag has risen. The replay protocol's section
  2.4 says that it saturates at the limit, which the bench does not follow.
* ``wgt_valid`` is held from the scale beat to the last beat, as decision D11
  of the replay protocol requires of the sender.

8 Own checks on the layout
==========================

The sign-off command judges each level on its own. The checks below cover
what it leaves out. Each has a self-test that must see it fail on a bad
input, and each fails when an input file, a report section or a tool is
missing. ``make signoff`` runs them on the final databases, and CI runs the
self-tests and the tile's scan and reset checks on the placed tile.

======================  ==========================================================  ================================================
Script                  Check                                                       Bad input of the self-test
======================  ==========================================================  ================================================
``scan_flush.py``       traces every chain from ``scan_in`` to ``scan_out``         a chain with one SI tied low, a chain with one
                        through cells and tile macros, flushes patterns through it  SE tied low
                        in Icarus in shift mode, holds chains 0 to 14 (engine) and
                        0 to 7 (tile) within 10% of their mean
``reset_xcheck.py``     four-state simulation through reset; no control output      a control output's flop fed back on itself
                        unknown afterwards
``flat_timing.py``      the engine with every tile copy's netlist and SPEF, SS and  missing or empty SPEF, missing tile netlist, a
                        FF, func and shift; clock arrival at every register group   clock pin off the tree, an unclocked register
                        scan enable's latest arrival at every SE pin, shift, SS,    40 inverters on a tile's ``scan_en``, a tile
                        against the shift period less the scan budget               without scan flops, a period that differs from
                                                                                    the limits file
``vt_share.py``         SLVT cells at most 25% of each level's standard cells       a netlist and a database with 30% SLVT
``ir_budget.py``        the tile's and the engine's static drop added per rail      made-up reports at 3.1%, unparsed figures, a
                        against 3% of the supply                                    missing rail
``channels.py``         tile channels at most 12 um, SRAM pin channels at least 10  a tile moved 4 um and an SRAM moved 2 um
                        um, the tile's placed utilization
``check_floorplan.py``  pin sides, macro orientation, keep-outs and routing layers  the floorplan case under ``tests/cases/``
======================  ==========================================================  ================================================

9 Acceptance run
================

``make acceptance`` (``scripts/acceptance.py``) runs the bench's
``acceptance`` test on the RTL and on the final netlists, the engine's with
the eight tiles' netlists, in zero-delay Verilator simulation. The test
sends ``workload`` rows with a single injection, a block that fails twice, a
NaN row ahead of an injected one with a weight load requested during the
replay, a persistent injection up to the set count, and the same single and
persistent injections under random ``res_ready`` with ``res_ready`` held low
during a replay. The script reads the bench's log and checks on its own
that every timed row, fresh and replayed, meets the latency limit of the
limits file (``bench_latency_cycles``), that every result and status is
right, and that ``fault_flag`` rises 13 edges after beat 1 of the row whose
failed attempt reaches the set count (inside a window behind a
``res_ready`` stall). Rows behind a ``res_ready`` stall are not held to the
limit, since the interface defines latency with the output queue empty.
The RTL is run at miss limits 3 and 5, the netlists at 3. The self-test
fails on a limit of 14, a set count off by one in either direction, and
five edited copies of a passing log.

The scan flops, clock gates and reset synchronizer flops of the netlists
are replaced by simple models that the script writes: with the kit's
models, Verilator let a flop behind a clock gate take the new value of an
ungated flop in the same cycle.

The engine's scan flush keeps only the cells on clock, scan-enable and scan
paths by default, since with ``scan_en`` high the flops ignore their functional
inputs.
