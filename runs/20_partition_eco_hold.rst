.. ============================================================================
.. runs/20_partition_eco_hold.rst : partition hold after the new clock tree
.. ============================================================================

Run 20: partition hold on the extraction
========================================

Run 20 was the first release candidate of 1.1, ``make signoff`` from a clean
clone at commit 9887684 with an empty build folder. It was stopped once the
partition's closing ECO had finished, because the partition could not pass
the sign-off check ``slack``. The route stage's extraction read hold at fast
0.11 ns worse than its own global-route estimate, and the partition's ECO
repairs only electrical misses.

.. code-block:: text

   global route                       setup WNS   0.063  TNS  0.000  hold WNS  -0.079 ns
   global route, repaired             setup WNS   0.161  TNS  0.000  hold WNS   0.052 ns
   extracted                          setup WNS   0.291  TNS  0.000  hold WNS  -0.062 ns
   after (ECO)                        setup WNS   0.303  TNS  0.000  hold WNS  -0.064 ns

Two endpoints missed hold, both scan paths (``SCD`` pins) that the flow
times with ``scan_en`` free and that sign-off times in mode ``shift``. The
worst runs from ``u_burst_read.bank1_capture[20]_reg`` to
``u_queue_write.g_queue[0].descriptors[1]_reg``. Its capture clock passes
``clkbuf_leaf_39_clk_regs``, a leaf swapped to ``sg13g2_buf_4``, whose delay
reads 0.25 ns at fast on the extraction where the other leaves of the path
read about 0.09 ns. Release 1.0's leaves of ``sg13g2_buf_16`` left the same
stage at +0.008 ns (run 18).

The fix (commit 2176553) gives the partition a closing ECO setting of its own,
``flow/tsa_ingress_eco.tcl``, which repairs hold on the route stage's
extraction with a margin of 0.05 ns, as the top's ECO has done since run 12.
Run on run 20's routed partition, it changed 100 cells and ended as below.

.. code-block:: text

   timing before    setup WNS   0.291  TNS    0.000  hold WNS  -0.062 ns
   timing repaired  setup WNS   0.291  TNS    0.000  hold WNS   0.052 ns, extracted and new nets bare
   after            setup WNS   0.303  TNS    0.000  hold WNS   0.046 ns  slew   0  cap   0  fanout   2    872 s

The two fanout items are clock nets with antenna diodes among their loads,
which the sign-off check ``electrical`` leaves aside. On that database the
partition reads 17.4 mW with the workload activity of release 1.0 on its own
typical extraction (release 1.0: 20.09 mW at sign-off), and it holds 546
hold cells against release 1.0's 228. The top of run 20 was not finished.
