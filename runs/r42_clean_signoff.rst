===========================================================
R42: make signoff after the fix of the single injections
===========================================================

R42 is ``make signoff NUM_CORES=8 RECORD=1`` from a clean clone in a fresh
folder, the first build of the center RTL of commit 5789f67, in which every
waiting single injection is held as a bit mask of its tile and sum. The tile
signed off again. The engine's layout stopped in its slew stage, so the
engine has no final database at the current RTL and was not signed off.

.. image:: pictures/engine_eco_r42.png
   :width: 480

The picture is the engine's database after the repair round
(``flow/lib/picture.tcl`` on ``5_4_eco.odb``), the last one that R42 wrote.

1 How the run was made
======================

The machine had been replaced, so every result was built anew. The tile
was built first (``make tile NUM_CORES=8`` at commit ea16d69, 13:58 to
14:30), and ``make signoff NUM_CORES=8 RECORD=1`` then ran in the same
folder at commit 6abf8d0, where the tile's stamps were unchanged and its
layout step took 0 s. During the engine's layout the clone was brought to
commits c31a641 and ae01102, which change the testbench, the pending list
and the documents and no input of the engine's flow.

The tile's sign-off inside ``make signoff`` failed: its bench build was
killed by the kernel for lack of memory, while four testbench compiles of
about 10 GB each ran beside the layout, and the rest of that run was then
stopped. The bench's C++ had grown from
155 MB to 340 MB with the injection cases, because Verilator inlined the
column model's new inverted sum at every use. Commit c31a641 keeps that
function as a call (51 MB, 118 s and 0.9 GB per compile), and the tile's
sign-off was then run again by hand at that commit, into the same folder.

===================  ======  ========  ==============================================
Step                 Result  Time (s)  Note
===================  ======  ========  ==============================================
tile_layout          pass    0         built before, same inputs
tile_signoff         fail    3,972     bench build killed, run stopped; run again below
tile_floorplan       pass    0
tile_scan_flush      pass    41        every chain flushed
tile_reset_xcheck    pass    6         every control output known after reset
engine_layout        fail    10,856    stopped in the slew stage (DPL-0036)
engine_floorplan     pass    1
engine_signoff       fail    552       5 passed; the rest had no final database
others               fail    0 to 128  no final engine database to read
===================  ======  ========  ==============================================

The tile's sign-off, run again at commit c31a641::

  SIGNOFF PASS gemm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=6734.2 ... power_mw=21.524 period_ns=0.889 setup_slack_ns=0.001212 hold_slack_ns=0.003296 ...

The record check wrote the figures instead of comparing them, and they
equal R40's. The tile's sign-off was run once more on the same layout at
commit c8a4005, with the bench's ring reset cases (``-j 6``, 27 passed,
the record compared)::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The tile's layout is R40's (setup +1.2 ps at SS, hold +3.3 ps at FF).

2 Engine stages
===============

Synthesis gave 53,268 cells (48,845 without buffers and ties), with 3,441
flops in the center, which holds the 1,056 mask flops of the injection fix.
The flow's own figures of each stage are listed below, with R40's where its
record gives them.

===========================================  ====================  ====================
Stage                                        R40                   R42
===========================================  ====================  ====================
placement, setup at SS                       n/a                   -6.2 ps
tree stage, chain links between leaves       n/a                   3,837 before, 1,287 after
tree stage, hold buffers                     12,269                10,595
tree stage, setup and hold after repair      n/a                   +0.2 ps, -0.2 ps
global route, setup and hold after repair    -28.7 ps, -77.8 ps    -34.2 ps, +5.0 ps
global route, overflow                       0                     0
route, violations                            n/a                   0
repair round, before repair, extracted       -46.8 ps, -14.3 ps    -121.7 ps, -18.1 ps
repair round, after its route, extracted     -25.0 ps, -3.5 ps     -122.8 ps, -50.4 ps
repair round, route violations               0                     781
slew stage                                   -34.5 ps, -0.0 ps     stopped (DPL-0036)
===========================================  ====================  ====================

