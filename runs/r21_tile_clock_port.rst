=================================================
R21: tile without a driving cell on its clock port
=================================================

R18 left the tile 3.5 ps short of setup on one input-port path. A helper
had traced the input window on R18's final database: the driving cell that
the constraints put on every input, the clock port included, adds 13.7 ps
at SS and 4.2 ps at FF to the clock paths, which the early and late paths
do not share and for which no reconvergence credit is given (R18,
section 3). In the engine the tile's clock pin is driven by the engine's
tree, so the constraints were changed to leave the clock port out
(``set_driving_cell ... [all_inputs -no_clocks]``, commit ab66775).

The tile was built in a separate clone with its own build folder, so that
the engine's build, which uses R18's tile views, stayed as it was. The
build began at the netlist step, from R18's synthesis (``make tile
NUM_CORES=4``).

1 Trial
=======

A first build with the constraint change, before it was committed (commit
630a1cc with the change in the work tree), was judged by ``signoff run
signoff/gemm_tile.toml -j 4 --only slack,clocks``:

==============================  ==================  =====================
Figure (sign-off)               R18                 R21 trial
==============================  ==================  =====================
setup WNS, func, SS             -3.5 ps             +12.6 ps
hold WNS, worst corner          +0.2 ps at FF       +1.6 ps
clocks                          10 of 10 passed     10 of 10 passed
==============================  ==================  =====================

The command reported that nothing failed under the pending row of the
tile's slack. The repair on the routed database read setup -3.02 ps and
hold -3.03 ps in the flow's extraction before the repair, and +0.85 ps and
-2.49 ps after it (the flow's constraints, which time scan enable).

2 Build at commit ab66775
=========================

The change was committed (ab66775) and the tile built again in the clone
from the netlist step, with the same thread count. The repair on the
routed database read the trial's figures to the digit, and the tile's LEF
was unchanged. ``signoff run signoff/gemm_tile.toml -j 3 --record`` on
that build was stopped by hand after 21 of its checks, for the reason
below; of them, slack failed only because the pending row of R18's miss
still stood (setup +12.6 ps at SS, hold +1.6 ps at FF, as in the trial),
and placement, size, structure, design, LVS, grid, equivalence, routing,
crossings, RTL, parasitics, electrical, corners and power passed. The
tile's scan flush passed 10 of 10 items, the reset check 2 of 2, and its
SLVT share is 0.50% (255 of 51,014 cells).

3 Constraint check
==================

A CI dry run on a clean clone of ab66775 failed its early tile check:
sign-off's constraint check asks for a driving cell on every input, for
both edges, min and max, and the clock port now had none::

  FAIL  sdc          18 of 20 items passed
          fail driver/func: clk: no set_driving_cell for both edges, min and max
          fail driver/shift: clk: no set_driving_cell for both edges, min and max

So the change fails sign-off, and it was taken back (commit 8781fa7), with
R18's tile in the build again; the early tile check then passed. The
clone's build is kept outside the project. A driving cell on the clock
port that matches the buffer of the engine's tree that drives the tile's
clock pin would keep the check and give the clock paths a smaller unshared
delay than ``BUFx2_ASAP7_75t_R``; it was not built.
