.. ============================================================================
.. vre_top_pg.rst  Power and IR at the pair stream, and release 2.1
.. ============================================================================

==================================================
Power and IR at the pair stream, and release 2.1
==================================================

1. Start
========

Releases 1.0 to 2.0 judged power and static IR over the average of the
testbench's whole ``workload`` run, of which the pair stream, the block's
operating point, is 32%. This record measures power and IR over the stream
on the released layouts, reinforces the top's grid where the drop sits as a
metal-only change on release 2.0, and signs the result off at both clocks
as release 2.1 (block specification, section 12).

Sections 2 to 4 were read from the first development build of this work,
whose release 1.0, 1.1 and 2.0 layouts are those of their release runs
(netlists equal file for file with release 2.0's release build).
Sections 5 to 7 were read from a second development build, made on a new
machine with an empty ``build/`` from commit ``5b451d0``; later commits change sign-off configurations and
documents only. Sign-off is
``signoff`` 1.6d; each run named below has its own ``--out`` folder, and
every run had 4 threads.

2. The stream window
====================

The monitor's display lines (``stream/stream_tb.patch``) print ``FIGURE
stream_from_ns`` at the edge that takes each step's first pairs and
``FIGURE stream_to_ns`` at the edge that takes its last.
``scripts/stream_window.py`` read the workload's log of the tile's power
check at 833 ps (``vre_tile_r20_stream``)::

    step 1: 147.858 to 360.273 ns, 256 pair edges
    step 2: 391.094 to 603.509 ns, 256 pair edges
    step 3: 634.330 to 846.745 ns, 256 pair edges
    step 4: 877.566 to 1089.981 ns, 256 pair edges
    window: 877.566 to 1089.981 ns, 212.415 ns, 255 periods, 256 edges taking pairs
    STREAM WINDOW PASS

and at 889 ps the last step's window is 936.562 to 1163.257 ns (226.695
ns). The command's note of the window it used::

    note: activity is counted from 877.566 to 1089.98 ns of the run's 2656.3

The window holds 256 edges, every one of which takes a pair on all 16
lanes: the bench fails a run in which a pair phase takes fewer than 16
pairs on any of its edges, and the workload passes, so the all-lane share
in the window is 100%. The window runs from the first pair's edge to the
last pair's, 255 periods; the tiles' later pipeline stages still work on
the last pairs after it ends, and fill over the first few edges of it.

Beside it, the four steps together (147.858 to 1089.981 ns, drains
between them included; ``vre_tile_r20_span.toml``, ``vre_top_r20_span.toml``,
``make stream-span``)::

    note: activity is counted from 147.858 to 1089.98 ns of the run's 2656.3
    figures: power_mw=13.007        (tile)
    figures: power_mw=212.81        (top, each tile at 13.007 mW by power.macro_mw)

The four steps read 5.0% below the last step's stream at the tile (13.007
against 13.687 mW) and 4.5% below at the top (212.81 against 222.95 mW).

3. Measure first: the released layouts over the stream
=======================================================

Each released layout was judged over the window (``make stream-measure``):
the tiles whole, then each top's power and IR with its ``[[macro]]`` naming
the tile run at its own clock and window. Release 1.0's tile and release
2.0's tile runs passed every check but ``record`` (``runs/signoff.csv``
has no row for these measurement configurations); the tops count a tile
report that is a whole run, as the notes below show.

3.1 Tiles
---------

=====================================  ==================  ==================  ==================
Figure (TT)                            Release 1.0, 889    Release 2.0, 833    Release 2.0, 833,
                                       ps, stream          ps, stream          whole run
=====================================  ==================  ==================  ==================
Power                                  12.871 mW           13.687 mW           5.767 mW
  internal, switching, leakage         7.437, 5.376,       7.909, 5.720,
                                       0.059 mW            0.059 mW
  clock, sequential, combinational     1.876, 3.043,       1.923, 3.243,
                                       7.952 mW            8.522 mW
Supply current a rail                  18.4 mA             19.6 mA             8.2 mA
IR drop, VDD                           0.238% (1.67 mV)    0.235% (1.65 mV)    0.18%
IR drop, VSS                           0.188% (1.32 mV)    0.210% (1.47 mV)
=====================================  ==================  ==================  ==================

