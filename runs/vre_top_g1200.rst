.. ============================================================================
.. vre_top_g1200.rst  Top of the 1.2 GHz grade
.. ============================================================================

===============================
Top of the 1.2 GHz grade
===============================

1. Start
========

The grade's top is release 1.1's RTL through release 1.x's top flow,
placed and routed afresh: the Makefile's top rules with the grade's
configuration, constraints at 833 ps and tile views, in
``build/vre_top_g1200`` (``make g1200-top-views g1200-top-gds``). Its die,
core, tile origins and spine rows are read from release 1.x's layout
(``g1200/start/vre_top.mk``), and its pins are placed by release 1.x's pin
script on that die. The late-pair logic is synthesized with the rest of the
spine and placed by the flow, so it sits by its lanes' paths and not on the
ECO's taps. The tile is the grade's run 1. Every stage ran with 8 threads.

2. Run 1
========

The stages read as follows (the flow's own figures, against its SDC at
both corners, with a repair margin of 50 ps of setup and 20 ps of hold):

==============================  =============================================
Stage                           Result
==============================  =============================================
Synthesis                       cell area 2,443.9 um2 with scan flops, 2.8%
                                less than release 1.x's 2,514.1 um2 (ABC maps
                                at 833 ps); starting utilization 55.53%
Tree and repair                 setup +33.1 ps, hold +15.5 ps (estimate)
Global routing and repair       setup +34.1 ps, no overflow
Detailed routing, first flip    1 marker, 5 nets routed again
Repair on extracted wires       ``route_repair: before repair: setup 17.3
                                ps (TNS 0.0 ps), hold 16.7 ps``; 0 cells
                                added or changed
Second route, second flip       36 markers, 94 nets routed again,
                                ``route_flip: 0 markers after the ECO``
==============================  =============================================

The first GDS merged release 1.x's tile, because the top's route settings
name that tile's GDS, and sign-off's LVS stopped on it::

    fail gds/cells: 1 cells differ between the GDS and the database: vre_tile is not drawn as in its library

The grade's top rules now pass the grade tile's GDS to the flow, and the
GDS was written again from the same final database.

Sign-off's whole run on the new GDS (``--record``, 12 threads) ended::

    SIGNOFF PASS vre_top_g1200: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +17.4 ps at SS and hold +16.0 ps at FF, throughput 19.208 G
pairs/s, power 96.46 mW and die area 91,408 um2. ``frozen`` found the
pins, pin order and outline those of release 1.x, and ``levels`` read the
grade tile's whole run.

3. Own checks on run 1
======================

Flat timing of both grade levels at 833 ps (``make g1200-flat-timing``)
and the clock report (``make g1200-clock-insertion``) gave the figures
below.

==================================  ======================  ======================
Figure                              SS                      FF
==================================  ======================  ======================
Flat setup WNS, func                +7.8 ps                 +168.6 ps
Flat hold WNS, func                 +30.7 ps                +7.7 ps
Flat setup WNS, shift               +322.2 ps               +517.7 ps
Flat hold WNS, shift                +30.7 ps                +7.7 ps
Insertion, every flop               372.4 to 504.1 ps       231.1 to 307.7 ps
Skew across the tiles' flops        39.1 ps                 28.9 ps
Mean arrival at the top's flops     424.7 ps, -14.1 ps      261.4 ps, -8.5 ps
(release 1.x 438.8 and 269.9 ps)    **FAIL** (window 10)    pass
==================================  ======================  ======================

Flat timing passes in both modes at both corners (``FLAT TIMING PASS`` in
all four sessions), so the exit criterion of flat timing at 833 ps is met
on run 1. The worst flat setup path is a scan input into tile 0's first chain in
functional mode (+7.8 ps), then the result buffer's read select into the
output total (+17.4 ps). The classes of the measurement all pass flat: the
late-pair flops, the drop counters and the drain flag have 24 ps or more.
SLVT is 6.15% of the top's own cells and 19.29% of the whole block, and
the spine's cells fill 66.9% of its rows.

The mean arrival at SS misses release 1.x's by 14.1 ps. The top's flops
are balanced to the tiles' internal latency, and the grade's tile reaches
its flops earlier than release 1.x's, so the whole tree lands earlier. The
fix is a delay at the tree's root of about 14 ps, which insertion (504.1
ps against 595 ps) has room for; it has not been made.

