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

Every figure below was read from the development build of this work,
whose release 1.0, 1.1 and 2.0 layouts are those of their release runs
(netlists equal file for file with release 2.0's release build). Sign-off
is ``signoff`` 1.6d; each run named below has its own ``--out`` folder,
and the tile runs ran with 4 threads, the tops' with 3 or 4.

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

==========================  ==============  ==============  ==============  ==============
Figure (TT)                 Release 1.0     Release 1.1     Release 2.0     Release 2.0
                            889 ps, stream  889 ps, stream  833 ps, stream  833 ps, whole
==========================  ==============  ==============  ==============  ==============
Block power                 209.54 mW       209.58 mW       222.95 mW       96.46 mW
  16 tiles                  205.94 mW       205.94 mW       219.00 mW       92.28 mW
  top's own cells           3.59 mW         3.64 mW         3.95 mW         4.18 mW
Supply current a rail       299.3 mA        299.4 mA        318.5 mA        137.8 mA
IR drop, top, VDD           1.91% (13.4 mV) 1.91% (13.4 mV) 2.03% (14.2 mV) 0.87%
IR drop, top, VSS           2.08% (14.5 mV) 2.08% (14.5 mV) 2.21% (15.4 mV) 0.94%
Tile and top together       2.31%           2.31%           2.44%           1.12%
==========================  ==============  ==============  ==============  ==============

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

==================================  ================  ================
Layer group made ideal              VDD, at the worst VSS, at the worst
                                    point (share)     point (share)
==================================  ================  ================
As built                            14.235 mV         15.447 mV
M9 landings and straps              10.223 mV (28%)   11.271 mV (27%)
M8 to M9 cuts                       13.069 mV (8%)    14.118 mV (9%)
M8 straps                           6.920 mV (51%)    6.741 mV (56%)
M7 straps and M7 to M8 cuts         8.246 mV (42%)    8.324 mV (46%)
M6 straps and M6 to M7 cuts         10.857 mV (24%)   11.908 mV (23%)
M5 to M6 cuts into the tiles        14.019 mV (2%)    15.222 mV (2%)
Tiles' M5 straps                    6.005 mV (58%)    7.147 mV (54%)
Top's M2 to M5 stacks               14.234 mV (0%)    15.445 mV (0%)
Top's M1 and M2 rails               13.241 mV (7%)    14.133 mV (9%)
==================================  ================  ================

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
