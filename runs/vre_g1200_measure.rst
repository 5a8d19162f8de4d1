.. ============================================================================
.. vre_g1200_measure.rst  Release 1.1 timed at 833 ps
.. ============================================================================

===================================
Release 1.1 timed at 833 ps
===================================

1. Method
=========

Before any layout of the 1.2 GHz grade, release 1.1's routed databases
were timed at 833 ps: the tile (``6_final`` of tile run 5, as the release
run of release 1.1 rebuilt it) and the ECO top (ECO run 2). Each level was
timed alone with its extracted parasitics, one corner a session, and both
levels together by the project's flat timing. The tile kept release 1.x's
port budgets (lanes 550 ps, spine inputs and outputs 450 ps, scan ports 40%
of the period), in copies of its mode SDCs with only the period changed.
The top was timed with the grade's mode SDCs, which differ from release
1.x's in the period and in the bound on the reset pins' wires to their
synchronizers (833 ps in place of 889 ps). The top alone reads the tile
through release 1.1's Liberty views.

``make g1200-measure`` repeats the measurement on the databases that
``make`` rebuilds. The figures below come from commit ``8703cff``'s
release build with the scripts of the commit that adds this record.
Failing endpoints are sorted by ``scripts/endpoint_classes.py``, which
folds bit, lane and leaf numbers into one class for each startpoint and
endpoint.

2. Summary
==========

The table gives each run's setup and hold at its corner.

=====================  ==========  ==========  =========  ==========
Run                    Setup WNS   Setup TNS   Failing    Hold WNS
                       (ps)        (ps)        endpoints  (ps)
=====================  ==========  ==========  =========  ==========
tile, func, SS         -19.1       -306.6      28         +31.1
tile, func, FF         +113.4      0           0          +9.6
tile, shift, SS        +9,147.9    0           0          +42.2
tile, shift, FF        +9,282.9    0           0          +15.3
ECO top, func, SS      -41.8       -290.5      33         +40.5
ECO top, func, FF      +119.2      0           0          +19.4
ECO top, shift, SS     +274.7      0           0          +49.5
ECO top, shift, FF     +507.9      0           0          +19.6
flat, func, SS         -30.8       -5,166.7    463        +29.3
flat, func, FF         +118.7      0           0          +9.7
flat, shift, SS        +294.3      0           0          +31.1
flat, shift, FF        +507.5      0           0          +9.7
=====================  ==========  ==========  =========  ==========

Only functional setup at SS fails. Hold is unchanged from release 1.1,
since it does not depend on the period. The clock tree is unchanged too:
insertion 366.5 to 510.1 ps at SS and 231.2 to 315.0 ps at FF, skew across
the tile flops 49.2 and 34.3 ps (flat clock report at 833 ps).

3. Failing classes
==================

The tile alone at SS, functional mode::

    Startpoint class     Endpoint class                                   Count  Worst ps
    control.draining/QN  accumulators/accumulator[*].gate.icg_leaf*/ENA      10     -19.1
    t3_group_hot[*]/QN   accumulators/accumulator[*].value[*]/D               7     -17.8
    t3_group_hot[*]/QN   accumulators/accumulator[*].value_ovf/D              4     -13.8
    t0_atom[*]/QN        t1_axis[*].gate.icg_leaf*/ENA                        4     -13.7
    t0_atom[*]/QN        t1_axis[*].gate.icg/ENA                              1      -2.9
    lane_valid           t0_axis[*].gate.icg_leaf*/ENA                        2      -1.5
    total                                                                    28

The ECO top alone at SS, functional mode::

    Startpoint class                       Endpoint class                                  Count  Worst ps
    lane_valid[*]                          u_status.late_pair[*]/D                             3     -41.8
    u_result_buffer.read_index[*]/QN       u_result_buffer.total_out[*]/D                      4     -14.8
    u_apb_core_port.acknowledge_toggle/QN  u_status.g_drop_count[*].count[*]/D                24     -13.2
    lane_valid[*]                          g_lane[*].u_tile/lane_valid                         1      -8.9
    u_core_reset.u_sync.data_out/QN        u_status.g_drop_count[*].u_count_gate.icg/ENA       1      -0.3
    total                                                                                     33

