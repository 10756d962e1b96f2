=====================================================================
R23: trial, far clock groups fed from higher in the engine's tree
=====================================================================

A trial of the engine's clock tree stage, built in a separate clone with
its own build folder on R18's tile views (``make engine NUM_CORES=8`` from
the clock tree stage). Its two commits are on the branch
``r23-far-retap`` of the project's repository, on top of main's commit
f7e71fe, which holds R22's far leaf pairs (commit 0cb6711); they are not
on main:

- fb11353: ``flow/lib/clock_far_retap.tcl``, sourced in the clock tree
  stage after ``clock_far_sinks.tcl``. It routes the design globally,
  times the far groups' registers on the global route's parasitics, and
  moves the near buffer of each group that is more than 20 ps later than
  its clock's mean up the tree, through buffers only, to the net whose
  arrival best makes up the lateness. The leaf balance then reads the
  global route's parasitics too (``::clock_balance_parasitics``). The
  engine's clock tree stamp also hashes ``ring_clock_root.tcl``.
- aab4309: the global route's guides are cleared after the leaf balance.
  Without it, detailed routing stopped at once (``DRT-0222``, pins of
  clock buffers not visited by any guide), since the guides no longer fit
  cells that had moved since.

1 Clock tree stage
==================

The retap log of the clock tree stage (``logs/4_1_cts.log``), with the
clk register mean at 682.6 ps at SS on the global route's parasitics:

=========================  =========  ===============  ==============================
Far group                  Registers  Late at SS       Fed from
=========================  =========  ===============  ==============================
clock_far_leaf_near_8      35         158.9 ps         clknet_1_1_1_clk_regs
(north edge, was behind                                (18.1 ps left)
clkbuf_3_6_1_clk_regs)
clock_far_leaf_near_3      3          121.7 ps         clknet_2_1_0_clk_regs (8.2)
clock_far_leaf_near_4      1          110.2 ps         clknet_2_1_0_clk_regs (3.4)
clock_far_leaf_near_7      43         72.3 ps          clknet_1_1_0 of the input
(input register)                                       register's tree (13.5)
clock_far_leaf_near_9      1,056      20.5 ps          delaynet_40_clk (2.2)
clock_far_leaf_near_1      13         614.1 ps         u_ring/u_status/hold_clk
                                                       (476.4)
clock_far_leaf_near_10     1          758.6 ps         u_ring/u_status/hold_clk
                                                       (578.5)
two groups                 n/a        583.1 ps         no better tap
two groups                 20, 1,064  0.5, 13.6 ps     left
=========================  =========  ===============  ==============================

The lateness read for the ``u_ring/u_status`` groups (614 to 759 ps) is
far beyond anything sign-off saw there in R20 or R22; its cause was not
traced, and those two retaps go as far up as the gated branch allows. The
group of 1,056 registers is the first branch's; moving it for 20.5 ps
was not intended by the design of the script (a tolerance of 20 ps).

2 Global routing
================

=================================  ==============  ==============  ==============
Figure (flow, after repair)        R19             R22             R23
=================================  ==============  ==============  ==============
setup WNS, SS                      -84.1 ps        -108.0 ps       -24.6 ps
setup TNS                          -301.2 ps       -1,179.1 ps     -74.9 ps
failing setup endpoints            7               250             9
hold WNS                           +5.0 ps         +5.0 ps         -26.7 ps
                                                                   (TNS -172 ps)
overflow                           0               0               0
=================================  ==============  ==============  ==============

The R23 figures are those of the first build (fb11353); the second build
(aab4309) repeated its clock tree stage to the line. Setup at global
routing is 83 ps better than R22's and 59 ps better than R19's, and the
worst setup endpoint is now a scan input of tile 7 rather than the reset
synchronizer or the replay multiplexer. The hold repair of global routing
stopped at -26.7 ps on ``u_ring/u_status/held_word[1]/SI``, the branch
that the two doubtful retaps moved earlier; R22 had met hold there.

3 Stop
======

The first build stopped in detailed routing (``DRT-0222``), which led to
commit aab4309. The second build passed global routing with the same
figures and started detailed routing, which then ran past the point where
the first had stopped; it was stopped by hand 10% into its first pass
(1,539 violations at that point), to give the cores to R22's sign-off and
the CI dry run before landing. There is no routed database, no repair on
one and no sign-off of the trial.

4 Next
======

The trial is not on main. Before it can be: the lateness read for the
``u_ring/u_status`` groups needs its cause found, groups within the
tolerance of their clock's mean should stay where they are, and the
routed trial needs the repair stage and a sign-off.
