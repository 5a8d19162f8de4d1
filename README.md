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

![Top after global placement: 16 tiles in four rows, the spine between rows 2 and 3](runs/vre_top_gpl.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the plan review in `doc/design_review.rst` and the
test plan in `doc/verification.rst`.

## Status

The tile is signed off: its whole `signoff` run passes (SIGNOFF PASS,
tile run 5 in `runs/vre_tile_route.rst`). The top has been placed and given
its clock tree on views of the routed tile. Its global route now ends with
no overflow, but its detailed route was still at one router violation (M3
spacing) after four hours, so the top has no routed database, GDS or sign-off run yet
(`runs/vre_top_route.rst`, run 2). The block as a whole is **not signed
off**. Its open items are listed under "Open" below and in
`signoff/pending`.

The figures below come from the runs named: the tile's from the flow of commit `fc5e904`, the top's from the scripts of commit `91cfa63` (run 1) and `0722369` (run 2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact totals over a sustained workload | every total exact | 12 of 12 bench runs pass | `signoff --only bench`, both levels |
| Lanes | 12 to 16 | 16 | bench `workload` |
| Pairs per lane per cycle | 1.0 | 16 pairs a cycle at 16 lanes (1.0) | bench `workload` |
| Throughput | 18.0 G pairs/s | 18.0 G pairs/s | bench `workload`, 889 ps |
| Stall to freeze, release | at most 4 cycles | 2 and 2 cycles | bench `stall_latency` |
| Line and branch coverage | 90% | 100% and 100% | tile run 5 |
| Mutants caught, all and control | 85%, 70% | 100%, 100% (top); 100%, 95% (tile) | top `--only mutants`; tile run 5 |
| Tile setup WNS at SS, 5% OCV, 25 ps uncertainty | 0 ps | +36.9 ps | tile run 5 (routed, extracted) |
| Tile hold WNS, SS and FF | 0 ps | +9.6 ps (FF) | tile run 5 |
| Tile clock pin to flop, SS | 270 ps budget | 152 to 206 ps | tile run 5 |
| Tile skew | 100 ps across all tiles | 28.0 ps in one tile | tile run 5 |
| Top placed WNS at SS | -45 ps (placement) | +54.9 ps after detailed placement, -7.3 ps after the clock tree (run 1); +2.7 ps at global route (run 2) | `runs/vre_top_route.rst` |
| Top global route overflow | 0 | 0 (run 2; 287 in run 1) | `runs/vre_top_route.rst` |
| Insertion delay, pin to every flop of both levels | 595 ps | 423.8 ps (estimate: placed top, placed tile views) | `runs/vre_top_route.rst` |
| Skew across all tiles | 100 ps | 49.7 ps (same estimate); routed top not measured | `runs/vre_top_route.rst` |
| Static IR drop, tile share | 0.5% | 0.16% | tile run 5 |
| Static IR drop, top share | 1.5% | not measured yet | open |
| SLVT share of cells | 35% | 20.11% (routed tile); 19.40% (top after the clock tree, with 16 routed tiles) | `runs/vre_tile_checks.rst` |
| Starting utilization, tile and spine | 58% | 58.0% and 57.5% | tile and top trials |
| Gated tile flops | 85% | 99.07% (2,341 of 2,363 on the routed tile's netlist) | `runs/vre_tile_checks.rst` |
| Scan chains | at most 800 flops | 590 to 591 (tile), 445 to 448 and 75 (top) | tile and top placement |
| DRC, LVS, antennas, routing | clean | clean | tile run 5 |

## Open

- The top's detailed routing (one M3 spacing violation left by the router),
  GDS and whole sign-off run. The flow SDC still times the scan reset
  bypass at the core clock, which sends setup repair after false paths.
- Flat timing across the hierarchy, insertion delay and skew on the routed
  top at SS and FF, and the top's IR drop.
- Scan shift through the top's chains on its final netlist (the tile's four
  chains shift correctly on its final netlist).
- Liberty, LEF and netlist hand-off views from the routed levels.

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
`signoff --early` on the placed tile and on the top's synthesized netlist.
It prints `N passed, N failed` and takes about 20 minutes.

## Build

| Target | What it builds |
|---|---|
| `make tile-final` | the tile from RTL to GDS in `build/vre_tile` |
| `make tile-signoff` | the tile's whole sign-off run |
| `make top-views` | the tile's LEF and Liberty at SS, TT and FF, one corner a session |
| `make top-report` | the top from RTL through global placement, with its timing report |
| `make four-state` | the Icarus check that no control output is unknown after reset |

Each stage reruns when the content of its inputs changes, so a fresh
checkout against an old `build/` reruns nothing that is still current.
`build/` is not committed. Run records and layout pictures are in `runs/`.
