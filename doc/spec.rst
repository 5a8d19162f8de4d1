.. ============================================================================
.. spec.rst  Olavarria-VRE block specification
.. ============================================================================

=================================================
Olavarria-VRE pair virial reduction engine
=================================================

1. Design
=========

Olavarria-VRE sums the short-range pair virial of one cluster of pair-force
pipelines in a molecular-dynamics accelerator. Each pipeline hands the engine
one pair per cycle on its own lane: the position of the j atom and the force
on the pair. The dispatch unit broadcasts the position of the current i atom
to every lane. For each pair the engine forms the minimum-image displacement,
multiplies it by the force and adds the six virial products into exact
integer accumulators, one set for each of four pressure-coupling groups. At
the end of a time step the accumulators of all lanes are drained through an
adder tree, and the 24 totals leave on a valid/ready link.

The block is implemented in ASAP7 at 1.125 GHz (889 ps) in two levels of
hierarchy. The tile ``vre_tile`` serves one lane and is hardened once and
placed 16 times. The top ``vre_top`` holds the port registers, the adder
tree, the result buffer and link, the control port and the status
registers. The block has no macro and no SRAM.

The lane count ``LANES`` is the size parameter of ``vre_top``. It must lie
from 12 to 16, and the block is built with 16. Throughput is one pair per
lane per cycle, which is 16 pairs a cycle or 18.0 G pairs/s at 16 lanes.
Every arithmetic result is exact, so the totals equal the reference model
bit for bit in any summation order.

2. Arithmetic
=============

2.1 Lane record
---------------

A lane record carries the j-atom position, the force, the group and a valid
bit. The broadcast i-atom position has the same format as the j-atom
position.

The fields of a lane record are listed below.

================  ======  ==============================================
Field             Bits    Meaning
================  ======  ==============================================
position x, y, z  3 x 24  unsigned box fractions, x in the low bits
force x, y, z     3 x 16  two's-complement components, x in the low bits
group             2       pressure-coupling group, 0 to 3
valid             1       the record holds a pair
================  ======  ==============================================

2.2 Per pair
------------

For each axis a (x, y or z) the displacement is

  d_a = (r_i,a - r_j,a) mod 2^24, read as a 24-bit two's-complement number,

which is the minimum-image displacement in box fractions. A pair is dropped
and counted when any d_a lies outside -2^17 to 2^17 - 1, the 18-bit signed
range. A dropped pair is counted whatever its group and whether or not its
group is enabled. A pair whose group is disabled and which is in range is
discarded without a count.

The six products of a kept pair are computed exactly in 34 signed bits.

=========  =======  ==========
Component  Index c  Product
=========  =======  ==========
xx         0        d_x * f_x
yy         1        d_y * f_y
zz         2        d_z * f_z
xy         3        d_x * f_y
xz         4        d_x * f_z
yz         5        d_y * f_z
=========  =======  ==========

2.3 Accumulators
----------------

Each tile holds 24 accumulator words of 56 bits in two's complement, with
word index w = 6 * group + c. A kept pair adds each product, sign-extended,
to word w of its group. The add wraps modulo 2^56. The sticky overflow bit
of word w is set by any add whose 57-bit sum has bits 56 and 55 unequal,
which is a signed overflow of the 56-bit word. Nothing is rounded.

2.4 Totals
----------

At the end of a step the top forms, for each word w, the sum of word w over
all lanes as a 60-bit two's-complement number. Sixteen 56-bit words cannot
overflow 60 bits, so the totals are exact. The overflow flag of total w is
the OR of the sticky bits of word w over all lanes.

3. Operation
============

3.1 Timing convention
---------------------

Edges are rising edges of ``clk_core``, numbered e. A value presented at
edge e is stable at the block's pins around edge e and is sampled there. A
signal sampled high at edge e was high during the cycle that ends at edge e.
An output that rises or falls at edge e changes after that edge and is
first sampled with its new value at edge e + 1.

3.2 Stall
---------

``stall`` freezes every lane on the same edge. A lane record or broadcast
presented at edge e is taken exactly when ``stall`` was low at edge e - 2
and the core domain is out of reset, apart from the first three edges of a
core reset, at which it may be taken (section 4.1). A record that is not
taken is ignored, and the dispatch unit presents it again. Stall-to-freeze
and release are both 2 cycles, within the 4 allowed. The upstream skid
buffers therefore need room for 2 records a lane.

The path is as follows. ``stall`` enters the top's stall port register at
edge e - 2, the stall register of every tile at edge e - 1, and at edge e
the tile's stage registers hold. A second top stall register, loaded at
edge e - 1 from the first, freezes the broadcast port register on the same
edges. The stall registers are never gated and load on every edge.

A frozen tile holds every pipeline register, valid bit and token bit. The
drain (section 3.5) is never frozen, because it takes no upstream data.

3.3 Broadcast
-------------

The broadcast bus carries ``bcast_valid``, ``bcast_eos`` and
``bcast_pos``. Its commands are listed below.

===============  =============  ===========================================
``bcast_valid``  ``bcast_eos``  Command
===============  =============  ===========================================
0                x              none
1                0              new i atom at ``bcast_pos``
1                1              end of step (``bcast_pos`` is ignored)
===============  =============  ===========================================

An i atom taken at edge e is used by every pair taken at edge e + 1 or
later, until the next i atom is taken. An end-of-step command leaves the i
atom unchanged, so a step may begin with pairs of the last i atom of the
step before. A pair taken at edge e is computed
against the last i atom taken at or before edge e - 1. The dispatch unit
presents each i atom one cycle ahead of its first pair. A pair taken before
the first i atom after a core reset is computed against an undefined
position.

The broadcast enters the top's broadcast port register at the west end of
the spine and reaches the operand register of every tile one cycle later.

