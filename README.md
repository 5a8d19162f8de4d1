# Olavarria-VRE

Olavarria-VRE is the pair virial reduction engine of a molecular-dynamics
accelerator, implemented in ASAP7 at 1.125 GHz (889 ps). Each of its 16
identical tiles (`vre_tile`) takes one pair a cycle, forms the minimum-image
displacement, multiplies it by the pair force and adds the six virial
products exactly into 24 accumulators of 56 bits (four pressure-coupling
groups). At the end of a step the top (`vre_top`) sums the tiles through a
pipelined adder tree into 60-bit totals and streams them on a valid/ready
link. The control port is APB on its own 100 MHz clock. The block has no
macro and no SRAM. Throughput is 16 pairs a cycle, 18.0 G pairs/s.

![Top after routing (run 7): 16 tiles in four rows, the spine between rows 2 and 3](runs/vre_top_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the plan review in `doc/design_review.rst` and the
test plan in `doc/verification.rst`.

## Status

Both levels are signed off on layouts built by `make` from the committed
flow. The tile's whole `signoff` run passes (SIGNOFF PASS, tile run 5 in
`runs/vre_tile_route.rst`, judged again on the current RTL in this
commit's top run 7). The top's whole `signoff` run on top run 7 ends
**SIGNOFF PASS** (`runs/vre_top_route.rst`, section 10), and the project's
own checks pass on it: flat timing across both levels at SS and FF in both
modes, insertion and skew, SLVT share, spine utilization, scan shift
through all 72 chains and the four-state simulation.

The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
each corner written in a session of its own, netlist, SPEF and mode SDCs)
were written from run 7 by `make handoff`, whose check passes (18 files
in the manifest).

Still open: `make signoff` has not yet run as one invocation from a clean
checkout (top run 7 was built with `make top-gds` on the work folder of
run 6, with the tile and its views from earlier runs of the same flow).
It stands in `signoff/pending` and under "Open" below.

The RTL of both levels is frozen (specification, section 9): a later RTL
change needs a reason from a report, a review finding or a failing test.
One change was made after the freeze, with run 5's sign-off slack as its
reason (specification, section 9).

The tile's figures come from the flow of commit `fc5e904` (tile run 5);
the top's from top run 7, built with the flow of commit `da42f08` and
judged with the configuration and pending list of the commit that records
it. Run 6 (flow of commit `c2a9345`) is recorded beside it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact totals over a sustained workload | every total exact | 16 of 16 bench items pass (top), 15 of 15 (tile) | top run 7, tile run 5 |
| Lanes | 12 to 16 | 16 | bench `workload` |
| Pairs per lane per cycle | 1.0 | 16 pairs a cycle at 16 lanes (1.0) | bench `workload` |
| Throughput | 18.0 G pairs/s | 17.998 G pairs/s | top run 7 |
| Stall to freeze, release | at most 4 cycles | 2 and 2 cycles | bench `stall_latency` |
| Line and branch coverage | 90% | 100% and 100% | top run 7, tile run 5; in CI |
| Mutants caught, all and control | 85%, 70% | 100%, 100% (top); 100%, 95% (tile) | top run 7; tile run 5 |
| Tile setup WNS at SS, 5% OCV, 25 ps uncertainty | 0 ps | +36.9 ps | tile run 5 (routed, extracted) |
| Tile hold WNS, SS and FF | 0 ps | +9.6 ps (FF) | tile run 5 |
| Top setup WNS at SS, routed | 0 ps | +36.3 ps (sign-off), +26.3 ps (flat, both levels) | top run 7 |
| Top hold WNS, SS and FF, routed | 0 ps | +19.4 ps (sign-off, FF), +9.7 ps (flat, FF) | top run 7 |
| Tile clock pin to flop, SS | 270 ps budget | 152 to 206 ps | tile run 5 |
| Insertion delay, pin to every flop of both levels | 595 ps | 362.6 to 510.6 ps at SS, 229.0 to 315.0 ps at FF | top run 7, flat |
| Skew across all tiles | 100 ps | 52.5 ps at SS, 36.7 ps at FF | top run 7, flat |
| Clock-pin slew at TT | 60 ps | passes at all 3,224 top flops | top run 7 (run 6: 87.7 ps at 22) |
| Static IR drop, tile share | 0.5% | 0.16% | tile run 5 |
| Static IR drop, top share | 1.5% | 0.79% VDD, 0.68% VSS | top run 7 |
| SLVT share of cells | 35% | 20.11% (tile), 5.97% (top's own cells, 1,358 of 22,738), 19.21% (whole block, 68,766 of 357,938) | tile run 5, top run 7 |
| Starting utilization, tile and spine | 58% | 58.0% and 57.1%; spine 67.6% after routing (2,976.8 of 4,401.1 um2) | tile trial, top run 7 |
| Gated tile flops | 85% | 99.07% (2,341 of 2,363 on the routed tile's netlist) | `runs/vre_tile_checks.rst` |
| Scan chains | at most 800 flops | 590 to 591 (tile), 444 to 455 and 75 (top); all 72 shift on the final netlists | top run 7 |
| DRC | clean | tile clean; top clean in the deck's 192 windows | tile run 5, top run 7 |
| LVS, routing, antennas | clean | both clean (no router marker, no short) | tile run 5, top run 7 |

## Open

- `make signoff` as one invocation from a clean checkout: not yet run. It
  takes the tile flow (about 25 minutes), the top flow (about an hour,
  detailed routing about 30 minutes of it), both sign-off runs (about 15
  and 35 minutes) and the own checks.
- The top's DRC is judged on the 192 of 960 windows that the command
  draws; other windows were not run.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
every check it makes is its own), OpenROAD-flow-scripts with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with pytest. Only the ASAP7 kit is used.

## Test command

```
.ci/run
```

It runs `make ci`, which runs `scripts/ci_steps.sh`: the lock, the model's
self-test, `signoff --only lock,design,bench,coverage,mutants` on the top and
`lock,design,bench` on the tile, the tile flow through global placement,
the floorplan and scan check (and its failure on a bad settings file),
the SLVT and hand-off view checks on their bad inputs, and `signoff
--early` on the placed tile and on the top's synthesized netlist. It prints
`N passed, N failed` and takes about 20 minutes.

## Build

| Target | What it builds |
|---|---|
| `make tile-final` | the tile from RTL to GDS in `build/vre_tile` |
| `make tile-signoff` | the tile's whole sign-off run |
| `make top-views` | the tile's LEF and Liberty at SS, TT and FF, one corner a session |
| `make top-report` | the top from RTL through global placement, with its timing report |
| `make top-gds` | the top from RTL to GDS in `build/vre_top`, with the tile's routed GDS merged |
| `make top-signoff` | the top's whole sign-off run |
| `make flat-timing`, `make clock-insertion` | flat timing of both levels' final netlists and SPEF, and insertion and skew |
| `make tile-checks`, `make top-checks` | SLVT share, gated flops, spine utilization and scan shift on the final netlists |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and mode SDCs of both levels, with a manifest |
| `make signoff` | all of the above from a clean checkout; fails unless every judging step passes |
| `make four-state` | the Icarus check that no control output is unknown after reset |

Each stage reruns when the content of its inputs changes, so a fresh
checkout against an old `build/` reruns nothing that is still current.
`build/` is not committed. Run records and layout pictures are in `runs/`.
