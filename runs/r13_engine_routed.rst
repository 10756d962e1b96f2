=======================================
R13: engine routed and signed off, first pass
=======================================

The engine was routed on the clock tree of R12 with the tile of R11 as a
hard macro (``make engine-gds``, 8 threads, commit 78fea55), and
``signoff run signoff/gemm_engine.toml --record`` was run on it in full. The
project's own checks were run on the final databases of both levels.

.. image:: pictures/engine_routed_r13.png
   :width: 480

1 Routing
=========

Timing repair after global routing worked through 4,241 failing endpoints,
most of them scan-enable pins, at about a hundred iterations a minute with
the worst slack fixed at -214.1 ps (``u_tile_0/scan_en``). It was stopped
after 810 iterations, and the engine was routed on the clock tree's repair
alone (``SKIP_INCREMENTAL_REPAIR``). Global routing found no overflow (12.7%
of the capacity used, M2 the busiest at 21.6%), and detailed routing ended
with no violations. The run from global routing to GDS took 39 minutes.

2 Sign-off
==========

The sign-off figures below are the command's own, from its extraction, with
the tile timed by its Liberty views. The flat figures are from
``scripts/flat_timing.py``, with every tile copy's netlist and SPEF.

====================================  ===================================
Figure                                Value
====================================  ===================================
setup WNS, func, SS                   -153.9 ps (835 of 15,144 endpoints)
setup TNS, func, SS                   -27.1 ns
hold WNS, SS and FF                   -93.4 and -77.0 ps
flat setup and hold WNS, SS           -153.9 and -92.4 ps
register clock insertion, SS (flat)   621 to 848 ps, skew 226.7 ps
SRAM clock insertion, SS (flat)       613 to 717 ps
static IR drop                        2.32% VDD, 2.30% VSS (limit 2.0%)
SLVT share                            1.57% (own check)
router violations after routing      0
DRC (sign-off)                        0, on 437 of the die's 2,183 windows
power, workload at TT                 260.1 mW
cells placed                          67,572 (50,537 at synthesis)
gate-level runs                       24 of 24
====================================  ===================================

Sign-off passed 24 checks, among them DRC (the deck ran on 437 of the
die's 2,183 windows), LVS, equivalence, the gate-level runs and the mutants,
and failed five: slack, clocks, electrical, IR drop and levels (the tile's
own run says FAIL).

The worst setup path runs from ``u_center/inject_armed`` to
``u_center/column_rows[1]``, and the center's paths make up most of the 835.
The hold misses run from the replay control's counters into the ring's status
words, where the status transfer's register is clocked later than its
sources. The clock check found 792 of 1,464 port registers more than 44.5 ps
from the mean arrival, and the electrical check 361 pins over the slew limit
at SS, most of them port buffers, which no repair after global routing saw.

3 Own checks
============

The scan trace of the final engine first stopped in chain 8 after 2,338
flops, at a flop whose output reaches the next scan input through a chain of
hold buffers longer than the trace's limit of 16 cells. With the limit at 64
(commit c4c3189), all 16 chains traced and flushed in shift mode, at 2,702 to
2,765 flops for chains 0 to 14 (within 1.4% of their mean) and 115 for chain
15, with no flop left out (18 passed, 0 failed, 963 s of simulation). The
reset check passed (5 of 5 control outputs known). The channels, SLVT share,
floorplan settings and summed IR drop (2.60% on VDD, 2.58% on VSS, limit 3%)
passed.

4 Next work
===========

The engine's tree must be balanced before timing can close. The gated
branches spread over 100 ps and the free registers over 220 ps, against
tiles whose clock pins spread over 150 ps. A tree built from the tiles'
clock pins and the registers' groups together, with repair after global
routing limited to functional endpoints (the scan enable taken out of the
flow's timing), is the next run. The scripted repair on the routed database
(R11) is needed for the last hold and slew misses.
