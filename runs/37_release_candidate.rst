.. ============================================================================
.. runs/37_release_candidate.rst : release build of commit 97e14f8, stopped
.. ============================================================================

Run 37: release build with the clock pins judged before the moves
=================================================================

Run 37 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 97e14f8 with an empty build folder, beside the locked limits, on 8
flow threads. The partition ended in SIGNOFF PASS. The top's sign-off
failed ``electrical`` and was stopped during its drc; the project's own
checks did not run. It is not a release.

Partition
---------

.. code-block:: text

   clock tree   20 clock pins over 0.20 ns at slow moved (7 to a sibling
                within 60 um, 13 to leaves of their own), highest estimated
                clock pin slew 0.201 ns; 19 gated groups lifted, 2 driver
                copies, 0 clock nets over 8 loads, 14 delay buffers removed,
                135 pads, spread 0.361 ns at slow
                setup WNS, repaired -0.013 ns   hold WNS, repaired +0.049 ns
   global route setup WNS +0.104 ns, hold +0.051 ns after repair
   ECO          setup +0.303 ns, hold +0.048 ns, 0 router markers
   touch-up     no hold, slew or clock-leaf miss; 2 drivers near their
                capacitance limit stepped up; setup +0.346 ns, hold +0.048 ns

   SIGNOFF PASS tsa_ingress: 29 passed; not applicable: frozen, rebuilt,
                levels, faults, record
   cell area 507,052 um2 (goal 508,000), setup +0.380 ns at slow, hold
   +0.048 ns at fast, clock pin slew 130.4 ps at typical, port skew
   0.178 ns, 18.198 mW on the workload at typical, drc 0 (1,680 s)

Top (on run 37's partition)
---------------------------

.. code-block:: text

   clock tree   19 delay buffers removed, 3 pads, spread 0.236 ns at slow
   ECO          setup +0.525 ns, hold +0.043 ns, slew 0, cap 0, fanout 0

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst
                u_egress0.in_data[37]_reg/D 2.565 ns (at most 2.507),
                _21327_/Y 2.564 ns (at most 2.507)   (the same in mode shift)
   PASS  every other check that ran (lock, design, size, placement,
         antenna, grid, bench, structure, crossings, equiv, parasitics,
         corners, macros, slack, coverage, rtl, clocks, constrained,
         exceptions, sdc, gatesim, routing, power, ir, lvs)
   not run: drc (stopped), levels, goals, record

Run 37 was built before commit 068e6f2, so its touch-up had no slew margin
rule. On the ECO's extraction ``_21327_/Y`` (an ``sg13g2_nand4_1``) read
2.415 ns at slow, 6.2% under sign-off's 2.564 ns; the touch-up of 068e6f2
would have read about 2.54 ns on the extraction scaled by 1.05 and
buffered it.
