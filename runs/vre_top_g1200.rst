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