Runs: ``vre_tile_r10_stream`` and ``vre_tile_r20_stream``; the whole-run
figures are release 2.0's (``runs/signoff.csv``). Both tiles are within
their 0.5% over the stream. In the tile's own run the drop sits in the M1
and M2 rails and the M2 to M5 stacks beneath its M5 straps, which are its
feed points: with the rails ideal the worst drop falls to 0.33 mV (VDD)
and 0.32 mV (VSS), with the stacks ideal to 1.01 and 0.84 mV (``make
ir-split-tile``).

3.2 The tile power that each top counted
----------------------------------------

==========================  =================================  ==================================
Top run                     Its note                           The tile report it names
==========================  =================================  ==================================
``vre_top_r10_stream``      each vre_tile counts with the      ``vre_tile_r10_stream``: 12.871
                            12.87 mW of its own run            mW, 936.562 to 1163.26 ns
``vre_top_r11_stream``      each vre_tile counts with the      ``vre_tile_r10_stream``: 12.871
                            12.87 mW of its own run            mW, 936.562 to 1163.26 ns
``vre_top_r20_stream``      each vre_tile counts with the      ``vre_tile_r20_stream``: 13.687
                            13.69 mW of its own run            mW, 877.566 to 1089.98 ns
==========================  =================================  ==================================

Each top's window is the same as its tile's (``activity is counted from
936.562 to 1163.26 ns`` at 889 ps for both release 1.x tops, ``877.566 to
1089.98 ns`` at 833 ps). A first try of the tops with ``--only`` tile
runs counted no tile power at all (``the power of vre_tile is only what
Liberty and power.macro_mw state``): a tile report is counted only from a
whole run.

3.3 Tops
--------

==========================  ================  ================  ================  ================
Figure (TT)                 Release 1.0       Release 1.1       Release 2.0       Release 2.0
                            889 ps, stream    889 ps, stream    833 ps, stream    833 ps, whole
==========================  ================  ================  ================  ================
Block power                 209.54 mW         209.58 mW         222.95 mW         96.46 mW
  16 tiles                  205.94 mW         205.94 mW         219.00 mW         92.28 mW
  top's own cells           3.59 mW           3.64 mW           3.95 mW           4.18 mW
Supply current a rail       299.3 mA          299.4 mA          318.5 mA          137.8 mA
IR drop, top, VDD           1.91% (13.4 mV)   1.91% (13.4 mV)   2.03% (14.2 mV)   0.87%
IR drop, top, VSS           2.08% (14.5 mV)   2.08% (14.5 mV)   2.21% (15.4 mV)   0.94%
Tile and top together       2.31%             2.31%             2.44%             1.12%
==========================  ================  ================  ================  ================

