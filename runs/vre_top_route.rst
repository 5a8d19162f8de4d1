.. ============================================================================
.. vre_top_route.rst  Top from placement to GDS, runs 1 to 5
.. ============================================================================

=========================================
Top from placement to GDS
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

5. Run 3: routed to GDS and judged whole
========================================

Run 3 was built with the flow of commit ``e18869a`` (make ``tile-final``,
``top-views`` and ``top-gds``, 8 threads), on views written from the
routed tile of sign-off run 5, which this build reproduced to the same
figures. Against run 2 it changed:

- The trunk's buffers and their output nets no longer share names (the
  nets end in ``_out``), so Icarus reads the top's netlist and OpenSTA
  keeps every SPEF node.
- The flow SDC holds the scan reset bypass from ``rst_core_n`` out of
  setup repair. Repair at global routing then ended at +0.7 ps with the
  flow SDC (run 2: -54.3 ps over 412 endpoints, all on the bypass).
- Detailed routing stops after 40 passes. Three rounds of rip-up and
  reroute followed in the same step (a hook script, 32 minutes), and
  an ECO stage on the routed database (``route_flip.tcl``) follows them.

Global routing ended with no overflow (485,274 um of wire). After the
tree, the tile flops sat -3.1 ps from the top's flops (3 root and 7 leaf
delay buffers). Detailed routing came down from 17,822 violations after
its first pass to one by the 31st::

    violation type: Metal Spacing
        srcs: net:_04157_ net:VSS
        bbox = (215.1920, 146.5930) - (215.2080, 146.6270) on Layer M3

The marker lies at the D pin of ``u_status.g_drop_count[13].count[2]``,
under the grid's via stack at a rail. The three rip-up rounds routed the
same net into the same marker. The ECO stage mirrored the flop in its site
and routed its five nets again::

    route_flip: u_status.g_drop_count\[13\].count\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L R0 to MY
    route_flip: 5 nets routed again: clknet_2_1__leaf_u_status.g_drop_count\[13\].count_clk _01403_ _01410_ net7835 _04157_
    route_flip: 0 markers after the ECO

Detailed routing with the rip-up rounds took 1 h 38 min on 8 threads, the
ECO stage about 12 minutes. The final report and GDS merge with the 16
routed tiles followed.

.. image:: vre_top_route.png

5.1 Whole sign-off run
----------------------

``signoff run signoff/vre_top.toml --record`` ran on the routed top with
the constraints and configuration of commit ``601480b``, which bound the
reset pins by each mode's core period and list the held APB buses and the
unread APB inputs. Those changes touch no path that the flow times
differently, so the layout was not built again for them. The run ends
SIGNOFF FAIL; its figures are recorded in ``runs/signoff.csv``::

    FAIL  slack        27 of 30 items passed
        fail setup/func/SS: -0.071382 ns (at least 0), u_apb_core_port.access_address[2]$_DFF_P_/QN to u_status.ovf_word[9]$_SDFF_PN0_/D; 50 of 9780 endpoints miss, by 1.79 ns in all
        fail hold/func/FF: -0.003855 ns (at least 0), u_result_buffer.step[2]$_SDFFE_PN0P_/QN to u_result_buffer.res_tag[7]$_DFF_P_/D; 3 of 9738 endpoints miss, by 0.00764 ns in all
    FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 1 pins over; worst place4606/A 0.3588 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[69], scan_out[70]
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 1.721 % (at most 1.5), 12 mV at clkload0 (191.376, 144.99)
    FAIL  drc          3 of 5 items passed
        fail rule/V1.S.3: 6 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (1.61, 147.44) in vre_top, (1.61, 148.52) in vre_top, (0.82, 140.65) in vre_top and 3 more; stock blocks have none
        fail rule/V6.S.1-2-3: 16548 of 'Min. spacing between V6 : 45nm' at (87.10, 152.01) in vre_top, (86.97, 151.47) in vre_top, (87.03, 150.39) in vre_top and 16545 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
        note: the deck ran on 192 of the die's 960 windows; --seed draws others
    SIGNOFF FAIL vre_top (not signed off): 25 passed; failed: ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The four failing checks now stand in ``signoff/pending`` with these
figures, so a run of them reads OPEN (``--only electrical,ir`` was run to
see the rows read). The DRC counts are those of the 192 windows that the deck ran on, a fifth
of the die, so the whole die holds more. The run took 40 minutes on 5
threads, most of it in the deck.

