.. ============================================================================
.. runs/32_partition_checkers.rst : partition trials of the two framer checkers
.. ============================================================================

Run 32: partition with the two framer checkers
==============================================

Run 32 is a set of partition trials (``make tsa_ingress-touchup``) of the
framer with its qualified and plain checkers, in the checkout's build folder,
before the release build. The RTL of each trial was the working tree of the
commit named. Only the partition was built, and neither sign-off nor the
ECO's result was judged.

Clock tree stop
---------------

The first trial, on the RTL of c89a852, stopped in the clock tree stage on
the stage's own spread rule:

.. code-block:: text

   Balance round 8: registers 4546, 2.402 to 3.016 ns, target 2.513 ns
   Register balance: 5 delay buffers removed, 99 pad buffers
   Error: cts.tcl, 985 registers spread over 0.615 ns at slow after the balance

   u_burst_read.u_bank1_gate.u_cell     64  mean +0.418  min +0.384  max +0.457 ns
   clkbuf_leaf_47_clk_regs               8  mean +0.313  min +0.283  max +0.388 ns

The bank 1 read capture gate hung behind ``delaybuf_14_clk``, a delay buffer
that the SRAM clock pins keep, so the balance could not bypass it, and its 64
registers arrived 0.42 ns after the mean. The latest register of
``clkbuf_leaf_47_clk_regs`` was a spare flop 690 um from its leaf. The
stage's database, rebuilt in a scratch copy with the stop lifted, gave both
paths. Commit db2eaf0 moves the gate of the latest gated group that lies
beyond the spread allowance ahead of such a buffer (0.52 to 0.57 ns saved;
pads bring it back where it is then early), and leaves spare flops, whose
only path is the 25 MHz scan shift, out of the stop rule. On the same
placement the spread fell to 0.463 ns. Moving far registers to other leaves
was tried there too and raised it to 0.885 ns, so it was not taken.

Setup at the clock tree stage
-----------------------------

The next trial, on the RTL of 505eb0c, balanced to 0.345 ns but missed setup
after the stage's repair:

.. code-block:: text

   setup WNS, repaired              -0.833 ns
   Endpoint: u_framer.u_plain.crc[5]_reg
     ... u_receive.read_index[0]_reg -> room check -> pop -> take -> seed mux -> state tree

The checker chose its CRC seed by ``take`` ahead of the 32-bit state tree,
so the room check and ``pop`` ran through both. Commit df5f158 chooses
between the state term and the constant term of the seed after the tree.

Result
------

The trial on the RTL of df5f158 reached the ECO stage and was stopped there
for the release build.

=====================================  ============  ============
Figure                                 Run 31        Run 32
=====================================  ============  ============
framer at synthesis, um2               29,143        37,640
partition at synthesis, um2            338,047       346,758
register spread, clock tree stage      n/a           0.393 ns
setup WNS, clock tree stage, repaired  n/a           +0.011 ns
setup WNS, global route, repaired      n/a           -0.055 ns
global route overflow                  0             0
setup WNS, routed and extracted        +0.468        +0.514 ns
hold WNS, routed, before the ECO       n/a           +0.007 ns
antenna nets, routed                   0             0
=====================================  ============  ============

The worst endpoint at global route was the enable of the qualified checker's
clock gate, ``u_framer.u_qualified.u_gate.u_cell/GATE`` (-0.563 ns before
repair), since the gate opens on ``pop``. It closed on the extraction. The
routed partition of the last trial is shown below.

.. image:: 32_tsa_ingress_final.png
