.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

====
Runs
====

Each run that decided something has a row below, and its record says what
was changed and why. Setup WNS and TNS are at SS in functional mode, hold
WNS is the worst of SS and FF, and routed figures are those of the sign-off
command on the routed database. DRC markers are the deck's, outside the
classes that stock blocks break too. Cell area leaves out taps and fill.

=====================  ==============  ========  ========  =========  ========  =============  =========
Run                    Stage reached   WNS (ps)  TNS (ps)  Hold WNS   Overflow  DRC markers    Cell area
                                                           (ps)                                (um2)
=====================  ==============  ========  ========  =========  ========  =============  =========
vre_tile_trial A       placement       +77.9     0         not timed  not run   not run        2,998
vre_tile_trial B       placement       +100.3    0         not timed  not run   not run        2,655
vre_tile_trial C       placement       +89.6     0         not timed  not run   not run        2,646
vre_tile_route 1       clock tree      stopped   stopped   stopped    not run   not run        not read
vre_tile_route 2       GDS             +14.2     0         +7.6       0         1 (V1.S.2)     2,968.1
vre_tile_route 3       GDS             +37.7     0         +6.0       0         1 (V1.S.2)     2,974.8
vre_tile_route 4       GDS             +34.2     0         +9.2       0         0              2,898.7
vre_tile_route 5       GDS             +36.9     0         +9.6       0         0              2,901.0
vre_top_trial          global place    -1.3      -1.3      +3.6       not run   not run        2,607.7
vre_top_route 1        global route    -7.3      -42.5     +18.3      287       not run        2,704.1
vre_top_route 2        detailed route  +2.7      0         not read   0         1 (router)     3,428
vre_top_route 3        GDS             -71.4     -1,790    -3.9       0         16,554         3,027.7
vre_top_route 4        global route    +0.3      0         not read   0         not run        not read
vre_top_route 5        GDS             -80.5     -3,024    +5.5       0         1 (V6)         3,286.1
vre_top_route 6        GDS             +25.7     0         +11.8      0         0              3,281.5
vre_top_route 7        GDS             +36.3     0         +19.4      0         0              3,289.7
vre_top_route 8        GDS, sign-off   +36.3     0         +19.4      0         0              3,289.7
vre_top_route 9        GDS, sign-off   +38.6     0         +19.4      0         0              3,289.7
vre_top_route 10       GDS, release    +38.6     0         +19.4      0         0              3,289.7
vre_top_eco 1          ECO, sign-off   +5.9      0         +19.4      0         0              3,312.6
vre_top_eco 2          ECO, release    +5.9      0         +19.4      0         0              3,312.6
g1200 measure          timing only     -30.8     -5,166.7  +9.7       not run   not run        not read
vre_tile_g1200 1       GDS             +10.0     0         +3.4       0         0              2,903.5
vre_top_g1200 1        GDS             +17.4     0         +16.0      0         0              3,258.6
vre_top_g1200 2        GDS, sign-off   +21.2     0         +12.5      0         0              3,260.3
vre_tile_g1200 2       GDS, release    +10.0     0         +3.4       0         0              2,903.5
vre_top_g1200 3        GDS, release    +21.2     0         +12.5      0         0              3,260.3
vre_top_pg 1, 833 ps   GDS, sign-off   +21.1     0         +13.2      not run   0              3,260.3
vre_top_pg 1, 889 ps   GDS, sign-off   +59.6     0         +13.2      not run   0              3,260.3
vre_top_apb 1          detailed route  not run   not run   not run    not run   15 (router)    not read
vre_top_apb 2          detailed route  not run   not run   not run    not run   24 (router)    not read
vre_top_apb 3          detailed route  not run   not run   not run    not run   100 (router)   not read
vre_top_apb 4          detailed route  not run   not run   not run    not run   18 (router)    not read
vre_top_apb 6          detailed route  not run   not run   not run    not run   7 (router)     not read
vre_top_apb 7          detailed route  not run   not run   not run    not run   1 (router)     not read
vre_top_apb run, 833   GDS, sign-off   +13.5     0         +17.6      0         0              3,322.8
vre_top_apb run, 889   GDS, sign-off   +69.5     0         +17.6      0         0              3,322.8
=====================  ==============  ========  ========  =========  ========  =============  =========

