.. =============================================================================
.. integration.rst : datasheet for placing the engine macro
.. =============================================================================

==========================================
Wineberry-GEMM engine: integration notes
==========================================

1 Design
========

``gemm_engine`` is a hard macro in the ASAP7 kit that runs at 1.125 GHz. It
contains eight ``gemm_tile`` hard macros in two rows of four, nine SRAMs in
its west band and its own logic along the spine between the tile rows. The
accelerator carries 512 engines. Each one takes activation rows on its west
edge, returns results on its east edge and is configured over a register
ring on its north edge. The ports and the behaviour behind them are
specified in the interface specification (Wineberry-GEMM engine: interface).

The figures below come from run R44, the latest build of both levels:
the engine's stages after its repair rounds run again on R43's layout, and
``make signoff`` on both levels at commit c4027fd, with the engine's
sign-off run again once its pending rows were taken out. Both levels
signed off. Figures marked "R44 views" were read from R44's LEF and
Liberty views for these notes. Figures that rest on the SRAMs' typical-only views, or on the
tiles' Liberty views in place of their layout, are estimates and are
marked so.

2 Views
=======

``make handoff`` collects the views of both levels from the final databases
that sign-off judged into ``build/handoff/gemm_tile/`` and
``build/handoff/gemm_engine/``. Each folder holds the following files and a
manifest with the size, MD5 sum, run and commit of each.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``LEVEL.gds``              layout (the engine's includes the tiles' layout)
``LEVEL.lef``              abstract with pins, supply pins and obstructions
``LEVEL_slow.lib``         timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``      timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``         timing model at FF (0.77 V, 0 C)
``LEVEL.v``                final netlist
``LEVEL.spef``             extraction of the final layout
``LEVEL_func.sdc``         constraints of the functional mode
``LEVEL_shift.sdc``        constraints of the scan shift mode
=========================  ==================================================

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
Each SDC stands alone. It was written from the mode's own constraints with
the clocks propagated, and each port delay names the register clock pin
that stands for the mean clock arrival (``-reference_pin``). The SRAMs
(``fakeram_256x128`` and ``fakeram7_128x64``) have no layout in the kit and
stay as their abstracts in the GDS. The engine's timing models are
estimates, because paths through the SRAMs rest on their typical-only views
(derated by 10%) and the tiles are timed by their Liberty views. The
engine's netlist and SPEF need the tile's views from the tile's folder, and
the SRAMs' views from the kit. The collection stops with an error before it
writes any file when a source file is missing or differs from the file that
sign-off judged.

3 Outline and pins
==================

3.1 Size
--------

The outlines are listed below (R44 views). The engine's outline follows the
tile's size and the SRAM band (the specification, section 5.3).

===============  ===========  ===========  ===========
Level             Width (um)  Height (um)   Area (um2)
===============  ===========  ===========  ===========
``gemm_engine``      582.336      365.040      212,576
``gemm_tile``        107.503      107.503       11,557
===============  ===========  ===========  ===========

The engine is placed R0, with activations entering on the west and results
leaving on the east. MX keeps the data edges and moves the north pins to the
south edge. Inside the engine the north tiles are placed R0 and the south
tiles MX, so that every tile's pins face the spine.

3.2 Pins
--------

Every signal pin is a single shape on the outline. The engine's pins are
placed as follows (R44 views). Positions are measured from the lower left
corner of the outline.

==========================================================  =====  =====  =====  ====================
Pins                                                        Count  Edge   Layer  Position (um)
==========================================================  =====  =====  =====  ====================
``act_data[511:0]`` (blocks 0 to 3)                           512  west   M4     y 246.240 to 321.312
``act_data[1023:512]``                                        512  west   M4     y 55.584 to 118.272
``act_data[1055:1024]`` (scales)                               32  west   M4     y 179.712 to 191.328
``act_valid``, ``act_ready``                                    2  west   M4     y 181.440, 181.536
``wgt_valid``, ``wgt_ready``                                    2  west   M4     y 182.784, 182.880
``wgt_data[255:0]``                                           256  west   M4     y 200.832 to 246.144
``res_valid``, ``res_data``, ``res_status``, ``res_ready``     70  east   M4     y 143.040 to 169.056
``clk``                                                         1  north  M5     x 482.880
``ring_clk``                                                    1  north  M5     x 274.272
``rst_n``                                                       1  north  M5     x 214.752
``ring_rst_n``                                                  1  north  M5     x 279.264
``fault_flag``                                                  1  north  M5     x 239.424
``ring_in``, ``ring_out``                                      64  north  M5     x 254.592 to 278.112
``scan_en``                                                     1  north  M5     x 523.872
``scan_in``, ``scan_out``                                      32  north  M5     x 4.608 to 532.704
``VDD``, ``VSS``                                              108  core   M9     straps, section 6
==========================================================  =====  =====  =====  ====================

