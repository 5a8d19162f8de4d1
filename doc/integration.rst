.. ============================================================================
.. integration.rst  Integration notes for the pair-force cluster
.. ============================================================================

=====================================
Olavarria-VRE integration notes
=====================================

Olavarria-VRE is placed beside each cluster of 16 pair-force pipelines. It
takes one pair a lane a cycle at 1.125 GHz, sums the pair virial exactly and
returns 24 totals a step on its result link. These notes are read with the
interface specification, which gives the ports, the register map and the
access rules, and they do not repeat it.

The figures of sections 1 to 7 are those of release 1.0, built by its
release run (top run 10 in the run records) from RTL to GDS at both
levels. Its tile gave every figure of tile run 5 again and its top every
figure of top run 9, so the figures below name run 10. A figure of the
tile's own sign-off is that of the tile's whole run in run 10. Release 1.1
(section 8) is the top of release 1.0 with one ECO and the same tile, and
section 8 gives the figures in which it differs. Release 2.0 (section 9) is
release 1.1's function at 1.2 GHz on the same outline and pins.

1. Outline and pins
===================

1.1 Outline
-----------

The block ``vre_top`` is a hard macro of 313.470 x 291.600 um (91,407.9 um2,
run 10), with its origin at the lower left corner. It is built and
characterized in one orientation (R0), with the lanes on the north and south
edges, the control ports on the west edge and the test ports on the east
edge. Its LEF gives no SYMMETRY, so it is placed R0.

The pins lie on the block's own routing tracks (run 10), M4 and M5 at a
pitch of 0.048 um from 0.012 um and M6 at 0.064 um from 0.016 um. With the
kit's track offsets in the cluster, an origin on a multiple of 0.048 um in x
and of 0.192 um in y keeps every pin on a track.

The block's LEF obstructs M1 to M9 over the whole outline, so nothing of the
cluster is routed across the block. M8 and M9 carry the block's own power
grid (section 2), and signals reach the pins only from outside the outline.

1.2 Pins of the block
---------------------

The block has 2,349 signal ports and the supplies ``VDD`` and ``VSS``
(run 10). The pin table below is written by ``scripts/pin_table.py`` from
run 10's final database and is grouped by port group, with the lanes in lane
order. Positions run east from the west edge along the north and south
edges, and north from the south edge along the west and east edges. On the
west and east edges the bits of a bus alternate between M4 and M6 and run in
bit order on each layer, so the LEF gives the place of each bit.

.. include:: integration_pins.rst
   :start-after: .. pins of vre_top
   :end-before: .. end of vre_top

Lanes 0 to 7 enter on the north edge and lanes 8 to 15 on the south edge,
two lanes over each tile column, as the block specification, section 7.3
(Tile placement), places the tiles. Each lane pin drives its tile's T0
registers through an edge buffer, so the lane port registers are inside the
tiles.

1.3 Tile
--------

The tile ``vre_tile`` is a hard macro of 73.278 x 64.530 um (run 10). It
is placed R0 in tile rows 1 and 2 and mirrored (MX) in rows 3 and 4 (run 10).
Its LEF obstructs M1 to M5 over the tile, and the top crosses it on M6 and
M7. The pins of the tile are listed below (run 10).

.. include:: integration_pins.rst
   :start-after: .. pins of vre_tile
   :end-before: .. end of vre_tile

2. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, and its power and IR
figures are given at TT (0.70 V). The package feeds it from micro-bumps on
the block's own M9 landings, one net a bump, in the array of the block
specification, section 7.6 (Power grid and micro-bumps). Sign-off feeds the
grid at the bumps only, so the block expects no supply connection from the
cluster's grid. The tiles are fed over their M5 supply straps from the
top's grid.

The top's static IR drop is analysed with ideal supplies at the bump feed
points. The array as analysed and the drop it gives are listed below.

=====================================  ==============================
Item                                   Value
=====================================  ==============================
Bumps, VDD and VSS                     18 and 18, 50 um pitch, checkerboard
Feed points a rail                     90, five under each 25 um pad
Worst static drop, VDD                 0.88% (6.13 mV at a tile pin)
Worst static drop, VSS                 0.95% (6.66 mV at a tile pin)
Run                                    run 10, sign-off at TT
=====================================  ==============================

Power on the bench's ``workload`` run is 97.1 mW at TT (0.70 V, 25 C) with
``clk_core`` at 889 ps and ``clk_apb`` at 10 ns (run 10). Each tile counts
with the 5.83 mW of its own sign-off (run 10). The share is given below.