Every other check passed, among them lvs, equiv, rtl, gatesim, bench,
coverage, mutants, crossings, structure, clocks, exceptions, constrained,
sdc, power, grid, routing, placement and macros. The first whole run on
the same layout, before commit ``601480b``, had also failed structure (10
unread APB inputs), crossings (68 unlisted crossings of the held buses),
constrained and sdc (the reset pins timed against a clock with their hold
cut).

The worst setup path starts at a flop behind the APB capture clock gate in
the core domain, whose clock arrives at 501.7 ps, and ends at an ungated
status flop whose clock arrives at 387.0 ps. The 115 ps between the two
branches of the routed tree, and a decode with slews up to 248 ps, take
the path 71.4 ps past the period. At global routing the same path met
timing on estimated wires.

5.2 Own checks on the routed top
--------------------------------

Made with ``make flat-timing clock-insertion top-checks handoff`` on the
run 3 layout and the constraints of commit ``601480b``.

=======================================  ==================================  ==========  =======
Check                                    Result                              Limit       Verdict
=======================================  ==================================  ==========  =======
Flat timing, func, SS                    setup -71.4 ps, hold +21.6 ps       0           fail
Flat timing, func, FF                    setup +220.0 ps, hold -3.9 ps       0           fail
Flat timing, shift, SS                   setup +311.3 ps, hold +22.2 ps      0           pass
Flat timing, shift, FF                   setup +533.6 ps, hold -3.9 ps       0           fail
Insertion, pin to every flop, SS         386.4 to 511.7 ps                   595 ps      pass
Insertion, pin to every flop, FF         229.9 to 330.2 ps                   595 ps      pass
Skew across all tile flops, SS and FF    48.2 ps and 33.3 ps                 100 ps      pass
SLVT share, top's own cells              6.94% (1,431 of 20,627)             35%         pass
SLVT share, whole block                  19.35% (68,839 of 355,827)          35%         pass
Spine utilization                        65.1% (2,699.6 of 4,147.2 um2)      56 to 70%   pass
Scan shift, 72 chains, final netlists    every chain shifts, inverted        all         pass
Hand-off views, both levels              18 files, views agree               all         pass
=======================================  ==================================  ==========  =======

Flat timing reads the top's and the tiles' final netlists with each
level's extracted SPEF (``read_spef -path`` for each of the 16 tiles) and
finds the same worst setup and hold paths as sign-off, which reads the
tile through its Liberty views. Each of the own checks was also run once
on a bad input on this layout, and each failed:

- flat timing with 20 ps of setup uncertainty (``tests/cases/flat_low_uncertainty.sdc``):
  ``FAIL constraints: clk_core setup uncertainty below 25 ps``;
- flat timing with a tile SPEF missing one clock net (``tests/cases/flat_spef_drop_net.py``):
  ``FAIL parasitics: 16 drivers with loads unannotated``;
- spine utilization with 2,000 buffers added (``tests/cases/spine_crowded.py``):
  ``FAIL spine utilization 77.8% outside 56 to 70%``;
- scan shift with one chain left out of the report (``tests/cases/scan_missing_chain.rpt``):
  ``FAIL vre_top has 72 scan inputs, the reports give 71 chains``;
- SLVT share on three copies of a block two-thirds SLVT, and the hand-off
  view check on a fast view that carries the slow delays, both in CI.