Not run on the grade yet: the scan shift through the top's chains, and the
four-state check on the grade's sources. The mean arrival stands in
``signoff/pending``.

4. Run 2: clock arrival
=======================

Run 2 keeps run 1's synthesis, floorplan and placement and builds the tree
again (``make g1200-top-gds`` from the tree stage, 61 minutes on 8
threads). The post-tree script now takes ``TOP_CLOCK_MEAN_MIN``, which the
grade's make rules set, and puts delay buffers between the clock port and
the trunk until the estimated mean arrival at the top's flops reaches it.
The tiles and the top's flops move together, so the balance between them
and the port budgets, which count from the mean arrival, are unchanged.

The value follows from run 1. Its placement estimate of the mean was
428.8 ps at SS and the routed mean 424.7 ps, 4.1 ps lower. One BUFx2 ahead
of the trunk added 18.6 ps to the estimate on run 1's tree (tiles 423.1 to
441.7 ps, top flops 428.8 to 447.4 ps). The threshold is release 1.x's
438.8 ps plus the 4.1 ps, less half a buffer: 433.6 ps. The tree stage
reported::

    post_cts: tile flops -4.1 ps from the top's flops after 2 root, 197 leaf and 0 tile delay buffers
    post_cts: mean arrival at the top's flops 445.8 ps, 427.2 ps before 1 trunk delay buffers (at least 433.6 ps)

==============================  =============================================
Stage                           Result
==============================  =============================================
Tree and repair                 setup +33.0 ps, hold +14.2 ps (estimate)
Global routing and repair       no overflow (M2 28.6%, M4 29.8% used)
Detailed routing, first flip    0 markers
Repair on extracted wires       ``route_repair: before repair: setup 21.2
                                ps (TNS 0.0 ps), hold 12.5 ps``; 0 cells
                                added or changed
Second route, second flip       0 markers
==============================  =============================================

Sign-off's whole run (``--record``, 8 threads, 32 minutes) ended::

    SIGNOFF PASS vre_top_g1200: 30 passed; not applicable: antenna, rebuilt, faults, record

==================================  ==================  ==================
Figure                              Run 1               Run 2
==================================  ==================  ==================
Setup WNS, SS                       +17.4 ps            +21.2 ps
Hold WNS, FF                        +16.0 ps            +12.5 ps
Mean arrival at the top's flops,    424.7 ps            446.7 ps
SS (sign-off ``clocks``)
Mean arrival, FF                    261.4 ps            274.8 ps
Port-register skew                  not recorded        25.9 ps
Throughput                          19.208 G pairs/s    19.208 G pairs/s
Power at TT                         96.46 mW            96.46 mW
Static IR drop, VDD and VSS         0.94% (worst)       0.87% and 0.94%
Cell area                           3,258.6 um2         3,260.3 um2
DRC                                 pass                pass, 190,492 stock
                                                        markers not judged
==================================  ==================  ==================

``frozen`` again found the pins, pin order and outline those of release
1.x.

5. Own checks on run 2
======================

All own checks of the grade passed on run 2 (``make g1200-flat-timing
g1200-clock-insertion g1200-top-checks g1200-tile-checks g1200-four-state
g1200-tile-budgets``).

==================================  ======================  ======================
Figure                              SS                      FF
==================================  ======================  ======================
Flat setup WNS, func                +9.6 ps                 +169.4 ps
Flat hold WNS, func                 +18.6 ps                +5.2 ps
Flat setup WNS, shift               +310.2 ps               +513.7 ps
Flat hold WNS, shift                +29.3 ps                +7.5 ps
Insertion, every flop               376.6 to 530.4 ps       235.0 to 325.8 ps
Skew across the tiles' flops        45.6 ps                 32.2 ps
Mean arrival at the top's flops     446.7 ps, +7.9 ps       274.8 ps, +4.9 ps
(release 1.x 438.8 and 269.9 ps)    pass (window 10)        pass
==================================  ======================  ======================

