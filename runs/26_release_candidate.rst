.. ============================================================================
.. runs/26_release_1_2.rst : first release candidate of 1.2
.. ============================================================================

Run 26: first release candidate of 1.2
======================================

Run 26 was the first release candidate of 1.2: ``make signoff SIGNOFF_FLAGS=--record`` of commit
502bb76 from a clean clone with an empty build folder, placed beside the
locked limits so that the check ``lock`` is judged, and then ``signoff run
--release`` on each level of the same build with its own ``--out``. The
partition's release check was started once its sign-off run had ended, while
the top was still being built, and the top's once ``make signoff`` had ended.
``make signoff`` took 1 hour 36 minutes on 15 cores (NUM_THREADS 4, the
router at 8) and ended without an error. Every check passed, but flat
timing still used four partition budget figures beyond their minimum
(below). The top's touch-up of commit 741032e holds two of them, and run 27
of that commit is release 1.2 (run record 27).

Commit 502bb76 differs from run 24's commit 3990938 by the partition's
touch-up stage (85151f5), the diodes beside the ECO's and touch-up's cells on
partition-driven nets (050bca1), the touch-up without the scan input delay
cells (dffd4d2), the power-by-group fix (dd2e910), the Held column of the
flat timing budget table, and documents. Where run record 24 gives a figure
of an earlier stage (the partition's clock tree balance, route stage and
ECO, the top's global route), run 26 gave the same.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tsa_ingress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canary_tsa: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff run signoff/tsa_ingress.toml --release -j 6 --out build/signoff_release/tsa_ingress
   SIGNOFF PASS tsa_ingress: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/canary_tsa.toml --release -j 12 --out build/signoff_release/canary_tsa
   SIGNOFF PASS canary_tsa: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` holds the figures that the two ``--record`` runs wrote.
The own checks ran on the final databases and netlists within ``make
signoff``:

=======================================  ==============================================
Check                                    Result
=======================================  ==============================================
scan flush                               PASS, 4 chains of the partition (4,449 flops)
                                         and 20 of the top (3,371), spare flops
                                         included
latency bench, RTL and final netlists    PASS: grant loop 4 to 5, data path 7 and 8,
                                         snapshot 3, core reset release 4
four-state reset check                   PASS (``scan_out`` of chain 16 counted, not
                                         judged)
flat timing, mode ``func``               PASS: setup +0.390 ns (slow); hold +0.117 ns
                                         (slow), +0.085 ns (typical), +0.037 ns (fast)
flat timing, mode ``shift``              PASS: setup +2.542 ns (slow); hold as in ``func``
floorplan and scan check                 PASS, 22 of 22
arrival table (``clock_groups.sh``)      written, below
power by group                           PASS at both levels, within 0.001% of
                                         sign-off's figure
strict antenna probe                     PASS, no gate over the ratio (below)
hand-off sets                            written at both levels, ``func`` and
                                         ``shift`` models
=======================================  ==============================================

Clock trees
-----------

Register clock arrivals at slow on sign-off's extraction (register spread as
sign-off's ``clock_skew`` figure):

===========================================  ===========  ===========  ===========
Figure, slow                                 Run 23       Run 24       Run 26
===========================================  ===========  ===========  ===========
partition register spread                    0.880 ns     0.485 ns     0.486 ns
partition port register skew                 0.232 ns     0.167 ns     0.168 ns
top register spread                          0.580 ns     0.284 ns     0.266 ns
top port register skew                       0.356 ns     0.129 ns     0.142 ns
top registers' mean behind ``clk``           3.940 ns     3.468 ns     3.476 ns
partitions' mean against the top's           -0.733 to    -0.174 to    -0.176 to
                                             -0.774 ns    -0.073 ns    -0.080 ns
clock slew at typical, partition             120 ps       137 ps       137 ps
clock slew at typical, top                   82 ps        98 ps        95 ps
===========================================  ===========  ===========  ===========

The spread of both levels is within the 0.5 ns aim. The partition's is
0.486 ns, 14 ps inside it, and its slowest clock pin is still the spare flop
``spare_descriptors2_0_flop0`` (137 ps). The partitions' means lie 0.08 to
0.18 ns ahead of the top's at slow. The clock tree stage of the top puts
them within 0.05 ns on estimated wires (``cts_balance.txt``: -0.046 to
+0.044 ns), and the extraction reads the partitions' branch wires faster
than the estimate (design review, W4).

Arrival table from ``scripts/clock_groups.sh`` (ns after the ``clk`` pin; a
partition's mean is its pin plus its views' mean insertion):

.. code-block:: text

   group              corner           registers      min     mean      max   mean-all
   station_high_1     slow_1p08V_125C         64    3.530    3.535    3.542     +0.059
   station_high_3     slow_1p08V_125C         64    3.456    3.464    3.472     -0.012
   station_low_3      slow_1p08V_125C         64    3.442    3.451    3.457     -0.025
   strip              slow_1p08V_125C       2928    3.334    3.473    3.599     -0.003
   all                slow_1p08V_125C       3312    3.334    3.476    3.599 spread 0.266
   all                typ_1p20V_25C         3312    2.078    2.168    2.260 spread 0.183
   all                fast_1p32V_m40C       3312    1.390    1.460    1.547 spread 0.157

   partition          corner                pin     slew    early     mean     late   mean-all
   u_ingress0         slow_1p08V_125C     0.832    0.175    1.898    3.302    3.525     -0.174
   u_ingress1         slow_1p08V_125C     0.830    0.173    1.896    3.300    3.523     -0.176
   u_ingress2         slow_1p08V_125C     0.926    0.174    1.992    3.396    3.619     -0.080
   u_ingress3         slow_1p08V_125C     0.926    0.174    1.992    3.396    3.619     -0.080
   u_ingress0         typ_1p20V_25C       0.509    0.116    1.200    2.057    2.194     -0.111
   u_ingress2         typ_1p20V_25C       0.577    0.115    1.267    2.125    2.262     -0.043
   u_ingress0         fast_1p32V_m40C     0.326    0.083    0.803    1.354    1.442     -0.106
   u_ingress2         fast_1p32V_m40C     0.380    0.082    0.857    1.408    1.496     -0.052

The partition's views give 2.208, 2.470 and 2.693 ns (earliest, mean,
latest) behind its pin at slow, 1.397, 1.548 and 1.684 ns at typical and
0.931, 1.028 and 1.115 ns at fast. The top gives 0.173 to 0.175 ns of slew at
the partition pins at slow, 0.115 to 0.116 at typical and 0.081 to 0.083 at
fast, against the 0.19, 0.13 and 0.09 ns with which the views are written
(design review, W3).

Hold and delay cells
--------------------

===================================  ===========  ===========  ===========
Cells                                Run 23       Run 24       Run 26
===================================  ===========  ===========  ===========
partition hold cells                 540          455          455
partition touch-up cells             n/a          n/a          1
top hold cells                       1,088        307          331
top touch-up delay cells             132          132          128
partition clock tree pads            n/a          62           62
top clock tree pads                  n/a          10           10
===================================  ===========  ===========  ===========

The partition's touch-up put one ``sg13g2_buf_4`` beside
``u_bank1_low.u_macro/B_ADDR[4]``, whose slew the ECO's reroute had raised,
as on run 24's database (run record 24). The top's touch-up delays the 128
``snap_in`` bits only. Every hold and delay cell at both levels is an
``sg13g2_dlygate4sd3_1``.

.. code-block:: text

   partition touch-up summary
   touch-up         0 hold misses on the extraction
   touch-up         1 slew misses on the extraction
   touch-up         sg13g2_buf_4 behind u_bank1_low.u_macro/B_ADDR[4]
   touched up       setup WNS   0.390  TNS    0.000  hold WNS   0.049 ns  markers 0  antenna nets 0

   top touch-up summary
   touch-up         0 hold misses on the extraction
   touch-up         0 slew misses on the extraction
   touch-up         128 input pins delayed
   touched up       setup WNS   0.931  TNS    0.000  hold WNS   0.048 ns  markers 0  antenna nets 0

Spare cells
-----------

The partition holds 23 spare groups of 11 cells (253 cells, 3,297 um2) and
the top 28 groups (308 cells, 4,014 um2). The floorplan check finds every
planned group of the partition placed, and the scan flush shifts through
the spare flops of both levels.

Antenna probe
-------------

``scripts/antenna_probe.sh`` ran on the top's merged layout
(``build/canary_tsa/touchup.gds``, the four partitions included) within
``make signoff``, from 15:30 to 15:43 UTC at 4 threads (13 minutes):

.. code-block:: text

   ANTENNA_THREADS=4 scripts/antenna_probe.sh build/canary_tsa/touchup.gds canary_tsa build/antenna
   rule                   ratio     limit  location (um)
   antenna_probe: 0 violation(s) in canary_tsa

No gate of either level is over the ratio, across the partition edge
included. Release 1.1's probe found 324.9 at ``u_ingress0/hold20929`` on
``gnt_dest[0]``, and run 24's 352.2 at a top ECO cell.

Budgets in flat timing
----------------------

Four budget figures are still used beyond budget, all of them hold at fast,
as in run 24. Every slack stays positive.

======  ==============================  =========  ==========  ==========  ====
Mode    Partition ports                 Budget     Setup used  Hold used   Held
                                        max, min   (slow)      (fast)
======  ==============================  =========  ==========  ==========  ====
func    ``ig_data``, ``ig_valid``       4.0, 0.0   3.902       -0.039      no
func    ``ig_ready``                    4.0, 0.0   3.540       0.084       yes
func    ``req_*``, ``dat_*``,           6.0, 0.0   2.909       -0.084      no
        ``cfg_rdata``, ``cfg_ack``
func    ``gnt_*``, ``cfg_*``            6.0, 0.0   2.319       0.269       yes
func    ``scan_in``                     6.0, 0.0   4.244       0.038       yes
func    ``scan_out``                    6.0, 0.0   4.853       0.113       yes
func    ``rst_n``                       3.0, 0.0   2.283       0.425       yes
shift   inputs from the top             10.0, 0.0  2.318       0.269       yes
shift   ``req_*``, ``dat_*``,           10.0, 0.0  2.909       -0.084      no
        ``cfg_rdata``, ``cfg_ack``
shift   ``ig_data``, ``ig_valid``       10.5, 0.0  10.402      -0.039      no
shift   ``ig_ready``                    10.5, 0.0  10.040      0.084       yes
shift   ``scan_in``                     12.5, 0.0  10.744      0.038       yes
shift   ``scan_out``                    12.5, 0.0  11.353      0.113       yes
======  ==============================  =========  ==========  ==========  ====

The worst hold used by the data outputs is at ``u_ingress2/dat_valid``,
and that of the ingress inputs at ``u_ingress2/ig_data[39]``. The top's
side of these paths holds almost no delay at fast: the input buffer
(0.046 ns) for the ingress inputs, whose die pin delay counts from flat
timing's reference register in ``u_ingress0`` (1.321 ns with the early
derate) against ``u_ingress2``'s mean of 1.406 ns, and 0.014 ns of wire from
``u_ingress1/req_slice[1]`` to ``u_matcher.entry_slice[129]_reg``, which
clocks 0.18 ns after the copy's mean with the late derate. That path is also
the worst flat hold path of the block (+0.037 ns). Specification, section
14, gives the figures' causes.

Worst paths
-----------

.. code-block:: text

   partition setup, slow  +0.390 ns  u_bank0_low.u_macro/B_DOUT[15] to u_burst_read.bank0_capture[15]_reg/D
   partition hold, fast   +0.049 ns  u_burst_read.bank1_capture[56]_reg/Q to u_config.counter_bits[35]_reg/SCD
   top setup, slow        +0.931 ns  u_matcher.eligible_second[3]_reg/Q to u_matcher.hdr_slice[104]_reg/D
   top hold, fast         +0.048 ns  u_ingress1/req_slice[1] to u_matcher.entry_slice[129]_reg/D
   flat setup, slow       +0.390 ns  the partition's SRAM read, as above, in u_ingress0 and u_ingress1
   flat hold, fast        +0.037 ns  u_ingress1/u_request.req_slice[1]_reg to u_matcher.entry_slice[129]_reg

The top's closest electrical item is the slew at
``u_egress0.in_data[52]_reg/D``, 2.503 ns at slow against the register's
Liberty limit of 2.507 ns.

Power and area
--------------

========================  ==========  ==========  ==========  ==========
Group, mW                 Partition   Partition   Top         Top
                          run 23      run 26      run 23      run 26
========================  ==========  ==========  ==========  ==========
clock tree buffers        3.043       3.254       5.821       5.472
clock gates               0.263       0.261       0.065       0.065
register clock pins       0.344       0.355       0.993       1.007
registers                 4.999       5.107       15.010      15.184
combinational logic       3.435       3.415       8.436       8.479
hold and delay cells      0.153       0.171       1.102       0.480
SRAM macros               5.338       5.338       n/a         n/a
total of the level        17.574      17.901      31.427      30.687
========================  ==========  ==========  ==========  ==========

The block takes 102.29 mW on the workload at typical (goal at most
104.9 mW). Cell area is 478,000 um2 at the top and 484,125 um2 in the
partition, with the spare cells counted.

Against run 23
--------------

=============================================  ========================  ========================
Target or goal                                 Run 23 (release 1.1)      Run 26 (release 1.2)
=============================================  ========================  ========================
block power, workload, typical (104.9 mW)      101.72 mW                 102.29 mW
top cell area (506,816 um2)                    485,916 um2               478,000 um2
partition cell area (507,967 um2)              481,108 um2               484,125 um2
top setup WNS, slow                            +0.918 ns                 +0.931 ns
top hold WNS, fast                             +0.051 ns                 +0.048 ns
partition setup WNS, slow                      +0.257 ns                 +0.390 ns
partition hold WNS, fast                       +0.051 ns                 +0.049 ns
flat setup, slow                               +0.257 ns                 +0.390 ns
flat hold, slow, typical, fast                 +0.143, +0.087, +0.051    +0.117, +0.085, +0.037
port register skew, top and partition, slow    0.356 and 0.232 ns        0.142 and 0.168 ns
clock slew at typical, top and partition       82 and 120 ps             95 and 137 ps
static IR drop, top plus partition (1.5% a     0.426% + 0.109%           0.418% + 0.111%
level, 3% in all)
throughput, workload (3.6 words a cycle)       3.821                     3.821
grant loop, data path, snapshot (cycles)       4 to 5, 7 and 8, 3        4 to 5, 7 and 8, 3
scan flops, partition and top                  4,426 and 3,343           4,449 and 3,371
outline, channels, utilization                 frozen                    the same
DRC and LVS                                    clean                     clean
budget figures used beyond budget, flat       6                         4
strict antenna probe, gates over the ratio     3                         0
=============================================  ========================  ========================

Every target and goal of release 1.1 is kept. The partition's cell area
rises by 3,017 um2 with its 253 spare cells (3,297 um2) and stays under
release 1.0's, as the locked limit asks.

Layout
------

.. image:: 26_canary_tsa_route.png
   :alt: canary_tsa routed in run 26

The routed top with the four partitions, as the closing stage drew it.
