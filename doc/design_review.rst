.. ============================================================================
.. design_review.rst  Faults found in the plan, and their fixes
.. ============================================================================

==============================
Olavarria-VRE design review
==============================

1. Findings
===========

The plan was worked through concrete cases before any design work: ordinary
operation, limits, errors and mode changes, and the area, timing and power
budgets. Each finding below names its failing case and the test or run that
covers it. The testbench runs are those of the verification plan, section 2.

The findings of the first review are listed below.

===  ================================================  ========  ================================================  ==================================
No.  Failing case                                      Severity  Fix                                               Covered by
===  ================================================  ========  ================================================  ==================================
1    The last pair and the end-of-step command come    high      The token is its own bit in every stage, in an    run ``end_of_step``
     on one edge and no pair follows. The token sat              ungated flop that loads whenever the tile is
     in registers gated by the pair's valid bit, so              not frozen.
     it never left T0 and ``busy`` stayed high.
2    A one-cycle stall at edge 9 freezes edge 11. An   high      Every valid and token bit loads only on the       runs ``stalls``, ``stall_latency``
     i atom taken at edge 10 lost its valid bit at               edges on which its gated data loads.
     edge 11 while its data held, so its pairs used
     the previous i atom.
3    An out-of-range pair held by a three-cycle        medium    The drop pulse is an ungated flop loaded on       run ``range``
     stall was counted four times.                               every edge with (T0 valid, out of range, not
                                                                 frozen).
4    With d = 99030 and f = 25104 both carry-save      high      Each product is resolved to 34 bits in T3. T4     runs ``products``, ``overflow``,
     rows have bit 34 set, so sign-extending them                adds the sign-extended product in 57 bits and     placed slack of the T4 loop
     added the product minus 2^35. The 3:2 row,                  sets the sticky bit when bits 56 and 55 differ.
     56-bit adder and select also left the loop no
     slack, and a word of -2^55 plus -1 missed its
     sticky bit.
5    After a core reset, a one-pair step totalled 1    high      The words and sticky bits have a synchronous      run ``core_reset``, four-state
     plus the old contents of every tile's word 0,               reset, and reset opens every clock gate whose     simulation after reset
     because the words had no reset and their gates              flops it must reach.
     stayed closed in reset.
6    The handshake's two ends had different resets.    high      Both ends are reset by the APB reset alone,       runs ``core_reset``, ``apb_reset``
     A core reset after one access left the toggles              synchronized into each domain. The core end
     apart, so a read completed with stale data or               answers through a core reset with an error
     hung, and either reset alone made a phantom                 flag that becomes ``apb_pslverr``.
     request.
7    The group enables had a copy in each domain.      high      The only copy is in the core domain (reset        runs ``core_reset``, ``apb_reset``,
     After a write of 4'b0001, a reset of one domain             4'b1111), read and written through the            ``groups``
     alone left the copies apart.                                handshake.
8    The top's flops and logic needed about 3,466      medium    The spine is 15.12 um high, and its height is     top placement, utilization of the
     um2 at 58%, more than a 12 um spine gave.                   derived from the top's synthesized area.          spine
9    The first tile outline left out the scan flops'   medium    The tile outline is 80.838 x 70.74 um and the     tile synthesis and placement,
     area and started near 71% utilization.                      die 342.67 x 312.40 um, both recomputed from      tile utilization
                                                                 the first synthesis.
10   With output delays counted from the clock pin,    none      Port budgets count from the mean clock arrival    top port budgets at SS
     540 ps of insertion left ``res_*`` 178 ps                   at the port registers, and the output registers
     short.                                                      sit beside the west pins with no logic after
                                                                 them.
===  ================================================  ========  ================================================  ==================================

2. Second review
================

A second reading of the plan against the requirements found the cases
below. Each was checked on the design as it stands.

===  ================================================  ========  ================================================  ==================================
No.  Failing case                                      Severity  Fix                                               Covered by
===  ================================================  ========  ================================================  ==================================
11   The scheduler holds ``stall`` while ``busy`` is   high      The specification requires ``stall`` to be        run ``end_of_step`` and its
     high. The token is frozen in T3, so the drain               released without waiting for ``busy`` to fall,    assertion on the driver
     never starts and ``busy`` never falls.                      because the token is frozen like a pair.
