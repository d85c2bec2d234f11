# Canary-TSA

Canary-TSA is the time-slice aggregation switch of a detector readout
concentrator, in IHP SG13G2 at 115 MHz. Four ingress ports on the west edge
take framed time-slice fragments, check their CRC-32, map each slice to one of
four destinations and queue it in SRAM. A matcher at the top level schedules
whole fragments as bursts over a 4x4 crossbar to four egress ports on the east
edge, which reframe them with a fresh CRC-32. A 128-bit monitor snapshot bus
passes through the outline in exactly three cycles, and an APB slave on the
north edge reaches the map tables and counters.

The design has two levels: the hardened ingress partition `tsa_ingress`,
placed four times (`u_ingress0` to `u_ingress3`, four 512x32 two-port SRAM
macros each), and the top `canary_tsa`.

![canary_tsa, routed top with the four partitions, run 39](runs/39_canary_tsa_route.png)

## Release 1.5

Release 1.5 is commit c32790d, which records run 39's figures in
`runs/signoff.csv` (run record 39); its flow, RTL and constraints are those
of commit b20724c, which run 39 built with `make signoff
SIGNOFF_FLAGS=--record` from a clean clone with an empty build folder,
beside the locked limits, and then judged with `signoff run --release` at
each level. `make signoff` ended with exit status 0. Both levels end in
**SIGNOFF PASS** in both runs (partition 29 and 30 checks passed, top 30
and 31), nothing pending, and flat timing, the scan flush, the latency
bench, the four-state check, the floorplan check and the strict antenna
probe pass on the final databases, layouts and netlists. Its figures are in
the table below and in `runs/signoff.csv`.

Release 1.5 is release 1.4's RTL, constraints and floorplan with one change
to the layout flow:

- Antenna repair (flow/kit.tcl, `set_antenna_check_margin`): the route,
  finish, ECO and touch-up stages judge routed nets against the antenna
  ratios of the kit's technology view less 10%, so their antenna rounds
  add a diode wherever a gate comes within 10% of a limit on OpenROAD's
  reading. OpenROAD's checker and the kit's antenna deck measure a gate's
  metal a little apart (0.4% on the gate that release 1.4's layout left at
  200.6 against 200 in the strict deck). `scripts/trials/antenna_margin.tcl`
  runs these rounds by hand on a routed top database outside the build
  and CI; run record 39 gives its trial at commit 3ad1d3f on release 1.4's
  top.

Release 1.4 changed the framer of each ingress port (specification, section
3.2) so that a port that keeps sending after a lost fragment boundary (a
core reset in mid-fragment, a corrupted count) stores again within a bound
that the specification states for every payload, and so that a fragment in
step is stored whatever its payload holds. Ports, outline, pin positions,
port budgets, bus latencies and goals are those of release 1.3.

What release 1.4 changed, and release 1.5 holds:

- Framer: two checkers beside it, each a CRC register that follows one
  header-like payload word (a candidate) and checks the word after its
  count as a trailer. Both are idle while the framer is in step. The
  qualified checker takes candidates after a word with bits 63:32 zero, as
  a true header follows a trailer; a strong one (that word's bits 31:16 not
  zero, as in a trailer's CRC) replaces a weak one, so small payload values
  such as counts or 16-bit samples cannot keep the true header out. From
  its second failing trailer on strong candidates it takes one on a draw of
  one in two. The plain checker takes any candidate on a draw of one in 64
  from a 16-bit shift register that moves only out of step.
- Bounds on the reference model: where no header-like payload word follows
  a word with bits 63:32 zero and bits 31:16 not zero, a core reset loses
  the cut fragment and at most the next one (first stored header at most
  131 words after the release) and a corrupted count the fragments that
  begin less than 196 words after its header (132 with fragments of one
  length), payloads of small values included. With any payload, each true
  header after the framer leaves step is found with probability at least
  1/178.1 whatever came before (the plain checker's draws taken as fair
  coins): half of all cases store again within 16,300 words and all but
  one in a million within 323,200. The model's sweeps of streams made to
  defeat the qualified checker stored again within 34,118 words (section
  19.2).
- Power: the checkers' word inputs are held at zero in step, which took
  0.27 mW out of the partition's framer (run record 34).
- Testbench: `test=review2` and `test=reset_core` hold the cases of payloads
  1, 26, 53, 60, 41 cut by core resets on each port and entered at payload
  words 1 to 3, of small values new in each fragment and of 16-bit values,
  of two header-like payload words, of whole fragments in payloads and of
  one failing fragment after a core reset; each fails on an RTL without the
  mend that it covers (release 1.3, commit 18a1efb, or a copy that draws
  after the first failing trailer).
- Clock tree stage (flow/cts.tcl): a late gated group behind a delay buffer
  that an SRAM clock path keeps takes its gate's clock from ahead of that
  buffer only where that lands it within one pad of the window, and the
  pads aim higher only if they converge to a spread within 20 ps of the
  stage's stop (run record 34). Where lifted gates or a removed delay
  buffer's loads would put more than 8 loads on a clock net, they move
  behind copies of the net's driver, and the stage stops if any clock net
  holds more than 8 loads after the balance. Every register and gate clock
  pin over the leaf slew is found before any moves, and goes to a sibling
  leaf within the cluster diameter or to a leaf of its own (run records 36
  and 38). Flow stages run on 8 threads.
- Touch-up (flow/touchup.tcl): a signal net within 5% of a Liberty slew
  limit on the ECO's extraction scaled by 1.05 steps its driver up one size
  or, where the kit has no larger size, takes a buffer beside the driver
  (run record 36).
- Floorplan check: the outline is judged with the cell area of RTL freeze
  that fixed it (0.516 of the free core); the present RTL's is reported.

## Earlier releases

Each release stays buildable from its commit with `make signoff`. The run
records hold their figures and the runs that came before them.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.4 | 50b8df0 (flow of 068e6f2) | 38 | framer recovery with two checkers and draws, clock tree fanout copies and slew moves, touch-up slew margin; not signed off: `make signoff` failed the strict antenna probe (one top gate at 200.6 against 200) |
| 1.3 | 1ab403b | 31 | framer checker and APB bridge arming, antenna diodes at SRAM inputs |
| 1.2 | 741032e | 27 | clock balance, partition-edge antenna diodes, spare cells, budgets of mode `shift`, hand-off views per mode |
| 1.1 | 7d23515 | 23 | power and area recovery: clock tree sizes, snapshot trunks, fewer partition ports |
| 1.0 | 945ca1e | 18 | first signed-off release |

## Targets and results

The table gives the measured results of release 1.5, the release that this
checkout hands over, from run 39 (flow of commit b20724c) and its recorded
figures in `runs/signoff.csv`.

| Target | Limit | Release 1.5, run 39 |
|---|---|---|
| Block power, workload, typical | at most 104.9 mW | **103.78 mW**, partition 18.20 mW each |
| Cell area | top at most 506,900 um2, partition at most 508,000 um2 | top 486,012 um2, partition 507,096 um2 |
| Core clock 115 MHz, setup at slow (0.3 ns uncertainty) | WNS >= 0 | top +0.344 ns, partition +0.379 ns at sign-off; flat +0.345 ns |
| Hold at fast (50 ps uncertainty) | >= 0 | top +0.029 ns, partition +0.048 ns at sign-off; flat +0.029 ns |
| Hold, flat across both levels, slow and typical | >= 0 | +0.046 ns at slow, +0.033 ns at typical |
| Modes `func` and `shift`, APB 50 MHz asynchronous, shift 25 MHz, full scan and clock gating | met | every sign-off timing, crossing and constraint check passes in both modes; flat timing passes in both; the partition's 4 chains (1,137 to 1,138 flops, 4,549 scan flops) and the top's 20 (3,378 scan flops) flushed |
| Port delays: ingress and egress 3.5 ns, snapshot 3.9 ns, APB 10 ns | met | in the SDC of each mode; slack, sdc and constrained pass |
| Port register skew, every corner | 0.5 ns | top 0.195 ns, partition 0.177 ns |
| Clock slew at typical | 150 ps | top 81.1 ps, partition 130.4 ps |
| Aggregate throughput, workload | >= 3.6 words/cycle | 3.833 (bench at both levels) |
| Uncontended grant loop | <= 8 cycles | 4 to 5 on RTL and final netlists |
| Data path, grant to egress | <= 10 cycles | 7, and 8 with a start delay, on RTL and final netlists |
| Snapshot bus | exactly 3 cycles | 3 on RTL and final netlists |
| Partition starting utilization | 52% | 51.6% of the free core at RTL freeze, which fixed the outline (54.1% with the present RTL) |
| Channels between partitions | <= 60 um | 49.14 um |
| Outline | about 1.6 : 1, frozen | 3,544.32 x 2,109.24 um (1.68 : 1) |
| Static IR drop per rail | 3%, 1.5% a level | partition 0.107%, top 0.434% |
| Size | about 79,000 placed cells, 16 SRAMs | 16 macros; synthesized cells 23,107 at the top and 18,144 a partition |
| DRC and LVS | clean | clean at both levels |
| Antennas | kit's rules | sign-off's antenna check passes at both levels; the project's strict probe finds 0 violations in the top's merged layout |

## Open items and known weaknesses

- The antenna repair follows OpenROAD's checker with a 10% margin on the
  kit's ratios; the kit's deck and OpenROAD measured one gate 0.4% apart
  (run 38). A gate whose two readings differed by more than the margin
  would be left to the strict antenna probe in `make signoff`, which
  judges the top's merged layout only after the last stage.
- The top's hold slack at sign-off is thin: +0.029 ns at fast in release
  1.5 (run 39; release 1.3: +0.010 ns), partition +0.048 ns, flat hold at
  fast +0.029 ns. Three snapshot flops drive
  95 to 100% of their capacitance limit, which the touch-up reports and
  leaves (run record 30).
- The bridge relies on `pclk` running at 50 MHz while `rst_n` can change
  (design review, F1). With `pclk` stopped, a second short core reset can
  make the core side arm on the first reset's flag, and a write is then
  performed while it ends with PSLVERR. A return-to-zero arming handshake
  would lift the rule and was not built, and the testbench runs `pclk`
  freely.
- The framer's bound for every payload is a probability: the plain
  checker's draws are a fixed sequence from each core reset, so a given
  stream entered at a given word always gives the same result, and a
  payload built to match that sequence can keep a port from storing while
  it lasts (design review, R3: 3,000 fragments built so stored nothing).
  Where header-like payload words follow words with bits 63:32 zero and
  bits 31:16 not zero (32-bit values in 64-bit words), recovery took up to
  34,118 words in the model's sweeps (specification, section 19.2). No
  fixed bound can hold for every payload with a fixed number of CRC
  registers (section 3.2). Out of step, a whole fragment with a good CRC
  inside a payload can be stored as a fragment of its own, and the
  fragment that holds it dropped (design review, N1 and N2).
- The framer's last change, commit f7bf60b (the plain checker draws on
  every candidate), was not reviewed by itself: the reviews of the design
  review's sections 8 and 9 covered commits 020fa33 and 81f9a2c, and the
  mend was checked on the model's sweeps, the Icarus comparison of RTL and
  model, the review's own cases and the testbench. Section 3.2's first
  bound needs strong true headers: after a trailer whose CRC has its upper
  half zero (one fragment in 65,536), small payload values can cost one
  fragment more (design review, S1).