=====================================  ==============  ===============
Part                                   Power (mW)      Run
=====================================  ==============  ===============
16 tiles, 5.83 mW each                 93.3            run 10
Top's own cells                        3.86            run 10
of which the clock tree                1.12            run 10
of which leakage                       0.05            run 10
Whole block                            97.1            run 10
=====================================  ==============  ===============

The supply current is therefore about 139 mA a rail. The leakage of one tile
is 0.07 mW (run 10), about 1.14 mW for the block. Activity comes from a
simulation without cell delays, so glitch power is left out.

The static IR-drop limit is 2% a rail for the block, shared out as 0.5% in
the tile and 1.5% in the top because the drops add. Each level's budget and
drop are listed below.

=====================================  ==========  ==============  ===============
Level                                  Budget      Measured        Run
=====================================  ==========  ==============  ===============
Tile, from its M5 supply pins          0.5%        0.16%           run 10
Top, from the bumps to the tile pins   1.5%        0.95%           run 10
=====================================  ==========  ==============  ===============

The two budgets take the whole 2%, so none of it is set aside for the
chip's grid and package up to the bumps. Measured, the block leaves 0.96%
(VDD) and 0.89% (VSS) of the 2% a rail to the chip, which is 2% less the
tile's 0.16% and the top's drop.

3. Clocks
=========

Both clocks enter at the middle of the west edge on M4 (section 1.2).
``clk_core`` runs at 889 ps and ``clk_apb`` at 10 ns. The two are
asynchronous. Every crossing between them is synchronized inside the block,
as the block specification, section 5.2 (Crossings), describes, so the
cluster need not relate their phases.

The top's tree is a trunk along the spine with a balanced tap to each tile's
clock pin, and the top's own flops are balanced to the tiles' internal
latency. The port budgets of section 4 count from the mean clock arrival at
the registers of the top. The pair pipelines, the dispatch unit and the
scheduler must clock the registers that launch into or capture from the
block at that same latency behind the edge at the block's ``clk_core`` pin,
the first row of the table below. The APB master is balanced to the mean
arrival of ``clk_apb`` in the same way.

The insertion delays at SS and FF are listed below. The mean arrivals and
the port registers are sign-off's (run 10, clocks check, with a BUFx2 driving
each clock pin). The flops of both levels are those of flat timing over both
levels' final netlists and SPEF (run 10, clock insertion report), counted
from the clock pin. Skew is the spread of the flops' arrivals midway between
early and late.

=============================================  ==================  ==================
Figure                                         SS (ps)             FF (ps)
=============================================  ==================  ==================
``clk_core``, mean at the top's registers      438.8               269.8
``clk_core``, 167 port registers, least        420.1               254.2
``clk_core``, 167 port registers, most         at most 457.5       at most 285.3
``clk_core``, every flop of both levels        364.0 to 510.0      229.2 to 314.6
``clk_core``, the top's own flops              387.3 to 510.0      236.5 to 314.6
``clk_core``, the tiles' flops                 364.0 to 472.6      229.2 to 300.2
``clk_core``, skew across the tiles' flops     51.1                35.9
``clk_core``, skew across every flop           85.1                49.3
``clk_apb``, mean at the top's registers       173.8               94.8
``clk_apb``, 70 port registers, least          162.6               89.1
``clk_apb``, 70 port registers, most           at most 185.0       at most 100.6
``clk_apb``, every flop                        151.9 to 195.9      83.5 to 105.7
=============================================  ==================  ==================

Sign-off reports the port register farthest from the mean, and at both
corners it lies below the mean. The least arrival is therefore that
register's, and the most is bounded by the same distance above the mean
(for ``clk_core`` 18.7 ps at SS and 15.5 ps at FF). Sign-off holds every
port register within 5% of its clock's period of the mean, which is
44.45 ps for ``clk_core``. The limits are 595 ps of insertion from the pin
to every flop and 100 ps of skew across the tiles' flops.

4. Port timing
==============

The port budgets are those of the mode SDCs, and they count from the mean
clock arrival at the top's registers (section 3). A maximum input delay is
the latest time after that arrival at which the cluster may present an
input at the pin. A maximum output delay is the time that the cluster keeps
for itself ahead of the next edge, so the block presents the output by the
period less that time. Every minimum is 0, so an input may change from the
mean clock arrival on and an output changes no earlier than it.

