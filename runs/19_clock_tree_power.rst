.. ============================================================================
.. runs/19_clock_tree_power.rst : clock tree sizes judged at the tree stage
.. ============================================================================

Run 19: clock tree sizes for power
==================================

The power breakdown of release 1.0 (specification, section 18.2) puts 5.56 mW
of each partition's 20.09 mW and 10.90 mW of the top's own 36.18 mW in clock
buffers, every one of them ``sg13g2_buf_16`` apart from the snapshot trunks.
The tree builder gives the root buffer to every level of a gated branch and
to every leaf, so the leaf buffers, which drive at most 8 register clock pins
within 60 um, were as large as the trunk's.

Each trial below rebuilt only the clock tree stage, from release 1.0's placed
database of the level (``4_place.odb``, commit 945ca1e) with the partition
views of release 1.0 at the top. Power is the clock tree stage's database
timed at typical with the sign-off workload activity of release 1.0 on
estimated parasitics. On release 1.0's own tree stage this reads 19.70 mW
for the partition and 34.64 mW for the top, against 20.09 and 36.18 mW at
sign-off. Setup is after the stage's repair at slow, and the arrivals are
the registers' clock arrival at slow.

Partition
---------

The partition trials are listed below, in mW and ns. Root is the tree's root
and branch buffer, tree the builder's ``-tree_buf``, leaf the buffer of a
cluster's last level (``-sink_clustering_buffer`` in B and C, a swap after
the tree in F to H). Hold cells are those that the stage's hold repair
inserted.

=====  ========  ========  ========  =======  =====  =========  =====  =============
Trial  Root      Tree      Leaf      Clock    Total  Hold cells  Setup  Arrivals
=====  ========  ========  ========  =======  =====  =========  =====  =============
1.0    buf_16    buf_16    buf_16    6.13     19.70  186        +0.15  2.15 to 2.67
A      buf_8     buf_8     buf_8     4.30     17.9   258        +0.11  2.28 to 2.96
B      buf_8     buf_4     buf_2     3.84     17.4   616        -0.16  2.96 to 3.86
C      buf_16    buf_8     buf_4     4.80     18.4   440        +0.07  2.51 to 3.02
D      buf_4     buf_8     buf_4     3.36     16.9   673        +0.09  2.88 to 4.02
E      buf_4     buf_4     buf_4     3.29     16.9   607        -0.01  3.03 to 4.14
F      buf_8     buf_8     buf_4     3.74     17.3   243        +0.14  2.30 to 3.06
G      buf_8     buf_8     buf_2     3.50     17.0   427        +0.03  2.32 to 3.14
H      buf_16    buf_16    buf_4     4.44     18.0   215        +0.02  2.27 to 2.81
J      buf_8     buf_8     buf_4     3.80     17.4   258        +0.12  2.31 to 3.02
=====  ========  ========  ========  =======  =====  =========  =====  =============

The builder's ``-tree_buf`` and ``-sink_clustering_buffer`` reach only the
register net's own levels. Each clock gate's branch takes the root buffer
throughout (957 of the 1,141 buffers in trial D), so a small root buffer is
the only way to shrink those branches with the builder's options, and it
slows and spreads the whole tree (D and E: arrivals over 1.1 ns, 600 or more
hold cells). Trial F keeps ``sg13g2_buf_8`` on every branch and swaps each
buffer that drives only registers, gates and macros to ``sg13g2_buf_4``
after the tree is built (``flow/cts.tcl``, leaf buffers). It saves 2.4 mW of
the 2.8 mW that D saves, with 243 hold cells against release 1.0's 186 and
arrivals over 0.76 ns at slow against 0.52 ns, far less than D's 1.14 ns.
``sg13g2_buf_2`` leaves (G) save 0.24 mW more for 184 more hold cells and
0.1 ns of setup, so F is taken.

A review of F and of top trial C (design review, section 4) found a gated
leaf at 177 ps of clock pin slew at typical on the estimate, the partition
pins' drivers swapped to ``sg13g2_buf_4``, and a branch buffer swapped because
its load was a buffer of the clock net repair, which the name filter did not
know. Trial J is F with the swap of commit 9887684: it follows the clock
network from the port, swaps only buffers whose loads are all register clock
pins, and swaps back any whose load reads over 0.20 ns of slew at slow. Six
leaves keep ``sg13g2_buf_8``, the worst clock pin reads 0.199 ns at slow (was
0.280 ns), and the partition costs 0.06 mW more than F.

Top
---

The top trials are listed below, with the trunk balance of each (the
stations' offsets from the strip's mean at slow after legalization).

=====  =========================================  =======  =====  =====  ===============
Trial  Tree                                       Clock    Total  Setup  Stations
=====  =========================================  =======  =====  =====  ===============
1.0    buf_16, trunks at the partition pins       11.68    34.64  +0.95  -0.04 to +0.06
A      buf_8, leaves buf_4, as 1.0                5.99     28.72  +0.88  n/a
B      buf_16 and buf_8, leaves buf_4, as 1.0     7.16     29.91  +0.91  n/a
C      as A, trunks behind the first buffer       6.15     28.89  +0.88  -0.04 to +0.07
D      as C, swap of commit 9887684               6.20     29.00  +0.88  -0.01 to +0.03
=====  =========================================  =======  =====  =====  ===============

Trial C also roots each snapshot trunk at the output of ``clkbuf_0_clk``, the
first buffer behind the ``clk`` port, and runs it along the strip to its
channel (design review, C2). Its log reads:

.. code-block:: text

   Trunk low: root clknet_0_clk, 9 buffers, 3 taps
   Trunk high: root clknet_0_clk, 9 buffers, 3 taps
   Leaf clock buffers swapped to sg13g2_buf_4: 610
   Trunk round 2: strip 3.037 ns, snap_low_3 -0.041, snap_high_3 +0.042, snap_low_1 -0.031, ...

The earlier root costs 0.16 mW of trunk delay buffers. In trial D the two
drivers of the partition clock pins keep ``sg13g2_buf_16`` (0.23 ns of slew at
slow at the pins, as in release 1.0), and the worst register clock pin reads
0.141 ns at slow. With J in the partitions and D at the top the block is
expected at about 101 mW, against the goal of 104.9 mW. Commit 9887684
carries both. The trials were not routed. The release run of the next record
builds both levels from a clean clone.
