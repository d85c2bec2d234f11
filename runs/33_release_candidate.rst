.. ============================================================================
.. runs/33_release_candidate.rst : release build of the release 1.4 candidate
.. ============================================================================

Run 33: release 1.4 candidate
=============================

Run 33 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 3081b3f from a
clean clone with an empty build folder, placed beside the locked limits so
that the check ``lock`` is judged. Two earlier starts were stopped by hand:
one of commit c874c70, whose partition design file left out
``tsa_ig_checker.v`` (sign-off's mutation check could not elaborate the
partition, mended by d20f09b), and one of d20f09b, stopped when CI's
floorplan check failed on the present RTL's starting utilization (0.540 of
the free core against 0.52 +/- 0.02, mended by 3081b3f, which judges the
outline with the cell area of RTL freeze). This record was written while
the top was in detailed routing, and it holds the partition's results only.
The top's sign-off, flat timing, the own checks on the final netlists and
``signoff run --release`` had not run.

Partition verdict
-----------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 2468 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tsa_ingress: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutation check left no survivor (mutants 100%, control mutants 100%);
the bench of d20f09b had left four.

Figures
-------

================================  ==============  ==============
Partition figure                  Run 31 (1.3)    Run 33
================================  ==============  ==============
setup at slow, sign-off           +0.489 ns       +0.513 ns
hold at fast, sign-off            +0.019 ns       +0.010 ns
cell area                         497,240 um2     503,882 um2
power, workload, typical          18.17 mW        18.49 mW
synthesized cells                 17,517          18,069
register clock skew               n/a             0.458 ns
port register skew                n/a             0.323 ns
clock slew, typical               n/a             119 ps
static IR drop                    n/a             0.105%
aggregate throughput, bench       3.833           3.833
================================  ==============  ==============

By release 1.3's top figure (31.06 mW of the top's own cells) the block's
power comes to about 105.0 mW, over the goal of 104.9 mW. The partition
gains 0.32 mW with the two checkers, of which the clock gates, the 60 more
flops and the trailer compares on every word are the likely part; no
breakdown was run.
