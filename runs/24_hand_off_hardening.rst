.. ============================================================================
.. runs/24_hand_off_hardening.rst : development run of the clock balance
.. ============================================================================

Run 24: balanced clock trees, edge diodes and spare cells
=========================================================

Run 24 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 3990938 from a
clean clone with an empty build folder, beside the locked limits. It is the
first whole run with the register balance of the clock tree stage, the
partition's own diodes at its input pins and the antenna figures of its
abstract, the spare cells of both levels, the shift-mode views and the
strict antenna probe in ``make signoff``. It took 3 hours 27 minutes on
15 cores. It is not a release: the partition misses one electrical item,
so the top fails ``levels`` as well, and the probe finds one gate over its
ratio. Both faults are mended by later commits, and the mends were tried on
run 24's own databases (below).

A first start at commit 0d9a7a6 stopped in the partition's clock tree
stage, as the stage's new stop rule demands:

.. code-block:: text

   Register balance: 17 delay buffers removed, 81 pad buffers
   Error: cts.tcl, 860 registers spread over 0.439 ns at slow after the balance

Two spare flops hung from branch buffers of the free tree 0.29 ns early,
and pads that overshot had been taken back and their groups left early.
Commit 3990938 pads a lone register or two at its own clock pin, pads a
shared pin by the latest group behind it, keeps pads off the paths to the
SRAM clock pins and starts from a long pad delay. The stage then gave
2.771 to 3.033 ns on estimated wires.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL tsa_ingress (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL canary_tsa (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

   FAIL  electrical   17 of 19 items passed, 170 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank1_low.u_macro/B_ADDR[4] 0.6429 ns (at most 0.5952)
   FAIL  levels       0 of 1 items passed, 0 s
           fail tsa_ingress: build/signoff/tsa_ingress/report.json says FAIL

Every other item of both levels passes, the goals included. The own
checks on the final databases and netlists gave the results below.

=======================================  ==============================================
Check                                    Result
=======================================  ==============================================
scan flush                               PASS, 4 chains of the partition and 20 of the
                                         top, spare flops included
latency bench, RTL and final netlists    PASS: grant loop 4 to 5, data path 7 and 8,
                                         snapshot 3, core reset release 4
flat timing, mode ``func``               PASS: setup +0.389 ns (slow); hold +0.102 ns
                                         (slow), +0.066 ns (typical), +0.035 ns (fast)
flat timing, mode ``shift``              PASS: setup +2.537 ns (slow); hold as in ``func``
floorplan and scan check                 PASS, 22 of 22 (spare groups new)
arrival table (``clock_groups.sh``)      written, below
power by group                           FAIL as run, PASS after commit dd2e910 (below)
strict antenna probe                     FAIL: one gate at 352.2 (below)
hand-off sets                            written at both levels, with ``shift`` models
=======================================  ==============================================

SRAM address slew
-----------------

The ECO's reroute of its neighbours lengthened the net ``read_address[4]``
of the partition from 0.04 to 0.06 pF, so the slew at
``u_bank1_low.u_macro/B_ADDR[4]`` rose from 0.505 ns on the route stage's
extraction to 0.643 ns, against the SRAM pin's limit of 0.595 ns at slow.
The ECO's closing report showed it (``slew 1``) but had no further round.
Commit 85151f5 gives the partition the touch-up stage, which now also
mends up to ten slew misses, each with an ``sg13g2_buf_4`` beside the pin on
its own branch. On run 24's ECO database it gave:

.. code-block:: text

   touch-up         0 hold misses on the extraction
   touch-up         1 slew misses on the extraction
   touch-up         sg13g2_buf_4 behind u_bank1_low.u_macro/B_ADDR[4]
   touched up       setup WNS   0.390  TNS    0.000  hold WNS   0.049 ns  markers 0  antenna nets 0

The pin then reads 0.081 ns, and ``signoff run --only electrical`` on that
database passes 19 of 19 items. A trial that kept a 20% slew margin in the
repair on global routes also avoided the miss, but it moved setup from
+0.389 to +0.301 ns and hold from +0.049 to +0.028 ns, and was not taken.

Strict antenna probe
--------------------

The probe (``scripts/antenna_probe.sh``, 23 minutes at 4 threads) finds no
gate over the ratio at a partition input. The three gates of run 23
(324.9 at ``gnt_dest[0]``, 216.4 at an SRAM input, 201.8 at a top register)
are gone. One gate is over, on five layers:

.. code-block:: text

   rule                   ratio     limit  location (um)
   Ant.b_Metal3           352.2     200.0  (3208.460, 1108.130) (3208.590, 1108.550)
   Ant.b_Metal3           352.2     200.0  (3208.460, 1110.095) (3208.590, 1110.515)
   ...
   antenna_probe: 10 violation(s) in canary_tsa

It is the input of ``hold9718``, a hold cell that the top's ECO put on
``req_slice[45]``, a net that a partition output drives. The top places a
diode beside each such gate before global routing, but none beside the
cells that later stages add. Commit 050bca1 adds one beside each new cell
on a partition-driven net in the ECO and the touch-up. The ECO and
touch-up of commit 050bca1 were rerun by hand on run 24's routed top: the
ECO added 46 such diodes and gave setup +0.960 and hold +0.047 ns on the
flow's extraction, and the probe on the merged layout of that touch-up,
29 minutes at 4 threads, found no gate over the ratio:

.. code-block:: text

   rule                   ratio     limit  location (um)
   antenna_probe: 0 violation(s) in canary_tsa

Clock trees
-----------

The register balance gave the figures below at slow on the extraction of
sign-off (register spread as sign-off's ``clock_skew`` figure, the mean
midway between early and late).

===========================================  ===========  ===========
Figure, slow                                 Run 23       Run 24
===========================================  ===========  ===========
partition register spread                    0.880 ns     0.485 ns
partition port register skew                 0.232 ns     0.167 ns
top register spread                          0.580 ns     0.284 ns
top port register skew                       0.356 ns     0.129 ns
top registers' mean behind ``clk``           3.940 ns     3.468 ns
partitions' mean against the top's           -0.733 to    -0.174 to
                                             -0.774 ns    -0.073 ns
snapshot stages against the top's mean       +0.147 to    -0.016 to
                                             +0.346 ns    +0.065 ns
clock slew at typical, partition             120 ps       137 ps
clock slew at typical, top                   82 ps        98 ps
===========================================  ===========  ===========

The partition's clock tree stage removed 9 of the builder's delay buffers
and added 62 pads, and the top's removed 18 and added 10. The top's stage
measures each partition at its pin plus the partition's mean insertion on
estimated wires, and the extraction puts the partitions 0.07 to 0.17 ns
earlier than that. The partition's slowest clock pin is a spare flop
(``spare_descriptors2_0_flop0``, 137 ps). Its earliest group is the
``u_burst_read`` bank 1 capture registers (0.25 ns before the mean), and
its latest are the posted request slots and the descriptor entries of
destination 3 (0.17 to 0.22 ns after), whose branch wires extract slower
than the estimate. The clock slew at the partition pins is 0.171 to
0.173 ns at slow, 0.113 to 0.115 ns at typical and 0.080 to 0.082 ns at
fast, against the 0.19, 0.13 and 0.09 ns with which the views are written.

Arrival table at slow from ``scripts/clock_groups.sh`` (ns after the
``clk`` pin; a partition's mean is its pin plus its views' mean insertion):

.. code-block:: text

   group              corner           registers      min     mean      max   mean-all
   station_high_1     slow_1p08V_125C         64    3.527    3.531    3.538     +0.062
   station_low_1      slow_1p08V_125C         64    3.523    3.534    3.546     +0.065
   station_low_3      slow_1p08V_125C         64    3.444    3.452    3.458     -0.016
   strip              slow_1p08V_125C       2928    3.314    3.465    3.598     -0.004
   all                slow_1p08V_125C       3312    3.314    3.468    3.598 spread 0.284

   partition          corner                pin     slew    early     mean     late   mean-all
   u_ingress0         slow_1p08V_125C     0.825    0.173    1.891    3.296    3.518     -0.172
   u_ingress2         slow_1p08V_125C     0.924    0.173    1.990    3.395    3.617     -0.073

Hold and delay cells
--------------------

===================================  ===========  ===========
Cells                                Run 23       Run 24
===================================  ===========  ===========
partition hold cells                 540          455
top hold cells                       1,088        307
top touch-up delay cells             132          132
===================================  ===========  ===========

The touch-up still delayed every ``snap_in`` bit and ``scan_in[18:16]``,
with cells sized for run 23's reference. Hold of those inputs at fast, with
the cells and less their delay (0.23 to 0.24 ns each), from run 24's flat
timing and the top's own timing:

=====================  ==============  ===============  ===============
Input                  Flat, with      Flat, without    Top, without
=====================  ==============  ===============  ===============
``snap_in``, worst     +0.245 ns       about +0.005 ns  about +0.066 ns
``scan_in[16]``        +0.667 ns       about +0.200 ns  about +0.261 ns
``scan_in[17]``        +0.391 ns       about +0.158 ns  about +0.220 ns
``scan_in[18]``        +0.367 ns       about +0.137 ns  about +0.199 ns
=====================  ==============  ===============  ===============

Commit dffd4d2 therefore takes the cells off ``scan_in[18:16]`` and keeps
those of ``snap_in``. The figures without the cells subtract the cell's
delay from the path and are estimates. The next whole run judges them.

Budgets in flat timing
----------------------

Four budget figures are still used beyond budget, all of them hold, where
run 23 had six. The setup of ``ig_ready`` and ``rst_n`` now keeps within
its figure, and the shift-mode scan ports within the figures of commit
6480139 (12.5 ns, the die pins' quarter period plus the strip route).

======  ==============================  =========  ==========  ==========
Mode    Partition ports                 Budget     Setup used  Hold used
                                        max, min   (slow)      (fast)
======  ==============================  =========  ==========  ==========
func    ``ig_data``, ``ig_valid``       4.0, 0.0   3.905       -0.041
func    ``req_*``, ``dat_*``,           6.0, 0.0   3.400       -0.069
        ``cfg_rdata``, ``cfg_ack``
shift   ``ig_data``, ``ig_valid``       10.5, 0.0  10.405      -0.041
shift   ``req_*``, ``dat_*``,           10.0, 0.0  3.400       -0.069
        ``cfg_rdata``, ``cfg_ack``
======  ==============================  =========  ==========  ==========

Every slack stays positive (+0.243 and +0.035 ns at fast).

Power and area
--------------

==============================  ===========  ===========  ===========
Figure                          Goal         Run 23       Run 24
==============================  ===========  ===========  ===========
block power, typical            104.9 mW     101.72 mW    102.25 mW
partition power                              17.574 mW    17.901 mW
top's own cells                              31.43 mW     30.64 mW
top clock power                              6.88 mW      6.53 mW
partition cell area             507,967 um2  481,108 um2  484,111 um2
top cell area                   506,816 um2  485,916 um2  477,389 um2
partition setup / hold          0 / 0        +0.257 /     +0.389 /
                                             +0.051 ns    +0.049 ns
top setup / hold                0 / 0        +0.918 /     +0.960 /
                                             +0.051 ns    +0.048 ns
IR drop, top and partition      1.5%         0.426% /     0.418% /
                                             0.109%       0.111%
==============================  ===========  ===========  ===========

The spare cells take 253 cells and 3,297 um2 in the partition and 308 cells
and 4,014 um2 at the top. The power-by-group script stopped on the
partition: its spare outputs and the SRAMs' unused read ports left 313 of
26,438 drivers without parasitics, over its 1% bound. Commit dd2e910 counts
only drivers with a load, and gave 17.901 mW and 102.248 mW by hand on run
24's databases, within 0.001% of sign-off's.

Layout
------

.. image:: 24_canary_tsa_route.png
   :alt: canary_tsa routed in run 24