``make signoff`` was not run as one invocation: the same make targets ran
one after another (``tile-final``, ``tile-signoff``, ``top-views``,
``top-gds``, the top's sign-off run, the own checks and ``handoff``). A
make of the top now rebuilds it from synthesis, since the constraints of
commit ``601480b`` are inputs of every top stage.

5.3 What the run taught
-----------------------

- Two makes in one tree once wrote the same stamp file together, and the
  top was rebuilt from synthesis. It came out byte for byte the same
  (``5_1_grt.odb``), and each make now writes its own temporary file.
- The three rip-up rounds in the routing step cost 32 minutes and fixed
  nothing; the ECO stage fixed the marker in one round.
- A trial of timing repair on the routed database (extraction, slew,
  setup and hold repair, legalization and routing of the changed nets)
  brought the flow's own figures from -71.4 ps setup and -3.0 ps hold to
  +10.1 ps and +10.0 ps on estimated wires, but its detailed route stopped
  on a broken net (``checkConnectivity break, net lane_force[426]``), so
  it is not part of the flow.

6. Next
=======

- Close setup on the routed top: balance the gated APB capture branch
  against the ungated status flops, or repair on the routed database once
  the ECO route keeps every net whole; hold by raising the flow's margin
  above the 10 ps that left -3.9 ps at FF.
- A port buffer on each scan output whose last flop also feeds logic
  (``scan_out[69]``, ``scan_out[70]``), and a slew margin that covers
  ``place4606/A``.
- V6 spacing in the grid's M6 to M7 via arrays: a wider ``-cut_pitch``.
- VSS drop of 1.72% at the clock buffers in the spine: more straps or vias
  there.
- The rip-up rounds in the routing step go, leaving the ECO stage.

The flow for run 4 (commit ``0036c6f``) drops the rip-up rounds, raises
the hold margin of repair from 10 to 20 ps and the slew margin from 20% to
30%. No figure above comes from those settings. Run 4 had reached detailed
routing when this record was written; at global routing it read, from the
flow's own repair with the flow SDC::

    post_cts: tile flops -3.7 ps from the top's flops after 3 root, 12 leaf and 0 tile delay buffers
    [INFO RSZ-0032] Inserted 4379 hold buffers.
    Total          4454059        757915           17.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 489314 um

Setup at global routing ended at +0.3 ps. The hold margin doubled the hold
buffers after the tree (4,379 against 2,040 in run 3).

7. Run 4: stopped in detailed routing
=====================================

Run 4 (flow of commit ``0036c6f``) was in detailed routing when the
session that ran it ended, so it has no routed database and no figure
beyond those of global routing above. Its settings stay in the flow.

8. Run 5: grid, bump rows, scan-out buffers and a timing ECO
============================================================

8.1 Power grid and bumps
------------------------

The VSS drop of run 3 sat at the spine's clock buffers, halfway between
two M7 straps. Cell voltages along that row climb from 3.3 mV beside a
strap at x = 185.4 um to 11.8 mV at x = 191 um and fall again towards the
next strap at x = 195.3 um, so 8.5 mV of the 12 mV were lost in the M1
rails (1.27 ohm a square at 18 nm). The second hot spot, the lane input
buffers at the south edge, read 11.8 mV because the bump rows were placed
for an earlier, shorter die: the nearest row lay 43 um from the south
edge.

The grid now doubles the rails on M2, joined to M1 along their whole
length as in the tile, and the rows of micro-bumps are centred on the die
(six rows, the outer ones 20.4 um inside the edges). The same drop
analysis that sign-off runs, repeated on the run 3 cells with each grid
rebuilt and the same instance powers, gave:

==============================  ========  ========
Grid and bump rows              VDD       VSS
==============================  ========  ========
Run 3 grid, rows as committed   1.38%     1.72%
Run 3 grid, rows for this die   1.38%     1.57%
M2 rails, rows for this die     0.91%     1.20%
M2 rails, rows centred          0.79%     0.81%
==============================  ========  ========

The first row is sign-off's own run 3 figure for VSS; the rest are this
analysis. The M2 to M7 stacks now have a cut pitch of 0.08 um, so their
V6 cuts stand 48 nm apart against the deck's 45 nm (pdngen's default gave
34 nm, the 16,548 V6.S.1-2-3 markers of run 3). All of run 3's V6 markers
lay outside the tiles, in the stacks over the top's rails; the tiles'
M6 to M7 arrays already had a pitch of 0.078 um. The six V1.S.3 markers at
the west edge sat beside the stacks' V1 cuts on the edge strip's straps,
which the M2 rails replace with V1 arrays under continuous M2.

8.2 Scan outputs
----------------

Synthesis leaves the top's scan outputs on tie cells, and the chain
stitch connected each port to its chain's last flop, whose output also
feeds logic. Run 3's repair buffered six of the eight long ones and left
``scan_out[69]`` and ``scan_out[70]`` bare. The stitch now puts a port
buffer beside each such pin.

8.3 Timing ECO on the routed database
-------------------------------------

Run 3 met setup at global routing and missed it by 71.4 ps once routed,
because the routed clock tree moved arrivals by tens of picoseconds. The
flow now repairs timing on the routed database: the database is
extracted in a session of its own, repair works to the limits with 10 ps
of setup and hold margin, only the changed cells are legalized (the rest
are locked), the nets at changed or moved cells lose their wires and get
new guides, and the router routes them. Trials on the run 3 database
decided each step:

=========================================  ==========================================
Trial                                      Result
=========================================  ==========================================
Extraction in the repair session           410,705 router markers by a fifth of the
                                           first pass, in wires that had been clean
Only the rerouted nets, no extraction      10 markers at the same point
Repair at the flow's margins (30% slew,    1,362 hold buffers, 6,037 nets rerouted,
20 ps hold)                                801,611 markers after the first pass
Repair at the limits, 10 ps margin         109 cells, 194 nets rerouted; setup
                                           -71.4 to +10.1 ps, hold -3.9 to +10.5 ps
                                           on the extracted wires