West and east pins are 0.084 by 0.024 um on M4, and north pins 0.024 by
0.084 um on M5. The tile has every signal pin and its clock pin on its south
edge on M5 (from west to east: activations, clock and control, weights, then
sums and scan), and its supply pins are M6 straps.

3.3 Blockages and halo
----------------------

The engine's abstract obstructs M1 to M9, and the threshold-voltage layers,
over the whole outline except a strip 1.057 um high along the south edge
(R44 views). No wire of the level above can cross the engine, and its supply
must land on the engine's M9 pins. The tile's abstract obstructs M1 to M6 over its core
area, so the engine's signals cross the tiles on M7 only.

The views carry no halo. Inside the engine the standard-cell rows stop
2.16 um short of every tile and SRAM. The same halo of 2.16 um is
recommended around the engine, so that no row of the level above abuts its
pin edges. The engine's own cells keep a core margin of 1.08 um from its
outline (R44).

4 Clocks
========

4.1 Clocks and modes
--------------------

The engine has two clocks, which are asynchronous to each other, and two
modes. In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz.

============  ==========  ==========  ==================  ==================
Clock         ``func``    ``shift``   Setup uncertainty   Hold uncertainty
============  ==========  ==========  ==================  ==================
``clk``       889 ps      10 ns       27 ps               8 ps
``ring_clk``  10 ns       10 ns       300 ps              8 ps
============  ==========  ==========  ==================  ==================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold at SS and FF.

4.2 Insertion delay
-------------------

The insertion delay of each clock is listed below. The mean is the mean
clock arrival at the level's registers in R44's sign-off, with the
``BUFx2_ASAP7_75t_R`` that the constraints place at the engine's clock
ports (``BUFx8_ASAP7_75t_L`` at the tile's). The range is the shortest and
longest clock tree path of the Liberty view for a rising edge (R44 views),
which starts at the pin with no driver.

===============  ============  =========  =========  ===============  ===============
Level            Clock         SS mean    FF mean    SS range         FF range
===============  ============  =========  =========  ===============  ===============
``gemm_engine``  ``clk``       691.2 ps   428.7 ps   560.9-767.4 ps   354.8-475.8 ps
``gemm_engine``  ``ring_clk``  412.2 ps   254.0 ps   365.7-446.9 ps   222.7-282.1 ps
``gemm_tile``    ``clk``       262.2 ps   157.6 ps   227.4-272.8 ps   141.9-166.9 ps
===============  ============  =========  =========  ===============  ===============

The tiles get a clock trunk of their own, balanced so that their registers
meet the mean arrival of the engine's ``clk`` registers (the specification,
section 9).

4.3 Port registers
------------------

The registers on port paths must stand within 5% of the period of their
clock's mean arrival at every corner, 44.45 ps for ``clk`` and 500 ps for
``ring_clk``. The widest offsets that R44's sign-off runs read are listed
below.

===============  ===============  =========  =========  =========
Level            Clock            Registers  SS         FF
===============  ===============  =========  =========  =========
``gemm_engine``  ``clk``          1,467      36.8 ps    24.9 ps
``gemm_engine``  ``ring_clk``     54         42.7 ps    31.1 ps
``gemm_tile``    ``clk``          550        15.0 ps    7.7 ps
===============  ===============  =========  =========  =========

The widest ``clk`` offset at SS is that of a weight register flop
(``u_weight_register/dist_wgt_data[141]``), 36.8 ps before the mean, and at
FF that of an input register flop (``u_input/captured_data[269]``), 24.9 ps
before it.

5 Port timing
=============

5.1 Budgets
-----------

A port budget is the part of the cycle that belongs to the level above. It
counts from the mean clock arrival at the engine's registers, so an input
budget is the latest arrival of the data at the pin after that edge, and an
output budget is the time left for the path from the pin to the next
register of the level above. The minimum delay is 0 on every port. The
budgets are the specification's, and the scan ports get half a period of
their clock in both modes (5 ns in ``shift``).

==========================================================  ============  =====  ========
Ports                                                       Clock         Edge   Budget
==========================================================  ============  =====  ========
``act_valid``, ``act_data``, ``act_ready``                  ``clk``       west   355 ps
``wgt_valid``, ``wgt_data``, ``wgt_ready``                  ``clk``       west   400 ps
``res_valid``, ``res_data``, ``res_status``, ``res_ready``  ``clk``       east   355 ps
``fault_flag``                                              ``clk``       north  445 ps
``ring_in``, ``ring_out``                                   ``ring_clk``  north  4.5 ns
``scan_in``, ``scan_out`` (chains 0 to 14)                  ``clk``       north  444.5 ps
``scan_in[15]``, ``scan_out[15]``                           ``ring_clk``  north  5 ns
==========================================================  ============  =====  ========

