.. ============================================================================
.. runs/15_canary_tsa_touchup.rst : one delay cell for the top's last hold miss
.. ============================================================================

Run 15: hold touch-up on the top
================================

Run 13 left one hold miss, -0.019 ns at fast on the scan path
``u_config.cfg_addr[6]_reg/Q`` to ``u_crossbar.station_data[31]_reg/SCD``, and
run 14 showed that a wider repair only moves such misses. A stage of its own
now follows the ECO (``flow/touchup.tcl``, ``make canary_tsa-touchup``,
commit 35334c6): it
reads the ECO's database and extraction, and where a few hold misses remain
(at most 10) it puts one delay cell (``sg13g2_dlygate4sd1_1``) on the branch
of the net that feeds each missing pin. Only the new cell moves in
legalization, and only the split net's two parts lose their wires before the
incremental route. The result is ``9_touchup.odb`` with ``touchup.gds``,
which the top's sign-off now reads.

.. code-block:: text

   touch-up         1 hold misses on the extraction
   touch-up         sg13g2_dlygate4sd1_1 behind u_crossbar.station_data[31]_reg/SCD
   touch-up         1 delay cells
   touched up       setup WNS   0.741  TNS    0.000  hold WNS   0.022 ns  markers 0  antenna nets 0

The first try stopped in legalization (DPL-0033): ``insert_buffer`` appends a
number to the instance name that it is given, so the new cell was not found
by name and stayed locked on top of the flop. New cells are now found by
their prefix. The cell was legalized 46 um from the flop.

Sign-off
--------

``signoff run signoff/canary_tsa.toml --record -j 12`` ran whole on
``9_touchup.odb`` and ``touchup.gds`` with the partition's run 09:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        39 of 39 items passed, 75 s
   OPEN  clocks       11 of 16 items passed, 142 s
   PASS  drc          3 of 3 items passed, 903 s
   SIGNOFF OPEN canary_tsa (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, faults, record

Setup +0.741 ns, hold +0.022 ns, cell area 510,628 um2, IR drop 0.395%,
power 118.75 mW; the figures are in ``runs/signoff.csv``. The one miss left
is the pending ``clocks`` row: port skew 1.039 ns at slow (54 of 522 port
registers over 0.5 ns) and 985 ps of clock slew at three egress 0 registers.

Own checks on the final netlists and databases: scan flush of all 20 chains
PASS, latency bench PASS (grant loop at most 5, data path 7, all eight
trials), four-state reset check PASS, and flat timing as below.

.. code-block:: text

   mode   corner            setup_ns setup_tns_ns   ends   hold_ns hold_tns_ns   ends unannotated  verdict
   func   slow_1p08V_125C      0.321       0.000      0     0.135       0.000      0           0  exit 0
   func   typ_1p20V_25C        2.632       0.000      0     0.042       0.000      0           0  exit 0
   func   fast_1p32V_m40C      3.202       0.000      0     0.007       0.000      0           0  exit 0
   shift  slow_1p08V_125C      2.346       0.000      0     0.135       0.000      0           0  exit 0
   shift  typ_1p20V_25C        5.187       0.000      0     0.042       0.000      0           0  exit 0
   shift  fast_1p32V_m40C      6.554       0.000      0     0.007       0.000      0           0  exit 0
   flat timing: PASS

Flat timing reads 134,570 leaf cells with no unannotated net; its worst
setup (+0.321 ns) and hold (+0.007 ns) paths lie inside the partition.
