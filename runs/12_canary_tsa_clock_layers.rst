.. ============================================================================
.. runs/12_canary_tsa_clock_layers.rst : the top with its clock on Metal4 and
.. up, and its second whole sign-off run
.. ============================================================================

Run 12: canary_tsa with the clock routed on Metal4 and up
=========================================================

The clock layers of run 11 were tried alone (flow of commit ac108c8): the
top's clock nets route on Metal4 to TopMetal1, so their horizontal runs take
Metal5, as the tree is estimated. Placement and the tree are those of run
10, bit for bit. The picture is ``12_canary_tsa_route.png``.

==============================  ================  ===========  =====================
Stage                           Setup WNS (slow)  Hold (fast)  Other
==============================  ================  ===========  =====================
placed, ideal clocks            +0.953 ns         +0.085 ns    as run 10
clock tree, repaired            +0.572 ns         +0.049 ns    as run 10
global route                    +0.014 ns         -0.653 ns    run 10: -1.528 ns hold
global route, repaired          +0.193 ns         -0.060 ns    run 10: -0.564 ns hold
routed, extracted               +0.651 ns         -0.162 ns    0 markers, 0 antenna nets
closing ECO, extracted          +0.698 ns         +0.017 ns    303 cells, 605 nets
==============================  ================  ===========  =====================

Global routing needed 20 congestion iterations instead of 33 and 154 s
instead of 611 s, for 3.15 m of wire instead of 3.30 m, and with the clock
where the tree estimated it, hold at global route came much nearer to the
extracted figure. Detailed routing with two antenna rounds took 1,636 s.

The station's lateness did not go: the clock net from the tree's branch
point in channel 1/2 to the first station in channel 2/3 is 1.03 mm apart
on paper, but no track crosses partition 2 below TopMetal1, so the router
took it round through the strip: 2.75 mm (Metal5 1,208 um, Metal3 995 um,
Metal4 439 um, Metal2 106 um), 1.9 kohm and 0.50 pF, 1.04 ns at slow. The
tree builder places branch buffers in the channels as if a branch could
cross a partition. The cure is a clock trunk along each channel, rooted in
the strip, for the stations; it is not built yet.

Sign-off
--------

``signoff run signoff/canary_tsa.toml --record -j 12`` ran whole on a copy
of the repository and of the build, with the partition's views and run 09.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 90 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.cfg_wdata[26]_reg/Q 600.8 fF (at most 600)
   OPEN  clocks       11 of 16 items passed, 153 s
           fail port_skew/func/slow_1p08V_125C/clk: 1.033 ns (at most 0.5), u_snapshot.snap_stage1[120]_reg/CLK at 3.991, mean 2.958; 54 of 522 port registers over
           fail slew/func/typ_1p20V_25C: 984.13 ps (at most 150), u_egress0.read_pointer[1]_reg/CLK; 3 of 3401 pins over

Every other check passed, among them slack, DRC, LVS, IR, levels, gate-level
simulation, equivalence and crossings. Against run 10, the port skew fell
from 1.159 to 1.033 ns and from 94 to 54 registers over; the clock slew at
the three egress 0 registers in the channel window is unchanged in cause.
The capacitance miss is new: sign-off's extraction reads 600.8 fF on the
configuration data driver, where the route stage's read less, so the ECO
did not see it.