``rst_n`` and ``ring_rst_n`` have no budget. Each is bounded to one period of
its clock by a maximum delay, and its hold check is cut (section 9).
``scan_en`` is held constant by case analysis in both modes. In the
Liberty views the budgets appear as setup and hold arcs and clock-to-output
arcs relative to the clock pin, which include the insertion delay.

5.2 Input slew and output load
------------------------------

The SDC drives every input through a ``BUFx2_ASAP7_75t_R`` and loads every
output with 4 fF. The Liberty views were written without the driving cells,
so that the clock port's driver is not counted into every arc. Every data
input of a view carries a ``max_transition`` of 100 ps, and its setup arcs
were taken with a 100 ps input edge. The level above must therefore deliver
every data input with a slew of at most 100 ps. Hold arcs keep the ideal
edge, which is their worst case. Output arcs are tables over the load.

6 Power
=======

6.1 Supply pins and grid
------------------------

The engine has one supply, ``VDD`` with ``VSS``, and its supply pins are 54
``VDD`` and 54 ``VSS`` straps on M9, 1.6 um wide and 362.898 um long, at a
pitch of 10.8 um (R44 views). They run north to south over the whole height
of the core. The grid beneath them is listed below.

=========  ==========  ==========  ============================================
Layer      Width (um)  Pitch (um)  Use
=========  ==========  ==========  ============================================
M1, M2     0.018       0.54        rails along the rows
M5         0.120       5.4         straps over the engine's own cells
M5         0.120       2.16        straps over the SRAMs to their M4 supply pins
M6         0.288       5.4         straps over the engine's own cells
M7         0.544       10.8        straps, landing on the tiles' M6 pins
M8, M9     1.6         10.8        mesh, with the supply pins on M9
=========  ==========  ==========  ============================================

The tile's supply pins are 20 ``VDD`` and 20 ``VSS`` straps on M6, 0.288 um
wide at a pitch of 5.4 um, over M5 straps and M1 and M2 rails.

6.2 IR drop and power
---------------------

Static IR drop is held within 3% of the supply per rail in total, split as
1.0% inside a tile and 2.0% in the engine (the specification, section 6).
The engine thus takes 2.0% of the 3%. Each level's drop is taken with ideal
supplies at its own supply pins, so a drop in the grid of the level above,
up to the engine's M9 pins, comes on top of these figures. R44 measured the
drops below at 0.7 V. They are
estimates, because each ``fakeram_256x128`` is taken as 3 mW and the
``fakeram7_128x64`` as 1 mW.

=========  ===============  ===============  ================
Rail       ``gemm_tile``    ``gemm_engine``  Sum (limit 3%)
=========  ===============  ===============  ================
``VDD``    0.284%           0.981%           1.265%
``VSS``    0.276%           0.864%           1.140%
=========  ===============  ===============  ================

The engine's worst drop is at the filler cell ``FILLER_426_856`` (47.36,
116.37 um on ``VDD``). On the
workload run at TT the engine draws 266.9 mW, of which 225.8 mW is in its
macros, each tile counted at the 21.5 mW of its own sign-off (R44,
estimate).

7 Results and fault flag
========================

7.1 Result status
-----------------

Each row leaves as two beats on ``res_data`` with ``res_status``, in the
order in which rows were accepted (the interface specification, section 5).
Beat 0 carries {0, first row of block, replayed row, 0}, and beat 1 carries
{1, outcome}. The receiver must act on the outcome of beat 1 as follows.

=====  ============  ==================================================================
Code   Outcome       Receiver action
=====  ============  ==================================================================
0      pass          keep the row
1      miss          drop every row of this block received so far, and take the replay that follows
2      discarded     drop the row, which is sent again
3      unchecked     keep the row, which has a NaN operand or an infinite result
4      kept miss     keep the row, since no replay follows while ``fault_flag`` is high
=====  ============  ==================================================================