Router on the 194 nets                     2,344 markers after the first pass, 124
                                           after the fourth, then DRT-1231 (no access
                                           point on an untouched flop's SE pin)
=========================================  ==========================================

So the routing step of the ECO falls back to routing every signal net
again along its guides when the router stops.

Routing every signal net again (1 h 04 min on 7 threads, one marker
left) undid part of the repair: on a fresh extraction the repaired run 3
database read setup -40.6 ps (TNS -188.6 ps) and hold +4.6 ps, the worst
path now from a tile's ``drain_data[29]`` through a level 1 adder of the
tree, which had met timing before the reroute. Rerouting the data nets
moves their delays by as much as the repair had gained, so the timing ECO
only holds when the router keeps the untouched wires.

8.4 Run 5 as built
------------------

Run 5 was built with the flow of commit ``2ad4f7e`` from the floorplan on
(synthesis and the tile views were those of run 4). After the tree the
tile flops sat +1.4 ps from the top's flops (2 root and 163 leaf delay
buffers), and repair inserted 4,785 hold buffers. Global routing ended
with no overflow (494,304 um of wire) and setup +1.6 ps on the flow's
estimate. Detailed routing took 3 h 12 min on 8 threads, against about
1 h 6 min in run 3, and stopped at its 40th pass with 32 markers, 27 of
them shorts on M3::

    violation type: Short
        srcs: net:_03269_ net:VDD
        bbox = (98.6760, 143.0830) - (98.6940, 143.1170) on Layer M3

Twenty-one lie in the west pin field beside the edge strip's straps and
the rest in the spine beside the M7 straps, where the M2 to M7 stacks
take M3 over every rail and the M2 rails take a track from every row.
The marker ECO stage then stopped with DRT-1231 (no access point on the
SE pin of ``u_status.g_drop_count[5].count[13]``, a flop that it had not
touched) after mirroring 15 cells and routing their 42 nets again, so it left no database. The flow's
later stages could not run, and ``5_3_fillcell.odb`` was taken as the
routed database by hand: ``5_route.odb`` was copied from it and
``do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
do-gds`` were made. The timing ECO stage was therefore not part of the
database that was judged. The flow's final report read setup -80.5 ps
(TNS -3.02 ns).

8.5 Whole sign-off run
----------------------

``signoff run signoff/vre_top.toml`` ran on the run 5 layout with the
configuration of commit ``2ad4f7e`` (bump rows written from the run 5
floorplan). It ends SIGNOFF FAIL::

    OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.0805 ns (at least 0), u_apb_core_port.access_address[5]$_DFF_P_/QN to u_status.g_drop_count[13].u_count_gate.icg/ENA; 110 of 9780 endpoints miss, by 3.024 ns in all
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 4 pins over; worst place4607/A 0.3649 ns (at most 0.32), place4604/A 0.343 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 61.647 ps (at most 60), u_apb_core_port.u_request_sync.first_stage$_DFF_P_/CLK; 2 of 3203 pins over
    FAIL  routing      4 of 10 items passed
        fail shorts: 25 shorts: net6150 to net9651 on M2 at 1.101 146.655 um, net6144 to net9723 on M2 at 1.569 147.195 um, VSS to res_data[4] on M3 at 0.621 144.990 um, ...
    FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row vre_top:ir: remove the row
    FAIL  lvs          6 of 7 items passed
        fail shorts: 5 shorts: bcast_pos[4] to net6120, VDD to _02747_ to _03269_ to _04328_, VSS to _04182_ to _08132_ to bcast_pos[14], net6144 to net9723, net6150 to net9651
    OPEN  drc          3 of 4 items passed
        fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (1.01, 146.51) in vre_top; stock blocks have none
        note: the deck ran on 192 of the die's 960 windows; --seed draws others
    SIGNOFF FAIL vre_top (not signed off): 22 passed; failed: routing, ir, lvs, clocks, record; open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The record check failed because the cell area (3,286.1 um2) and the wire
length (449,010 um) moved from run 3's recorded figures. Run 5's figures
were then recorded with ``--only placement,routing,size --record`` and
``--only slack,power --record``, and ``runs/signoff.csv`` now holds them.

The drop is 0.80% on VDD and 0.79% on VSS, as the analysis of 8.1
predicted, so the pending row for it goes. Hold passes at every corner,
and both scan outputs have their buffers. Every other check passed again.