Runs: ``vre_top_r10_stream``, ``vre_top_r11_stream``, ``vre_top_r20_stream``;
the whole-run column is release 2.0's. Each top fails its 1.5% over the
stream on both rails, and tile and top together (the tile's worst rail
and the top's) are over the requirements' 2% a rail. The block's power by
the command's parts over the stream at 833 ps, sixteen tiles and the top's
own cells together: internal 128.34 mW, switching 93.62 mW, leakage 1.00
mW; clock 32.12 mW, sequential 52.15 mW, combinational 138.69 mW.

3.4 Where the drop sits
-----------------------

The command's voltage file of ``vre_top_r20_stream`` gives each tile at
its centre and each cell of the top (``scripts/ir_files.py``)::

    VDD: worst drop 14.235 mV (2.034%) at g_lane[0].u_tile (37.968, 257.175)
    VDD: 16 u_tile instances, 10.724 to 14.235 mV
    VDD: other cells, worst 11.389 mV at input1282 (14.607, 290.520)
    VSS: worst drop 15.447 mV (2.207%) at g_lane[8].u_tile (37.776, 34.425)
    VSS: 16 u_tile instances, 10.986 to 15.447 mV
    VSS: other cells, worst 13.096 mV at input1629 (13.473, 1.350)

Every tile is over 10.5 mV (1.5%) on both rails, so the drop is a
property of the whole array and not of one corner. The worst tiles are at
the west and east edges, each between the bumps of its net. Its current
file gives the current of each layer (VDD; VSS alike)::

    M5    5933 segments, largest  1.065 mA
    M6    3520 segments, largest  1.094 mA
    M7    9468 segments, largest  1.636 mA
    M8   26721 segments, largest  3.707 mA
    M9   26149 segments, largest  6.340 mA
    V5    6563 segments, largest  0.961 mA, all vias together 321.327 mA
    V6    5331 segments, largest  1.530 mA, all vias together 323.129 mA
    V7   18093 segments, largest  0.807 mA, all vias together 467.737 mA
    V8   41690 segments, largest  0.938 mA, all vias together 1374.842 mA
    V8 under the bump landings 1111.792 mA, under the full straps 263.050 mA

All of the tiles' 318.5 mA passes the M5 to M6 vias into the tiles' straps.
The M8 to M9 vias under the landings carry 81% of that layer's current and
the full M9 straps the rest. The M9 segments next to the bump feeds carry
the largest currents, as the landings spread each bump's 17.7 mA.

The files do not give the voltage of each layer. The same solve (PDNSim,
with the command's instance powers, bump feeds, the kit's resistances and
each tile at 13.69 mW) was therefore run again with one layer group at a
time made ideal (``scripts/ir_split.py``, ``make ir-split-r20``). It gives
the command's drop as built (14.235 and 15.447 mV, against the command's
14.2 and 15.4 mV), and a group's share is what it takes off the drop at
the worst point. The shares of a mesh do not add up to 100%.

==================================  ==================  ==================
Layer group made ideal              VDD, at the worst   VSS, at the worst
                                    point (share)       point (share)
==================================  ==================  ==================
As built                            14.235 mV           15.447 mV
M9 landings and straps              10.223 mV (28%)     11.271 mV (27%)
M8 to M9 cuts                       13.069 mV (8%)      14.118 mV (9%)
M8 straps                           6.920 mV (51%)      6.741 mV (56%)
M7 straps and M7 to M8 cuts         8.246 mV (42%)      8.324 mV (46%)
M6 straps and M6 to M7 cuts         10.857 mV (24%)     11.908 mV (23%)
M5 to M6 cuts into the tiles        14.019 mV (2%)      15.222 mV (2%)
Tiles' M5 straps                    6.005 mV (58%)      7.147 mV (54%)
Top's M2 to M5 stacks               14.234 mV (0%)      15.445 mV (0%)
Top's M1 and M2 rails               13.241 mV (7%)      14.133 mV (9%)
==================================  ==================  ==================

The tiles' M5 straps take the largest share because of how the command
draws a tile's current: its current file shows each tile's current
leaving every M5 supply strap at one node on the tile's centre line
(y = 257.175 um for ``g_lane[0]``), so all of a strap's current runs along
the M5 from the nearest M6 straps of the top's tile grid, 1.35 um away on
one side and 4.05 um on the other. In silicon a tile draws its current
along its rails over its whole area; the model is the command's, and
release 2.1 is held to it.

The drop therefore sits in three places that the grid can take: the M5
run from the top's M6 straps to each tile's centre line, M8, and M9 with
its landings; M7 takes a large share too, but it carries the top's signal
routes and its clock trunk, so it was not changed.

4. The grid as a metal-only change
==================================

4.1 What the stage adds
-----------------------

