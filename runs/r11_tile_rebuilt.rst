=====================================
R11: tile rebuilt and signed off again
=====================================

The tile was rebuilt from synthesis with the changes that R09 called for
(commits 92651f0 and 1c4fc1f: the stitch's net renaming, an 8 ps hold margin,
and the schedule assertions armed at the first reset), with 6 threads, and
``signoff run signoff/gemm_tile.toml --record`` was run on it in full.

1 Flow
======

The tree and its repair gave -11.4 ps of setup and +7.8 ps of hold at
placement parasitics, with 2,645 hold buffers. Repair after global routing
reached +6.0 ps of setup and added 100 hold buffers, and detailed routing
ended with no violations. The whole run took 34 minutes.

2 Sign-off
==========

Sign-off passed 24 checks and failed two.

================================  ==============  ==============
Figure                            R09             R11
================================  ==============  ==============
setup WNS, func, SS               +13.6 ps        +7.9 ps
hold WNS, FF                      -1.6 ps         +1.7 ps
clock latency, SS                 306 ps          302 ps
clock skew                        33.5 ps         34.2 ps
cells placed                      50,542          51,334
utilization                       60.6%           61.1%
static IR drop                    0.31%           0.28% (limit 1.0%)
power, workload                   21.5 mW         21.5 mW
DRC                               0               0
gate-level runs                   failed          24 of 24
================================  ==============  ==============

The two misses:

- electrical: 25 to 37 ``SE`` pins of the scan enable tree over the 0.32 ns
  slew limit (worst 0.354 ns at SS and 0.383 ns at FF, at
  ``wgt_data_q[7]``), which the flow's estimate after global routing had met;
- mutants: 24 of 30 caught (80%, at least 85%). Five survivors change the
  check lane's low-order bits or a check-vector bit, which moves the check
  sum by less than the checker's bound, and four change the second-beat
  logic of the output register, the check builder's reset value of its read
  valid and the beat selector's refresh.

3 Changes
=========

Repair after global routing now keeps a 20% slew margin. A scripted repair
on the routed database (timing on extracted parasitics, incremental global
and detailed routing) was tried on a copy of this tile and stopped: the
detailed router found broken connections on untouched nets and crashed
(segmentation fault) in its first iteration, so it is not part of the flow.
The mutant survivors are open in signoff/pending.

4 Rerun with the slew margin
============================

The tile was routed again from global routing with the 20% slew margin
(commit a5c7638) and signed off again. Repair after global routing found no
net to change, and every sign-off figure above came out the same, the
scan-enable slews among them. So the margin does not reach the misses, whose
cause is the gap between the flow's estimate and sign-off's extraction.