- The short core resets of `test=reset_core` start 0.05 ns after a `pclk`
  edge: in the time step of a `pclk` edge Verilator missed the
  asynchronous reset of the flattened design that mutants and gate runs
  simulate.
- Two partition budget figures are used beyond their budget in run 27's
  flat timing: the hold of `ig_data` and `ig_valid` at fast (-0.041 ns
  used, slack +0.244 ns), in modes `func` and `shift`. Three attempts
  missed it: a partition minimum of -0.10 ns at every port and one only at
  the die pin inputs and outputs (run record 25), and delay cells on the
  top's side (run record 27), which held the data outputs. The top's side of
  these paths is one input buffer, and the pins of `u_ingress2` and
  `u_ingress3` have about 0.2 ns of setup room at slow against 0.04 ns of
  hold needed at fast. Every cell of the kit delays about three times as
  much at slow as at fast, so a cell that holds the one breaks the other.
  The figure comes from the plan, whose die pin window counts from one
  reference register while the copies' means differ by 0.06 ns at fast
  (specification, section 14).
- The partition's registers spread over 0.486 ns at slow in run 27, 14 ps
  within the 0.5 ns aim. Its earliest group is the bank 1 read capture of
  `u_burst_read` and its latest the posted request slots, whose branch
  wires extract differently from the clock tree stage's estimate. At the
  top the partitions' means lie 0.09 to 0.19 ns ahead of the top's, for the
  same reason, where the stage put them within 0.05 ns on estimated wires
  (design review, W4). No script holds either figure to a limit.
