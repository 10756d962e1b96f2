========================================
R01: first synthesis of the tile
========================================

The tile was synthesized at full size with the ORFS Yosys flow (slang front
end, hierarchy kept, an empty adder map, ABC's speed script at 889 ps, LVT
cells at SS, DFFHQx4 barred) to count its cells and set ``COLUMNS``.

1 Result
========

The counts below are Yosys's, before scan and repair, for the RTL as it was
then (``make tile-synth`` at 4 columns, and the same synthesis of the same RTL
with the package set to 3 and 2).

=========  ======  ==========
COLUMNS    Cells   Area (um2)
=========  ======  ==========
4          68,600  8,410
3          58,365  7,223
2          48,019  5,949
=========  ======  ==========

At 4 columns, the first run's report split the tile as follows.

=============================  ======  =====  ==========
Instance                       Cells   Flops  Area (um2)
=============================  ======  =====  ==========
own logic (tile top)           1,391   536    208.1
each column lane (4)           9,263   407    1,111.3
check lane                     23,979  719    2,886.0
check-vector builder           6,705   941    776.2
weight store                   2,533   1,090  407.7
=============================  ======  =====  ==========

2 Diagnosis
===========

No column count reaches the planned 27,000 cells. The check lane alone is
close to that budget because each of its 16 products multiplies a 25-bit
check-vector entry by a 4-bit significand, about four times a column product.
The plan budgeted these like the 4-by-4 column products.

3 Decision
==========

``COLUMNS`` was set to 2, the count nearest 27,000. The planned tile size is
corrected to the measured one in the specification's sizing section, and the
design was neither padded nor cut. The engine keeps the two-beat result
format, with columns 2 and 3 reading 0.

4 Not checked
=============

Timing was not judged in this run.
