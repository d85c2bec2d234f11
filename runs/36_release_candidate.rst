.. ============================================================================
.. runs/36_release_candidate.rst : release build of commit b0c6c4f, stopped
.. ============================================================================

Run 36: release build with the clock tree stage's fanout copies
===============================================================

Run 36 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit b0c6c4f with an empty build folder, beside the locked limits, on 8
flow threads. The partition was built and judged; its sign-off was stopped
once ``clocks`` had failed, and the top's stages and sign-off ran on, on
this partition, for what they show of the top, until its drc was stopped.
It is not a release.

Partition stages
----------------

.. code-block:: text

   clock tree   19 gated groups lifted, 2 copies of SRAM-kept delay buffers
                take 8 and 7 lifted gates, 0 clock nets over 8 loads,
                14 delay buffers removed, 151 pads, spread 0.365 ns at slow
                (run 35: 159 pads, 0.452 ns)
                setup WNS, repaired +0.083 ns   hold WNS, repaired +0.048 ns
   global route setup WNS +0.150 ns, hold +0.050 ns after repair
   ECO          extracted setup +0.179 ns, hold -0.021 ns -> setup +0.192 ns,
                hold +0.042 ns
   touch-up     clock pins u_burst_read.bank0_capture[47]_reg and [49]_reg
                over 0.23 ns at slow, each driven by an sg13g2_buf_16 with no
                larger size; setup +0.117 ns, hold +0.042 ns, 0 markers

Partition sign-off (stopped)
----------------------------

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 336.32 ps (at most 150),
                u_burst_read.bank0_capture[49]_reg/CLK; 2 of 4549 pins over
                (the same in mode shift)
   PASS  electrical   19 of 19 items passed (note: antenna diodes count as
                      capacitance, and not as fanout)
   PASS  lock, design, size, placement, structure, antenna, parasitics,
         corners, slack, routing, lvs, constrained, exceptions, sdc, macros,
         coverage, bench, power, rtl, gatesim, ir, mutants
   not run: drc and the checks after it (stopped)

The two registers hang from the clock tree builder's wire buffers 1,290 and
1,242 um away. The clock tree stage's slew move judged each pin after the
moves of earlier pins on the same net, whose estimate was then stale, so
these two read no wire and stayed. Commit 97e14f8 judges every pin before
any move.

Top (on run 36's partition)
---------------------------

.. code-block:: text

   clock tree   20 delay buffers removed, 179 pads, spread 0.260 ns at slow,
                0 clock nets over 8 loads
                setup WNS, repaired +0.629 ns   hold WNS, repaired +0.051 ns
   ECO          setup +0.673 ns, slew 0, cap 0, fanout 0 on its extraction
   touch-up     0 slew misses on the ECO's extraction, 398 delay cells,
                270 block diodes

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst
                u_egress0.in_data[51]_reg/D 2.515 ns (at most 2.507),
                _21253_/Y 2.514 ns (at most 2.507)   (the same in mode shift)
   PASS  lock, design, size, antenna, placement, grid, bench, structure,
         parasitics, corners, slack, crossings, equiv, macros, coverage, rtl,
         clocks, constrained, exceptions, sdc, gatesim, routing, power, ir,
         mutants
   not run: drc (stopped), levels, goals, record

``_21253_`` is an ``sg13g2_nand4_1``, the kit's only size, that drives one
egress register 300 um away; the touch-up read it under the limit on the
ECO's extraction. Commit 068e6f2 lets the touch-up buffer a driver whose
net comes within 5% of a slew limit on that extraction scaled by 1.05. On
run 36's top ECO database, outside the build folder, it put an
``sg13g2_buf_4`` beside ``_21253_`` and ``_21288_``, and ``signoff run
--only electrical,slack`` on the result passed (19 and 39 items).