- The partition views are written for the top's clock slew at the
  partition pin as measured on release 1.1 (0.19 ns at slow). Run 27's top
  gives 0.164 to 0.168 ns; no stage compares the two (design review, W3).
- Flat hold of the snapshot inputs rests on their touch-up delay cells
  (about +0.005 ns without them at fast, run 24).
- The top's electrical margins are thin on the crossbar bus: several
  `bus_data` nets are driven by an `sg13g2_nand4_1`, the kit's only size,
  over up to 300 um to one egress register. Sign-off read 6.2% more slew
  than the ECO's extraction on such a net in run 37 (2.564 against 2.415
  ns at slow, limit 2.507 ns). The touch-up buffers nets that come within
  5% of the limit on that extraction scaled by 1.05 (none in run 39, whose
  slowest signal pin at sign-off is `u_egress0.in_data[42]_reg/D` at 2.335
  ns); a net between about 2.36 and 2.39 ns on that extraction would escape
  that margin and still fail at sign-off.
- The top's timing models give a rising `max_clock_tree_path` of `clk`
  that stops at the partition clock pins at slow (run 27; at slow and
  typical in run 26), and the cause in the model writer is not found; the
  integration notes (section 4.2) give the block's insertion from the clock
  insertion files instead.
- The ECO's setup repair has had no miss to mend in a release build. The
  one time it had, in run 25's trial A, it stopped on `GRT-0703` (no routed
  segment at a pin) after the ECO's hold repair.
- Two mutants of the top survive the sign-off bench. A bit of a 2^23
  counter is shown only by the four-minute run `tests/long_counter/run.sh`
  (a `make test` step), and a reservation count bit above its saturation at 8
  cannot change an output (argued in the specification, section 19.4).
- The run that kills the lost reset of `u_framer.event_crc_drop`
  (`test=reset_crc`) drives `test_mode` during the run, because that reset
  shows only through the test-mode reset bypass.
- The assertion bench (`tests/assert/run.sh`) runs on the RTL only.
- Clock gates on the top's registers that load on an enable were weighed
  (at most about 2 mW) and not taken (specification, section 18.3).
