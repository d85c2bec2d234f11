.. ============================================================================
.. runs/34_release_candidate_pads.rst : release builds of commits 020fa33 and 81f9a2c, stopped
.. ============================================================================

Run 34: two release builds of the framer with draws, stopped
============================================================

Run 34 is two starts of ``make signoff SIGNOFF_FLAGS=--record`` from clean
clones with empty build folders, beside the locked limits, of commits
020fa33 and 81f9a2c (the tree of 79b0139 from the partition's sign-off on,
which changes only the testbench, model sweeps and documents). Both were
stopped by hand; neither reached the top's sign-off. They decided the clock
tree stage's rules of commit 8161352.

First start: the clock tree stage stopped
-----------------------------------------

On commit 020fa33 the partition's clock tree stage lifted one gated group a
round past the delay buffer that the SRAM clock path keeps (rule of
db2eaf0). Each lift saved 1.4 to 1.7 ns where about 0.3 ns was wanted, 80
gated groups (map table and descriptor FIFO entries) lay behind such
buffers, and the stage ran out of its 60 rounds:

.. code-block:: text

   Balance round 59: registers 4546, 2.273 to 3.270 ns, target 2.784 ns
     gate u_map_table.g_entry\[4\].u_gate.u_cell lifted past delaybuf_64_clk, latest register +0.486 ns, 1.472 ns saved
   Error: cts.tcl, 1033 functional registers spread over 0.997 ns at slow after the balance

Trials of the clock tree stage on that start's placement, in scratch
folders: without the lift, 80 pads and a spread of 0.503 ns against the
stage's 0.50 ns stop; with the pads aimed at the latest register less the
stop plus the window before padding (commit 981b4b0), 147 pads and 0.446 ns.

Second start: the partition's power
-----------------------------------

Commit 81f9a2c (with 981b4b0) built the partition in 58 minutes and its
sign-off passed every check that ran before the stop (lock, design, size,
placement, structure, antenna, crossings, equiv, grid, electrical,
parasitics, corners, slack, exceptions, clocks, constrained, sdc, bench,
coverage, power, macros, routing, lvs, rtl, ir, gatesim). The aim was raised
before padding from the latest register as it stood then:

.. code-block:: text

   pad aim raised from 2.929 to 3.030 ns by the latest register
   Register balance: 5 delay buffers removed, 311 pad buffers
   registers 4549  spread 0.271 ns without spare flops  mean of all 3.033 ns

``scripts/power_breakdown.sh tsa_ingress`` on its touch-up database, sign-off
parasitics and workload activity, against run 33 (commit 3081b3f):

==========================  ========  ========
Group, mW, typical          Run 33    Run 34
==========================  ========  ========
clock tree buffers          3.410     4.085
clock gates                 0.264     0.267
register clock pins         0.364     0.364
registers                   5.261     5.200
combinational logic         3.850     3.632
hold and delay cells        0.172     0.128
SRAM macros                 5.168     5.166
total                       18.488    18.842
u_framer with its checkers  2.073     1.799
==========================  ========  ========

The checkers' inputs held at zero in step (commit fab5499) took 0.27 mW out
of the framer, and the 311 pads put 0.68 mW into the clock tree (1,478
buffers against 1,275). With the top at release 1.3's 31.06 mW the block
would have come to about 106.4 mW against the goal of 104.9 mW, so the run
was stopped during the top's clock tree stage.

Clock tree rule of 8161352
--------------------------

A trial on the second start's placement, with the aim raised only after the
pads converge and only where they leave the spread within 20 ps of the stop,
and with a lift only where it lands the group within one pad of the window:

.. code-block:: text

   25 gated groups lifted (descriptor FIFO and posted request gates, 0.38 to 0.58 ns saved)
   Register balance: 10 delay buffers removed, 68 pad buffers
   registers 4549  spread 0.309 ns without spare flops  mean of all 2.852 ns
   setup WNS, repaired  +0.072 ns   hold WNS, repaired  +0.052 ns

No aim was raised in that trial. Run 35 is the release build with this
rule.
