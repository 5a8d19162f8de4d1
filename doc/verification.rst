.. ============================================================================
.. verification.rst  Testbench, reference model and test plan
.. ============================================================================

==============================
Olavarria-VRE verification
==============================

1. Testbench
============

The self-checking testbench ``vre_tb`` (``tb/vre_tb.sv`` with the package
``tb/vre_tb_pkg.sv``) drives one instance of ``vre_top``, named ``dut``, at
its pins. It is written from the block specification and the interface
specification and does not look inside the design. Its scoreboard applies
the rules of the block specification, sections 2 and 3, to the inputs that
it samples at the pins: the stall rule of section 3.2 decides which records
and broadcasts are taken, section 3.3 decides the i atom of each pair, and
section 2 gives the drop, the products, the 56-bit words with their sticky
bits and the 60-bit totals. Every total is compared bit for bit and in order
with its tag, and the dropped-pair counters and the overflow status are read
back over APB and compared with the scoreboard.

The bench is built by Verilator 5 (``--binary --timing``) and run from the
repository root once for each run, selected by ``+test=NAME``. The core clock
takes its period from ``+period_ns`` (0.889 ns in sign-off) and ``clk_apb``
runs at 10 ns. A run passes when its last line is ``BENCH PASS``. The bench
stops a run after 10 failures, and a watchdog ends any run that passes
60 us of simulated time.

The bench drives its inputs half a cycle before the edge that samples them
and samples the outputs on the rising edges. The driver acts as the dispatch
unit: it presents each record and broadcast again until it is taken, drives
random pairs and commands on frozen edges (which the block must ignore), and
waits after each end-of-step command until it has seen ``busy`` high and
then low. Data fields carry random values whenever their valid bit is low.

The outputs are checked on every edge on which the specifications define
them, as listed below.

=====================  =========================================================
Output                 Rule checked
=====================  =========================================================
``busy``               high from the edge after a command is taken to the edge
                       of the step's last transfer, low otherwise; high while
                       the core domain is in reset
``res_valid``          high only with a total due; never falls while a total
                       waits; low in a core reset and until ``busy`` falls
``res_data``,          equal to the next expected total while ``res_valid`` is
``res_tag``            high; unchanged while ``res_valid`` is low, once a
                       total has been presented after a core reset
first total            presented 13 edges after its command when no freeze
                       falls on the token, and never sooner
``apb_pready``         high only in an access phase, sampled high at most 8
                       ``clk_apb`` edges after the edge that samples the setup
                       phase; low during an APB reset
``apb_prdata``,        zero outside ``apb_pready``; ``apb_prdata`` zero for a
``apb_pslverr``        write; read data and error as the register map gives
=====================  =========================================================

A reset takes effect at the pins only after its synchronizers, so outputs
are judged from the seventh edge of a core reset and the sixth ``clk_apb``
edge of an APB reset. After a core reset ends, ``busy`` must fall within
32 edges. A bench assertion fails a run in which the driver holds ``stall``
for more than 16 edges while ``busy`` is high, because the token of the
command would then be frozen for good.

2. Runs
=======

The runs of the bench are listed below. Each is a few thousand core cycles
long. The review findings are those of the design review, section 1.

=================  ===============================================================  ==============
Run                Checks                                                           Covers
=================  ===============================================================  ==============
``workload``       all 16 lanes valid on every cycle for four steps of 256 cycles,  throughput
                   an i atom every 3 to 12 cycles, steps back to back; prints
                   ``FIGURE lanes`` (read from ``INFO``),
                   ``FIGURE pairs_per_cycle`` over the pair phase and
                   ``FIGURE cycles``
``stalls``         stalls of 1, 2, 3 and 5 edges starting at every edge from two    finding 2
                   before an i atom to four after it, with the atom alone or
                   beside the previous atom's pairs; then random stalls in three
                   steps, with random records on frozen edges
