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

![canary_tsa, routed top with the four partitions](runs/17_canary_tsa_release.png)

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
the commands that `make signoff` uses (run record 18). Later commits change
documents and run records only.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, with
the commit of each run. `runs/signoff.csv` holds the figures that run 17's
sign-off wrote, which run 18's release check matched. The partition of runs
17 and 18 is byte-identical to run 09's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 115 MHz, setup at slow (0.3 ns uncertainty) | WNS >= 0 | top +0.818 ns, partition +0.321 ns at sign-off; flat +0.321 ns | run 18 (945ca1e) |
| Hold at fast (50 ps uncertainty) | >= 0 | top +0.013 ns, partition +0.007 ns at sign-off; flat +0.007 ns | run 18 |
| Hold at slow, flat across both levels | >= 0 | +0.141 ns (run 17, without the snapshot input delay cells: -0.006 ns) | run 18 |
| Modes `func` and `shift`, APB 50 MHz asynchronous, shift 25 MHz, full scan and clock gating | met | every sign-off timing, crossing and constraint check passes in both modes; 4,426 scan flops a partition, 3,401 registers at the top, 20 chains flushed | run 18 |
| Port delays: ingress and egress 3.5 ns, snapshot 3.9 ns, APB 10 ns | met | in the SDC of each mode; slack, sdc and constrained pass | run 18 |
| Port register skew at the top, every corner | 0.5 ns | 0.183 ns (run 15: 1.039 ns) | run 18 |
| Clock slew at typical | 150 ps | 82 ps top, 93 ps partition (run 15: 985 ps) | run 18 |
| Aggregate throughput, workload | >= 3.6 words/cycle | 3.821 (bench at both levels); 3.815 (reference model) | run 18; `model/throughput.py` |
| Uncontended grant loop | <= 8 cycles | 4 to 5 on RTL and final netlists | run 18 |
| Data path, grant to egress | <= 10 cycles | 7, and 8 with a start delay, on RTL and final netlists | run 18 |
| Snapshot bus | exactly 3 cycles | 3 at every edge on RTL and final netlists, through core resets | run 18 |
| Partition starting utilization | 52% | 51.6% of the free core | run 18 |
| Channels between partitions | <= 60 um | 49.14 um | run 18 |
| Outline | about 1.6 : 1 | 3,544.32 x 2,109.24 um (1.68 : 1), at the frozen outline | run 18 |
| Static IR drop per rail | 3%, 1.5% a level | partition 0.111%, top 0.492% (VSS), sum 0.603% | run 18 |
| Size | about 79,000 placed cells, 16 SRAMs | 85,374 cells at both levels with four partitions; 16 macros | run 18 |
| DRC and LVS | clean | clean at both levels | run 18 |
| Power (workload, typical) | for information | top 116.54 mW, partition 20.09 mW each | run 18 |

## Open items and known weaknesses

- Six figures of the partition budgets use more than their budget in flat
  timing while every slack stays positive: the hold of the ingress inputs
  and of the east outputs at fast, and the shift-mode scan ports at slow
  (specification, section 14).
- Two mutants of the top survive the sign-off bench. A bit of a 2^23
  counter is shown only by the four-minute run `tests/long_counter/run.sh`
  (a `make test` step), and a reservation count bit above its saturation at 8
  cannot change an output (argued in the specification, section 19.4).
- The run that kills the lost reset of `u_framer.event_crc_drop`
  (`test=reset_crc`) drives `test_mode` during the run, because that reset
  shows only through the test-mode reset bypass.
- The assertion bench (`tests/assert/run.sh`) runs on the RTL only.
- The clock trunks hang from the partitions' clock net, so a partition with a
  different insertion delay needs the top's tree built again; the tap trees
  have more buffers than their 64 registers need (design review, C2 and C7).
  The stations lie up to 0.171 ns after the mean on the extraction, more than
  the tree stage's 0.10 ns stop on estimated wires.
- The closing ECO reroutes every net that it touches, which moves hold by up
  to 0.07 ns on neighbouring paths (runs 13 and 14); the touch-up stage mends
  a few misses with one delay cell each.
- `scan_out` is unknown after reset on chain 16, which ends on a register
  without a functional reset; the four-state check counts it but does not
  judge it.
- The hand-off Liberty is written in mode `func`; shift-mode timing at the
  chip needs the netlist, SPEF and shift SDC.

## Hand-off views

`make handoff` writes the set for chip integration from the databases that
sign-off reads, and runs no layout stage; `make signoff` ends with it.
`build/canary_tsa/handoff/` comes from `9_touchup.odb`, `touchup.gds` and its
extraction, and `build/tsa_ingress/handoff/` from `8_eco.odb`, `eco.gds` and
its extraction. Each holds the GDS (the top's with the four partitions'
layouts), the LEF abstract, Liberty at slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C), the final netlist, SPEF at the same three
corners, the SDC of modes `func` and `shift`, and `checksums.md5`. Run 17
wrote both sets. The integration notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen as of commit 05bb047. The outline that it gives at 52%
partition utilization is derived in the specification, section 12.2.1:
partition core 3,084.96 x 480.06 um, partition die 3,094.56 x 487.62 um,
three channels of 49.14 um, a top strip of 399.84 um and a top die of
3,544.32 x 2,109.24 um. Later RTL changes need a reason from a report, a
review or a failing test, named in their commit.

## Building and testing

The project needs the installed IHP SG13G2 kit, Yosys, OpenROAD, KLayout,
Verilator, Icarus Verilog and the `signoff` command, which is the project's
sign-off and judges every level. `build/` holds all results.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it, about 7 minutes): bench, mutants and coverage at both levels, the partition flow through placement with its gate, `signoff --early` on both levels, the floorplan and scan check, the latency bench and the four-state reset check on the RTL, the assertion bench, the long counter run and the APB reset bench |
| `make tsa_ingress-place` | one stage of one level (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `final`, `eco`, `views`; the top also `touchup`) |
| `make canary_tsa` | the top with its views, after the partition |
| `make signoff` | every level from a clean checkout to GDS with its closing ECO and touch-up, `signoff run` on each (the partition's while the top is built; `SIGNOFF_FLAGS=--record` records the figures), the project's own checks on the final databases and netlists (scan flush, latency bench, four-state check, flat timing, floorplan check), the clock arrival table and the hand-off views; about 105 minutes |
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
| `scripts/` | floorplan and scan check, flat timing, clock arrival table, IR feed points |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