The budgets by port group and mode are listed below.

=============================================  =======  ========  =========  ==========
Ports                                          Dir      Clock     func (ps)  shift (ps)
=============================================  =======  ========  =========  ==========
``lane_*``                                     in       clk_core  400        400
``bcast_*``                                    in       clk_core  445        445
``stall``                                      in       clk_core  485        485
``res_ready``                                  in       clk_core  355        355
``res_valid``, ``res_data``, ``res_tag``       out      clk_core  355        355
``busy``                                       out      clk_core  445        445
``apb_*``                                      in, out  clk_apb   4,000      4,000
``scan_in``, ``scan_out``, chains 0 to 70      in, out  clk_core  355.6      4,000
``scan_in``, ``scan_out``, chain 71            in, out  clk_apb   4,000      4,000
=============================================  =======  ========  =========  ==========

The modes differ in their clocks and held inputs as given below. Both take
25 ps of setup and 8 ps of hold uncertainty and 5% derates for OCV, early
and late, on cells and nets. Timing was signed off at SS (0.63 V, 100 C)
for setup and hold and at FF for hold.

=====  ============  ===========  ======================================
Mode   ``clk_core``  ``clk_apb``  Held by case analysis
=====  ============  ===========  ======================================
func   889 ps        10 ns        ``scan_en`` 0, ``test_mode`` 0
shift  10 ns         10 ns        ``scan_en`` 1, ``test_mode`` 1
=====  ============  ===========  ======================================

The resets are not budgeted as data. ``rst_core_n`` and ``rst_apb_n`` are
asynchronous and have no hold check. Every path from a reset pin is bounded
to one core period of the mode, and the wire from each pin to the first
stage of its synchronizers to 889 ps in both modes. ``scan_en`` and
``test_mode`` are static in both modes and are not timed as switching
inputs.

Sign-off assumed a BUFx2_ASAP7_75t_L driving every input, the clock pins
included, and a load of 4 fF on every output. The slew limit is 320 ps on
every pin of the design. The hand-off SDCs carry the driver, the load and
the limit, and the Liberty views do not. A weaker driver or a longer wire
at a pin lies outside what was signed off.

5. Operation at the cluster
===========================

5.1 Reset
---------

The core and APB resets are asynchronous and active low, and each is
synchronized inside the block. At power-up and at any later reset the
cluster takes the steps below, which follow the block specification,
sections 4.1 (Core reset) and 4.2 (APB reset).

1. Run both clocks, with ``scan_en`` and ``test_mode`` low, because test
   mode bypasses the reset synchronizers.
2. Drive ``rst_core_n`` and ``rst_apb_n`` low, the first for at least 4
   ``clk_core`` cycles and the second for at least 4 ``clk_apb`` cycles.
   They may be released at any phase of the clocks, and no order of release
   is required.
3. Present no lane record and no broadcast until ``busy`` is sampled low.
   It falls at the second edge after ``rst_core_n`` is sampled high, and the
   first pair or command may be presented at the first edge at which it is
   sampled low.
4. Present an i atom before the first pairs. A pair taken before the first
   i atom after a core reset is computed against an undefined position, as
   the block specification, section 3.3 (Broadcast), gives.

An APB access made during the core reset completes with ``apb_pslverr`` high
and writes nothing, as the interface specification, section 4.3 (Access
timing), gives, so the host makes its first register access after the core
reset. A core reset loses every total not yet transferred. The APB reset
changes no control or status register and stops no core traffic.

5.2 Stall, busy and end of step
-------------------------------

The dispatch unit and the scheduler must keep the rules below, which follow
the block specification, sections 3.2 (Stall), 3.7 (Result buffer and link)
and 3.8 (Busy). The outcomes of the cases in which requests meet are given
in the interface specification, section 3 (Lane and broadcast protocol).

- A record or broadcast presented at edge e is taken exactly when ``stall``
  was low at edge e - 2 and the core domain is out of reset, apart from the
  first three edges of a core reset, at which it may be taken (block
  specification, section 4.1). A record that is not taken is presented
  again, so the skid buffer ahead of each lane needs room for 2 records.
- ``stall`` must be released without waiting for ``busy`` to fall. The token
  of an end-of-step command is frozen like a pair until it reaches T4, so a
  stall held until ``busy`` falls stops the drain and the block waits for
  good.
