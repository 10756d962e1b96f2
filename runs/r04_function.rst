=========================================
R04: testbench on the RTL
=========================================

The twelve runs of the engine testbench were run by the sign-off command on
the RTL (``signoff run signoff/gemm_engine.toml --only lock,design,bench``, and
the same for the tile, which is tested where it stands).

1 Result
========

Every run passed on both configurations::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 26 s
  figures: bench_cycles_per_row=2 bench_latency_cycles=15

The workload run sustained one row every 2.000 cycles, and the largest
latency over every fresh row was 15 edges, against the specification's 2.0 and
17.

2 History
=========

The first runs of the bench, on 2-column case sets, found two faults in the
center: NaN rows put 0x7FC00000 into the unused columns, and the ignored scale
bytes of columns 2 and 3 entered the alignment, so every row missed when they
were not zero. Both were fixed by building only the lanes that ``COLUMNS``
needs.

3 Not checked
=============

The latency of replayed rows is not seen at the ports, so the bench times
fresh rows only. Coverage, mutants and gate-level simulation are recorded
separately.