After extraction the worst setup paths run from the replay buffer's SRAMs
in the west band through ``u_replay_mux`` to the activation inputs of tiles
2 and 3, the two east tiles of the north row. The worst, after the round::

  u_replay_buffer/g_element[3].u_sram/u_macro/rd_out[28] -> u_tile_3/act_data[28]
  five buffers; the last wire has a slew of 260.1 ps and 83.5 ps of delay
  -122.8 ps slack (VIOLATED)

The round's incremental route stopped on a pin without an access point, in
a cell that the repair had not moved or resized. The cells that stand
within 1.1 um of it, in its row and the rows above and below, are the same
before and after the repair::

  [ERROR DRT-1231] Pin u_center/g_column_first\[0\].u_first/u_low/_173_/A does not have access point
  ECO: incremental detailed route stopped: DRT-1231
  ECO: wires of 78967 nets taken up

The full route that the round then made ended at 781 violations, which
stayed at that count over its last iterations (246 on M2, 149 on V5, 144
on M3; 240 cut spacing, 214 shorts, 196 end-of-line keep-out). They are
spread over the west band and the spine. The slew stage split 24 nets and
could not place 5 of its buffers::

  [ERROR DPL-0036] Detailed placement failed.
  Error: eco_slew.tcl, 106 DPL-0036

3 Causes and next steps
=======================

The gap between the global route's estimate and the extraction (-34.2 ps
against -121.7 ps) is the largest of any run, and it sits on the long
replay paths from the west band to the east tiles. R40's gap was 18 ps. On
the routed database before the round, the four nets of the worst path after
``u_replay_mux`` are 108 to 145 um long against 79 to 122 um of
half-perimeter, and their routed length on each layer is within 6 um of the
extent of their global route guides on that layer (the net that
``place28477`` drives: 93.3 um on M4 and 13.5 um on M3, against guides of
95 and 13 um). The router kept the layers that the estimate took, but not
their straight runs. The net that ``place28477`` drives has 66 M3 to M4
vias (33 jogs over its 93 um on M4, one every 2.8 um), and its extracted
resistance is 3,513 ohm, where its lengths give about 2,400 ohm at the
layer values of the estimate. At 17.2 ohm a via, the jogs make up the
difference. Its capacitance is about what the estimate gives (21.3 fF
against about 20 fF). The two nets after it, on M5 and M6, have 12 and 10
vias and extract within 11% of the estimate. The jogs stand at the supply
grid's via stacks. The M5 straps, in pairs at a pitch of 5.4 um, are joined
to the M2 rails by stacks of vias from M2 up to M5, which cross M3 and M4
(the grid's connection of M2 to M5 in ``flow/gemm_engine/pdn.tcl``). Along
the net's band (y 237.2 to 237.4 um) the stacks stand at x 206.58 and
206.77, 211.98 and 212.17, 217.38 and 217.57 um and so on, and the net's M3
to M4 vias at x 206.65 to 206.90, 212.30 and 217.70 um and so on, next to
each pair. The next build should keep long spine nets off M4 where the
stacks stand, or join the straps to the rails with fewer stacks in the
spine, and judge the gap at the route stage. The repair round should take
back the change that makes a pin lose its access, or route that cell's
neighbourhood alone, rather than route every net again. The slew stage's
buffers need room near their loads, which the placement of the center may
no longer leave.

The engine's sign-off ran the checks that need only the RTL and the
synthesized netlist. Design, bench (16 items), coverage, mutants and size
passed, gatesim passed on the synthesized netlist and failed on the
missing final one, and the checks of the layout could not run::

  SIGNOFF FAIL gemm_engine (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, ...

With ``RECORD=1`` this failed run wrote the 3 figures it had read in place
of the engine's 14 rows of ``runs/signoff.csv``. That file was not taken
into the repository, and ``make signoff`` now records a level only after
its layout step has passed. The acceptance run passed on the RTL (largest
latency 15 edges, fresh and replayed, and the fault flag at the expected
edge) and failed for want of the engine's final netlist.

4 Not run
=========

- The engine's sign-off, its own checks and the acceptance run on its
  netlists had no final database to read.
- Flat timing, the IR budget and the hand-off were not run.
- The injection cases at three and four columns were run with a copy of
  the bench that calls them alone, with ``COLUMNS`` changed in a copy of
  the package. They pass, and fail on the previous center RTL. The case
  sets of ``tests/cases`` are for two columns, so the other runs at three
  and four columns fail on their results and were not used.