- The last pair of a step is presented no later than the edge of its
  end-of-step command. From the edge after the command, no pair and no
  command is presented until ``busy`` has been sampled high and then low.
  An end-of-step command presented while ``busy`` is high is ignored, and a
  pair taken then is not assured to be counted. From release 1.1 such a
  pair sets its lane's bit in ``LATE_PAIR`` (interface specification,
  section 4.2), so a dispatch unit that presents a pair against this rule
  can be found by reading it after each step. A command presented while
  ``busy`` is high leaves no record.
- ``busy`` falls at the edge that transfers the step's last total, so
  holding ``res_ready`` low delays the next step. The result buffer holds a
  whole step, so the drain itself never waits.

6. Test
=======

Scan is full, and every chain stays in one clock domain, so the chains need
no lockup latch. The block has 72 chains on ``scan_in[71:0]`` and
``scan_out[71:0]``, with ``scan_en`` and ``test_mode`` beside them on the
east edge. The chains are numbered as the interface specification, section
1 (Ports of the block), gives.

The chain lengths are those of run 10's chain reports, and the polarity at
``scan_out`` is that of run 10's scan shift check, in which all 72 chains
shifted on the final netlists. The chains are listed below.

===================  ===========  ======  =====================
Chains               Clock        Flops   ``scan_out`` polarity
===================  ===========  ======  =====================
4k (each tile)       clk_core     590     true
4k + 1 to 4k + 3     clk_core     591     inverted
64                   clk_core     454     true
65                   clk_core     451     inverted
66                   clk_core     445     inverted
67                   clk_core     455     inverted
68                   clk_core     450     true
69                   clk_core     450     true
70                   clk_core     444     true
71                   clk_apb      75      inverted
===================  ===========  ======  =====================

The chains hold 41,032 flops in all, 37,808 of them in the tiles. ``scan_en``
high selects the scan inputs of every flop. ``test_mode`` high holds every
clock gate open and lets the reset pins reach the flops directly, past
their synchronizers. Both must be low in functional operation.

The shift mode runs both clocks at 10 ns with ``scan_en`` and ``test_mode``
high. Each scan port has 40% of its chain's clock period each way (4.0 ns),
the other ports keep the budgets of section 4, and the reset pins are timed
as data at the shift clocks, bounded to 10 ns. In shift the block met setup
by 333.9 ps at SS and hold by 19.4 ps at FF (run 10, sign-off).

7. Views
========

``make handoff-1.0`` writes the views of both levels of release 1.0 into
``build/handoff_1.0``, one folder a level, with a manifest of their
checksums. It writes each Liberty corner in a session of its own, with only
that corner loaded, because a session with several corners gives the fast
view the slow clock-to-output. It then checks that every file is present,
that no view is older than its database and that the views of each level
agree, and only then writes the manifest. On run 10 the check passed with
18 files. The later releases' targets (sections 8.3 and 9.4) use the same
rules, and ``make signoff`` runs all three last.

Every view of both levels is written from run 10's layouts. The tile's LEF
and Liberty are the views on which run 10 built the top. The views are
listed below.

========================  ===========================================================
View                      How it was made
========================  ===========================================================
GDS                       written by each level's final stage, the top's with the
                          tile's routed GDS merged
LEF                       ``write_abstract_lef -bloat_occupied_layers`` on the final
                          database
Liberty, SS, TT, FF       ``write_timing_model`` on the final database with its SPEF,
                          one corner a session, the top's with the tile's view of
                          the same corner
Netlist                   written by each level's final stage
SPEF                      extracted by each level's final stage
SDC, func and shift       the sign-off SDC of the mode, read on the final database
                          at SS and written out whole
========================  ===========================================================

The corners are those of the kit's libraries, as the Liberty files name
them below. ASAP7 has one set of RC rules, so one SPEF serves every corner.

======  =================================  =======  ===========
Corner  Liberty libraries                  Voltage  Temperature
======  =================================  =======  ===========
SS      ``vre_top_ss``, ``vre_tile_ss``    0.63 V   100 C
TT      ``vre_top_tt``, ``vre_tile_tt``    0.70 V   25 C
FF      ``vre_top_ff``, ``vre_tile_ff``    0.77 V   0 C
======  =================================  =======  ===========

