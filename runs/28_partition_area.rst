.. ============================================================================
.. runs/28_partition_area.rst : first whole run with the framer checker
.. ============================================================================

Run 28: partition over its cell area and outline
================================================

Run 28 was the first whole run after the framer and bridge repairs:
``make signoff SIGNOFF_FLAGS=--record`` of commit c36c234 from a clean clone
with an empty build folder, beside the locked limits. Its partition reached
sign-off, and the top was stopped in detailed routing once the partition's
verdict was known.

A start on the same RTL one commit earlier (eff5d92) had stopped in the
partition's clock tree stage on the stage's own spread rule:

.. code-block:: text

   Balance round 5: registers 4488, 2.323 to 3.092 ns, target 2.745 ns
   Error: cts.tcl, 937 registers spread over 0.769 ns at slow after the balance

The bank 0 read capture group (64 registers behind one gate) arrived 0.40 ns
early, and one of its registers, which the slew step had moved to a leaf of
its own, arrived 0.45 ns after the rest, so the gate could take no pad.
Commit c36c234 pads the leaf buffers of such a group's early registers, or
their own pins where the late register hangs behind the leaf, and the same
placement then balanced to 0.456 ns. Run 28's own placement balanced to
0.277 ns with 63 pads.

Verdict
-------

.. code-block:: text

   FAIL  goals        0 of 2 items passed, 0 s
           fail die_area_um2: 1.5771e+06 (at most 1.509e+06)
           fail cell_area_um2: 5.1217e+05 (at most 5.08e+05)
   SIGNOFF FAIL tsa_ingress (not signed off): 28 passed; failed: goals

Every other check passed: setup +0.134 ns at slow and hold +0.044 ns at fast
at sign-off, power 17.863 mW a partition, and the touch-up found no hold or
slew miss.

Causes and fixes
----------------

The flow synthesizes each unit on its own, so the framer's three CRC units
(data term, framer state term and checker state term) each kept all 96
columns with constant inputs. The framer grew from 20,689 to 51,567 um2 at
synthesis, most of it ``sg13g2_xnor2`` (+22,920 um2 in the routed partition).
Commit 44dc3bf gives the CRC unit parameters that leave the unused columns
out at elaboration: the framer synthesizes to 29,143 um2.

The partition outline was derived from the synthesized cell area at 52%
utilization, so the larger cell area also moved the die from 3,094.56 x
487.62 um to 3,160.80 x 498.96 um. The outline is frozen, and commit efc44ed
makes the derivation take the cell area of RTL freeze (419,934 um2).

=========================  =============  ================  ===============
Figure                     Release 1.2    Run 28            Goal
=========================  =============  ================  ===============
partition cell area, um2   484,125        512,170           at most 508,000
partition die, um2         1,508,970      1,577,100         at most 1,508,970
framer at synthesis, um2   20,689         51,567            none
setup at sign-off, ns      +0.390         +0.134            >= 0
=========================  =============  ================  ===============

The layout picture below is the routed partition of run 28.

.. image:: 28_tsa_ingress_final.png
