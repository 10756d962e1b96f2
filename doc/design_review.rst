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

2 Later findings
================

The findings below came from reading the runs, records, constraints and
scripts after R37 (``make signoff`` from a clean checkout of commit
3ce86e2). Each was measured on R37's databases or in a run of its own before
its fix. Runs are named as in the run table.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The engine built in the project's build folder and in a clean
       checkout gave two placements (R35, R37), so closure on one did not
       carry to the other.
     - serious
     - The engine's placement stamp did not hash the tile's timing views,
       which timing-driven global placement reads, so the project's build
       kept a placement made on older views. The floorplan and placement
       stamps now hash them. The folder is not a cause: two fresh folders
       of 25 and 58 characters gave R37's files to the MD5 sum through
       ``3_place.odb``.
     - reproducibility probe and R40 (R40 record, section 2)
   * - L2
     - The engine's clock tree stage inserted 11,966 hold buffers (R37).
       2,449 of them stood on scan inputs, between flops under different
       leaf buffers, and 9,173 on D pins behind the west input ports.
     - serious
     - The scan chains are put in the order of the built tree. On R37's
       placement the scan-input buffers fell to 81 and the total to 10,016
       (R41 trial). The west-input buffers remain: hold there counts from
       the reference register's early clock arrival to the capture
       register's late one, and needs a minimum input delay derived from
       the activation buffer's launch, which the specification does not
       yet give.
     - R41 trial at the clock tree stage and global routing; west inputs
       open
   * - L3
     - Timing on the tile's Liberty views read +8.7 ps on
       ``u_tile_0/sum_data[83]`` to ``u_center/column_rows[308]`` (the
       engine's sign-off read +5.5 ps or better) where flat timing read
       -8.4 ps at SS, and the tile's own sign-off read
       hold +4.1 ps inside the tile where flat timing read -2.6 ps at FF.
     - serious
     - Traced on R37's databases. The views' clock-to-output arcs assume
       an ideal edge at the tile's clock pin, where the engine delivers
       62 to 126 ps, which hides 18.1 ps of the setup path. The tile's
       constraints drive its clock port with BUFx8, so its own hold
       analysis sees a sharper edge and a capture branch 5 ps ahead of
       the engine's case. The fix (views indexed by the clock pin's edge,
       setup and hold values with the tile's derates, a 160 ps clock edge
       and a 14 ps hold uncertainty in the tile's constraints) needs a
       tile rebuild and was not run.
     - flat timing script (R37 probe); open
   * - L4
     - The repair round after routing read port delays from the routing
       stage's written SDC, counted from another reference than
       sign-off's.
     - minor
     - The engine's rounds read the constraints from the clock tree on
       after the extraction, and the SPEF for each corner by name. On
       R37's routed database this moved ``res_ready`` to the output gate
       from +8.5 ps to +19.0 ps and ``res_valid`` from +105.6 ps to
       +95.2 ps. The tile's rounds still read the routing stage's SDC,
       since a change there needs a tile rebuild and its sign-off.
     - R40 (engine); tile open
   * - L5
     - The repair round's incremental route stopped on a pin without an
       access point (DRT-1231, ``u_checker/kept_results[30]/D``), and the
       full route that followed stayed at 389 violations until the slew
       stage routed every net again (R37).
     - minor
     - Not traced.
     - open (R40 record, section 3)
   * - L6
     - Scan enable was timed in no mode at sign-off.
     - minor
     - The flat timing script times it in the shift session at SS, against
       the shift period less the scan budget. R37's databases read 837.9 ps
       against 5,000 ps.
     - flat timing script and its self-test
   * - L7
     - CI took 34 to 48 minutes against the 20-minute aim.
     - minor
     - CI runs in three lanes side by side. A dry run on six shared
       processors took 23 minutes.
     - CI dry runs (R40 record, section 5)
   * - L8
     - The planned sizes stood as misses after the specification had
       corrected them.
     - minor
     - The size rows left the pending list, and the specification lists
       the planned, corrected and measured counts.
     - specification, section 2
