.. ============================================================================
.. vre_top_eco.rst  Late-pair status ECO on the released top
.. ============================================================================

=========================================
Release 1.1 ECO on the released top
=========================================

1. Start and method
===================

The ECO starts from release 1.0's routed top, ``6_final.odb`` of the flow
variant ``base`` as ``make`` rebuilds it. The development runs below used
the database of the release run (top run 10), copied with its build folder,
so that every stage of release 1.0 was current and none was rebuilt. The
stages and their scripts are these:

======================  ==============================  =============================================
Stage                   Script                          Work
======================  ==============================  =============================================
``5_7_eco_edit``        ``eco_late_pair.tcl``           taps, status logic, flops, clock leaf, scan
                                                        stitch, legalization with every start cell
                                                        locked, repair of the new nets on global
                                                        routes, guides
``5_8_eco_route``       ``eco_late_pair_route.tcl``     detailed routing of the nets without wires
``5_9_eco_repair``      ``route_extract.tcl``,          repair of the new nets on extracted wires;
                        ``eco_late_pair_repair.tcl``    a second route of the nets that it touches,
                                                        only when it adds or changes a cell
``6_final``, GDS        the flow's final stages         netlist, SPEF, reports and GDS
======================  ==============================  =============================================

2. Trials that decided the script
=================================

Five trials on the same start decided the order of the stages. Each is
listed with the tool's own line and the change that followed.

1. The cells were added before ``global_route -start_incremental``, so
   the new nets got no guides, and detailed routing ended::

       Error: route_eco.tcl, 35 route_eco: the design has unrouted nets

   The incremental global route now starts before the first edit, and the
   edit stage fails on any net at a new cell without guides.