``stall_latency``  a distinct record on every edge around stalls of 1, 2, 3 and 6   finding 2,
                   edges; the totals show which edges' records were taken, so       stall limit
                   stall-to-freeze and release are measured at the pins and must
                   both be 2; prints ``FIGURE stall_to_freeze_cycles`` and
                   ``FIGURE stall_release_cycles``
``range``          d of -2^17, 2^17 - 1, -2^17 - 1, 2^17, +-2^23 and wraps across   finding 3
                   2^24 on every axis, k + 1 drops on lane k; dropped pairs held
                   in T0 by stalls of 1 to 5 edges; a disabled group's
                   out-of-range pairs counted; counters cleared by writes of any
                   value
``products``       single-pair steps with d = 99030 and f = 25104, and d and f at   finding 4
                   both ends of their ranges on every product; every pairing of d
                   and f corners; 3,200 random products
``overflow``       xx words driven toward 2^55 - 1, 2^55, -2^55 and -2^55 - 1 on    finding 4,
                   four tiles (section 6), the status read back, kept across a      finding 13
                   clean step, cleared one bit at a time by writing 1
``groups``         the register map (unlisted addresses, ignored address bits,      finding 7
                   ``INFO``, write to ``INFO``), then eight steps under different
                   group enables with every lane in every group, read back each
                   time
``backpressure``   ``res_ready`` random at 50% and 10%, alternating, and low        result buffer
                   through a whole drain; ``busy`` held until the last transfer
``end_of_step``    the last pair on the command's edge; a command alone after idle  findings 1,
                   cycles; empty steps back to back, each command on the first      11, 12
                   edge at which ``busy`` is low; a step that reuses the previous
                   step's i atom; a stall held across the command and one into
                   which the command is presented; commands presented while
                   ``busy`` is high (on the next edge, during the drain, on the
                   last transfer) ignored
``core_reset``     a core reset in mid-traffic and one in mid-drain; three APB      findings 5, 6,
                   accesses during each reset (``apb_pslverr`` high, read data      7
                   zero, no write); an access in the first ``clk_apb`` cycle after
                   ``busy`` falls; pairs presented from the first edge at which
                   ``busy`` is low; an empty step and a one-pair step after the
                   reset; ``GROUP_EN`` back to 4'b1111 and every group summed;
                   a third reset with every tile frozen on a known pair in each
                   of T0 to T3 and ``stall`` held until ``busy`` falls, then an
                   empty step that must total zero (a pair left valid in lane k
                   adds 2^k to word 0 from T3, 1 from T2, 2 from T1, 3 from T0)
``apb_reset``      an APB reset in mid-traffic after a counter clear, an access in  findings 6, 7
                   the first ``clk_apb`` cycle after it, an APB reset during a
                   drain with an access presented in reset, a read and a write
                   abandoned by resets; totals, counters and ``GROUP_EN`` kept
``model``          the reference model's case in ``tests/cases``, replayed cycle    all rules
                   by cycle; totals, counters and status against the model's
                   expected file
=================  ===============================================================  ==============

Before each reset the bench makes the number of completed APB accesses odd,
so both handshake toggles are 1 and a toggle reset by the wrong domain would
show as an error, a hang or a phantom access. Before the first APB reset the
last access clears a dropped-pair counter, so a phantom repeat of it would
show in that counter. The first core reset arrives while the tiles are
frozen with pairs in every stage, and the freeze lasts until 20 edges after
the reset ends, so the valid and token bits must be cleared by the reset
itself.

3. Review findings
==================

Each serious finding of the design review has a check that fails on the
flawed design that the finding describes. The checks are listed below.

=======  ==============================================================================
Finding  Check that fails on the flawed design
=======  ==============================================================================
1        ``end_of_step``: the command on the last pair's edge and the command alone
         are never drained, so ``busy`` does not fall and the run times out waiting
         for it (every other run ends its steps the same way)
2        ``stalls``: pairs computed against the previous i atom, or lost and added
         twice, give totals that differ from the scoreboard in the directed sweep
