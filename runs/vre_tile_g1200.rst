.. ============================================================================
.. vre_tile_g1200.rst  Tile of the 1.2 GHz grade
.. ============================================================================

===============================
Tile of the 1.2 GHz grade
===============================

1. Start
========

The grade's tile is release 1.1's RTL through release 1.x's tile flow, with
the grade's constraints at 833 ps and its die, core and pins read from
release 1.x's layout (``g1200/start/vre_tile.mk``, ``.def``). Its flow
settings differ from release 1.x's in one line: timing is repaired to
20 ps of setup slack at SS, over the 11.7 ps by which release 1.0's flat
timing read worse than the tile alone. Every trial ran with 8 threads, from
synthesis up, because each changed the constraints that synthesis reads.
The measurement at 833 ps (``runs/vre_g1200_measure.rst``) gave the
failing classes that the trials had to close.

2. Trials
=========

The trials are listed with the tool's lines and the change that followed.

1. Budgets of lanes 600 ps and spine inputs 640 ps, drain outputs still at
   450 ps, physical means only. At the tree (placement parasitics, SS) the
   report read::

       setup_wns_ps      -10.7
       setup_failing     6
       bcast_eos   atom_gate.icg_leaf*/ENA             3     -10.7
       lane_valid  t0_axis[*].gate.icg_leaf*/ENA       2      -0.2

   The drain flag's path to the word gates and the group select into the
   accumulator add, which failed by 19.1 and 17.8 ps in the measurement,
   no longer failed: repair sized and swapped their cells to SLVT. Only
   input paths from the ports into the first gate enables were left, so no
   RTL change was made. The drain outputs were then given the 670 ps that
   flat timing needs, and the lanes 590 ps.

2. Budgets of lanes 590, spine inputs 640, drain outputs 670 ps and scan
   inputs 80% of the period. The flow's SDC had the scan enable and test
   mode at 640 ps too, so repair chased every flop's SE pin at the
   functional period::

       worst slack max -99.6
       tns max -206312.3

   The run was stopped at global routing. Scan enable and test mode are
   back at 450 ps in the flow's SDC, as in release 1.x, which leaves the
   scan enable tree its share of the shift paths.

3. As trial 2 with scan enable restored. Repair at global routing went from
   -78.9 to -4.1 ps on ``atom_gate.icg/ENA``, and the routed tile read::

       func SS   setup_wns_ps=2.0    hold_wns_ps=-2.0
       func FF   setup_wns_ps=66.8   hold_wns_ps=-6.9
       shift SS  setup_wns_ps=9162.0 hold_wns_ps=37.6
       shift FF  setup_wns_ps=9235.4 hold_wns_ps=11.7

       scan_in[*]  t0_atom[*]/SI                       2      -6.9
       scan_in[*]  accumulators/drain_data[*]/SI       1      -2.2

   Setup was met with little margin on the broadcast end-of-step flag into
   the atom gate, whose budget of 640 ps was set by the reset. Hold failed
   on the scan inputs in functional mode, where the 80% budget left the
   scan inputs 27.4 to 37.4 ps of setup slack at SS, too little for the
   hold cells that the zero minimum calls for (``RSZ-0064 Unable to repair
   all hold checks within margin``). The spine inputs were split: the
   broadcast and the stall get 610 ps (flat timing needed 604.8 ps), the
   group enables and the reset 640 ps. The scan ports keep 40% of the
   period, as in release 1.x, and the top meets the scan inputs' setup
   through the tile's timing views.

4. Budgets of lanes 590, broadcast and stall 610, group enables and reset
   640, drain outputs 670 ps, scan ports 40%. Repair at global routing
   ended at +7.7 ps on ``t0_axis[2].gate.icg_leaf1/ENA``, and the routed
   tile met every check of the stage reports::

       func SS   setup_wns_ps=13.6   hold_wns_ps=30.7
       func FF   setup_wns_ps=71.0   hold_wns_ps=5.3
       shift SS  setup_wns_ps=5763.4 hold_wns_ps=38.7
       shift FF  setup_wns_ps=5870.4 hold_wns_ps=11.8

   This is trial 4's layout, the grade tile's run 1.

3. Run 1
========

Sign-off's whole run on run 1 (``make g1200-tile-signoff``, 4 threads)
passed 27 checks and failed two. ``frozen`` stopped with ``start.v holds
no cell in vre_tile``, because the start DEF held only the die, rows and
pins. ``flow/common/write_start.tcl`` now keeps release 1.x's well taps
(and at the top its tiles), which the floorplan places, and with that
start the check passed: pins, pin order and outline are release 1.x's.
``record`` failed because ``runs/signoff.csv`` had no row for the grade,
which a run with ``--record`` writes. The whole run on the same layout
with the new start and ``--record`` ended::

    SIGNOFF PASS vre_tile_g1200: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The figures of run 1, from sign-off's whole run, are listed below.

=====================================  ====================  ========================
Figure                                 Release 1.x (run 5)   Grade, run 1
=====================================  ====================  ========================
Setup WNS, func, SS                    +36.9 ps at 889 ps    +10.0 ps at 833 ps
Hold WNS, FF                           +9.6 ps               +3.4 ps
Worst setup path                       drain flag to a       ``drop_pulse`` flop to
                                       word gate             its port (670 ps budget)
Worst hold path                        single flop hops      ``rst_core`` to its
                                                             register (zero minimum)
Cell area                              2,901.0 um2           2,903.5 um2
SLVT share (own check)                 20.11%                20.17%
Gated flops (own check)                99.07%                99.07%
Static IR drop                         0.16%                 0.18%
Power at TT, workload                  5.83 mW at 889 ps     5.77 mW at 833 ps
Clock latency, skew at SS              not listed            175.7 ps, 25.9 ps
Die area                               4,728.63 um2          4,728.63 um2
Scan chains (own shift check)          590 to 591 flops      590 to 591, all shift
=====================================  ====================  ========================

No RTL change was needed. The drain flag's path to the word gates, which
the plan expected to need a copy of the flag for each accumulator group,
closed by sizing and by SLVT cells, and the SLVT share rose by 0.06
points. A patch with four copies of the flag, one per group, was written
and passed release 1.1's testbench (design 14 of 14, bench 15 of 15) but
was not applied, since no placed or routed report called for it.

The hold margin at FF is thin on the inputs from the spine's registers
(``rst_core``, ``group_en``), which the tile times against a zero minimum.
In flat timing those inputs arrive through the top's wires and registers,
so the flat figures of the grade's top are the judge of them.

4. Run 2: release run
=====================

Tile run 2 is the grade's tile in the release run of release 2.0 (record
"Top of the 1.2 GHz grade", section 8), one ``make signoff`` on a fresh
clone of commit ``87736f7``. It took 24 minutes from RTL to GDS at 8
threads (03:58 to 04:22), beside release 1.0's tile, and its final
netlist and DEF (but for the date line) are equal to run 1's. Its whole
run and its release bars ended::

    SIGNOFF PASS vre_tile_g1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with every figure of run 1: setup +10.0 ps at SS, hold +3.4 ps at FF,
power 5.77 mW, cell area 2,903.5 um2, SLVT 20.17%, gated flops 99.07%,
all four chains shifting. The whole run counts 29 checks where run 1
counted 28, since its record check compared the figures that run 1 wrote.
The floorplan check on its placed database and the starting utilization
check (58.01%, window 56.27 to 59.75%) passed.