3.4 Tile pipeline
-----------------

A pair moves through five registered stages. A pair taken at edge e is in
T0 after edge e and is added to its accumulator word at edge e + 4 when no
stage is frozen. Each frozen edge delays it by one.

=====  ==========================================  =============================================
Stage  Registers                                   Logic ahead of the register
=====  ==========================================  =============================================
T0     lane record (123 bits), i atom (72 bits),   input buffers only
       token
T1     displacement (3 x 18 bits), force, group,   subtraction modulo 2^24, range check,
       valid, token                                group enable
T2     six products as two carry-save rows each    radix-4 Booth recoding of each force
                                                   component, shared by its products,
                                                   and compression to two rows
T3     six products (34 bits each)                 one carry-propagate add per product
T4     24 words of 56 bits, 24 sticky bits         word select, 57-bit add, write back
=====  ==========================================  =============================================

Every data register of a stage sits behind a clock gate whose enable is the
valid bit entering that stage and not the frozen state. Each stage also has
a valid bit and a token bit in ungated flops, which load only when the tile
is not frozen, so they hold on exactly the edges on which the gated data
holds. The two carry-save rows of a product agree with it only modulo 2^34,
so each product is resolved in T3 before it is sign-extended.

Each accumulator word has its own clock gate, enabled by an add to that
word, by the drain or by reset. T4 is a one-cycle loop, because pairs of
one group can add to the same word on consecutive edges.

A pair that is out of range is removed at T1. The tile's drop pulse is an
ungated flop loaded on every edge with (T0 valid, out of range and not
frozen), so a dropped pair is counted once however long the tile stays
frozen. The group enables reach the tile's own register one edge after
the top's control register changes and act at T1 from the next edge.

3.5 End of step and drain
-------------------------

An end-of-step command taken at edge e ends the step after every pair taken
at or before edge e. The last pair of an ending step may therefore share
its edge with the command.

The command becomes a token in the top's broadcast port register at edge e,
in T0 of every tile at edge e + 1, and travels one stage an unfrozen edge
behind the last pair. When the token passes from T3 into T4 at edge t
(t = e + 5 with no freeze), the tile drains. On edges t + 1 to t + 24 the
24 words shift one place an edge toward the drain register, word 0 first,
and zeros shift in behind them, so the words and sticky bits are clear
after edge t + 24. ``drain_valid`` is high after each of those 24 edges,
with ``drain_data`` holding word 0, 1, and so on to 23 in turn and
``drain_ovf`` its sticky bit.

A pair that reaches T4 while the tile drains is discarded. All tiles receive
the same broadcast and the same stall on the same edge, so they drain in
lockstep.

3.6 Adder tree
--------------

The 16 drain buses feed a pipelined adder tree in the spine. Every level is
registered and carries the overflow flags as an OR.

=====  ======  =====  ==============================================
Level  Adders  Width  Inputs
=====  ======  =====  ==============================================
1      8       57     north pair and south pair of each tile column
2      4       58     the two level 1 sums of a column
3      2       59     columns 0 and 1, columns 2 and 3
4      1       60     the two halves
=====  ======  =====  ==============================================

The tile columns and their lanes are given in section 7.3. The tree sums
every word in 4 edges after the drain register, and its result enters the
result buffer on the next edge.

3.7 Result buffer and link
--------------------------

The result buffer holds 24 totals, which is a whole step, so the drain
never waits for ``res_ready``. The link is a valid/ready stream with output
registers beside the pins. A total is transferred at each edge at which
``res_valid`` and ``res_ready`` are both high. ``res_valid`` never falls
and ``res_data`` and ``res_tag`` never change while a total waits.

========  ======  ==================================================
Field     Bits    Value
========  ======  ==================================================
res_data  63:0    total w, 60 bits sign-extended to 64
res_tag   7:5     step number modulo 8
res_tag   4:0     word index w, 0 to 23, in increasing order
========  ======  ==================================================

The step number counts the end-of-step commands taken since the last core
reset, starting from 0. The first total of a step is presented at edge
e + 13 for a command taken at edge e, when no stage is frozen. Each later
total is presented at the edge after the transfer of the one before, so
with ``res_ready`` high total w is presented at edge e + 13 + w.

3.8 Busy
--------

``busy`` rises at the edge that takes an end-of-step command and falls at
the edge that transfers the step's last total (word 23). It is also high
while the core domain is in reset, and it falls after a core reset only
when every tile is out of reset.

The dispatch unit presents the last pair of a step no later than the edge
of its end-of-step command. From the next edge it presents no pair and no
command until it has sampled ``busy`` high and then low. An end-of-step
command presented while ``busy`` is high is ignored, and a pair taken while
``busy`` is high is not assured to be counted in any step.

``stall`` must be released without waiting for ``busy`` to fall. The
token of the end-of-step command is frozen like a pair until it reaches
T4, so a stall held until ``busy`` falls never lets the drain start and
the block waits for good.

3.9 Status and control
----------------------

Every control and status register is in the core domain. The APB slave in
the ``clk_apb`` domain reaches them through a toggle handshake (section
5.2). The register map is given in the interface specification, section 4.
The core end copies the request into core flops on the edge that sees the
synchronized request toggle, registers the address decode on the next
edge, and runs the access on the edge after that. The decode stage was
added because the address compare of every register, run in the cycle
after the copy, missed setup by up to 80.5 ps on the routed top (top run
5). An access still returns well within the 8 ``clk_apb`` edges of the
interface specification, section 4.3. From release 2.2 an acknowledge
completes only the access that sent its request (section 13).