3        ``range``: the ``DROP_COUNT`` reads after the stalled step count a held
         pair once for each frozen edge
4        ``products``: a single pair with d = 99030 and f = 25104 shows the product
         minus 2^35 in its words, and about one random product in 250 is wrong;
         the sticky bit at -2^55 plus -1 is checked by the long ``overflow`` run
5        ``core_reset``: the empty step after a reset in mid-traffic totals the old
         words instead of zero
6        ``core_reset``: an access during the core reset completes without
         ``apb_pslverr`` or with stale data, or hangs past 8 cycles;
         ``core_reset`` and ``apb_reset``: a phantom access after a reset of one
         domain changes ``GROUP_EN`` or clears the counter that is read back
7        ``core_reset`` and ``apb_reset``: ``GROUP_EN`` reads back the wrong copy
         after a reset of one domain, and the following step sums the wrong groups
=======  ==============================================================================

4. Reference model
==================

``model/vre_model.py`` is a bit-exact model of sections 2 and 3 of the
block specification. It takes a stream of edges, each with the lane records,
the broadcast and ``stall``, and applies the stall rule, the i atom rule, the
range drop, the group enables, the wrapping 56-bit words with their sticky
bits and the 60-bit totals. It gives the totals with their tags, the
dropped-pair counts and both overflow status registers.

Run as a command, the model writes a random case into ``tests/cases``:

.. code-block:: sh

   python3 model/vre_model.py --seed 1 --steps 5 --out tests/cases

The case holds five steps over about 300 cycles, with pairs on every lane,
random stalls, random records on frozen edges, range edges, force corners,
i atoms beside 0 and 2^24, an empty step and group enables changed between
steps. ``model_case.hex`` has one line for each edge and
``model_expected.hex`` the totals, the counts and the status. Both files
begin with the command that wrote them. The stimulus line is laid out as
below, with lane k of each lane field at the position that the interface
specification gives it.

=============  =====  =========================================================
Bits           Width  Field
=============  =====  =========================================================
1151:0         1152   ``lane_pos``
1919:1152      768    ``lane_force``
1951:1920      32     ``lane_group``
1967:1952      16     ``lane_valid``
2039:1968      72     ``bcast_pos``
2040           1      ``bcast_valid``
2041           1      ``bcast_eos``
2042           1      ``stall``
2043           1      after this edge, wait until ``busy`` has risen and fallen
2044           1      last line of the case
2045           1      write ``GROUP_EN`` during the wait
2051:2048      4      the value written
=============  =====  =========================================================

The expected file has one 72-bit line for each entry: the number of totals,
then each total as {``res_tag``, ``res_data``}, then the 16 counters and
``OVF_WORD`` and ``OVF_TILE``.

The self-test ``model/test_vre_model.py`` runs under pytest
(``python3 -m pytest model``). It checks hand-computed cases: the wrap of the
displacement, the range edges, a product at each sign corner, the words at
plus and minus 2^55 with and without overflow, the stall rule, a pair on the
edge of a new i atom, a disabled group's drop, a command while ``busy`` is
high and the saturating counter. It also regenerates the committed case from
its first line and fails if the files differ.

5. Results
==========

All 12 runs were built by Verilator and run against the RTL, and all pass.
Together they simulate in about 1.9 s. They also pass from flops started at
random values and at all ones, with ``--x-initial unique``. The measured
figures are below.

=============================  =======
Figure                         Value
=============================  =======
``lanes``                      16
``pairs_per_cycle``            16.000
``cycles`` (workload)          1170
``stall_to_freeze_cycles``     2
``stall_release_cycles``       2
first total after its command  13 edges
=============================  =======

The sign-off command's coverage and mutant checks were run on the same runs,
with the results below.