Each Liberty view holds one macro cell with the capacitance of every pin,
setup and hold arcs of every input that reaches a register, against the
rising edge of its clock, clock-to-output arcs of every output, and the
least and greatest clock tree path of each clock. The top's least
``clk_core`` path at SS is 216.9 ps, well below the earliest flop of section
3 (364.0 ps), which points to paths that end at the tiles' clock pins and
leave out the tiles' own tree. That was read from the figures, not traced.
The cluster is balanced to section 3 instead. The
``area`` of a view is that of the cells placed in it, the tiles included
(49,705.8 um2 for the top and 2,901.1 um2 for the tile), and not that of
its outline.

The Liberty views leave out power, slew and capacitance limits, derates and clock
uncertainty, and the port budgets. They were written with only the clocks
defined and no case analysis, so the scan and test inputs have arcs like
any data input, and the resets have setup and hold arcs that stand in for
the bounds of section 4. The cluster's own constraints must add these.

The SDC of each mode names a register's clock pin inside the block as the
reference of its port delays (the register nearest the mean arrival), so it
applies to the netlist with its SPEF and not to the Liberty view.

The top's LEF gives ``VDD`` and ``VSS`` shapes on M1, M2, M7, M8 and M9.
Its M9 shapes are the bump landings and the straps between them of the
block specification, section 7.6, so a bump of the package lands on the
landing of its net at each site.

8. Release 1.1
==============

Release 1.1 is the top of release 1.0 with the late-pair status added as
an ECO (block specification, section 10), and the tile of release 1.0.
Its layouts of record are those of the release run of release 1.1 (ECO
run 2 in the run records): one ``make signoff`` on a fresh clone of commit
``486e4ed``, which rebuilt release 1.0 at both levels, file for file equal
to run 10, and the ECO on it, equal to ECO run 1. Its outline, pins, pin
order and the places of all release 1.0 cells are those of release 1.0
(sign-off check ``frozen``), so the LEF of release 1.0 places it, and the
port budgets, scan ports and power feed of the sections above are
unchanged.

8.1 Late-pair status
--------------------

The register map adds ``LATE_PAIR`` at 0x010 (RW1C, one bit a lane), and
``INFO`` reads revision 1 in bits 23:16 (interface specification, sections
4.1 and 4.2). A host tells the releases apart by that field: release 1.0
reads 0 and answers an access to 0x010 with ``apb_pslverr`` high.

Bit k is set when lane k's pair is taken while ``busy`` is high after an
end-of-step command, that is when the dispatch unit presented a pair
against the rule of section 5.2. Such a pair is not assured to be counted
in any step (interface specification, section 3), so the totals of the
step that was ending and of the next step are not assured either. The host reads
``LATE_PAIR`` once ``busy`` has fallen after each step. A non-zero value
marks both steps as suspect, and the host writes the value back to clear
the bits that it read. A bit set on the same edge as
its clear stays set. A core reset clears the register and an APB reset
alone leaves it, like the other status registers.

8.2 Figures
-----------

The figures of release 1.1 that differ from those above are listed below,
from the release run's whole sign-off run of the ECO top and its own
checks (ECO run 2).

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Setup WNS, func, SS (sign-off)         +38.6 ps            +5.9 ps
Hold WNS, func, FF (sign-off)          +19.4 ps            +19.4 ps
Flat timing, func SS, setup            +25.2 ps            +23.9 ps
Flat timing, func FF, hold             +9.7 ps             +9.7 ps
Insertion, every flop, SS              364.0 to 510.0 ps   366.5 to 510.1 ps
Insertion, every flop, FF              229.2 to 314.6 ps   231.2 to 315.0 ps
Skew across the tile flops, SS, FF     51.1, 35.9 ps       49.2, 34.3 ps
Power at TT                            97.12 mW            97.14 mW
Chain 68                               450 flops           466 flops
=====================================  ==================  ==================

The least setup slack of release 1.1 is on the new flops' inputs from
``lane_valid``: +5.9 ps at SS from ``lane_valid[14]``, with the port's
budget of 400 ps (section 4) taken in full. A driver of ``lane_valid``
that uses more of the cycle than that budget breaks these paths first.
Chain 68 keeps its ``scan_out`` polarity, because it gains an even number
of inverting scan flops. The other chains of section 6 are unchanged.

8.3 Views
---------

``make handoff-1.1`` writes the views of release 1.1 into
``build/handoff_1.1``: the top's views from the ECO's final database (flow
variant ``eco``) and the tile's views of release 1.0, by the methods of
section 7, with the same file names and Liberty library names as release
1.0. In the release run of release 1.1 the same views were written by
``make handoff`` into ``build/handoff``, the target and folder that now hold
release 2.0's. Both releases' views passed their check with 18 files in
that run.

