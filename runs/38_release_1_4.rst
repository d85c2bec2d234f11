.. ============================================================================
.. runs/38_release_1_4.rst : release build of commit 068e6f2 (release 1.4)
.. ============================================================================

Run 38: release 1.4
===================

Run 38 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 068e6f2 with an empty build folder, beside the locked limits, on 8
flow threads and 15 cores (1 hour 54 minutes; run 37's top ran beside it for
its first half hour), then ``signoff run signoff/LEVEL.toml --release`` at
each level with its own ``--out``: the partition's while the top was built,
the top's after ``make signoff``. ``make signoff`` ended with exit status 2,
from the project's strict antenna probe on the top's layout only (below);
every other step passed.

.. image:: 38_canary_tsa_route.png

.. image:: 38_tsa_ingress_final.png

Partition stages
----------------

The partition's stages gave the same results as run 37's (the touch-up's
slew margin rule found no net within 5% of a slew limit).

.. code-block:: text

   clock tree   20 clock pins over 0.20 ns at slow moved, 19 gated groups
                lifted, 2 driver copies, 0 clock nets over 8 loads, 14 delay
                buffers removed, 135 pads, spread 0.361 ns at slow
   ECO          setup +0.303 ns, hold +0.048 ns, 0 router markers
   touch-up     setup +0.346 ns, hold +0.048 ns, 0 markers, 0 antenna nets

Top stages
----------

.. code-block:: text

   clock tree   19 delay buffers removed, 3 pads, spread 0.236 ns at slow,
                0 clock nets over 8 loads
   ECO          setup +0.525 ns, hold +0.043 ns, slew 0, cap 0, fanout 0
   touch-up     _21234_/Y and _21327_/Y (sg13g2_nand4_1, bus_data[54] and
                bus_data[37]) within 5% of the slew limit on the scaled
                extraction, an sg13g2_buf_4 beside each; 475 delay cells,
                300 block diodes; setup +0.502 ns, hold +0.029 ns, 0 markers

Sign-off
--------

.. code-block:: text

   make signoff (--record)
   SIGNOFF PASS tsa_ingress: 29 passed; not applicable: frozen, rebuilt,
                levels, faults, record
   SIGNOFF PASS canary_tsa: 30 passed; not applicable: frozen, rebuilt,
                faults, record

   signoff run --release
   SIGNOFF PASS tsa_ingress: 30 passed; not applicable: frozen, rebuilt,
                levels, faults
   SIGNOFF PASS canary_tsa: 31 passed; not applicable: frozen, rebuilt,
                faults

   partition  cell area 507,052 um2 (goal 508,000), setup +0.380 ns at slow,
              hold +0.048 ns at fast, clock pin slew 130.4 ps at typical,
              port skew 0.178 ns, IR drop 0.107%, 18.198 mW, 18,144
              synthesized cells, drc 0
   top        cell area 485,305 um2 (goal 506,900), setup +0.502 ns, hold
              +0.029 ns, clock pin slew 80.0 ps at typical, port skew
              0.205 ns, IR drop 0.434%, block 103.72 mW (goal 104.9),
              23,107 synthesized cells, drc 0

``--record`` wrote both levels' figures into ``runs/signoff.csv``, which is
committed with this record.

Own checks
----------

.. code-block:: text

   scan flush      tsa_ingress 4 chains, 4549 scan flops, 0 faults;
                   canary_tsa 20 chains, 3378 scan flops, 0 faults
   latency bench   grant loop 4 to 5, data path 7 and 8, snapshot 3, core
                   reset release 4, on RTL and final netlists: PASS
   four-state      RESET_X PASS (scan_out of chain 16 unknown, counted)
   flat timing     setup +0.503 ns at slow; hold +0.057 / +0.037 / +0.029 ns
                   at slow / typical / fast, both modes: PASS
   floorplan       22 passed, 0 failed
   power           top 30.93 mW with 4 partitions at 18.198 mW: 103.72 mW
   hand-off        both levels written
   antenna probe   8 violation(s) in canary_tsa: Ant.b_Metal4 to
                   Ant.b_TopMetal2, ratio 200.6 against 200.0, at
                   (3489.18, 752.98)-(3489.31, 755.40) um, the input of
                   place7732 (sg13g2_buf_1, net7733, a buffer of the select
                   of u_matcher's entry muxes)

The antenna probe is the project's stricter copy of the kit's antenna deck
(counting a diode only from the layer that joins it); sign-off's antenna
and drc checks pass at both levels. Its miss, 0.3% over the ratio on one
gate, is open (README, open items).