- The group enables (reset value 4'b1111) decide which groups are summed.
  A write takes effect at T1 two edges after the register changes.
- The word overflow status holds one bit a word, and the tile overflow
  status one bit a tile. A bit is set while the step is drained when a
  total or a tile reports overflow, and stays set across steps until the
  host clears it by writing 1. A new overflow on the same edge as a clear
  leaves the bit set.
- Each tile has a 32-bit dropped-pair counter in the spine, counted from
  its drop pulse and saturating at 2^32 - 1. A write clears it. A drop on
  the same edge as the clear leaves a count of 1.
- From release 1.1, the late-pair status holds one bit a lane, set when the
  lane's pair is taken while ``busy`` is high after an end-of-step command
  (section 10). It stays set until the host clears it by writing 1, and a
  set on the same edge as a clear leaves the bit set.

4. Resets
=========

4.1 Core reset
--------------

``rst_core_n`` is asynchronous and active low. It enters the core domain
through a two-stage synchronizer, and each tile registers the synchronized
reset once more before use. Every flop has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. ``clk_core`` must run during a
core reset, for at least 4 cycles with ``rst_core_n`` low.

A core reset clears every valid and token bit, the accumulator words and
sticky bits, the drain, the adder tree's valid bits, the result buffer
(totals not yet transferred are lost), the step number, the group enables
(to 4'b1111), both overflow status registers and the dropped-pair counters.
Pipeline data registers are not reset. The reset opens every clock gate
whose flops it must reach.

``busy`` is sampled high and ``res_valid`` low from the third edge after
``rst_core_n`` is first sampled low. ``busy`` falls at the second edge after
``rst_core_n`` is sampled high, when every tile is out of reset. The reset
clears the valid bits whatever ``stall`` does, so ``stall`` may be high
during and after a core reset.

A record or broadcast presented at the edge that first samples
``rst_core_n`` low, or at either of the next two edges, may be taken. The
reset clears its effects, and an i atom taken then does not count as the
first i atom after the reset. From the third edge after ``rst_core_n`` is
first sampled low, no lane record or broadcast is taken while the core
domain is in reset. An APB access is still answered, with
``apb_pslverr`` high, no register written and ``apb_prdata`` zero. The
first pair or command may be presented at the first edge at which ``busy``
is sampled low after the reset.

4.2 APB reset
-------------

``rst_apb_n`` is asynchronous and active low. It resets the APB slave and
both ends of the handshake. It reaches the core end through a two-stage
synchronizer in the core domain, so a core reset never leaves the two
toggles apart. ``rst_apb_n`` must stay low for at least 4 ``clk_apb``
cycles with both clocks running, so both ends are in reset together. It
changes no control or status register and stops no core traffic.

An access in progress when ``rst_apb_n`` falls ends as the interface
specification, section 4.3, gives. While the slave is in reset
``apb_pready`` is low. An access whose setup phase is in the first
``clk_apb`` cycle after the slave leaves reset completes normally.

5. Clocks, crossings and modes
==============================

5.1 Clocks and modes
--------------------

The two clocks are asynchronous. Setup uncertainty is 25 ps and hold
uncertainty 8 ps in every mode, with derates of 5% for OCV.

=========  ============  ===========  ==============================
Mode       ``clk_core``  ``clk_apb``  Held
=========  ============  ===========  ==============================
func       889 ps        10 ns        ``scan_en`` 0, ``test_mode`` 0
shift      10 ns         10 ns        ``scan_en`` 1, ``test_mode`` 1
=========  ============  ===========  ==============================

Timing is signed off at SS (0.63 V, 100 C) for setup and hold, and at FF
for hold.

5.2 Crossings
-------------

Every access of the APB slave is carried to the core domain by a request
toggle and back by an acknowledge toggle, each through a two-stage
synchronizer. The address, write data and direction are held in the APB
domain from the request toggle until the acknowledge returns, and are
sampled in the core domain only after the synchronized request has
changed. The read data and the error flag are held in the core domain from
the acknowledge toggle until the next request, and are sampled in the APB
domain only after the synchronized acknowledge has changed.

=================  ====================  =====================================
Signal             From, to              Scheme
=================  ====================  =====================================
``rst_core_n``     pin, ``clk_core``     reset synchronizer, 2 stages
``rst_apb_n``      pin, ``clk_apb``      reset synchronizer, 2 stages
``rst_apb_n``      pin, ``clk_core``     synchronizer, 2 stages
request toggle     ``clk_apb``, core     synchronizer, 2 stages
address, data      ``clk_apb``, core     held, qualified by the request
acknowledge        ``clk_core``, APB     synchronizer, 2 stages
read data, error   ``clk_core``, APB     held, qualified by the acknowledge
=================  ====================  =====================================

5.3 Scan
--------

Scan is full, and every chain stays in one clock domain, so no lockup latch
is needed. Each tile has 4 chains of about 590 flops. The top's own flops
form 7 chains in the core domain and 1 in the APB domain. No chain holds
more than 800 flops. Every clock gate has its test enable driven by
``scan_en`` or ``test_mode``. In test mode the reset synchronizers are
bypassed, so the reset pins reach the flops directly. The constraints bound
each reset pin's wire to the first stage of its synchronizers to one core
period in both modes. The bypass is blocked in the functional mode and is
timed as data at the shift clocks in the shift mode.

6. Verification
===============

The reference model (``model/vre_model.py``) computes the totals, tags,
dropped-pair counts and overflow status from a stream of lane records,
broadcasts and stalls, cycle by cycle, by the rules of sections 2 and 3.
The self-checking testbench drives the top, checks every total bit-exact
against its own scoreboard, which follows the same rules, and measures
stall-to-freeze and release at the pins.

7. Implementation
=================

7.1 Outline
-----------

The outline follows from the cell area at 58% utilization. The first
values below use the plan's estimates (about 2,330 scan flops a tile at
0.3645 um2 and the other cells at 0.10 um2, 3,316 um2 a tile, and 2,246 um2
in the top). They were recomputed from the first synthesis in section 7.4,
and the outline as frozen with the RTL is given in section 7.5.

====================================  ===================================
Item                                  First value
====================================  ===================================
Tile outline                          80.838 x 70.74 um (1497 sites x
                                      262 rows), 5,719 um2
Channels between tiles                5 um
Spine                                 15.12 um by the die width (56 rows)
Port buffer strips                    2.16 um along each edge
Die                                   342.67 x 312.40 um (1.097:1)
====================================  ===================================

The die width is 4 tiles, 3 channels and 2 edge strips. Its height is 4
tiles, the channels between rows 1 and 2 and between rows 3 and 4, the
spine and 2 edge strips. Rows 2 and 3 abut the spine.

7.2 Pins
--------

Lanes 0 to 7 enter on the north edge and lanes 8 to 15 on the south edge,
in lane order. The broadcast, stall, busy, result link, control port,
resets and clocks sit at the middle of the west edge, and the test ports
at the middle of the east edge. The tile's lane pins are on M5 at its
north edge. Its spine-side pins are on M5 at its south edge, with
``clk_core`` at the middle of that edge.

7.3 Tile placement
------------------

The tiles sit in four rows of four. Rows 1 and 2 (north of the spine) are
placed R0 and rows 3 and 4 are mirrored (MX), so every tile's spine-side
pins face the spine and its lane pins face its lane edge.

======  =========  =========  =========  =========
Column  Row 1      Row 2      Row 3      Row 4
======  =========  =========  =========  =========
0       lane 0     lane 1     lane 9     lane 8
1       lane 2     lane 3     lane 11    lane 10
2       lane 4     lane 5     lane 13    lane 12
3       lane 6     lane 7     lane 15    lane 14
======  =========  =========  =========  =========

The spine holds, from west to east, the port registers, the control port
and handshake, the result buffer, level 4 of the tree and the tag logic,
then each column's level 1 and 2 adders under that column. The level 3
adders sit between columns 0 and 1 and between columns 2 and 3.

Tiles route on M1 to M5. The top routes on M1 to M7 and crosses the tiles
on M6 and M7. M8 and M9 carry power (section 7.6).

7.4 First synthesis
-------------------

The first synthesis of both levels came in well under the requirements'
estimates, so the outline was recomputed from it. Its figures are below
(runs ``vre_tile_trial`` and ``vre_top_trial`` in the run records).

=====================================  ==================  ==================
Figure                                 Tile                Top, tiles aside
=====================================  ==================  ==================
Cells as synthesized                   18,888              14,549
Flops                                  2,363               3,203
Clock gates                            44                  60
Cell area with scan flops              2,655 um2           2,383 um2
Estimate in the requirements           27,000 cells        14,000 cells
=====================================  ==================  ==================

At 16 lanes the placed block holds about 314,000 cells (16 tiles of 18,567
and 17,137 in the top), against the estimate of 446,000. The rule for
``LANES`` takes the value from 12 to 16 whose placed total comes nearest
that estimate, which is 16, so the floorplan of section 7.3 stands.

The outline at 58% follows from these areas. The tile core is 1,347 sites
by 235 rows with one row and four sites of margin, and every tile origin
lies on both the site grid and the M5 track grid, because the tile's pins
follow M5 tracks. The channels are therefore slightly over 5 um.

=====================================  ==================
Item                                   Value
=====================================  ==================
Tile outline                           73.170 x 63.990 um
Channels between columns               5.022 um
Channels between rows                  5.130 um
Spine                                  13.770 um (51 rows, 49 usable)
Die                                    312.066 x 284.310 um (1.098:1)
Spine utilization at placement         57.5%
=====================================  ==================

7.5 Outline at RTL freeze
-------------------------

The outline is frozen with the RTL (section 9). It is the outline of the
layouts of record, tile run 5 and top run 8 in the run records, and run 8
rebuilt both levels from synthesis. The rules of section 7.4 are applied
to the synthesis of the frozen RTL. The tile core, sized for a width of
about 1.14 times its height, and the spine's cell rows each hold their
level's synthesized cell area at 58% utilization, with every flop counted
at the size of its scan flop. The areas are listed below.

=====================================  ==================  ==================
Figure                                 Tile                Top, tiles aside
=====================================  ==================  ==================
Flops                                  2,363               3,224
Cell area as synthesized               2,531.8 um2         2,279.0 um2
Cell area with scan flops              2,704.1 um2         2,514.1 um2
Area of the rows for cells             4,661.4 um2         4,401.1 um2
Utilization of those rows              58.0%               57.1%
=====================================  ==================  ==================

The outline that follows from these areas is given in the next table. Tile
origins are the lower left corners of the tiles' bounding boxes, mirrored
tiles included, and lie on the 0.432 um grid of section 7.4. Along each
tile edge, one row of halo and eight routing rows of the spine are cut back
to the edge strips and hold no cells of the spine.

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
Tile outline                           73.278 x 64.530 um
Tile core                              1,349 sites x 237 rows (72.846 x 63.990 um)
Tile margins                           one row (0.270 um) north and south, four
                                       sites (0.216 um) east and west
Channels between columns               5.346 um
Channels between rows 1, 2 and 3, 4    5.130 um
Edge strips                            2.160 um along each edge
Spine                                  136.350 to 155.250 um (18.900 um, 70 rows,
                                       52 usable)
Spine cell rows                        138.780 to 152.820 um
Tile column origins, x                 2.160, 80.784, 159.408 and 238.032 um
Tile row origins, y, rows 1 to 4       224.910, 155.250, 71.820 and 2.160 um
Die                                    313.470 x 291.600 um (1.075:1)
=====================================  ==============================================

Both die areas lie within the goals of the locked limits, as listed below.

======  ==============  ==================
Block   Die area        Goal
======  ==============  ==================
Tile    4,728.63 um2    at most 4,730 um2
Top     91,407.9 um2    at most 91,410 um2
======  ==============  ==================

The die is 1.404 um wider and 7.29 um taller than after the first
synthesis. The RTL changes ahead of tile run 1 (the T4 adder written as a
prefix tree) made the tile 0.108 um wider and 0.540 um taller. The wider
tile moved the column pitch up by one grid step to 78.624 um, and the four
tile rows added 2.16 um of height. The other 5.13 um are 19 more spine
rows, added in two steps:

- Top run 1 stopped in global routing with 287 overflowing edges, at the
  west pin window and along the spine at the first two tile columns, where
  repeaters, the result buffer and the column 0 adders shared 49 cell
  rows. From top run 2 on, the routing rows along each edge of the
  spine give the tile pins and the wires along the spine the tracks that
  cell pins and rails took before. The spine grew by these 16 rows to 67,
  and global routing ended with no overflow.
- The registered access decode (commit ``f5e6c37``, section 9) and the
  synthesis of top run 6 took the top's own cells from 2,149.7 to
  2,279.0 um2, which needed three more cell rows.

7.6 Power grid and micro-bumps
------------------------------

The package feeds the block from a micro-bump array at 50 um in both
directions, with VDD and VSS sites alternating as a checkerboard. The array
is centred on the die and holds every site whose pad lies wholly on it.
Each bump lands on M9 of its own net, no metal of the other net lies under
its pad, and sign-off feeds the grid at the bumps only. The model is listed
below.

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
Sites                                  6 x 6, at x = 31.735 + 50 i and y = 20.800 +
                                       50 j um (i, j = 0 to 5)
Nets                                   VDD where i + j is even, so the south-west
                                       site is VDD, and VSS elsewhere
Bumps a rail                           18, one for every 5,078 um2 of die
Pad                                    25 um across
Feed points                            5 a bump, on the centre strip of its
                                       landing, spread over the pad's 25 um
=====================================  ==============================================

Because every bump column holds both nets, M9 cannot run the die's full
height under the bumps. Each bump gets a landing of its own, and full M9
straps run only in the 25 um gaps between the pads. The deck allows no M8
or M9 wider than 2 um, so wide metal is built from 2 um strips. The grid's
layers are given in the next table.

======  =====================================================================
Layer   Shapes
======  =====================================================================
M9      landing under each bump: five 2 um strips at 3.2 um pitch, up to 48
        um long and 2 um short of the next landing, with cut arrays to every
        M8 strap of its net beneath them. Four full-height 2 um straps in
        each gap between bump columns, 5 um apart, the nets alternating
M8      2 um straps across the die, 10 um pitch for each net, VDD and VSS
        5 um apart
M7      pairs of 0.544 um straps 1.0 um apart at an eighth of the column
        pitch (9.828 um), one pair centred in every channel between
        columns, and a pair of 0.288 um straps in each edge strip beside
        the tiles
M6      0.288 um straps across each tile at 5.4 um pitch, 2 um clear of the
        tile's north and south edges, down to the tile's M5 supply straps
M1, M2  rails of the top's own rows, both layers along every rail
======  =====================================================================

The static IR-drop limit of 2% a rail is shared out as 0.5% in the tile and
1.5% in the top, because the drops add. The tile is fed over its M5 supply
pins in its own sign-off run, and the top's run takes the tiles' power from
the tile's own run.

8. Clock tree and port budgets
==============================

The clock enters at the west middle. The top's tree is a trunk along the
spine with a branch to each column and a balanced tap to each tile's clock
pin. The top's own flops are balanced to the tiles' internal latency. The
tile's tree has its clock gates as the last level above the flops. In the
top, a leaf of the register tree wider than 30 um is split, one leaf
buffer to each group of flops, since the tree builder's leaves of up to
15 thinly spread flops broke the 60 ps clock-pin slew limit (top run 6).
Hold is repaired with the kit's HB delay cells from the tree on.

==========================================  ==========================
Figure                                      Budget at SS
==========================================  ==========================
Top tree, pin to tile clock pin             270 ps
Tile tree, clock pin to flop                270 ps
Margin to the 595 ps insertion limit        55 ps
Skew across all tile flops                  60 ps planned, 100 ps limit
==========================================  ==========================

Port budgets count from the mean clock arrival at the port registers,
because the neighbouring pipelines are balanced to the same latency. The
top's budgets are the requirements'. The tile's are derived from them: a
lane input leaves 150 ps of the top's share for the edge buffer and up to
100 um of wire, and a spine-side input leaves 445 ps for a top register's
clock-to-output and up to 400 um of repeated wire across the array. A tile
output leaves 439 ps for the wire and a 57-bit adder in the spine.

===========================  ======  ==========  ===========
Port                         Dir     Top budget  Tile budget
===========================  ======  ==========  ===========
``lane_*``                   in      400 ps      550 ps
``bcast_*``                  in      445 ps      450 ps
``stall``                    in      485 ps      450 ps
``group_en``, ``rst_core``   in                  450 ps
``drain_*``, ``drop_pulse``  out                 450 ps
``res_valid``, ``res_data``  out     355 ps
``res_tag``                  out     355 ps
``res_ready``                in      355 ps
``busy``                     out     445 ps
``apb_*``                    in/out  4.0 ns
===========================  ======  ==========  ===========

9. RTL freeze
=============

The RTL of both levels is frozen from the commit that declares this
section. The bench's line and branch coverage reached 100% and 100% and
runs in continuous integration, and the first full pass of both levels
through layout called for no RTL change. A later change to any file under
``rtl/`` needs a reason from a report (a sign-off or flow report naming the
path or item), a review finding, or a failing test, and its commit message
names that reason.

Changes after the freeze:

=======================  =====================================================
Commit                   Change and its reason
=======================  =====================================================
``f5e6c37``              The core port runs each APB access one edge after the
                         copy of the request, and the status block registers
                         its address decode on that edge (section 3.9).
                         Reason: top run 5's sign-off slack, setup -80.5 ps
                         at SS in ``func``, 97 of 110 failing endpoints on
                         the address compare from
                         ``u_apb_core_port.access_address``.
=======================  =====================================================

10. Release 1.1: late-pair status
=================================

10.1 Function
-------------

A pair taken while ``busy`` is high after an end-of-step command is not
assured to be counted in any step (section 3.8). Release 1.0 left no trace
of such a pair, so a dispatch unit that broke the end-of-step rule
corrupted a step's virial without any sign on the link or the control
port. Release 1.1 records each such pair in ``LATE_PAIR``, one bit a lane,
and reads revision 1 in ``INFO``. The register and its rules are given in
the interface specification, sections 4.1 and 4.2.

Bit k is set at edge t when ``lane_valid[k]`` is high at t, the lanes are
not frozen at t and ``busy`` is high at t because of an end-of-step
command. The frozen state is the top's stall register that mirrors the
tiles' own (section 3.2). ``busy`` is also high through a core reset and on
the edge after it, while the top's copy of the tiles' reset is high, so
that edge is left out. The register is in the core domain, cleared by a
core reset, and read and cleared through the existing handshake. Its
address decodes from the held access address without a flop of its own.

10.2 Implementation as an ECO
-----------------------------

The layouts of release 1.0 stay as they are. The tile, its pins and its
views are not touched, and the change is made in the top as an ECO on the
routed database of release 1.0, as ``make`` rebuilds it. The RTL and
testbench changes are patches that ``make eco-source`` applies to a copy
of the frozen sources, and the patched RTL is synthesized as the top was,
so that equivalence compares the ECO layout with the change as written.

The ECO script adds the cells, places them with every start cell locked,
and routes the nets that they touch. Each new branch is buffered where it
leaves a released net, so each released net gains one input pin:

- a tap on each lane's ``lane_valid`` net, beside the port buffer that
  drives the tile's pin, with the wire over the tiles to the spine;
- taps on the flops of ``busy``, the frozen state, the tiles' reset copy,
  the access address, the write flag and the write data, on the access
  strobe, on a branch of the core reset tree and on a scan enable branch.

The 16 status flops, their set, clear and read logic and the decode sit in
the spine near the middle of the die. Each response flop's data input
takes its released term ORed with the new read term, and the response
error flag is masked for the new address. The flops are port registers,
since their paths start at ``lane_valid``, so they get a clock leaf buffer
of their own on the status registers' branch of the register tree, and
not the nearest existing leaf, whose arrivals span 387 to 510 ps at SS.
They are stitched between two neighbouring flops of one of the top's
core-domain chains.

Timing is repaired on extracted wires by inserting cells on the new nets
alone. Every start cell and released net is held, so no start cell is
sized, swapped, cloned, moved or removed. The ECO has its own sign-off
configuration with the locked limits of the top, a ``[frozen]`` table that
keeps the pins, their order, the outline and the placement of release 1.0,
and goals of its own: no cell removed or moved and at most 1,000 cells
added. ECO run 1 added 194 cells, removed, moved and resized none, and
passed that configuration's whole run with +5.9 ps of setup at SS on the
lane 14 tap and +19.4 ps of hold at FF. The release run of release 1.1
(ECO run 2) rebuilt the same layout from a clean checkout and passed the
same run and the release bars.

The new paths are the longest of the top's own logic. Each lane tap runs
up to 250 um from its port buffer to the spine, and the taps of the even
lanes start behind the released hold cell at their pin, so the ECO
repairs the new nets on their global routes before the only full detailed
route and once more on extracted wires.


11. Release 2.0: the 1.2 GHz grade
==================================

11.1 Change
-----------

The accelerator's next part runs its HBM at 9.6 Gb/s, and ``clk_core``
stays one eighth of the pin rate, so the grade runs at 833 ps in
functional mode. Throughput is 16 pairs a cycle, 19.2 G pairs/s. The
function is release 1.1's, ``LATE_PAIR`` included, with the same cycle
behaviour at every port, and ``INFO`` keeps revision 1. The locked
testbench of release 1.1 passes unchanged on the grade's RTL. Scan shift
and APB stay at 100 MHz, and every other target of the requirements holds
unchanged.

The grade is a drop-in for release 1.x. The tile and the top keep release
1.x's outlines, pins and pin order, and the cluster's floorplan and bump
array take either grade. The grade's floorplan is read from release 1.x's
layout and never derived from its own synthesis, because the outline
scripts round to sites and rows and three more flops in the tile would
move its outline past the locked 4,730 um2. ``flow/common/write_start.tcl``
writes release 1.1's die, rows and pins from its final databases into
``g1200/start`` (a DEF and the outline settings of each level), and the
grade's flows and its ``[frozen]`` checks start from those files, so that
the grade's own run needs no rebuild of release 1.x. With the outline
fixed, the grade's cell area must stay within 3% of
release 1.x's, so the starting utilization may rise from 58.0% to 59.7% in
the tile and from 57.1% to 58.8% in the spine. The window reaches as far
below, because synthesis maps the top for delay at the period: at 833 ps
it gave the top 2.8% less cell area than release 1.x's at 889 ps, for the
same function and the late-pair logic besides.

The grade's levels are ``vre_tile_g1200`` and ``vre_top_g1200``. Their
sources are release 1.1's, made by applying the ECO's patches and then the
grade's own patches in ``g1200/`` to a copy (``make g1200-source``).

11.2 Budgets at 833 ps
----------------------

The top's port budgets stay in picoseconds, because they are the
neighbours' clock-to-output and setup times at the same corner. The share
of the cycle that each top input keeps therefore shrinks by 56 ps, as
listed below.

===========================  ======  ==========  ===================
Port                         Dir     Top budget  Left of 833 ps
===========================  ======  ==========  ===================
``lane_*``                   in      400 ps      433 ps
``bcast_*``                  in      445 ps      388 ps
``stall``                    in      485 ps      348 ps
``res_valid``, ``res_data``  out     355 ps      478 ps
``busy``                     out     445 ps      388 ps
scan ports, functional mode  in/out  40%         500 ps (333.2 ps)
===========================  ======  ==========  ===================

The tile's budgets of release 1.x were derived from the top's at 889 ps.
Flat timing of release 1.1 at 833 ps showed each of them short of the
top's real paths (run record ``runs/vre_g1200_measure.rst``, section 4).
The grade's tile budgets are the delays that make the tile's own slack at
its worst port equal the flat slack there, rounded up, and are listed
below.

===========================  ======  =============  ============  =============
Port                         Dir     Release 1.x    Flat, needed  Grade
===========================  ======  =============  ============  =============
``lane_*``                   in      550 ps         583.9 ps      590 ps
``bcast_*``, ``stall``       in      450 ps         604.8 ps      610 ps
``group_en``, ``rst_core``   in      450 ps         637.0 ps      640 ps
``drain_*``, ``drop_pulse``  out     450 ps         667.6 ps      670 ps
``scan_in``, ``scan_out``    in/out  40%            657.7 ps      40%
===========================  ======  =============  ============  =============

The drain outputs need the most, because the top's paths from the far
tiles into the spine's adder tree take 668 ps of the cycle. The scan
inputs keep 40%: with 80% (666 ps) the routed tile had no setup slack left
for the hold cells that its scan inputs need against the zero minimum, and
missed hold by 6.9 ps at FF. The top meets the scan inputs' setup through
the tile's timing views instead. The derivation
is repeated on the grade's own flat timing (``make g1200-tile-budgets``).
Each level closes with margin over the flat gap. The tile is repaired to
20 ps of setup slack at SS, over the 11.7 ps by which release 1.0's flat
timing read worse than the tile alone.

11.3 Clock arrival
------------------

The cluster balances its neighbouring registers to the block's mean clock
arrival at the top's registers, and every port budget counts from there.
The grade keeps that mean within 10 ps of release 1.x's, 438.8 ps at SS
and 269.9 ps at FF. The flat clock report gives the mean over the top's
own flops, midway between early and late, and ``make
g1200-clock-insertion`` fails outside the window.

Built as in release 1.x, with the top's flops balanced to the grade's
tiles, the grade's tree landed 14.1 ps early (424.7 ps at SS in the grade's
top run 1). The tree stage therefore puts
delay buffers between the clock port and the trunk, which delay the tiles
and the top's flops alike, until the placement estimate of the mean
reaches 433.6 ps. That is 438.8 ps, plus the 4.1 ps by which the routed
mean read below the estimate, less half of the 18.6 ps that one BUFx2 adds
there. One buffer was needed, and the routed mean is 446.7 ps at SS and
274.8 ps at FF.

