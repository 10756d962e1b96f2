=============================================
R15: make signoff from a clean checkout, R13's flow
=============================================

``make signoff NUM_CORES=8`` was run as one call on a clean clone of commit
f1ee159 (the flow of R11 and R13), with an empty build folder. It rebuilt
both levels to GDS and views, ran ``signoff run`` on each and then the own
checks, in 3 hours 56 minutes of wall time while other runs shared the
machine. The run ended with 12 steps passed and 2 failed, and its list of
next work is the engine's sign-off and flat timing.

1 Steps
=======

The steps of ``scripts/signoff.sh`` and their results are listed below.

===================  ======  ==========  ============================================
Step                 Result  Time (s)    Note
===================  ======  ==========  ============================================
tile_layout          pass    2,196       tile to GDS and views
engine_layout        pass    4,967       engine to GDS and views
tile_signoff         pass    1,108       SIGNOFF OPEN: mutants, electrical
engine_signoff       fail    3,657       SIGNOFF FAIL: record; open: ir, slack, clocks, electrical, levels
floorplan, channels  pass    1 to 4
vt_share, ir_budget  pass    0 to 4
scan flush           pass    71, 1,012   chains 0 to 14 within 1.4% of their mean
reset check          pass    9, 77       5 of 5 control outputs known
flat_timing          fail    403         setup -300.9 ps, hold -105.0 ps, skew 190.9 ps
===================  ======  ==========  ============================================

2 Reproduction
==============

The tile came out with R11's figures to the last digit (setup +7.9 ps, hold
+1.7 ps, IR 0.283%, 21.5 mW). The engine did not reproduce R13: sign-off read
setup -292.5 ps against R13's -153.9 ps, hold -105.0 ps against -93.4 ps,
8,629.8 um2 of cells against 8,275.4 um2 and 1,296,638 um of wire against
1,253,200 um, so the command's record check failed on those three figures.
R13 was built stage by stage with ``make engine-*`` calls at 8 threads, and
the cause of the difference was not found in this session. The worst setup
path of the rebuilt engine runs from ``u_input/captured_data[118]`` to
``u_center/beat_group_largest[4]``, and its clock skew was 191.8 ps.

3 Not checked
=============

The clean run used R13's flow, so it does not show the clock tree and repair
of R14. ``make signoff`` on the commit of R14 was not run in this session.
