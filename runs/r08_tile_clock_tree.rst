=================================
R08: tile clock tree and its hold
=================================

The tile's clock tree was built on the placed tile of R03 (``make tile-cts``,
8 threads): BUFx12 buffers in LVT, wire estimates on M5, and the flow
constraints read again after the tree so that the port budgets count from
the registers' mean clock arrival.

1 Hold margin
=============

The first tree was repaired with a 15 ps hold margin. Port budgets have no
minimum input delay, and the 5% derates alone part the early launch from the
late capture by about 32 ps on 320 ps of insertion, so every input failed
hold. Repair put up to seven BUFx2 on each input, and the same inputs then
missed setup after legalization::

  [INFO RSZ-0046] Found 2349 endpoints with hold violations.
  final |       0 |     123 |            0 |    +5.0% |  -3.391 |  -3.391 | ...
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack max -73.97
  Startpoint: wgt_data[40] (input port clocked by clk)

The tree builder had also put six delay buffers ahead of the free registers
(the port registers among them) to balance them against the gated branches,
and left them 18 ps (SS) and 10 ps (FF) after the mean. A step after the
tree (flow/lib/clock_balance.tcl) now removes delay buffers from a chain
while its registers stay later than the mean by more than half a buffer;
here it removed one.

===================  ============  ============  ============
Figure               margin 15     margin 5      margin 8 (R11)
===================  ============  ============  ============
setup WNS at SS      -74.0 ps      -4.5 ps       see R11
hold WNS             +2.4 ps       +4.9 ps
hold repair area     +5.0%         +2.2% (1,971)
legalized HPWL       +11%          +2%
===================  ============  ============  ============

2 Tree
======

The tree reaches all 4,420 register clock pins. By the project's own
clock_tree_report.tcl on the tree's database, with estimated parasitics at
SS, insertion runs from 305.0 to 343.1 ps (mean 319.3 ps), a skew of 38.1 ps
between the registers. The tile's slow timing view gives 237 ps (min) to
283 ps (max) of clock tree path with derates.

3 Not checked
=============

The figures are at placement parasitics. R09 gives the routed tile's.