Between the releases, the top's LEF is the same file, and its Liberty
views have the same pins with the same kinds of arc and related pins at
every corner, with other values (the ECO's loads and clock leaf). The mode
SDCs of release 1.1 take ``u_result_buffer.g_entry[20].stored[48]`` as the
reference register of the port delays in place of release 1.0's
``u_result_buffer.g_entry[0].stored[59]``, since the 16 new port registers
move the mean arrival. The two releases share their file and library names,
so a cluster takes the views of one release as a whole, and the manifest of
each names its files by checksum. These comparisons were read from the
views of ECO run 1 and release 1.0, which are equal to the release run's.

9. Release 2.0, the 1.2 GHz grade
==================================

Release 2.0 runs ``clk_core`` at 833 ps (1.2 GHz) with the function of
release 1.1, for a cluster whose memory interface runs at 9.6 Gb/s. Both
levels were built again from release 1.1's sources on release 1.x's
floorplan (block specification, section 11): the grade's tile run 1 and
top run 2 in the run records. Its release run (grade tile run 2 and top
run 3), one ``make signoff`` on a fresh clone of commit ``87736f7``,
rebuilt both levels file for file and gave every figure of those runs
again, and both levels passed the release bars. The figures below name
the development runs, whose layouts are the release run's.

9.1 What stays the same
-----------------------

The outline, the pins, their order and layers, the register map with
``INFO`` revision 1 and the port budgets of section 4 in picoseconds are
those of release 1.x (sign-off check ``frozen`` on both levels). The top's
LEF is the same file as release 1.1's, so the grade drops into the same
place in the cluster. The power feed of section 2 and the chains of
section 6 are unchanged, except that the chains' lengths follow the new
synthesis (590 to 591 flops in the tiles, 448 to 456 and 75 in the top).

Only two budgets change with the period, since they are set as shares of
it. ``scan_in`` and ``scan_out`` of chains 0 to 70 take 333.2 ps (40%) in
the functional mode, and the wire from each reset pin to its
synchronizer's first stage is bounded to 833 ps.

9.2 Clock
---------

The cluster balances its registers to the mean arrival at the top's
registers, as in section 3, and the grade keeps that arrival within 10 ps
of release 1.x's, so the cluster's own tree needs no change. The figures
are listed below, from the grade's top run 2 (sign-off ``clocks`` check
for the mean and flat timing of both levels for the flops).

=============================================  ==================  ==================
Figure                                         SS (ps)             FF (ps)
=============================================  ==================  ==================
``clk_core``, mean at the top's registers      446.7               274.8
Release 1.x's mean, for comparison             438.8               269.9
``clk_core``, every flop of both levels        376.6 to 530.4      235.0 to 325.8
``clk_core``, the top's own flops              398.6 to 530.4      244.7 to 325.8
``clk_core``, the tiles' flops                 376.6 to 481.8      235.0 to 303.1
``clk_core``, skew across the tiles' flops     45.6                32.2
``clk_apb``, mean at the top's registers       163.9               89.4
=============================================  ==================  ==================

Sign-off holds every port register within 5% of the period of the mean,
41.65 ps for ``clk_core`` at 833 ps, and the largest distance it reports
is 25.9 ps.

9.3 Power and IR drop
---------------------

Power and IR at 833 ps are listed below, at TT on the bench's ``workload``
run, as in section 2.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 2.0
=====================================  ==================  ==================
Whole block                            97.14 mW            96.46 mW
One tile (its own sign-off)            5.83 mW             5.77 mW
Top's clock tree                       not listed          1.43 mW
Static IR drop, tile                   0.16%               0.18%
Static IR drop, top, VDD               0.88%               0.87%
Static IR drop, top, VSS               0.95%               0.94%
=====================================  ==================  ==================

The power figure is the energy of the whole ``workload`` run over its
length (256.2 nJ over 2,656 ns at 833 ps, against 264.8 nJ over 2,726 ns at
889 ps), and the run's 1,170 core cycles are a part of it, so the average
does not scale with the clock. The top's own cells draw 4.18 mW against
3.87 mW. A cluster that keeps the engine busy for a whole step draws more
than this average.

9.4 Views
---------

