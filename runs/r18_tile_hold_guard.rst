=================================================
R18: tile repaired with a hold guard
=================================================

The tile was built again from global routing (``make tile NUM_CORES=8``, at
commit 1948432) with the hold step of the repair on the routed database given margins of
its own: hold repaired to 2 ps, and no hold buffer on a path with less than
35 ps of setup slack in the repair's estimate (``ECO_HOLD_SLACK_MARGIN`` and
``ECO_SETUP_GUARD`` in the tile's settings, read by ``flow/lib/eco.tcl``).
Sign-off: ``signoff run signoff/gemm_tile.toml -j 6 --record``.

.. image:: pictures/tile_routed_r18.png
   :width: 480

1 Cause
=======

In R17 the hold step inserted 277 buffers, and sign-off then missed setup
by 23.3 ps on 7 input-port paths. Two things in the repair's log explain it:

- The repair runs without estimated parasitics (EST-0027: "no estimated
  parasitics. Using wire load models"), so the wires of new nets cost
  nothing in its estimate. Its setup guard of 10 ps held in that estimate,
  and the flow's own extraction after the route read -17.2 ps, 27 ps lower.
- The hold margin of 8 ps is the clock tree stage's margin, and the clock
  tree stage had already met it: sign-off read +1.7 ps at FF in R11, before
  any repair on the routed database.

2 Result
========

The hold step found 41 endpoints under 2 ps (311 under 8 ps in R17) and
inserted 13 buffers; the guard left ``act_data_q[72]`` at -2.75 ps in the
flow's estimate. With 5 wire buffers and 6 split buffers, 24 cells were new
or resized.

==================================  =====================  =====================
Figure (sign-off)                   R17                    R18
==================================  =====================  =====================
setup WNS, func, SS                 -23.3 ps (7 endpoints)  -3.5 ps (1 endpoint)
hold WNS, worst corner              +1.8 ps at FF          +0.2 ps at FF
slew pins over the limit            0                      0
cell area                           6,753.4 um2            6,734.2 um2
wire length                         217,040 um             215,287 um
power, workload at TT               21.6 mW                21.5 mW
routing, DRC, LVS, IR, mutants      passed                 passed
==================================  =====================  =====================

SIGNOFF OPEN: 25 checks passed and slack stays open under its pending row.

The flow's extraction after the route reads setup -1.6 ps and hold
-10.0 ps; both worst paths start at ``scan_en``, which sign-off holds
constant in both modes. Its worst data input in hold is
``act_data_q[98]`` at -4.2 ps at SS, where sign-off reads at least +0.2 ps.

Worst setup path at SS (excerpt of sign-off's ``timing/func/SS/setup.rpt``)::

  0.9784 ^ input external delay (0.650 ns from column_weights[164]/CLK at 0.328 ns)
  1.0138 ^ hold7170/Y (BUFx2_ASAP7_75t_L)   hold buffer of the clock tree stage
  1.0564 ^ input786/Y (BUFx2_ASAP7_75t_L)   10.1 fF
  1.1096 ^ wire7158/Y (BUFx2_ASAP7_75t_SL)
  1.1169 ^ act_data_q[87]$_DFF_P_/D          required 1.1134, slack -0.0035

3 Cause of what remains
=======================

The input registers' clock runs through a chain of five delay buffers from
the clock balance. Against the reference register that sign-off picks at the
mean arrival, the input registers are 44 ps early at SS and 21 ps late at FF.
Setup at SS thus leaves the input path about 134 ps, and hold at FF asks it
for about 30 ps, so the tile's input paths sit between the two limits with
little room: 0.2 ps of hold at FF and -3.5 ps of setup at SS. A balance that
holds the input registers at the mean at both corners, rather than on
average, is the change that would open the window; it means a new clock tree
for the tile and was not made in this run.

The own scan flush of the final netlist passed 10 of 10 items (chains 0
to 7 within 0.6% of their mean) and the reset check 2 of 2.

4 Not checked
=============

No other setting of the two margins was tried. The engine was not yet
built on these views when this record was written.