12   ``busy`` is seen a cycle or two after the         high      The last pair of a step may come no later than    run ``end_of_step``
     command, so a dispatch unit that stops on                   the command's edge. From the next edge the
     ``busy`` sends pairs that land in the wrong                 dispatch unit sends nothing until it has seen
     step or in a word being drained.                            ``busy`` rise and fall. ``busy`` rises at the
                                                                 command's edge, and a pair that reaches T4
                                                                 during the drain is discarded.
13   The overflow status had no defined update,        medium    The status is sticky across steps, set while a    run ``overflow``
     lifetime or clear, so an overflow of one step               step is drained, and cleared by writing 1. A
     could read as clean after the next.                         new overflow on the edge of a clear wins.
===  ================================================  ========  ================================================  ==================================

3. Findings on the implementation
=================================

A reading of the signed-off layouts of top run 8 against the plan found the
cases below. Each fix was carried into top run 9 and its sign-off runs.

===  ================================================  ========  ================================================  ==================================
No.  Failing case                                      Severity  Fix                                               Covered by
===  ================================================  ========  ================================================  ==================================
14   The top's IR-drop run fed each rail from a bump   high      The bumps are modelled as the plan's array, 50    top sign-off check ``ir`` on the
     every 50 um along every M9 strap: 72 VDD and 78             um both ways as a checkerboard, each on an M9     bump sites that
     VSS bumps on a 313 x 292 um die, four times the             landing of its own net (specification, section    ``make top-bumps`` writes from
     plan's 18 a rail. Its 0.79% and 0.68% did not               7.6). With run 8's M8 and one strip a landing,    the database, top run 9
     show that the grid meets 1.5%.                              the array gave 2.48% (VDD) and 2.89% (VSS), so
                                                                 M8 and M9 were rebuilt at 2 um with more
                                                                 straps.
15   The outline was not in the limits, and the        low       The die areas of both levels are goals of the     sign-off goal ``die_area_um2``
     specification gave only the first synthesis's               locked limits, and the specification gives the    at both levels, top run 9
     outline, 7.29 um lower than the layouts of                  frozen outline with its derivation (section
     record.                                                     7.5).
16   The tile's draw left one control mutant alive,    medium    A testbench of the tile alone overflows every     the tile's mutant check, 20 of
     the lost reset of word 13's sticky bit, which               word and resets the tile in mid-step. It is an    20 control mutants caught
     shows only after 2^23 pairs on one lane.                    extra bench of the tile's sign-off run.
17   Counter saturation at 2^32 - 1 and a drop or an   medium    A unit testbench of the status registers drives   ``make unit-bench`` in
     overflow on the edge of its clear were not                  the clears and pulses on chosen edges, with       continuous integration, and its
     checked anywhere, because an APB write cannot               counters preloaded. Every case passes on the      failure on a wrapping counter
     be placed on a chosen core edge.                            RTL, so the RTL is unchanged.
18   The DRC deck judges 192 of the top's 960          low       More window draws were run on the final GDS.      ``--only drc --seed N`` runs of
     windows in a run, so most of the die was never              The reports do not name their windows, so the     top run 9
     judged.                                                     distinct windows cannot be counted.
===  ================================================  ========  ================================================  ==================================

4. Review of release 1.1
========================

The late-pair status of release 1.1 (specification, section 10) was
reviewed in the same way, against the requirements, the plan's change and
the released design's specifications, before its patch and ECO script were
written. The gap that it closes was found in a reading of the released
design. The findings are listed below.

===  ================================================  ========  ================================================  ==================================
No.  Failing case                                      Severity  Fix                                               Covered by
===  ================================================  ========  ================================================  ==================================
19   A dispatch unit presents a pair at e + 1 after    medium    ``LATE_PAIR`` records each lane's pair taken      runs ``end_of_step``,
     an end-of-step command at edge e. The pair is               while ``busy`` is high after an end-of-step       ``backpressure``, ``core_reset``,
     not assured to be counted in any step, and                  command (interface specification, section         ``apb_reset``, ``workload``; the
     release 1.0 leaves no trace of it on the link               4.2), and ``INFO`` reads revision 1.              unit bench of the status registers
     or the control port.
20   The new flops end paths from ``lane_valid``, so   high      The 16 flops get a leaf buffer of their own on    the ECO's sign-off check
     they are port registers. On the nearest                     the status registers' branch of the register      ``clocks`` (port registers at SS,
     existing leaf they would be up to 51.5 ps early             tree.                                             TT and FF); insertion and skew on
     or 71.2 ps late at SS against the mean of                                                                     the ECO layout
     438.8 ps, past the window of 44.45 ps.
