=========================================
R10: engine placed with the credit change
=========================================

The engine was placed again after the output queue took a fresh row into
its counter a cycle late (commit 5c38d75), with the routed tile's views of
R09 (``make engine-repair``, 8 threads).

.. image:: pictures/engine_placed_r10.png
   :width: 480

1 Timing
========

Timing is at SS after placement repair, with ideal clocks, 5% OCV and 27 ps
of setup uncertainty.

==================  ==============  ==============
Figure              R07             R10
==================  ==============  ==============
setup WNS           -23.0 ps        -3.2 ps
setup TNS           -105.1 ps       -3.2 ps
failing endpoints   9               1
hold WNS at FF      0.0 ps          0.0 ps
standard cells      55,136          57,355
==================  ==============  ==============

The one failing endpoint is ``u_input/ready_q`` (-3.2 ps), the register
that the credit, the replay control and the weight-load control all feed.
The output queue's counter and ``consecutive_misses`` now meet (+0.5 and
+0.3 ps). The center meets at +3.8 ps and the checker stage of review
finding R9 at +31.3 ps.

2 Scan
======

The chains came out at 2,765 flops (chains 0 to 3, five tile chains each)
and 2,702 to 2,704 flops (chains 4 to 14, four tile chains and 490 to 492
engine flops), within 2.3% of each other. Chain 15 holds the 115 ``ring_clk``
flops. The stitch's net renaming (commit 92651f0) was in force, so no port
shares a net name with another net.
