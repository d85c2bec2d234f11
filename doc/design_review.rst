===========================
Canary-TSA design review
===========================

1 Findings on the plan
======================

The plan of Canary-TSA, the time-slice aggregation switch, was reviewed before
design work against the requirements alone. Each fault below was shown with a
failing case, and the plan was fixed before the RTL was written. The bench
runs named in the last column are listed in the Canary-TSA specification,
section 19.1. The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 40-word burst granted at edge G frees its egress at G + 42, but the
       first round to see it grants at G + 44, so the egress idles 2 cycles
       after every burst (3 for odd lengths) and the figure falls to about
       3.6.
     - serious
     - A port takes part in a round when it is free no later than one cycle
       after the grant edge, and the grant carries a start delay of 0 or 1.
       Request clear and counter loads act on the grant edge.
     - ``test=backtoback``, ``test=workload`` (figure and idle cycles)
   * - R2
     - With queue 1 full, a header taken at edge n is checked at n + 1, but a
       registered ``ig_ready`` has already let payload word 1 in, which
       overwrites unread data.
     - moderate
     - A skid buffer of four entries in front of the framer. The first
       payload word waits at its head until the room check passes, so no
       payload word is written before the check ends.
     - ``test=queue_full``
   * - R3
     - Per-word release lets fragment E be written while A is still read,
       which a second release rule forbade. Following that rule stalls the
       port 48 cycles more.
     - moderate
     - Release is per word, in the cycle after the read is clocked. Only a
       write and a read of one word on one edge are forbidden.
     - ``test=queue_full`` across the queue wrap, the reference model, which
       checks every queue access, and the assertion bench
       ``tests/assert/run.sh``. Its monitors watch ports A and B of all 16
       macros and the header FIFO of every egress in all twelve runs of
       ``tsa_tb``, among them ``test=normal``, ``test=workload``,
       ``test=queue_full``, ``test=backtoback``, ``test=reset_core`` and
       ``test=reset_apb``.
   * - R4
     - In ``shift`` a zero shifted through the last reset distribution stage
       clears its whole partition, and every chain of it unloads zeros.
     - serious
     - In test mode a multiplexer after the last stage takes the reset from
       the ``rst_n`` pin. Crossings get entries for mode ``shift``.
     - scan shift simulation through every chain of the final netlists
   * - R5
     - A core reset during a write leaves the request high, and the idle core
       side performs the write after the reset. A short APB reset during a
       read returns the stale acknowledge and old data to the next access.
     - serious
     - Each side is unarmed after its own reset until it samples the other
       side's signal low. The APB side ends transfers with PSLVERR while the
       core side is unarmed, and after an APB reset the next transfer waits
       with PREADY low until the handshake has returned to zero. The outcome
       of each reset is specified.
     - ``test=reset_core``, ``test=reset_apb``, each with an access in the
       first cycle after the reset
   * - R6
     - A core reset 20 words into a payload makes word 21 a header with a
       count of 40,001, and the port loses about a million words. A bit error
       in a count does the same.
     - serious
     - A header needs bits 31:16 at zero and a count of 1 to 64. Other words
       are dropped alone and counted. The hunt follows a core reset and every
       CRC error.
     - ``test=reset_core`` with the sources sending, ``test=discards`` with a
       corrupted count
   * - R7
     - The asynchronous core reset clears the snapshot stages at any point in
       the cycle, so the outputs change outside their window and the monitor
       data is replaced by zeros.
     - moderate
     - The snapshot stages have no functional reset.
     - ``test=snapshot``
   * - R8
     - Rewriting entry 5 in four tables takes four transfers (about 74 core
       cycles), and a slice arriving in that window is split over two
       destinations.
     - moderate
     - A broadcast write reaches all four tables on one edge. A header sees
       the new entry only if it is transferred at least one edge after the
       write request is sampled. Software rewrites only unused entries.
     - ``test=mapwrite``
   * - R9
     - A 0.30 mm top strip carried about 630 vertical nets at the cut between
       partitions 0 and 1 against about 600 usable tracks.
     - serious
     - One shared configuration bus with ORed read data, the crossbar at mid
       height beside the matcher and a 0.40 mm strip. The cut carries 353
       nets against 833 Metal4 tracks.
     - net count per cut in the specification, section 13.2, and the top
       global route report at the first full pass
   * - R10
     - Age bits need many 32-bit compares with a borrow tree to close in one
       cycle, so the matcher needs about 8,000 cells, not 4,500.
     - moderate
     - Estimate raised, top about 18,500 cells, strip widened (R9).
     - trial synthesis cells per unit against the specification, section 14

2 Additional cases
==================

A second review of the plan added the four cases below. Each fix is a rule of
the plan. Cases A1 to A3 also run on the reference model
(``python3 model/review_cases.py``), which does not model the APB handshake
in time, so A4 has a directed bench of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Fragments of one length with a payload word that reads as a header,
       of any count and at any position. A framer that locks onto that word
       lands on the same payload position at every hunt and never recovers.
       A one-word slip after repeated CRC errors mends only the count that
       equals the fragment's own, and drops true headers after a run of
       link errors.
     - serious
     - A second CRC register follows the first header-like payload word of
       the framer's fragment, and when its trailer passes the framer drops
       its fragment and hunts from the next word. A failing trailer that
       reads as a header is taken as one. With one such word per payload, a
       core reset loses the cut fragment and at most the next one, and link
       errors lose only the failing fragments (specification, section 3.2).
     - ``test=review2``, ``test=discards``, ``test=reset_core``, reference
       model and its sweep
   * - A2
     - Slices 0x00000000, 0x60000000 and 0xC0000000 at one destination are
       each older than the next in serial-number order, so no request is free
       of an older rival and the destination grants nothing.
     - serious
     - A pick takes the eligible requests with no older eligible rival, and
       treats all eligible requests as tied when there is none. Ties go
       round-robin.
     - ``test=review2``, reference model
   * - A3
     - The oldest request waits while its source and its destination are
       busy out of phase. Each free port goes to a younger request, and the
       request is never granted.
     - serious
     - A request passed over in 8 rounds (its destination granted to a
       younger slice) reserves both ports until it is granted, from one round
       after the counting round. Competing reservations go by lower
       destination, then lower source.
     - ``test=review2``, reference model
   * - A4
     - An APB reset is asserted while the core side takes a map table write,
       after the request has reached ``clk`` and before the configuration
       unit samples the held transfer. The bridge holds address, direction
       and data in ``pclk`` registers without reset. Cleared by the reset,
       they would write another entry, or none, and the first access after
       the reset would read a stale entry.
     - serious
     - None needed. The held transfer is loaded only when a new transfer
       starts, which the APB reset blocks (the APB side is unarmed until the
       handshake is back at zero), and the request falls only on the
       acknowledge or an unarmed core side. The transfer is performed once
       with its own address and data (Canary-TSA specification, section 16).
     - ``tests/apb_reset/run.sh`` (``make test`` step ``apb-reset``). Its 189
       trials over three ``pclk`` phases assert ``presetn`` 0.2 ns before,
       on and 0.2 ns after every ``clk`` and ``pclk`` edge from the request
       reaching ``clk`` to the sample, and all pass on the RTL. The bench
       fails on ``tests/cases/apb_reset_held_address.patch`` (Canary-TSA
       specification, section 19.3).

