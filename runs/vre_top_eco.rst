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

- ECO run 1 rebuilt only the ECO's stages on the release run's database
  of release 1.0. The release run of release 1.1 (section 9) then rebuilt
  every stage of both releases from a clean checkout.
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

9. ECO run 2: release run of release 1.1
========================================

ECO run 2 is the release run of release 1.1: one ``make signoff`` on a
fresh clone of commit ``486e4ed`` with an empty ``build/`` linked under
``/var/cache``, 8 threads for every build step (``NUM_CORES``) and three
judging steps of 4 threads side by side, from 09:50 to 13:33 (3 h 43 min).
Its log ends::

    tile-signoff PASS
    top-signoff PASS
    eco-signoff PASS
    tile-checks PASS
    top-checks PASS
    eco-checks PASS
    flat-timing PASS
    clock-insertion PASS
    eco-flat-timing PASS
    eco-clock-insertion PASS
    four-state PASS
    eco-four-state PASS
    vre_tile: 126 clock-to-output arcs at the lightest load, SS 256.6 to 380.6 ps, FF 143.9 to 206.6 ps, median SS/FF 1.79
    vre_top: 360 clock-to-output arcs at the lightest load, SS 247.8 to 870.2 ps, FF 145.3 to 497.3 ps, median SS/FF 1.68
    manifest: 18 files in .../build/handoff/manifest.sha256
    HANDOFF PASS
    vre_tile: 126 clock-to-output arcs at the lightest load, SS 256.6 to 380.6 ps, FF 143.9 to 206.6 ps, median SS/FF 1.79
    vre_top: 360 clock-to-output arcs at the lightest load, SS 247.4 to 866.0 ps, FF 144.6 to 496.8 ps, median SS/FF 1.68
    manifest: 18 files in .../build/handoff_1.0/manifest.sha256
    HANDOFF PASS
    make signoff: every step passed

The first hand-off lines are those of release 1.1, the second those of
release 1.0.

9.1 Step times
--------------

The times are read from the log and from the times of the files that each
step wrote.

=====================================  ==========  ==========================================
Step                                   Minutes     Result
=====================================  ==========  ==========================================
Tile, RTL to GDS                       21          0 router markers
Tile views, SS, TT and FF              1           one corner a session
Top of release 1.0, RTL to GDS         72          0 router markers
ECO edit (``5_7_eco_edit``)            1           181 cells added, 13 more by repair on
                                                   global routes
ECO first route (``5_8_eco_route``)    18          0 markers
ECO extraction and repair              2           setup -2.3 ps before repair; 9 cells
                                                   added or changed, 18 nets rerouted
ECO second route                       13          3 violations after the first pass, 0 after
                                                   the last
ECO final stages and GDS               4
Synthesis of the patched RTL           1           for the equivalence check
Judging, three steps at a time         88          12 of 12 pass; the tops' whole runs
                                                   waited for the tile's (29 minutes) and
                                                   then took 51 (base) and 59 (ECO) minutes
Hand-off views of both releases        4           HANDOFF PASS, 18 files each
=====================================  ==========  ==========================================

9.2 Same layouts as before
--------------------------

The release run rebuilt release 1.0 and the ECO file for file: the final
netlists and DEF of the tile and of the base top are equal to run 10's,
and those of the ECO top to ECO run 1's, and their SPEF differ only in the
date line. The hand-off views of both releases are equal to those written
from ECO run 1 and run 10, except the date stamps of the GDS records and
the order of the two clocks' arcs on the reset pins in the top's Liberty
views. Every figure of the whole runs and own checks came out as in ECO
run 1 (section 4 and 6) and run 10:

- ``vre_top_eco``: ``SIGNOFF PASS vre_top_eco: 31 passed; not applicable:
  antenna, rebuilt, faults``. The record check, not applicable in ECO run 1
  where it wrote the figures, passed against ``runs/signoff.csv``. Setup
  +5.9 ps at SS, hold +19.4 ps at FF, 194 cells added, none removed or
  moved.
- ``vre_tile``: ``SIGNOFF PASS vre_tile: 28 passed``; ``vre_top``:
  ``SIGNOFF PASS vre_top: 30 passed``.