12. Release 2.1: power and IR at the pair stream
================================================

12.1 Operating point
--------------------

Power and static IR drop are judged at the block's operating point, the
pair stream: every lane takes a pair on every cycle, as it does in the
cluster for thousands of cycles between the drains of a step. The
testbench's ``workload`` run resets the block, writes the control port,
sends four steps of 256 pairs a lane with their drains, and reads the
registers back over APB; only 32% of it (1,024 of its cycles at 833 ps) is
the stream. Releases 1.0 to 2.0 judged power and IR over that whole run,
which understates the stream about 2.3 times.

The window is printed by the testbench's monitor: ``FIGURE
stream_from_ns`` at the edge that takes each step's first pairs and
``FIGURE stream_to_ns`` at the edge that takes its last. Sign-off keeps
each figure's last value, so the window is the last step's stream: 256
edges that each take 16 pairs, 255 periods apart (212.4 ns at 833 ps,
226.7 ns at 889 ps). The display lines are a patch on the frozen
testbench (``stream/stream_tb.patch``), which make applies to copies of
release 1.0's sources and of the late-pair sources (``make
stream-source``); they change no stimulus and no check. The window is part
of the locked limits of release 2.1's levels, and
``scripts/stream_window.py`` reads it back from a run's log.

Over the stream release 2.1's tile draws 13.69 mW at 833 ps and 12.83 mW
at 889 ps (5.77 mW over the whole run at 833 ps), and the block 222.97 mW
at 833 ps and 208.99 mW at 889 ps (96.46 mW over the whole run at 833 ps). The split of the IR limit is unchanged:
0.5% in the tile and 1.5% in the top, 2% a rail.