2. The repair on extracted wires stopped on the chain joint::

       [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_status.late_pair\[15\]$_SDFF_PN0_/QN'.

   The chain's next flop, a held start cell, missed hold by 4.1 ps at FF,
   and repair may not buffer a held cell's pin. The chain now enters and
   leaves the new flops through HB4 delay cells placed at the released
   flops. The same session warned ``STA-1652 ... pin eco_late_set_4:20 not
   found`` on the SPEF, because each new net had its cell's name, so its
   nodes read as that cell's pins. The new nets are now named ``*_out``.

3. An HB1 delay cell at the far end of each lane tap, for hold, gave
   -114.5 ps of setup at SS: the cell took 256.4 ps behind 250 um of wire.
   It was taken out, and hold is left to repair.

4. Repair on extracted wires buffered five lane taps (setup -87.8 ps before,
   slew on the longest taps), and its second detailed route destroyed the
   wires of all 251 nets at the ECO's cells: 788 router markers were left
   after 20 iterations. With the wires of only the 19 nets that repair
   touched destroyed, 128 markers were still left, stuck from the fourth
   iteration on.

5. The new nets are therefore repaired on their global routes in the edit
   stage, before the only full detailed route. On extracted wires the read
   path then missed setup by 7.0 ps at SS, through the reset tap
   (BUFx2, 18 loads, 159 ps of slew) and the read enable (OR2x2, 16 loads).
   Those cells and the set window, the clear enable and the scan enable tap
   were made larger, and the setup margin on global routes was raised
   from 20 to 40 ps.

3. ECO run 1
============

ECO run 1 is the script of commit ``abfb954`` on the release run's
database of release 1.0, on 8 threads. The route stage of step ``5_8`` ran
the script before its marker rounds were added, which do nothing when the
router ends without markers, as it did. Its log gives these lines::

    eco_late_pair: clock leaf beside clock_leaf6002 on clknet_3_4_0_clk_core_regs
    eco_late_pair: 16 flops stitched into chain 68 after u_adder_tree.g_level2\[1\].u_adder.sum_data\[51\]$_DFF_P_
    eco_late_pair: 181 cells added, wires of 70 released nets destroyed
    [INFO RSZ-0038] Inserted 11 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco_late_pair: repair on global routes added 13 cells
    eco_late_pair_repair: before repair: setup -2.3 ps (TNS -2.3 ps), hold 19.4 ps
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    eco_late_pair_repair: 0 cells added, 9 cells added or changed, wires of 18 nets destroyed

The stages are listed below.

=====================================  ==========  ==============================================
Stage                                  Minutes     Result
=====================================  ==========  ==============================================
Edit, legalization, repair on global   2           181 cells, then 13 more (11 buffers on 8
routes                                             taps for slew, 2 hold buffers)
First detailed route                   18          2,484 markers after the first pass, 0 after
                                                   the eighth
Extraction and repair                  4           setup -2.3 ps at SS before (lane 14's tap),
                                                   2 ECO cells sized up, 9 ECO cells changed
Second detailed route, 18 nets         10          401 markers after the first pass, 0 after
                                                   the seventh; one pin freed after DRT-1231
Final report and GDS                   4           netlist, SPEF, GDS with the tile merged
=====================================  ==========  ==============================================

The flow's repair on extracted wires read the lane 14 path at -2.3 ps: the
port's own hold cell (HB4, 95 ps at SS) and 250 um of tap with two
repeaters leave it the least margin of the new paths.

4. Whole sign-off run
=====================

``signoff run signoff/vre_top_eco.toml -j 8 --record`` on ECO run 1 took
30 minutes and ended::

    PASS  frozen       4 of 4 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  clocks       16 of 16 items passed, 579 s
    PASS  drc          3 of 3 items passed, 1803 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures against release 1.0 (top run 10) are listed below.

=====================================  ==================  ==================================
Figure                                 Release 1.0         ECO run 1
=====================================  ==================  ==================================
Cells added, removed, moved, resized                       194, 0, 0, 0 (goals: at most
                                                           1,000 added, none removed or moved)
Pins, pin order, outline, placement                        0 changes each
Nets rerouted                                              502
Equivalence with the synthesis of                          108 of 108 outputs, 3,240 of 3,240
the patched RTL                                            registers
Setup WNS, func, SS                    +38.6 ps            +5.9 ps, ``lane_valid[14]`` to
                                                           ``u_status.late_pair[14]``
Hold WNS, func, FF                     +19.4 ps            +19.4 ps
Setup WNS, shift, SS                   +333.9 ps           +333.8 ps
Port registers of ``clk_core``         167, worst 18.7 ps  183, worst 19.3 ps from the mean
                                       from the mean       (limit 44.45 ps); mean 438.8 ps
                                                           at SS, 269.9 ps at FF
Power at TT                            97.12 mW            97.14 mW
IR drop, VDD and VSS                   0.876%, 0.952%      0.876%, 0.952%
DRC, default draw                      clean               clean (192,669 stock markers)
Bench, coverage, mutants               16 items, 100%,     16 items (12 runs with the late-pair
                                       30 and 20 of 20     cases), 201 of 201 lines, 46 of 46
                                                           branches, 30 and 20 of 20
=====================================  ==================  ==================================

The new flops sit on their own leaf: their clock arrival at SS was read in
the flow's repair at 412.6 ps with the early derate (434 ps without it),
against the mean of 438.8 ps, and the check ``clocks`` found no port
register out of the window at SS, TT or FF.

5. Released paths that gained a load
====================================

``make eco-slack`` reads the same paths on release 1.0's top and on ECO
run 1, one corner a session with the final SPEF and the functional SDC.
Its figures, in ps, are listed below (setup at SS, hold at FF).

=========================================  ============  ============  ============  ============
Paths                                      Setup 1.0     Setup 1.1     Hold 1.0      Hold 1.1
=========================================  ============  ============  ============  ============
``lane_valid`` ports to the tiles' pins    +46.0         +47.1         +50.3         +52.4
to the ``busy`` port                       +232.1        +225.4        +69.7         +72.7
through the ``busy`` register              +232.1        +225.4        +24.6         +26.3
through the frozen-state register          +525.0        +340.5        +58.5         +59.0
to the broadcast clock-gate enable         +63.8         +64.8         +75.8         +75.1
through the tiles' reset copy              +685.2        +358.4        +25.2         +28.1
to the response flops                      +78.5         +70.2         +42.0         +31.9
to the new flops                                         +14.2                       +22.1
=========================================  ============  ============  ============  ============

The paths through the frozen-state register and the reset copy now end at
the new flops, which is why their worst setup figures fell. The response
flops lost 8.3 ps of setup to the OR gate at their inputs. This report uses
the flow's SDC terms as sign-off does, but its slack is the timer's own
and differs by a few picoseconds from sign-off's (+5.9 ps on the lane 14
path).

6. Own checks on the ECO layout
===============================

The own checks ran on ECO run 1's final netlist and SPEF with the tile of
release 1.0, and all passed. The figures are listed below.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Flat timing, func SS                   setup +23.9 ps, hold +29.3 ps
Flat timing, func FF                   setup +174.7 ps, hold +9.7 ps
Flat timing, shift SS                  setup +350.3 ps, hold +31.1 ps
Flat timing, shift FF                  setup +563.5 ps, hold +9.7 ps
Insertion, every flop                  366.5 to 510.1 ps at SS, 231.2 to 315.0 ps at
                                       FF (limit 595 ps)
Skew across the tile flops             49.2 ps at SS, 34.3 ps at FF (limit 100 ps)
SLVT share                             5.92% (top's cells), 19.20% (whole block)
Spine utilization                      68.1% (window 56 to 70%)
Scan shift                             all 72 chains; chain 68 has 466 flops and
                                       keeps its polarity
Four-state after reset                 pass on the patched RTL
=====================================  ==============================================

7. Not done and open
====================

- The release run of release 1.1 was not made. ECO run 1 rebuilt only the
  ECO's stages on the release run's database of release 1.0, and the tile
  and the base top were judged again on their run 10 databases
  (section 8).
- The setup margin of the lane taps is 5.9 ps at SS in sign-off, the
  least of the block. It rests on the port hold cells of the even lanes,
  which are released cells and stay.
- The mutant draw of the whole run put no mutant in the ``LATE_PAIR``
  logic. Four hand-made faults in it were caught by the bench
  (verification plan, section 8.2), but these are not in the project's
  checks.

8. Tile, base top and views after the change
============================================

The lock now holds the RTL of release 1.0 too. ``signoff lock`` passed
(22 locked files unchanged), and the whole runs of the tile and of the
base top were repeated on run 10's databases, each with its own ``--out``,
beside the ECO's own checks::

    SIGNOFF PASS vre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed against ``runs/signoff.csv`` (19 and 22 figures).
``make handoff`` wrote the views of release 1.1 from ECO run 1 with the
tile of release 1.0, and ``make handoff-1.0`` those of release 1.0, and
each check passed with 18 files::

    manifest: 18 files in .../build/handoff/manifest.sha256
    HANDOFF PASS
    manifest: 18 files in .../build/handoff_1.0/manifest.sha256
    HANDOFF PASS

The CI dry run on a clean clone of commit ``dd8b007`` passed 22 steps of
22 in 17 minutes, the five steps of release 1.1 among them.
