=================================================
R17: tile repaired on its routed database
=================================================

The tile was built again from global routing with the repair stage of
``flow/lib/eco.tcl`` (commit 690d2b4, 8 threads), which until now ran at the
engine only. Its sign-off had one open item since R11: 25 to 37 scan-enable
pins over the 0.32 ns slew limit. The flow had never seen them.

.. image:: pictures/tile_routed_r17.png
   :width: 480

1 Cause
=======

The technology LEF gives the cut layers no resistance, so the flow's
extraction left every via at zero ohms, while sign-off's extraction gives
them the platform's values (17.2 ohms for V1 to V3). The scan-enable net
``net4135`` drives 83 SE pins from one BUFx24 over M1 and M2, and nearly all
of its resistance is in the pin vias. With the cut resistances set before
extraction, the flow reads the same pins as sign-off (R11's routed tile)::

  sign-off, SS   wgt_data_q[7]$_DFF_P_/SE   0.354 ns  (limit 0.32)
  flow, SS       wgt_data_q[7]$_DFF_P_/SE   353.96 ps (limit 320.00)   25 pins

``repair_design`` judges a net by its own wire estimate and left the net as
it was, so the repair stage now splits every net with a load over the limit
into groups of 16 loads by position, each behind a BUFx4f at its centre.
Long wires are also broken at 100 um.

2 Result
========

The stage split ``net4135`` into six groups, inserted 5 wire buffers and
277 hold buffers, and routed the tile again from fresh guides. The table
gives sign-off's figures (``signoff run signoff/gemm_tile.toml -j 6
--record``) against R11.

=====================================  =====================  ======================
Figure                                 R11                    R17
=====================================  =====================  ======================
slew pins over 0.32 ns, SS / FF        25 / 37                0 / 0
setup WNS, func, SS                    +7.9 ps                -23.3 ps (7 endpoints)
hold WNS, worst corner                 +1.7 ps                +1.8 ps at FF
mutants                                80% (open)             96.7%, passed
static IR drop, VDD                    0.283%                 0.285%
routing, DRC, LVS                      passed                 passed
power, workload at TT                  21.5 mW                21.6 mW
=====================================  =====================  ======================

The run ended with SIGNOFF FAIL: 24 checks passed, and slack and
electrical failed. Electrical failed only because the pending row of R11's
slew miss was still listed while nothing failed under it; the row is now
removed, and the setup miss has a row of its own.

The new setup misses are input-port paths, such as ``act_data[95]`` to
``act_data_q[95]``, where the repair put a second hold buffer (``hold7165``,
23 ps) in front of the input buffer. The flow repairs hold to a margin of
8 ps, and these paths already had +1.8 ps at sign-off, so the buffers bought
nothing at sign-off and cost the input budget. A smaller hold margin for the
repair, or setup repair after hold on the input paths, is the next change.

The own scan flush of the final netlist passed 10 of 10 items (chains 0 to
7 within 0.6% of their mean), and the reset check 2 of 2.

3 Not checked
=============

The engine was not rebuilt on this tile, so the tile's new views (with setup
taken at a 100 ps input edge and a 100 ps slew limit on every data input,
commit 01ed619) have not been used by an engine run. The flow's own figures
after the repair (setup -17.2 ps, hold -4.7 ps) count the scan-enable paths
that sign-off holds constant.
