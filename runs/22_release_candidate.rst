.. ============================================================================
.. runs/22_release_candidate.rst : release candidate of 1.1 at commit 9303e51
.. ============================================================================

Run 22: release candidate of 1.1
================================

Run 22 was the third release candidate of 1.1: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone with an empty build folder,
placed beside the locked limits so that the check ``lock`` is judged. It was
started at commit ab807d7, which holds the clock slew fix of run 21. While the
top's closing ECO ran, flat timing of run 21 showed the snapshot inputs short
of hold, and the clone was moved to commit 9303e51. That commit changes only
``flow/touchup.tcl`` among the build inputs, which no stage before the
touch-up reads. The touch-up and every later step therefore ran at 9303e51,
and every earlier stage's stamp holds the same input checksums as at that
commit. Then ``signoff run --release`` was run on each level of the same
build, with its own ``--out``.

Both levels pass sign-off with the new goals, and the release check passes
at the partition. Flat timing across both levels misses hold on three scan
input paths of the top, so **run 22 is not a release**: release 1.0 (run 18)
stays the current release.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tsa_ingress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canary_tsa: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff run signoff/tsa_ingress.toml --release -j 5 --out build/signoff_release/tsa_ingress
   SIGNOFF PASS tsa_ingress: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/canary_tsa.toml --release -j 8 --out build/signoff_release/canary_tsa
   SIGNOFF PASS canary_tsa: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` holds the figures that the two ``--record`` runs wrote.

Own checks on the final databases and netlists:

=======================================  ==============================================
Check                                    Result
=======================================  ==============================================
scan flush, 20 chains                    PASS at both levels
latency bench, RTL and final netlists    PASS: grant loop 4 to 5, data path 7 and 8,
                                         snapshot 3, core reset release 4
four-state reset check                   PASS
flat timing, mode ``func``               FAIL: setup +0.257 ns (slow); hold -0.497 ns
                                         (slow), -0.324 ns (typical), -0.261 ns (fast)
flat timing, mode ``shift``              FAIL: the same paths and figures as ``func``
floorplan and scan check                 PASS, 21 of 21
=======================================  ==============================================

Flat hold
---------

Every miss is a scan input of the core clock into a top register's ``SCD``:
``scan_in[16]`` to ``u_config.rsp_rdata[17]_reg`` at every corner, and
``scan_in[18]`` to ``u_config.frag_count[61]_reg`` and
``u_config.frag_count[125]_reg`` at fast (-0.023 and -0.019 ns). The
snapshot inputs, which missed in run 21, now pass behind
``sg13g2_dlygate4sd3_1``.

The port budgets refer to the register nearest the mean clock arrival. The
top's own sign-off picks it among the top's registers (mean 3.94 ns at
slow), and flat timing among all registers, which is now a partition
register: ``u_ingress0/u_burst_read.burst_first_reg`` at 3.133 ns at slow.
The partitions' means lie at 3.154 to 3.198 ns at slow (run 21: 3.292 to
3.411 ns), so in flat timing every top input arrives about 0.8 ns earlier
against the top's registers than in the top's sign-off. The capture register
``u_config.rsp_rdata[17]_reg`` sits behind the clock gate ``u_rsp_gate`` and
clocks at 3.990 ns, and the top's hold repair left that path +0.113 ns at
slow and +0.009 ns at fast on the top's own reference, which is the top's
worst hold path at sign-off.

The cause is the balance between the levels. The top's tree meets each
partition pin with the insertion delay of the partition's timing view, which
is the latest partition register, and the partition's tree now spreads its
registers further (section 15.1 of the specification: 0.72 ns at slow on the
clock tree stage against 0.52 ns in release 1.0). The partitions' mean
therefore lies about 0.75 ns ahead of the top's mean at slow. In run 22 the
partition's latest register moved later still, behind the read bank clock
gate that the slew fix gave a leaf of its own, which pulled the partition
pins earlier. What would close it, not tried here: balance each partition
pin to the partition's mean register rather than its latest (a top rebuild
from the clock tree stage), or give the core-clock scan inputs delay cells
sized for the flat reference in the touch-up, as the snapshot inputs have.

Timing by stage
---------------

.. code-block:: text

   partition  clock tree     860 leaves swapped to sg13g2_buf_4, 12 kept; 2 upsized; 2 pins moved, 0 over 0.20 ns
   partition  clock tree     setup WNS  0.134  hold WNS  0.049 ns (repaired), 397 hold cells
   partition  global route   setup WNS  0.161  hold WNS  0.051 ns (repaired)
   partition  extracted      setup WNS  0.246  hold WNS -0.033 ns
   partition  ECO            setup WNS  0.257  hold WNS  0.051 ns
   top        clock tree     594 leaves swapped, 2 block drivers; 672 hold cells
   top        global route   setup WNS  0.501  hold WNS -0.019 ns (repaired)
   top        extracted      setup WNS  0.911  hold WNS -0.122 ns
   top        ECO            setup WNS  0.918  hold WNS  0.047 ns  319 cells changed
   top        touch-up       128 snapshot inputs behind sg13g2_dlygate4sd3_1, markers 0

Worst paths at sign-off
-----------------------

.. code-block:: text

   partition setup, slow  +0.257 ns  u_bank0_low.u_macro/B_DOUT[28] to u_burst_read.bank0_capture[28]_reg/D
   partition hold, fast   +0.051 ns  u_queue_write.write_address[2]_reg/Q to u_bank1_high.u_macro/A_ADDR[2]
   top setup, slow        +0.918 ns  u_reset_dist.g_partition[1].stage2_reg/Q to u_ingress1/rst_n
   top hold, fast         +0.009 ns  scan_in[16] to u_config.rsp_rdata[17]_reg/SCD

Clocks
------

.. code-block:: text

   partition  port register skew  0.232 ns slow, 0.138 ns typ, 0.094 ns fast (at most 0.5)
   partition  clock slew, typ     120 ps at u_queue_write.queue_words[26]_reg/CLK (at most 150)
   top        port register skew  0.357 ns slow at u_snapshot.snap_stage1[83]_reg (mean 3.94 ns),
                                  0.214 ns typ, 0.133 ns fast
   top        clock slew, typ     82 ps at u_matcher.entry_slice[202]_reg/CLK

Clock arrivals at slow, in ns after the ``clk`` pin, from
``scripts/clock_groups.sh`` on the sign-off extraction (``mean-all`` against
the mean of the top's 3,284 registers of ``clk``, 3.940 ns; a partition's
``late`` is its pin plus the insertion delay of its view):

.. code-block:: text

   group              registers      min     mean      max   mean-all
   station_high_1            64    4.278    4.287    4.297     +0.347
   station_high_2            64    4.225    4.231    4.237     +0.291
   station_high_3            64    4.087    4.093    4.099     +0.153
   station_low_1             64    4.218    4.226    4.234     +0.286
   station_low_2             64    4.166    4.172    4.178     +0.232
   station_low_3             64    4.077    4.087    4.098     +0.147
   strip                   2900    3.716    3.908    4.187     -0.032

   partition            pin    early     late  insertion   late-all   register mean (flat)
   u_ingress0         0.857    1.831    3.629      2.772     -0.311    3.154
   u_ingress1         0.888    1.861    3.660      2.772     -0.280    3.198
   u_ingress2         0.888    1.861    3.659      2.772     -0.281    3.179
   u_ingress3         0.898    1.872    3.670      2.772     -0.270    3.194

At typical the stations lie +0.089 to +0.207 ns and at fast +0.065 to
+0.129 ns after the mean. The stations came out up to 0.347 ns after the
mean at slow against the clock tree stage's 0.10 ns stop on estimated wires
(run 17: 0.171 ns), within the 0.5 ns port register bar, which the sign-off
check ``clocks`` reads as 0.357 ns.

Power, area and cells
---------------------

The block takes 101.72 mW on the workload at typical against 116.54 mW in
release 1.0 and the goal of 104.9 mW. By group, in mW, from
``scripts/power_breakdown.sh`` on the signed-off databases:

========================  ==========  ==========  ==========  ==========
Group                     Partition   Partition   Top         Top
                          run 18      run 22      run 18      run 22
========================  ==========  ==========  ==========  ==========
clock tree buffers        5.557       3.043       10.899      5.821
clock gates               0.267       0.263       0.066       0.065
register clock pins       0.344       0.344       0.993       0.993
registers                 5.037       4.999       14.935      15.010
combinational logic       3.396       3.435       8.752       8.436
hold and delay cells      0.148       0.153       0.539       1.102
SRAM macros               5.338       5.338       n/a         n/a
total of the level        20.088      17.574      36.184      31.427
========================  ==========  ==========  ==========  ==========

By unit, the partition's clock tree falls from 5.90 to 3.39 mW, and its SRAM
banks (6.32 mW with their capture registers), ``u_burst_read`` (1.96 mW),
``u_receive`` (1.93 mW) and ``u_framer`` (1.56 mW) stay as they were.
At the top the clock tree falls from 8.52 to 4.59 mW and the snapshot trunks
from 3.37 to 2.23 mW, while the snapshot stages (7.43 mW; release 1.0
7.36 mW), the four egress units (10.52 mW; 10.54 mW), the matcher (3.04 mW;
3.09 mW) and the crossbar (2.99 mW; 2.66 mW) stay about as they were.

========================  ==================  ==================
Cells                     Partition           Top
========================  ==================  ==================
cell area, sign-off       481,108 um2         485,846 um2
                          (507,967)           (506,816)
standard cells but fill   25,958 (n/a)        31,214 (31,489)
sg13g2_buf_4 in trees     861 (0)             594 (0)
sg13g2_buf_8 in trees     263 (0)             299 (66)
sg13g2_buf_16 in trees    4 (1,122)           2 (773)
clock gates               143 (143)           37 (37)
hold and delay cells      540 (228)           1,216 (702)
========================  ==================  ==================

Release 1.0's figures are in brackets. The top's hold and delay cells
include the 128 snapshot input delay cells of the touch-up in both. Hold
cells more than double at the partition and nearly double at the top: the
smaller leaves spread the arrivals, and the hold repair after the tree pays
for it (section 18.3 of the specification). The cut saves far more than
those cells take (0.15 mW in the partition, 1.10 mW at the top).

Against run 18
--------------

==========================================  ========================  ========================
Figure                                      Run 18                    Run 22
==========================================  ========================  ========================
block power, workload, typical              116.54 mW                 101.72 mW
top cell area                               506,816 um2               485,846 um2
partition cell area                         507,967 um2               481,108 um2
top setup WNS, slow                         +0.818 ns                 +0.918 ns
top hold WNS, fast                          +0.013 ns                 +0.009 ns
partition setup WNS, slow                   +0.321 ns                 +0.257 ns
partition hold WNS, fast                    +0.007 ns                 +0.051 ns
flat setup, slow                            +0.321 ns                 +0.257 ns
flat hold, slow, typical, fast              +0.141, +0.042, +0.007    -0.497, -0.324, -0.261
port register skew, top, slow               0.183 ns                  0.357 ns
clock slew at typical, top and partition    82 and 93 ps              82 and 120 ps
static IR drop, partition plus top          0.603%                    0.535%
throughput, workload                        3.821                     3.821
grant loop, data path, snapshot (cycles)    4 to 5, 7 and 8, 3        4 to 5, 7 and 8, 3
outline, channels, utilization              frozen                    the same
DRC and LVS                                 clean                     clean
==========================================  ========================  ========================

Layout
------

.. image:: 22_canary_tsa_route.png

The routed top with the four partitions. The routed partition is in
``22_tsa_ingress_route.png``.
