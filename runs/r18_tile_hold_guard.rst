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

The input registers sit at the tile's mean clock arrival at both corners
(``act_data_q`` +1.1 ps at SS and -1.7 ps at FF, each register taken midway
between early and late arrival, measured on R18's final database and SPEF
in one session a corner). The offsets in the reports come from the checks
themselves. Setup compares the late arrival of the reference register with
the early arrival of the capture register, and hold the reverse, over two
clock paths that share only the clock port.

==============================================  =====================  =====================
Part                                            setup at SS            hold at FF
==============================================  =====================  =====================
offset seen by the check                        -43.7 ps               +20.9 ps
early and late spread of the two clock paths    42.8 ps                23.3 ps
of which the clock port's driving cell          13.7 ps                4.2 ps
==============================================  =====================  =====================

The rest of the spread is the 5% derate on clock paths of about 290 ps (SS)
and 165 ps (FF). The input path thus has about 135 ps at SS for setup, and
hold at FF asks about 30 ps of it. The worst setup path, ``act_data[87]``,
still carries a hold buffer of the clock tree stage (``hold7170``, 26 ps at
SS) while its hold slack is 37 ps at FF.

Two changes were measured on the routed database outside the flow. Without
``set_driving_cell`` on the clock port (``[all_inputs -no_clocks]``), the
worst input paths read setup +4.5 ps at SS and hold +4.6 ps at FF. With the
balance chain's delay stages after the first as BUFx2 instead of BUFx12,
hold at FF reads +8.0 ps and setup at SS -8.9 ps. Neither went through the
flow or sign-off.

The own scan flush of the final netlist passed 10 of 10 items (chains 0
to 7 within 0.6% of their mean) and the reset check 2 of 2.

4 Not checked
=============

No other setting of the two margins was tried. The engine was not yet
built on these views when this record was written.
