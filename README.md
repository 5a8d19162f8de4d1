# Olavarria-VRE

Olavarria-VRE is the pair virial reduction engine of a molecular-dynamics
accelerator, implemented in ASAP7 at 1.125 GHz (889 ps, releases 1.0 and
1.1) and at 1.2 GHz (833 ps, release 2.0). Each of its 16
identical tiles (`vre_tile`) takes one pair a cycle, forms the minimum-image
displacement, multiplies it by the pair force and adds the six virial
products exactly into 24 accumulators of 56 bits (four pressure-coupling
groups). At the end of a step the top (`vre_top`) sums the tiles through a
pipelined adder tree into 60-bit totals and streams them on a valid/ready
link. The control port is APB on its own 100 MHz clock. The block has no
macro and no SRAM. Throughput is 16 pairs a cycle: 18.0 G pairs/s at
1.125 GHz and 19.2 G pairs/s at 1.2 GHz.

![Top as released (run 10): 16 tiles in four rows, the spine between rows 2 and 3](runs/vre_top_route.png)

The current release is 2.0 (section Release 2.0 below): release 1.1's
function at 1.2 GHz on release 1.x's outlines, pins, pin order and clock
arrival, so that it drops into the cluster in place of release 1.x. It was
built and signed off by its release run from commit `87736f7`. Release
1.1 (section Release 1.1), release 1.0's tile and top with the late-pair
status added to the top as an ECO at 1.125 GHz, stays available, and so
does release 1.0. The results table that follows is that of release 1.0,
whose figures release 1.1 keeps except where its own table says
otherwise; release 2.0 has a table of its own.

Release 2.1 (section Release 2.1), release 2.0 with a power grid that
holds the pair stream at both clocks, is built and signed off at all four
of its levels on the development build, but its release run has not been
made, so it is not yet released.

Release 2.2 (section Release 2.2) is release 2.1 with the control port's
acknowledge mended; it is the only release that carries the mend. Its top
is a new run of release 2.0's top flow on the mended RTL, since the ECO
on release 2.1's top did not close in routing. It is built and signed off
at 833 and 889 ps on the development build, with its own checks passing,
but its release run has not been made.

## Results