A replay starts again at row 0 of the failed block, marked first row and
replayed, and is followed by every row accepted after the block. With
``res_ready`` held high, the last result beat of a row leaves 15 clock
edges after its beat 1 was captured, against the specification's limit of
17 (R44, the engine's bench runs in its sign-off).

7.2 Fault flag
--------------

``fault_flag`` reports a permanent fault. A saturating counter counts
consecutive block attempts that missed, and the flag rises when a miss takes
it to the miss limit (ring register 0x02, 3 after reset, where 0 acts as 1). The miss that
raises the flag is reported as kept miss. While the flag is high no block is
replayed, input never stops for a miss, and every row is checked and marked
pass or kept miss. The flag stays high until a ring write of the control
register's clear bit (register 0x01, bit 0) or ``rst_n``. The clearing write
also sets the counter to 0. ``fault_flag`` is a register output, forced low
at once by ``rst_n``, with a budget of 445 ps.

8 Register ring
===============

Engines are chained on the ring by connecting ``ring_out`` of each engine to
``ring_in`` of the next, on one ``ring_clk``. A frame carries a valid bit, a
write bit, a 9-bit hop count, a 5-bit register address and 16 bits of data.
An engine serves a valid frame whose hop count is 0 and forwards it with hop
count 511, so that no later engine of a 512-engine ring serves it again.
Every other valid frame leaves with its hop count reduced by one. Each engine
registers the frame, so a frame advances one engine per ``ring_clk`` cycle,
and a loop of 512 engines takes 512 cycles (5.12 us at 100 MHz). The
registers and the transfer into ``clk`` are specified in the interface
specification, section 7.

The ring ports' arcs in the Liberty views at a 4 fF load, the larger of
the rise and fall values, are listed below (R44 views, estimates, without
derates).

=============================================  =========  =========
Arc                                            SS         FF
=============================================  =========  =========
``ring_clk`` to ``ring_out``, longest          652.2 ps   410.4 ps
``ring_clk`` to ``ring_out``, shortest         505.6 ps   309.3 ps
``ring_in`` setup to ``ring_clk``, largest     375.6 ps   201.8 ps
``ring_in`` hold after ``ring_clk``, largest   328.7 ps   215.2 ps
=============================================  =========  =========

A direct connection between two engines therefore leaves 8,672.2 ps at SS
for the wire and for any lag of the sender's ``ring_clk`` pin behind the
receiver's, after the 300 ps setup uncertainty. For hold at FF, the
receiver's ``ring_clk`` pin may lag the sender's by up to 86.1 ps plus the
wire delay, after the 8 ps hold uncertainty.

9 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock domain, so their release need not
be aligned to a clock. Every ready and valid output of a port (``act_ready``,
``wgt_ready``, ``res_valid`` and the valid bit of ``ring_out``) and
``fault_flag`` are forced low as soon as their domain's reset is asserted.
The minimum lengths and what each reset clears alone are listed below (the
interface specification, section 8).

================  ==============================  =====================================================
Reset             Minimum length                  Clears alone
================  ==============================  =====================================================
``rst_n``         4 ``clk`` cycles                the ``clk`` domain: replay buffer, weight panel, output
                                                  queue, rows in flight, ``fault_flag``, the miss counter
                                                  and the miss and replay counts
``ring_rst_n``    1 ``ring_clk`` cycle plus 4     the ring registers, to their reset values, and the ring
                  ``clk`` cycles (13.6 ns in      side of both transfers
                  ``func``, 50 ns in ``shift``)
================  ==============================  =====================================================

After ``rst_n`` the ring registers keep their values. ``act_ready`` stays low
until a complete weight panel has loaded and the first configuration
transfer has arrived, and the senders must restart at a row boundary (beat
0) and a panel boundary (the scale beat). After ``ring_rst_n`` the ``clk``
domain keeps running with the configuration it holds until the reset values
arrive, and frames that enter during the reset or before the third
``ring_clk`` edge after its release are lost. At power-up both resets must be
held low together, with both clocks running, for at least the ring reset's
minimum length.

In the constraints each reset port is bounded to one period of its clock
(889 ps for ``rst_n`` in ``func``, 10 ns for ``ring_rst_n``) by a maximum
delay that ignores clock latency, and its hold check is cut. R44's sign-off
of the engine read 811.1 ps of recovery slack at SS from ``rst_n`` to its
synchronizer.

10 Scan
=======

Every register but the reset synchronizers is a scan flop, and every clock
gate takes ``scan_en`` as its test enable. ``scan_en`` is active high. It is
held low in ``func`` and high in ``shift``, where each chain shifts from
``scan_in[i]`` to ``scan_out[i]`` with both clocks at 100 MHz. Chains 0 to 14
run through four or five tile chains each and end with the engine's own
``clk`` flops, and chain 15 holds the ``ring_clk`` flops. The chains as
flushed by ``scripts/scan_flush.py`` on R44's final netlist are listed below.
An inverted chain shifts out the inverse of what was shifted in.

========  ============  ================  ===============
Chains    Clock         Length (flops)    Output
========  ============  ================  ===============
0 to 13   ``clk``       2,796 to 2,800    true
14        ``clk``       2,791             inverted
15        ``ring_clk``  115               inverted
========  ============  ================  ===============

The tile has 8 chains of 549 to 553 flops, all inverted (R44). In ``shift``
mode the engine's sign-off in R44 read 4.355 ns of setup slack at SS, and
hold as in ``func``.
