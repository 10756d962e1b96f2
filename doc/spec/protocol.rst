.. ============================================================================
.. protocol.rst : replay protocol rules and their model checking
.. ============================================================================

==========================
Replay protocol
==========================

1 Design
========

A row that misses its check marks its 64-row output block, and the engine
replays the block from the replay buffer while input stalls. The buffer has
two halves, each owned by one block. The rules below decide when input stops
and resumes, which rows are re-issued, when a half and the weight panel may
change, and what the receiver sees. They were checked with two Murphi models
before the replay control RTL was written: ``murphi/replay_protocol.m``
models the units as messages, and ``murphi/replay_pipeline.m`` models the
pipeline and its tables cycle by cycle. ``make model`` runs both.

2 Rules
=======

2.1 Normal operation
--------------------

Rows are accepted in two beats. A block opens with its first row, in the half
that does not hold the newest block, and closes after its 64th row or when a
weight load is first seen. Every row leaves the checker with one outcome and
enters the output queue. A row is accepted only when the output queue has room
for it and for every row ahead of it, and the replay obeys the same condition.

2.2 Miss and replay
-------------------

A miss with ``fault_flag`` low, below the miss limit, stops input.
``act_ready`` falls after the second beat of a row in progress, and that row
is accepted. Every row behind the miss, the row in progress included, leaves
marked discarded. The replay starts once no row is in progress and
``act_ready`` is low, because the SRAM is single-port. It reads the failed
block from row 0, then every accepted row of the next block, in order, and
input resumes after the last of them. A miss in a replayed row starts the
replay again from row 0 of that row's block. A read that was under way in the
cycle of a miss is abandoned.

2.3 Retirement
--------------

A row is retired when its latest copy has left the checker with an outcome
other than discarded, and no replay of its block is pending. A replay of a
block is pending from its miss until the replay issues the block's row 0. A
half is reused only once its block has closed and every row of it has retired.
``wgt_ready`` rises once no row is in progress and every accepted row has
retired.

Note that a discarded row does not retire. This differs from the rule first
proposed, which retired a row whatever its outcome. Counterexample P1 in
section 5 shows the fault.

2.4 Consecutive misses and the fault flag
-----------------------------------------

The counter advances once per failed block attempt, at its first miss, and
saturates at 15. It clears when a block attempt completes with no miss.
An attempt completes when its block has closed and every row of the attempt
has left the checker with an outcome other than discarded. A block closed by a
weight load after its rows have left completes at the close. When a miss takes
the counter to the limit, ``fault_flag`` rises and that miss is a kept miss.
While the flag is high every miss is a kept miss and no row is discarded. A
ring clear lowers the flag and sets the counter to 0.

2.5 Receiver
------------

The receiver holds the rows of the open block until the first row of the next
block arrives with an outcome other than discarded. It follows these rules,
and every other result is an error in both models:

* pass, unchecked and kept miss rows are kept in order,
* a miss drops every row of the block since its first row, the missed row included,
* after a miss only discarded rows may arrive, until row 0 of the replay arrives with the first-row and replayed bits set,
* a discarded row with no miss ahead of it is an error.

3 Models
========

3.1 Sizes and run times
-----------------------

Both models run at the sizes in the following table. The output queue also
bounds the rows in flight, and it is deeper than a block so that a half can be
wanted while rows of its block are still in flight. Run times are those of the
generated verifiers on 4 threads, compiled with ``-O2 -mcx16``.

=========================  ===================  ===================
Size                       ``replay_protocol``  ``replay_pipeline``
=========================  ===================  ===================
Rows per block             2                    2
Rows sent                  6                    6
Weight loads               2                    1
Weight beats per load      2                    2
Output queue rows          4                    4
Pipeline stages            (none)               5
Miss limit                 2                    2
States                     689,733              791,652
Rules fired                1,946,085            5,752,756
Run time                   4 s                  51 s
=========================  ===================  ===================

Further sizes were run by editing the constants. No error was found in any of
them.

=========================  ===================================================  ==========  ========
Model                      Sizes changed from the table above                   States      Time
=========================  ===================================================  ==========  ========
``replay_protocol``        3 rows per block, 7 rows                              1,155,008   8 s
``replay_protocol``        5 rows, 1 load, queue of 3, miss limit 1             4,430       0 s
``replay_protocol``        queue of 3, miss limit 3                             202,567     1 s
``replay_pipeline``        5 rows, miss limit 1                                 35,837      2 s
``replay_pipeline``        5 rows                                               507,636     33 s
=========================  ===================================================  ==========  ========

3.2 Checks
----------

Both models check the following properties.

============  ================================================================
Property      Check
============  ================================================================
Ownership     a new block is never opened in a half while a row of its old block is in flight, and a replay read returns the row that the replay expects
Data          every kept row was computed with the panel in force when it was first accepted, and no row is issued while a panel is loading
Order         the receiver takes every row exactly once, in order, following the rules of section 2.5
Deadlock      from every reachable state, a state is reachable in which every row has been sent and taken and every weight load done
Handshake     ``act_ready`` and ``wgt_ready`` are never high together, the rows held never exceed the output queue, and the SRAM is never read and written in one cycle
============  ================================================================