21   A released net that gains a load goes negative    medium    Each new branch is buffered where it leaves a     the ECO's ``frozen`` check and its
     (a ``lane_valid`` edge buffer, ``busy`` at its              released net. Repair inserts cells on the new     goals (no cell removed or moved);
     445 ps budget, the frozen-state register that               nets alone, with every start cell and released    the slack of the loaded released
     also feeds the broadcast clock-gate enable),                net held and every start cell locked.             paths before and after, in the
     and the flow's repair resizes its driver and                                                                  ECO's run record
     legalizes it elsewhere, which counts as moved.
22   With an end of step at edge e and no stall, a     low       The field says that bit k is set when lane k's    run ``end_of_step`` (pairs at e,
     pair at e + 1 sets its bit but is added at                  pair is taken while ``busy`` is high after an     e + 1, during the drain, after the
     e + 5, before the drain, and with ``res_ready``             end-of-step command.                              drain with ``res_ready`` low, on
     held low a pair at e + 31 sets its bit after                                                                  the edge after ``busy`` falls)
     the drain. A field text of "taken during a
     drain" left both cases open.
===  ================================================  ========  ================================================  ==================================


5. Review of the 1.2 GHz grade
==============================

The 1.2 GHz grade (specification, section 11) was reviewed against the
requirements, the plan's change, the grade's limits and release 1.1's
records, for what breaks at 833 ps in the timing, area, power and IR
budgets and in the drop-in rule. The findings are numbered as in the
plan's section on the grade and listed below.

====  ================================================  ========  ================================================  ==================================
No.   Failing case                                      Severity  Fix                                               Covered by
====  ================================================  ========  ================================================  ==================================
11.1  The released outline scripts size the tile at     high      The grade's floorplan (die, core, tile origins,   the grade's ``frozen`` check
      58% of its synthesized area, rounded to sites               spine rows and pins) is read from release 1.x's   (pins, pin order, outline) and its
      and rows. Three more flops give 1,350 sites and             layout (``g1200/start``, written by               die-area goals at both levels;
      a die of 4,732.1 um2, over the locked 4,730, and            ``flow/common/write_start.tcl``) and never        ``check_start_area.py`` in CI
      38.5 um2 more at the top adds a 53rd spine row.             derived from the grade's synthesis.
11.2  The spine started at 57.1%, and the ECO alone     medium    The window is release 1.x's starting              ``check_start_area.py`` on the
      brings it to 57.6%, so a 58 to 60% window fails             utilization (tile 58.0%, spine 57.1%) plus at     grade's synthesis of each level,
      with no RTL change at all.                                  most 3% of added cell area, and as far below.     in CI and in ``make signoff``
11.3  Flat timing of release 1.0 read +25.2 ps at SS    medium    Release 1.1 is first timed flat at 833 ps, the    ``make g1200-measure``
      against +36.9 ps (tile) and +38.6 ps (top), so a            tile's port budgets are derived again from the    (``runs/vre_g1200_measure.rst``);
      grade closed to zero at each level fails flat.              flat slack at each tile port, and each level      flat timing at SS and FF in both
                                                                  closes with margin.                               modes on every grade layout
11.4  A grade whose trees land 20 ps later passes its   medium    The grade keeps the mean clock arrival at the     ``flat_timing.py judge clock
      own sign-off, but the result link's receiver                top's registers within 10 ps of release 1.x's     --mean-reference`` at SS and FF,
      loses 20 ps of its 355 ps and each lane input               (438.8 ps at SS, 269.9 ps at FF).                 and its bad input in CI
      about 12 ps of hold in the cluster.
11.5  The top's SDC sets the scan ports' functional     low       The grade's configuration states them as 40% of   the ``sdc`` check of the grade's
      delays at 40% of the period (333.2 ps at 833),              the period (``input_pct``, ``output_pct``).       top
      and release 1.x's configuration requires 0.355
      ns, so a copied configuration fails ``sdc``.
====  ================================================  ========  ================================================  ==================================

The check of finding 11.4 failed on the grade's top run 1, whose tree,
balanced to the grade's tiles, landed 14.1 ps early at SS (424.7 ps). Top
run 2 puts one delay buffer between the clock port and the trunk (block
specification, section 11.3), and the check passes at 446.7 ps at SS and
274.8 ps at FF.