``make handoff`` writes the views of release 2.0 into ``build/handoff`` by
the methods of section 7, with the same file and library names as release
1.x, from the grade's tile run 1 and top run 2. On those layouts the check
passed with 18 files, and so it did on the release run's. The Liberty views are timed at the same corners, with
``clk_core`` at 833 ps in the views' SDC, and the mode SDCs give 833 ps in
``func``. The tile's LEF differs from release 1.x's only in the west edge of
nine obstruction rectangles (x = 0.139 um against 0.216 um), which are
bloated from the cells placed. The SDCs take
``u_result_buffer.g_entry[7].stored[33]`` as the reference register of the
port delays, the register nearest the new mean arrival.

9.5 What differs from release 1.1
---------------------------------

The figures that differ are listed below.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 2.0
=====================================  ==================  ==================
``clk_core`` period in ``func``        889 ps              833 ps
Throughput                             18.0 G pairs/s      19.2 G pairs/s
Setup WNS, func, SS (sign-off)         +5.9 ps             +21.2 ps
Hold WNS, FF (sign-off)                +19.4 ps            +12.5 ps
Tile setup and hold WNS (sign-off)     +36.9, +9.6 ps      +10.0, +3.4 ps
Flat timing, func SS, setup            +23.9 ps            +9.6 ps
Flat timing, func FF, hold             +9.7 ps             +5.2 ps
SLVT share, whole block                19.20%              19.28%
Scan ports' functional budget          355.6 ps            333.2 ps
=====================================  ==================  ==================

The least flat hold margin is on ``stall`` into its port register, whose
minimum input delay of 0 counts from the mean arrival. A driver of
``stall`` that changes more than 5.2 ps ahead of the mean arrival at FF
breaks it.

10. Release 2.1: power at the pair stream
=========================================

Release 2.1 is release 2.0 with a power grid that holds the pair stream,
and one layout at each level serves the 1.2 GHz part (833 ps) and the
1.125 GHz part (889 ps) (block specification, section 12; run record
``runs/vre_top_pg.rst``). Its tile is release 2.0's; its top is release
2.0's with supply metal added on M6 over the tiles, M8 and M9, and no
cell, pin or signal wire changed.

10.1 Power and supply current
-----------------------------

Power and IR are judged over the stream: the last step of the ``workload``
run, 256 edges on which all 16 lanes take a pair (block specification,
section 12.1). The figures below are release 2.1's at TT, from its sign-off
runs at both clocks (``runs/vre_top_pg.rst``, section 5), beside the whole
run's average that sections 2 and 9.3 give.

=====================================  ==============  ==============  ==============
Figure (TT)                            Stream, 833 ps  Stream, 889 ps  Whole run,
                                                                       833 ps
=====================================  ==============  ==============  ==============
Whole block                            222.97 mW       208.99 mW       96.46 mW
One tile                               13.69 mW        12.83 mW        5.77 mW
The top's own cells                    3.97 mW         3.73 mW         4.18 mW
Supply current, each rail (0.7 V)      318.5 mA        298.6 mA        137.8 mA
Current a bump (18 a rail)             17.7 mA         16.6 mA         7.7 mA
=====================================  ==============  ==============  ==============

The block's power over the stream splits by part as follows (sixteen tiles
and the top's own cells). The shares are the same at both clocks:

======================  ==============  ==============  =====
Part                    833 ps          889 ps          Share
======================  ==============  ==============  =====
Internal                128.34 mW       120.26 mW       58%
Switching               93.63 mW        87.73 mW        42%
Leakage                 1.00 mW         1.00 mW         0.5%
Clock network           32.13 mW        30.11 mW        14%
Sequential              52.15 mW        48.87 mW        23%
Combinational           138.70 mW       130.01 mW       62%
======================  ==============  ==============  =====

A cluster that keeps the engine busy draws the stream's figures between
drains; over a whole step of four 256-cycle streams with their drains the
block draws 4.5% less (212.81 mW at 833 ps, measured on release 2.0's
layouts).

10.2 Static IR drop
-------------------

The drop over the stream, release 2.0's layouts against release 2.1's:

==========================  ==============  ==============  ==============
Figure                      Release 2.0     Release 2.1     Release 2.1
                            833 ps          833 ps          889 ps
==========================  ==============  ==============  ==============
Tile                        0.235%          0.235%          0.220%
Top, VDD                    2.03%           1.30%           1.22%
Top, VSS                    2.21%           1.24%           1.16%
Tile and top, worst rails   2.44%           1.54%           1.44%
==========================  ==============  ==============  ==============

