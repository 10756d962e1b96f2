========================================
R05: first synthesis of the engine
========================================

The engine was synthesized at full size with the tile as a macro and the nine
SRAMs as the kit's macros (``make engine-synth``, the tile's settings, LVT at
SS), and counted by unit. The 12 cells of the top's own logic are the port
gating.

1 Result
========

The engine's own logic comes to 50,222 cells, against the plan's 20,000 and
the specification's ceiling of 40,000 (the synthesized netlist may hold 1.5
times the ceiling). Its units are counted below.

=======================  ======  =====  ============
Unit                     Cells   Flops  Plan (cells)
=======================  ======  =====  ============
center reduction         36,539  2,326  11,500
checker                  3,982   279    2,000
input stage              2,161   1,067  1,400 (with the weight register)
weight register          882     268
replay multiplexer       2,430   0      1,500 (with the wrappers and control)
replay buffer wrappers   95      32
replay control           1,063   129
output queue             2,319   1,157  1,800
ring node and transfers  653     185    800
weight-load control      78      14     1,000 (with reset and clock gating)
reset distribution       8       3
=======================  ======  =====  ============

2 Diagnosis
===========

The center reduction is three times its budget. Each of its 24 aligners is a
barrel shifter of 42 to 48 bits with 6 guard bits and the injection gate, 620
to 664 cells, about 15,700 cells together, and the center's own pipeline
registers and exponent logic add 8,451. The replay multiplexer costs about two
cells a bit because the kit has no 2-input multiplexer cell.
Review finding R10 foresaw an engine over budget; the measured miss is larger.

3 Decision
==========

The planned size is corrected to the measured one in the specification, and
the design is neither padded nor cut. Fewer guard bits (about 1,200 cells) and
a narrower check-lane aligner are the candidates if area binds at the floorplan.