- Own checks on the ECO layout: flat timing func SS +23.9/+29.3 ps, func FF
  +174.7/+9.7 ps, shift SS +350.3/+31.1 ps, shift FF +563.5/+9.7 ps;
  insertion 366.5 to 510.1 ps at SS and 231.2 to 315.0 ps at FF; skew 49.2
  and 34.3 ps; SLVT 5.92% (top) and 19.20% (whole block); spine 68.1%; all
  72 chains shift, chain 68 with 466 flops; four-state passes on the
  patched RTL.
- Own checks of release 1.0 as in run 10: flat timing func SS +25.2/+28.5
  ps and func FF +186.3/+9.7 ps, insertion 364.0 to 510.0 ps at SS, skew
  51.1 and 35.9 ps, SLVT 20.11%, 5.97% and 19.21%, gated tile flops 99.07%,
  spine 67.6%.

9.3 Release bars
----------------

The release bars ran on the same layouts, each with its own ``--out``. The
tile's (4 threads, 15 minutes) ran while the top was being built::

    SIGNOFF PASS vre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

As at release 1.0, the tile's own testbench does not count at a release,
and its mutant check passed with the same control survivor (survivor 107,
the reset branch of ``value_ovf`` in word 13).

The ECO top's release run was first started at 12:05 on 3 threads, while
the judging steps ran. It started before the tile's whole run had written
its report, which the ECO top's ``power``, ``ir`` and ``levels`` checks
read, so those three stopped with an error (``there is no file
build/signoff/vre_tile_full/report.json``), ``record`` missed the power
figure, and the run ended ``SIGNOFF FAIL vre_top_eco (not signed off): 27
passed; failed: power, ir, levels, record``. Every other check passed,
DRC among them (72 minutes on 3 threads). It was run again after
``make signoff`` had ended, on 12 threads, into a new ``--out``::

    SIGNOFF PASS vre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

It took 24 minutes, DRC among its checks (192 of the die's 960 windows,
192,669 markers in the stock classes not judged, as in ECO run 1), and its
mutant check caught 30 of 30 and 20 of 20 by the ECO's own bench. The
record check passed (22 of 22 figures against ``runs/signoff.csv``).

9.4 Worst paths in functional mode
----------------------------------

The three worst setup paths at SS and the three worst hold paths at FF of
each level's whole run, printed by ``scripts/worst_paths.py`` from the
sign-off command's path reports (``make worst-paths``). Times are in ps;
the clock arrivals count from the clock's edge, the input delay is the
port budget of an input, and the data path runs from the launch point.

The tile (``vre_tile``), setup at SS:

    =====  ===========================  ================================================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point                  End point                                         Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ===========================  ================================================  ========  ============  ===========  =============  =========  =====  =======
    +36.9  control.draining$_SDFF_PP0_  accumulators/accumulator[1].gate.icg_leaf6        clk_core  192.0         0.0          126.2          709.1      9      -52.2
    +38.1  control.draining$_SDFF_PP0_  accumulators/accumulator[2].gate.icg_leaf6        clk_core  192.0         0.0          126.8          708.8      9      -51.8
    +38.2  t3_group_hot[1]$_SDFF_PP0_   accumulators/accumulator[7].value[35]$_SDFF_PP0_  clk_core  181.1         0.0          157.8          775.6      16     -32.2
    =====  ===========================  ================================================  ========  ============  ===========  =============  =========  =====  =======

The first two end at the enables of the accumulators' clock gates. The
drain flag reaches them through an inverter with 34 loads, a NOR, an
inverter, a buffer with 78 loads, an AO21 and three slew buffers; the clock
gate's setup is 52 ps, and the gate's clock pin sits 66 ps earlier in the
tree than the flag's flop, since the gate stands ahead of its branch. The
third is the accumulators' 56-bit add: 16 cells from the group select to
bit 35 of an accumulator.

The tile, hold at FF:

    =====  ================================================  ================================================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point                                       End point                                         Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ================================================  ================================================  ========  ============  ===========  =============  =========  =====  =======
    +9.6   accumulators/drain_data[13]$_DFF_P_               control.t1_token$_SDFFE_PP0N_                     clk_core  95.8          0.0          112.7          40.8       2      6.3
    +9.9   accumulators/accumulator[5].value[25]$_SDFF_PP0_  accumulators/accumulator[4].value[25]$_SDFF_PP0_  clk_core  95.4          0.0          114.8          41.2       2      6.8
    +9.9   t0_axis[2].axis_position[12]$_DFF_P_              t1_axis[2].axis_displacement[5]$_DFF_P_           clk_core  96.1          0.0          107.7          33.2       1      6.6
    =====  ================================================  ================================================  ========  ============  ===========  =============  =========  =====  =======

