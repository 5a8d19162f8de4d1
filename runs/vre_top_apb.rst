.. ============================================================================
.. vre_top_apb.rst  Release 2.2: ECO trials on release 2.1's top, and the new top
.. ============================================================================

=============================================================
Release 2.2: ECO trials on release 2.1's top, and the new top
=============================================================

1. Defect and mend
==================

The slave's three response flops (``apb_pready``, ``apb_prdata``,
``apb_pslverr``) were loaded from the acknowledge event on every edge,
whatever access the master presented. A read that the master dropped at
an APB reset kept its request outstanding, so the master's next access
sent no request and took the read's acknowledge as its own. The mend
(``eco/apb_drop_rtl.patch``) adds an owner flop, set by the cycle that
sends a request and kept while the same access is presented, and loads
the response flops only from an acknowledge that finds its owner set and
the access presented.

The test (``eco/apb_drop_tb.patch``) drives the issue's sequence in the
``apb_reset`` run: three reads dropped when ``rst_apb_n`` falls after
their second access-phase edge, two followed by a write held over the
reset and one by no access. On release 2.1's RTL, built with Verilator
outside sign-off at 833 ps, seed 1, the bench stops at its error limit::

    BENCH FAIL 4541.300 ns edge 5452: apb_prdata 00001008 not zero for a write
    BENCH FAIL 4541.300 ns edge 5452: a write presented during an APB reset completed before the reset ended
    BENCH FAIL 4676.300 ns edge 5614: read of 000: expected 0000000a, seen 0000000f
    BENCH FAIL 4811.300 ns edge 5776: apb_prdata 00011810 not zero for a write
    BENCH FAIL 4946.300 ns edge 5938: read of 000: expected 00000005, seen 0000000f
    BENCH FAIL 5081.300 ns edge 6100: apb_pready high outside an access phase

It fails the same way at 889 ps and with seeds 2 and 3. On the mended RTL
the bench's 11 runs other than the model replay pass at 833 and 889 ps
with seeds 1 and 7, and ``signoff run signoff/vre_top_g1200_apb.toml
--only lock,design,bench`` passed (bench 16 of 16). CI repeats both: the
failure on release 2.1's RTL (``apb_drop_unmended``) and the benches at
both clocks.

2. Netlist edit
===============

