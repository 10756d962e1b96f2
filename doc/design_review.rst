=====================================
Wineberry-GEMM engine: design review
=====================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Findings R1 to R11 came from that review, and
findings S1 to S6 from a second reading of the plan. Each row gives the failing
case, its severity, the fix now in the specification and the test or run that
covers it. Bench runs are named by their plusargs, as listed in the
specification's verification section.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the ends of the FP32 range a fault-free row misses: results overflow
       to infinity or round to zero while the check sum stays finite.
     - serious
     - A row with an infinite result is unchecked. The check sum keeps a
       10-bit exponent and is not rounded to FP32. The bound has a floor of
       2^-150 for each result.
     - bench run ``test=directed`` with the three ``range_ends`` case sets
   * - R2
     - Rows that never pass hold a buffer half, and the weight load, for ever.
     - serious
     - A row retires when it has left the checker and no replay of its block
       is pending, whatever its outcome.
     - bench run ``test=inject_persistent``; replay protocol models
   * - R3
     - The eight tile copies cannot tell which scale bytes are theirs.
     - serious
     - The engine puts each tile's own four scale bytes on that tile's
       ``wgt_data[31:0]`` during the scale beat.
     - bench run ``test=weights`` with the ``tile_scales`` case set
   * - R4
     - A pause between a row's two beats adds to the latency.
     - minor
     - Latency is counted from the capture of beat 1.
     - bench run ``test=stalls``
   * - R5
     - The miss that reaches the limit discards rows that are never resent.
     - serious
     - That miss neither stops input nor discards rows. It is reported as
       kept miss.
     - bench run ``test=inject_persistent``; replay protocol models
   * - R6
     - After a clear, a flag set on equality never rises again.
     - serious
     - The clear also zeroes the counter, which saturates, and the flag is
       set at or above the limit.
     - bench run ``test=inject_persistent``
   * - R7
     - A port takes a beat as ``rst_n`` takes hold, and the engine restarts
       with a partial panel or in mid-row.
     - serious
     - Ready and valid outputs are forced low by the asynchronously asserted
       reset, the panel is invalid after ``rst_n``, and senders restart at a
       row and panel boundary.
     - bench run ``test=resets``
   * - R8
     - After ``rst_n`` the configuration depends on the parity of past ring
       writes.
     - serious
     - The ring side repeats the transfer continuously, one-shot commands are
       toggles adopted without action after a reset, and ``act_ready`` waits
       for the first transfer.
     - bench run ``test=crossings``
   * - R9
     - The checker stage does not fit one cycle at SS.
     - serious
     - A 64-bit window with a sticky bit, a carry-save register, and the final
       addition and comparison in the next stage.
     - worst checker path at placement, in the run records
   * - R10
     - The engine's own logic exceeds 20,000 cells.
     - serious
     - No center input register, early SRAM clocks instead of hold buffer
       chains, a budget by unit.
     - trial synthesis of ``gemm_engine`` counted by unit, in the run records
   * - R11
     - Four columns cannot reach 27,000 cells as planned.
     - serious
     - Products are registered as sign, significand and exponent, and weight
       beats are interleaved by tile so that four shared units build the
       check vector.
     - trial synthesis of ``gemm_tile`` counted by module, in the run records
   * - S1
     - An idle engine accepts a row and a new panel's scale beat on one edge,
       and the row is computed with old elements and new scales.
     - serious
     - ``act_ready`` falls the cycle after ``wgt_valid`` is seen, and
       ``wgt_ready`` rises only after every accepted row has retired. The two
       are never high together.
     - bench run ``test=weights``; replay protocol models
   * - S2
     - A ring read reply is taken again by every later engine.
     - serious
     - A node forwards the frame it took with hop count 511.
     - bench run ``test=ring`` (the engine chained with itself)
   * - S3
     - One NaN row raises the bound of the rest of its block by up to 2^128.
     - serious
     - Unchecked rows are left out of the running maxima of the bound.
     - bench run ``test=nan_bound``; reference model
   * - S4
     - A ring reset alone makes the main side act on stale toggle bits, and
       two clear writes in adjacent ring cycles cancel.
     - serious
     - Transfers after a ring reset are marked fresh and adopted without
       action, and a repeated command waits for the previous toggle's
       acknowledge.
     - bench run ``test=crossings``
   * - S5
     - Discarded rows complete a block and clear the miss counter, so a
       permanent fault replays for ever without raising the flag.
     - serious
     - Discarded rows neither count as misses nor complete a block. The
       counter advances once per failed attempt.
     - bench run ``test=directed``; replay protocol models
   * - S6
     - The receiver cannot tell a miss that will be replayed from one that
       will not.
     - serious
     - A miss with no replay has its own outcome code, kept miss, and the
       receiver keeps that block's rows.
     - bench run ``test=inject_persistent``