12.2 Levels
-----------

Release 2.1 is release 2.0 with a power grid that holds the stream. One
layout at each level serves the 1.2 GHz part and the 1.125 GHz part, so
each is judged at both clocks:

======================  =========  ============  ==========================================
Level                   Module     ``clk_core``  Constraints
======================  =========  ============  ==========================================
``vre_tile_g1200_pg``   vre_tile   833 ps        the grade's tile constraints
``vre_top_g1200_pg``    vre_top    833 ps        the grade's top constraints
``vre_tile_g1125_pg``   vre_tile   889 ps        the grade's tile constraints at 889 ps
                                                 (``constraints/vre_tile_g1125_func.sdc``)
``vre_top_g1125_pg``    vre_top    889 ps        release 1.x's top constraints
======================  =========  ============  ==========================================

Each top's ``[[macro]]`` names the tile run at its own clock and window,
which is judged first, because the top's power and IR count every tile at
the power of that report, matched by the tile's GDS alone. Release 2.1's
sources are the grade's with the stream window (``build/pg/source``).

12.3 Grid
---------

The tile's drop over the stream is 0.24% at both clocks, within its 0.5%,
so the tile is release 2.0's, unchanged. The top's was 2.03% (VDD) and
2.21% (VSS) at 833 ps. Solving it again with one layer group made ideal
at a time (``scripts/ir_split.py``) put it along the tiles' M5 straps, in
M8, in the M7 straps and in M9 (run record, section 3). Sign-off's IR
check draws each tile's current at the tile's centre line on every M5
supply strap, 1.35 um from the nearest M6 strap of the top's tile grid.

