.. ============================================================================
.. runs/09_tsa_ingress_signoff_pass.rst : partition rebuilt and signed off
.. ============================================================================

Run 09: tsa_ingress rebuilt from the committed flow and signed off
==================================================================

The partition was rebuilt from synthesis with the committed flow of commit
05bb047 (``make tsa_ingress-views``, 4 threads, router 8 threads), after the
route stage was split into ``groute`` and ``route`` and the views were taken
from the ECO database. Every stage gave the figures of runs 04 and 07 again,
to the picosecond, so the layout and the pictures of run 04 still stand.

==================================  ===================  ===================
Stage                               Runs 04 and 07       Run 09
==================================  ===================  ===================
placed, setup WNS (slow)            -0.086 ns            -0.086 ns
clock tree, repaired, setup / hold  +0.150 / +0.050 ns   +0.150 / +0.050 ns
global route, repaired              +0.496 / +0.050 ns   +0.496 / +0.050 ns
ECO, extracted, setup / hold        +0.321 / +0.007 ns   +0.321 / +0.007 ns
ECO cells changed, nets rerouted    8, 15                8, 15
==================================  ===================  ===================

``signoff run signoff/tsa_ingress.toml --record -j 6`` then ran whole on a
copy of the repository and of ``1_synth.v``, ``8_eco.odb`` and ``eco.gds``,
in 23 minutes. Its verdict was SIGNOFF PASS. The GDS writer was then set to
leave out time stamps (commit 3607e80), so that the views stage copies the
very layout that sign-off read. The ECO stage ran again on the same routed
database, gave a byte-identical ``8_eco.odb`` and the same LEF, netlist and
Liberty views, and the whole run was repeated on the new ``eco.gds``. Its
verdict is again SIGNOFF PASS: 27 checks passed and none is pending. The
figures that both runs wrote to ``runs/signoff.csv`` equal those of run 07.
The excerpts below are from the second run.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        42 of 42 items passed, 141 s
   PASS  ir           2 of 2 items passed, 364 s
           note: static, with ideal supplies: VSS at the 328 points of power.sources; VDD at the 328 points of power.sources
   PASS  lvs          10 of 10 items passed, 300 s
   PASS  gatesim      22 of 22 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  drc          3 of 3 items passed, 1377 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   SIGNOFF PASS tsa_ingress: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Figures of the run: setup slack +0.3213 ns (slow), hold slack +0.0071 ns
(fast), IR drop 0.111% (1.34 mV) against the partition's share of 1.5%, power
20.09 mW on the workload (clock 6.17 mW, macros 5.34 mW), 16,763 synthesized
cells, die 1.509 mm2, wire 1.806 m. The mutant survivor that the run names
(``u_framer.event_crc_drop`` never reset) is listed under known weaknesses
in the README.
