.. ============================================================================
.. runs/30_release_candidate.rst : antenna repairs, one capacitance miss
.. ============================================================================

Run 30: the antenna repairs of run 29's probe, and one capacitance miss
=======================================================================

Run 30 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 1479cd5 from a
clean clone with an empty build folder, placed beside the locked limits. It
built both levels with the touch-up that steps up an overloaded clock leaf
(commit 9ea7f0f) and with the two antenna repairs of commit 1479cd5 for the
gates that run 29's strict probe found (run record 29): a diode in the row
nearest each SRAM input that a logic cell drives, and a diode beside each
cell that the top's repair on global routes puts on a partition-driven net.
``make signoff`` took 1 hour 37 minutes; the pending list still held run
29's rows.

Verdicts
--------

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 204 s
           fail pending/slew*: nothing fails under the pending row tsa_ingress:clocks:slew*: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tsa_ingress:record: remove the row
   SIGNOFF FAIL tsa_ingress (not signed off): 28 passed; failed: clocks, record
   FAIL  electrical   17 of 19 items passed, 63 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place7066/X 302.8 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place7066/X 302.8 fF (at most 300)
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL canary_tsa (not signed off): 28 passed; failed: electrical, record; open: levels

The partition's only failures are the pending rows that no longer had
anything to cover: its clock slew passed with the stepped-up leaf, and
``--record`` wrote its figures to ``runs/signoff.csv``. The strict antenna
probe found no gate over the ratio on the merged layout (``antenna_probe: 0
violation(s) in canary_tsa``), and on the partition's own layout alone
neither. Flat timing, the latency bench on the final netlists, the scan flush
of all chains, the four-state reset check and the floorplan check (22 of 22)
passed.

Diodes
------

The partition placed 224 diodes at SRAM inputs, the farthest 24.64 um from
its pin (``u_bank0_low.u_macro/B_MEN``), besides its 93 input port diodes.
Its global route gave setup +0.107 ns and hold +0.050 ns after repair
(run 29: +0.128 and +0.051 ns). The top put 85 diodes beside the cells of its
repair on global routes. The partition's cell area rose from 496,358 to
497,240 um2.

Capacitance miss
----------------

``place7066`` is an ``sg13g2_buf_1`` that the top's placement repair put on
the core reset of ``u_ingress1`` (``partition_rst_n[1]`` to the pin
``rst_n``), east of the partitions. Its load is 290 fF on the ECO's
extraction, within the cell's 300 fF, so neither the ECO nor the touch-up
touched it; the touch-up's reroute moved the wires around it, and sign-off
read 302.8 fF. The partition's ``rst_n`` pin reads 76.1 fF in its slow view
(run 29: 66.1 fF). The same net set flat setup at slow to +0.279 ns, a
recovery check from ``u_reset_dist.g_partition[1].stage2_reg`` into the
framer's checker (run 29: +0.816 ns).

Commit 1ab403b lets the touch-up read the slow extraction once more with its
capacitances 5% up and step each buffer or inverter that then fails up one
size. Rerun by hand on run 30's top ECO database, it stepped ``place7066`` to
``sg13g2_buf_2`` and reported three snapshot flops at 95 to 100% of their
limit, which it leaves as they are:

.. code-block:: text

   touch-up         u_snapshot.snap_out[0]_reg/Q within 5% of its capacitance limit, sg13g2_sdfrbpq_1 is not stepped
   touch-up         u_snapshot.snap_out[105]_reg/Q within 5% of its capacitance limit, sg13g2_sdfrbpq_1 is not stepped
   touch-up         u_snapshot.snap_stage2[22]_reg/Q within 5% of its capacitance limit, sg13g2_sdfrbpq_1 is not stepped
   touch-up         1 drivers within 5% of their capacitance limit
   touch-up         place7066 from sg13g2_buf_1 to sg13g2_buf_2

``signoff run --only electrical,slack`` on that result passed both checks
(19 of 19 and 39 of 39; setup +0.923 ns, hold +0.009 ns). On the
partition's ECO database the same check found no driver near its limit.

Figures
-------

==========================================  ==============  ==============
Figure                                      Run 29          Run 30
==========================================  ==============  ==============
partition setup, hold (sign-off)            +0.468, +0.048  +0.489, +0.019
top setup, hold (sign-off)                  +0.849, +0.023  +0.774, +0.011
flat setup at slow, hold at fast            +0.816, +0.023  +0.279, +0.011
block power, workload, typical              103.50 mW       103.73 mW
cell area, partition                        496,358 um2     497,240 um2
cell area, top                              485,047 um2     484,510 um2
strict antenna probe                        five gates      none
==========================================  ==============  ==============

Mutant survivors
----------------

The partition's mutant check named three survivors, as in run 29. Two lie
in the framer's checker (``~checker_trailer`` stuck at 0 in
``checker_skip``, ``pop`` stuck at 0 in ``checker_done``). Commit f242e38
adds their case to ``test=review2``; each mutant, built into the bench by
hand with Verilator, passed ``test=review2`` with the bench of commit d157890
and fails it with the new case (``BENCH FAIL``; the unmutated RTL
passes every run of the bench), and ``signoff run --only
design,bench,mutants`` on the partition then names only the third, the
queue writer's write address without reset, which the specification
(section 19.4) shows cannot change an output.

Not run
-------

``signoff run --release`` was not run on this build: its top failed, and
the bench and pending list changed after commit 1479cd5.

.. image:: 30_canary_tsa_route.png

The routed top of run 30 with the four partitions, as the route stage drew
it.
