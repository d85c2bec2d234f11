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

![canary_tsa, routed top with the four partitions, run 23](runs/23_canary_tsa_route.png)

## Toward release 1.2

Release 1.2 hardens the block for hand-off: clock trees balanced with their
final buffers, antenna protection across the partition edge, spare cells,
partition budgets that hold in flat timing, and timing models of both modes.
It is not built yet. Run 24 (commit 3990938) was the first whole `make
signoff` with these changes, from a clean clone beside the locked limits. It
is not signed off: the partition failed one electrical item and the top
failed `levels` through it (run record 24). Both faults found in run 24 are
mended by later commits, each tried on run 24's databases but not yet in a
whole run.

- Clock trees: the clock tree stage balances the registers again after the
  leaf sizes are set, removing the builder's delay buffers ahead of late
  groups and padding early ones, and at the top it meets each partition pin
  with the partition's mean register insertion (specification, section
  15.1). In run 24 the partition's registers spread over 0.485 ns at slow
  (release 1.1: 0.880 ns) and the top's over 0.284 ns (0.580 ns), the
  partitions' means lie 0.07 to 0.17 ns ahead of the top's (0.73 to
  0.77 ns), and hold cells fell from 540 to 455 in the partition and from
  1,088 to 307 at the top.
- Antenna: each partition input pin has its own diode inside the partition,
  and the partition's abstract gives each pin's gate and diffusion areas
  (specification, section 12.7). `scripts/antenna_probe.sh` reads the kit's
  antenna deck without its credit for a diffusion joined only through a
  higher metal, and `make signoff` runs it on the top's merged layout. In run
  24 it found no gate over the ratio at a partition input. One ECO hold cell
  on a partition output net stood at 352.2, which commit 050bca1 mends with
  a diode beside every cell that the ECO or touch-up adds on such a net. With
  that commit's ECO and touch-up rerun on run 24's routed top, the probe
  found no gate over the ratio (run record 24).
- Spare cells: 23 groups in the partition and 28 at the top, 1% of each
  level's cells (specification, section 12.6; integration notes, section 9).
- Budgets: the shift-mode figures of the partition's scan and ingress ports
  count the route from the die pins (12.5 and 10.5 ns). In run 24's flat
  timing four figures still exceed their budget, all hold at fast with
  positive slack (below).
- Views: the hand-off sets hold Liberty of modes `func` and `shift` at each
  corner, the partition's views are written with the clock slew that the top
  gives at its pin, and no timing model counts a clock port driver.
- Run 24's faults: an SRAM address pin of the partition 0.048 ns over its
  slew limit after the ECO's reroute, mended by a partition touch-up stage
  that also repairs slew misses (commit 85151f5, 0.081 ns on run 24's
  database), and the ECO hold cell above. The power-by-group script stopped
  on the spare cells' open outputs (commit dd2e910).

On run 24 the block takes 102.25 mW (goal at most 104.9 mW), and the cell
area is 477,389 um2 at the top and 484,111 um2 in the partition, under
release 1.0's 506,816 and 507,967 um2.

## Release 1.1

Release 1.1 is commit 7d23515, built and judged by run 23. It takes power
and area out of the block without giving up a target of release 1.0. Run 23
built every level with `make signoff SIGNOFF_FLAGS=--record` from a clean
clone with an empty build folder, placed beside the locked limits so that
the check `lock` is judged, and then ran `signoff run --release` on each
level of the same build. Both levels end in **SIGNOFF PASS** with the new
goals (partition 29 checks, top 30), and the release check passes at the
partition (30 checks) and at the top (31 checks). Flat timing across both
levels passes in both modes at slow, typical and fast, and the scan flush of
all 20 chains, the latency bench on the final netlists, the four-state reset
check and the floorplan check (21 of 21) pass. Nothing stands in
`signoff/pending`. `runs/signoff.csv` holds run 23's recorded figures.
Commits after 7d23515 change documents and run records only.

On the throughput workload at typical the block takes 101.72 mW against
116.54 mW in release 1.0 (goal at most 104.9 mW), and the cell area falls to
485,916 um2 at the top and 481,108 um2 in the partition (release 1.0:
506,816 and 507,967 um2). The cuts, each weighed at the clock tree stage
before a whole run, are in the specification, section 18.3:

- Clock trees at both levels: branches `sg13g2_buf_8` and leaves
  `sg13g2_buf_4` in place of `sg13g2_buf_16` at every level, each buffer
  judged by the estimated slew at its register and gate clock pins; the
  top's drivers of the partition clock pins keep `sg13g2_buf_16`. The kit's
  fanout limit of 8 binds clock nets too, so clusters stay at 8 sinks.
