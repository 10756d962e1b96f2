.. ============================================================================
.. ring.rst : ring node, clock-domain transfers and resets
.. ============================================================================

====================================
Ring node, transfers and resets
====================================

1 Design
========

The ring node ``ring_node`` is the engine's register ring stop. It takes one
32-bit frame per ``ring_clk`` cycle, serves the frames addressed to it, and
forwards every frame one cycle later. The ring registers live in the
``ring_clk`` domain. Their values cross to the ``clk`` domain, and the engine
status crosses back, over one toggle handshake that repeats without pause.
Frame format, register map and reset values are those of the interface
specification (Wineberry-GEMM engine: interface, section 7). This section
gives the implementation that verification needs: the transferred words, the
handshake, the delays and the minimum reset lengths.

The node contains the following modules.

===================  ==========================================================
Module               Contents
===================  ==========================================================
``ring_node``        ring reset synchronizer, frame decode, frame register
``ring_registers``   miss limit and fault injection registers, read multiplexer
``config_transfer``  command queues, handshake, configuration word both sides
``status_transfer``  status holding register and its ``ring_clk`` copy
===================  ==========================================================

2 Ports
=======

The ports below are those that the engine connects. All ``cfg_*`` outputs are
registers in the ``clk`` domain, and the ``sts_*`` inputs are sampled in it.

===========================  ===  =====  ============  ===================================================
Port                         Dir  Width  Clock         Function
===========================  ===  =====  ============  ===================================================
``ring_clk``                 in   1                    ring clock
``ring_rst_n``               in   1      async         ring reset, synchronized inside
``ring_in``                  in   32     ``ring_clk``  frame from the previous node
``ring_out``                 out  32     ``ring_clk``  frame to the next node, registered
``clk``                      in   1                    main clock
``rst``                      in   1      ``clk``       synchronous reset from the engine, active high
``scan_en``                  in   1      shift mode    test enable of the four clock gates
``cfg_valid``                out  1      ``clk``       a complete word has arrived since ``rst``
``cfg_miss_limit``           out  4      ``clk``       miss limit
``cfg_clear_flag``           out  1      ``clk``       one-cycle pulse per clear command
``cfg_inject_persistent``    out  1      ``clk``       persistent injection
``cfg_inject_once``          out  1      ``clk``       one-cycle pulse per single injection
``cfg_inject_tile``          out  3      ``clk``       injection tile
``cfg_inject_sum``           out  3      ``clk``       injection sum
``cfg_inject_bit``           out  6      ``clk``       injection bit
``sts_fault_flag``           in   1      ``clk``       status register bit 0
``sts_replay_active``        in   1      ``clk``       status register bit 1
``sts_consecutive_misses``   in   4      ``clk``       status register bits 7:4
``sts_miss_count``           in   16     ``clk``       miss count register
``sts_replay_count``         in   16     ``clk``       replay count register
===========================  ===  =====  ============  ===================================================

3 Frames
========

A valid frame with hop count 0 is served: a write updates the addressed
register, a read replaces the data field with the register value, and the
frame leaves with hop count 511. Every other valid frame leaves with its hop
count reduced by one, and an invalid frame leaves unchanged. Only the valid
bit of the frame register is reset. ``ring_out[31]`` is the registered valid
bit ANDed with the synchronized ring reset, so it falls as soon as
``ring_rst_n`` is asserted.

The one-shot commands are the clear bit of the control register (address
0x01, bit 0) and the once bit of the fault injection register (address 0x03,
bit 14). A write of the injection register with bit 14 set updates the
injection fields and also starts a single injection.

4 Transfer
==========

4.1 Handshake
-------------

One request toggle runs from ``ring_clk`` to ``clk`` and one acknowledge
toggle back, each through a two-flop synchronizer. Both directions use it.

1. The ring side loads the configuration word into its holding register and
   inverts the request at one edge of ``ring_clk``. It does so whenever the
   synchronized acknowledge equals the request and the ring reset is not
   asserted.
2. The ``clk`` side copies the synchronized request into the acknowledge on
   every edge, also while ``rst`` is asserted. On an edge where the two differ
   it loads the status word into its holding register and, unless ``rst`` is
   asserted, captures the configuration word.
3. The ring side sees the acknowledge equal to the request, copies the status
   word into its status registers and loads the next configuration word at the
   same edge. The status word is skipped on the first load after a ring reset,
   because the word that it answers may predate the reset.

Each holding register is stable from its load until the other side has
taken it, because the other side takes it only under the synchronized toggle
and the next load waits for the answer. No holding register is reset. The
request is reset to 0 by the ring reset, and the acknowledge has no reset
because it always follows the request.

4.2 Configuration word
----------------------

The configuration word is 20 bits wide.

