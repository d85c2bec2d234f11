.. ============================================================================
.. runs/10_canary_tsa_first_signoff.rst : the top routed, and its first
.. whole sign-off run
.. ============================================================================

Run 10: canary_tsa routed to GDS and signed off whole for the first time
========================================================================

The top was built by ``make canary_tsa-eco`` (4 threads, router 8) with the
flow of commits 05bb047 and 3607e80: snapshot stations placed by the
floorplan, soft blockages over the channels, timing-driven global placement,
and the closing ECO with timing repair on the extraction. It read the views
of the partition of run 09. The picture is ``10_canary_tsa_route.png``.

==============================  ================  ===========  =====================
Stage                           Setup WNS (slow)  Hold (fast)  Other
==============================  ================  ===========  =====================
placed, ideal clocks            +0.953 ns         +0.085 ns    was -0.035 ns (run 05)
clock tree, repaired            +0.572 ns         +0.049 ns    registers 2.66-3.45 ns
global route                    +0.021 ns         -1.528 ns    overflow 0 (was 17,210)
global route, repaired          +0.200 ns         -0.564 ns
routed, extracted               +0.606 ns         -0.134 ns    0 markers, 1 antenna net
closing ECO, extracted          +0.604 ns         +0.043 ns    172 cells, 330 nets
sign-off run                    +0.6246 ns        +0.0392 ns   see below
==============================  ================  ===========  =====================

Run times: place 106 s, clock tree 34 s, global route 611 s, detailed route
with four antenna rounds 2,221 s, final 77 s, ECO 487 s. The ECO repaired the
electrical misses (2 slew, 8 capacitance, 5 fanout pins), then hold on the
route stage's extraction (-0.134 to +0.026 ns, new nets counted bare), and
rerouted the touched nets with one antenna round.

Nets crossing each cut of the strip, counted on the routed database by
``scripts/strip_cuts.tcl``, are listed in the specification, section 13.2;
the busiest, the middle of partition 2, carries 952 nets on 1,819 tracks.

Sign-off
--------

``signoff run signoff/canary_tsa.toml -j 10`` ran whole on a copy of the
repository, of the top's ``1_synth.v``, ``8_eco.odb`` and ``eco.gds``, and of
the partition's views and sign-off report of run 09, in about 20 minutes.
DRC took 906 s with the partitions as black boxes, passed in their own run.

.. code-block:: text

   OPEN  structure    5 of 6 items passed, 58 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   OPEN  clocks       11 of 16 items passed, 124 s
           fail port_skew/func/slow_1p08V_125C/clk: 1.1585 ns (at most 0.5), u_snapshot.snap_stage1[120]_reg/CLK at 4.12, mean 2.961; 94 of 522 port registers over
           fail slew/func/typ_1p20V_25C: 916.79 ps (at most 150), u_egress0.read_pointer[1]_reg/CLK; 3 of 3401 pins over
   FAIL  drc          3 of 4 items passed, 906 s
           fail pending/*: nothing fails under the pending row canary_tsa:drc: remove the row
   SIGNOFF FAIL canary_tsa (not signed off): 9 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, electrical, levels; open: structure, clocks, record

Every check listed as failed failed only on its pending row, written before
the top was routed: under each, every item passed (setup, hold, electrical,
antenna, DRC, LVS, IR, gate-level simulation, equivalence, crossings, levels
against the partition's run 09). The rows are removed. The real misses are:

- ``structure``: ``apb_paddr[1:0]`` unread. Every register is a word; the
  two bits are now allowed with that reason (commit a34a2a5).
- ``clocks``, port skew: the tree reaches the first snapshot station over a
  clock net of 2 kohm and 0.58 pF on Metal3, so that station clocks 1.16 ns
  (slow) after the mean of the 522 port registers. The tree was estimated on
  Metal4 (0.63 ohm/um) but routed horizontally on Metal3 (1.54 ohm/um).
- ``clocks``, slew: 917 ps at three clock pins of egress 0 registers, with
  their clock gate, that global placement spilled into the window of the
  third station in channel 0/1, 550 um west of the strip.
- ``record``: no figures for the top in ``runs/signoff.csv`` yet.

Figures of the run: setup +0.6246 ns, hold +0.0392 ns, 17,663 timed
endpoints, 23,080 synthesized cells, die 7.476 mm2, cell area 0.517 mm2,
wire 2.658 m, power 119.3 mW (the four partitions at 20.09 mW each, from
their own run), IR drop 0.415% (4.98 mV) from the feed points at both ends
of every TopMetal2 strap, against the top's share of 1.5%.

Own checks on the final netlists and databases
----------------------------------------------

==========================================  ===================================
Check                                       Result
==========================================  ===================================
flat timing, ``scripts/flat_timing.sh``     PASS in both modes at slow, typical
                                            and fast: setup +0.321 ns (inside
                                            the partition), hold +0.007 ns
                                            (inside the partition), 134,570
                                            leaf cells, no unannotated net
scan flush, ``tests/scan/run.sh``           PASS, 20 chains of the top's and
                                            the partitions' ECO databases
latency bench on both final netlists        PASS, grant loop 4 or 5 (budget 8),
                                            data path 7 (budget 10), all eight
                                            trials
four-state reset check, final netlists      PASS; scan_out[16] unknown after
                                            reset (chain ends on a register
                                            without reset), counted, not judged
==========================================  ===================================

Flat timing by mode and corner (ns):

.. code-block:: text

   mode   corner            setup_ns setup_tns_ns   ends   hold_ns hold_tns_ns   ends unannotated  verdict
   func   slow_1p08V_125C      0.321       0.000      0     0.137       0.000      0           0  exit 0
   func   typ_1p20V_25C        2.342       0.000      0     0.042       0.000      0           0  exit 0
   func   fast_1p32V_m40C      3.174       0.000      0     0.007       0.000      0           0  exit 0
   shift  slow_1p08V_125C      2.020       0.000      0     0.137       0.000      0           0  exit 0
   shift  typ_1p20V_25C        5.148       0.000      0     0.042       0.000      0           0  exit 0
   shift  fast_1p32V_m40C      6.527       0.000      0     0.007       0.000      0           0  exit 0
   flat timing: PASS

Next: route the clock on Metal4 and up, so that horizontal branches take
Metal5 as the tree was estimated, and move cells that global placement
leaves in a channel to the strip edge (run 11).