The change is made on release 2.0's routed top as a metal-only stage
(``flow/vre_top/pg_grid.py``, ``make pg-top-gds``). No cell is added,
removed, resized or moved, and no signal wire changes:

======  =====================================================================
Layer   Change
======  =====================================================================
M9      2 um straps added at 3 um pitch, nets alternating, in the free
        columns between the bump landings and the full straps (27 straps,
        each a supply pin like the grid build's)
M8      rebuilt: 2 um straps every 3 um, nets alternating (48 a net in place
        of 29), with a cut array at every crossing with an M7 strap of its
        net and under every M9 strap and landing strip of its net
M6      one 0.288 um strap of each net across every tile beside its centre
        line, on the free tracks nearest it, clear of every signal shape and
        via by the layer's spacing; an M5 to M6 via at every crossing with a
        tile strap of its net and an M6 to M7 via at every crossing with an
        M7 strap of its net
======  =====================================================================

Every via is a copy of one that the grid build placed at the same kind of
crossing. Because M8 and M9 carry no signal and the M6 straps take only
free tracks, every clock net keeps its routes and no net is rerouted; the
new metal changes only the coupling of the wires beneath it, which the
final stage extracts again. ``scripts/check_tile_vias.py`` counts the top's
M5 to M6 vias on every supply strap of every tile in the top's final
database and fails on a strap with none.

12.4 Acceptance
---------------

Release 2.1 is accepted when all four levels sign off, also under the
release bars, with the frozen keeps (``base_layers``, pins, pin order,
outline) held against release 2.0's final databases; when the drop over
the stream is within 0.5% in the tile and 1.5% in the top at both clocks;
when flat timing is met at 833 and 889 ps in both modes at SS and FF; when
the mean clock arrival at the top's flops stays within 10 ps of release
1.x's; and when no clock net is among the rerouted nets. Release 1.x's
layouts stay as released; their figures over the stream are stated as
open, with release 2.1 as the 1.125 GHz part that meets them.


13. Release 2.2: control-port acknowledge
=========================================

13.1 Function
-------------

The slave sends an access's request at the first cycle of its access
phase and holds further requests while one is outstanding (section 3.9).
When an APB reset makes the master drop an access before its acknowledge
returns, the request stays outstanding until the slave's own reset acts,
two ``clk_apb`` edges after the pin is first sampled low. In releases 1.0
to 2.1 an acknowledge that returned in that window was taken as the
answer to whatever access the master then presented: the master's next
access completed with the dropped access's read data and error, without
its own request, so a write was lost and a read returned another
register's value. The same acknowledge raised ``apb_pready`` with
``apb_psel`` low when the master stayed idle.

Release 2.2 adds an owner flop to the slave. It is set by the cycle that
sends a request and kept while the master presents the same access
(``apb_psel`` and ``apb_penable`` high, ``apb_pready`` low). An
acknowledge raises ``apb_pready``, ``apb_prdata`` and ``apb_pslverr``
only while its owner is set and the access is presented. The acknowledge
of a dropped access therefore completes nothing, and the master's next
access waits for it and then sends its own request, within the response
bound of the interface specification, section 4.3. The change is in the
top's spine alone; the tile, the ports, the registers and the core end of
the handshake are unchanged.

One case stays: when the master drops an access at the very edge at which
its ``apb_pready`` is sampled, the response flops were loaded on the edge
before, while the access was still presented, so ``apb_pready`` is high in
the cycle after the drop. Nothing completes on it, because the next access
is in its setup phase or no access is presented.

13.2 Implementation
-------------------

The RTL and testbench changes are patches (``eco/apb_drop_rtl.patch``,
``eco/apb_drop_tb.patch``) that ``make apb-source`` applies to a copy of
release 2.1's sources.

In the mended netlist the owner is a scan flop of the slave, on the
response flops' clock, in the top's scan chains like any other flop, and
the response flops load only from the acknowledge with the owner set and
the access presented.

The top of release 2.2 is a new run of release 2.0's top flow on the
patched RTL, with release 2.0's tile, tile views, start files (outline,
pins, pin order and the tiles' places), constraints and settings, in a
work folder of its own. Release 2.1's grid is then added to it by the
same metal-only stage as to release 2.0's top, with the same settings
(section 12). Two scripted stages then change the routed database: one
replaces any delay cell that the repair on extracted wires left over the
slew limit by the smallest buffer that meets it, and one takes out the
delay buffer that the tree stage put between the ``clk_core`` port and
the trunk, so that the routed mean clock arrival at the top's flops
stays within 10 ps of release 1.x's, as section 11.3 requires of the
grade. The change was first made as an ECO on release 2.1's routed top,
whose detailed routing did not close; its scripts stay in the tree
outside the build (README, section Release 2.2).

The top has its own sign-off configurations at both clocks,
``vre_top_g1200_apb`` (833 ps) and ``vre_top_g1125_apb`` (889 ps), with
release 2.1's locked limits and a ``[frozen]`` table that keeps release
1.x's outline, pins and pin order from the grade's start files, as
releases 2.0 and 2.1 keep them. Equivalence compares the layout with the
run's own synthesis of the patched RTL. Each top's ``[[macro]]`` reads
release 2.1's tile run at its clock.
