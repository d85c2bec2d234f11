.. ============================================================================
.. runs/39_release_1_5.rst : release build of commit b20724c (release 1.5)
.. ============================================================================

Run 39: release 1.5
===================

Run 39 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit b20724c with an empty build folder, beside the locked limits, on 8
flow threads and 15 cores (2 hours 10 minutes), then ``signoff run
signoff/LEVEL.toml --release`` at each level with its own ``--out``: the
partition's while the top was built, the top's after the top's sign-off.
``make signoff`` ended with exit status 0: every step passed, the project's
strict antenna probe included.

Commit b20724c changes only the layout flow from run 38's (commit 068e6f2):
the route, finish, ECO and touch-up stages judge routed nets against the
kit's antenna ratios less 10%, so the existing antenna rounds add diodes to
every gate within 10% of a limit. Run 38's strict antenna probe had found
one gate of the top, the input of ``place7732`` (sg13g2_buf_1), at 200.6
against 200 on Metal4 to TopMetal2, which OpenROAD's checker put at 199.83
on Metal4 and so never repaired.

.. image:: 39_canary_tsa_route.png

.. image:: 39_tsa_ingress_final.png

Trial on run 38's top
---------------------

Before the build, ``scripts/trials/antenna_margin.tcl`` (commit 3ad1d3f,
run by hand on 4 threads, outside the build) took run 38's top touch-up
database through the margin's antenna rounds.

.. code-block:: text

   check_antennas, kit ratios less 10%   17 nets, 22 pins (top of run 38)
                                         3 nets (partition of run 38)
   antenna rounds                        1 round, 41 diodes, 0 nets left
   antenna probe on the trial's GDS      0 violation(s) in canary_tsa

Stages
------

Placement and clock tree stages gave the same reports as run 38's at both
levels (the top's clock tree timing differs only through the partition's
new views). The antenna rounds after detailed routing added more diodes:

.. code-block:: text

   diodes inserted      route       ECO   touch-up
   partition, run 38       11        10      3 + 2
   partition, run 39       19        10      3 + 2
   top, run 38         61 + 3         4          7
   top, run 39        107 + 28       10          4

   partition touch-up   2 drivers within 5% of their capacitance limit
                        stepped up; setup +0.345 ns, hold +0.048 ns,
                        0 markers, 0 antenna nets
   top route            setup +0.468 ns (run 38 +0.527), 0 markers,
                        0 antenna nets, 2 antenna rounds
   top ECO              setup +0.397 ns, hold +0.046 ns, 0 markers
   top touch-up         0 nets within 5% of a slew limit; 476 delay cells,
                        305 block diodes; setup +0.344 ns, hold +0.029 ns,
                        0 markers, 0 antenna nets

The top's worst setup path moved with the new routes to
``u_matcher.gnt_delay[2]_reg`` to ``u_matcher.busy[0].destination_count[4]_reg``
(+0.345 ns on flat timing; run 38: +0.503 ns).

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

   partition  cell area 507,096 um2 (goal 508,000), setup +0.379 ns at slow,
              hold +0.048 ns at fast, clock pin slew 130.4 ps at typical,
              port skew 0.177 ns, IR drop 0.107%, 18.198 mW, 18,144
              synthesized cells, drc 0
   top        cell area 486,012 um2 (goal 506,900), setup +0.344 ns, hold
              +0.029 ns, clock pin slew 81.1 ps at typical, port skew
              0.195 ns, IR drop 0.434%, block 103.78 mW (goal 104.9),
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
   flat timing     setup +0.345 ns at slow; hold +0.046 / +0.033 / +0.029 ns
                   at slow / typical / fast, both modes: PASS
   floorplan       22 passed, 0 failed
   power           top 30.986 mW with 4 partitions at 18.198 mW: 103.78 mW
   hand-off        both levels written
   antenna probe   0 violation(s) in canary_tsa
