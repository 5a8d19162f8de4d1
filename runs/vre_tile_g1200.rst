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
   640, drain outputs 670 ps, scan ports 40%.
