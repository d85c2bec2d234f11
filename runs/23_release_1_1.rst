.. ============================================================================
.. runs/23_release_1_1.rst : release 1.1 at commit 7d23515
.. ============================================================================

Run 23: release 1.1
===================

Run 23 is release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` of commit
7d23515 from a clean clone with an empty build folder, placed beside the
locked limits so that the check ``lock`` is judged, and then ``signoff run
--release`` on each level of the same build with its own ``--out``. The
partition's release check was started once its sign-off run had ended, while
the top was still being built, and the top's once its sign-off run had
ended, beside the own checks. ``make signoff`` took 3 hours 16 minutes on 15
cores and ended without an error.

Commit 7d23515 differs from run 22's commit 9303e51 in the touch-up stage
only (``flow/touchup.tcl``, ``flow/canary_tsa_eco.tcl``, and the touch-up's
inputs in the ``Makefile``). Every stage before the touch-up gave the same
files as in run 22 (netlists, GDS, timing views and placed databases compared
by checksum; the extractions differ in their date line).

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
flat timing, mode ``func``               PASS: setup +0.257 ns (slow); hold +0.143 ns
                                         (slow), +0.087 ns (typical), +0.051 ns (fast)
flat timing, mode ``shift``              PASS: setup +2.714 ns (slow); hold as in ``func``
floorplan and scan check                 PASS, 21 of 21
=======================================  ==============================================

Flat hold of the scan inputs
----------------------------

Run 22 missed flat hold on ``scan_in[16]`` into
``u_config.rsp_rdata[17]_reg/SCD`` by 0.497 ns at slow, 0.324 ns at typical
and 0.261 ns at fast, and on ``scan_in[18]`` into two ``u_config.frag_count``
registers by 0.023 ns at fast. Flat timing refers the port budgets to
``u_ingress0/u_burst_read.burst_first_reg``, which clocks at 3.133 ns at
slow, while the capture register sits behind the clock gate ``u_rsp_gate``
and clocks at 3.990 ns. The top's own sign-off, whose reference is a top
register near the mean of 3.94 ns, read +0.009 ns on that path at fast.

The touch-up of commit 7d23515 puts two ``sg13g2_dlygate4sd3_1`` in series
ahead of the input buffer of ``scan_in[16]`` and one ahead of those of
``scan_in[17]`` and ``scan_in[18]``. The cell gives 0.562 ns at slow and
0.236 ns at fast on these paths (run 22's flat report), so ``scan_in[16]``
gains about 1.1 and 0.47 ns. ``scan_in[19]`` (+0.072 ns at fast in run 22)
and the APB inputs (+0.061 ns) were left as they were. The touch-up summary:

.. code-block:: text

   touch-up         0 hold misses on the extraction
   touch-up         131 input pins delayed
   touch-up         sg13g2_dlygate4sd3_1 behind input8748/A
   touch-up         sg13g2_dlygate4sd3_1 behind input8748/A
   touch-up         132 delay cells
   touched up       setup WNS   0.918  TNS    0.000  hold WNS   0.047 ns  markers 0  antenna nets 0

Flat timing of run 23, in ns:

.. code-block:: text

   mode   corner            setup_ns setup_tns_ns   ends   hold_ns hold_tns_ns   ends unannotated  verdict
   func   slow_1p08V_125C      0.257       0.000      0     0.143       0.000      0           0  exit 0
   func   typ_1p20V_25C        2.642       0.000      0     0.087       0.000      0           0  exit 0
   func   fast_1p32V_m40C      3.325       0.000      0     0.051       0.000      0           0  exit 0
   shift  slow_1p08V_125C      2.714       0.000      0     0.143       0.000      0           0  exit 0
   shift  typ_1p20V_25C        5.487       0.000      0     0.087       0.000      0           0  exit 0
   shift  fast_1p32V_m40C      6.743       0.000      0     0.051       0.000      0           0  exit 0

The worst flat hold path at every corner is now the top's own worst hold
path, ``u_matcher.hdr_slice[55]_reg`` to ``u_egress1.entry0[32]_reg``, and
the partition's worst hold path (+0.051 ns at fast) lies within 1 ps of it.
No scan input is among the worst paths of the flat hold reports any more.
The closest inputs are ``snap_in[96]`` (+0.053 ns at fast) and the APB
inputs (+0.061 ns at fast, +0.204 ns at slow).

Before the release run, the same touch-up was run by hand on run 22's ECO
database, and flat timing in development mode on its netlist and extraction
gave the same hold figures. Run 23's touch-up netlist, DEF and GDS have the
same checksums as that trial's.

Worst paths at sign-off
-----------------------

.. code-block:: text

   partition setup, slow  +0.257 ns  u_bank0_low.u_macro/B_DOUT[28] to u_burst_read.bank0_capture[28]_reg/D
   partition hold, fast   +0.051 ns  u_queue_write.write_address[2]_reg/Q to u_bank1_high.u_macro/A_ADDR[2]
   top setup, slow        +0.918 ns  u_reset_dist.g_partition[1].stage2_reg/Q to u_ingress1/rst_n
   top hold, fast         +0.051 ns  u_matcher.hdr_slice[55]_reg/Q to u_egress1.entry0[32]_reg/D

Clocks
------

.. code-block:: text

   partition  port register skew  0.232 ns slow, 0.138 ns typ, 0.094 ns fast (at most 0.5)
   partition  clock slew, typ     120 ps at u_queue_write.queue_words[26]_reg/CLK (at most 150)
   top        port register skew  0.356 ns slow at u_snapshot.snap_stage1[83]_reg (mean 3.94 ns),
                                  0.213 ns typ, 0.133 ns fast
   top        clock slew, typ     82 ps at u_matcher.entry_slice[202]_reg/CLK

Clock arrivals at slow, in ns after the ``clk`` pin, from
``scripts/clock_groups.sh`` on the sign-off extraction (``mean-all`` against
the mean of the top's 3,284 registers of ``clk``; a partition's ``late`` is
its pin plus the insertion delay of its view):

.. code-block:: text

   group              corner           registers      min     mean      max   mean-all
   station_high_1     slow_1p08V_125C         64    4.277    4.286    4.296     +0.346
   station_high_2     slow_1p08V_125C         64    4.225    4.231    4.237     +0.291
   station_high_3     slow_1p08V_125C         64    4.087    4.093    4.099     +0.153
   station_low_1      slow_1p08V_125C         64    4.218    4.226    4.234     +0.286
   station_low_2      slow_1p08V_125C         64    4.166    4.172    4.178     +0.232
   station_low_3      slow_1p08V_125C         64    4.077    4.087    4.098     +0.147
   strip              slow_1p08V_125C       2900    3.716    3.908    4.187     -0.032
   all                slow_1p08V_125C       3284             3.940

   partition          corner                pin    early     late insertion   late-all
   u_ingress0         slow_1p08V_125C     0.857    1.831    3.629    2.772     -0.311
   u_ingress1         slow_1p08V_125C     0.888    1.861    3.660    2.772     -0.280
   u_ingress2         slow_1p08V_125C     0.888    1.861    3.659    2.772     -0.281
   u_ingress3         slow_1p08V_125C     0.898    1.872    3.670    2.772     -0.270

Power, area and cells
---------------------

The block takes 101.72 mW on the workload at typical against 116.54 mW in
release 1.0 and the goal of 104.9 mW. By group, in mW, from
``scripts/power_breakdown.sh`` on the signed-off databases:

========================  ==========  ==========  ==========  ==========
Group                     Partition   Partition   Top         Top
                          run 18      run 23      run 18      run 23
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
banks, ``u_burst_read``, ``u_receive`` and ``u_framer`` stay as they were. At
the top the clock tree falls from 8.52 to 4.59 mW and the snapshot trunks
from 3.37 to 2.23 mW, while the snapshot stages (7.43 mW), the four egress
units (10.52 mW), the matcher (3.04 mW) and the crossbar (2.99 mW) stay about
as they were. The top's figures by group and unit equal run 22's but for
the hold and delay cells, whose four new cells take under 0.001 mW.

========================  ==================  ==================
Cells                     Partition           Top
========================  ==================  ==================
cell area, sign-off       481,108 um2         485,916 um2
                          (507,967)           (506,816)
standard cells but fill   25,958 (n/a)        31,219 (31,489)
sg13g2_buf_4 in trees     861 (0)             594 (0)
sg13g2_buf_8 in trees     263 (0)             299 (66)
sg13g2_buf_16 in trees    4 (1,122)           2 (773)
clock gates               143 (143)           37 (37)
hold and delay cells      540 (228)           1,220 (702)
========================  ==================  ==================

Release 1.0's figures are in brackets. The top's hold and delay cells
include the touch-up's 128 snapshot and 4 scan input delay cells.

Against run 18
--------------

==========================================  ========================  ========================
Figure                                      Run 18                    Run 23
==========================================  ========================  ========================
block power, workload, typical              116.54 mW                 101.72 mW
top cell area                               506,816 um2               485,916 um2
partition cell area                         507,967 um2               481,108 um2
top setup WNS, slow                         +0.818 ns                 +0.918 ns
top hold WNS, fast                          +0.013 ns                 +0.051 ns
partition setup WNS, slow                   +0.321 ns                 +0.257 ns
partition hold WNS, fast                    +0.007 ns                 +0.051 ns
flat setup, slow                            +0.321 ns                 +0.257 ns
flat hold, slow, typical, fast              +0.141, +0.042, +0.007    +0.143, +0.087, +0.051
port register skew, top, slow               0.183 ns                  0.356 ns
clock slew at typical, top and partition    82 and 93 ps              82 and 120 ps
static IR drop, partition plus top          0.603%                    0.535%
throughput, workload                        3.821                     3.821
grant loop, data path, snapshot (cycles)    4 to 5, 7 and 8, 3        4 to 5, 7 and 8, 3
outline, channels, utilization              frozen                    the same
DRC and LVS                                 clean                     clean
==========================================  ========================  ========================

Antenna ratios across the partition edge
----------------------------------------

The sign-off checks ``antenna`` and ``drc`` pass at both levels. The kit's
antenna deck counts a driver as a diode even where only a higher metal joins
it, and OpenROAD's abstract of the partition carries no antenna figures, so
a net that crosses the partition edge is judged by neither level in full.
The kit's deck was run on the top's GDS of run 23 (with the four partitions
merged) with that diode credit removed, as a probe that judges nothing in
the build (about 25 minutes). It flags three gates at or over the ratio of
200:

.. code-block:: text

   ratio   after    gate                                            net
   324.9   Metal3   u_ingress0/hold20929 (sg13g2_dlygate4sd3_1)/A   partition input gnt_dest[0]
   216.4   Metal3   u_ingress3/u_bank0_high.u_macro, an input       inside the partition
   201.8   Metal2   u_config.frag_count[61]_reg/SCD                 scan chain 18, at the top

The first is a hold cell of the partition's ECO on a partition input whose
Metal3 route lies at the top. No diode stands beside the partition pins that
the top drives. An ``sg13g2_antennanp`` beside each of those pins, placed by
the top before global routing, is the expected fix. It is not in release
1.1.

Layout
------

.. image:: 23_canary_tsa_route.png

The routed top with the four partitions, as the route stage drew it. The
touch-up's four new cells are too small to show at this scale.