- Snapshot trunks rooted behind the first buffer of the top's tree, so a
  partition's insertion delay no longer moves them (design review, C2).
- `cfg_wdata[31:3]` off the partition ports, which never read them.

Two release candidates came before it (runs 21 and 22). Each found faults
that a later commit mends (design review, V5 and V6):

| Run | Commit | Result |
|---|---|---|
| 21 | 3b46320 | partition clock slew 180 ps at one register that hangs from a branch net; fixed by ab807d7 |
| 21 | 3b46320 | flat hold 0.069 ns short on the snapshot inputs; fixed by 9303e51 |
| 22 | 9303e51 | both levels pass sign-off and the release check, flat hold 0.497 ns short on `scan_in[16]` and 0.023 ns on `scan_in[18]`; fixed by 7d23515 |

The smaller clock leaves spread the partition's registers, so the
partitions' mean clock arrival lies about 0.75 ns ahead of the top's at slow,
and flat timing takes a partition register as the port budgets' reference.
The touch-up therefore delays the snapshot inputs and the top's core-clock
scan inputs by cells sized for that reference (run record 23).

## Release 1.0

Release 1.0 is commit 945ca1e, built and judged by run 18: every level built
from a clean clone with an empty build folder (`make signoff`), then the
sign-off command with its release bars on each level and the project's own
checks on the final databases and netlists. Both levels end in **SIGNOFF
PASS** (partition 29 checks, top 30). Flat timing across both levels passes
in both modes at slow, typical and fast, and the scan flush of all 20 chains,
the latency bench on the final netlists, the four-state reset check and the
floorplan check pass. Nothing stands in `signoff/pending`.

Run 17 (commit 6505b55) was the first clean rebuild with the new clock
trunks. It signed both levels off, with the release bars too, but flat
timing missed hold by 0.006 ns at slow on one snapshot input; the touch-up
of commit 945ca1e puts a delay cell ahead of every snapshot input, and run 18
is that rebuild. `make signoff` of run 18 was started with
`SIGNOFF_FLAGS="--record --release"`, which the sign-off command refuses,
so its sign-off runs and own checks were run by hand on the same build with
the commands that `make signoff` uses (run record 18). Commits up to
3c15402 change documents and run records only.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, with
the commit of each run. `runs/signoff.csv` holds the figures that run 23's
sign-off recorded. Release 1.0's figures (run 18) stand beside those of
release 1.1 (run 23).

| Target | Limit | Release 1.1, run 23 (7d23515) | Release 1.0, run 18 (945ca1e) |
|---|---|---|---|
| Block power, workload, typical | at most 104.9 mW | **101.72 mW**: top's own cells 31.43 mW, partition 17.57 mW each | 116.54 mW: 36.18 and 20.09 mW |
| Cell area | top at most 506,900 um2, partition at most 508,000 um2 | top 485,916 um2, partition 481,108 um2 | 506,816 and 507,967 um2 |
| Core clock 115 MHz, setup at slow (0.3 ns uncertainty) | WNS >= 0 | top +0.918 ns, partition +0.257 ns at sign-off; flat +0.257 ns | +0.818, +0.321; flat +0.321 ns |
| Hold at fast (50 ps uncertainty) | >= 0 | top +0.051 ns, partition +0.051 ns at sign-off; flat +0.051 ns | +0.013, +0.007; flat +0.007 ns |
| Hold, flat across both levels, slow and typical | >= 0 | +0.143 ns at slow, +0.087 ns at typical | +0.141 and +0.042 ns |
| Modes `func` and `shift`, APB 50 MHz asynchronous, shift 25 MHz, full scan and clock gating | met | every sign-off timing, crossing and constraint check passes in both modes; flat timing passes in both; 4,426 scan flops a partition, 3,343 registers at the top, 20 chains flushed | met; 3,401 registers at the top |
| Port delays: ingress and egress 3.5 ns, snapshot 3.9 ns, APB 10 ns | met | in the SDC of each mode; slack, sdc and constrained pass | met |
| Port register skew, every corner | 0.5 ns | top 0.356 ns, partition 0.232 ns (slow) | 0.183 ns top |
| Clock slew at typical | 150 ps | 82 ps top, 120 ps partition | 82 and 93 ps |
| Aggregate throughput, workload | >= 3.6 words/cycle | 3.821 (bench at both levels); 3.815 (reference model) | 3.821 |
| Uncontended grant loop | <= 8 cycles | 4 to 5 on RTL and final netlists | 4 to 5 |
| Data path, grant to egress | <= 10 cycles | 7, and 8 with a start delay, on RTL and final netlists | 7 and 8 |
| Snapshot bus | exactly 3 cycles | 3 on RTL and final netlists | 3 |
| Partition starting utilization | 52% | 51.6% of the free core | 51.6% |
| Channels between partitions | <= 60 um | 49.14 um | 49.14 um |
| Outline | about 1.6 : 1, frozen | 3,544.32 x 2,109.24 um (1.68 : 1) | the same |
| Static IR drop per rail | 3%, 1.5% a level | partition 0.109% (VDD), top 0.426% (VSS), sum 0.535% | 0.111%, 0.492%, 0.603% |
| Size | about 79,000 placed cells, 16 SRAMs | 85,316 cells at both levels with four partitions; 16 macros | 85,374 |
| DRC and LVS | clean | clean at both levels | clean |