=======  =================  ===============================================
Bits     Field              Source
=======  =================  ===============================================
3:0      miss limit         miss limit register [3:0]
9:4      injection bit      fault injection register [5:0]
12:10    injection sum      fault injection register [10:8]
15:13    injection tile     fault injection register [13:11]
16       persistent         fault injection register [15]
17       once toggle        inverted once per single injection
18       clear toggle       inverted once per clear command
19       fresh              first word after a ring reset
=======  =================  ===============================================

4.3 Status word
---------------

The status word is 38 bits wide and is sampled from the ``sts_*`` inputs.

=======  ==========================
Bits     Field
=======  ==========================
0        ``sts_fault_flag``
1        ``sts_replay_active``
5:2      ``sts_consecutive_misses``
21:6     ``sts_miss_count``
37:22    ``sts_replay_count``
=======  ==========================

4.4 One-shot commands
---------------------

The ``clk`` side acts on a change of a toggle between two words it has
captured, so each word carries at most one command of each kind. A written
command waits in a two-bit queue of its kind and inverts its toggle at the next
load that is not fresh. Up to three commands of one kind can wait. A fourth,
written while three wait, is merged with them. Two writes therefore always
give two pulses. The rules are these:

* A fresh word carries both toggles as 0, because the holding register has no
  reset, and inverts none.
* The ``clk`` side adopts the toggles of a fresh word, and of the first word it
  captures after ``rst``, without a pulse.
* A command whose word is acknowledged while ``rst`` is asserted is dropped.
  So is a command that rides in the first word after ``rst``. This can happen
  only if the command is written within one round trip (4.5) of the end of
  ``rst``.
* A pulse comes one ``clk`` cycle after the word's fields are updated. A
  single injection uses the injection fields of the word that carries it. A
  later write of the injection register, made before the command leaves its
  queue, therefore changes the fields that it uses.

4.5 Delays
----------

Let Tr be the ``ring_clk`` period and Tc the ``clk`` period. A toggle is used
by the destination at the latest at its fourth edge after the change. These
edges are the first sample, one more if the first stage goes metastable, the
second stage and the edge that acts. A leg therefore takes at most 4 Tc into
``clk`` and 4 Tr into ``ring_clk``. The table gives the bounds, with their
values at the functional clocks (Tr = 10 ns, Tc = 0.889 ns) and in shift mode
(both 10 ns). Loads fall on ``ring_clk`` edges, so a ring-side figure rounds up
to whole cycles.

=====================================================  ===============  ==============  ===========
Delay                                                  Bound            Functional      Shift
=====================================================  ===============  ==============  ===========
round trip, load to load                               4 Tr + 4 Tc      4 ring cycles   8 cycles
write (ring edge) to the ``cfg_*`` value               4 Tr + 8 Tc      47.1 ns         12 cycles
command write to its pulse                             4 Tr + 9 Tc      48.0 ns         13 cycles
each further waiting command                           + 4 Tr + 4 Tc    + 43.6 ns       + 8 cycles
age of a status value read over the ring               8 Tr + 4 Tc      83.6 ns         12 cycles
``ring_rst_n`` release to the reset values at ``clk``  3 Tr + 4 Tc      33.6 ns         7 cycles
``ring_rst_n`` release to fresh status                 7 Tr + 4 Tc      73.6 ns         11 cycles
``rst`` release to ``cfg_valid``                       4 Tr + 4 Tc      43.6 ns         8 cycles
=====================================================  ===============  ==============  ===========

At the functional clocks every bound lies within the specification's 16
``ring_clk`` cycles. The write bound stays within 16 cycles for Tc up to 1.5 Tr.

5 Resets
========

5.1 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously through the ``reset_sync``
synchronizer and released at the second ``ring_clk`` edge after it rises. The node then
serves the frame that it samples at the third edge, which is the frame driven
in the cycle after the second edge, and its first valid output follows that
edge. Frames sampled at earlier edges are lost. The ring registers and the
command queues take their reset values, and the status registers read 0 until
the second word after the release. The ``clk`` side keeps the values it holds
until the fresh word arrives.

A ring reset can meet a transfer whose request is at 1. The request falls at
the first ``ring_clk`` edge inside the reset, and the ``clk`` side may still
capture the open word and answer both edges of the request. That word is
stable and genuine, so the ``clk`` side can raise ``cfg_valid`` or act on one
of its commands during the reset. The ring side must not load again until the
answers have settled. It loads at the earliest at the third edge after the
release, using the level that its first synchronizer stage sampled at the
first edge. The answers settle at most 4 Tc after the request falls, and the
request falls at most Tr after the assertion. This gives the minimum length
of ``ring_rst_n``:

   ``ring_rst_n`` low for at least Tr + 4 Tc, which is 13.6 ns or 2 ``ring_clk``
   cycles at the functional clocks, and 5 cycles in shift mode.

The reset synchronizer itself accepts any pulse that clears its flops,
because it holds the node in reset for two edges after the release.

5.2 Main reset
--------------