The mean arrival is within the window at both corners, so the row of
``signoff/pending`` is removed. It lands 7.9 ps late at SS rather than the
planned 4 ps, because the estimate after repair read 3.7 ps above run 1's
offset. The latest flop moved from 504.1 to 530.4 ps, within the 595 ps
limit. Flat hold at FF fell from +7.7 to +5.2 ps. The worst hold path is
now ``stall`` into its port register (``u_port_registers.tile_stall``), an
input whose minimum delay of 0 counts from the mean arrival, so a register
clocked later than the mean has less hold margin there.

The scan shift passed through all 72 chains of the whole block (64 in the
tiles, 590 to 591 flops; 448 to 456 in the top and 75 on ``clk_apb``). SLVT
is 5.96% of the top's own cells (1,340 of 22,498) and 19.28% of the whole
block. The spine's cells fill 67.0% of its rows (window 56 to 70%). The
grade tile's chains shift, its gated share is 99.07% and its SLVT share
20.17%. The four-state check passed on the grade's sources.

The tile budgets against the grade's own flat timing need at most what
the SDC gives (lanes 588.1 of 590 ps, broadcast 569.8 of 610, controls
580.0 of 640, drain outputs 622.6 of 670) except the scan inputs, whose
tile budget of 40% (333.2 ps) leaves the tile 328.2 ps of slack where
flat timing reads +11.9 ps, so the path outside the tile needs 649.5 ps.
That is the top's scan-in wire to each tile's first chain in functional
mode, which the flat run times and passes. It is not a functional path, and
the tile budget was kept.

6. Release bars on the development layouts
==========================================

Ahead of the release run, ``signoff run --release`` was made on both
grade levels' development layouts (the grade's tile run 1 and top run 2,
built by commit ``e432b85``), each with its own ``--out``. Both passed::

    SIGNOFF PASS vre_tile_g1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vre_top_g1200: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed against ``runs/signoff.csv`` (19 of 19 items on
the tile, 22 of 22 on the top). Mutants were caught at 100% on both
levels, and control mutants at 95% on the tile and 100% on the top. These
runs are not the release run, which must rebuild both levels from a fresh
clone, and they are recorded only as a trial of the bars.

7. Rehearsal of make signoff
============================

``make signoff`` with both releases' lanes was started on a fresh clone of
commit ``e299d0a`` with an empty ``build/`` under ``/var/cache`` at 00:25,
as a rehearsal of the release run. It was stopped with the session, at
about 03:50, while release 1.x's lane was still judging, so it is no
release run. Its grade levels came out file for file as the development
build: the final netlists of the grade's tile and top are equal to tile
run 1's and top run 2's, and both whole runs ended SIGNOFF PASS with every
figure of the development runs (setup +10.0 and +21.2 ps, hold +3.4 and
+12.5 ps, mean arrival 446.7 ps).

The step times below are read from the log and the files' times. Until
01:18 the release-bar trials of section 6 ran beside it, which slowed the
tiles.

=====================================  ===============  ===============================
Step                                   Time             Result
=====================================  ===============  ===============================
Both tiles, RTL to GDS, side by side   00:25 to 00:54   0 router markers
Tile views of both releases            00:54 to 00:55   one corner a session
Both tops, RTL to GDS, side by side    00:55 to 02:11   grade 02:07, release 1.0 02:11
ECO of release 1.1                     02:11 to 02:47
Grade tile's whole run                 02:07 to 02:30   SIGNOFF PASS
Grade top's whole run                  02:30 to 03:27   SIGNOFF PASS
Release 1.x's judging, two at a time   from 02:47       tile-signoff, flat-timing,
                                                        tile-checks, top-checks and
                                                        eco-checks PASS by 03:37
=====================================  ===============  ===============================

The grade's lane judged one step at a time and release 1.x's two at a
time, and the load stayed between 6 and 12 on the 15 cores. From this
rehearsal the lanes now judge two (2.0) and three (1.x) steps at a time,
which should bring the whole run to about four hours.


8. Release run of release 2.0
=============================