Against run 3, the worst setup path has the same cause. It starts at an
APB capture flop behind the capture clock gate, whose branch of the core
tree arrives at 545 ps, and ends at the enable of a drop counter's clock
gate, which hangs near the root of the tree and is clocked at 330 ps. The
215 ps between the two branches is more than the path can lose. Repair at
global routing saw the path meet timing on estimated clock wires.

8.6 Own checks on the routed top
--------------------------------

Made with ``make flat-timing clock-insertion top-slvt block-slvt top-spine
top-scan-shift`` on the run 5 layout, each with ``-o`` on the layout files
so that make took them as given.

=======================================  ==================================  ==========  =======
Check                                    Result                              Limit       Verdict
=======================================  ==================================  ==========  =======
Flat timing, func, SS                    setup -80.5 ps, hold +29.3 ps       0           fail
Flat timing, func, FF                    setup +215.0 ps, hold +5.5 ps       0           pass
Flat timing, shift, SS                   setup +305.4 ps, hold +31.1 ps      0           pass
Flat timing, shift, FF                   setup +531.6 ps, hold +5.5 ps       0           pass
Insertion, pin to every flop, SS         392.4 to 545.4 ps                   595 ps      pass
Insertion, pin to every flop, FF         242.4 to 340.2 ps                   595 ps      pass
Skew across all tile flops, SS and FF    53.5 ps and 37.8 ps                 100 ps      pass
SLVT share, top's own cells              6.02% (1,433 of 23,795)             35%         pass
SLVT share, whole block                  19.18% (68,841 of 358,995)          35%         pass
Spine utilization                        68.7% (2,848.4 of 4,147.2 um2)      56 to 70%   pass
Scan shift, 72 chains, final netlists    every chain shifts                  all         pass
=======================================  ==================================  ==========  =======

The hand-off views were not written again for run 5.

8.7 The timing ECO on run 5
---------------------------

The ECO stages were run by hand on a copy of the run 5 work folder, with
the unfinished marker ECO's input taken as its routed database. Repair
read -80.5 ps of setup and +5.5 ps of hold on the extracted database and
changed 178 cells (27 swapped in place), and 320 nets lost their wires.
The router then stopped in its first pass, with 4,362 markers, on the
same pin as the marker ECO::

    [ERROR DRT-1231] Pin u_status.g_drop_count\[5\].count\[13\]$_SDFF_PP0_/SE does not have access point

The full reroute was not run on run 5 for lack of time.

9. Next
=======

- Setup: take the drop counters' clock-gate enables off the late APB
  capture branch. If the captured access address is stable for more than
  a cycle before the write strobe (to be checked against the handshake),
  the path can be held to two cycles with a testbench assertion;
  otherwise the enables are registered on the ungated core clock, an RTL
  change with this report as its reason. Balancing the gated capture
  branch against the gates near the root is the other lever.
- Routing: the M2 rails and the M2 to M7 stacks in the spine and the west
  pin field left 32 markers and tripled the router's time. Fewer stacks
  in the pin field (the edge strip's straps), or a placement blockage
  under them, and a look at why ``u_status.g_drop_count[5].count[13]``
  has no access point on SE.
- The ECO router: destroy the wires of the nets at any pin that it
  reports without an access point and run it again, as a loop in the
  stage.
- Slew at ``place4607/A`` and its neighbours, and clock-pin slew at the
  APB request synchronizer.
- ``make signoff`` as one invocation from a clean checkout.

10. Run 6: access decode, repair margin, delay cells, ECO routing
=================================================================

10.1 Changes and their reasons
------------------------------

- The APB access runs one edge after the copy of the request, and the
  address decode is registered (``f5e6c37``, RTL). Reason: 97 of run 5's
  110 failing endpoints end on the address compare from
  ``access_address`` (drop-counter gate enables, drop counts,
  ``ovf_word``, ``ovf_tile``, response data).
- Setup margin of 50 ps in the repair after the tree and after global
  routing (``f5e6c37``). Reason: run 5 read +1.6 ps at global routing and
  -80.5 ps extracted; the level-2 adders missed by up to 62.5 ps with no
  RTL cause.
- BUFx6f ahead of early leaves (``f5e6c37``). Reason: a BUFx4 on eleven
  flops gave 61.6 ps of clock-pin slew at TT against 60 ps.
- The ECO router frees the net of a pin reported without access point and
  routes again (``f5e6c37``). Reason: run 5's marker ECO stopped on
  DRT-1231 at a pin that it had not touched.
- The marker ECO keeps its input when a round does not lower the count
  (``f2c04d2``). Reason: on run 5's database the ECO, past DRT-1231,
  turned 32 markers into 449 (section 10.2).
- HB delay cells free from the tree on (``6e89229`` to ``c2a9345``).
  Reason: 4,574 BUFx2 hold buffers after the tree (487 on ``bcast_pos`` in
  the west pin field) and 1,920 endpoints short of hold again at global
  routing.
- Register tree leaves wider than 30 um split, one leaf buffer a group
  (``da42f08``, run 7 only). Reason: run 6 had 22 clock pins at 60 to
  87.7 ps of slew at TT on leaves spread over 60 to 94 um.

10.2 Trials on run 5's databases
--------------------------------

- Marker ECO past DRT-1231 (``5_4_route_flip`` on a copy of run 5's
  ``5_3_fillcell.odb``, 8 threads): the router stopped in round 1 on the
  same SE pin, ``eco_route.tcl`` freed its net (``net5550``) and round 2
  routed to the end, 25 minutes in all. It left 449 markers (216 shorts),
  in the same three spots as run 5's router: the west pin field (x 0 to
  10 um), x 80 to 100 um and x 200 to 240 um, all at y 130 to 150 um.