## Open items and known weaknesses

- Release 1.2 is not built. Run 24 failed sign-off at the partition (one
  SRAM address slew) and the strict antenna probe (one ECO hold cell). The
  mends (commits 85151f5 and 050bca1), the touch-up without the scan input
  delay cells (commit dffd4d2) and the power-by-group fix (commit dd2e910)
  were tried on run 24's databases only. The partition's touch-up stage
  is new.
- Four partition budget figures are used beyond their budget in run 24's
  flat timing, all hold at fast with positive slack: `ig_data` and
  `ig_valid` (-0.041 ns used, slack +0.243 ns) and the data outputs
  (-0.069 ns used, slack +0.035 ns), in modes `func` and `shift`. Run 23
  exceeded six. Whether the plan's hold figure of 0 ns or the
  implementation is at fault is not yet decided (specification, section 14).
- The partition's registers spread over 0.485 ns at slow in run 24, just
  within the 0.5 ns aim. Its earliest group is the bank 1 read capture of
  `u_burst_read` (0.25 ns before the mean) and its latest the posted
  request slots (0.22 ns after), whose branch wires extract differently
  from the clock tree stage's estimate. At the top the partitions' means
  lie 0.07 to 0.17 ns ahead of the top's, for the same reason (design
  review, W4). No script holds either figure to a limit.
- The partition views are written for the top's clock slew at the
  partition pin as measured on release 1.1 (0.19 ns at slow). Run 24's top
  gives 0.171 to 0.173 ns; no stage compares the two (design review, W3).
- Flat hold of the snapshot inputs rests on their touch-up delay cells
  (about +0.005 ns without them at fast, run 24).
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
  with one cell each.
- `scan_out` is unknown after reset on chain 16, which ends on a register
  without a functional reset; the four-state check counts it but does not
  judge it.
- The partition's spare flops are clocked and on the scan chains, and one
  of them has the partition's slowest clock pin (137 ps at typical, run 24,
  against 150 ps).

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
three corners, the SDC of modes `func` and `shift`, and `checksums.md5`. Run
17 wrote release 1.0's sets, and run 23 those of release 1.1, which have no
`shift` Liberty. Run 24 wrote sets with both modes and the partition's mean
clock insertion (`tsa_ingress_CORNER_clock.txt`), but is not a release. The
integration notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen as of commit 05bb047. The outline that it gives at 52%
partition utilization is derived in the specification, section 12.2.1:
partition core 3,084.96 x 480.06 um, partition die 3,094.56 x 487.62 um,
three channels of 49.14 um, a top strip of 399.84 um and a top die of
3,544.32 x 2,109.24 um. Later RTL changes need a reason from a report, a
review or a failing test, named in their commit. Commit 46297c4 took `cfg_wdata[31:3]`
off the partition ports for release 1.1, for the reason of their `[[allow]]`
entries: no partition reads them.

## Building and testing

The project needs the installed IHP SG13G2 kit, Yosys, OpenROAD, KLayout,
Verilator, Icarus Verilog and the `signoff` command, which is the project's
sign-off and judges every level. `build/` holds all results.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it, about 7 minutes): bench, mutants and coverage at both levels, the partition flow through placement with its gate, `signoff --early` on both levels, the floorplan and scan check, the latency bench and the four-state reset check on the RTL, the assertion bench, the long counter run and the APB reset bench |
| `make tsa_ingress-place` | one stage of one level (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `final`, `eco`, `views`; the top also `touchup`) |
| `make canary_tsa` | the top with its views, after the partition |
| `make signoff` | every level from a clean checkout to GDS with its closing ECO and touch-up, `signoff run` on each (the partition's while the top is built; `SIGNOFF_FLAGS=--record` records the figures), the project's own checks on the final databases and netlists (scan flush, latency bench, four-state check, flat timing, floorplan check), the clock arrival table, the power breakdown of each level and the hand-off views; 152 minutes on 15 cores for release 1.0's rebuild, 3 hours 16 minutes for release 1.1 (run 23) |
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
| `scripts/` | floorplan and scan check, flat timing, clock arrival table, power breakdown, IR feed points |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