The deadlock property is a Rumur ``liveness`` property. The checker outcome is
chosen freely at every row, so the property means that input can always
resume, not that it resumes under every sequence of misses.

The checks were shown to fire by editing the models. A half reused on close
alone gives "half reused while a row of its block is in flight" in both
models. A row in progress, or a row entering the pipeline in the cycle of a
miss, that is not discarded gives an assertion in each model. A replay that
stops after the failed block gives a deadlock in ``replay_protocol``.

3.3 What each model leaves out
------------------------------

``replay_protocol`` takes a whole row in one checker step and a whole result
in one receiver step. It has no clock, so the registered ``act_ready`` is
shown only as a step in which ``wgt_valid`` is high and not yet seen.

``replay_pipeline`` has five stages from the input register to the checker
instead of thirteen, so at most three rows are in the pipeline. It moves
result beats at one per cycle and checks no latency. A panel is usable in the
cycle after its last beat, without the wait for the check vectors.

Neither model contains resets, the arithmetic, fault injection or the ring
crossing. The ring clear acts at once, and in the cycle model after the
checker when both occur in one cycle. An unchecked row stands for every
row with a NaN operand or an infinite result.

4 Decisions
===========

The following points were left open by the rules and were decided while the
models were written.

===  ==========================================================================
No.  Decision
===  ==========================================================================
D1   A discarded row does not retire. Its copy re-issued by the replay retires in its place (fix for P1).
D2   The replay issues a row only when the output queue has room for it and every row ahead of it.
D3   The replay waits until no row is in progress and ``act_ready`` is low, so that an SRAM read never meets a write.
D4   A miss in the cycle in which beat 1 of a row is accepted discards that row. A replay read under way in that cycle is abandoned, and the replay restarts in the next cycle.
D5   A replay of a block is pending from its miss until the replay issues the block's row 0.
D6   An attempt completes when its closed block has every row of the attempt checked with an outcome other than discarded. A block closed by a weight load completes at the close when its rows have already left.
D7   A ring clear also forgets the miss of every open attempt, so the next miss counts from zero and, below the limit, is replayed. The receiver then drops the block, kept rows included.
D8   With ``fault_flag`` high the counter still advances at the first kept miss of an attempt, and still clears on an attempt with no miss. The flag stays high.
D9   The first-row bit is set on row 0 of every block, original or replayed. The receiver commits a block when the first row of the next block arrives with an outcome other than discarded, or at the end of traffic.
D10  A block opens only with its first row, and a weight load closes the open block only if it holds a row.
D11  ``wgt_valid`` stays high from the scale beat until the last beat of the panel.
===  ==========================================================================

5 Counterexamples
=================

The models found one fault in the rules, in two forms. Each run is given by
the model, the constant ``DISCARD_RETIRES`` set to true, and the assertion it
stops on. ``make -C murphi counterexamples`` reproduces P1 in both models.

P1a (``replay_protocol``, 1,493 states). Rows 0 and 1 fill block A in half 0.
Beat 0 of row 2 opens block B in half 1, and the weight request is seen,
which closes B. Row 0 misses, so rows 1 and 2 are discarded and A is replayed.
The replay issues row 0 and the queue is then full. Rows 1 and 2 leave as
discarded and retire, because the replay of A is no longer pending and B has
none. Row 0 passes, so every accepted row is retired and the weight load
starts. The receiver frees a place and the replay issues row 1 in the middle
of the load. In ``replay_pipeline`` (5,185 states) the same happens in 16
cycles. Row 2 is accepted in the cycle in which ``wgt_valid`` is first seen,
row 0 misses two cycles later, and ``res_ready`` stays low until the queue is
full. Row 0 of the replay passes in cycle 14, ``wgt_ready`` rises, and row 1
of the replay is issued in cycle 16 during the load.

P1b (``replay_protocol`` with ``wgt_ready`` also waiting for the replay to
finish, 23,996 states). Row 0 of block A misses and is replayed, and input
resumes with row 1. Ring clears set the counter back to 0 after each miss, because the
model's limit is 2. The replayed row 0 misses, so row 1 is discarded and the
replay issues rows 0 and 1 again. The discarded copy of row 1 leaves after the
new copy was issued and clears its retirement, so the weight load starts with
row 1 in flight. Row 1 then misses and is replayed during the load.

P1b shows that holding ``wgt_ready`` until the replay finishes does not fix
P1 alone, because the two copies of a row share one retirement entry. The
smallest change that removes both forms is D1, and with it both models pass.

The bench tests that cover these cases are given in the following table.

.. list-table:: Counterexample tests
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Case
     - Bench test
   * - P1a
     - a weight load requested while the replay still has discarded rows of
       the next block to re-issue
     - one injected miss on the last rows of a block with the next block's
       rows in flight, ``wgt_valid`` raised on the edge of the next block's
       beat 0, ``res_ready`` low until the queue is full and then random;
       ``wgt_ready`` must stay low until every replayed row has left the
       checker, and every row must carry its own panel's results
   * - P1b
     - a replayed row misses again after input has resumed, with a weight
       load pending
     - a once-injected miss, then a second once-injected miss on row 0 of the
       replay after new rows are accepted, ``wgt_valid`` raised in between;
       as P1a, and the block must be replayed twice before the load starts