3 Clock trunks of the snapshot stages
=====================================

The clock structure of commit 6f04155 takes the six snapshot stations off the
top's tree and clocks the stations of each channel from a buffered trunk, with
delay buffers chosen at the slow corner so that every station meets the mean
arrival of the strip. It was reviewed against the Canary-TSA specification,
sections 7, 12, 13 and 15, before a whole run on it. The figures come from the
trial layout of that commit (placement inputs of run 15), timed at global
route with global-route parasitics at slow, typical and fast. Nothing was
extracted. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trunk balance estimates clock wires on Metal4, but each trunk runs
       west on Metal5, so every 300 um segment is faster than estimated and
       the error adds up toward the west end. With that estimate the stations
       lie from -0.03 to +0.05 ns of the strip's mean, and at global route
       from -0.25 to +0.02 ns (stage 1 of bits 127:64 earliest), half the
       0.5 ns bar. No later stage measures the stations, and
       ``cts_trunks.txt`` is written before the delay buffers are legalized.
     - moderate
     - Estimate clock wires with Metal4 vertical and Metal5 horizontal
       (``set_wire_rc -clock -layers {Metal4 Metal5}``), which gives the
       global-route offsets within 0.06 ns on the same layout. Write the
       trunk report after legalization, measure the stations again at global
       route and stop the stage when one lies more than 0.25 ns from the mean
       at any corner.
     - ``cts_trunks.txt`` and the station rows of
       ``scripts/clock_groups.sh`` at global route and on the sign-off
       extraction, and the port skew item of the sign-off check ``clocks`` at
       every corner
   * - C2
     - Each trunk hangs from a partition clock net, which the tree builder
       sets ahead of the strip's mean by the insertion delay of the partition
       view (2.05 ns at slow). The trunk must add that delay, and the balance
       can only add buffers. The west station of bits 127:64 has two delay
       buffers (0.33 ns at slow) above its own trunk delay. A partition
       rebuilt with its insertion delay lower by more than that moves its pin
       and the trunk root later, and the station then clocks late by the
       difference with no error from the stage.
     - moderate
     - Root each trunk at a net whose arrival does not follow a partition
       sink and is earlier than the mean by more than the trunk's own delay,
       such as the output of the first buffer behind the ``clk`` pin, found
       from the port, with the trunk taken down the strip to its channel. In
       any case stop the stage when a station ends more than 0.05 ns after
       the mean at slow.
     - the trunk report at the clock tree stage, and one top run on
       partition views with a changed insertion delay before a partition ECO
       is taken into the top
   * - C3
     - The hold margin of ``snap_in`` at stage 1 depends on how early its
       station clocks, because the minimum input delay is 0.0 ns against the
       mean. It is 0.08 ns at fast for bits 63:0, whose station clocks
       0.09 ns before the mean, and 0.16 ns for bits 127:64, 0.16 ns before.
       Balanced as C1 asks, both stations move to the mean and the margin
       falls to about zero on up to 128 inputs.
     - moderate
     - None in the trunk. The hold repair at global route adds delay on the
       ``snap_in`` paths as on any port. The run that carries C1 records the
       delay cells that this takes.
     - hold at fast in ``func`` on the extraction (sign-off check
       ``slack``), flat timing
   * - C4
     - A station shares with the strip only the ``clk`` input and the first
       tree buffer (0.28 ns at slow), and none of the 1.8 ns delay chain at
       the root of the strip's tree. No functional path joins a station and a
       strip register, so the unshared part matters on the six scan paths
       into and out of the channels (one of them 2.4 mm long, from
       ``snap_stage1[64]`` to the matcher). The 5% derates cost these paths
       about 0.1 ns of hold at fast (estimate).
     - minor
     - None needed. In ``shift`` at fast the six paths hold with 0.21 to
       0.42 ns, and the ten scan paths between stations, which share the
       trunk up to their branch point, with at least 0.16 ns. The ``snap_*``
       port paths get no common-path credit from their reference register
       under either clock structure.
     - hold in ``shift`` at fast on the extraction (sign-off check
       ``slack``), scan flush of chains 16 to 18 on the final netlist
   * - C5
     - The delay buffers are chosen at slow only, while the port skew bar
       holds at every corner. Trunk and strip tree are both buffer chains, so
       their offsets scale alike. The earliest station lies 0.249, 0.197 and
       0.161 ns before the mean at slow, typical and fast, and no station is
       later than 0.021 ns after it at any corner.
     - minor
     - None needed beyond the check of C1 at every corner.
     - port skew item of the sign-off check ``clocks`` at every corner
   * - C6
     - The root net does not clock the north partition alone. It is a leaf
       of the stock tree that drives the clock pins of both partitions beside
       the channel (``u_ingress0`` and ``u_ingress1``, 537 um apart, likewise
       2 and 3), runs partly on Metal2 and reaches those pins with 216 ps of
       slew at typical and 272 ps at slow. The trunk adds one buffer input
       to it.
     - minor
     - None needed. Without that input the partition pins move by at most
       4 ps at any corner (placement estimate). The slow edge lengthens only
       the trunk's first delay buffer (0.21 to 0.29 ns at slow), which the
       balance absorbs.
     - partition rows of ``scripts/clock_groups.sh``, flat timing
   * - C7
     - The builder gives each station of 64 registers 19 ``sg13g2_buf_16``
       in three levels, 16 of them driving 4 registers, because the strip's
       cluster diameter of 60 um meets the station's column pitch of 30 um.
       With 22 trunk and 41 delay buffers, the trunks add 177 cells
       (6,657 um2) and 3.35 mW at typical with vectorless activity, 2.61 mW
       of it in the tap trees, against 14.0 mW for the 660 buffers of the
       stock tree, which serves 2,929 registers and the four partitions. The level-one buffers drive 8
       loads, the fanout limit, and the stage's fanout step runs before the
       taps exist.
     - minor
     - Build the tap trees with their own clustering (diameter of 120 um or
       more), or one ``sg13g2_buf_8`` per row of 8 registers behind the tap
       buffer, which saves about 2 mW (estimate). Run the fanout step after
       the trunks.
     - power figure and check ``electrical`` of the top's sign-off run,
       ``cts_electrical.txt``
   * - C8
     - A station of the floorplan's list that is missing from
       ``clock_trunks`` stays on the stock tree without a message, which
       brings back the branch round partition 2 of run 12. The root is found
       by instance name and by a pin named like the top's clock port, so a
       renamed partition clock pin stops the stage with a Tcl error on NULL.
       The first trunk buffer is placed from the partition's box, not its
       pin, so a clock pin moved away from the channel lengthens the shared
       leaf net of C6 without a report.
     - minor
     - Give every station in a channel the trunk of that channel and stop
       the stage for a station without one. Find the root from the
       partition's clock pin by query, report its distance to the first
       trunk buffer and stop beyond 60 um. A renamed root net needs nothing,
       because the trunk is found from the pin and no later script uses the
       builder's net names.
     - trunk and station lines of the clock tree log, quoted in the run
       record of the first run on the new flow
   * - C9
     - The specification, section 15, still has the top tree branching into
       the channels, and sections 7, 12.1, 13.1, 17 and 18 do not mention
       the trunks, their delay buffers, the blocked margins beside the
       stations or the added power. The README and ``signoff/pending`` call
       the trunk unbuilt, and no integration note says that new partition
       views require the top's tree and trunks to be built again (C2).
     - moderate
     - Section 15 describes the trunks (root, buffer step, taps, balance
       corner and target, offsets by run). Section 12.1 adds trunks and
       blocked margins to the channel row, 13.1 names the trunk in the
       snapshot row, 17 lists the scan paths into and out of the channels,
       18 gives the added clock power, and an integration note states the
       rebuild rule.
     - run record of the first sign-off run on the new flow, quoting the
       station offsets at every corner

