==========================================
R02: first placement of the tile
==========================================

The first placement (``make tile-checks``, 4 columns) stopped at the flow's
own checks after global placement.

1 Failure
=========

The check after global placement reported unconnected supply pins::

  supply pin u_check_lane/g_multiplier\[15\].u_product/place10072/VDD is unconnected
  7258 more supply pins are unconnected
  [ERROR FLW-0903] Placed design fails 23 flow checks.

The buffers that timing-driven global placement keeps from its repair passes
are created after the grid, and the stock flow applies the global connection
rules again only in its final report. The global connection is now run after
global placement, after resizing and after timing repair.

The next run failed the grid check::

  [WARNING PSM-0038] Unconnected shape on net VDD at (3.517um, 20.193um) ... layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VDD.

After global placement the cells are not on rows yet, so their M1 pins miss
the rails. The check at this stage now holds the grid to the block's supply
pins (``check_power_grid -floorplanning``), and every cell's supply pins are
checked by net. Both checks then passed.
