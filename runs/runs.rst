==========================
Wineberry-GEMM run table
==========================

Each row is a run that decided something. WNS, TNS and hold are at SS with 5%
OCV and the specification's uncertainty, with ideal clocks before the clock
tree. Area is standard-cell area without taps.

=====  ============  ===============  ========  ========  ========  ========  =====  ==========
Run    Level         Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
=====  ============  ===============  ========  ========  ========  ========  =====  ==========
R01    gemm_tile     synthesis        n/a       n/a       n/a       n/a       n/a    8,410 (4 columns)
R02    gemm_tile     global place     failed    failed    n/a       n/a       n/a    n/a
R03    gemm_tile     placement        +6.5      0         +0.1      n/a       n/a    6,255
R04    gemm_engine   RTL bench        n/a       n/a       n/a       n/a       n/a    n/a
R05    gemm_engine   synthesis        n/a       n/a       n/a       n/a       n/a    17,558 (macros included)
R06    gemm_engine   placement        -376.3    -1376884  +0.0      0 (GR)    n/a    7,581 (own cells)
=====  ============  ===============  ========  ========  ========  ========  =====  ==========

The records are R01 (first synthesis of the tile), R02 (first placement of
the tile), R03 (tile placed at 889 ps), R04 (testbench on the RTL), R05 (first
synthesis of the engine) and R06 (first placement of the engine). GR marks
an overflow from a scratch global route of the placement.