Every target of the requirements is listed below against the release run,
top run 10 (`runs/vre_top_route.rst`, section 13): one `make signoff` on a
fresh clone of commit `751a142`, which rebuilt both levels from RTL to GDS,
then `signoff run --release` at both levels on its layouts. Sign-off
figures are those of the command's whole runs, and the flat, clock and
share figures those of the project's own checks in the same `make signoff`.
The IR and power figures of this table, and of the release 1.1 and 2.0
tables, are averages over the whole `workload` run, as those releases were
judged; their figures over the pair stream, the block's operating point,
were measured afterwards (`runs/vre_top_pg.rst`, section 3) and are given
beside them and in each release's open items.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact totals over a sustained workload | every total exact | 16 of 16 bench items pass (top), 15 of 15 (tile) | run 10 |
| Lanes | 12 to 16 | 16 | run 10, bench `workload` |
| Pairs per lane per cycle | 1.0 | 16 pairs a cycle at 16 lanes (1.0) | run 10, bench `workload` |
| Throughput | 18.0 G pairs/s | 17.998 G pairs/s | run 10 |
| Stall to freeze, release | at most 4 cycles | 2 and 2 cycles | run 10, bench `stall_latency` |
| Broadcast and stall reach every tile in one cycle | one cycle | met: setup passes in both modes at SS, TT and FF | run 10 |
| Line and branch coverage | 90% | 100% and 100% | run 10 |
| Mutants caught, all and control | 85%, 70% | 100%, 100% (top); 100%, 95% (tile, by the top's bench, as a release counts) | run 10, `--release` |
| Tile setup WNS at SS, 5% OCV, 25 ps uncertainty | 0 ps | +36.9 ps | run 10 |
| Tile hold WNS, SS and FF, 8 ps uncertainty | 0 ps | +9.6 ps (FF) | run 10 |
| Top setup WNS at SS, routed | 0 ps | +38.6 ps (sign-off), +25.2 ps (flat, both levels) | run 10 |
| Top hold WNS, SS and FF, routed | 0 ps | +19.4 ps (sign-off, FF), +9.7 ps (flat, FF) | run 10 |
| Port budgets (lanes 400, broadcast 445, stall 485, result 355, busy 445 ps; APB 4.0 ns) | as stated | all in the mode SDCs; the sdc check passes (21 of 21) | run 10 |
| Insertion delay, pin to every flop of both levels | 595 ps | 364.0 to 510.0 ps at SS, 229.2 to 314.6 ps at FF | run 10, flat |
| Skew across all tiles | 100 ps | 51.1 ps at SS, 35.9 ps at FF | run 10, flat |
| Clock-pin slew at TT | 60 ps | 32.1 ps at worst, passes at all 3,224 top flops | run 10 |
| Static IR drop, tile share (whole-run average) | 0.5% | 0.16% (over the pair stream: 0.24%) | run 10; stream: `vre_tile_r10_stream` |
| Static IR drop, top share, 18 bumps a rail (whole-run average) | 1.5% | 0.88% VDD, 0.95% VSS (over the pair stream: 1.91% VDD, 2.08% VSS, open) | run 10; stream: `vre_top_r10_stream` |
| SLVT share of cells | 35% | 20.11% (tile), 5.97% (top's own cells, 1,358 of 22,738), 19.21% (whole block, 68,766 of 357,938) | run 10 |
| Starting utilization, tile and spine | 58% | 58.0% and 57.1%; spine 67.6% after routing | floorplan, run 10 |
| Channels between tiles | at most 10 um | 5.346 um (x) and 5.130 um (y) | floorplan, run 10 |
| Outline, aspect and die area | about 1.1:1; 4,730 um2 (tile), 91,410 um2 (top) | 1.075:1; 4,728.63 and 91,407.9 um2 | run 10 |
| Pin sides | lanes 0 to 7 north, 8 to 15 south, control at mid-west | as placed (pin table of the integration notes, from the final database); CI's floorplan check holds the tile's sides | run 10 |
| Gated tile flops | 85% | 99.07% (2,341 of 2,363 on the routed tile's netlist) | run 10 |
| Scan chains | at most 800 flops | 590 to 591 (tile), 444 to 455 and 75 (top); all 72 shift on the final netlists | run 10 |
| DRC | no class beyond a stock block's | tile and top clean in every window drawn | run 10 |
| LVS, routing, antennas | clean | both clean (no router marker, no short; the kit has no antenna rules) | run 10 |

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the plan review in `doc/design_review.rst`, the
test plan in `doc/verification.rst` and the notes for cluster integration
in `doc/integration.rst`.

## Release 1.0

Release 1.0 is the layout of commit `751a142` as rebuilt by the release
run (top run 10). Its `make signoff` ended with every step passed, and the
release bars gave **SIGNOFF PASS** at both levels (tile 28 passed, top 30
passed). `runs/signoff.csv` holds the release run's figures. The RTL and
the outline are frozen (specification, sections 9 and 7.5), and the
release run rebuilt the layouts of tile run 5 and top run 9 with all of
their figures (`runs/README.rst`).

Handed over for cluster integration, from `make handoff` on the release
layouts (18 files with a checksum manifest):

- GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of `vre_tile` and
  `vre_top`;
- the SDC of each mode (`func`, `shift`) for both levels;
- the integration notes (`doc/integration.rst`) with the interface and
  block specifications.

Open at release, and stated so:

- The top's DRC is judged on the windows that the command draws, 192 of
  960 a draw. The release run's draw passed, and run 9's layout, which
  gave the same figures, passed six more draws (the top's run record,
  section 12.4). The reports
  do not name their windows, so the distinct windows judged were not
  counted, and windows outside the draws were not run.
- `scan_out` is not checked in functional mode, which the specifications
  do not define.
- The tile's own testbench does not count at a release, so the tile's
  control mutants stand at 19 of 20 by the top's bench alone (the survivor
  shows only after 2^23 pairs on one lane).
- The kit has no LVS deck, so LVS traced metal to cell pins and extracted
  no device. The IR drop is static. No capture mode was timed.
- Over the pair stream (measured after release on release 1.0's layouts,
  `runs/vre_top_pg.rst`, section 3) the block draws 209.54 mW, 12.87 mW a
  tile, 299.3 mA a rail at 889 ps. The tile's drop is 0.24% (within its
  0.5%), and the top's is 1.91% (VDD) and 2.08% (VSS), over its 1.5%, so
  tile and top together reach 2.31%, over the requirements' 2% a rail.
  Release 1.0's layouts stay as released; release 2.1 is the 1.125 GHz
  part that meets the drop over the stream.

## Release 1.1

Release 1.1 adds the status register `LATE_PAIR` (0x010), which records
each lane's pair taken while `busy` is high after an end-of-step command,
and revision 1 in `INFO` (interface specification, sections 4.1 and 4.2;
block specification, section 10). It is an ECO on the routed top of
release 1.0: the RTL and testbench changes are patches in `eco/` that
`make eco-source` applies to a copy of the frozen sources, and
`flow/vre_top/eco_late_pair.tcl` adds the cells to release 1.0's database
as `make` rebuilds it, with every start cell locked. The tile, its pins and
its views are those of release 1.0.

Release 1.1 is the layout of commit `486e4ed` as built by its release run,
ECO run 2 (`runs/vre_top_eco.rst`, section 9): one `make signoff` on a
fresh clone with an empty `build/`, 8 threads for the builds and three
judging steps of 4 threads side by side, which rebuilt release 1.0 at both
levels (netlists and DEF equal to run 10's, SPEF but for its date line)
and the ECO on it (equal to ECO run 1's in the same way), judged every whole run and own check of both releases and
wrote the views of both; then `signoff run --release` on the tile and on
the ECO top, each with its own `--out`. The `make signoff` took 3 h 43 min
and ended with all 12 judging steps passed and both hand-off checks
passed, and the release bars gave **SIGNOFF PASS** on the tile (28 passed)
and on the ECO top (31 passed; its first start, made before the tile's
whole run had written the report that it reads, failed on that and was
run again, as the record says). `runs/signoff.csv` holds ECO run 1's
figures, which the release run's record check matched. The commits after
`486e4ed` add only the worst-path table (`scripts/worst_paths.py`, its CI
steps and `make worst-paths`) and documents; no recipe, script or source that builds a layout or
runs sign-off changed.

![Release 1.1: the ECO's cells on the released top (drawn from ECO run 1's database, which ECO run 2 rebuilt file for file)](runs/vre_top_eco_route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off of the ECO top (`vre_top_eco`), locked limits of the top | SIGNOFF PASS | SIGNOFF PASS, 31 passed, in the whole run and with `--release` | ECO run 2 |
| Whole sign-off of the tile and of the base top, unchanged | SIGNOFF PASS | SIGNOFF PASS, 28 and 30 passed; the tile with `--release` too | ECO run 2 |
| Frozen pins, pin order, outline and placement of release 1.0 | no change | 0 changes each | ECO run 2 |
| Cells added, removed, moved | at most 1,000, 0, 0 | 194, 0, 0 (none resized); 502 nets rerouted | ECO run 2 |
| Equivalence with the synthesis of the patched RTL | proved | 3,240 of 3,240 registers, 108 of 108 outputs | ECO run 2 |
| Function, late-pair cases and bit-exact totals | every run passes | 16 of 16 bench items (12 runs), gate-level 24 of 24 | ECO run 2 |
| Line and branch coverage; mutants, all and control | 90%; 85%, 70% | 100% and 100%; 100% and 100% (30 and 20 of 20) | ECO run 2, `--release` |
| Top setup WNS at SS; hold WNS at FF | 0 ps | +5.9 ps (`lane_valid[14]` to `LATE_PAIR` bit 14); +19.4 ps | ECO run 2 |
| Flat timing, func SS and FF, setup and hold | 0 ps | +23.9 / +29.3 ps, +174.7 / +9.7 ps | ECO run 2 |
| Port registers' clock arrival from their mean | 44.45 ps | 19.3 ps at worst, 183 port registers, SS, TT and FF | ECO run 2 |
| Insertion, every flop; skew across tiles | 595 ps; 100 ps | 366.5 to 510.1 ps (SS), 231.2 to 315.0 ps (FF); 49.2 and 34.3 ps | ECO run 2, flat |
| Static IR drop, top share (whole-run average) | 1.5% | 0.88% VDD, 0.95% VSS (over the pair stream: 1.91% VDD, 2.08% VSS, open) | ECO run 2; stream: `vre_top_r11_stream` |
| SLVT share | 35% | 5.92% (top's cells), 19.20% (whole block) | ECO run 2 |
| Spine utilization (own window) | 56 to 70% | 68.1% | ECO run 2 |
| Scan chains | at most 800 flops | chain 68 466 flops; all 72 shift | ECO run 2 |
| DRC, routing, LVS | clean | clean in the default draw (192,669 stock markers not judged), 0 opens, LVS pass | ECO run 2 |

The figures of the tile are those of release 1.0 (table above), which the
release run gave again. The worst paths of each level are listed in the
ECO's run record, section 9: at SS the ECO top's three worst setup paths
are the new flops' and the tiles' inputs from `lane_valid`, with the port's
400 ps budget taken in full; at FF the three worst hold paths of both
levels are single hops between neighbouring flops, mostly scan links, held
near the flows' hold-repair margins (12 ps in the tile, 20 ps in the top).

Open at release 1.1, and stated so:

- The setup margin of the lane taps is 5.9 ps at SS in sign-off, the least
  of the block. It rests on the port hold cells of the even lanes, which
  are released cells and stay, and on the new flops' leaf, balanced into
  the port registers' window on its early side (57.9 ps before the
  register that the lane budget counts from).
- The mutant draw of the whole run put no mutant in the `LATE_PAIR` logic.
  Four hand-made faults in it were caught by the bench (verification plan,
  section 8.2), but they are not among the project's checks.
- Over the pair stream (measured after release on the ECO top,
  `runs/vre_top_pg.rst`, section 3) the block draws 209.58 mW at 889 ps,
  and the top's drop is 1.91% (VDD) and 2.08% (VSS), over its 1.5%; with
  release 1.0's tile (0.24%) it reaches 2.31%, over 2% a rail. Release 2.1
  is the 1.125 GHz part that meets it.
- Everything listed open for release 1.0 above stays open.

## Release 2.0

Release 2.0 is the 1.2 GHz grade: release 1.1's function at 833 ps
(1.2 GHz, 19.2 G pairs/s) at both levels, as a drop-in for release 1.x.
It keeps the outlines, pins, pin order and port budgets in picoseconds of
release 1.x, and the mean clock arrival at the top's registers within
10 ps of release 1.x's (block specification, section 11; design review,
section 5; integration notes, section 9). Its levels are `vre_tile_g1200`
and `vre_top_g1200`, built from release 1.1's sources with the grade's
patches in `g1200/` (none are needed), on a floorplan read from release
1.x's layout (`g1200/start`, written by `flow/common/write_start.tcl`).
The RTL, the register map with `INFO` revision 1 and the testbench are
release 1.1's. What changed is the period in `func`, the layouts of both
levels built again at 833 ps, one delay buffer ahead of the top's clock
trunk (which keeps the mean arrival), and the two budgets that are shares
of the period (the scan ports' functional budget, 333.2 ps, and the reset
wires', 833 ps).

Release 2.0 is the layout of commit `87736f7` as built by its release run,
grade tile run 2 and grade top run 3 (`runs/vre_top_g1200.rst`, section
8): one `make signoff` on a fresh clone with an empty `build/`, 8 threads
for the builds and the judging steps at 4 threads (release 1.x's three at
a time, the grade's two), which rebuilt release 1.0 at both levels, the
ECO of release 1.1 and both grade levels, judged every whole run and own
check of the three releases and wrote the views of all three; then
`signoff run --release` on both grade levels, each with its own `--out`.
The `make signoff` took 3 h 44 min and ended with all 22 judging steps
passed and all three hand-off checks passed, and the release bars gave
**SIGNOFF PASS** on the grade's tile (29 passed) and top (31 passed), with
the record check passing against `runs/signoff.csv`. Both grade levels
came out file for file as the development runs, grade tile run 1 and top
run 2 (equal final netlists, and DEF but for the date line), and every
figure of theirs again. In the same `make signoff`, `vre_tile`, `vre_top`
and `vre_top_eco` ended SIGNOFF PASS (28, 30 and 31 passed, as in release
1.1's release run). The commits after
`87736f7` change only documents and run records.

![Release 2.0: the grade's top (drawn from grade top run 2's database, which the release run rebuilt file for file)](runs/vre_top_g1200_route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | PASS, 29 passed, in the whole run and with `--release`; setup +10.0 ps at SS, hold +3.4 ps at FF | release run (tile run 2) |
| Top, whole sign-off | SIGNOFF PASS | PASS, 31 passed, in the whole run and with `--release`; setup +21.2 ps at SS, hold +12.5 ps at FF | release run (top run 3) |
| Release 1.x in the same `make signoff` | SIGNOFF PASS | `vre_tile`, `vre_top`, `vre_top_eco`: PASS, 28, 30 and 31 passed | release run |
| Function, bit-exact totals | every total exact | 16 of 16 bench items (top), 15 of 15 (tile); gate level 24 of 24 at each level | release run |
| Line and branch coverage; mutants, all and control | 90%; 85%, 70% | 100% and 100%; 100% and 100% (top), 100% and 95% (tile, by the top's bench, as a release counts) | release run, `--release` |
| Throughput | 19.2 G pairs/s | 19.208 G pairs/s | release run (top run 3) |
| Outline, pins, pin order | release 1.x's | held at both levels (`frozen`) | release run |
| Flat timing at 833 ps, func and shift, SS and FF | met | func +9.6 / +169.4 ps setup, +18.6 / +5.2 ps hold; shift +310.2 / +513.7 ps setup, +29.3 / +7.5 ps hold | release run, flat |
| Mean arrival at the top's registers | within 10 ps of 438.8 ps (SS) and 269.9 ps (FF) | 446.7 ps (+7.9) and 274.8 ps (+4.9) | release run, flat and `clocks` |
| Insertion, skew across the tiles | 595 ps, 100 ps | 376.6 to 530.4 ps, 45.6 ps at SS; 235.0 to 325.8 ps, 32.2 ps at FF | release run, flat |
| Port budgets (lanes 400, broadcast 445, stall 485, result 355, busy 445 ps; APB 4.0 ns) | as stated | all in the mode SDCs; the sdc check passes (21 of 21) | release run (top run 3) |
| Starting utilization | within 3% of release 1.x's, above or below | tile 58.01%, spine 55.53% | release run, start-area checks |
| Spine utilization after routing (own window) | 56 to 70% | 67.0% | release run |
| SLVT share | 35% | 20.17% (tile), 5.96% (top's own cells), 19.28% (whole block) | release run |
| Gated tile flops | 85% | 99.07% | release run |
| Scan shift, every chain | all shift | 72 of 72 | release run |
| Four-state after reset | no unknown control output | pass | release run, grade sources |
| Static IR drop (whole-run average) | 0.5% tile, 1.5% top | 0.18%; 0.87% VDD, 0.94% VSS (over the pair stream: 0.24%; 2.03% VDD, 2.21% VSS, open) | release run; stream: `vre_tile_r20_stream`, `vre_top_r20_stream` |
| Power at TT, workload (whole-run average) | as stated | 96.46 mW (over the pair stream: 222.95 mW, 13.69 mW a tile) | release run (top run 3); stream: `vre_top_r20_stream` |
| Clock-pin slew at TT; port-register skew | 60 ps; 41.65 ps | 58.3 ps at worst (`u_status.late_pair[1]`); 25.9 ps | release run (top run 3) |
| DRC, routing, LVS | clean | clean in the default draw (10,666 and 190,492 stock markers not judged), 0 router markers, LVS pass | release run |

The worst paths of each grade level are listed in the grade top's run
record, section 8.4: at SS the tile's worst setup path is the
`drop_pulse` flop to its port and the top's three are the result buffer's
read select into `total_out`; at FF the tile's worst hold paths are the
inputs from the spine's registers (`rst_core`, `group_en`), which the tile
times against a zero minimum, and the top's are the tiles' outputs into
the adder tree and `stall` into its port register.

Records: `runs/vre_g1200_measure.rst` (release 1.1 timed at 833 ps, each
level and flat), `runs/vre_tile_g1200.rst` and `runs/vre_top_g1200.rst`.
Top run 2 put one delay buffer ahead of the clock trunk, since run 1's
tree landed 14.1 ps early (424.7 ps at SS). `make handoff` writes release
2.0's views (`make handoff-1.1` and `make handoff-1.0` keep the earlier
releases').

Open at release 2.0, and stated so:

- The tile's hold margin at FF is 3.4 ps, on inputs from the spine's
  registers that the tile times against a zero minimum; flat hold at FF
  is +5.2 ps, on `stall` into its port register.
- The clock-pin slew at TT is 58.3 ps against the limit of 60 ps, on a
  late-pair flop of the status block (`u_status.late_pair[1]`), the least
  margin of the top's clock checks.
- The scan inputs' functional tile budget (333.2 ps, 40%) is smaller than
  the 649.5 ps that the flat path outside the tile takes; flat timing of
  that path passes (+11.9 ps). It is not a functional path.
- Over the pair stream (measured after release on release 2.0's layouts,
  `runs/vre_top_pg.rst`, section 3) the block draws 222.95 mW, 13.69 mW a
  tile, 318.5 mA a rail at 833 ps. The tile's drop is 0.24%, and the top's
  is 2.03% (VDD) and 2.21% (VSS), over its 1.5%; together 2.44%, over 2% a
  rail. Release 2.1 is release 2.0 with a grid that meets it.
- Everything listed open for release 1.0 and 1.1 above stays open: DRC is
  judged on the drawn windows only, `scan_out` is not checked in
  functional mode, the tile's control mutants stand at 19 of 20 under the
  release bars, there is no LVS device extraction, the IR drop is static,
  and no capture mode was timed.

## Release 2.1

Release 2.1 is release 2.0 with a power grid that holds the pair stream,
the block's operating point, and one layout at each level serves the
1.2 GHz part (833 ps) and the 1.125 GHz part (889 ps). Power and static IR
are judged over the stream: the last step of the testbench's `workload`
run, 256 edges on which all 16 lanes take a pair, printed by the
monitor's display lines (`stream/stream_tb.patch`) and read by the
command as `stream_from_ns` and `stream_to_ns` (block specification,
section 12; integration notes, section 10). Releases 1.0 to 2.0 judged the
whole run's average, which understates the stream about 2.3 times.

What changed is the top's supply metal, made on release 2.0's routed top
as a metal-only stage (`flow/vre_top/pg_grid.py`, `make pg-top-gds`): one
M6 strap of each net across every tile beside its centre line with a via
at every crossing with the tile's M5 straps, M8 straps every 3 um with
the nets alternating (48 a net in place of 29), and 27 more M9 straps in
the free columns. No cell, pin or signal wire changed. The tile is
release 2.0's, whose drop over the stream is 0.24%. The levels are
`vre_tile_g1200_pg` and `vre_top_g1200_pg` at 833 ps, and
`vre_tile_g1125_pg` and `vre_top_g1125_pg` at 889 ps, each top counting
the tile run at its own clock and window.

Release 2.1's figures below are those of its development build (the
second, made with an empty `build/` from commit `5b451d0`;
`runs/vre_top_pg.rst`, sections 5 to 7), whose whole runs of all four
levels ended **SIGNOFF PASS** (tiles 28 passed, tops 30 passed, each with
`--record`) and whose own checks all passed. The release bars tried on
the same layouts gave SIGNOFF PASS at all four levels (tiles 29 passed,
tops 31 passed, the record check passing against `runs/signoff.csv`;
record, section 9). On the same build `make signoff-2.0` and `make
signoff-1.x` judged releases 2.0 and 1.x once each with their hand-off
views; release 1.0's top step of `signoff-1.x` ran nothing, because its
recipe had been dropped, and after the recipe was restored that whole run
was made alone (record, section 9.2). Release 2.1 is not yet
released: its release run, one `make signoff` on a fresh clone of the
release commit and then `--release` on all four levels, has not been
made.

![Release 2.1: the top's supply metal on M6, M8 and M9 over the tiles (drawn from the development build's database)](runs/vre_top_pg_grid.png)

The targets against release 2.1's development runs:

| Target | Limit | 833 ps | 889 ps | Run |
|---|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | PASS, 28 passed; setup +10.0 ps SS, hold +3.4 ps FF | PASS, 28 passed; setup +66.0 ps SS, hold +3.4 ps FF | `vre_tile_g1200_pg`, `vre_tile_g1125_pg` |
| Top, whole sign-off | SIGNOFF PASS | PASS, 30 passed; setup +21.1 ps SS, hold +13.2 ps FF | PASS, 30 passed; setup +59.6 ps SS, hold +13.2 ps FF | `vre_top_g1200_pg`, `vre_top_g1125_pg` |
| Frozen keeps against release 2.0 (base layers, pins, pin order, outline) | 0 changes | 0 changes at both levels | 0 changes at both levels | the four whole runs |
| Power over the stream at TT | as stated | 222.97 mW, 13.69 mW a tile, 318.5 mA a rail | 208.99 mW, 12.83 mW a tile, 298.6 mA a rail | `vre_top_*_pg`, `vre_tile_*_pg` |
| Static IR over the stream, tile | 0.5% | 0.235% | 0.220% | `vre_tile_*_pg` |
| Static IR over the stream, top, VDD / VSS | 1.5% | 1.30% / 1.24% | 1.22% / 1.16% | `vre_top_*_pg` |
| Tile and top, worst rails | 2% a rail | 1.54% | 1.44% | the same runs |
| Throughput | 19.2 / 18.0 G pairs/s | 19.208 G pairs/s | 17.998 G pairs/s | `vre_top_*_pg` |
| Function; line and branch coverage; mutants, all and control | every total exact; 90%; 85%, 70% | bench 16 of 16 (top); 100% and 100%; 30 of 30 and 20 of 20 at both levels | the same | the four whole runs |
| Flat timing, func, SS / FF | met | setup +10.5 / +169.2 ps, hold +19.8 / +5.6 ps | setup +44.1 / +202.8 ps, hold +19.8 / +5.6 ps | `make pg-flat-timing-*` |
| Flat timing, shift, SS / FF | met | setup +309.5 / +513.3 ps, hold +29.9 / +7.7 ps | setup +365.5 / +569.3 ps, hold +29.9 / +7.7 ps | `make pg-flat-timing-*` |
| Mean arrival at the top's registers | within 10 ps of 438.8 ps (SS), 269.9 ps (FF) | 446.4 ps (+7.6), 274.5 ps (+4.6) | the same tree | `make pg-clock-insertion-*` |
| Insertion, skew across the tiles | 595 ps, 100 ps | 377.3 to 530.0 ps, 45.6 ps SS; 235.3 to 325.5 ps, 32.2 ps FF | the same tree | `make pg-clock-insertion-*` |
| Clock-pin slew at TT; port-register skew | 60 ps; 41.65 / 44.45 ps | 58.3 ps; 26.0 ps | 58.3 ps; 26.0 ps | `vre_top_*_pg` |
| Nets routed again | no clock or signal net | VDD and VSS only (0 of 972 clock nets) | one layout | `make pg-rerouted` |
| Top's M5 to M6 vias on every tile strap | at least one | 12 on each of 448 straps (5,376) | one layout | `make pg-tile-vias` |
| SLVT share; gated tile flops | 35%; 85% | 5.96% top, 19.28% block, 20.17% tile; 99.07% | one layout | `make pg-top-checks`, `make g1200-tile-checks` |
| Spine utilization; scan shift; four-state | 56 to 70%; every chain; no unknown | 67.0%; 72 of 72; pass | one layout | `make pg-top-checks`, `make pg-four-state` |
| DRC, routing, LVS | clean | clean in the default draw (236,801 stock markers not judged), 0 routing violations, LVS pass | the same | `vre_top_*_pg` |

Release 2.1's thin margins are release 2.0's, none thinner by more than
0.1 ps (record, section 7): tile hold +3.4 ps at FF, flat hold +5.6 ps at
FF, flat setup +10.5 ps at SS, clock-pin slew 58.3 of 60 ps, mean arrival
+7.6 ps of its 10 ps window. The record lists candidates for power
recovery with their estimated savings (section 8); none is made in this
release, since each changes cells.

Open at release 2.1, and stated so:

- The release run has not been made, so release 2.1 is not released.
- The tile levels' `[frozen]` tables start from the final DEF of the
  same build's release 2.0 tile, because the command refuses a start that
  is the final database file itself. Release 2.1's tile is that layout, so
  the keeps hold by construction.
- The hand-off SDCs are the 1.2 GHz part's; the 1.125 GHz part uses
  release 1.x's top constraints and `constraints/vre_tile_g1125_func.sdc`
  with the same views (integration notes, section 10.4).
- The IR check draws each tile's current at the tile's centre line on
  every M5 supply strap; the grid was shaped to that model (block
  specification, section 12.3), and a tile's current spread over its rails
  would reach the top's straps by shorter paths.
- Everything listed open for releases 1.x and 2.0 above that the grid does
  not touch stays open: DRC is judged on the drawn windows only,
  `scan_out` is not checked in functional mode, there is no LVS device
  extraction, the IR drop is static, and no capture mode was timed.

## Release 2.2

Release 2.2 mends the control port: the acknowledge of an access that the
master drops at an APB reset no longer completes the master's next access
(interface specification, section 4.3; block specification, section 13).
The slave gains an owner flop, set by the cycle that sends a request and
kept while the same access is presented, and its response flops take an
acknowledge only while the owner is set and the access presented. The RTL
and test changes are `eco/apb_drop_rtl.patch` and `eco/apb_drop_tb.patch`,
which `make apb-source` applies to a copy of release 2.1's sources.

The change was first made as an ECO on release 2.1's routed top. Its
detailed routing did not close in seven trials: the last left one router
marker, on the clock leaf that the new flop joins, through two rounds of
rerouting (run record `runs/vre_top_apb.rst`, sections 3 and 4). The
ECO's scripts (`flow/vre_top/eco_apb_drop.tcl`,
`flow/vre_top/eco_apb_route.tcl`) stay in the tree outside the build and
CI; `make apb-edit` and `make apb-route` run them at commit `d82c167`.

Release 2.2's top is therefore a new run: release 2.0's top flow on the
patched RTL (`make apb-final`, work folder `build/vre_top_apb`), with
release 2.0's tile, tile views, start files, constraints and settings;
release 2.1's grid added by the same metal-only stage (`pg_grid.py`); and
two scripted ECO stages on the routed database (`make apb-gds`): one delay
cell that the repair on extracted wires had put on a long wire to
`apb_prdata[27]`, 114 ps over the slew limit, takes a BUFx2
(`flow/vre_top/eco_slew.tcl`), and the trunk delay buffer that the tree
stage added comes out again, because the routed mean clock arrival at the
top's flops was 13.8 ps later than release 1.x's, over its 10 ps window
(`flow/vre_top/eco_trunk.tcl`). The tile is release 2.0's. Its levels are
`vre_top_g1200_apb` (833 ps) and `vre_top_g1125_apb` (889 ps), with
release 2.1's locked limits and a `[frozen]` table that keeps release
1.x's outline, pins and pin order; each reads release 2.1's tile run at
its clock.

Releases 1.0, 1.1, 2.0 and 2.1 do not carry the mend; release 2.2 does.
A host on an earlier release should start no access while `rst_apb_n` is
low (integration notes, section 12).

Release 2.2 is built and signed off on the development build of commit
`287ae2c`: the whole sign-off runs `vre_top_g1200_apb` and
`vre_top_g1125_apb` ended **SIGNOFF PASS** (30 passed each, with
`--record`, whose rows are in `runs/signoff.csv`), on release 2.1's tile
runs `vre_tile_g1200_pg` and `vre_tile_g1125_pg` in the same build folder
(SIGNOFF PASS, 29 passed each, made at commit `6833f5f`; the tile and its
sources have not changed since), and the own checks below passed on the
same layout (run record `runs/vre_top_apb.rst`, section 6). Its release run, one `make
signoff` on a fresh clone and then `--release` at its levels, has not been
made, so release 2.2 is not yet released.

![Release 2.2: the new top, routed (development build of commit 287ae2c)](runs/vre_top_apb_route.png)

| Target | Limit | 833 ps | 889 ps | Run |
|---|---|---|---|---|
| Top, whole sign-off | SIGNOFF PASS | PASS, 30 passed; setup +13.5 ps SS, hold +17.6 ps FF | PASS, 30 passed; setup +69.5 ps SS, hold +17.6 ps FF | `vre_top_g1200_apb`, `vre_top_g1125_apb` |
| Frozen keeps against release 1.x's start (pins, pin order, outline) | 0 changes | 0 changes | 0 changes | the same runs |
| Function; line and branch coverage; mutants, all and control | every total exact; 90%; 85%, 70% | bench 16 of 16; 100% and 100%; 100% and 100% | the same | the same runs |
| Throughput | 19.2 / 18.0 G pairs/s | 19.208 G pairs/s | 17.998 G pairs/s | the same runs |
| Power over the stream at TT | as stated | 222.94 mW | 208.96 mW | the same runs |
| Static IR over the stream, top, VDD / VSS | 1.5% | 1.30% / 1.24% | 1.22% / 1.16% | the same runs |
| Clock-pin slew at TT; port-register skew | 60 ps; 41.65 / 44.45 ps | 28.2 ps; 30.7 ps | 28.2 ps; 30.7 ps | the same runs |
| DRC, routing, LVS | clean | clean in the default draw (237,107 stock markers not judged), 0 routing violations, LVS pass | the same | the same runs |
| Flat timing, func, SS / FF | met | setup +13.5 / +161.4 ps, hold +30.7 / +7.7 ps | setup +58.9 / +217.4 ps, hold +30.7 / +7.7 ps | `make apb-flat-timing-*` |
| Flat timing, shift, SS / FF | met | setup +319.2 / +515.2 ps, hold +30.7 / +7.7 ps | setup +375.2 / +571.2 ps, hold +30.7 / +7.7 ps | `make apb-flat-timing-*` |
| Mean arrival at the top's registers | within 10 ps of 438.8 ps (SS), 269.9 ps (FF) | 434.4 ps (-4.4), 274.0 ps (+4.1) | one tree | `make apb-clock-insertion-*` |
| Insertion, skew across the tiles | 595 ps, 100 ps | 374.7 to 504.0 ps, 40.5 ps SS; 236.1 to 320.3 ps, 28.3 ps FF | one tree | `make apb-clock-insertion-*` |
| Top's M5 to M6 vias on every tile strap | at least one | 12 on each of 448 straps (5,376) | one layout | `make apb-tile-vias` |
| SLVT share; spine utilization | 35%; 56 to 70% | 5.72% top, 19.24% block; 68.4% | one layout | `make apb-top-checks` |
| Scan shift through every chain; four-state | every chain; no unknown | 72 of 72, the owner flop in chain 71 (76 flops); pass | one layout | `make apb-top-checks`, `make apb-four-state` |

On the same build `make handoff` wrote release 2.2's views (release
2.0's tile, release 2.2's top) and its view check passed (HANDOFF PASS, 18
files in the manifest).

The new top's margins differ from release 2.1's: setup at SS is +13.5 ps
at 833 ps (release 2.1: +21.1 ps), hold at FF +17.6 ps (+13.2 ps), flat
hold at FF +7.7 ps (+5.6 ps), and the clock-pin slew 28.2 ps (58.3 ps).
The tile is release 2.0's, so its figures are release 2.1's.

Open at release 2.2, and stated so:

- The release run has not been made, so release 2.2 is not released, and
  `make signoff` has not been run on it from a clean checkout; the
  figures above come from the development build, stage by stage.
- When a master drops an access at the very edge at which its
  `apb_pready` is sampled, `apb_pready` is high in the cycle after the
  drop, because the response flops were loaded while the access was still
  presented. Nothing completes on it, but the testbench's monitor would
  fail it, so the case is not driven (block specification, section 13.1).
- Two ECO stages mend the new run after routing: a delay cell that the
  flow's repair on extracted wires used as a repeater, and a trunk delay
  buffer that the tree stage sized against the placement estimate. The
  flow itself is release 2.0's and was not changed, so a later run of it
  can meet both again; the stages handle them as found.
- Everything listed open for release 2.1 stays open.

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
of the status registers (and its failure on a wrapping counter), the
patched copy of release 1.1 with `signoff --only lock,design,bench` and its
unit testbench, the worst-path table on a written report (and its failure
on a cut one), and `signoff --early` on the placed tile and on the
synthesized netlists of the top and of the ECO's patched RTL, and the
grade's patched copy, benches, tile placement, floorplan and start checks,
top synthesis and `--early` runs, and release 2.1's: the copies with the
stream window, `signoff --only lock,design,bench` on its four levels, the
window read back from the benches at 833 and 889 ps (and its failure on a
log without its end), the tile via count on a small top (and its failure
with one strap's vias left out) and the rerouted-net check's failure on a
clock net routed again, and release 2.2's: its patched copy, the
synthesis of its new top with `signoff --early`, `signoff --only
lock,design,bench` at 833 and 889 ps, and the bench with release 2.2's
test built on release 2.1's RTL, which must fail with the dropped read's
acknowledge completing the next write. The flow steps run one after another in
one lane, beside a lane for the top's mutant run and a lane for the
benches and the checks on bad inputs, each with a fixed `signoff -j`. It
prints each step's time, then `N passed, N failed`, and takes about 22
minutes.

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
| `make eco-source`, `make eco-synth` | the patched copy of release 1.1 in `build/eco/source`, and its synthesis |
| `make eco-gds` | the ECO of release 1.1 on release 1.0's routed top, to GDS (flow variant `eco`) |
| `make eco-signoff`, `make eco-checks`, `make eco-flat-timing`, `make eco-clock-insertion`, `make eco-four-state` | the ECO top's whole sign-off run and own checks |
| `make eco-slack` | slack of the released paths that the ECO loads, before and after |
| `make worst-paths` | the three worst setup paths at SS and hold paths at FF of each level's whole run, functional mode |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and mode SDCs of release 2.2 (release 2.0's tile, release 2.2's top) in `build/handoff`, with a manifest |
| `make handoff-2.1` | the same views of release 2.1 in `build/handoff_2.1` |
| `make handoff-2.0`, `make handoff-1.1`, `make handoff-1.0` | the same views of release 2.0 in `build/handoff_2.0`, of release 1.1 (ECO top, tile of release 1.0) in `build/handoff_1.1`, and of release 1.0 in `build/handoff_1.0` |
| `make g1200-measure` | release 1.1's tile and ECO top timed at 833 ps, each level and flat, with the failing endpoints by class and the tile budgets that flat timing needs |
| `make g1200-source` | the grade's sources in `build/g1200/source`: release 1.1's patched copy with the patches in `g1200/` |
| `make g1200-tile-final`, `make g1200-tile-signoff` | the grade's tile from RTL to GDS in `build/vre_tile_g1200`, on release 1.x's outline and pins, and its whole sign-off run |
| `make g1200-top-views`, `make g1200-top-gds`, `make g1200-top-signoff` | the grade tile's views, the grade's top to GDS in `build/vre_top_g1200`, and its whole sign-off run |
| `make g1200-flat-timing`, `make g1200-clock-insertion` | flat timing of both grade levels, and insertion, skew and the mean arrival against release 1.x's |
| `make g1200-tile-start-area`, `make g1200-top-start-area`, `make g1200-tile-budgets` | the grade's starting utilization against release 1.x's, and its tile budgets against its own flat timing |
| `make g1200-tile-checks`, `make g1200-top-checks`, `make g1200-four-state` | SLVT share, gated flops, spine utilization and scan shift on the grade's final netlists, and the four-state check on its sources |
| `make g1200-start` | the start files in `g1200/start` (release 1.x's die, rows, taps, tiles and pins), written again from release 1.1's final databases |
| `make signoff` | every build of releases 1.0, 1.1, 2.0, 2.1 and 2.2 from a clean checkout, the judging of release 2.2 (release 2.1's tile runs at both clocks, release 2.2's top at both clocks, and its own checks), then its hand-off views; fails unless every judging step passes |
| `make signoff-1.x`, `make signoff-2.0`, `make signoff-2.1` | the judging of releases 1.x, 2.0 and 2.1 on the builds that `make signoff` left, with their hand-off views |
| `make stream-source` | the testbench copies with the stream window (`stream/stream_tb.patch`): release 1.0's in `build/stream/r10`, release 1.1's in `build/stream/r11`, the grade's in `build/pg/source` |
| `make stream-measure` | power and IR over the pair stream on the released layouts of releases 1.0, 1.1 and 2.0, and the four steps of release 2.0's workload beside it |
| `make ir-split-r20`, `make ir-split-pg`, `make ir-split-tile` | the drop over the stream solved with one layer group ideal at a time (`scripts/ir_split.py`), on release 2.0's top, release 2.1's top and the tile |
| `make pg-top-grid`, `make pg-top-gds` | release 2.1's metal on release 2.0's routed top (`flow/vre_top/pg_grid.py`), and its final stages and GDS (variant `pg` in `build/vre_top_g1200`) |
| `make pg-picture` | the picture of release 2.1's supply metal, `runs/vre_top_pg_grid.png` |
| `make pg-tile-signoff-g1200`, `make pg-tile-signoff-g1125`, `make pg-top-signoff-g1200`, `make pg-top-signoff-g1125` | release 2.1's four whole sign-off runs, each tile before its top |
| `make pg-flat-timing-g1200`, `make pg-flat-timing-g1125`, `make pg-clock-insertion-g1200`, `make pg-clock-insertion-g1125` | flat timing and the clock of release 2.1 at 833 and 889 ps |
| `make pg-tile-vias`, `make pg-rerouted`, `make pg-top-checks`, `make pg-four-state`, `make pg-stream-window` | the top's M5 to M6 vias on every tile strap, the nets of release 2.1's top routed again against release 2.0's, SLVT, spine and scan shift on release 2.1's top, four-state on its sources, and the stream window of its tile runs |
| `make apb-source` | release 2.2's sources in `build/apb/source`: release 2.1's with `eco/apb_drop_rtl.patch` and `eco/apb_drop_tb.patch` |
| `make apb-synth`, `make apb-final` | release 2.2's top, a new run of release 2.0's top flow on the patched RTL in `build/vre_top_apb`, to synthesis or to its final database |
| `make apb-route`, `make apb-gds`, `make apb-picture` | release 2.1's grid on that run (`flow/vre_top/pg_grid.py`), the ECO stages on it (`flow/vre_top/eco_slew.tcl`, `flow/vre_top/eco_trunk.tcl`), its final stages and GDS (variant `pg` of `build/vre_top_apb`), and `runs/vre_top_apb_route.png` |
| `make apb-top-signoff-g1200`, `make apb-top-signoff-g1125` | release 2.2's whole sign-off runs at 833 and 889 ps |
| `make apb-flat-timing-g1200`, `make apb-flat-timing-g1125`, `make apb-clock-insertion-g1200`, `make apb-clock-insertion-g1125`, `make apb-tile-vias`, `make apb-top-checks`, `make apb-four-state` | release 2.2's own checks: flat timing and the clock at both clocks, the tile vias, SLVT, spine and scan shift through the chains with the new flop, and four-state on its sources |
| `make four-state` | the Icarus check that no control output is unknown after reset |
| `make unit-bench` | the unit testbench of the status registers |
| `make top-bumps` | the micro-bump feed points of the top's sign-off, from its floorplan database |

Each stage reruns when the content of its inputs changes, so a fresh
checkout against an old `build/` reruns nothing that is still current.
`build/` is not committed. Run records and layout pictures are in `runs/`.
