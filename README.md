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

![canary_tsa routed](runs/12_canary_tsa_route.png)

**The design is not signed off.** The partition is signed off: its whole
sign-off run ends in SIGNOFF PASS (run 09). The top is routed, with a GDS
that holds the four partitions' layouts, and its latest whole sign-off run
(run 15) ends in SIGNOFF OPEN: 28 checks pass, setup, hold, electrical, DRC,
LVS, IR, levels, equivalence and gate-level simulation among them, and one
is open, `clocks`: the port skew to the first snapshot station (1.04 ns
against 0.5) and the clock slew at three registers left in a channel. It
stands in `signoff/pending` with its cause. Flat timing across both levels
passes in both modes at every corner.

## RTL freeze

The RTL is frozen as of commit 05bb047. The outline that it gives at 52%
partition utilization is derived in the specification, section 12.2.1:
partition core 3,084.96 x 480.06 um, partition die 3,094.56 x 487.62 um,
three channels of 49.14 um, a top strip of 399.84 um and a top die of
3,544.32 x 2,109.24 um. Later RTL changes need a reason from a report, a
review or a failing test, named in their commit.

## Targets and results

Each figure names the run that made it. The records are in `runs/`, and the
commit of each run is named in its record; `runs/signoff.csv` holds the
figures that the sign-off runs wrote (partition run 09, top run 15).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 8.695 ns, WNS >= 0 | partition +0.321 ns, top +0.741 ns, at sign-off | runs 09 (commit 05bb047), 15 (commit 35334c6) |
| Hold at fast corner | >= 0 | partition +0.007 ns, top +0.022 ns, at sign-off | runs 09, 15 |
| Aggregate throughput, workload | >= 3.6 words/cycle | 3.821 (RTL bench, and the sign-off benches of both levels); 3.815 (reference model) | runs 09, 15; `model/throughput.py` |
| Uncontended grant loop | <= 8 cycles | 4 or 5 (RTL and the final netlists of both levels) | `tests/latency/run.sh`, run 15 |
| Data path, grant to egress | <= 10 cycles | 7, or 8 with a start delay (RTL); 7 on the final netlists | `tests/latency/run.sh`, run 15 |
| Snapshot bus | exactly 3 cycles | 3, every cycle, across core resets (RTL) | `test=snapshot` |
| Partition starting utilization | 52% | 51.6% of the free core | `scripts/check_floorplan.tcl`, run 04 |
| Channels between partitions | <= 60 um | 49.14 um | run 10 |
| Top global route | no overflow | 0 after 20 of 50 iterations | run 12 |
| Static IR drop, partition share | 1.5% | 0.111% | run 09 |
| Static IR drop, top share | 1.5% | 0.395%, fed at both ends of every TopMetal2 strap | run 15 |
| Port register skew, top, slow corner | 0.5 ns | 1.04 ns, open: the first snapshot station clocks late | run 15 |
| Flat timing, both levels, both modes | met | PASS in both modes at slow, typical and fast: setup +0.321 ns, hold +0.007 ns, both inside the partition | run 15 |
| Scan flush, four-state reset check | pass | pass on the final databases and netlists of both levels | run 15 |

## Known weaknesses

- `cfg_wdata[31:3]` reach the partitions but are not read there (listed
  under `[[allow]]` with the reason).
- The bench cannot watch the SRAM same-word rule or the egress header FIFO
  depth; the reference model checks both.
- Mutants survive that the sign-off runs name: a bit of a 2^23 counter, a
  reservation count bit that cannot show once the count stops at 8, and the
  lost reset of the one-cycle flag `u_framer.event_crc_drop`.
- The top's clock tree builder places branch buffers in the channels as if
  a branch could cross a partition; the router takes such a branch round
  through the strip (2.75 mm for 1.03 mm), which makes the first snapshot
  station late (run 12). A clock trunk along each channel is not built yet.
- The placer leaves some strip logic in the channel windows beside the
  stations (egress 0 registers with their clock gate, 550 um from the
  strip); moving it out after placement overflowed global routing (run 11).
- The closing ECO reroutes every net that it touches, and the reroute moves
  hold by up to 0.07 ns on neighbouring paths (runs 13 and 14); a touch-up
  stage then mends a few misses with one delay cell each (run 15).
- The top's hand-off views (`make canary_tsa`) are written from its ECO
  database, before the hold touch-up's one delay cell.
- `scan_out` is unknown after reset on chain 16, which ends on a register
  without a functional reset; the four-state check counts it but does not
  judge it.

## Building and testing

The project needs the installed IHP SG13G2 kit, Yosys, OpenROAD, KLayout,
Verilator, Icarus Verilog and the `signoff` command, which is the project's
sign-off and judges every level. `build/` holds all results.

| Command | What it does |
|---|---|
| `make test` | the CI checks: bench and mutants at both levels, the partition flow through placement with its gate, `signoff --early` on both levels, the floorplan and scan check, the latency bench and the four-state reset check (`.ci/run` calls it) |
| `make tsa_ingress-place` | one stage of one level (`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `final`, `eco`, `views`; the top also `touchup`) |
| `make canary_tsa` | the top with its views, after the partition |
| `make signoff` | every level from a clean checkout to GDS with its closing ECO, then `signoff run` on each and the project's own checks on the final netlists (scan flush, latency bench, four-state check, flat timing, floorplan check) |
| `python3 model/throughput.py` | the reference model's throughput figures |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbench `tsa_tb` |
| `tests/` | latency bench, four-state reset check, scan flush, test inputs in `tests/cases/` |
| `model/` | Python reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | floorplan and scan check |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