Commit 35d5600 takes up C1, C2 and C8 in part. The clock tree is estimated
with Metal4 upright and Metal5 across, and the stations then lie from -0.01
to +0.08 ns of the strip's mean at global route (slow) in the trial. The
trunk report is written after legalization, and the stage stops when a
station lies more than 0.10 ns from the mean at slow, early or late (C1, C2),
when a station has no trunk, or when the root pin is missing (C8). The
stations are not measured again at global route, and the root is not moved
away from the partition clock net (C2). For C7 a cluster diameter of 120 um
for the tap trees was tried and gave the same 19 buffers a station, so the
tap trees stay as built.

C3 showed in run 17, the first whole run on this flow: the top's sign-off
kept its hold, but flat timing across both levels missed hold by 0.006 ns at
slow on ``snap_in[60]``, because flat timing references the input budgets to
a partition register behind a clock gate. Commit 945ca1e makes the touch-up
stage put a delay cell ahead of every ``snap_in`` bit, which gave flat hold
+0.141 ns at slow on run 17's database.

The blocked margins leave no strip register in a channel, and the largest
register clock slew at typical is 84 ps in the trial, against 985 ps in
run 15. No case was found for resets, clock gates or ``pclk``. The stations
have no reset, sit behind no clock gate and lie on ``clk`` chains only.

Release 1.1 takes up the rest of C2 and part of C7. Commit 425f902 roots each
trunk at the output of ``clkbuf_0_clk``, the first buffer behind the ``clk``
port, and runs it along the strip to its channel. The leaf swap of section 4
gives the tap trees ``sg13g2_buf_4`` leaves, and their levels stay as built.

4 Clock trees of release 1.1
============================

Release 1.1 cuts the block's power by sizing the clock buffers of both
levels to their loads and roots the snapshot trunks behind the first buffer
of the top's tree (Canary-TSA specification, sections 15 and 18.3). The
change of commit 425f902 was reviewed against the requirements, the plan and
the specification before a whole run, on the clock tree stage of the trials
of run 19 (partition trial F, top trial C), timed at slow, typical and fast
with placement parasitics. Nothing was routed or extracted. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The swap takes a leaf to drive at most 8 pins within 60 um, but a
       gated branch leaf (``u_burst_read.bank0_clk``) drives 4 capture
       registers spread over 575 by 30 um. As ``sg13g2_buf_4`` it gives
       177 ps at typical and 280 ps at slow at one clock pin, against
       123 ps with ``sg13g2_buf_16``, and five clock pins exceed 150 ps at
       typical on the estimate. The stage checks no clock pin slew against
       150 ps.
     - moderate
     - Commit 9887684 swaps a buffer back to its size when the estimated
       slew at one of its loads exceeds 0.20 ns at slow, which is about
       125 ps at typical on these trees. Six partition leaves keep
       ``sg13g2_buf_8``, and the worst partition clock pin reads 0.199 ns at
       slow.
     - clock slew item of the sign-off check ``clocks`` at both levels
   * - V2
     - With the trunks moved off them, the nets that clock the partition
       pins drive only two partition pins each, and the swap treats a
       partition as a leaf load, so their drivers became ``sg13g2_buf_4``.
       The slew at the partition clock pins rose to 361 ps at typical and
       606 ps at slow (release 1.0: 173 and 225 ps). The partition views are
       written for a sharp edge at ``clk``, and the partition's mean register
       arrival at slow is 2.373 ns at 0 ps, 2.467 ns at 225 ps and
       2.565 ns at 606 ps, so the partition registers clock 0.19 ns later at
       slow than the top assumes, which only flat timing sees.
     - moderate
     - Commit 9887684 leaves every driver of a clock gate, macro or
       partition out of the swap and gives the drivers of the partition pins
       ``sg13g2_buf_16``, as in release 1.0 (0.23 ns at slow on the
       estimate). Writing the views with the slew that the top gives at the
       pin is left open.
     - flat timing of the release run, partition rows of
       ``scripts/clock_groups.sh``
   * - V3
     - The swap found clock buffers by name (``clkbuf``, ``clktrunk``,
       ``delaybuf``), so a branch buffer whose only load is a buffer that
       the clock net repair added (``wire20522``, ``sg13g2_buf_16``) was
       taken for a leaf and swapped. The slew at that buffer's input rose
       from 30 to 76 ps at typical, ahead of two SRAM clocks and both read
       bank clock gates.
     - minor
     - Commit 9887684 follows the clock network from the clock ports through
       buffers and clock gates and judges each buffer by the cells of its
       loads, whatever its name.
     - leaf line of the clock tree log
   * - V4
     - Run record 19 said that trial F keeps the spread and hold cells of
       release 1.0. Its arrivals at slow run over 0.76 ns against 0.52 ns
       (0.41 against 0.30 ns at typical), and the stage inserts 243 hold
       cells against 186. The swap comes after the builder has balanced the
       tree, and nothing balances it again.
     - minor
     - Run record 19 and the specification state the measured spread and
       hold cells. No skew repair is added, since port registers stay within
       0.21 ns of the mean at slow at both levels.
     - hold cells of the release run's power breakdown, sign-off check
       ``clocks``