6. Review of power and IR at the pair stream
============================================

The judgment of power and IR over the pair stream and release 2.1's grid
(specification, section 12) were reviewed against the requirements, the
plan's change, the new levels' limits, release 2.0's configurations, grids
and testbench, and the command's help on power, IR, ``frozen`` and levels,
for what makes the measurement mislead or the metal-only change fail. The
findings are numbered as in the plan's section on the stream and listed
below.

====  ================================================  ========  ================================================  ==================================
No.   Failing case                                      Severity  Fix                                               Covered by
====  ================================================  ========  ================================================  ==================================
12.1  ``base_layers`` forbids every added, resized or   high      Every clock net keeps its routes and new metal    ``frozen`` of both tops (no cell
      moved cell, so a rerouted wire's cost cannot be             stays off their tracks. Release 2.1 adds metal    changed, nets rerouted);
      won back, and release 2.0's margins are thin                only on M8 and M9, which carry no signal, and     flat timing at 833 and 889 ps in
      (tile hold +3.4 ps, flat hold +5.2 ps, flat                 on M6 over the tiles on free tracks, clear of     both modes at SS and FF; the mean
      setup +9.6 ps, clock-pin slew 58.3 of 60 ps,                every signal shape and via by the layer's         arrival at SS and FF; the slew at
      mean arrival 2.1 ps inside its window).                     spacing (``flow/vre_top/pg_grid.py``), so no      TT; the margins before and after
                                                                  net is rerouted.                                  (``runs/vre_top_pg.rst``)
12.2  A top measured over the window whose              high      Each top's ``[[macro]]`` names the tile run at    the power checks' notes against
      ``[[macro]]`` names the whole-run tile report               its own clock and window, judged first.           the tile reports, in the record's
      counts each tile at 5.77 mW instead of about 15                                                               table of the tile power that each
      mW and reads about 1.0% where the stream gives                                                                top counted
      about 2.4%.
12.3  A window from the first step's first pair to      medium    The monitor prints both FIGURE lines at every     ``scripts/stream_window.py`` on the
      the last step's last pair is about a tenth drain            step's first and last taken pair; the command     benches of both clocks in CI (256
      cycles, against 1 to 2% in the cluster.                     keeps the last values, so the window is the       pair edges) and on its bad input;
                                                                  last step's stream.                               the record's power over the four
                                                                                                                    steps beside the stream's
12.4  A tile supply change with a top left on the       medium    A tile supply change is made with the top's: new  ``scripts/check_tile_vias.py`` on
      old tile view or without new vias feeds new                 straps end short of the pin rows, the top reads   the top's final database in make
      tile straps only through the tile's rails, while            the new tile LEF, and an M5 to M6 via sits at     signoff, and on its bad input in
      both IR checks pass.                                        every crossing of a top M6 strap with a tile      CI; the top's ``macros`` check and
                                                                  strap.                                            IR at both levels
====  ================================================  ========  ================================================  ==================================

Release 2.1 leaves the tile's supply as it is, since the tile's drop over
the stream is 0.24% of its 0.5% share at both clocks, so finding 12.4 binds
only the top's side: every new M6 strap of the top gets a via at each
crossing with a tile strap of its net (the stage stops otherwise), and the
via count passes on every one of the 448 tile straps.

Each finding's test was run on release 2.1's development layouts
(``runs/vre_top_pg.rst``, sections 5 and 6). For 12.1, ``frozen`` of both
tops kept ``base_layers``, pins, pin order and outline with 0 changes, the
rerouted nets were VDD and VSS only (0 signal and 0 of 972 clock nets),
flat timing passed at 833 and 889 ps in both modes at SS and FF, the mean
arrival stayed within 7.6 ps (SS) and 4.6 ps (FF) of release 1.x's, and
the slew at TT stayed at 58.3 ps; no margin of release 2.0 got thinner by
more than 0.1 ps. For 12.2, each top's note counted the tile at 13.69 mW
(833 ps) and 12.83 mW (889 ps), the power of the tile run at its own clock
and window. For 12.3, the window read back as 256 pair edges over 255
periods at both clocks, and the four steps with their drains draw 4.5%
less than the window at the top. For 12.4, 5,376 vias were counted, 12 on
each of the 448 tile straps, and the ``macros`` check passed at both
clocks.
