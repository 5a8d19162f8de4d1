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

Both levels are signed off on layouts built by one `make signoff` from a
clean checkout (top run 8 in `runs/vre_top_route.rst`, section 11: a fresh
clone of commit `4332d54` with an empty `build/`, 2 h 18 min on 8 threads,
ending `make signoff: every step passed`). In that one invocation:

- the tile was built from RTL to GDS and its whole `signoff` run ends
  **SIGNOFF PASS** (27 passed);
- the tile's LEF and Liberty at SS, TT and FF were written, one corner a
  session, and the top was built on them from RTL to GDS;
- the top's whole `signoff` run ends **SIGNOFF PASS** (30 passed), its
  record check within 2% of `runs/signoff.csv`;
- the project's own checks pass: flat timing across both levels at SS and
  FF in both modes, insertion and skew, SLVT share, gated flops, spine
  utilization, scan shift through all 72 chains and the four-state
  simulation;
- the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF and mode SDCs) were written and their check passes (18
  files in the manifest).

Both levels pass with the release bars as well (`signoff run
signoff/NAME.toml --release` on run 8's layouts from commit `06fd293`:
SIGNOFF PASS, 27 and 30 passed).

Run 8 reproduced the earlier layouts exactly: its final DEF and netlist
are byte for byte those of tile run 5 (on the current RTL) and top run 7,
so the figures below are run 8's and those runs' alike. There is no
`signoff/pending` list: nothing is open in either sign-off run.

The RTL of both levels is frozen (specification, section 9): a later RTL
change needs a reason from a report, a review finding or a failing test.
One change was made after the freeze, with run 5's sign-off slack as its
reason (specification, section 9).

All figures come from the flow and configuration of commit `4332d54`, as
built by top run 8; the same layouts were first made as tile run 5 (flow
of commit `fc5e904`) and top run 7 (flow of commit `da42f08`), whose
records hold the tools' own lines.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact totals over a sustained workload | every total exact | 16 of 16 bench items pass (top), 15 of 15 (tile) | run 8 |
| Lanes | 12 to 16 | 16 | bench `workload` |
| Pairs per lane per cycle | 1.0 | 16 pairs a cycle at 16 lanes (1.0) | bench `workload` |
| Throughput | 18.0 G pairs/s | 17.998 G pairs/s | run 8 |
| Stall to freeze, release | at most 4 cycles | 2 and 2 cycles | bench `stall_latency` |
| Line and branch coverage | 90% | 100% and 100% | run 8; in CI |
| Mutants caught, all and control | 85%, 70% | 100%, 100% (top); 100%, 95% (tile) | run 8 |
| Tile setup WNS at SS, 5% OCV, 25 ps uncertainty | 0 ps | +36.9 ps | run 8 (routed, extracted) |
| Tile hold WNS, SS and FF | 0 ps | +9.6 ps (FF) | run 8 |
| Top setup WNS at SS, routed | 0 ps | +36.3 ps (sign-off), +26.3 ps (flat, both levels) | run 8 |
| Top hold WNS, SS and FF, routed | 0 ps | +19.4 ps (sign-off, FF), +9.7 ps (flat, FF) | run 8 |
| Tile clock pin to flop, SS | 270 ps budget | 152 to 206 ps | tile run 5 (the flow's report; run 8 made the same layout) |
| Insertion delay, pin to every flop of both levels | 595 ps | 362.6 to 510.6 ps at SS, 229.0 to 315.0 ps at FF | run 8, flat |
| Skew across all tiles | 100 ps | 52.5 ps at SS, 36.7 ps at FF | run 8, flat |
| Clock-pin slew at TT | 60 ps | passes at all 3,224 top flops | run 8 (run 6: 87.7 ps at 22) |
| Static IR drop, tile share | 0.5% | 0.16% | run 8 |
| Static IR drop, top share | 1.5% | 0.79% VDD, 0.68% VSS | run 8 |
| SLVT share of cells | 35% | 20.11% (tile), 5.97% (top's own cells, 1,358 of 22,738), 19.21% (whole block, 68,766 of 357,938) | run 8 |
| Starting utilization, tile and spine | 58% | 58.0% and 57.1%; spine 67.6% after routing (2,976.8 of 4,401.1 um2) | tile trial, run 8 |
| Gated tile flops | 85% | 99.07% (2,341 of 2,363 on the routed tile's netlist) | run 8 |
| Scan chains | at most 800 flops | 590 to 591 (tile), 444 to 455 and 75 (top); all 72 shift on the final netlists | run 8 |
| DRC | clean | tile clean; top clean in the deck's 192 windows | run 8 |
| LVS, routing, antennas | clean | both clean (no router marker, no short) | run 8 |

## Open

Nothing is open against the requirements. Not run, and stated so:

- The top's DRC is judged on the windows that the command draws: 192 of
  960 in the whole run, and 192 in each of two more draws (`--seed 1`
  and `--seed 2`, both pass); the other windows were not run, and the
  overlap of the draws was not counted.
- Bench misses listed in `doc/verification.rst` (sections 5 and 6): the
  tile's one surviving control mutant (19 of 20 caught; it shows only
  after 2^23 pairs on one lane), counter saturation at 2^32 - 1, a drop
  or overflow on the same edge as its clear, and `scan_out` in functional
  mode are not checked at the pins.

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
