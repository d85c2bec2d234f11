.. ============================================================================
.. runs/35_release_candidate.rst : release build of commit 368f29f, partition only
.. ============================================================================

Run 35: release build of the framer with draws, partition only
==============================================================

Run 35 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit f7bf60b with an empty build folder, beside the locked limits, on 8
flow threads. Before the partition's sign-off started, the clone was
fast-forwarded to commit 368f29f, which changes only the testbench, the
specification and the design review, so every flow stage ran on the
inputs of f7bf60b and the sign-off on the testbench of 368f29f. The machine
also ran the model's sweeps and one CI run while the partition was built,
and the partition took 1 hour 37 minutes (route 42 minutes, ECO and
touch-up 21 minutes each). The top's stages were stopped at its global
route once the partition's sign-off had failed, so the top has no results.

.. image:: 35_tsa_ingress_final.png

Partition stages
----------------

.. code-block:: text

   clock tree   19 gated groups lifted, 14 delay buffers removed, 159 pads,
                spread 0.452 ns at slow (run 33: 120 pads, 0.393 ns)
                setup WNS, repaired -0.022 ns   hold WNS, repaired +0.048 ns
   global route setup WNS +0.038 ns, hold +0.051 ns after repair
   ECO          extracted setup +0.228 ns, hold -0.107 ns -> +0.051 ns
   touch-up     clkbuf_leaf_47_clk_regs, clkbuf_leaf_49_clk_regs from
                sg13g2_buf_4 to sg13g2_buf_8 (clock slew); setup +0.240 ns,
                hold +0.048 ns, 0 markers, 0 antenna nets

Partition sign-off
------------------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst delaybuf_15_clk/X 11 (at most 8),
                delaybuf_14_clk/X 9 (at most 8)   (the same at every corner of both modes)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 168.05 ps (at most 150), spare_descriptors0_1_flop0/CLK;
                1 of 4549 pins over   (the same in mode shift)
   PASS  lock, design, size, placement, structure, antenna, grid, equiv,
         parasitics, corners, slack, bench, macros, crossings, routing, lvs,
         coverage, exceptions, constrained, sdc, power, rtl, gatesim, ir, mutants

   PASS  drc          3 of 3 items passed, 2644 s
   SIGNOFF FAIL tsa_ingress (not signed off): 27 passed; failed: clocks, electrical;
         not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote the partition's figures into the clone's
``runs/signoff.csv``: cell area 505,583 um2 (goal 508,000), setup +0.248 ns
at slow, hold +0.048 ns at fast, 18.183 mW, 18,144 synthesized cells. They
are not committed, since the partition was not signed off, and
``runs/signoff.csv`` keeps release 1.3's. The mutation
check passed with every mutant killed but two set aside by the sign-off
command's own rule (RAM idle pins, unused reads, word order or scan mode).

The two delay buffers drive the lifted gates: the clock tree stage of
commit 8161352 moves a late gated group's gate onto the net ahead of a
delay buffer that an SRAM clock path keeps and does not count that net's
loads. The spare flop's clock pin is on a leaf that the touch-up did not
upsize. A trial of the clock tree stage on this run's placement with the
lifts capped at the fanout limit of 8 lifted 15 groups, raised the pads'
aim from 2.773 to 2.807 ns, put in 254 pads and stopped at a spread of
0.514 ns against the stage's 0.50 ns stop. Neither mend was carried
further in this session.

Power
-----

The sign-off's power check gives the partition 18.18 mW on the workload at
typical (run 33: 18.49 mW, run 34: 18.84 mW): the checkers' inputs held at
zero in step and the 159 pads, against run 34's 311. With release 1.3's top
(31.06 mW), the block would come to about 103.8 mW against the goal of
104.9 mW; the top was not built.
