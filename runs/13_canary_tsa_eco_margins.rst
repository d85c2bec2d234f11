.. ============================================================================
.. runs/13_canary_tsa_eco_margins.rst : the closing ECO of the top with search
.. and repair margins
.. ============================================================================

Runs 13 and 14: margins for the top's closing ECO
=================================================

Both runs start from the routed database of run 12 and rerun only the
closing ECO (``make canary_tsa-eco``), each followed by a whole sign-off run.

Run 13: search at 0.57 pF
-------------------------

Sign-off read 600.8 fF on one driver whose route-stage extraction was just
under the 0.6 pF limit, so the ECO now searches for capacitance violators
with a design limit of 0.57 pF (``eco_max_capacitance``, commit 6ec2eb1).
It found 13 drivers instead of 3 and repaired them.

.. code-block:: text

   before           setup WNS   0.651  TNS    0.000  hold WNS  -0.162 ns  slew   0  cap  13  fanout   2
   timing repaired  setup WNS   0.651  TNS    0.000  hold WNS   0.050 ns, extracted and new nets bare
   after            setup WNS   0.741  TNS    0.000  hold WNS  -0.019 ns  slew   0  cap   5  fanout   1

   PASS  electrical   19 of 19 items passed, 92 s
   FAIL  slack        37 of 39 items passed, 93 s
           fail hold/func/fast_1p32V_m40C: -0.019325 ns (at least 0), u_config.cfg_addr[6]_reg/Q to u_crossbar.station_data[31]_reg/SCD; 1 of 7110 endpoints miss, by 0.01932 ns in all
   SIGNOFF FAIL canary_tsa (not signed off): 27 passed; failed: slack; open: clocks; not applicable: lock, frozen, rebuilt, faults, record

The electrical miss is gone (the 5 drivers left over 0.57 pF are under
Liberty's 0.6 pF), setup rose to +0.741 ns, IR drop is 0.395%, power
118.75 mW. One scan path lost its hold: repaired to +0.050 ns with the new
nets bare, it came out at -0.019 ns once the touched nets and their
neighbours were routed again, a shift of about 0.07 ns.

Run 14: hold repaired to 0.10 ns
--------------------------------

The ECO's hold margin for the top was raised from 0.05 to 0.10 ns, to cover
that shift. The ECO then changed 576 cells and rerouted 1,122 nets, against
334 and 644, and its own extraction read hold -0.025 ns afterwards:

.. code-block:: text

   timing repaired  setup WNS   0.651  TNS    0.000  hold WNS   0.100 ns, extracted and new nets bare
   after            setup WNS   0.659  TNS    0.000  hold WNS  -0.025 ns  slew   0  cap   5  fanout   0

The wider repair touches more nets, and their reroute moves the clock nets
around them, so a larger margin does not buy a positive hold; run 14 was not
signed off. The margin is back at 0.05 ns, and the ECO's database is that of
run 13. The one scan path got a delay cell of its own in run 15.

Own checks on the final netlists of run 13
------------------------------------------

=========================================  ====================================
Check                                      Result
=========================================  ====================================
flat timing, ``scripts/flat_timing.sh``    FAIL: the one scan path of the
                                           sign-off hold miss, -0.021 ns at
                                           fast in both modes; setup +0.321 ns
                                           (inside the partition), no
                                           unannotated net
scan flush, ``tests/scan/run.sh``          PASS, 20 chains
latency bench, both final netlists         PASS, grant loop 4 or 5, data
                                           path 7, all eight trials
four-state reset check, final netlists     PASS (scan_out[16] counted, not
                                           judged)
=========================================  ====================================

.. code-block:: text

   mode   corner            setup_ns setup_tns_ns   ends   hold_ns hold_tns_ns   ends unannotated  verdict
   func   slow_1p08V_125C      0.321       0.000      0     0.135       0.000      0           0  exit 0
   func   typ_1p20V_25C        2.632       0.000      0     0.042       0.000      0           0  exit 0
   func   fast_1p32V_m40C      3.202       0.000      0    -0.021      -0.021      1           0  exit 1
   shift  slow_1p08V_125C      2.346       0.000      0     0.135       0.000      0           0  exit 0
   shift  typ_1p20V_25C        5.187       0.000      0     0.042       0.000      0           0  exit 0
   shift  fast_1p32V_m40C      6.554       0.000      0    -0.021      -0.021      1           0  exit 1
   flat timing: FAIL
