.. ============================================================================
.. runs/31_release_1_3.rst : release build of release 1.3
.. ============================================================================

Run 31: release 1.3
===================

Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 1ab403b from a
clean clone with an empty build folder, placed beside the locked limits so
that the check ``lock`` is judged, followed by ``signoff run --release`` on
each level of the same build, each with its own output folder. The pending
list was empty. ``make signoff`` took 1 hour 35 minutes on 15 cores
(NUM_THREADS 4, the router at 8) and ended with exit status 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tsa_ingress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canary_tsa: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS tsa_ingress: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS canary_tsa: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks on the final databases and netlists passed: scan
flush (4 chains of 1,122 flops in the partition, 20 chains at the top,
3,378 scan flops), latency bench on RTL and final netlists, four-state
reset check, flat timing in both modes at slow, typical and fast, the
floorplan and scan check (22 of 22) and the strict antenna probe on the
merged layout (0 violations).

Figures
-------

==========================================  ==============  ==============
Figure                                      Run 27 (1.2)    Run 31 (1.3)
==========================================  ==============  ==============
partition setup, hold (sign-off)            +0.390, +0.049  +0.489, +0.019
top setup, hold (sign-off)                  +0.907, +0.043  +0.901, +0.010
flat setup at slow, hold at fast            +0.390, +0.043  +0.731, +0.010
flat hold at slow, typical                  +0.139, +0.086  +0.051, +0.034
block power, workload, typical              102.41 mW       103.73 mW
partition power                             17.90 mW        18.17 mW
cell area, partition                        484,125 um2     497,240 um2
cell area, top                              483,276 um2     484,510 um2
aggregate throughput, bench                 3.821           3.833
strict antenna probe                        none            none
==========================================  ==============  ==============

The partition is the same as run 30's: its touch-up found no driver near
its capacitance limit. At the top the touch-up stepped ``place7066`` up to
``sg13g2_buf_2``, and flat setup at slow rose from run 30's +0.279 ns on the
core reset of ``u_ingress1`` to +0.731 ns.

.. image:: 31_canary_tsa_route.png

The routed top of run 31 with the four partitions, as the route stage drew
it.
