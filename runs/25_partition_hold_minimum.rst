.. ============================================================================
.. runs/25_partition_hold_minimum.rst : two trials of a negative hold budget
.. ============================================================================

Run 25: a negative hold minimum for the partition ports
=======================================================

Run 24's flat timing used four partition budget figures beyond their
budget, all hold at fast with positive slack: -0.041 ns at ``ig_data`` and
``ig_valid`` and -0.069 ns at the data outputs, in both modes, against a
minimum of 0.0 ns (specification, section 14). The plan gives no hold
figure. Two partition builds tried a minimum derived from the clock plan.
Neither is taken into release 1.2, whose budgets keep 0.0 ns.

Both builds ran from a clean clone with an empty build folder at 4 threads
(the router at 8), from synthesis to the partition's ECO and touch-up. Up to
the clock tree they repeat run 24's partition exactly: the tree stage's
balance report is the same line in all three.

.. code-block:: text

   registers 4449  spread 0.262 ns  mean of all 2.890 ns  mean of own 2.890 ns  delay buffers removed 9  pads 62

Trial A: -0.10 ns at every port
-------------------------------

Commit 8bc9a84 set every minimum of both partition SDCs and of
``signoff/tsa_ingress.toml`` to -0.10 ns: a top register may clock up to
0.14 ns after a copy's mean at fast (a copy's mean 0.15 ns ahead of the
top's, a top register 0.20 ns after the top's mean at slow, scaled by 0.41
to fast), less at least 0.04 ns of edge buffer and wire on the top's side.
Before the build, the new SDC on run 24's routed partition left every port's
own hold positive at fast (worst output +0.017 ns) and passed ``signoff run
--early`` (sdc 20 of 20).

The build (``make signoff SIGNOFF_FLAGS=--record`` of 8bc9a84, stopped in the
partition's ECO):

.. code-block:: text

   route stage, reports/route_timing.txt
   global route                       setup WNS   0.031  TNS     0.000  hold WNS  -0.168 ns
   global route, repaired             setup WNS   0.101  TNS     0.000  hold WNS   0.038 ns
   extracted                          setup WNS  -0.023  TNS    -0.023  hold WNS  -0.047 ns

   ECO
   [INFO RSZ-0032] Inserted 264 hold buffers.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 229 GRT-0703

Run 24 had 151 and 131 hold buffers from the tree and global route stages,
173 from the ECO, and +0.389 ns of routed setup. Trial A had 183, 118 and
264. The setup miss is the east input ``cfg_wdata[2]`` into
``u_config.map_write_entry[2]``. The hold repair of the tree stage gave it
two ``sg13g2_dlygate4sd3_1`` cells, 0.237 and 0.274 ns at fast and 0.632 and
0.744 ns at slow. The register's clock comes 0.086 ns after the copy's
reference register at fast (1.103 against 1.017 ns) but 0.350 ns before it
at slow (2.405 against 2.755 ns), since its branch runs through nine
``delaybuf`` cells of the builder that keep more of their delay at fast.
About 0.07 ns at fast would have met hold; the two cells left 1.56 ns of
setup room, inside the 2.4 ns that the 6.0 ns budget leaves the partition,
at -0.023 ns after routing. The ECO's setup repair, which no earlier run had
needed, then stopped on GRT-0703. Commit 169b0b6 put the figures back to
0.0 ns.

Trial B: -0.10 ns only where the top adds no register
-----------------------------------------------------

The east inputs (``gnt_*``, ``cfg_*``, ``port_id``) and ``rst_n`` start at a
top register, whose clock-to-output of at least 0.14 ns at fast covers the
offset: their minimum stays 0.0 ns. Inputs from die pins (``ig_data``,
``ig_valid``, ``scan_in``) and every output (captured by a top register or a
die pin) take -0.10 ns. Trial B is commit 169b0b6 with only these minimums
changed in both partition SDCs; it is not on the main line. Its build ran
to the touch-up, and then ``signoff run --only
sdc,constrained,slack,clocks,electrical`` on it:

.. code-block:: text

   route stage
   global route                       setup WNS   0.054  TNS     0.000  hold WNS  -0.197 ns
   global route, repaired             setup WNS   0.124  TNS     0.000  hold WNS   0.050 ns
   extracted                          setup WNS   0.127  TNS     0.000  hold WNS  -0.044 ns
   ECO after                          setup WNS   0.109  TNS     0.000  hold WNS   0.022 ns   (235 cells changed)

   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        42 of 42 items passed, 121 s
   FAIL  clocks       8 of 10 items passed, 233 s
           fail slew/func/typ_1p20V_25C: 169.8 ps (at most 150), spare_descriptors2_0_flop0/CLK; 6 of 4449 pins over
           fail slew/shift/typ_1p20V_25C: 169.8 ps (at most 150), spare_descriptors2_0_flop0/CLK; 6 of 4449 pins over
   PASS  constrained  19 of 19 items passed, 233 s
   PASS  sdc          20 of 20 items passed, 234 s
   figures: period_ns=8.695 setup_slack_ns=0.25941 hold_slack_ns=0.022405 timed_endpoints=20304

Setup and hold pass (+0.259 and +0.022 ns), but the hold cells of the
``scan_in`` paths, timed in the flow with the scan enable free, took the
routed setup from +0.389 to +0.127 ns, and six clock pins of the leaf net
of a spare flop group, moved by the different hold repair, end over the
150 ps slew limit at typical. Trial B is not signed off; the top was not
built against it, so its flat budget figures were not measured.

Where it stands
---------------

The budget figures' aim stays open (README, open items). The outputs'
figure could be held by a partition minimum of -0.10 ns alone, but each
trial changed the hold repair of the partition's tree stage enough to move
a weak point elsewhere: a late-at-fast, early-at-slow register branch in
trial A and the spare flops' clock leaf in trial B. A third attempt would
keep the hold repair off ``scan_in`` in mode ``func`` and bound the spare
flops' leaf, before the minimum changes again.