The synthesis of the patched RTL (``make apb-synth`` at commit ``d82c167``) has 3,241 registers
against release 2.0's 3,240; the new one is ``u_apb_slave.owner$_SDFF_PN0_``.
In release 2.1's routed top the three response flops take the
acknowledge through one NAND2 (``_25440_``) of the slave's live reset and
the acknowledge event (the XOR2 of the synchronized acknowledge and
``acknowledge_seen``). ``flow/vre_top/eco_apb_drop.tcl`` finds that gate
and the AND3 of ``apb_pready``'s inverse, ``apb_psel`` and ``apb_penable``
(``_26334_``) by structure, checks both, and adds six cells (trials 1 to
4 of section 3 used a NAND2 of ``apb_psel`` and ``apb_penable`` and an
OR3 that drove the NAND2's released output net instead of the first two):

==========================  ==========  ============================================
Cell                        Master      Function
==========================  ==========  ============================================
``eco_apb_presented``       AND2x2      ``apb_psel`` and ``apb_penable``
``eco_apb_response``        AND3x1      event and owner and the above, into the
                                        response NAND2 in place of the event
``eco_apb_owner``           INVx1       owner from the flop's QN
``eco_apb_owner_keep``      AO21x1      start or (owner and the AND3)
``eco_apb_owner_live``      AND2x2      that and the live reset, the flop's D
``u_apb_slave.owner...``    SDFHx1      on ``apb_pready``'s clock net and scan
                                        enable, after it in chain 71 (76 flops)
==========================  ==========  ============================================

No start cell is moved, sized or removed, and hold repair on the global
routes added no cell. In trial 2, on global routes at FF, the paths
through the new cells held by +40.9 ps (owner flop's D) and +22.0 ps (its
scan link from ``apb_pready``'s flop), and the response flops' D by
+63.5 ps or more; setup in ``clk_apb`` (10 ns) has over 5.6 ns to spare.

3. Routing trials
=================

Each trial started from the same edit but for the place of the owner
logic, and ran 20 router iterations a round. In every trial the first
round stopped on ``DRT-1231`` at the SE pin of
``u_adder_tree.g_level2[2].u_adder.sum_data[21]$_DFF_P_``, a cell that
the ECO does not touch; ``eco_route.tcl`` freed that scan-enable net and
the second round ran.

======  =====================================  ===================  ==========================
Trial   Owner logic, route                     Markers after        Outcome
                                               20 iterations
======  =====================================  ===================  ==========================
1       at ``apb_pready``'s flop (4.4, 144.5   15, then 15 after    stopped in the second
        um), touched nets only                 a marker round       marker round
2       least filled bin within 15 um east     24                   stopped in the first
        (7.5, 139.35 um), touched nets only                         marker round
3       as 2, and every signal net with a      100 (336 nets        stopped in the first
        pin within 2 um of a new cell freed    freed)               marker round (2,388 nets
                                                                    to free)
4       least filled three bins within 60 um   18, then 18 after    stopped in the second
        east (27.5, 153.35 um, 5% filled),     a marker round       marker round
        touched nets only
======  =====================================  ===================  ==========================

In trials 1 and 2 most markers were M2 shorts between the new cells' pins
and released wires beside them, in the west spine (trial 2)::

    violation type: Short
        srcs: net:net2211 inst:u_apb_slave.owner$_SDFF_PN0_
        bbox = (8.1310, 139.6620) - (8.3570, 139.6800) on Layer M2

Two markers away from the new cells came back in all three: an M4 short
between the response net ``_10793_`` and ``total_data[43]`` at (78.5,
139.7) um, and an end-of-line spacing between the rerouted clock leaf
``clknet_2_1__leaf_clk_apb_regs`` and a VDD shape on M3 at (19.7, 145.2)
um. Trial 3 freed the nets around the new cells, in the hope that the
router would lay them out again around the new pins, and left four times
the markers over the west spine (x 0 to 30 um, y 139 to 147 um), so
freeing was set to zero again.

Trial 4 put the owner logic in the least filled stretch of the spine, the
top row along the tiles of row 3, and its markers were of the same kind:
M2 shorts between the new cells and released wires that cross them, most
of them through-routes of the spine (``request_address[3]``,
``tile_bcast_pos[64]``)::

    violation type: Short
        srcs: net:net5983 inst:u_apb_slave.owner$_SDFF_PN0_
        bbox = (25.3960, 152.6940) - (26.2800, 152.7120) on Layer M2

So the markers follow the new cells wherever they go, and the fill of the
place does not decide them. The router keeps every released wire that no
marker names, and a rerouted marker net was laid over the new pins again.
The two markers away from the new cells came back in trial 4 too.

4. Trials 5 to 7
================

Trial 5, made in a scratch variant of the same start with four threads,
keeps the long response net: the acknowledge event reaches the response
NAND2 through a new AND3 with the owner and the access phase (an AND2 of
``apb_psel`` and ``apb_penable``), so only the event's short net between
the XOR2 and the NAND2 is touched, and the M4 short at (78.5, 139.7) um
has no rerouted net left to come from. It stood at 16 markers after five
iterations of its second round when the session that ran it ended, and
its markers were not read; it is not counted as a result. Every later
trial keeps this netlist edit.

The markers of trials 1 to 5 followed the new cells because the router
keeps the wires that cross a new cell unless a marker names their net,
and a net freed by a marker round was laid over the new pins again. A
count of the routed shapes over the cells of trial 5 (an OpenROAD script
over the edit's database) found 2 to 6 routed nets crossing each new
cell on M2, and 8 on M2 and M3 over the owner flop, whose D, SE and SI
pins and part of whose obstructions are on M2. Over the west spine (x 2 to 70
um, the cell rows) no stretch of 2.2 um in any row, and none of 1.4 um,
is crossed by no routed net.

Trials 6 and 7 therefore place each new cell on the free stretch of a
spine row, within 30 um, that the fewest routed nets cross on M1, M2 or
V1, nearest its place, free the wires of those nets before routing, and
in each marker round also free every net of the standard cells under a
marker (``eco_apb_drop.tcl`` and ``eco_apb_route.tcl`` at commit
``d82c167``; 12 iterations a round, at most four marker rounds, four
threads):

======  ===========================================  ============================================
Trial   Placement                                    Markers
======  ===========================================  ============================================
6       sites crossed by no net, but searched past   107 after the first iteration, 7 after the
        the area whose wires were counted; the       second round (M2 shorts at the owner flop,
        legalizer moved the owner logic 1.5 um,      one M3 short of ``net19`` with VDD); stopped
        back under wires (53.1, 145.5 um)            in the first marker round for trial 7
7       owner flop at (3.456, 142.560) um, crossed   92 after the first iteration; after the
        by ``net2203`` alone (freed); its three      ``DRT-1231`` round 110, 9, 2, then 1 from
        gates at (4.4 to 5.7, 142.6 to 143.6) um     the fifth iteration on; the same 1 after
        and the response gates at (20.3, 139.3)      marker rounds 1 and 2
        and (20.8, 144.2) um, crossed by none
======  ===========================================  ============================================

Every M2 short at the new cells was gone in trial 7. The marker that stayed
is the rerouted clock leaf's own: a V3 cut-spacing marker of
``clknet_2_1__leaf_clk_apb_regs`` at (15.26, 145.08) um, on the leaf's M4
trunk, which no marker round cleared::

    violation type: Lef58CutSpacingTable
        srcs: net:clknet_2_1__leaf_clk_apb_regs
        bbox = (15.2640, 145.0800) - (15.2820, 145.1040) on Layer V3

The owner flop must sit on a ``clk_apb`` leaf, and the router routes a
net again only whole, so any ECO that adds a flop reroutes a whole leaf
(this one had ten flops) through the dense west spine; in trials 1 to 5 the same leaf
left an end-of-line marker at (19.6, 145.2) um, on the same trunk. The
ECO did not close in seven trials, so release 2.2's top is a new run
instead (section 5). ``make apb-edit`` and ``make apb-route`` run the
ECO's scripts at commit ``d82c167``; they stay in the tree outside the
build and CI.

5. New run of the top
=====================

Release 2.2's top is a new run of release 2.0's top flow on the patched
RTL (``make apb-final``, work folder ``build/vre_top_apb``), with release
2.0's tile, tile views, start files, constraints and settings, eight
threads. Synthesis gave 3,241 registers, the new one
``u_apb_slave.owner$_SDFF_PN0_``.

=====================================  ==================================================
Stage                                  Result
=====================================  ==================================================
Tree (``post_cts.tcl``)                tile flops -1.1 ps from the top's flops after 2
                                       root, 33 leaf and 0 tile delay buffers; mean
                                       arrival at the top's flops 423.4 ps, 442.0 ps after
                                       1 trunk delay buffer (at least 433.6 ps); setup
                                       +34.7 ps, hold +19.5 ps on the placement estimate
Detailed route                         0 markers after 32 iterations, 42 min 39 s
Repair on extracted wires              setup -12.0 ps before (``rst_apb_n`` to
                                       ``apb_prdata[27]``, 833 ps budget), 4 cells added or
                                       changed, 17 nets routed again with no marker
Flow's final report (flow SDC, SS)     setup -73.4 ps on the same path: the repair had
                                       put HB1xp67 ``wire9007`` on its long wire, routed
                                       at 434 ps slew against 320 ps
=====================================  ==================================================

Three stages follow in the variant ``pg`` (``make apb-gds``). Release
2.1's grid goes on the routed top as it went on release 2.0's
(``pg_grid.py``, the same settings): 32 M6 straps over the tiles with 448
M5 to M6 vias, M8 at a 3 um pitch, 27 M9 straps in 32 free columns, and
no cell or signal wire changed. ``eco_slew.tcl`` found one delay cell
over the slew limit at SS on the extracted wires, ``wire9007``, and gave
it the smallest buffer of its list that meets the limit, a BUFx2; its two
nets were routed again with no marker. The flow's final report then read
+13.5 ps of setup on the flow SDC.

The own check of the clock arrival on that layout failed: the mean at the
top's flops was 452.6 ps at SS and 284.1 ps at FF, 13.8 and 14.2 ps later
than release 1.x's 438.8 and 269.9 ps, against a window of 10 ps. The tree
stage had reached its mean on the placement estimate with one trunk delay
buffer of 18.6 ps, and routing added about 10 ps to it (release 2.0's
run, with the same stage, landed at +7.6 ps). ``eco_trunk.tcl`` takes that
buffer (``clock_delay6005``, BUFx2, between the ``clk_core`` port and
``clock_trunk_west``) out again and routes the port's net anew, with no
marker.

6. Sign-off and own checks
==========================

With both ECO stages in, the layout of commit ``287ae2c``'s build was
judged whole at both clocks with ``--record`` (``signoff run
signoff/vre_top_g1200_apb.toml -j 6 --record`` and the same for
``vre_top_g1125_apb``), each reading release 2.1's tile run at its clock
(SIGNOFF PASS, 29 passed each, made at commit ``6833f5f`` in the same
build folder):

==============================  ===============================  ===============================
Figure                          ``vre_top_g1200_apb`` (833 ps)   ``vre_top_g1125_apb`` (889 ps)
==============================  ===============================  ===============================
Verdict                         SIGNOFF PASS, 30 passed          SIGNOFF PASS, 30 passed
Setup, func, SS / TT / FF       +13.5 / +114.2 / +155.4 ps       +69.5 / +170.2 / +211.4 ps
Setup, shift, SS                +310.0 ps                        +366.0 ps
Hold, worst (FF)                +17.6 ps                         +17.6 ps
Frozen: pins, pin order,        0 changes each                   0 changes each
outline
Bench; coverage; mutants        16 of 16; 100% lines and         the same
                                branches; 100%, control 100%
Power at TT, workload run       222.94 mW                        208.96 mW
IR drop, VDD / VSS              1.30% / 1.24%                    1.22% / 1.16%
Clock-pin slew TT; port skew    28.2 ps; 30.7 ps                 the same
Routing; DRC; LVS               0; 0 (237,107 stock markers      the same
                                not judged); pass
Cells; cell area                23,098 placed; 3,322.8 um2       the same layout
==============================  ===============================  ===============================

The first sign-off runs of the same layout before ``eco_trunk.tcl`` and
before the test change (commit ``d82c167``'s test patch) passed every
check but ``record`` (no row yet), with one survivor among the drawn
mutants: the owner flop held at 1 (control draw, mutant 96). On that
bench the dropped read's acknowledge always met the next write's setup
phase, so the access-phase term alone kept it from completing the write.
The test patch now also drops two reads as ``rst_apb_n`` falls, so that
the acknowledge meets the write's access phase one edge before the
slave's reset acts (verification plan, section 11). Built with Verilator
outside sign-off, that bench passes on the mended RTL at 833 and 889 ps
(seeds 1, 2 and 7 at 833 ps) and fails on a copy with the owner held at
1, at both clocks::

    BENCH FAIL 5491.300 ns edge 6592: apb_prdata 00001008 not zero for a write
    BENCH FAIL 5491.300 ns edge 6592: a write presented during an APB reset completed before the reset ended

In the runs above the mutant draw has no survivor.

The own checks on the same layout, each made once:

==============================================  ============================================
Check                                           Result
==============================================  ============================================
``make apb-flat-timing-g1200``                  pass: func setup +13.5 / +161.4 ps, hold
                                                +30.7 / +7.7 ps (SS / FF); shift setup
                                                +319.2 / +515.2 ps, hold +30.7 / +7.7 ps
``make apb-flat-timing-g1125``                  pass: func setup +58.9 / +217.4 ps; shift
                                                +375.2 / +571.2 ps; hold as at 833 ps
``make apb-clock-insertion-g1200``, ``-g1125``  pass: mean at the top's flops 434.4 ps SS
                                                (-4.4), 274.0 ps FF (+4.1); insertion 374.7
                                                to 504.0 ps SS, tile skew 40.5 ps SS, 28.3
                                                ps FF
``make apb-tile-vias``                          pass: 12 vias on each of 448 tile straps
``make apb-top-checks``                         pass: SLVT 5.72% top, 19.24% block; spine
                                                68.4%; scan shift 72 of 72 chains, the owner
                                                flop in chain 71 (76 flops)
``make apb-four-state``                         pass (Icarus, the patched sources)
==============================================  ============================================

``make handoff`` on the same build wrote release 2.2's views and its
check passed (HANDOFF PASS, 18 files in the manifest; top clock-to-output
arcs 219.6 to 840.2 ps at SS, 121.8 to 513.5 ps at FF, at the lightest
load).