The release run of release 2.0 is one ``make signoff`` on a fresh clone of
commit ``87736f7`` with an empty ``build/`` linked under ``/var/cache``,
8 threads for every build step (``NUM_CORES``), the judging steps at 4
threads each (release 1.x's three at a time, the grade's two at a time),
from 03:58 to 07:43 (3 h 44 min). The grade's tile in this run is tile run 2
and its top is top run 3 in the table of runs. Its log ends::

    tile-signoff PASS
    top-signoff PASS
    eco-signoff PASS
    flat-timing PASS
    clock-insertion PASS
    eco-flat-timing PASS
    eco-clock-insertion PASS
    tile-checks PASS
    top-checks PASS
    eco-checks PASS
    four-state PASS
    eco-four-state PASS
    g1200-tile-signoff PASS
    g1200-top-signoff PASS
    g1200-flat-timing PASS
    g1200-clock-insertion PASS
    g1200-tile-checks PASS
    g1200-top-checks PASS
    g1200-four-state PASS
    g1200-tile-check PASS
    g1200-tile-start-area PASS
    g1200-top-start-area PASS
    vre_tile: 126 clock-to-output arcs at the lightest load, SS 261.6 to 370.2 ps, FF 147.2 to 202.5 ps, median SS/FF 1.78
    vre_top: 360 clock-to-output arcs at the lightest load, SS 224.8 to 865.6 ps, FF 128.0 to 509.7 ps, median SS/FF 1.68
    manifest: 18 files in .../build/handoff/manifest.sha256
    HANDOFF PASS
    vre_tile: 126 clock-to-output arcs at the lightest load, SS 256.6 to 380.6 ps, FF 143.9 to 206.6 ps, median SS/FF 1.79
    vre_top: 360 clock-to-output arcs at the lightest load, SS 247.8 to 870.2 ps, FF 145.3 to 497.3 ps, median SS/FF 1.68
    manifest: 18 files in .../build/handoff_1.1/manifest.sha256
    HANDOFF PASS
    vre_tile: 126 clock-to-output arcs at the lightest load, SS 256.6 to 380.6 ps, FF 143.9 to 206.6 ps, median SS/FF 1.79
    vre_top: 360 clock-to-output arcs at the lightest load, SS 247.4 to 866.0 ps, FF 144.6 to 496.8 ps, median SS/FF 1.68
    manifest: 18 files in .../build/handoff_1.0/manifest.sha256
    HANDOFF PASS
    make signoff: every step passed

The first hand-off lines are those of release 2.0, the second those of
release 1.1 and the third those of release 1.0.

8.1 Step times
--------------

The times are read from the log and from the times of the files that each
step wrote. The two lanes (release 1.x, release 2.0) ran side by side, and
the release bars of section 8.3 ran beside them from 04:29.

=====================================  ===============  ===============================
Step                                   Time             Result
=====================================  ===============  ===============================
Both tiles, RTL to GDS, side by side   03:58 to 04:22   0 router markers
Tile views of both releases            04:22 to 04:23   one corner a session
Both tops, RTL to GDS, side by side    04:23 to 05:35   grade 05:30, release 1.0 05:35
ECO of release 1.1                     05:35 to 06:12
Grade's judging, two at a time         05:30 to 06:59   10 of 10 pass; the tile's whole
                                                        run 26 minutes, the top's 49
Release 1.x's judging, three at a      06:12 to 07:37   12 of 12 pass; the tops' whole
time                                                    runs waited for the tile's (to
                                                        06:38), then took 56 (base)
                                                        and 59 (ECO) minutes
Hand-off views of three releases       07:37 to 07:43   HANDOFF PASS, 18 files each
=====================================  ===============  ===============================

8.2 Same layouts as the development build
-----------------------------------------

The release run rebuilt both grade levels file for file: the final
netlists of the grade's tile and top are equal to tile run 1's and top
run 2's, and so are their DEF but for the date line. The top's tree stage
again put one delay buffer ahead of the trunk (``post_cts: mean arrival at
the top's flops 445.8 ps, 427.2 ps before 1 trunk delay buffers (at least
433.6 ps)``). The flat timing reports of both modes and corners equal the
development build's but for the file names in their headers, and the
clock reports are equal. Every figure of the whole runs and own checks
came out as in tile run 1 and top run 2 (sections 4 and 5):