- The closing ECO reroutes every net that it touches, which moves hold by up
  to 0.07 ns on neighbouring paths (runs 13 and 14) and raised an SRAM
  address slew by 0.14 ns in run 24; the touch-up stage mends a few misses
  with one cell each (one in run 27's partition).
- `scan_out` is unknown after reset on chain 16, which ends on a register
  without a functional reset; the four-state check counts it but does not
  judge it.
- The partition's spare flops are clocked and on the scan chains. Where the
  clock tree builder leaves a spare flop or register far from its buffer,
  the clock tree stage gives it a leaf of its own; the partition's slowest
  clock pin is 130.4 ps at typical in run 39, against 150 ps.

## Hand-off views

`make handoff` writes the set for chip integration from the databases that
sign-off reads, and runs no layout stage; `make signoff` ends with it.
`build/canary_tsa/handoff/` comes from `9_touchup.odb`, `touchup.gds` and its
extraction, and `build/tsa_ingress/handoff/` from `9_touchup.odb`,
`touchup.gds` and its extraction (release 1.1: `8_eco.odb`). Each holds the
GDS (the top's with the four partitions' layouts), the LEF abstract (the
partition's with antenna figures from commit 7ce0c8f on), Liberty of
mode `func` (`LEVEL_CORNER.lib`) and
of mode `shift` (`LEVEL_shift_CORNER.lib`) at slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C), the final netlist, SPEF at the same
three corners, the SDC of modes `func` and `shift`, the mean clock
insertion of each corner (`LEVEL_CORNER_clock.txt`) and `checksums.md5`.
Run 39 wrote release 1.5's sets, run 38 those of release 1.4, run 31 those of release 1.3, run 27 those of release 1.2, run 23 those of release 1.1, which have no
`shift` Liberty, and run 17 those of release 1.0. The integration notes are
in `doc/integration.rst`; their figures are release 1.2's (run 27) and were
not renewed for releases 1.3 to 1.5.

## RTL freeze

The RTL is frozen as of commit 05bb047. The outline that it gives at 52%
partition utilization is derived in the specification, section 12.2.1:
partition core 3,084.96 x 480.06 um, partition die 3,094.56 x 487.62 um,
three channels of 49.14 um, a top strip of 399.84 um and a top die of
3,544.32 x 2,109.24 um. Later RTL changes need a reason from a report, a
review or a failing test, named in their commit. Commit 46297c4 took `cfg_wdata[31:3]`
off the partition ports for release 1.1, for the reason of their `[[allow]]`
entries: no partition reads them. Commits a08e8b9, e1abe97 and 44dc3bf mend
the framer and the APB bridge for the faults that the testbench's cases
show, and commit efc44ed keeps the frozen outline while the cell area
moves. For release 1.4, commits c89a852, df5f158, 31f0703, fab5499,
020fa33, 81f9a2c and f7bf60b change the framer for the recovery cases of
the testbench and the design review (sections 7 to 9).

## Building and testing

The project needs the installed IHP SG13G2 kit, Yosys, OpenROAD, KLayout,
Verilator, Icarus Verilog and the `signoff` command, which is the project's
sign-off and judges every level. `build/` holds all results.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it, about 9 minutes): bench, mutants and coverage at both levels, the partition flow through placement with its gate, `signoff --early` on both levels, the floorplan and scan check, the latency bench and the four-state reset check on the RTL, the assertion bench, the long counter run and the APB reset bench |
| `make tsa_ingress-place` | one stage of one level (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `final`, `eco`, `views`; the top also `touchup`) |
| `make canary_tsa` | the top with its views, after the partition |
| `make signoff` | every level from a clean checkout to GDS with its closing ECO and touch-up, `signoff run` on each (the partition's while the top is built; `SIGNOFF_FLAGS=--record` records the figures), the project's own checks on the final databases and netlists (scan flush, latency bench, four-state check, flat timing, floorplan check), the clock arrival table, the power breakdown of each level and the hand-off views; 2 hours 10 minutes on 15 cores for release 1.5 (run 39) |
| `make handoff` | the hand-off views of both levels from their signed-off databases |
| `python3 model/throughput.py` | the reference model's throughput figures |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbench `tsa_tb` |
| `tests/` | latency bench, four-state reset check, scan flush, assertion bench, long counter run, APB reset bench, test inputs in `tests/cases/` |
| `model/` | Python reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | floorplan and scan check, flat timing, clock arrival table, power breakdown, IR feed points, strict antenna probe; `scripts/trials/` holds trials run by hand, outside the build and CI |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
