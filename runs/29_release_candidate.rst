.. ============================================================================
.. runs/29_release_candidate.rst : first whole run of the repaired RTL
.. ============================================================================

Run 29: first whole run of the framer and bridge repairs
========================================================

Run 29 is ``make signoff SIGNOFF_FLAGS=--release`` of commit efc44ed from a
clean clone with an empty build folder, placed beside the locked limits so
that the check ``lock`` is judged. It built both levels with the framer's
checker, the CRC units that leave out unused columns, the bridge's arming
after the APB side has seen the core side unarmed, and the partition outline
frozen at the cell area of RTL freeze. ``make signoff`` took 1 hour
42 minutes on 15 cores (NUM_THREADS 4, the router at 8) and ended with the
strict antenna probe's failure (below).

Verdicts
--------

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 277 s
           fail slew/func/typ_1p20V_25C: 154.37 ps (at most 150), spare_descriptors0_1_flop0/CLK; 4 of 4488 pins over
           fail slew/shift/typ_1p20V_25C: 154.37 ps (at most 150), spare_descriptors0_1_flop0/CLK; 4 of 4488 pins over
   FAIL  record       13 of 18 items passed, 0 s
   SIGNOFF FAIL tsa_ingress (not signed off): 28 passed; failed: clocks, record
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       16 of 19 items passed, 0 s
   SIGNOFF FAIL canary_tsa (not signed off): 29 passed; failed: levels, record

Every other check passed at both levels, the goals included. The project's
own checks on the final databases and netlists passed: scan flush (4 chains
of the partition, 20 of the top), latency bench on RTL and final netlists
(grant loop 4 to 5, data path 7 and 8, snapshot 3, core reset release 4),
four-state reset check (``scan_out`` of chain 16 counted, not judged), flat
timing in both modes at slow, typical and fast, and the floorplan and scan
check (22 of 22).

Causes
------

The four pins are the clock pins of spare flops from three descriptor
groups, spread over 716 um behind one ``sg13g2_buf_4`` leaf
(``clkbuf_leaf_86_clk_regs``): 0.256 ns of slew at slow, where the next
clock pins stand at 0.203 ns. The clock tree stage judges leaves on
estimated wires, and the routed wire is longer. Commit 9ea7f0f lets the
touch-up step up the driver of any clock pin over 0.23 ns at slow. On a copy
of run 29's partition ECO database it took that leaf to ``sg13g2_buf_8``;
``signoff run --only clocks,slack,electrical,routing,antenna,placement`` on
the result passed every item (clocks 10 of 10, setup +0.468 ns, hold
+0.022 ns). The top's views and layout were not rebuilt with it.

``record`` compares the figures with ``runs/signoff.csv``, which release 1.2
wrote. The new RTL and testbench moved the cell area, the synthesized cells,
the wire length, the bench's idle-cycle and random-destination figures and,
at the top, the excepted endpoints (the bridge's new flag and its
synchronizer). The next release build runs ``--record`` before
``--release``.

Figures
-------

The table compares run 29 with release 1.2 (run 27).

==================================  =============  =============
Figure                              Run 27         Run 29
==================================  =============  =============
block power, workload, typical      102.41 mW      103.50 mW
partition power                     17.90 mW       18.13 mW
cell area, partition                484,125 um2    496,358 um2
cell area, top                      483,276 um2    485,047 um2
setup at sign-off, partition / top  +0.390 ns /    +0.468 ns /
                                    +0.907 ns      +0.849 ns
hold at sign-off, partition / top   +0.049 ns /    +0.048 ns /
                                    +0.043 ns      +0.023 ns
flat setup at slow                  +0.390 ns      +0.816 ns
flat hold, slow / typical / fast    +0.139 /       +0.098 /
                                    +0.086 /       +0.063 /
                                    +0.043 ns      +0.023 ns
aggregate throughput, workload      3.821          3.833
partition die                       1,508,970 um2  1,508,969 um2
==================================  =============  =============

The top's touch-up left the ingress inputs of ``u_ingress2`` and
``u_ingress3`` beyond their hold budget as in release 1.2 (-0.037 ns at
fast before its cells, 130 pins not held).

Strict antenna probe
--------------------

The project's strict antenna probe (``scripts/antenna_probe.sh``) failed
``make signoff`` at its end, after the hand-off views were written:

.. code-block:: text

   Ant.b_TopMetal2        210.5     200.0  (1951.180, 279.360) (1951.310, 280.345)
   Ant.b_TopMetal2        202.0     200.0  (1920.580, 277.760) (1920.710, 278.320)
   antenna_probe: 48 violation(s) in canary_tsa

The probe's report gives each shape in the cell that holds it, so the
first four gates below, in the partition's own coordinates, stand in all
four copies; an earlier version of this record named only two of them, as
one copy's. The 48 shapes are five gates, on Metal3
(Metal4 for the last) up to TopMetal2:

.. code-block:: text

   ratio   cell         at (um)            gate
   255.2   tsa_ingress  2625.55, 311.36    u_bank1_high.u_macro, an input behind B_ADDR[5]
   212.2   tsa_ingress  2625.55, 315.60    the same input, a second gate
   210.5   tsa_ingress  1951.18, 277.76    u_bank1_low.u_macro, behind A_CLK
   202.0   tsa_ingress  1920.58, 277.76    u_bank1_low.u_macro, behind B_CLK
   252.1   canary_tsa   3145.58, 1762.29   hold9626/A on dat_data[34] of u_ingress0

The SRAM gates lie inside the macro, 6 to 54 um above the pins that they
are matched to by position; those three pins are also the SRAM inputs
with the highest ratios in the router's own check (``check_antennas
-verbose`` on the partition: 187.9, 189.1 and 180.5 against 200). The
SRAM's abstract gives each input its gate area and its Metal2 inside the
macro but not the Metal3 there, so the router reads these nets up to 67
below the deck and its repair leaves them alone. ``hold9626`` is a hold
cell of the top's repair on global routes (absent from the clock tree
database, present in the global route's), and the diode of its net stands
83 um away, where the register that it now drives stood when the diodes
were placed. Sign-off's own
antenna check passed at both levels. No repair was tried in this run.

Not run
-------

``signoff run --record`` was not run, and no layout with the touch-up of
commit 9ea7f0f was built beyond the partition copy above.

.. image:: 29_canary_tsa_route.png