Flat timing at SS, functional mode::

    Startpoint class                         Endpoint class                                                    Count  Worst ps
    lane_valid[*]                            u_status.late_pair[*]/D                                               2     -30.8
    g_lane[*].u_tile/control.draining/QN     g_lane[*].u_tile/accumulators/accumulator[*].gate.icg_leaf*/ENA     160     -18.6
    g_lane[*].u_tile/t3_group_hot[*]/QN      g_lane[*].u_tile/accumulators/accumulator[*].value[*]/D             112     -17.8
    lane_valid[*]                            g_lane[*].u_tile/t0_axis[*].gate.icg_leaf*/ENA                       11     -16.9
    u_result_buffer.read_index[*]/QN         u_result_buffer.total_out[*]/D                                        4     -14.8
    g_lane[*].u_tile/t3_group_hot[*]/QN      g_lane[*].u_tile/accumulators/accumulator[*].value_ovf/D             64     -13.8
    g_lane[*].u_tile/t0_atom[*]/QN           g_lane[*].u_tile/t1_axis[*].gate.icg_leaf*/ENA                       64     -13.7
    u_apb_core_port.acknowledge_toggle/QN    u_status.g_drop_count[*].count[*]/D                                  24     -13.2
    u_result_buffer.g_entry[*].stored[*]/QN  scan_out[*]                                                           1      -9.7
    lane_valid[*]                            g_lane[*].u_tile/t0_axis[*].gate.icg/ENA                              3      -9.6
    g_lane[*].u_tile/t0_atom[*]/QN           g_lane[*].u_tile/t1_axis[*].gate.icg/ENA                             16      -2.9
    scan_in[*]                               g_lane[*].u_tile/t0_atom[*]/SI                                        1      -2.8
    u_core_reset.u_sync.data_out/QN          u_status.g_drop_count[*].u_count_gate.icg/ENA                         1      -0.3
    total                                                                                                        463

Every class of the plan's table fails as predicted, within a few
picoseconds: the drain flag to the word gates (-19.1 ps against -19),
the group select into the accumulator add (-17.8 against -18), the result
buffer's read select (-14.8 against -15), the APB acknowledge into the drop
counters (-13.2 against -10) and the lane taps of the late-pair logic
(-41.8 alone, -30.8 flat, against -50). The stall register's path to the
broadcast gate does not fail. Flat timing adds three classes that neither
level shows alone: the lane inputs to the first stage's gate enables in
the tile (-16.9 ps flat against -1.5 ps alone), the result buffer's scan
output in functional mode (-9.7 ps) and a scan input into the tile's first
chain (-2.8 ps). Each comes from a tile port whose budget is shorter than
the top's real path.

4. Tile budgets at 833 ps
=========================

The flat functional session writes the flat setup slack at every tile port
(the worst over the 16 tiles of the paths through the port's first loads,
or through its driver for an output), and the tile alone writes its own
slack at each port. ``scripts/tile_budgets.py`` sets one against the
other, and the delay that a group needs is the budget used plus the tile's
slack at its worst port, less the flat slack there::

    Group            Used Port                Tile    Flat  Needed  Worst tile
    lanes             550 lane_force[41]     107.1    73.2   583.9  g_lane[14].u_tile
    broadcast         450 bcast_pos[35]      203.6    48.8   604.8  g_lane[6].u_tile
    controls          450 rst_core           206.0    19.0   637.0  g_lane[9].u_tile
    spine_outputs     450 drain_data[18]     225.8     8.2   667.6  g_lane[12].u_tile
    scan_inputs       333 scan_in[0]         321.7    -2.8   657.7  g_lane[0].u_tile
    scan_outputs      333 none timed

Release 1.x's tile budgets were short at every group, and flat timing at
889 ps passed only because each tile path had the slack to cover the
difference. The drain outputs need the most: the top's paths from the far
tiles into the spine's adder tree take 668 ps of the tile's period, against
450 ps in its SDC. The grade's tile SDC therefore states 590 ps for the
lanes, 610 ps for the broadcast and the stall, 640 ps for the group enables
and the reset, and 670 ps for the drain outputs. The scan ports keep 40% of
the period (``runs/vre_tile_g1200.rst``, trial 3). These come from release
1.1's top. The grade's top is placed afresh, so the derivation is repeated
on the grade's own flat timing.

5. What was not measured
========================

Power and IR drop were not computed at 833 ps here. The top alone was not
timed with tile views written at 833 ps, because the views carry no period.