All three are single hops between neighbouring flops, two of them scan
links (``SI``) and one the drain shift between accumulators. Their capture
clocks arrive 12 to 19 ps after their launch, and the tile's hold repair
stops at its margin of 12 ps, so they sit near 10 ps.

The top of release 1.0 (``vre_top``), setup at SS:

    =====  =============================================  ============================================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point                                    End point                                     Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  =============================================  ============================================  ========  ============  ===========  =============  =========  =====  =======
    +38.6  lane_valid[14]                                 g_lane[14].u_tile                             clk_core  469.9         400.0        220.3          145.6      2      -30.2
    +41.5  u_result_buffer.read_index[0]$_SDFFE_PN0P_     u_result_buffer.total_out[22]$_DFF_P_         clk_core  463.6         0.0          417.1          772.9      11     -23.3
    +46.3  u_apb_core_port.acknowledge_toggle$_SDFF_PN0_  u_status.g_drop_count[6].count[8]$_SDFF_PP0_  clk_core  469.3         0.0          403.7          746.2      9      -26.1
    =====  =============================================  ============================================  ========  ============  ===========  =============  =========  =====  =======

The first is the lane input into the tile, which takes the lane's 400 ps
budget in full and then the port's hold cell before the tile's pin. The
second is the result buffer's read: the 24-entry select from the read
index into the output total. The third is the APB acknowledge toggle into
a drop counter's 32-bit increment.

The ECO top of release 1.1 (``vre_top_eco``), setup at SS:

    =====  ==============  =================================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point     End point                          Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ==============  =================================  ========  ============  ===========  =============  =========  =====  =======
    +5.9   lane_valid[14]  u_status.late_pair[14]$_SDFF_PN0_  clk_core  469.9         400.0        412.0          383.5      7      -16.6
    +24.9  lane_valid[6]   u_status.late_pair[6]$_SDFF_PN0_   clk_core  469.9         400.0        412.1          364.0      6      -17.4
    +38.9  lane_valid[14]  g_lane[14].u_tile                  clk_core  469.9         400.0        222.7          147.8      2      -30.2
    =====  ==============  =================================  ========  ============  ===========  =============  =========  =====  =======

The first two are the new ``LATE_PAIR`` flops. Their paths take the
lane's 400 ps budget, the released port hold cell (95 ps on the even
lanes), the ECO's tap buffer, one or two wire buffers across to the status
block, and the set logic. Their capture clock arrives at 412.0 ps, 57.9 ps
before the register that the input budget counts from (469.9 ps with the
late derate), since the new leaf was balanced into the port registers'
window at SS and FF (section 4) on its early side; a capture at the
reference register's arrival would have given them about 64 ps. The third
is the tile's lane input of release 1.0, 0.3 ps better than in release
1.0.

Both tops, hold at FF (the ECO top's figures; the base top's differ by at
most 0.6 ps in the clock arrivals and not in slack):

    =====  ====================================================  ====================================================  ========  ============  ===========  =============  =========  =====  =======
    Slack  Start point                                           End point                                             Group     Launch clock  Input delay  Capture clock  Data path  Cells  Library
    =====  ====================================================  ====================================================  ========  ============  ===========  =============  =========  =====  =======
    +19.4  u_adder_tree.g_level2[3].u_adder.sum_data[9]$_DFF_P_  u_adder_tree.g_level2[3].u_adder.sum_data[0]$_DFF_P_  clk_core  242.4         0.0          277.0          35.5       1      3.9
    +19.6  u_core_reset.u_sync.data_out$_DFF_P_                  u_result_buffer.read_index[2]$_SDFFE_PN0P_            clk_core  245.4         0.0          279.9          34.7       1      6.0
    +19.8  u_result_buffer.g_entry[12].stored[59]$_DFF_P_        u_result_buffer.g_entry[12].stored[28]$_DFF_P_        clk_core  255.3         0.0          292.1          34.4       1      5.9
    =====  ====================================================  ====================================================  ========  ============  ===========  =============  =========  =====  =======

All three are scan links from a flop's ``QN`` to the next flop's ``SI``
with no cell between them. Their capture clocks arrive 35 to 37 ps after
their launch, less the common-path credit of 30 to 36 ps, and the top's
hold repair stops at its margin of 20 ps, so they sit at +19.4 to +19.8
ps.