The limits are 0.5% in the tile and 1.5% in the top, 2% a rail. Release
2.0's and release 1.x's layouts exceed the top's 1.5% over the stream
(release 1.x: 1.91% VDD, 2.08% VSS at 889 ps); release 2.1 is the part
that meets it at either clock.

10.3 Grid change
----------------

The top's grid in release 2.1 differs from section 7.6 of the block
specification on three layers (block specification, section 12.3): M9
takes 27 more full-height 2 um straps in the free columns between the
bump landings and the straps, each a supply pin; M8 alternates its nets
every 3 um (48 straps a net in place of 29); and each tile gets one M6
strap of each net across it beside its centre line, with a via at every
crossing with the tile's M5 straps and the top's M7 straps of its net. The
bump array, the landings, the M7 straps and the tiles' M5 straps are
unchanged. The micro-bumps and their nets are those of section 2.

10.4 Views
----------

``make handoff`` writes release 2.1's views into ``build/handoff`` with
the same file and library names as before: release 2.0's tile views, and
the top's GDS, LEF, Liberty, netlist and SPEF from release 2.1's top. The
top's LEF carries the new M9 straps as supply pins. The mode SDCs handed
over are those of the 1.2 GHz part (833 ps); the 1.125 GHz part runs the
same views with release 1.x's top constraints (``constraints/vre_top_func.sdc``,
``constraints/vre_top_shift.sdc``) and the tile's at 889 ps
(``constraints/vre_tile_g1125_func.sdc``). ``make handoff-2.0``,
``make handoff-1.1`` and ``make handoff-1.0`` write the earlier releases'.

11. What was not checked
========================

The following were not run or not checked, and are stated so:

- The top's DRC was judged on the windows that the deck draws, 192 of the
  die's 960 a draw, in the whole run of run 10 and, on run 9's layout, in
  the six further draws of the top's run record, which all pass. The
  reports do not name their windows, so the distinct windows judged were
  not counted, and the others were not run.
  The tile's deck ran on 36 of its 56 windows (run 10, and two more
  draws on tile run 5's layout). Markers in the rules that stock blocks
  break too (191,311 on the top in run 10) are not judged.
- The kit has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device, and the top's run traced the tiles
  to their pins only.
- The top's bench does not reach at the pins the counter saturation at
  2^32 - 1 or a drop or an overflow on the same edge as its clear. These
  rules are checked only at the ports of the status registers, by the unit
  testbench of the verification plan, section 7 (Unit and tile
  testbenches).
- By the top's bench alone, the tile's control mutants stand at 19 of 20
  (run 10, release bars). The survivor, a reset branch of the sticky bit
  of word 13, shows only after 2^23 pairs on one lane.
- ``scan_out`` is not checked in functional mode, where the specifications
  do not define it.
- No capture mode (``scan_en`` low with ``test_mode`` high) was timed. Only
  the functional and shift modes were signed off.
- The IR drop is static, with ideal supplies at the bump feed points.
  Dynamic drop was not analysed, and glitch power is left out of the power
  figures.
- The greatest arrival at the port registers is bounded, not reported
  (section 3).

12. Release 2.2: control-port acknowledge
=========================================

Release 2.2 is release 2.1 with the control port's acknowledge mended
(block specification, section 13). Its pins, pin order, outline, clocks,
registers and cycle timing are release 2.1's, and so are its tile and the
top's supply grid. Its top is placed and routed afresh by release 2.0's
flow, so the top's netlist, placement, clock tree and routes differ from
release 2.1's, and its figures are its own (README, section Release 2.2).

A host that keeps its APB master running through an APB reset sees the
difference. In releases 1.0 to 2.1 an access that the master drops at the
reset can leave its acknowledge to complete the master's next access with
the dropped access's data, so a write that the master starts as the
reset begins may be lost, and a read may return another register's value.
A host on those releases should start no access while ``rst_apb_n`` is
low. From release 2.2 an acknowledge completes only the access that
sent its request, as the interface specification, section 4.3, gives.

``make handoff`` writes release 2.2's views into ``build/handoff``, with
the same file names and constraints as release 2.1's (section 10.4); its
top's Liberty and LEF come from the new layout, so a host that timed
against release 2.1's top views times again against these.
``make handoff-2.1`` writes release 2.1's views.