``rst`` holds the captured configuration at its reset values (limit 3,
injection off), ``cfg_valid`` and both pulses at 0, and the first-word marker
at 1. The handshake keeps running through ``rst``, so the ring side neither
waits nor repeats a word, and status words are still taken. The node needs
``rst`` high on at least 3 consecutive ``clk`` edges. These edges flush the
request synchronizer and the acknowledge, so that the first capture after
``rst`` follows a real change of the request. Through the engine's reset
synchronizer and its distribution register, ``rst_n`` held low across one
``clk`` edge gives these 3 edges.

5.3 Both resets and power-up
----------------------------

From an unknown state the holding registers and the request are undefined.
Both resets must then be asserted together, with both clocks running, and
each held for at least Tr + 4 Tc. The ring side clears the request at its
first edge in reset, and ``rst`` must last until that change has passed the
``clk`` side. Otherwise the ``clk`` side can capture the undefined holding
register as a first word. After both releases, in either order, the first word
is fresh and every output is defined.

6 Verification
==============

6.1 Engine testbench
--------------------

The node is verified inside the engine by the engine testbench
(Wineberry-GEMM verification, section 3), which reaches it only through the
engine ports. Every run uses a ``clk`` period of 0.889 ns and a ``ring_clk``
period of 10 ns, with the first ``ring_clk`` edge placed by the seed between
6 and 10 ns. The testbench's ring controller drives one frame per
``ring_clk`` cycle on ``ring_in`` and checks every frame on ``ring_out``
against the hop rule. In its loop mode ``ring_out`` is fed back to
``ring_in``, so that a frame passes the node twice, as it would pass two
nodes in a chain. The ``cfg_*`` outputs are not visible, and their effect is
seen in the outcome of rows: the miss limit and the injection in misses,
kept misses and results, a clear in the fall of ``fault_flag``.

The runs that exercise the node are listed below.

===============  ===========================================================================
Run              Node behaviour checked
===============  ===========================================================================
``ring``         reset values, every field, unused addresses, read-only registers, a frame
                 for a later node, status and counters under injection, status read 0 at
                 the third and fourth edges after ``ring_rst_n``, hop 1 taken on the
                 second pass of the loop, and a once command that passes the node again
                 after it was taken
``resets``       ``ring_rst_n`` alone in traffic for 4 cycles and for Tr + 4 Tc, and each
                 reset alone or both together at their minimum lengths from random
                 traffic just after ring writes
``crossings``    ``rst_n`` after 2 to 5 writes and in each of 64 ``clk`` cycles after a
                 load, commands written twice in adjacent ring cycles, and the reset
                 sweep below
``inject_once``  single injections that meet at one row, one of them followed by a
                 ``ring_rst_n`` of Tr + 4 Tc
``mixed``        ``rst_n`` and ``ring_rst_n`` in random traffic with once commands
===============  ===========================================================================

In the reset sweep ``ring_rst_n`` is held for Tr + 4 Tc, alone and together
with ``rst_n`` held for 4 Tc and released before or after it. Its start is
stepped by Tc across 68 ``clk`` periods, two round trips of the handshake,
once from a ring-side load and once from the ``clk`` side's answer. The
ports do not show these edges, so the testbench derives them from its
release of ``ring_rst_n`` by 4.1 and 5.1: the first load at the third edge,
a load at every third edge after it, and the answer at the third ``clk``
edge after a load. Before each reset the ring holds limit 1 and a persistent
injection, both toggles are set on both sides, and ``fault_flag`` is high.
After ``ring_rst_n`` alone, the rows that reach the aligners before a word
from after the release can arrive must still see the injection, and
``fault_flag`` must not fall. In every case the rows from 3 Tr + 4 Tc and two
``clk`` edges after the release must pass with exact results, which a single
injection into the reset fields would change. After every release of
``ring_rst_n``, writes sampled at the first and second edges are lost and a
read at the third edge returns the reset value.

6.2 Four-state reset check
--------------------------

``scripts/reset_xcheck.py`` simulates the engine in Icarus with four-state
values, on the RTL or on the latest netlist. Both resets are asserted
together 1 ps after time 0 and held for Tr + 4 Tc (13.556 ns), with ``clk``
at 889 ps, ``ring_clk`` at 10 ns with its first edge at 8.137 ns, ``ring_in``
at 0 and ``res_ready`` high. Both are released together, and ``act_ready``,
``wgt_ready``, ``res_valid``, ``fault_flag`` and every bit of ``ring_out``
must be known at every ``clk`` cycle for 100 ns after the release. Each reset
alone is not simulated there.

6.3 Not simulated
-----------------

No other clock ratio is simulated, neither the reverse or equal ratios nor
shift mode, and no reset shorter than its minimum. Metastability is not
simulated either. Each synchronizer stage takes its input at the first edge,
so the extra edge that 4.5 allows for a metastable stage never occurs. The
bounds of 4.5 are checked only as far as rows show them. The stability of
each holding register while it is taken, and the settling that 5.1 requires,
rest on the derivations above.