The review found sound the port registers' offsets from the mean (at most
+0.209 ns in the partition and -0.226 ns at the top, at slow), the top's
clock pin slew (83 ps at typical), a fanout of at most 8 on every clock net,
the trunk root (94 ps of slew at typical on ``clknet_0_clk``) and the balance
of the stations (-0.041 to +0.065 ns of the strip's mean at slow). Because the
trunk root no longer follows a partition net, a partition with another
insertion delay moves only the strip's target, which the trunk's delay
buffers follow when the top is rebuilt. Routed and extracted figures, mode
``shift``, hold between the stations and the strip and a top built on the new
partition views were not reviewed.

The sign-off check ``clocks`` of run 21's partition then found a case that
V1's fix leaves open, and flat timing of run 21's top found a second one.
Both are listed below with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V5
     - A register (``g_descriptors[0].u_fifo.write_index[2]_reg``) hangs
       directly from a branch net of the partition's register tree, which
       runs about 1,000 um from its ``sg13g2_buf_8`` to four leaf buffers.
       V1's check judges only the leaves that the swap changed, so this net
       was never judged. The extraction gives 180 ps at typical at that
       clock pin, against the 150 ps limit (0.285 ns at slow on the clock
       tree stage's estimate).
     - major
     - Commit ab807d7 judges every buffer of the clock network by the slew
       at its register and clock gate loads. It steps an offending buffer up
       to ``sg13g2_buf_16``, and where that is not enough, moves the pin to
       the nearest leaf on the same net with room or gives it a leaf of its
       own. On run 21's placed partition the stage upsizes 2 buffers, moves
       2 pins and leaves the worst clock pin at 0.171 ns at slow.
     - clock slew item of the sign-off check ``clocks`` at both levels
       (run 22)
   * - V6
     - With the smaller leaves the partition's registers spread further, and
       their mean clock arrival lies about 0.2 ns ahead of the strip's
       registers at fast (partition means 1.35 to 1.44 ns in run 21's flat
       timing, strip mean 1.59 ns at its clock tree stage). Flat timing takes the register
       nearest the mean of all registers as the reference of the port
       budgets, which is now a partition register, so the snapshot inputs
       reach the first station that much earlier than the top's own
       sign-off assumes. Behind the touch-up's ``sg13g2_dlygate4sd1_1``,
       flat hold from ``snap_in`` to ``snap_stage1`` missed by 0.037, 0.043
       and 0.069 ns at slow, typical and fast (run 21), while the top's
       sign-off read +0.050 ns.
     - major
     - Commit 9303e51 gives each snapshot input ``sg13g2_dlygate4sd3_1``,
       about 0.15 ns longer at fast. The budgets stay as the specification
       gives them.
     - flat timing of the release run (run 22)

Flat timing of run 22 confirms V6's fix on the snapshot inputs and shows the
same cause, unfixed, on two core-clock scan inputs: ``scan_in[16]`` and
``scan_in[18]`` miss hold into top registers' ``SCD`` by up to 0.497 ns at
slow. The partitions' mean register there lies about 0.75 ns ahead of the
top's at slow, since the top meets each partition pin with the view's latest
register.

Commit 7d23515 sizes the touch-up's delay on those inputs for the flat
reference, as V6's fix does for the snapshot inputs. ``scan_in[16]`` passes
two ``sg13g2_dlygate4sd3_1`` in series and ``scan_in[17]`` and
``scan_in[18]`` one each, which adds about 1.1 ns and 0.56 ns at slow and
0.47 ns and 0.24 ns at fast. The balance between the levels is left as it
is, so the top's other inputs keep the small flat hold margins that run 22
shows (the APB inputs +0.061 ns at fast). Flat timing of the release run
(run 23) covers the fix and passes hold at +0.143, +0.087 and +0.051 ns at
slow, typical and fast, with no scan input among its worst paths.

5 Register balance of the clock trees
=====================================

The change after release 1.1 adds a register balance to the clock tree stage
of both levels. At the top it balances each partition clock pin by the
partition's mean register insertion, it gives the snapshot trunks a lead of
0.10 ns, and it writes the partition views with the clock slew of the top
(Canary-TSA specification, sections 15.1 and 15.2). The first form of the
change (commit fc818bb before its last edits, aiming at the median of the
level's own registers) was reviewed against the requirements, the plan, the
specification and the clock and budget rules of the sign-off, before any run
on it. Nothing was run for the review. Its figures come from the reports of
run 23 and from the register arrivals at slow of run 23's signed-off
partition on its extraction. Where a case depends on what the balance would
do, its rules were applied to those arrivals with 0.10 ns for each buffer
removed or added, so those figures are estimates. The findings are listed
below, and the fixes taken follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The balance can end outside its window with no error. Applied to run
       23's partition (registers at 2.236 to 3.160 ns, median 2.521 ns), the
       removal rounds take out ``delaybuf_18``, 19, 21, 22, 23 and 25 and
       then find no buffer with a positive score. 140 registers in 18 leaf
       groups of the free branch (``u_queue_write``, ``u_burst_read``,
       ``u_framer``, descriptor FIFO counters) stay at up to 2.823 ns, which
       is 0.18 ns past the window's top edge of 2.646 ns. Their spread lies
       inside the builder's free tree, and each of the eight delay buffers
       ahead of them (``delaybuf_55`` to 62) also clocks 596 registers.
       Padding then adds 76 pads to 66 early groups and only moves
       registers later. A pad is taken as 0.10 ns, but a ``sg13g2_buf_2``
       gives 0.08 ns at slow behind a sharp edge and 0.16 ns behind a
       0.17 ns slew (Liberty), and once padding has started no round can
       take an overshoot back. The stage prints its counts and goes on, also
       when the 60 rounds run out.
     - moderate
     - After the pass and after legalization, measure every group at slow
       and stop the stage when a register lies outside the window or the
       rounds ran out. Where removal leaves late registers, raise the target
       to the latest of them less the window before padding. Measure the pad
       delay from the last round, as the trunk balance does. Write each
       group's arrivals before and after to a report, and count clock pins
       over 0.20 ns and clock nets over 8 loads again after the pass.
     - the new stop and balance report of the clock tree stage at both
       levels, ``cts_clock.txt``, and the port register item of the
       sign-off check ``clocks`` at every corner
   * - W2
     - At the top, a partition's pads go ahead of its own clock pin,
       placed at the pin's driver, whenever that driver has other loads. In
       run 23 ``clkbuf_leaf_6_clk`` (``sg13g2_buf_16``) drives
       ``u_ingress2/clk`` and three other loads on 285 fF. The last of the 7
       or 8 pads that close 0.74 to 0.79 ns then drives the wire from the
       strip to the partition pin alone. A ``sg13g2_buf_2`` reaches 150 ps
       at typical at about 70 fF, and 0.42 ns at slow at 130 fF (Liberty).
       In V2 one ``sg13g2_buf_4`` on two partition pins gave 606 ps at slow,
       about 0.38 pF by its table. This undoes the ``clock_block_buffer`` of
       the leaf step and breaks the 150 ps limit on clock pin slew. The pad
       then gives 0.4 to 0.5 ns instead of 0.10 ns, and the partition's mean
       comes later than its view says (0.098 ns more at slow from 225 to
       606 ps of slew, V2).
     - serious
     - Give each partition clock pin a driver of its own
       (``clock_block_buffer`` beside the present driver, with the pin as
       its only load) and put the pads ahead of that driver, so that the pin
       keeps a ``sg13g2_buf_16`` edge. Measure the pads' delay as in W1, and
       hold the pin's slew to the view's figure (W3).
     - the partition pin lines of the top's clock tree report, the clock
       slew item of the sign-off check ``clocks`` at the top, and the
       partition rows of ``scripts/clock_groups.sh``
   * - W3
     - The views take a fixed clock slew of 0.19, 0.13 and 0.09 ns from
       release 1.1's top, while the change rebuilds the top's tree and moves
       the drivers of the partition pins (W2). Nothing compares the slew that
       the new top gives with the figure that the views were written for.
       The partition's mean insertion, which the top balances against, moves
       about 0.025 ns for each 0.1 ns of slew at slow (V2: 2.467 ns at
       225 ps, 2.565 ns at 606 ps), and the views' arcs move with it, which
       only flat timing sees.
     - moderate
     - Write the slew figures into the insertion file beside the mean. The
       top's clock tree stage reads them, measures the slew at each
       partition pin at every corner after the balance, and stops when one
       differs by more than 0.03 ns. Section 15.1 then gives the figure and
       the measured slew of the release.
     - the top's clock tree stage, and flat timing against the top's
       sign-off of the same run
   * - W4
     - At the top, a partition group adds the views' mean insertion, taken
       on the partition's extraction, to a pin arrival estimated on
       placement, and compares it with the estimated median of the top's
       registers. In run 23 the mean of the top's registers was 3.772 ns at
       slow at the clock tree stage and 3.940 ns on the sign-off
       extraction. A balance exact on the estimate thus leaves the
       partitions about 0.17 ns ahead of the top on the extraction, the bias
       for which the trunks now take a lead. That lead is a constant 0.10 ns
       from run 23 (0.14 to 0.34 ns there), and the balance changes the
       strip's tree that it was measured on. No stage compares either with
       the extraction. The table of section 15.2 still counts a partition as
       its pin plus the view's latest register, so a balanced partition
       would read 0.3 to 0.5 ns late there.
     - moderate
     - Give the partition groups a lead from the top's own shift between
       estimate and extraction in the last run, as for the trunks, and write
       both leads beside the views rather than as constants. Count the
       partition rows of section 15.2 from the mean insertion. Give
       ``scripts/clock_groups.sh`` a limit of 0.10 ns at slow from the top's
       mean for every partition and station, which fails the release run.
     - ``scripts/clock_groups.sh`` on the sign-off extraction, and the
       budget table of flat timing (section 14)
   * - W5
     - The balance aims at the median of the register arrivals, while the
       port budgets, the sign-off's port register item and the partitions'
       figure at the top all count from the mean. On run 23's partition the
       two are 2.521 and 2.580 ns at slow. At the top a partition's mean is
       set to the top's median, so the statement in section 15.1 that the
       levels share one mean holds only to the gap between the top's median
       and mean, which no report gives.
     - minor
     - Aim at the mean of the registers, fixed from the start of padding as
       the median is now, and write the mean and median of each level to
       ``cts_clock.txt``.
     - ``cts_clock.txt`` at both levels and the partition rows of
       ``scripts/clock_groups.sh`` (W4)
   * - W6
     - The SRAM clock pins belong to no group, yet they share delay buffers
       with groups and capture from registers that the balance moves. Run
       23's worst flat hold path, 0.051 ns at fast, runs from
       ``u_queue_write.write_address[2]_reg`` (behind ``delaybuf_55`` to 62)
       to ``A_ADDR[2]`` of ``u_bank1_high``, whose clock pins hang behind
       ``delaybuf_26`` to 30 with 30 groups (1,353 registers). Each removal
       ahead of the register takes about 0.044 ns of that hold at fast, and
       each removal ahead of the bank takes that time from its write port's
       setup. ``u_bank0_low`` hangs behind ``delaybuf_41`` to 43 and 51 to
       54 (22 and 77 groups). The score counts registers only. None of these
       buffers went in the calculation on run 23's arrivals, but nothing
       keeps them. Section 15.1 also puts the SRAM pins about 0.9 ns ahead
       of the registers, while run 23 has them at 1.27 to 2.06 ns against a
       mean of 2.580 ns.
     - moderate
     - Leave out every delay buffer with an SRAM clock pin in its fanout,
       stop the stage when an SRAM clock pin moves by more than 0.02 ns, and
       report the worst hold at fast into the SRAM inputs after the balance.
       Section 15.1 gives the four arrivals.
     - the SRAM lines of the balance report, hold at fast and setup at slow
       on the SRAM inputs in the partition's sign-off check ``slack``, and
       flat timing
   * - W7
     - The score ignores the clock gates' enable paths, whose registers hang
       elsewhere in the tree. In the calculation on run 23's arrivals the
       removals move the gates of posted request slots 2 and 3 about 0.6 ns
       earlier at slow and the entry gates of the descriptor FIFO of
       destination 3 about 0.4 ns earlier, so each enable loses that much
       setup. The two pads of the bank 0 read capture gate take 0.2 ns from
       its enable's hold. No report gives the gating checks of the moved
       gates.
     - minor
     - Write the worst gating setup at slow and gating hold at fast of the
       moved gates to ``cts_timing.txt`` before and after the balance, and
       leave out a removal or pad that makes one negative before repair.
     - ``cts_timing.txt``, and the gating items of the sign-off check
       ``slack`` at the partition
   * - W8
     - At the top the builder still meets each partition pin with the
       view's latest path, so in run 23 the top's free registers sit behind
       28 ``sg13g2_buf_8`` delay buffers (``delaybuf_53`` to 80) and the
       egress gates behind 25 (``delaybuf_2`` to 26). The balance aims at
       the top's own median, and a removal there moves every register behind
       it, so it scores below zero. The balance therefore closes 0.74 to
       0.79 ns by padding the partitions, which lengthens the clock paths
       that carry the 5% derates on every path between the levels, where
       taking the same delay out of the top's chains would shorten them.
     - minor
     - At the top, take the partitions' arrivals (pin plus mean insertion)
       as the target and remove shared delay buffers ahead of the top's
       registers first, padding only what removal cannot reach.
     - ``cts_clock.txt`` of the top (insertion at slow), and hold at fast in
       flat timing

The review found no failing case in the hold at the partition edge, the
pads' power, the pass's determinism, ``pclk`` or mode ``shift``. In run 23's
flat timing the top's inputs to the partitions hold with 0.889 ns
(``gnt_*``, ``cfg_*``) and 0.931 ns (``rst_n``) at fast, more than the
partitions' move of about 0.3 ns at fast, and the data outputs gain that
move. Flat timing takes a partition register as its reference, so the top's
die pin paths move with the partitions toward what the top's own sign-off
already times. The scan input delay cells of the touch-up and the snapshot
input delay cells were sized for the old reference, and then cost only
setup. About 330 pads at about 3 uW each at typical (Liberty) add about
1 mW. The pass sorts stably and makes no random choice. It touches only
``clk``, and in mode ``shift`` the gates are held open on the same tree.
Routed and extracted figures of the change, a top built on the new views and
the timing of mode ``shift`` were not reviewed.

The fixes below were taken before the development run 24, and the clock
tree stage was tried with them at both levels on run 23's placement.

* W1: the balance report ``cts_balance.txt`` gives the spread, the aim and
  each partition's offset, and the stage stops when the level's registers
  spread over 0.40 ns at slow or a partition lies more than 0.15 ns from the
  aim. The pad delay is measured on the pads of earlier rounds, and a pad
  that overshoots is removed and its group left as it is. The target is not
  raised for late registers that removal cannot reach, and clock pin slew
  and fanout are not counted again after the pass. The sign-off check
  ``clocks`` covers both.
* W2: a chain of pads ahead of a partition pin ends in ``sg13g2_buf_16``,
  which drives the wire to the pin. Where the pin is its driver's only load
  the pads go ahead of the driver.
* W3: the arrival table of ``scripts/clock_groups.sh`` gives the slew at each
  partition pin at every corner, beside the figure that the views use. No
  stage stops on a difference, so this stays open.
* W4: the arrival table counts each partition from its mean register
  insertion. The partition groups take no lead, and no script holds the
  offsets to a limit, so this stays open until the extraction of run 24
  gives the offset.
* W5: the aim is the mean of all registers of the level, the partitions'
  included.
* W6: every delay buffer ahead of an SRAM clock pin is kept (commit
  4123401), and section 15.1 gives the SRAM arrivals as 0.5 to 1.3 ns ahead
  of the registers.
* W7: not taken. Timing repair runs after the balance, and the gating checks
  of the sign-off check ``slack`` cover the moved gates.
* W8: taken with W5. At the top the partitions' registers outnumber the
  top's six to one, so the aim lies near the partitions' mean. On run 23's
  placement the top's balance removed 31 delay buffers ahead of the top's
  registers and added 7 pads (4 in the final pass), and the partitions'
  means came within 0.05 ns of the aim. The mean of the top's registers at
  slow fell from 3.772 to 3.202 ns on estimated wires, and the hold cells of
  the stage from 672 to 115.

Development run 24 measured the open cases on its sign-off extraction. For
W3, the top gives 0.171 to 0.173 ns of clock slew at the partition pins at
slow, 0.113 to 0.115 ns at typical and 0.080 to 0.082 ns at fast, against the
views' 0.19, 0.13 and 0.09 ns. For W4, the partitions' means lie 0.07 to
0.17 ns ahead of the top's at slow, where the balance on estimated wires
had put them within 0.05 ns, and the snapshot stages lie within -0.016 and
+0.065 ns of it. Both stay open without a limit in a script. The stop rule
of W1 stopped the first start of run 24 at a spread of 0.439 ns, which
commit 3990938 mended (run record 24).

Run 26, the first candidate of release 1.2, measured the open cases again on
its sign-off extraction. For W3, the top gives 0.173 to 0.175 ns of clock
slew at the partition pins at slow, 0.115 to 0.116 ns at typical and 0.081
to 0.083 ns at fast, against the views' 0.19, 0.13 and 0.09 ns. For W4, the
partitions' means lie 0.08 to 0.18 ns ahead of the top's at slow and 0.05 to
0.11 ns at fast, and the snapshot stages within -0.025 and +0.059 ns of it.
At fast these offsets, with the derates, are the cause of the two partition
budget figures that flat timing still uses beyond their minimum
(specification, section 14). Both cases stay open without a limit in a
script.

Release 1.2 (run 27) gives 0.164 to 0.168 ns of slew at the partition pins
at slow and puts the partitions' means 0.09 to 0.19 ns ahead of the top's;
its touch-up holds the data outputs' budget with delay cells on the top's
side, and only the ingress inputs' figure stays beyond its minimum.

6 Framer recovery and bridge arming of release 1.3
==================================================

The change for release 1.3 replaces the framer's one-word slip by a second
CRC register (the checker) and makes the bridge's core side arm only after
the APB side has seen it unarmed (Canary-TSA specification, sections 3.2 and
8). It was reviewed against the requirements, the specification, the
interface document and the RTL. The review ran the reference model's cases
and sweep, about 45,000 model streams of mixed lengths, positions and
counts, Icarus benches of the port register, skid buffer and framer on four
of those streams (the RTL matched the model on each), and Icarus benches of
the bridge with the reset distribution under one to three core resets, APB
resets and a stopped ``pclk``. It did not run the testbench or a gate-level
simulation. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A short core reset, ``pclk`` stopped just after the APB side sees the
       core side armed again, a second 5 ns core reset during the stop, and
       ``pclk`` restarted 76 to 112 ns after its release with a write set
       up. The core side arms on the flag that still stands from the first
       reset, the write is performed and ends with PSLVERR, and each later
       read returns the data of the transfer before it. A free-running
       ``pclk`` slower than about 18 MHz fails the same way.
     - serious
     - ``pclk`` must run with a period of at most 50 ns while ``rst_n`` can
       change, and may stop only while no transfer is in progress and
       ``rst_n`` does not change (interface, section 2). A return-to-zero
       arming handshake would lift the rule and was not built.
     - the review's bench only; the testbench runs ``pclk`` freely at
       50 MHz (open item)
   * - F2
     - A fragment with a header-like payload word and a failing trailer of
       header form among 1-word fragments: the held trailer is taken while
       the checker follows the payload word, and 22 fragments after it are
       lost. A valid trailer of header form after a core reset costs up to
       168 words.
     - moderate
     - Release 1.4: a failing trailer in step is never held, and the
       qualified checker takes the true header after it (section 7).
     - reference model sweeps with failing trailers of plain and header
       form, of one length and of mixed lengths, and with a valid trailer
       of header form (specification, section 19.2)
   * - F3
     - A good fragment whose payload holds a whole fragment with a good CRC
       is dropped, because the checker's trailer passes first.
     - moderate
     - Release 1.4: the checkers take nothing while the framer is in step,
       and the rule on payloads is gone. Out of step the case remains
       (section 7, N1 and N2).
     - reference model sweep of nested fragments, ``test=review2``
   * - F4
     - Two header-like payload words (counts 1 and 3 in 2-word payloads)
       keep a port misaligned for the whole stream.
     - minor
     - Release 1.4: the qualified checker takes only header-like words
       after a word with bits 63:32 zero (section 7).
     - reference model sweeps of two, three and every payload word
       reading as headers, ``test=review2`` and ``test=reset_core``

7 Framer recovery, first version of release 1.4
================================================

The first version of release 1.4 (commit 18a1efb) gives the framer two
checkers, the qualified checker for
header-like payload words that follow a word with bits 63:32 zero and the
plain checker for the others, an in-step state in which both are idle, and
a pass-over bit for each checker from a 16-bit shift register (Canary-TSA
specification, section 3.2). The change was reviewed against the
specification, the interface document, the RTL and the reference model. The
review compared the RTL of the framer and both checkers in an Icarus bench
with the model on 1,230 random streams of about 609,000 words in all, with
gaps in the port, random room at the queues and zero to three core resets
in each, and found no difference in the order of discards, drops, commits
and written words. It ran the model's sweeps of nested fragments, failing
trailers and valid trailers of header form, and its own streams for the
bounds. It did not run the testbench, a netlist or the scan chains. The
findings are listed below, with the RTL and model of the first review
version. Findings N3 and N4 were mended, and the comparison with the model
was run again on the mended RTL (300 streams, no difference).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Slice 5 of 3 words has its trailer corrupted to a header of count 1,
       and slice 7 carries a whole 1-word fragment of slice 99 in payload
       words 2 to 4. The held trailer takes slice 7's header as its payload,
       the hunt takes the inner header, and slice 99 is stored while slice 7
       is lost.
     - serious
     - A failing trailer in step is now the trailer of its fragment and is
       not held. Out of step, a whole fragment inside a payload can still
       be stored, since no framer can tell it from a true one. Section 3.2
       states it.
     - reference model sweep of failing trailers of mixed lengths
   * - N2
     - The same stream with slice 5's trailer a plain failing word: the
       framer takes slice 7 out of step, a checker follows the inner
       fragment and passes, and slice 7 is dropped.
     - moderate
     - None. Section 3.2 states that out of step, also after a failing
       trailer, a fragment holding a whole fragment can be dropped.
     - none (open item)
   * - N3
     - Mixed runs of failing trailers with fragments of mixed lengths lose
       more than the failing fragments and the next one. 540 of 2,000
       random streams did, and a pass-over bit left from an earlier failure
       let a true header go by.
     - moderate
     - A failing trailer in step is not held, and both pass-over settings
       are cleared whenever the framer enters step. The loss is stated for
       failing trailers after a passing one, and for longer runs as a
       measured figure (at most 10 good fragments of 24 beyond the failing
       ones, release 1.3 21).
     - reference model sweep of failing trailers, one length and mixed
       lengths
   * - N4
     - A core reset at payload word 1 of a 20-word fragment that holds a
       header-like word of count 51, the value 48 after a word with bits
       63:32 zero, and a header-like word of count 59, followed by 2-word
       fragments: slices 2 to 9 are lost. The qualified checker holds the
       value 48 and the plain checker the count 59, so no checker takes the
       true headers.
     - moderate
     - First version: a qualified candidate replaced an unqualified one
       of the plain checker, and a pass-over bit, which left streams
       without recovery where such words follow words with bits 63:32 zero
       (values of 1 to 64 among them). Now (section 8): small values make
       only weak candidates, which a strong one, such as the true header,
       replaces at the qualified checker, and the plain checker's draws
       bound the loss for any payload; the case loses the cut fragment and
       the next one.
     - reference model sweeps ``--zero-upper``, ``--small`` and ``--dense``,
       which find no stream without recovery (specification, section
       19.2); ``test=review2``
   * - N5
     - Section 3.2 held placeholders for its bounds, section 19.2 described
       one checker, and entry F3 cited a rule on payloads that the change
       deletes.
     - minor
     - Brought up to date.
     - this document and the specification
   * - N6
     - The rule that the first word after a core reset is qualified never
       acts, because that word is taken as a header or discarded.
     - minor
     - The clause is removed from section 3.2.
     - none needed

8 Framer recovery of release 1.4
================================

Payloads of small values, 64-bit words of 1 to 64, made every payload word a
qualified candidate in the first version (section 7), and a port could stop
storing for good after a core reset. Release 1.4 now marks a qualified
candidate strong when the word before it has bits 31:16 not zero, as a
trailer has unless its CRC's upper half is zero, lets a strong candidate
replace a weak one at the qualified checker, makes the plain checker take
candidates on a draw of one in 64 from a 16-bit shift register, and lets the
qualified checker draw one in two from its second failing trailer on a
strong candidate (Canary-TSA specification, section 3.2). The review below
was made on an intermediate version, commit 020fa33, in which a candidate
was qualified only after a word with bits 63:32 zero and bits 31:16 not
zero and the qualified checker drew after its first failing trailer. It
was made against the requirements, the specification, the RTL and the
reference model. It compared the RTL of the port register, skid buffer,
framer and both checkers in an Icarus bench with the model on 300 random
streams of 793,492 words, with gaps of 30 to 100% in the port, 20 to 100%
of queue room and zero to three core resets in each, and found no
difference; with the register moved six places instead of seven the bench
found 23 mismatching segments. It ran the model's sweeps with valid and
failing trailers of header form and of small values, 3,000 random streams
with a reset and a corrupted count, 600 streams of 32-bit values, and its
own cases. It did not run the other sweeps, the testbench, a netlist or the
scan chains, and it did not review commit 81f9a2c, which section 9 reviews. Its
findings and their fixes follow; the fixes were checked on the model's
sweeps and by the Icarus comparison of RTL and model on 900 more streams
(specification, section 19.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A trailer whose CRC has bits 31:16 zero, every trailer of header form
       among them, left the true header after it unqualified. Payloads of
       20 words of 0 to 64 with one such trailer lost three fragments after
       a reset at 17 of 21 entry words; with 1-word payloads and every
       trailer of the valid form 1, the first stored slice was the 64th in
       the median and the 112th at worst. The valid-trailer and
       failing-trailer sweeps failed (up to 867 words, 2,720 runs).
     - moderate
     - A candidate is qualified after any word with bits 63:32 zero again,
       strong where that word's bits 31:16 are not zero and weak where they
       are zero; a strong candidate replaces a weak one at the qualified
       checker. Where both a trailer of header form and small payload
       values meet, only the plain checker's bound holds (section 3.2).
     - reference model sweeps ``--trailer valid``, ``--trailer failing``,
       ``--several --trailer valid``, ``--small``
   * - R2
     - A core reset inside slice 1 and one CRC error in slice 2, payloads
       of 0 to 64: the qualified checker took slice 2's header, failed and
       drew, and slices 3 to 6 were lost; up to 12 good fragments beyond
       the failing one over 1,885 entries. Section 3.2's sentence that a
       run of CRC errors leaves no state behind was false.
     - moderate
     - The qualified checker draws only from its second failing trailer on
       a strong candidate since the checkers were last freed. Section 3.2
       states it.
     - ``test=review2`` (the bench's reference follows the rule); no sweep
       of its own
   * - R3
     - The probability argument did not say that a corrupted count in step
       hides the true headers in its false count, that a header found costs
       its own fragment, that the draws are a fixed sequence from the core
       reset (a stream of 3,000 fragments built so that each next header
       misses a plain draw stored nothing in the model or the RTL, and
       stored from word 504, 1,373 or 2,714 when entered 1 to 3 words
       later), and it rounded 1/178.1 and the counts of counted headers.
     - minor
     - Section 3.2 states each of these and gives 1/178.1 and 124, 1,234
       and 2,467 counted headers.
     - none needed
   * - R4
     - Section 3.2 kept the old condition in two places, the claim that the
       bounds hold whether or not a trailer reads as a header, values of 1
       to 64 as the example of the unbounded case, and did not say on which
       side of step the register moves.
     - moderate
     - Section 3.2 rewritten for the final rules.
     - this document and the specification
   * - R5
     - Section 19.2 gave the first version's figures, and two sweeps failed
       on the intermediate version.
     - moderate
     - Every sweep was run again on the final model, with ``--small`` and
       ``--dense`` added; section 19.2 gives the figures.
     - specification, section 19.2
   * - R6
     - The sweep failed a corrupted count only where the stream never
       stored again, and a reset only by fragments, not by the 131 words.
     - minor
     - Bounded streams now fail beyond 131 words after a reset and 132
       after a corrupted header (fragments of one length).
     - reference model sweeps
   * - R7
     - The checker's comment on replacement did not hold in the
       intermediate version, and the model called the draw register the
       plain checker's pass-over register.
     - minor
     - Replacement holds again in the final version; the model's comment
       is mended.
     - none needed

9 Framer recovery, review of commit 81f9a2c
============================================

Commit 81f9a2c holds the fixes of section 8. It was reviewed against the
requirements, the specification, the RTL and the reference model. The
review ran its own cases on the model at every entry word for payloads of
8, 20, 40 and 62 words, compared the RTL with the model in the Icarus bench
on those cases with a core reset and random gaps and back-pressure (no
difference) and on 120 random streams of 56,693 words (no difference), and
checked the draw register (period 65,535 at seven places a word, bits 5:0
zero on 1.561% of words, at most 425 words without a draw). It did not run
the project's sweeps, the testbench, a netlist or the scan chains, and it
did not review commit f7bf60b, which mends S3. After the mend, the review's
cases were run again on the model of f7bf60b: the stream of S3 stores again
at every entry, at worst 8,815 words after it (payloads of 40 words), and
S2 at worst 11,959 words after it (62 words).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Payloads of values 0 to 64, the cut fragment's last payload words
       chosen so that its CRC has bits 31:16 zero and bits 15:0 above 64:
       the next true header is weak and cannot replace the qualified
       checker's weak candidate, so the fragment after it is lost too; the
       first stored header came up to 189 words after the release (payloads
       of 64 words) against the bound of 131.
     - moderate
     - Section 3.2 states that the first bound needs the true headers after
       the event to be strong, gives the rate (one fragment in 65,536) and
       the figure of 189 words.
     - none (open item)
   * - S2
     - Every trailer forced to the header-like value 9, payload word 8 with
       bits 63:32 zero and bits 31:16 not zero, payload word 2 a header of
       count 9: each trailer is a strong false candidate, the true headers
       are weak, and only the plain checker finds one (2,725 words after
       the entry with 20-word payloads, 11,959 with 62).
     - moderate
     - Section 3.2's condition for the first bound now counts every word
       that reads as a header, trailers of header form included; such
       streams fall under the bound for every payload.
     - the review's cases (outside the repository)
   * - S3
     - Every trailer forced to 0x1234, payload word 2 a header of count 9,
       payload word 5 a strong candidate of count 4 after a word with bits
       63:32 zero and bits 31:16 not zero: the qualified checker takes each
       true header on its own failing trailer word and loses it to the next
       word 5, and the plain checker, which took only candidates that the
       qualified one left, never sees one. Nothing was stored in 400
       fragments at any entry, in the RTL and the model.
     - serious
     - Commit f7bf60b: the plain checker takes any candidate on its draw,
       also one that the qualified checker takes, so the probability
       argument of section 3.2 holds.
     - ``test=review2`` (the forced-trailer stream), the review's cases
   * - S4
     - Section 19.2 named commit 81f9a2c's model for figures that the
       sweep script of a later commit gave.
     - minor
     - Section 19.2 names the model and sweep script of its run.
     - none needed
   * - S5
     - "A candidate on a failing trailer's own word" could be read as the
       framer's trailer.
     - minor
     - Section 3.2 says "on the word of its own failing trailer".
     - none needed
