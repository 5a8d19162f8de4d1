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

![Top after routing (run 9): 16 tiles in four rows, the spine between rows 2 and 3](runs/vre_top_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the plan review in `doc/design_review.rst`, the
test plan in `doc/verification.rst` and the notes for cluster integration
in `doc/integration.rst` (figures of run 9).

## Status

Both levels are signed off. The top was rebuilt as run 9 (`runs/vre_top_route.rst`,
section 12) on a power grid for the package's micro-bump array: 6 x 6 bumps
at 50 um, VDD and VSS alternating as a checkerboard, 18 a rail, each on an
M9 landing of its own net (specification, section 7.6). Earlier runs fed
each rail from a bump every 50 um along every M9 strap (72 and 78 bumps),
which the package does not give. Run 9 was built from the flow of commit
`3554a76`. On its layout:

- the top was built with `make top-gds` from its floorplan to GDS, and its
  whole `signoff` run ends **SIGNOFF PASS** (30 passed), IR drop 0.88%
  (VDD) and 0.95% (VSS) against the top's 1.5%;
- the tile (layout of tile run 5, unchanged) ends **SIGNOFF PASS** (28
  passed) in its whole run, now with its own testbench, which catches the
  last surviving control mutant (20 of 20), and the outline goal;
- both die areas meet the outline goals of the limits (4,728.63 of 4,730
  um2 and 91,407.9 of 91,410 um2);
- the project's own checks pass on run 9: flat timing across both levels
  at SS and FF in both modes, insertion and skew, SLVT share, gated flops,
  spine utilization, scan shift through all 72 chains and the four-state
  simulation; the unit testbench of the status registers passes in CI.

The last single `make signoff` from a clean checkout is top run 8 (section
11, commit `4332d54`, every step passed); run 9 was built in a working
tree, stage by stage, with the same make targets. The hand-off views of run
9 were written by `make handoff`, and its check passes.

The RTL of both levels is frozen (specification, section 9): a later RTL
change needs a reason from a report, a review finding or a failing test.
One change was made after the freeze, with run 5's sign-off slack as its
reason (specification, section 9). The outline is frozen with it
(specification, section 7.5).

The tile's figures are those of its layout from tile run 5 (rebuilt byte
for byte in run 8) as judged in run 9's tile sign-off; the top's are run
9's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact totals over a sustained workload | every total exact | 16 of 16 bench items pass (top), 15 of 15 (tile) | run 9 |
| Lanes | 12 to 16 | 16 | bench `workload` |
| Pairs per lane per cycle | 1.0 | 16 pairs a cycle at 16 lanes (1.0) | bench `workload` |
| Throughput | 18.0 G pairs/s | 17.998 G pairs/s | run 9 |
| Stall to freeze, release | at most 4 cycles | 2 and 2 cycles | bench `stall_latency` |
| Line and branch coverage | 90% | 100% and 100% | run 9; in CI |
| Mutants caught, all and control | 85%, 70% | 100%, 100% (top); 100%, 100% (tile, with its own testbench; 95% control by the top's bench alone) | run 9 |
| Tile setup WNS at SS, 5% OCV, 25 ps uncertainty | 0 ps | +36.9 ps | run 9 (tile run 5's layout) |
| Tile hold WNS, SS and FF | 0 ps | +9.6 ps (FF) | run 9 (tile run 5's layout) |
| Top setup WNS at SS, routed | 0 ps | +38.6 ps (sign-off), +25.2 ps (flat, both levels) | run 9 |
| Top hold WNS, SS and FF, routed | 0 ps | +19.4 ps (sign-off, FF), +9.7 ps (flat, FF) | run 9 |
| Tile clock pin to flop, SS | 270 ps budget | 152 to 206 ps | tile run 5 (the flow's report) |
| Insertion delay, pin to every flop of both levels | 595 ps | 364.0 to 510.0 ps at SS, 229.2 to 314.6 ps at FF | run 9, flat |
| Skew across all tiles | 100 ps | 51.1 ps at SS, 35.9 ps at FF | run 9, flat |
| Clock-pin slew at TT | 60 ps | 32.1 ps at worst, passes at all 3,224 top flops | run 9 |
| Static IR drop, tile share | 0.5% | 0.16% | run 9 (tile run 5's layout) |
| Static IR drop, top share, 18 bumps a rail | 1.5% | 0.88% VDD, 0.95% VSS | run 9 |
| SLVT share of cells | 35% | 20.11% (tile), 5.97% (top's own cells, 1,358 of 22,738), 19.21% (whole block, 68,766 of 357,938) | run 9 |
| Starting utilization, tile and spine | 58% | 58.0% and 57.1%; spine 67.6% after routing | tile trial, run 9 |
| Outline, die area | 4,730 um2 (tile), 91,410 um2 (top) | 4,728.63 and 91,407.9 um2 | run 9 |
| Gated tile flops | 85% | 99.07% (2,341 of 2,363 on the routed tile's netlist) | run 9 |
| Scan chains | at most 800 flops | 590 to 591 (tile), 444 to 455 and 75 (top); all 72 shift on the final netlists | run 9 |
| DRC | clean | tile clean; top clean in every window drawn (section 12 of the top's run record) | run 9 |
| LVS, routing, antennas | clean | both clean (no router marker, no short) | run 9 |

## Open

Nothing is open against the requirements. Not run, and stated so:

- The top's DRC is judged on the windows that the command draws, 192 of
  960 a draw. Run 9's GDS passed in the whole run and in six more draws
  (seeds 1 to 6, the top's run record, section 12.4). The reports do not
  name their windows, so how many distinct windows were judged was not
  counted, and windows outside the draws were not run.
- `scan_out` is not checked in functional mode, which the specifications
  do not define.
- The tile's own testbench counts only in the tile's mutant check: at a
  release the control mutants stand at 19 of 20 by the top's bench alone.
- The release run of the current commit (one `make signoff` from a clean
  checkout, then `--release` at both levels) has not been made; run 8's
  was, on the earlier grid.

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
the SLVT and hand-off view checks on their bad inputs, the unit testbench
of the status registers (and its failure on a wrapping counter), and
`signoff --early` on the placed tile and on the top's synthesized netlist. It prints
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
| `make unit-bench` | the unit testbench of the status registers |
| `make top-bumps` | the micro-bump feed points of the top's sign-off, from its floorplan database |

Each stage reruns when the content of its inputs changes, so a fresh
checkout against an old `build/` reruns nothing that is still current.
`build/` is not committed. Run records and layout pictures are in `runs/`.
