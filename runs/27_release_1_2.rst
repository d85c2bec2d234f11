.. ============================================================================
.. runs/27_release_1_2.rst : release 1.2 at commit 741032e
.. ============================================================================

Run 27: release 1.2
===================

Run 27 is release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` of commit
741032e from a clean clone with an empty build folder, placed beside the
locked limits so that the check ``lock`` is judged, and then ``signoff run
--release`` on each level of the same build with its own ``--out``. It
differs from run 26 (commit 502bb76) only in the top's touch-up, which now
also holds the partition's hold budget minimum at the data outputs (commits
459d975 and 741032e). Every stage before the top's touch-up gave the same
files as run 26: the partition's databases, GDS and timing views, and the
top's ECO database compare equal byte for byte. ``make signoff`` took
1 hour 45 minutes on 15 cores (NUM_THREADS 4, the router at 8) and ended without an
error.

Budget cells of the touch-up
----------------------------

Run 26 left four partition budget figures used beyond their minimum of
0.0 ns in flat timing, all hold at fast: the data outputs (-0.084 ns) and
the ingress inputs (-0.039 ns), in both modes (run record 26). The partition
figure stays as the plan derives it, and the top now keeps it. The touch-up
counts each copy pin's figure as flat timing does, from the top's own
timing with the partition's views: the copy's mean is the arrival at its
clock pin plus the views' mean register insertion, and die pin paths count
from the mean of all registers, the partitions' included, as flat timing's
reference does. Where a pin's hold figure at fast is under the minimum plus
0.02 ns, a trial cell is put ahead of the pin's short loads, timed and taken
out again, and the smallest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``
and ``sg13g2_dlygate4sd2_1`` that reaches the margin while the setup figure
at slow stays 0.02 ns under the maximum is kept. Pins that no cell can hold
are listed by name in the touch-up summary.

The method was tried first on run 26's ECO database outside the build. Its
figures came within 0.005 ns of run 26's flat timing at the ingress inputs
and within 0.035 ns, on the safe side, at the data outputs near zero. One
cell beside each short load (737 cells) gave +0.003 ns at the data outputs;
one cell for each pin, amid its short loads (318 cells, commit 741032e),
gave +0.009 ns, and ``signoff run --only slack,clocks,electrical`` passed on
it. Two further versions on that trial branch were not taken: a fallback to
the best cell under the margin with ``sg13g2_buf_2`` added held 118 of the
130 short ingress inputs at 0.000 to +0.013 ns, and a cell ahead of every
timed load of a short output pin gave +0.014 ns at the outputs, but the
reroute around the new cells lengthened the crossbar net ``bus_data[51]``
from 0.101 to 0.127 pF and put ``u_egress0.in_data[51]_reg/D`` at 2.567 ns of
slew against 2.507 ns at slow, which fails the check ``electrical``.

The ingress inputs of ``u_ingress2`` and ``u_ingress3`` stay short. Their
figures are about 3.79 ns of setup at slow against 3.98 ns (the maximum less
the margin) and -0.04 ns of hold at fast. ``sg13g2_buf_1`` or ``buf_2``
brings hold to about -0.001 ns, and ``sg13g2_dlygate4sd1_1`` to +0.04 ns but
setup to 4.03 to 4.09 ns. Each cell delays about three times as much at
slow as at fast, and the top's side of these paths is one input buffer
between the die pin and the partition pin, so the window of 0.2 ns at slow
cannot hold 0.04 ns at fast. This is the third attempt at these figures,
after the two partition minimums of run 25.

The touch-up summary of run 27:

.. code-block:: text

   touch-up         128 input pins delayed
   touch-up         budget ig_data*,ig_valid                  setup  3.905 at u_ingress1/ig_data[55]     hold -0.042 at u_ingress2/ig_data[39]
   touch-up         budget req_*,dat_*,cfg_rdata*,cfg_ack     setup  2.881 at u_ingress3/cfg_ack         hold -0.088 at u_ingress2/dat_valid
   touch-up         318 budget pins delayed, 130 held without margin, 130 not held
   touch-up         446 delay cells
   touch-up         318 block diodes
   touched up       setup WNS   0.907  TNS    0.000  hold WNS   0.043 ns  markers 0  antenna nets 0
   touched up       budget ig_data*,ig_valid                  setup  3.902 at u_ingress1/ig_data[55]     hold -0.044 at u_ingress2/ig_data[39]
   touched up       budget req_*,dat_*,cfg_rdata*,cfg_ack     setup  2.908 at u_ingress3/cfg_ack         hold  0.004 at u_ingress0/req_slice[28]

The 130 pins held without margin are the ingress inputs of ``u_ingress0``
and ``u_ingress1`` (+0.014 to +0.025 ns), and the 130 not held those of
``u_ingress2`` and ``u_ingress3``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tsa_ingress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canary_tsa: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff run signoff/tsa_ingress.toml --release -j 4 --out build/signoff_release/tsa_ingress
   SIGNOFF PASS tsa_ingress: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/canary_tsa.toml --release -j 10 --out build/signoff_release/canary_tsa
   SIGNOFF PASS canary_tsa: 31 passed; not applicable: frozen, rebuilt, faults

Both release checks were started once the top's sign-off run had ended,
beside the end of ``make signoff``. ``runs/signoff.csv`` holds the figures
that the two ``--record`` runs wrote. The own checks ran on the final
databases and netlists within ``make signoff``:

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
flat timing, mode ``func``               PASS: setup +0.390 ns (slow); hold +0.139 ns
                                         (slow), +0.086 ns (typical), +0.043 ns (fast)
flat timing, mode ``shift``              PASS: setup +2.532 ns (slow); hold as in ``func``
floorplan and scan check                 PASS, 22 of 22
power by group                           PASS at both levels, within 0.001% of
                                         sign-off's figure
strict antenna probe                     PASS, no gate over the ratio (below)
hand-off sets                            written at both levels, ``func`` and
                                         ``shift`` models
=======================================  ==============================================

Budgets in flat timing
----------------------

Two figures are still used beyond budget, the ingress inputs' hold at fast
in both modes, where run 26 had four. Every slack stays positive.

======  ==============================  =========  ==========  ==========  ====
Mode    Partition ports                 Budget     Setup used  Hold used   Held
                                        max, min   (slow)      (fast)
======  ==============================  =========  ==========  ==========  ====
func    ``ig_data``, ``ig_valid``       4.0, 0.0   3.907       -0.041      no
func    ``ig_ready``                    4.0, 0.0   3.539       0.082       yes
func    ``req_*``, ``dat_*``,           6.0, 0.0   2.930       0.006       yes
        ``cfg_rdata``, ``cfg_ack``
func    ``gnt_*``, ``cfg_*``            6.0, 0.0   2.340       0.258       yes
func    ``scan_in``                     6.0, 0.0   4.236       0.040       yes
func    ``scan_out``                    6.0, 0.0   4.837       0.111       yes
func    ``rst_n``                       3.0, 0.0   2.326       0.440       yes
shift   inputs from the top             10.0, 0.0  2.340       0.258       yes
shift   ``req_*``, ``dat_*``,           10.0, 0.0  2.930       0.006       yes
        ``cfg_rdata``, ``cfg_ack``
shift   ``ig_data``, ``ig_valid``       10.5, 0.0  10.407      -0.041      no
shift   ``ig_ready``                    10.5, 0.0  10.039      0.082       yes
shift   ``scan_in``                     12.5, 0.0  10.736      0.040       yes
shift   ``scan_out``                    12.5, 0.0  11.337      0.111       yes
======  ==============================  =========  ==========  ==========  ====

The data outputs' hold slack in flat timing rose from +0.037 to +0.082 ns at
fast, and the request path from ``u_ingress1/req_slice[1]`` is no longer the
block's worst hold path.

Clock trees
-----------

The touch-up's reroute moved the top's clock wires a little, so the
arrivals differ from run 26's by up to 0.02 ns. At slow on sign-off's
extraction:

===========================================  ===========  ===========  ===========
Figure, slow                                 Run 23       Run 26       Run 27
===========================================  ===========  ===========  ===========
partition register spread                    0.880 ns     0.486 ns     0.486 ns
partition port register skew                 0.232 ns     0.168 ns     0.168 ns
top register spread                          0.580 ns     0.266 ns     0.262 ns
top port register skew                       0.356 ns     0.142 ns     0.137 ns
top registers' mean behind ``clk``           3.940 ns     3.476 ns     3.483 ns
partitions' mean against the top's           -0.733 to    -0.176 to    -0.193 to
                                             -0.774 ns    -0.080 ns    -0.090 ns
clock slew at the partition pins             0.17 to      0.173 to     0.164 to
                                             0.21 ns      0.175 ns     0.168 ns
clock slew at typical, partition             120 ps       137 ps       137 ps
clock slew at typical, top                   82 ps        95 ps        87 ps
===========================================  ===========  ===========  ===========

Both spreads are within the 0.5 ns aim. The partitions' means lie 0.09 to
0.19 ns ahead of the top's at slow and 0.06 to 0.11 ns at fast. The top's
clock tree stage had put them within 0.05 ns on estimated wires, and the
extraction reads the partitions' branch wires faster than the estimate
(design review, W4). The views are written for 0.19, 0.13 and 0.09 ns of
slew at the partition pins, where run 27's top gives 0.164 to 0.168, 0.109
to 0.112 and 0.077 to 0.080 ns (design review, W3).

Hold and delay cells
--------------------

===================================  ===========  ===========  ===========
Cells                                Run 23       Run 26       Run 27
===================================  ===========  ===========  ===========
partition hold cells                 540          455          455
partition touch-up cells             n/a          1            1
top hold cells                       1,088        331          331
top snapshot input delay cells       128          128          128
top scan input delay cells           4            0            0
top budget cells                     n/a          n/a          318
===================================  ===========  ===========  ===========

The top's budget cells are 146 ``sg13g2_buf_1``, 142
``sg13g2_dlygate4sd1_1`` and 30 ``sg13g2_dlygate4sd2_1``, each with an
``sg13g2_antennanp`` beside it since its net is driven by a partition
output. They take 3,556 um2 and 0.09 mW at typical (hold and delay cells
0.572 mW in run 27 against 0.480 mW in run 26). Spare cells stand as in run
26: 23 groups (253 cells) in the partition and 28 (308 cells) at the top.

Antenna probe
-------------

``scripts/antenna_probe.sh`` ran on the top's merged layout within ``make
signoff``, from 18:13 to 18:24 UTC at 4 threads (11 minutes):

.. code-block:: text

   ANTENNA_THREADS=4 scripts/antenna_probe.sh build/canary_tsa/touchup.gds canary_tsa build/antenna
   rule                   ratio     limit  location (um)
   antenna_probe: 0 violation(s) in canary_tsa

No gate is over the ratio, across the partition edge included (release 1.1:
three, the worst 324.9 at ``u_ingress0/hold20929``).

Worst paths
-----------

.. code-block:: text

   partition setup, slow  +0.390 ns  u_bank0_low.u_macro/B_DOUT[15] to u_burst_read.bank0_capture[15]_reg/D
   partition hold, fast   +0.049 ns  u_burst_read.bank1_capture[56]_reg/Q to u_config.counter_bits[35]_reg/SCD
   top setup, slow        +0.907 ns  u_matcher.eligible_second[3]_reg/Q to u_matcher.hdr_slice[105]_reg/D
   top hold, fast         +0.043 ns  u_config.frag_count[5]_reg/Q to u_crossbar.station_data[46]_reg/SCD
   flat setup, slow       +0.390 ns  the partition's SRAM read, as above
   flat hold, fast        +0.043 ns  u_config.frag_count[5]_reg to u_crossbar.station_data[46]_reg/SCD

The top's closest electrical item is the slew at
``u_egress0.in_data[52]_reg/D``, 2.367 ns at slow against the register's
limit of 2.507 ns (run 26: 2.503 ns).

Power and area
--------------

========================  ==========  ==========  ==========  ==========
Group, mW                 Partition   Top         Top         Top
                          runs 26,    run 23      run 26      run 27
                          27
========================  ==========  ==========  ==========  ==========
clock tree buffers        3.254       5.821       5.472       5.470
clock gates               0.261       0.065       0.065       0.065
register clock pins       0.355       0.993       1.007       1.007
registers                 5.107       15.010      15.184      15.191
combinational logic       3.415       8.436       8.479       8.498
hold and delay cells      0.171       1.102       0.480       0.572
SRAM macros               5.338       n/a         n/a         n/a
total of the level        17.901      31.427      30.687      30.803
========================  ==========  ==========  ==========  ==========

The block takes 102.41 mW on the workload at typical (goal at most
104.9 mW). Cell area is 483,276 um2 at the top and 484,125 um2 in the
partition, spare cells included, under release 1.0's 506,816 and
507,967 um2.

Against run 23
--------------

=============================================  ========================  ========================
Target or goal                                 Run 23 (release 1.1)      Run 27 (release 1.2)
=============================================  ========================  ========================
block power, workload, typical (104.9 mW)      101.72 mW                 102.41 mW
top cell area (506,816 um2)                    485,916 um2               483,276 um2
partition cell area (507,967 um2)              481,108 um2               484,125 um2
top setup WNS, slow                            +0.918 ns                 +0.907 ns
top hold WNS, fast                             +0.051 ns                 +0.043 ns
partition setup WNS, slow                      +0.257 ns                 +0.390 ns
partition hold WNS, fast                       +0.051 ns                 +0.049 ns
flat setup, slow                               +0.257 ns                 +0.390 ns
flat hold, slow, typical, fast                 +0.143, +0.087, +0.051    +0.139, +0.086, +0.043
port register skew, top and partition, slow    0.356 and 0.232 ns        0.137 and 0.168 ns
clock slew at typical, top and partition       82 and 120 ps             87 and 137 ps
static IR drop, top plus partition (1.5% a     0.426% + 0.109%           0.418% + 0.111%
level, 3% in all)
throughput, workload (3.6 words a cycle)       3.821                     3.821
grant loop, data path, snapshot (cycles)       4 to 5, 7 and 8, 3        4 to 5, 7 and 8, 3
scan flops, partition and top                  4,426 and 3,343           4,449 and 3,371
outline, channels, utilization                 frozen                    the same
DRC and LVS                                    clean                     clean
budget figures used beyond budget, flat        6                         2
strict antenna probe, gates over the ratio     3                         0
=============================================  ========================  ========================

Every target and goal of release 1.1 is kept. The partition's cell area
rises by 3,017 um2 with its 253 spare cells (3,297 um2), and the block's
power by 0.69 mW, with the spare cells and the budget cells, within the goal.

Not checked
-----------

The ingress inputs' two budget figures stay open (README, open items). The
partition views' clock slew is not compared with the top's in any stage.
The budget cells' choice rests on the top's own timing with the partition's
views, which read the data outputs up to 0.035 ns more pessimistically than
flat timing does.

Layout
------

.. image:: 27_canary_tsa_route.png
   :alt: canary_tsa routed in run 27

The routed top with the four partitions, as the closing stage drew it.