The top's rows are read with placement parasitics and tile views from the
placed tile, and its cell area leaves the tiles out. Run 1 of the top
reached the clock tree, and its global route stopped with 287 overflowing
edges (``vre_top_route.rst``). Run 2 routed globally with no overflow, and
its detailed route was still at one router violation after four hours, so it has no
routed database yet. Its setup figure is read at global route. Run 3 reached
GDS with its whole sign-off run; its figures are those of sign-off on the
routed top with extracted parasitics, its DRC markers are the deck's V6.S.1-2-3
(16,548) and V1.S.3 (6), and its cell area is the top's own cells without the
tiles. Run 4's figure is the flow's own at global routing; it stopped in
detailed routing when its session ended. Run 5 reached GDS with its
router's 32 markers left (the marker ECO stage stopped with DRT-1231), its
routed database taken as final by hand; its figures are sign-off's and
flat timing's (hold at FF), and its DRC count is the deck's, a router via in the west pin field. Runs 6 and 7
reached GDS from ``make top-gds`` with no router marker; their figures are
sign-off's. Run 6 failed only the clock check (clock-pin slew) and the
stale pending rows; run 7 ends SIGNOFF PASS. Run 8 is one ``make signoff`` from a
clean clone of commit ``4332d54``: it rebuilt both levels, passed both
whole sign-off runs, the own checks and the hand-off check, and its final
DEF and netlists equal those of tile run 5 and top run 7. Run 9 rebuilt the
top from its floorplan on the grid for the micro-bump array and passed both
whole sign-off runs and the own checks. Run 10 is the release run of release 1.0, one
``make signoff`` from a clean clone of commit ``751a142``: it rebuilt both
levels from RTL, passed both whole sign-off runs, the own checks and the
hand-off check, gave every figure of tile run 5 and top run 9 again, and
passed the release bars at both levels.

ECO run 1 of the top (``vre_top_eco.rst``) is the late-pair status of
release 1.1, added by the ECO stages to run 10's routed top. Its figures
are those of its whole sign-off run under ``signoff/vre_top_eco.toml``,
which passed, and its cell area is the top's own cells with the 194 cells
of the ECO.

ECO run 2 is the release run of release 1.1, one ``make signoff`` from a
clean clone of commit ``486e4ed``: it rebuilt release 1.0 at both levels
with the files of tile run 5 and top run 10, and the ECO with those of ECO
run 1, passed every whole sign-off run and own check of both releases and
the hand-off checks of both, and passed the release bars on the tile and
on the ECO top (``vre_top_eco.rst``, section 9).

The grade's rows are at 833 ps: ``g1200 measure`` is release 1.1 timed
flat at that period (``vre_g1200_measure.rst``), and the grade's tile and
top runs are in ``vre_tile_g1200.rst`` and ``vre_top_g1200.rst``. Tile
run 2 and top run 3 are the release run of release 2.0, one ``make
signoff`` from a clean clone of commit ``87736f7``: it rebuilt both grade
levels with the files of tile run 1 and top run 2, rebuilt release 1.0 and
the ECO of release 1.1 beside them, passed every whole sign-off run and
own check of the three releases and their hand-off checks, and passed the
release bars on both grade levels (``vre_top_g1200.rst``, section 8).

The rows of ``vre_top_pg`` are release 2.1's top at its two clocks
(``vre_top_pg.rst``): one layout, release 2.0's routed top with the supply
metal of ``flow/vre_top/pg_grid.py`` added by a metal-only stage, so it
has no routing of its own (overflow not run), and its cell area is
release 2.0's. Its figures are those of the whole runs of
``vre_top_g1200_pg`` and ``vre_top_g1125_pg`` on the second development
build, both SIGNOFF PASS.

The numbered rows of ``vre_top_apb`` are the routing trials of release
2.2's ECO on release 2.1's top (``vre_top_apb.rst``, sections 3 and 4).
Each added the same six cells and stopped in detailed routing with the
router's markers left (trials 1 to 4 after 20 iterations, 6 and 7 after
12 a round); none reached a routed database, so none was timed. Trial 5
was stopped with the session that ran it and has no row. The rows
``vre_top_apb run`` are release 2.2's top, a new run of release 2.0's top
flow on the mended RTL with release 2.1's grid and two ECO stages
(``vre_top_apb.rst``, sections 5 and 6): one layout, judged whole at both
clocks, both SIGNOFF PASS.