``flow/vre_top/pg_grid.py`` (``make pg-top-grid``) copies release 2.0's
final database of the top and adds the metal of the block specification's
section 12.3; the flow's final stages then write the netlist, the
parasitics and the GDS (variant ``pg`` of the grade's top). Its report::

    M6: 32 straps over the tiles, 448 M5 to M6 vias, 224 M6 to M7 vias
    M8: 58 straps with 116 pin stubs, 1914 M7 to M8 and 1520 M8 to M9 vias removed;
        48 VDD and 48 VSS straps every 3.0 um placed, each with its pin stubs at
        both edges, and 3168 M7 to M8 vias
    M9: 14 VDD and 13 VSS straps added in 32 free columns, every 3.0 um;
        3831 M8 to M9 vias on the straps and landings of both nets
    no cell and no signal wire changed

The M6 straps lie 0.06 to 0.30 um from the tiles' centre lines, on the
free tracks nearest them: for ``g_lane[0].u_tile`` VDD at 256.976 um
(-0.199) and VSS at 257.336 um (+0.161), each from x = 2.616 to 73.128
um with 14 M5 to M6 and 7 M6 to M7 vias.

Two tries led there, each solved as in section 3.4 at release 2.0's
stream powers with the kit's resistances, before any run of the flow
(``scripts/ir_split.py``; the first on the try's own database):

==================================================  ==============  ==============
Try                                                 VDD             VSS
==================================================  ==============  ==============
Release 2.0 as built                                14.24 mV        15.45 mV
M6 straps beside the tiles' centre lines alone      12.41 mV        12.63 mV
and M8 every 3 um, and M9 straps in the free        9.11 mV         8.66 mV
columns (release 2.1's final database)              (1.30%)         (1.24%)
==================================================  ==============  ==============

With the centre-line straps alone the drop stayed over 10.5 mV, and M8
took 61% (VDD) and 71% (VSS) of it at the worst point, so M8 and M9 were
added in the same step. The first solves of the tries used the
database's M8 and M9 resistances (0.336 and 0.356 ohm), lower than the
kit's 0.401 that the command sets, and read 0.9 and 1.0 mV low against
the command's 14.2 and 15.4 mV on release 2.0; ``scripts/ir_split.py``
sets the kit's values since.

The first GDS of the stage failed the command's ``routing`` check
(``--only frozen,grid,macros,routing``, ``try_pg_top_layout``)::

    fail shorts: 1 shorts: VDD to VSS on M8 at 0.020 10.770 um

The grid build had made every M8 strap a pin at the die's west and east
edges as well, with stubs 40 dbu deep that the stage had left behind when
it took the old straps out, and the old VDD strap's stub at 9.27 to 11.27
um lay on the new VSS strap at 10.27 to 12.27 um. The stage now removes
the old straps' stubs and gives each new M8 and M9 strap stubs of its own,
as the grid build does.

4.2 What stays
--------------

- No cell and no signal wire: ``frozen`` of both tops keeps
  ``base_layers`` (the same cells in the same places, fill too), pins,
  pin order and outline against release 2.0's final database (section 5).
- The tile: its drop over the stream is 0.24% at both clocks, so release
  2.1's tile is release 2.0's final database itself. A first run of its
  levels with a ``[frozen]`` table started from that database stopped
  with ``error run: frozen.start is the final layout itself``, and so did
  a run on a copy of it. The tables now start from the same layout's final
  DEF, and ``frozen`` passes 4 of 4 on it (``base_layers``, pins, pin
  order, outline). Since start and final are one layout of the same build,
  the table holds by construction: it shows that the tile levels judge
  release 2.0's tile, and no more.
- The clock nets: no signal wire changed, so every clock net keeps its
  routes; the new metal changes only the coupling of the wires under it.

5. Sign-off of release 2.1
==========================

The four levels were judged whole on the second development build (``make
pg-tile-signoff-g1200`` and so on, each tile before its top), every run
with ``--record``, which wrote the rows of ``runs/signoff.csv``::

    SIGNOFF PASS vre_tile_g1200_pg: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vre_tile_g1125_pg: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vre_top_g1200_pg: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS vre_top_g1125_pg: 30 passed; not applicable: antenna, rebuilt, faults, record

The tops' notes and items of power and IR::

    vre_top_g1200_pg
    note: activity is counted from 877.566 to 1089.98 ns of the run's 2656.3
    note: each vre_tile counts with the 13.69 mW of its own run
    ir drop/VDD pass 1.3007 % (at most 1.5), 9.1 mV at g_lane[0].u_tile (37.968, 257.175)
    ir drop/VSS pass 1.2356 % (at most 1.5), 8.65 mV at g_lane[8].u_tile (37.776, 34.425)

    vre_top_g1125_pg
    note: activity is counted from 936.562 to 1163.26 ns of the run's 2726.3
    note: each vre_tile counts with the 12.83 mW of its own run
    ir drop/VDD pass 1.219 % (at most 1.5), 8.53 mV at g_lane[0].u_tile (37.968, 257.175)
    ir drop/VSS pass 1.1581 % (at most 1.5), 8.11 mV at g_lane[8].u_tile (37.776, 34.425)

Each top counts the tile run of its own clock and window
(``vre_tile_g1200_pg``: 13.687 mW, 877.566 to 1089.98 ns;
``vre_tile_g1125_pg``: 12.829 mW, 936.562 to 1163.26 ns). The figures of
the four runs:

==========================  ================  ================  ================  ================
Figure                      Tile, 833 ps      Top, 833 ps       Tile, 889 ps      Top, 889 ps
==========================  ================  ================  ================  ================
Setup at SS, func           +10.0 ps          +21.1 ps          +66.0 ps          +59.6 ps
Hold at FF, func            +3.4 ps           +13.2 ps          +3.4 ps           +13.2 ps
Power over the stream (TT)  13.687 mW         222.97 mW         12.829 mW         208.99 mW
  top's own cells                             3.97 mW                             3.73 mW
Supply current a rail       19.6 mA           318.5 mA          18.3 mA           298.6 mA
IR drop, VDD                0.235%            1.301% (9.1 mV)   0.220%            1.219% (8.5 mV)
IR drop, VSS                0.210%            1.236% (8.7 mV)   0.197%            1.158% (8.1 mV)
Tile and top, worst rails                     1.54% (10.8 mV)                     1.44% (10.1 mV)
Throughput                                    19.208 G/s                          17.998 G/s
Frozen keeps                4 of 4, 0         4 of 4, 0         4 of 4, 0         4 of 4, 0
                            changes           changes           changes           changes
==========================  ================  ================  ================  ================

Tile and top together add the tile's worst rail to the top's worst rail
(0.235% and 1.301% at 833 ps, 0.220% and 1.219% at 889 ps), within 2% a
rail with 0.46% and 0.56% to spare. The top's ``frozen`` reports
``nets_rerouted`` 2, ``cells_added`` 0 and ``cells_moved`` 0; the two nets
are VDD and VSS (section 6). Clock-pin slew at TT is 58.271 ps on
``u_status.late_pair[1]`` at both clocks, port-register skew 26.0 ps at SS
(limits 41.65 ps at 833 ps and 44.45 ps at 889 ps), DRC passes in the
default draw (192 of 960 windows; 236,801 markers in 19 stock rules, not
judged), routing has 0 violations and 0 shorts, and LVS traces every net.

The three worst setup paths at SS and hold paths at FF in functional mode
(``make worst-paths``) are those of release 2.0 at 833 ps: the tile's
``drop_pulse`` flop to its port (+10.0 ps) and ``bcast_eos`` into the
``atom_gate`` clock gates (+17.3, +18.4 ps); the tile's hold on
``rst_core`` and ``group_en`` from the spine's registers (+3.4, +4.4,
+4.5 ps); the top's result buffer read select into ``total_out`` (+21.1,
+21.8, +23.4 ps); and the top's hold from the tiles' sums into the adder
tree and ``stall`` into its port register (+13.2, +13.4, +15.1 ps). At
889 ps the top's worst setup paths are on the scan ports in functional
mode (+59.6 ps ``scan_in[2]`` into ``g_lane[0].u_tile``, +64.3 and +65.1
ps into ``scan_out[64]`` and ``scan_out[65]``), which release 1.x's
constraints time at 889 ps.

6. Own checks of release 2.1
============================

All run on the second development build, each with its make target:

===========================================  ========================================================  =======
Check                                        Result                                                    Verdict
===========================================  ========================================================  =======
Flat timing, 833 ps, func, SS / FF           setup +10.5 / +169.2 ps, hold +19.8 / +5.6 ps             pass
Flat timing, 833 ps, shift, SS / FF          setup +309.5 / +513.3 ps, hold +29.9 / +7.7 ps            pass
Flat timing, 889 ps, func, SS / FF           setup +44.1 / +202.8 ps, hold +19.8 / +5.6 ps             pass
Flat timing, 889 ps, shift, SS / FF          setup +365.5 / +569.3 ps, hold +29.9 / +7.7 ps            pass
Insertion, SS / FF (limit 595 ps)            377.3 to 530.0 ps / 235.3 to 325.5 ps                     pass
Skew across the tiles, SS / FF (100 ps)      45.6 / 32.2 ps                                            pass
Mean arrival at the top's flops, SS / FF     446.4 ps (+7.6) / 274.5 ps (+4.6) against 438.8           pass
                                             and 269.9 ps, window 10 ps, at both clocks
SLVT share, top's own / block / tile         5.96% / 19.28% / 20.17% (limit 35%)                       pass
Gated tile flops                             99.07% (limit 85%)                                        pass
Spine utilization                            67.0% (56 to 70%), 18,844 fenced cells inside             pass
Scan shift                                   72 of 72 chains                                           pass
Four-state after reset                       no unknown control output, release 2.1's sources          pass
Top's M5 to M6 vias on every tile strap      16 tiles, 448 straps, 12 vias on each, 5,376              pass
Nets routed again                            25,406 nets (972 clock nets): VDD and VSS only,           pass
                                             0 signal nets, 0 clock nets
Stream window of the tile runs               256 edges, 255 periods, at 833 and 889 ps                 pass
===========================================  ========================================================  =======

Targets: ``pg-flat-timing-g1200``, ``pg-flat-timing-g1125``,
``pg-clock-insertion-g1200``, ``pg-clock-insertion-g1125``,
``pg-top-checks``, ``g1200-tile-checks`` (the tile is release 2.0's),
``pg-four-state``, ``pg-tile-vias``, ``pg-rerouted``,
``pg-stream-window``. The clock figures are the same at both clocks,
because one layout and one tree serve both. ``check_rerouted.py`` reads::

    25406 nets compared (972 clock nets): 2 supply nets and 0 signal nets with new routes, 0 of them clock nets
    supply nets with new routes: VDD VSS
    REROUTED PASS

7. Thin margins of release 2.0, before and after
================================================

Release 2.0's thinnest margins, which no cell change may repair in this
release, against release 2.1 at 833 ps:

=========================================  ===============  ===============
Margin                                     Release 2.0      Release 2.1
=========================================  ===============  ===============
Tile hold at FF                            +3.4 ps          +3.4 ps
Flat hold at FF, func                      +5.2 ps          +5.6 ps
Flat setup at SS, func                     +9.6 ps          +10.5 ps
Clock-pin slew at TT (limit 60 ps)         58.3 ps          58.3 ps
Mean arrival at SS against release 1.x     +7.9 ps          +7.6 ps
Top setup at SS / hold at FF               +21.2 / +12.5    +21.1 / +13.2
                                           ps               ps
=========================================  ===============  ===============

No margin got thinner by more than 0.1 ps. The tile is unchanged, and the
top's flops, tree and signal wires are as released, so what changes is
the coupling of the wires under the new M6, M8 and M9 metal, which the
final stage extracted again. Flat hold and setup moved by 0.4 and 0.9 ps
and the mean arrival by 0.3 ps, all toward more margin.

8. Candidates for power recovery
================================

The stream power of release 2.0's tile at 833 ps (``vre_tile_r20_stream``,
13.687 mW) was split by instance group in the same session, with the
command's activity and parasitics. The accumulator bank and the
multipliers draw two thirds of it:

==============================  ============  ===================
Group                           mW a tile     Of which in logic
==============================  ============  ===================
Accumulator bank                4.67          2.83
Multipliers                     4.55          3.09
Pipeline registers              1.44
Clock buffers                   0.88
Hold buffers                    0.29
Other units                     1.86
==============================  ============  ===================

The following candidates are estimated against those figures for the
whole block (16 tiles). None is made in release 2.1, because each changes
cells and so breaks the metal-only keep of this release.

==============================================  ================  ==========================================
Candidate                                       Saving (block)    Basis
==============================================  ================  ==========================================
Carry-save accumulation, one carry-propagate    10 to 20 mW       15 to 25% of the bank's 74.7 mW; the
add at the step's end                                             56-bit carry chains toggle every cycle
4:2 compressors in the multipliers' trees       5 to 10 mW        7 to 14% of the multipliers' 72.8 mW;
                                                                  Booth recoding is already shared
Operand isolation of idle lanes                 up to 8 mW        only outside the stream; every lane
                                                                  takes a pair in the stream window
Clock tree with fewer, larger buffers           3 to 5 mW         a quarter to a third of 14.1 mW of
                                                                  clock buffers across the tiles
Useful skew instead of hold buffers             up to 4.6 mW      the hold buffers' 0.29 mW a tile
==============================================  ================  ==========================================

9. Release bars, earlier releases and hand-off on the development build
=======================================================================

9.1 Release bars
----------------

``signoff run --release`` on the four levels of the second development
build, each with its own ``--out``, 4 threads, the tiles from 13:54 to
14:12 and the tops from 14:12 to 15:13 beside other judging::

    SIGNOFF PASS vre_tile_g1200_pg: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vre_tile_g1125_pg: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vre_top_g1200_pg: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vre_top_g1125_pg: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` and
passed at all four levels. The tiles' control mutants stand at 19 of 20
under the release bars, as in release 2.0 (the known survivor of the
top's bench, listed in the verification plan); the tops' are 20 of 20.
These runs are not the release run of release 2.1, which has not been
made.

9.2 Releases 1.x and 2.0 judged on this build
---------------------------------------------

``make signoff-2.0`` and ``make signoff-1.x`` judged the earlier releases
on the same build, once each, at 4 threads a step:

==================  ===============  ==============================================================
Target              Time             Result
==================  ===============  ==============================================================
``signoff-2.0``     12:46 to 14:28   10 of 10 judging steps passed; ``vre_tile_g1200`` SIGNOFF
                                     PASS 29 passed, ``vre_top_g1200`` SIGNOFF PASS 31 passed;
                                     HANDOFF PASS, 18 files
``signoff-1.x``     14:19 to 15:25   12 of 12 judging steps reported passed; ``vre_tile`` SIGNOFF
                                     PASS 28 passed, ``vre_top_eco`` SIGNOFF PASS 31 passed;
                                     HANDOFF PASS for releases 1.1 and 1.0, 18 files each;
                                     ``top-signoff`` ran nothing (see below)
==================  ===============  ==============================================================

The log of ``signoff-1.x`` shows ``make[2]: Nothing to be done for
'top-signoff'``: the restructuring of ``make/handoff.mk`` for release 2.1
had dropped the recipe of ``top-signoff`` and the definition of
``signoff_verdict``, the line that fails a step whose report's verdict is
not PASS. Release 1.0's top step therefore passed without a run, and the
other whole-run steps ran the command without reading its verdict (each
of their logs ends in SIGNOFF PASS, as quoted above). Both are restored;
the verdict reader exits 1 on a report whose verdict is OPEN. Release
1.0's top whole run was then made alone on the same build (``make
top-signoff``, 15:26 to 16:17): SIGNOFF PASS, 30 passed, with release 1.0's
figures (setup +38.6 ps at SS, hold +19.4 ps at FF, 97.12 mW), and the
verdict reader read PASS.

Release 2.0's levels gave release 2.0's figures again (tile setup +10.0
ps, hold +3.4 ps, 5.77 mW, IR 0.18%; top setup +21.2 ps, hold +12.5 ps,
96.46 mW, IR 0.94%), so the grade's levels of this build are release
2.0's.

9.3 Hand-off
------------

``make handoff`` wrote release 2.1's views into ``build/handoff``
(release 2.0's tile, release 2.1's top, the 1.2 GHz part's mode SDCs)::

    vre_tile: 126 clock-to-output arcs at the lightest load, SS 261.6 to 370.2 ps, FF 147.2 to 202.5 ps, median SS/FF 1.78
    vre_top: 360 clock-to-output arcs at the lightest load, SS 224.7 to 865.1 ps, FF 127.9 to 510.1 ps, median SS/FF 1.68
    manifest: 18 files in build/handoff/manifest.sha256
    HANDOFF PASS

10. What is open
================

- The release run of release 2.1: one ``make signoff`` on a fresh clone of
  the release commit with an empty ``build/``, then ``--release`` on all
  four levels, recorded with step times and the worst paths of each level.
- The tile levels' ``[frozen]`` tables start from the final DEF of the
  same build's tile (section 4.2), so they hold by construction.
- Only 192 of the top's 960 DRC windows are drawn in a run, as in every
  release before.
