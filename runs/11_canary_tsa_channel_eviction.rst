.. ============================================================================
.. runs/11_canary_tsa_channel_eviction.rst : a trial that did not route
.. ============================================================================

Run 11: cells moved out of the channels, clock on Metal4 and up (stopped)
==========================================================================

Two fixes for the clock misses of run 10 were tried together on the top,
from the same netlist and partition views:

- After global placement, every cell that the placer had left in a channel
  and that is not a snapshot station register (or its tie cell) was moved
  to the strip edge beside that channel, for legalization there: 400 cells,
  among them the egress 0 registers and clock gate of run 10's slew miss.
- Clock nets routed on Metal4 to TopMetal1, so that horizontal branches take
  Metal5 (0.68 ohm/um) as the tree was estimated, not Metal3 (1.54 ohm/um).

The tree came out as in run 10 at its own estimate (registers 2.55 to
3.27 ns, mean 2.86 ns, slow; setup +0.567 ns, hold +0.050 ns after repair),
but global routing did not converge:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          219564        113706           51.79%             2 /  4 / 8166
   Metal3          300081        219573           73.17%             7 /  2 / 16082
   Metal4          322275        135431           42.02%             1 /  3 / 1593
   Metal5          381607        160078           41.95%             5 /  1 / 3375
   TopMetal1        46503          6640           14.28%             0 /  1 /  2
   [INFO GRT-0018] Total wirelength: 5739609 um
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow, 29,218 after 50 iterations, lies again over the east ends of
the partitions (x 2,250 to 3,000 um), where the abstracts leave no track
below TopMetal1, and the wire length is 5.74 m against 3.30 m in run 10.
The 400 cells piled up at the strip edge beside the channel mouths, where
the nets of the strip already cross, and the router pushed nets out over
the partitions. The move out of the channels is therefore dropped; the
clock layers were tried alone next (run 12).
