.. ============================================================================
.. vre_top_route.rst  Top from placement to global routing, first tries
.. ============================================================================

=========================================
Top from placement to global routing
=========================================

1. Placement and clock tree
===========================

The top was placed with the tile views written from the tile's placed
database, detail-placed with repair_design, and given its clock tree: a
trunk along the spine with a balanced tap to each tile's clock pin, and the
top's own flops balanced to the tiles' internal latency as the views give
it. Timing was read at SS in functional mode with placement parasitics
(``top_place.rpt``, ``clock_cts_slow.rpt`` and ``timing_cts_func_slow.rpt``).

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Top cells, tiles aside                 17,737 (2,704.1 um2)
Spine utilization after placement      59.1%
Setup WNS after placement              +54.9 ps (TNS 0)
Hold WNS after placement               +3.2 ps
Setup WNS after the tree               -7.3 ps (TNS -42.5 ps, 10 endpoints)
Hold WNS after the tree                +18.3 ps
Pin to tile clock pins                 239.7 to 250.5 ps
Pin to tile flops, through the views   361.1 to 410.8 ps
Pin to top flops                       370.4 to 423.8 ps
Insertion, every flop                  423.8 ps (limit 595 ps)
Skew across tile flops                 49.7 ps (limit 100 ps)
=====================================  ===========================

These clock figures rest on tile views without the tile's routed tree and
on placement parasitics, so they are estimates. The tile's own routed
clock runs 152 to 206 ps from its pin at SS, against 121 to 160 ps in the
placed view, so the tree must be balanced again once the views are written
from the routed tile.

2. Global routing
=================

Global routing on M1 to M7 did not converge. After 30 extra iterations in
18 minutes the router stopped with::

    Total          3821582        907935           23.76%             8 /  8 / 287
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion map of the first try showed the overflow at the west pin
window, where about 235 ports meet the spine within 22.5 um, and along the
spine at the first two tile columns, where the broadcast and stall
repeaters, the result buffer and the level 1 and 2 adders of column 0
share the spine's 49 rows. M6 held 162 of the 287 overflowing edges.

3. Run 2: routing rows, pins on two layers, smaller reserve
=============================================================

Three changes went into the second run, each from the congestion map of
run 1:

- Eight rows along each edge of the spine hold no cells. Their rows are cut
  back to the edge strips, so that the tile pins and the wires along the
  spine keep the tracks that cell pins and rails took before. The spine
  grew by the same rows, so its cell rows keep the planned utilization.
- The west ports alternate between M4 and M6 outwards from the middle of
  the spine, which halves the length of the pin window on each layer.
- Global routing keeps 15% of every layer in reserve instead of the
  platform's 25%. With the larger reserve, nets in the spine (clock nets
  among them) took detours of up to 330 um.

The placement optimizer after legalization (``ENABLE_DPO``) was switched
off, because it stops on the gaps that the routing rows leave in the row
grid. Global routing then ended with no overflow::

    Total          4453985        756504           16.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 486142 um

The clock tree was rebuilt on views written from the routed tile. After
balancing, the tile flops sat 0.1 ps from the top's flops (57.9 ps before)::

    post_cts: tile flops +0.1 ps from the top's flops after 2 root, 167 leaf and 0 tile delay buffers

Detailed routing (6 threads) came down from 30,022 violations after its
first pass to one M3 spacing violation by the 34th pass, and stayed at
that one violation through the remaining passes and more than 60 passes
over stubborn tiles. It had run for over four hours when this record was
written, so the top has no routed database yet.

=====================================  ===========  ===========
Figure                                 Run 1        Run 2
=====================================  ===========  ===========
Global route overflow                  287          0
Setup WNS at global route, func, SS    not reached  +2.7 ps
Detailed route violations              not run      1 (M3 spacing)
Top cell area with taps                2,704.1 um2  3,428 um2
=====================================  ===========  ===========

The setup figure of run 2 was read with one corner loaded, the functional
SDC and global-routing parasitics. The flow's own repair at global routing
reported -54.3 ps over 412 endpoints, but its worst paths all start at
``rst_core_n`` and reach the drop counters through the reset bypass of
scan. The flow SDC leaves ``test_mode`` free, so it times that bypass at
889 ps, while the functional mode blocks it and the shift mode runs at
10 ns. The flow inserted 2,436 hold buffers after the tree, most of them
at the tile inputs and at the broadcast port registers.

4. Next
=======

- The flow SDC is to hold the reset bypass paths out of setup repair, with
  a written reason, so that repair works on the functional paths only.
- Detailed routing is to be given a stop on its stubborn passes, or the
  last M3 spacing violation repaired on the routed database by a scripted
  ECO.
- The top then gets its GDS and its first whole sign-off run, with the
  flat timing, insertion delay, IR drop and scan shift checks on its final
  netlist.
