.. ============================================================================
.. runs/21_partition_clock_slew.rst : release candidate at commit 3b46320
.. ============================================================================

Run 21: release candidate with the partition's hold repair
==========================================================

Run 21 was the second release candidate of 1.1: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 3b46320 with an empty
build folder, beside the locked limits so that the check ``lock`` is judged.
The partition passed every check but ``clocks``, so the run could not be the
release. Its top was left to finish at low priority as a preview of the top
on the new trees, while run 22 was started with the fix.

Partition
---------

.. code-block:: text

   clock tree       860 leaves swapped to sg13g2_buf_4, 12 kept for slew
   extracted        setup WNS   0.291  TNS  0.000  hold WNS  -0.062 ns
   after (ECO)      setup WNS   0.303  TNS  0.000  hold WNS   0.046 ns  100 cells changed
   SIGNOFF FAIL tsa_ingress (not signed off): 28 passed; failed: clocks
   fail slew/func/typ_1p20V_25C: 180.31 ps (at most 150),
        g_descriptors[0].u_fifo.write_index[2]_reg/CLK; 1 of 4426 pins over

The partition's closing ECO of commit 2176553 repaired the two hold misses
of run 20 as it did on run 20's database. The one clock pin over the slew
limit is a register that the tree builder hung directly from a branch net,
``clknet_4_2__leaf_clk_regs``, which runs from its ``sg13g2_buf_8`` at x =
1,296 um to four leaf buffers at x = 1,602 to 2,277 um, with 0.235 pF of
wire. The leaf swap of commit 9887684 judges only the buffers that it
changes, so this net was never judged. On the clock tree stage's estimate the
pin reads 0.285 ns at slow, and on the extraction 0.266 ns at slow and
0.180 ns at typical, so the estimate finds it.

Commit ab807d7 judges every buffer of the clock network by the estimated
slew at its register and clock gate clock pins (design review, V5). On run
21's placed partition the clock tree stage then upsized 2 buffers to
``sg13g2_buf_16``, moved the register to the leaf ``clkbuf_leaf_78_clk_regs``
beside it, gave the read bank 1 clock gate a leaf of its own, and left the
worst clock pin at 0.171 ns at slow (was 0.285 ns). Hold repair at the stage
inserted 397 cells against 400.

The other figures of the partition's sign-off:

.. code-block:: text

   power_mw=17.564 cell_area_um2=481140 setup_slack_ns=0.30292 hold_slack_ns=0.045997
   wire_length_um=1.8006e+06 bench_aggregate_words_per_cycle=3.8213

Top, as a preview
-----------------

The top was built on run 21's partition views, at low priority beside run
22, and its own sign-off passed every check but ``levels``, which needs the
partition signed off:

.. code-block:: text

   clock tree       591 leaves swapped to sg13g2_buf_4, 2 block drivers; stations +0.013 to +0.060 ns
                    after the strip's mean (3.844 ns slow, 1.590 ns fast) on the estimate
   extracted        setup WNS   0.772  TNS  0.000  hold WNS  -0.247 ns
   after (ECO)      setup WNS   0.609  TNS  0.000  hold WNS   0.050 ns
   touch-up         128 snapshot inputs behind sg13g2_dlygate4sd1_1
   SIGNOFF FAIL canary_tsa (not signed off): 29 passed; failed: levels
   power_mw=101.57 cell_area_um2=482680 setup_slack_ns=0.76932 hold_slack_ns=0.050103

The top's own cells took 31.31 mW (release 1.0: 36.18 mW), of which the
clock tree buffers 5.95 mW (10.90 mW). Scan flush, the latency bench and the
four-state reset check passed. Flat timing failed hold in both modes at every
corner, only from ``snap_in`` to ``u_snapshot.snap_stage1``: -0.037 ns at
slow, -0.043 ns at typical and -0.069 ns at fast (2, 9 and 63 endpoints).
Flat timing's reference register is a partition register, whose mean
clock arrival now lies about 0.2 ns ahead of the strip at fast. Commit 9303e51
gives the snapshot inputs ``sg13g2_dlygate4sd3_1``, about 0.15 ns longer at
fast (design review, V6). Run on this top's ECO database, the changed
touch-up placed and routed the 128 cells with no router marker, and left the
top's own timing at setup +0.609 ns and hold +0.050 ns.