- ``vre_tile_g1200``: ``SIGNOFF PASS vre_tile_g1200: 29 passed; not
  applicable: macros, antenna, rebuilt, levels, faults``. Setup +10.0 ps
  at SS, hold +3.4 ps at FF, 5.77 mW, IR 0.15% VDD and 0.18% VSS, cell
  area 2,903.5 um2. The record check, not applicable in run 1 where it
  wrote the figures, passed against ``runs/signoff.csv``.
- ``vre_top_g1200``: ``SIGNOFF PASS vre_top_g1200: 31 passed; not
  applicable: antenna, rebuilt, faults``, the record check among them.
  Setup +21.2 ps at SS, hold +12.5 ps at FF, 19.208 G pairs/s, 96.46 mW,
  IR 0.87% VDD and 0.94% VSS, mean arrival at the port registers 446.7 ps
  at SS and 274.8 ps at FF, port-register skew 25.9 ps (limit 41.65 ps),
  clock-pin slew at TT 58.3 ps at worst (limit 60 ps, on
  ``u_status.late_pair[1]``), 0 of 25,404 nets open, 0 router
  violations, frozen pins, pin order and outline 0 changes each.
- Own checks: flat timing func SS +9.6/+18.6 ps, func FF +169.4/+5.2 ps,
  shift SS +310.2/+29.3 ps, shift FF +513.7/+7.5 ps; insertion 376.6 to
  530.4 ps at SS and 235.0 to 325.8 ps at FF; skew 45.6 and 32.2 ps; mean
  arrival 446.7 ps (+7.9 ps on release 1.x's) and 274.8 ps (+4.9 ps);
  SLVT 20.17% (tile), 5.96% (top's own cells, 1,340 of 22,498) and
  19.28% (whole block); gated tile flops 99.07%; spine 67.0%; all 72
  chains shift (tile chains 590 to 591 flops, top 448 to 456 and 75);
  four-state passes on the grade's sources; the tile's floorplan check
  passes; starting utilization 58.01% (tile, window 56.27 to 59.75%) and
  55.53% (spine, window 55.41 to 58.84%).

Release 1.x, rebuilt in the same run, ended as in its own release run
(record "Release 1.1 ECO on the released top", section 9): ``SIGNOFF PASS
vre_tile: 28 passed``, ``SIGNOFF PASS vre_top: 30 passed`` and ``SIGNOFF
PASS vre_top_eco: 31 passed``, with all 12 of its judging steps passed.

The views of release 2.0 in ``build/handoff`` are equal to those written
from the development build, except the date records of the GDS and the
SPEF and the order of the two clocks' arcs on the reset pins in the top's
SS and TT Liberty views (equal once their lines are sorted).

8.3 Release bars
----------------

The release bars ran on the same layouts, each with its own ``--out``,
beside ``make signoff``. The tile's started once its layout was written
(04:29 to 04:46, 4 threads, 16 minutes)::

    SIGNOFF PASS vre_tile_g1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's started once the grade tile's whole run had written its report,
which the top's ``power``, ``ir`` and ``levels`` checks read (05:57 to
06:37, 6 threads, 40 minutes)::

    SIGNOFF PASS vre_top_g1200: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed on both (19 of 19 items on the tile, 22 of 22 on
the top, against ``runs/signoff.csv``). Coverage was 100% of lines and
branches on both levels (73 and 12 items in the tile, 201 and 46 in the
top). The mutants were caught at 100% (30 of 30) on both levels, and the
control mutants at 95% on the tile (19 of 20, by the top's bench, as a
release counts; the survivor is mutant 107, the reset branch of
``value_ovf`` in word 13, as at release 1.0 and 1.1) and at 100% (20 of
20) on the top. DRC ran on 36 of the tile's 56 windows and on 192 of the
top's 960 windows, and passed; the markers in the classes that stock
blocks break too (10,666 and 190,492) are not judged.

8.4 Worst paths in functional mode
----------------------------------

The three worst setup paths at SS and the three worst hold paths at FF of
each grade level's whole run in this release run, printed by
``scripts/worst_paths.py`` from the sign-off command's path reports
(``make worst-paths``). Times are in ps; the clock arrivals count from the
clock's edge, the input delay is the port budget of an input, and the data
path runs from the launch point. The tables are equal to those of the
development runs.

The grade's tile (``vre_tile_g1200``), setup at SS:

    =====  ==========================  ===================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point                 End point            Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ==========================  ===================  ========  ============  ===========  =============  =========  =====  =======
    +10.0  control.drop_pulse$_DFF_P_  drop_pulse           clk_core  193.4         0.0          189.4          124.0      2      none
    +17.3  bcast_eos                   atom_gate.icg_leaf2  clk_core  189.4         610.0        132.9          71.6       3      -52.6
    +18.4  bcast_eos                   atom_gate.icg_leaf3  clk_core  189.4         610.0        132.7          70.4       3      -52.5
    =====  ==========================  ===================  ========  ============  ===========  =============  =========  =====  =======

The first is the drop flag's flop to its output port ``drop_pulse``,
through two cells, with 670 ps of the period left outside the tile by the
port's budget. The next two are the end-of-step broadcast into the enables of the
atom gates' clock gates: the port's budget of 610 ps, then three cells
and the gate's setup of 52.6 ps.

The tile, hold at FF:

    =====  ===========  ===============================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point  End point                        Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ===========  ===============================  ========  ============  ===========  =============  =========  =====  =======
    +3.4   rst_core     control.reset$_DFF_P_            clk_core  94.6          0.0          115.7          39.5       4      7.1
    +4.4   group_en[3]  control.group_enable[3]$_DFF_P_  clk_core  94.6          0.0          114.0          38.7       4      6.9
    +4.5   group_en[2]  control.group_enable[2]$_DFF_P_  clk_core  94.6          0.0          114.3          39.0       4      6.9
    =====  ===========  ===============================  ========  ============  ===========  =============  =========  =====  =======

All three are inputs from the spine's registers (``rst_core``,
``group_en``) into their first registers, timed against a minimum input
delay of zero from the tile's clock pin, whose capture clocks arrive
19 to 21 ps after it. In flat timing these inputs come through the top's
registers and wires, and the flat hold figure at FF (+5.2 ps) covers
them.

