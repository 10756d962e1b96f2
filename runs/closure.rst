===============================================
Closure notes: the engine's path to sign-off
===============================================

These notes keep the account of the closure work up to R37 that the README
carried before it was made short. Each item names the runs whose records
hold its figures. Items that a later run changed are marked in the run
table and in the R40 record.

The items stand as they were written after R37. The misses that are still
open stand in ``signoff/pending`` and in the README.

- The engine has no sign-off pass from a clean build. R37's three misses
  and their fixes stand in ``signoff/pending``. The fixes were run on R36's
  layout (R38: the swap stage, signed off; only the clock slew, which R38
  keeps from R36's tree, failed, once the tile's run stood in its folder)
  and to global routing (R39: the clock tree stage), not in a clean
  build. The slew stage's fix (tile bus pins found by
  exact name) has not been run. The next step is ``make signoff`` at HEAD.
- A clean build of the engine gives the same databases in the same
  folder (R35 and R37, up to the repair round) but another global
  placement than the project's build (R35 record), so R33's closure did
  not carry over; the cause was not traced (found after R37: the
  engine's placement stamp did not hash the tile's views, R40 record,
  section 2). Its repair round's
  incremental route stops on a pin without an access point (DRT-1231 at
  ``u_checker/kept_results[30]/D``), and the full route that follows stays
  at 389 violations until the slew stage's full route clears them (R36,
  R37). The pin's cell and its neighbours keep their places through the
  round; how the incremental route treats the kept wires there was not
  traced.
- The engine closed on stages after routing (R32, R33). A slew stage
  (``flow/lib/eco_slew.tcl``) buffers the one long wire left over the limit
  and routes every net again in its guides, since routing the split net
  alone stopped on a pin without an access point (DRT-1231). Threshold
  swaps (``flow/lib/eco_swap.tcl``) then take early clock leaves and one
  tile clock buffer to RVT and fix setup and hold with data cells; they
  move no cell and no wire. A swap's guard reads every pin of the cell,
  and the drivers of loads over their slew limit take faster twins last
  (commit 9811ec9, R38). The repair round before them still reads the
  routing stage's written constraints, whose port delays count from a
  register some 50 ps before the routed mean clock arrival at SS, so it
  sees input paths about 50 ps better than sign-off does (R31 record;
  the engine's rounds read the constraints afresh from commit e04184e);
  the swaps read the constraints afresh. ``flow/lib/eco_slew.tcl`` repeats
  the repair round's routing steps from ``flow/lib/eco.tcl``, which was not
  changed because the tile's repair stage hashes it, and the swaps'
  loading steps from ``flow/lib/eco_swap.tcl``.
- The clock tree stage balances the gated trees' leaves on the mean of
  both corners, which left them 45 to 55 ps early at SS (R31); the fix is
  the swap stage's, not the tree's. R26's trial that moves the clock
  gates to their registers (branch ``r26-clock-gate-place``) was not routed.
- Flat timing across both levels (``scripts/flat_timing.py``, R37) misses
  setup by 8.4 ps at SS on 3 paths from tile outputs into the center
  (``u_tile_0/sum_data[83]`` to ``u_center/column_rows[308]``), which the
  engine's sign-off on the tile's Liberty view reads at +5.5 ps or better
  (not traced), and hold by 2.6 ps at FF on 4 endpoints inside tiles 6,
  7, 3 and 2 (``u_beat_select/beat_weights[48]`` to ``wgt_data_q[105]``),
  where the tile's own sign-off reads +3.3 ps. It reads the register
  clock skew of the whole clock at 184.0 ps at SS against its 40 ps; in
  R31's layout the engine's far leaf buffers set most of it (R32 probe),
  and R37's spread was not read. R33's flat run had setup met (+7.5 ps)
  and hold -2.5 ps.
- The limit that adds 3.0 mW to each SRAM's own Liberty power overstates
  the specification's 3 mW per SRAM. The engine's IR check passes with it
  (R20, R25, R28), so no pending row carries it.
- The engine's mutant check passes with two survivors (R20, R25, R28,
  R30 to R32). No test can kill either, and each is proved equivalent by
  k-induction on the RTL with zero-delay clocks (``formal/``, ``make
  formal``). One is a constant bit in the row checker's ``base_exponent``.
  The other, in the control set, is ``u_tile_4.product_valid`` stuck at 1
  (``rtl/tile/gemm_tile.sv``, line 135): its extra tree loads reach no
  output because the engine never sends an idle cycle at phase 0 inside
  a row, which a second proof shows on the units that drive the tiles'
  inputs. That proof holds at ``COLUMNS`` = 2 with ``scan_en`` low. A third
  proof shows that the center's registers fed by the tile sums load only
  at the end of a ``stage[5]`` cycle; that the tile miter's ``stage`` matches
  the center's from the first reset edge is read from the RTL, not
  proved. The self-test of each proof script feeds every guard before
  the proof, and every check of a SymbiYosys task's outcome (through a
  stub ``sby``), a bad input and fails unless it is rejected.
- The tile is 1.8 times its planned size and the engine's own logic about
  2.5 times, with ``COLUMNS`` at 2, the value nearest the plan.
