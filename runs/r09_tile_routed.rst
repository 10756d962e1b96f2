==========================================
R09: tile routed and signed off, first pass
==========================================

The tile was carried from its clock tree (R08, 5 ps hold margin) through
global and detailed routing to GDS (``make tile-gds``, 8 threads, commit
77e4f6a), and ``signoff run signoff/gemm_tile.toml`` was run on it in full.

.. image:: pictures/tile_routed_r09.png
   :width: 320

1 Routing
=========

Global routing found no overflow, with M2 and M3 the busiest layers::

  Layer   Resource  Demand   Usage (%)   Overflow
  M2      280719    129485   46.13%      0
  M3      397527    164088   41.28%      0
  M4      304874     53032   17.39%      0
  Total   1463198   368498   25.18%      0

Repair after global routing met setup with its 10 ps margin (+10.4 ps) and
added 70 hold buffers. Detailed routing took 12 minutes and ended with no
violations (``[INFO DRT-0199] Number of violations = 0``); the whole run from
the tree to GDS took 18 minutes.

2 Sign-off
==========

The figures below are the sign-off command's, from its own extraction.

================================  ==============
Figure                            Value
================================  ==============
setup WNS, func, SS               +13.6 ps
hold WNS, func, FF                -1.6 ps (3 endpoints)
clock latency, SS                 306 ps
clock skew                        33.5 ps
cells placed                      50,542
utilization                       60.6%
static IR drop                    0.31% (limit 1.0%)
power, workload                   21.5 mW
DRC                               0
================================  ==============

The misses were:

- hold at FF on three inputs (``act_data[95]`` to ``act_data_q[95]``, worst
  -1.6 ps), which the 5 ps margin of the flow left just short;
- the gate-level runs from the third random start, which stopped at time 0
  on the center's schedule assertion (``center_reduction.sv:72``) before
  reset had acted;
- every other failing check failed only on a stale row of signoff/pending
  that named the unrouted tile.

The own scan trace then found that the chain stitch left a net named
``scan_out[i]`` behind at the engine, and eight dangling tie cells in the
tile.

3 Changes
=========

The hold margin goes to 8 ps, the stitch renames the net it leaves and
removes the ties (commit 92651f0), and the schedule assertions wait for the
first reset (commit 1c4fc1f). The tile is rebuilt from synthesis with these
in R11.
