==========================
Wineberry-GEMM run table
==========================

Each row is a run that decided something. WNS, TNS and hold are at SS with 5%
OCV and the specification's uncertainty: with ideal clocks before the clock
tree, propagated after it, and the sign-off command's own figures (setup at
SS, hold at the worst corner) for routed runs. Area is standard-cell area
without taps.

=====  ============  ===============  ========  ========  ========  ========  =====  ==========
Run    Level         Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
=====  ============  ===============  ========  ========  ========  ========  =====  ==========
R01    gemm_tile     synthesis        n/a       n/a       n/a       n/a       n/a    8,410 (4 columns)
R02    gemm_tile     global place     failed    failed    n/a       n/a       n/a    n/a
R03    gemm_tile     placement        +6.5      0         +0.1      n/a       n/a    6,255
R04    gemm_engine   RTL bench        n/a       n/a       n/a       n/a       n/a    n/a
R05    gemm_engine   synthesis        n/a       n/a       n/a       n/a       n/a    17,558 (macros included)
R06    gemm_engine   placement        -376.3    -1376884  +0.0      0 (GR)    n/a    7,581 (own cells)
R07    gemm_engine   placement        -23.0     -105.1    +0.0      n/a       n/a    7,176 (own cells)
R08    gemm_tile     clock tree       -4.5      -4.5      +4.9      n/a       n/a    n/a
R09    gemm_tile     sign-off         +13.6     0         -1.6      0         0      6,674
R10    gemm_engine   placement        -3.2      -3.2      +0.0      n/a       n/a    7,372 (own cells)
R11    gemm_tile     sign-off         +7.9      0         +1.7      0         0      6,732
R12    gemm_engine   clock tree       -94.2     -28952    -14.9     n/a       n/a    n/a
R13    gemm_engine   sign-off         -153.9    -27100    -93.4     0         0      8,275 (own cells)
R14    gemm_engine   sign-off         -37.8     -219      -1.8      0         n/a    n/a (routing check failed)
R15    gemm_engine   sign-off         -292.5    -34660    -105.0    0         0      8,630 (own cells)
R16    gemm_engine   sign-off         -37.8     -219      -1.8      0         0      n/a (same cells as R14)
R17    gemm_tile     sign-off         -23.3     -73       +1.8      0         0      6,753
R18    gemm_tile     sign-off         -3.5      -3.5      +0.2      0         0      6,734
R19    gemm_engine   global route     -84.0     -301      +5.0      0         n/a    n/a (repair routing stopped)
R20    gemm_engine   sign-off         -73.6     -2453     -30.7     0         0      n/a (not read)
R21    gemm_tile     sign-off         +12.6     0         +1.6      0         0      n/a
R22    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R22    gemm_engine   sign-off         -98.8     -2454     -24.7     0         0      9,693 (own cells)
R23    gemm_engine   global route     -24.6     -75       -26.7     0         n/a    n/a
R24    gemm_engine   global route     -32.3     -163      n/a       0         n/a    n/a
R25    gemm_engine   sign-off         -73.3     -4041     -12.7     0         0      9,640 (own cells)
R26    gemm_engine   global route     -50.8     -342      +5.0      0         n/a    n/a
R27    gemm_engine   repair (flow)    -19.5     -83       -0.6      n/a       0      n/a
R28    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R28    gemm_engine   sign-off         -19.5     -85       -4.4      0         0      9,307 (own cells)
R29    gemm_engine   repair (flow)    met       0         +2.3      n/a       0      n/a
R30    gemm_engine   sign-off         -7.4      -8        +6.0      0         0      9,311 (own cells)
R31    gemm_engine   sign-off         -0.5      -0.5      +6.0      0         0      9,311 (own cells)
R32    gemm_engine   sign-off         +3.6      0         +4.4      0         0      9,311 (own cells)
R33    gemm_engine   sign-off         +2.9      0         +5.3      0         0      9,311 (own cells)
R34    gemm_engine   sign-off         +2.9      0         +5.3      0         0      9,311 (own cells)
R35    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R35    gemm_engine   repair (flow)    -98.8     -1995     -39.7     n/a       424    n/a (layout stopped in the slew stage)
R36    gemm_engine   swaps (flow)     +5.5      0         -2.6      n/a       0      n/a (trial on a copy of R35's build)
R36    gemm_engine   sign-off         +5.5      0         -1.8      0         0      9,250 (own cells)
R37    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R37    gemm_engine   sign-off         +5.5      0         -1.8      0         0      9,250 (own cells; R36's layout)
R38    gemm_engine   sign-off         +5.5      0         +1.7      0         0      9,250 (own cells; R36's layout, new swaps)
R39    gemm_engine   global route     -28.7     n/a       -77.8     0         n/a    n/a (clock tree trial on R37's placement)
R40    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R40    gemm_engine   sign-off         +3.6      0         +3.9      0         0      9,237 (own cells)
R41    gemm_engine   global route     -21.0     -64.6     +5.0      0         n/a    n/a (scan chain order trial on R40's placement)
R42    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R42    gemm_engine   repair (flow)    -122.8    -11452    -50.4     n/a       781    n/a (layout stopped in the slew stage)
R43    gemm_engine   global route     +10.0     0         +5.0      0         n/a    n/a (flow estimate; layers by resistance)
R43    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R43    gemm_engine   sign-off         -50.0     -50       +3.4      0         0      9,646 (own cells)
R44    gemm_engine   slew stage       -33.5     -486      -0.2      0         0      n/a (flow, extracted, before the swaps)
R44    gemm_tile     sign-off         +1.2      0         +3.3      0         0      6,734
R44    gemm_engine   sign-off         +4.2      0         +3.6      0         0      9,695 (own cells)
=====  ============  ===============  ========  ========  ========  ========  =====  ==========

The records are R01 (first synthesis of the tile), R02 (first placement of
the tile), R03 (tile placed at 889 ps), R04 (testbench on the RTL), R05 (first
synthesis of the engine), R06 (first placement of the engine), R07 and R10
(the engine placed after the RTL fixes), R08 (the tile's clock tree), R09 and
R11 (the routed tile and its sign-off), R12 (the engine's clock tree), R13
(the routed engine and its sign-off), R14 (the engine's rebuilt clock tree,
repair after global routing and on the routed database) and R15 (``make
signoff`` from a clean checkout of R13's flow, engine figures), R16 (``make
signoff`` from a clean checkout of R14's flow, which reproduced R14), R17
(the tile repaired on its routed database) R18 (the same repair with a
hold guard), R19 (the engine rebuilt with the fixes since R16; its
figures are the flow's after global routing), R20 (the engine's repair on
R19's routed database, routed, and its sign-off on R18's tile views),
R21 (the tile without a driving cell on its clock port), R22 (R18's tile
signed off with the engine's clock driver on its clock port, and the
engine rebuilt from its clock tree with far clock buffers in pairs, taken
back), R23 (a trial of the engine's clock tree on a branch, judged at
global routing), R24 (R23's change on main with a wider tolerance,
stopped at global routing), R25 (R23's change carried through routing
to a sign-off run), R26 (a trial with the clock gates moved to their registers,
judged at global routing), R27 (trials of the engine's repair on R25's
routed database that route again only the nets it changes; flow
figures after the route), R28 (the tile's repair stage run again
under the new script and signed off again, and the engine repaired in
the build and signed off), R29 (threshold swaps after the engine's
repair round, in the build; flow figures after the swaps, where no
endpoint was under zero), R30 (the round without buffer removal and the
swaps, signed off) and R31 (the swaps as a stage of their own, on the
constraints read afresh, signed off); R29 to R31 are in one record. R32
(clock leaf and capture clock swaps, signed off), R33 (slew buffers before
the swaps, signed off) and R34 (R33's layout signed off with the pending
list brought up to date) are in one record. R35 (``make signoff`` from
a clean checkout, where the engine's layout stopped in the slew stage) and
R36 (the fixes of the repair round and the slew stage, tried on a copy of
R35's build) are in one record. R36's sign-off, R37 (``make signoff``
from a clean checkout of commit 3ce86e2), R38 (the swap stage's fixes on
R36's layout, signed off) and R39 (the clock tree's far pin groups, to
global routing) are in one record. R40 (``make signoff`` from a clean
checkout of commit e04184e in a fresh folder) and R41 (the scan chains in
the order of the clock tree, judged at the tree stage and global routing)
are in one record, with the probe of the two engine layouts. R42 (``make
signoff`` after the fix of the single injections) has a record of its own,
as has R43 (the engine laid out again from R42's clock tree, with layers
assigned by resistance and two repair rounds, and signed off), and R44
(the engine's slew and swap stages run again on R43's repair database,
with buffer drives on the extraction, port-register clock leaves and
shared clock buffer swaps, and signed off).
GR marks an overflow from a scratch global route of the placement. The R12 figures include the scan-enable
paths that the flow times and sign-off holds constant.