===========================  ======================================================
Check                        Result
===========================  ======================================================
lines of the RTL             187 of 187 covered
branches of the RTL          44 of 44 covered
mutants, all modules         30 of 30 caught
mutants, control logic       20 of 20 caught; the one survivor of the first
                             draw (the lost reset of a tile's T3 valid bit) is
                             caught by the third reset of ``core_reset``, which
                             holds a pair in T3 under stall through the reset
===========================  ======================================================

The tile's own sign-off run draws mutants from the tile's RTL alone. On the
top's bench it caught 30 of 30 and 19 of 20 (run 5 of the tile). The
survivor held a value at 0 in the reset branch of the sticky bit of word
13, which shows only after an overflow of word 13, and that takes 2^23
pairs on one lane. The tile's own testbench (section 7) overflows every
word and then resets the tile, and with it the tile's draw caught 30 of 30
and 20 of 20 (top run 9's tile sign-off). Its ``overflow +group=2`` run
kills the survivor at the first drain, because the mutant can never set
the sticky bit of word 13. In the release run (top run 10) the tile's
whole run again caught 20 of 20 with its own testbench, and its release
bars, which count only the top's bench, 30 of 30 and 19 of 20 with the
same survivor. The top's release bars caught 30 of 30 and 20 of 20.

The long ``overflow`` run (section 6) passes, with ``OVF_WORD`` reading
0x040040 and ``OVF_TILE`` 0x0202, in 8,393,100 edges and about 16 minutes.

6. Limits
=========

A word can gain at most 2^32 a pair, so reaching 2^55 takes 2^23 pairs on
one lane. The ``overflow`` run in sign-off uses 1,024 pairs a lane and checks
that no status bit is set and that writes of 1 clear nothing else. The same
run with ``+overflow_pairs=8388608`` drives lane 0 to 2^55 - 1, lane 1 to
2^55, lane 8 to exactly -2^55 and lane 9 to -2^55 - 1, so words 6 and 18 and
tiles 1 and 9 must report overflow and words 0 and 12 must not. It takes 10
to 16 minutes and is run outside sign-off.

A pair taken at the first edge at which ``busy`` is low after a core reset
uses an undefined i atom (block specification, section 3.3), so its products
are not known. The run ``core_reset`` presents two pairs on lane 3 on that
edge and the next, after the second reset, with equal positions and opposite
forces. They cancel only if both are taken, and lane 3 must then count 0 or 2
drops.

The following rules are not checked at the pins, because a counter needs
2^32 drops to saturate and an APB write cannot be placed on a chosen core
edge. The unit testbench of the status registers (section 7) checks them
at the ports of ``vre_status``:

- The counter saturation at 2^32 - 1.
- A drop on the same edge as its counter's clear, and an overflow on the
  same edge as its status clear.

``scan_out`` is not checked in functional mode, which the specifications do
not define.

7. Unit and tile testbenches
============================

Two testbenches drive a single module at its own ports, for rules that the
top's bench cannot reach in its time. Both are listed below.

===================  ==============================  =========================================
Testbench            Run by                          Checks
===================  ==============================  =========================================
``vre_tile_tb``      the tile's sign-off run, as an  one tile at its pins, drain bus and drop
                     extra bench, in its mutant      pulse checked on every edge against a
                     check                           model of the block specification's
                                                     sections 2 and 3
``vre_status_tb``    ``make unit-bench``, in         the status registers at the ports of
                     continuous integration          ``vre_status``, every register read back
                                                     against a model of the interface
                                                     specification's section 4.2
===================  ==============================  =========================================

The run ``pipeline`` of ``vre_tile_tb`` covers product corners, range
edges, pairs discarded during a drain, stalls that freeze the end-of-step
token in each of T0 to T3, and resets under stall and in mid-drain. Each
run ``overflow +group=G`` drives the six words of group G past +2^55 or
below -2^55 in about 8.4 M pairs and checks the drained words and overflow
bits bit for bit. It then drives them past the range again, resets the tile
in mid-step, and checks that the next step, whose first pairs arrive on the
first edge after the reset, drains 24 zero words with no overflow bit. Each
overflow run takes about two minutes under Verilator, so the tile's mutant
check takes about ten minutes on four threads.

``vre_status_tb`` presents each access as the core port does, the address
held for one edge and ``access`` high for exactly one cycle, and drives
``drop_pulse``, ``tile_ovf`` and the totals on chosen edges. A counter is
preloaded near 2^32 - 1 by writing its register from the bench. The three
cases below were checked on every counter and every status bit, and all
pass (``STATUS UNIT PASS``, 7,334 checks in under a second).

================================================  =====================  =======
Case                                              Expected               Result
================================================  =====================  =======
counter preloaded to 2^32 - 3, then five drops    stays at 2^32 - 1      pass
drop on the edge of its counter's clear           count is 1             pass
overflow on the edge of its ``OVF_WORD`` or       bit stays set          pass
``OVF_TILE`` clear
================================================  =====================  =======

Continuous integration also runs the bench on a copy of the RTL with
``tests/cases/status_counter_wraps.patch``, which lets the counters wrap,
and requires it to fail with a mismatch.

The following are not covered by these testbenches:

- ``vre_tile_tb`` checks no word that ends exactly at 2^55 - 1 or -2^55
  without an overflow bit. The top's long ``overflow`` run covers those.
- Extra benches do not count at a release, so the control mutants stand at
  19 of 20 by the top's bench alone.
- ``vre_status_tb`` runs under Icarus only, with the clock gate's
  behavioural model, and with ``test_enable`` low.

8. Release 1.1
==============

Release 1.1 adds the status register ``LATE_PAIR`` at 0x010 and the
revision field of ``INFO``, which reads 1 (interface specification, sections
4.1 and 4.2). The released testbench is kept as it is. Its release 1.1
version is a patch applied with the RTL change to a copy of both, which
``make eco-source`` builds, and the sign-off runs of release 1.1 build the
bench from that copy. The 12 runs of section 2 are kept, and the new cases
are placed in the runs that already drive the same situations.

8.1 Register model
------------------

The scoreboard keeps a model of ``LATE_PAIR`` beside the other registers.
It sets bit k for each pair that it sees taken on lane k while it expects
``busy`` high after an end-of-step command, with the stall rule of the
block specification, section 3.2, deciding which pairs are taken. The model
is cleared when a core reset begins and by each write of 1, and it is left
alone while ``busy`` is high from a core reset. Every register check of the
bench, including the checks after each step, reads ``LATE_PAIR`` back
against it, so every run ends with the register checked.

A pair presented while ``busy`` is high breaks the dispatch rule of the
block specification, section 3.8, and may be counted in either step or in
none. The bench therefore gives every such pair zero force and a
displacement in range, so it changes no total, no sticky bit and no
dropped-pair counter whichever step takes it. The scoreboard leaves these
pairs out of the totals, and a run fails if the bench presents one that
could change a total. Pairs presented during a core reset also have zero
force.

8.2 Cases at the pins
---------------------

The cases of the interface specification, section 4.2, are listed below
with the run that covers each. Edge e is the edge that takes the command.
Each case uses lanes of its own and is read back before the next one
starts, so a bit set on the wrong lane or on a neighbouring edge shows in
the value read.

=============================================  ===========  ==============  ================
Case                                           Lanes        Expected        Run
=============================================  ===========  ==============  ================
pair on the command's edge                     5, then 8    no bit          ``end_of_step``
                                               and 11
pair at e + 1                                  1, 14        bit set         ``end_of_step``
pairs in the drain at e + 16 and e + 30        7, 10        bit set         ``end_of_step``
pair on the edge of the last transfer, at      3            bit set         ``end_of_step``
which ``busy`` falls
pair of the next step on the edge after        2, 9         no bit          ``end_of_step``
``busy`` falls
pairs on three edges that a stall freezes in   0, 6         no bit          ``end_of_step``
the drain
pairs on the edge before that freeze and on    15, 12       bit set         ``end_of_step``
the edge after it
writes of 0, reads and writes to the other     1, 14        bits kept       ``end_of_step``
registers
write of 1 to one bit, then to all             1, 14        bits cleared    ``end_of_step``
pairs at e + 60 and e + 75, after the drain,   8, 13        bit set, kept   ``backpressure``
with ``res_ready`` low until e + 90                         to the end
core reset in mid-traffic after bits were      4, 11        cleared         ``core_reset``
set, register read next to the ``GROUP_EN``
access of the first ``clk_apb`` cycle after
``busy`` falls
core reset in mid-drain after bits were set    5, 10        cleared         ``core_reset``
at e + 1
pairs on every edge from that reset until      6, 13        no bit          ``core_reset``
``busy`` falls, with ``stall`` low
third core reset after bits were set,          9, 2         cleared         ``core_reset``
register read first in the first ``clk_apb``
cycle after ``busy`` falls
five APB resets, one of them in mid-traffic    3, 12        bits kept       ``apb_reset``
with the register read first in the first
``clk_apb`` cycle after it
four steps back to back, with pairs on every   all          register zero   ``workload``
command's edge and on every edge after
``busy`` falls
0x010 read and written as a mapped address,    none         no error at     ``groups``
0x014 among the unlisted addresses                          0x010
``INFO`` with revision 1                       none         0x00011810      every run
=============================================  ===========  ==============  ================

The run ``groups`` of release 1.0 used 0x010 as an unlisted address and
fails on the release 1.1 RTL, which answers it without ``apb_pslverr``. Its
release 1.1 version uses 0x014 instead.

The bench also checks that the cases ran as placed. ``end_of_step`` fails
unless exactly one late pair was taken on the edge at which ``busy`` fell,
two pairs on the edge after it and six late pairs were presented frozen.
``workload`` fails unless it saw 64 pairs on command edges and 48 on edges
after ``busy`` fell, and ``core_reset`` fails unless pairs were presented
between the end of the reset and the fall of ``busy``.

Four versions of the RTL change with one fault each were run through the 12
runs to confirm that the cases reach the register. The results are below.

==============================================  ===================================
Fault in ``LATE_PAIR``                          Runs that fail
==============================================  ===================================
set while ``busy`` is high from a core reset    ``core_reset``
set by a pair on a frozen edge                  ``end_of_step``
no core reset                                   ``core_reset``
cleared by a write to any register              ``end_of_step``, ``apb_reset``
==============================================  ===================================

A set and a clear on the same edge cannot be placed from the pins, because
an APB write cannot be placed on a chosen core edge. The unit testbench
covers that rule.

8.3 Unit testbench
------------------

The release 1.1 version of ``vre_status_tb`` drives the new ports of
``vre_status`` (``lane_valid``, ``busy``, ``frozen`` and ``tile_reset``)
and models the register as the interface specification, section 4.2, gives
it at those ports. A bit is set when its ``lane_valid`` bit is high with
``busy`` high, ``frozen`` low and ``tile_reset`` low. It is run on the
patched copy by the command below, which takes the RTL and the unit
testbench from the folder given.

.. code-block:: sh

   scripts/unit_bench.sh --source build/eco/source

Its new cases are listed below, and all pass (``STATUS UNIT PASS``, 10,322
checks over 6,024 edges).

=======================  ========================================================
Case                     Checks
=======================  ========================================================
``reset``                ``INFO`` reads 0x00011810 and ``LATE_PAIR`` zero
``unmapped``             0x014 answers unmapped, 0x010 mapped in every read-back
``late_pair``            each lane's bit set on its own, kept by reads and
                         writes of 0, cleared by a write of 1, partial clears,
                         kept by writes to every other address
``late_pair_rule``       the eight combinations of ``busy``, ``frozen`` and
                         ``tile_reset`` with pairs on eight lanes
``late_pair_on_clear``   a set and a clear of the same bit on the same edge
                         leave it set, on each lane, from set and from clear; a
                         clear beside a pair held off by ``frozen`` or
                         ``tile_reset`` wins
``late_pair_random``     600 random edges, writes and reads against the model
``reset_again``          a core reset clears the register, and pairs through
                         the reset and on the ``tile_reset`` edge set nothing
=======================  ========================================================

The script keeps its other forms. With no option it runs the release 1.0
unit testbench on ``rtl/``, and ``--patch`` still applies a patch to the
copy of the RTL, alone or together with ``--source``. A copy of the
patched RTL in which a write of 1 wins over a set on the same edge fails
the release 1.1 unit testbench with 178 mismatches in two cases.

8.4 Results
-----------

The figures below come from the whole sign-off run of the release 1.1
configuration on ECO run 1 (run record "Release 1.1 ECO on the released
top", section 4), on the patched copy of the RTL and the testbench. A run
of only the function checks before the layout gave the same figures, and
so did the release run of release 1.1 (ECO run 2, same record, section 9),
in its whole run and under the release bars.

All 12 runs pass and together simulate in about 2.5 s. The measured
figures of section 5 are unchanged, and the coverage and mutant checks gave
the results below.

===========================  ======================================================
Check                        Result
===========================  ======================================================
lines of the RTL             201 of 201 covered
branches of the RTL          46 of 46 covered
mutants, all modules         30 of 30 caught
mutants, control logic       20 of 20 caught
===========================  ======================================================

The draw of that run placed no mutant in the ``LATE_PAIR`` logic itself, so
the faults of section 8.2 were run by hand to show that the new cases reach
it. They are not among the project's checks. The same whole run passed the
12 runs at gate level on the synthesized and the final netlist (24 of 24).

9. Release 2.0
==============

The 1.2 GHz grade (block specification, section 11) changes no RTL: its
sources are release 1.1's patched copy with the grade's patches, of which
there are none, and it is judged by release 1.1's testbench, unit
testbench and model as they stand (sections 1 to 8). Its throughput
figure is the bench's 16 pairs a cycle at the 833 ps period, 19.208 G
pairs/s.

The figures below come from the release run of release 2.0 (run record
"Top of the 1.2 GHz grade", section 8), from the grade's whole runs and from
``signoff run --release`` on both grade levels.

=================================  ===================================  ===================================
Check                              Tile (``vre_tile_g1200``)            Top (``vre_top_g1200``)
=================================  ===================================  ===================================
bench items                        15 of 15 pass                        16 of 16 pass
runs at gate level                 24 of 24 pass                        24 of 24 pass
lines of the RTL                   73 of 73 covered                     201 of 201 covered
branches of the RTL                12 of 12 covered                     46 of 46 covered
mutants, all modules               30 of 30 caught                      30 of 30 caught
mutants, control logic             20 of 20 in the whole run; 19 of     20 of 20 caught
                                   20 under the release bars
=================================  ===================================  ===================================

Under the release bars the tile's own testbench does not count, and the
tile's control survivor is the one of release 1.0 and 1.1: mutant 107, the
reset branch of ``value_ovf`` in word 13, which shows only after 2^23
pairs on one lane (section 5). Four-state after reset was checked on the
grade's sources (``make g1200-four-state``) and passed.

10. Release 2.1
===============

Release 2.1 (block specification, section 12) changes no RTL and no
stimulus or check of the testbench. Its sources are the grade's with the
stream window: ``stream/stream_tb.patch`` adds to the monitor two display
lines, ``FIGURE stream_from_ns`` at the edge that takes each step's first
pairs and ``FIGURE stream_to_ns`` at the edge that takes its last, which
the power check of release 2.1's levels takes as its window. make applies
the same patch to copies of release 1.0's and of the late-pair sources
for the measurement of the released layouts (``make stream-source``).

The window is checked from the log of the ``workload`` run
(``scripts/stream_window.py``): the last step's window must be one
step's stream, 256 edges that take pairs, a whole number of periods long.
CI runs it on the benches of release 2.1's tops at 833 and 889 ps, and on
a log whose monitor printed no window end, where it must fail. Every edge
in a pair phase takes 16 pairs in the ``workload`` run, or the bench
fails the run (section 2), so the window's all-lane share is 100%.

Release 2.1's own checks add two: ``scripts/check_tile_vias.py`` counts
the top's M5 to M6 vias on every supply strap of every tile and fails on a
strap with none (seen failing in CI on a small top with one strap's vias
left out, ``tests/cases/tile_vias_case.py``), and
``scripts/check_rerouted.py`` compares the nets of release 2.1's top with
release 2.0's and fails on any signal net, and any clock net, with new
routes (seen failing in CI on a clock net routed again,
``tests/cases/rerouted_clock.def``).

On release 2.1's development build the four levels' benches passed with
the window in place (bench 16 of 16 at the tops, coverage 100% of lines
and branches, mutants 30 of 30 and control 20 of 20 at every level), the
window read back as 256 edges over 255 periods at 833 ps (877.566 to
1089.981 ns) and at 889 ps (936.562 to 1163.257 ns), and both own checks
passed: 12 vias on each of the 448 tile straps, and VDD and VSS the only
nets with new routes (run record ``runs/vre_top_pg.rst``, section 6).

11. Release 2.2
===============

Release 2.2 (block specification, section 13) mends the control port's
acknowledge. Its sources are release 2.1's with two patches applied on
top by ``make apb-source``: ``eco/apb_drop_rtl.patch`` on the slave and
``eco/apb_drop_tb.patch`` on the testbench. The test patch adds to the
``apb_reset`` run five reads that the master drops at an APB reset,
driven cycle by cycle at the pins. In the first three the master drops
the read one edge after the pin is first sampled low:

=====================  ==========================================================
``clk_apb`` edge       Pins
=====================  ==========================================================
s                      setup phase of the read
s + 1, s + 2           access phase; ``rst_apb_n`` falls after s + 2
s + 3                  access phase, ``rst_apb_n`` first sampled low
s + 4                  the read dropped; setup phase of a write of ``GROUP_EN``,
                       or no access
s + 5 on               access phase of the write, held over the reset, which
                       ends after s + 8
=====================  ==========================================================

The reads are of ``LATE_PAIR`` and ``INFO``, each followed by a write
(0xA, then 0x5), and of tile 10's ``DROP_COUNT``, followed by no access.
In the last two, of ``LATE_PAIR`` and ``INFO`` again with writes of 0x3
and 0xC, the master drops the read as the pin falls, so the write's setup
phase is at s + 3 and its access phase at s + 4. The dropped read's
acknowledge reaches the slave at s + 4, one edge before the slave's reset
acts: in the first cases it meets the write's setup phase, in the last
two its access phase, which only the owner flop keeps from completing the
write. Without those two, the mutant that holds the owner at 1 survived
both sign-off runs of the new layout's first build.
The test fails the run when the write completes while ``rst_apb_n`` is
low, when it completes with ``apb_prdata`` or ``apb_pslverr`` other than
zero, or when it has not completed 64 cycles after its setup phase, and
it reads ``GROUP_EN`` and ``INFO`` back after each case. The monitor of
section 1 fails ``apb_pready`` high outside an access phase, which the
idle case meets if the dropped read's acknowledge raises it.

On release 2.1's slave the test fails as the defect predicts: the first
write completes at s + 5 with ``LATE_PAIR``'s value 0x00001008, the
second with ``INFO``'s 0x00011810, ``GROUP_EN`` then reads 0xF, and the
idle case raises ``apb_pready`` with ``apb_psel`` low. CI builds that
bench on release 2.1's RTL and requires the failure
(``apb_drop_unmended``). On the mended slave the bench's 11 runs other
than the model replay passed at 833 and 889 ps with two seeds each, built
with Verilator outside sign-off, and release 2.2's levels' benches run
the test in every sign-off run.

The case that section 13.1 of the block specification leaves open, a
master that drops an access at the edge at which its ``apb_pready`` is
sampled, is not driven: the monitor would fail it, since ``apb_pready``
is high in the cycle after the drop, although nothing completes on it.