The grade's top (``vre_top_g1200``), setup at SS:

    =====  ==========================================  =====================================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point                                 End point                              Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ==========================================  =====================================  ========  ============  ===========  =============  =========  =====  =======
    +21.2  u_result_buffer.read_index[4]$_SDFFE_PN0P_  u_result_buffer.total_out[44]$_DFF_P_  clk_core  481.5         0.0          399.7          701.3      7      -22.9
    +21.9  u_result_buffer.read_index[4]$_SDFFE_PN0P_  u_result_buffer.total_out[43]$_DFF_P_  clk_core  481.5         0.0          400.2          699.8      7      -24.1
    +23.5  u_result_buffer.read_index[1]$_SDFFE_PN0P_  u_result_buffer.total_out[21]$_DFF_P_  clk_core  482.9         0.0          400.2          666.3      10     -54.7
    =====  ==========================================  =====================================  ========  ============  ===========  =============  =========  =====  =======

All three are the result buffer's read: the read index into the
24-entry select and the output total, 7 to 10 cells, with the capture
register's clock 82 ps earlier than the index register's.

The top, hold at FF:

    =====  ================  ===============================================================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point       End point                                                        Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ================  ===============================================================  ========  ============  ===========  =============  =========  =====  =======
    +12.5  g_lane[3].u_tile  u_adder_tree.g_level1[2].g_present.u_adder.sum_data[56]$_DFF_P_  clk_core  151.8         0.0          292.3          160.8      3      4.1
    +13.5  stall             u_port_registers.tile_stall$_DFF_P_                              clk_core  256.5         0.0          288.4          56.5       2      3.1
    +14.5  g_lane[3].u_tile  u_adder_tree.g_level1[2].g_present.u_adder.sum_data[0]$_DFF_P_   clk_core  151.8         0.0          292.4          163.5      2      4.6
    =====  ================  ===============================================================  ========  ============  ===========  =============  =========  =====  =======

The first and third are a tile's sum output into the first level of the
adder tree, 160.8 and 163.5 ps from the tile's clock pin, the tile's
clock-to-output included (three and two cells); the
second is ``stall`` into its port register, whose minimum input delay of
zero counts from the reference register of the SDC.