- Hold buffers: at the west pins (x < 12 um, spine rows) run 5 held 579
  hold buffers, 487 of them on ``bcast_pos``, about 7 BUFx2 for each bit:
  at FF the input is due at the mean clock arrival (269 ps) and its
  flop behind the position clock gate is clocked 46 ps later, so each bit
  needs about 60 ps of delay at 12 ps a buffer. The cell area in the
  spine's 10 um bins reads 75 to 92% in its west half (result buffer and
  hold buffers) and 58 to 75% in its east half.
- Delay cells: the tree stage from run 6's first placement with the HB
  cells free inserted 2,203 hold buffers (2,564 HB4xp67 in the database,
  262 um2) against 4,574 BUFx2 (333 um2), and global routing found 26
  endpoints short of hold, against 1,920. Setup read +57.7 ps after the
  tree and +51.1 ps at global routing, with no overflow.
- Stacks out of the pin field: the M2 to M7 stacks of the edge strips'
  straps were taken out beside the spine's cell rows on run 5's final
  database (a hook script, not kept) and sign-off's drop analysis was run
  again on it: VDD fell to 0.675 V (3.6%) and VSS rose to 16.6 mV (2.4%),
  both at the hold buffers of the west pin field, fed along the rails
  from the first M7 pair 8 um inside. The stacks stay.


10.3 Run 6 as built
-------------------

Run 6 was built with ``make top-gds`` on the flow of commit ``c2a9345``,
from synthesis on (the tile and its views unchanged since tile run 5). It
took 59 minutes from synthesis to GDS on 8 threads.

- Synthesis: 15,894 cells, 3,224 flops; the top's cells take 2,279.0 um2
  (run 5: 2,149.7), so the spine grew from 67 to 70 rows and the die to
  313.47 x 291.60 um. The bump rows were written again (``bb7fdfd``).
- Tree: 3 root and 39 leaf delay buffers put the tile flops -1.7 ps from
  the top's flops; repair inserted 2,203 hold buffers (HB4xp67), against
  4,785 BUFx2 in run 5.
- Global routing: no overflow, 461,014 um; repair found 29 endpoints short
  of hold (28 buffers); the flow then read setup +50.3 ps and hold
  +20.0 ps.
- Detailed routing: 31 minutes, 0 violations after 34 passes (13,129 in
  the first, against 20,805 in run 5, which took 3 h 12 min and ended
  with 32).
- ECO stages: no marker for the two marker stages; on extracted wires the
  repair read setup +25.6 ps and hold +9.1 ps, changed 2 cells and routed
  their 2 nets again with no marker. The flow's final report: setup
  +25.6 ps, TNS 0.

10.4 Whole sign-off run on run 6
--------------------------------

``signoff run signoff/vre_top.toml`` on run 6 (configuration of commit
``bb7fdfd``, pending rows of run 5) ends SIGNOFF FAIL, 22 passed::

    FAIL  slack        30 of 31 items passed
        fail pending/*: nothing fails under the pending row vre_top:slack: remove the row
    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row vre_top:electrical: remove the row
    FAIL  routing      6 of 7 items passed
        fail pending/*: nothing fails under the pending row vre_top:routing: remove the row
    FAIL  lvs          7 of 8 items passed
        fail pending/*: nothing fails under the pending row vre_top:lvs: remove the row
    FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row vre_top:drc: remove the row
    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 87.65 ps (at most 60), u_adder_tree.g_level2[1].u_adder.sum_valid$_SDFF_PN0_/CLK; 22 of 3224 pins over
    FAIL  levels       0 of 1 items passed
        fail vre_tile: build/signoff/vre_tile_full/report.json says PASS, but changed since: rtl/vre_status.sv, rtl/vre_apb_core_port.sv
    FAIL  record       21 of 22 items passed
        fail excepted_endpoints: 1698, recorded as 1694 (within 0.02)

Every check that judges the layout passed but clocks: setup +25.7 ps at
SS and hold +11.8 ps at FF, no router marker, no short, no DRC marker in
the 192 windows, IR drop 0.80%. The five pending rows went. The clock
check failed at 22 flops on three leaf nets of the register tree, each
spread over 60 to 94 um of the spine. The tile's report was older than
the top's RTL change, and the new decode flops added 4 excepted
endpoints. Run 6's figures were recorded with ``--only
placement,size,slack,power,routing,bench --record`` before the whole run
ended, so ``excepted_endpoints`` is recorded again with run 7.

Own checks on run 6 (``make flat-timing clock-insertion top-checks`` with
``-o`` on the layouts): flat timing passes in both modes at SS and FF
(func SS setup +14.4 ps, hold +29.2 ps; func FF hold +7.5 ps; shift SS
setup +353.1 ps; shift FF setup +561.4 ps); insertion 365.5 to 498.5 ps at
SS and 229.9 to 311.9 ps at FF; skew across the tile flops 53.3 and
38.0 ps; SLVT 5.98% (top's cells) and 19.21% (whole block); spine 67.4%;
all 72 chains shift.

10.5 Run 7: register tree leaves split
--------------------------------------

Run 7 is run 6 with the leaf split of commit ``da42f08`` (section 10.4:
clock-pin slew). It was built with ``make top-gds`` on run 6's work folder,
which reran the stages from the tree on, in 53 minutes on 8 threads.

- Tree: 22 leaf nets wider than 30 um split by 44 leaf buffers; 3 root and
  38 leaf delay buffers put the tile flops -2.7 ps from the top's flops;
  2,177 hold buffers. The flow read setup +50.2 ps and hold +19.9 ps.
- Global routing: no overflow, 460,620 um, 27 hold buffers; setup
  +51.4 ps.
- Detailed routing: 28 minutes, 0 violations after 35 passes.
- ECO stages: on extracted wires the repair read setup +41.0 ps and hold
  +19.4 ps and changed nothing. The ECO router then stopped in its first
  round on a pin that no stage had touched::

      [ERROR DRT-1231] Pin u_status.g_drop_count\[15\].count\[7\]$_SDFF_PP0_/SE does not have access point
      eco_route: round 1 stopped at u_status.g_drop_count\[15\].count\[7\]$_SDFF_PP0_/SE without access, so net net5715 loses its wires
      eco_route: routed in round 2 after freeing the nets of 1 pins

  and ended with 0 violations.

``runs/vre_top_gpl.png`` (global placement) and ``runs/vre_top_route.png``
(routed) are run 7's.

10.6 Whole sign-off run on run 7
--------------------------------

``signoff run signoff/vre_top.toml`` on run 7, with the tile's sign-off
run made again on the current RTL (``build/signoff/vre_tile_full``: SIGNOFF
PASS, 27 passed) and the pending rows of run 5 gone::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS vre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +36.3 ps at SS in ``func``, hold +19.4 ps at FF and
+43.4 ps at SS; IR drop 0.79% on VDD and 0.68% on VSS; 0 DRC markers in
the deck's 192 windows (146,576 markers in the 19 rules that stock blocks
break too are not judged); wire 413,312 um; the top's cells 3,289.7 um2
(22,738 placed); power 97.1 mW with the tiles. ``runs/signoff.csv`` holds
run 7's figures, written with ``--only
placement,size,slack,power,routing,bench --record`` and ``--only
exceptions --record`` before the record check of the whole run.

10.7 Own checks on run 7
------------------------

Made with ``make flat-timing clock-insertion top-checks`` with ``-o`` on
the layouts.

=======================================  ==================================  ==========  =======
Check                                    Result                              Limit       Verdict
=======================================  ==================================  ==========  =======
Flat timing, func, SS                    setup +26.3 ps, hold +26.4 ps       0           pass
Flat timing, func, FF                    setup +187.0 ps, hold +9.7 ps       0           pass
Flat timing, shift, SS                   setup +352.6 ps, hold +31.1 ps      0           pass
Flat timing, shift, FF                   setup +564.0 ps, hold +9.7 ps       0           pass
Insertion, pin to every flop, SS         362.6 to 510.6 ps                   595 ps      pass
Insertion, pin to every flop, FF         229.0 to 315.0 ps                   595 ps      pass
Skew across all tile flops, SS and FF    52.5 ps and 36.7 ps                 100 ps      pass
SLVT share, top's own cells              5.97% (1,358 of 22,738)             35%         pass
SLVT share, whole block                  19.21% (68,766 of 357,938)          35%         pass
Spine utilization                        67.6% (2,976.8 of 4,401.1 um2)      56 to 70%   pass
Scan shift, 72 chains, final netlists    every chain shifts (top 444 to      all         pass
                                         455 and 75 flops)
Four-state simulation, RTL               no control output unknown           none        pass
=======================================  ==================================  ==========  =======

The four-state simulation ran on the RTL of commit ``f5e6c37``.

``make handoff`` wrote the hand-off views of both levels from the tile's
final database and run 7's, each corner's Liberty in a session of its own,
and its check passed (18 files in the manifest).

11. Run 8: ``make signoff`` from a clean checkout
=================================================

Run 8 is one ``make signoff`` on a fresh clone of commit ``4332d54`` with
an empty ``build/``, on 8 threads, from 10:22 to 12:40 (2 h 18 min). Its
log ends::

    tile-signoff PASS
    top-signoff PASS
    tile-checks PASS
    top-checks PASS
    flat-timing PASS
    clock-insertion PASS
    four-state PASS
    manifest: 18 files in .../build/handoff/manifest.sha256
    HANDOFF PASS
    make signoff: every step passed

=====================================  ==========  ==================================
Step                                   Minutes     Result
=====================================  ==========  ==================================
Tile, RTL to GDS                       17          0 router markers
Tile views, SS, TT and FF              1           one corner a session
Top, RTL to GDS                        54          detailed route 27 minutes; ECO
                                                   routing freed one pin's net
                                                   (DRT-1231) and ended at 0 markers
Tile sign-off (``vre_tile_full``)      6           SIGNOFF PASS, 27 passed
Top sign-off (``vre_top_full``)        25          SIGNOFF PASS, 30 passed
Own checks                             33          all pass
Hand-off views                         2           HANDOFF PASS, 18 files
=====================================  ==========  ==================================

Both levels came out as before: the final DEF and netlist of the tile are
byte for byte those of tile run 5 on the current RTL, and the top's those
of run 7. The GDS and SPEF files differ only in their headers' dates. So
every figure of sections 10.6 and 10.7 is run 8's as well: setup
+36.3 ps at SS and hold +19.4 ps at FF (sign-off), flat timing func SS
+26.3/+26.4 ps, func FF +187.0/+9.7 ps, shift SS +352.6/+31.1 ps, shift
FF +564.0/+9.7 ps; insertion 362.6 to 510.6 ps at SS and 229.0 to
315.0 ps at FF; skew across the tile flops 52.5 and 36.7 ps; SLVT 20.11%
(tile), 5.97% (top) and 19.21% (whole block); gated tile flops 99.07%;
spine 67.6%; all 72 chains shift; four-state simulation passes. The tile's
sign-off figures are tile run 5's (setup +36.9 ps, hold +9.6 ps, IR drop
0.16%).

The top's record check passed against ``runs/signoff.csv`` (22 of 22
figures within 2%). ``timed_endpoints`` stood there at 19,918 from an
earlier run and run 8 reads 20,002, so it was written again from run 8's
layout with ``--only constrained --record``.

Both levels were then judged with the release bars on run 8's layouts,
from a clone of commit ``06fd293`` (no pending list), ``signoff run
signoff/NAME.toml --release``::

    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the same figures as the whole runs of ``make signoff``.

Two more draws of the top's DRC windows, ``signoff run
signoff/vre_top.toml --only drc --seed N`` on run 8's GDS, judged 192
windows each::

    seed 1:
    PASS  drc          3 of 3 items passed, 1534 s
            note: the deck ran on 192 of the die's 960 windows; --seed draws others
            note: 145220 markers lie in 19 rules that stock blocks break too, and are not judged
    seed 2:
    PASS  drc          3 of 3 items passed, 739 s
            note: the deck ran on 192 of the die's 960 windows; --seed draws others
            note: 148614 markers lie in 19 rules that stock blocks break too, and are not judged

How far the three draws overlap was not counted.

12. Next
========

- The deck judged 192 of the top's 960 windows in the whole run and 192
  in each of the draws of seeds 1 and 2; the other windows were not run.
