.. ============================================================================
.. interface.rst  Ports, registers and access rules
.. ============================================================================

=========================================
Olavarria-VRE interface specification
=========================================

1. Ports of the block
=====================

The top ``vre_top`` has the ports below, with ``LANES`` = 16. Lane k of a
lane bus occupies the bits given, and every multi-axis field has x in its
low bits. Timing follows section 3 of the block specification.

================  ===================  ===  ==========  ==================================
Port              Width                Dir  Clock       Meaning
================  ===================  ===  ==========  ==================================
``clk_core``      1                    in               core clock, 889 ps (833 ps in 2.0)
``rst_core_n``    1                    in   async       core reset, active low
``lane_valid``    LANES                in   clk_core    bit k: lane k holds a pair
``lane_pos``      72 x LANES           in   clk_core    lane k at 72k+71:72k, 3 x 24 bits
``lane_force``    48 x LANES           in   clk_core    lane k at 48k+47:48k, 3 x 16 bits
``lane_group``    2 x LANES            in   clk_core    lane k at 2k+1:2k
``bcast_valid``   1                    in   clk_core    broadcast command present
``bcast_eos``     1                    in   clk_core    the command is an end of step
``bcast_pos``     72                   in   clk_core    i-atom position, 3 x 24 bits
``stall``         1                    in   clk_core    freeze every lane 2 edges later
``busy``          1                    out  clk_core    end of step or core reset in progress
``res_valid``     1                    out  clk_core    a total is presented
``res_data``      64                   out  clk_core    total, sign-extended
``res_tag``       8                    out  clk_core    step number mod 8, word index
``res_ready``     1                    in   clk_core    the receiver takes the total
``clk_apb``       1                    in               control clock, 100 MHz
``rst_apb_n``     1                    in   async       control port reset, active low
``apb_psel``      1                    in   clk_apb     APB select
``apb_penable``   1                    in   clk_apb     APB access phase
``apb_pwrite``    1                    in   clk_apb     APB write
``apb_paddr``     12                   in   clk_apb     byte address, bits 1:0 ignored
``apb_pwdata``    32                   in   clk_apb     write data
``apb_prdata``    32                   out  clk_apb     read data
``apb_pready``    1                    out  clk_apb     access complete
``apb_pslverr``   1                    out  clk_apb     access failed
``scan_en``       1                    in               scan shift enable
``test_mode``     1                    in               test mode
``scan_in``       4 x LANES + 8        in   test        chain inputs
``scan_out``      4 x LANES + 8        out  test        chain outputs
================  ===================  ===  ==========  ==================================

The outputs are defined on every edge, not only while they are valid.
``res_data`` and ``res_tag`` are undefined from a core reset until the first
total is presented, and afterwards hold the last total presented while
``res_valid`` is low. ``apb_prdata`` and ``apb_pslverr`` are zero except in
the cycle in which ``apb_pready`` is high, and ``apb_prdata`` is zero in that
cycle for a write. ``busy`` follows section 3.8 of the block specification
on every edge.

Chains 4k to 4k + 3 are those of tile k. Chains 4 x LANES to 4 x LANES + 6
are the top's core-domain chains and chain 4 x LANES + 7 its APB-domain
chain. In functional mode ``scan_en`` and ``test_mode`` are held low.

2. Ports of the tile
====================

The tile ``vre_tile`` serves one lane. Every input except the lane record
comes from a register in the top, and every output is a register.

================  =====  ===  ==============================================
Port              Width  Dir  Meaning
================  =====  ===  ==============================================
``clk_core``      1      in   core clock
``rst_core``      1      in   synchronized core reset, active high
``lane_valid``    1      in   the lane holds a pair
``lane_pos``      72     in   j-atom position
``lane_force``    48     in   force
``lane_group``    2      in   group
``bcast_valid``   1      in   broadcast port register: command present
``bcast_eos``     1      in   broadcast port register: end of step
``bcast_pos``     72     in   broadcast port register: i-atom position
``stall``         1      in   top stall port register
``group_en``      4      in   group enables from the control register
``drain_valid``   1      out  a word is on the drain bus
``drain_data``    56     out  the word, in order 0 to 23
``drain_ovf``     1      out  the word's sticky overflow bit
``drop_pulse``    1      out  one pulse for each dropped pair
``scan_en``       1      in   scan shift enable
``test_mode``     1      in   test mode
``scan_in``       4      in   chain inputs
``scan_out``      4      out  chain outputs
================  =====  ===  ==============================================

3. Lane and broadcast protocol
==============================

The rules for taking records, broadcasts and end-of-step commands are in
the block specification, sections 3.2 to 3.8. The cases in which requests
meet on one resource have the outcomes below.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
Pair and i atom taken on the same edge     the pair uses the previous i atom
Two i atoms with no pair between them      later pairs use the second
Pair and end of step on the same edge      the pair belongs to the ending step
Pair presented while ``stall`` applies     not taken, must be presented again
Broadcast presented while ``stall``        not taken, must be presented again
applies
End of step while ``busy`` is high         ignored
Pair taken while ``busy`` is high          not assured to be counted in any step;
                                           from release 1.1 it sets its lane's
                                           ``LATE_PAIR`` bit (section 4.2)
``stall`` held high until ``busy`` falls   the drain never starts; not allowed
``res_ready`` low                          the total waits; the buffer holds a whole step
Record or broadcast during a core reset,   not taken
from the third edge after ``rst_core_n``
is first sampled low
=========================================  =================================================

4. Registers
============

4.1 Register map
----------------

The registers are 32 bits wide at word addresses. Bits not listed read as
zero and ignore writes. An access to an address not listed returns
``apb_pslverr`` high, writes nothing and reads zero.

=======================  ===========  ======  ===========  =============================================
Register                 Address      Access  Reset        Fields
=======================  ===========  ======  ===========  =============================================
``GROUP_EN``             0x000        RW      0x0000000F   3:0 group enables, bit g for group g
``OVF_WORD``             0x004        RW1C    0x00000000   23:0 overflow of total w, bit w
``OVF_TILE``             0x008        RW1C    0x00000000   LANES-1:0 overflow in tile k, bit k
``INFO``                 0x00C        RO      see fields   7:0 LANES, 15:8 words a step (24), 23:16
                                                           revision (1; 0 before release 1.1)
``LATE_PAIR``            0x010        RW1C    0x00000000   LANES-1:0 bit k set when lane k's pair is
                                                           taken while ``busy`` is high after an
                                                           end-of-step command (release 1.1)
``DROP_COUNT`` k         0x100 + 4k   RO, WC  0x00000000   31:0 dropped pairs of tile k, saturating
=======================  ===========  ======  ===========  =============================================

``DROP_COUNT`` k exists for k from 0 to LANES - 1. A write of any value
clears it. A write to ``INFO`` has no effect and returns ``apb_pslverr``
low. ``LATE_PAIR`` and the revision field of ``INFO`` exist from release
1.1. Release 1.0 answers an access to 0x010 with ``apb_pslverr`` high.

A core reset clears ``LATE_PAIR`` like the other registers. An APB reset
alone leaves every register as it is.

4.2 Status update rules
-----------------------

The registers that hardware and the host both change follow the rules
below.

=======================================  ======================================
Case                                     Outcome
=======================================  ======================================
Overflow reported and ``OVF_*`` bit      bit stays set
cleared on the same edge
Drop pulse and ``DROP_COUNT`` write on   count is 1
the same edge
Drop pulse at a count of 2^32 - 1        count stays 2^32 - 1
Drop pulse on the edge that a            the read returns the count before
``DROP_COUNT`` read samples the count    that edge, and the next read the new
                                         count
``GROUP_EN`` written while pairs are     each pair in flight is summed under
in flight                                either the old or the new enables;
                                         write it between steps
``OVF_*`` read during a drain            bits of words not yet drained read
                                         their old values
=======================================  ======================================

``LATE_PAIR`` follows the rules below, from release 1.1. Edge e is the
edge that takes an end-of-step command, and a pair is taken at an edge at
which its ``lane_valid`` bit is high and the lanes are not frozen
(``stall`` high two edges earlier freezes them, block specification,
section 3.2). Bit k is set at edge t when lane k's pair is taken at t and
``busy`` is high at t because of the command taken at edge e, that is for
e < t up to and including the edge at which ``busy`` falls.

=======================================  ======================================
Case                                     Outcome
=======================================  ======================================
Pair taken at edge e, with the command   no bit; the pair belongs to the
                                         ending step
Pair taken at e + 1, during the drain,   bit k set
or after the drain while ``res_ready``
holds the last total
Pair taken on the edge after ``busy``    no bit
has fallen
Pair presented while the lanes are       no bit; the pair is not taken
frozen, ``busy`` high
Pair presented during a core reset or    no bit
while ``busy`` is high from a core
reset
Bit set and cleared by a write of 1 on   bit stays set
the same edge
=======================================  ======================================

4.3 Access timing
-----------------

An access has a setup phase (``apb_psel`` high, ``apb_penable`` low) and an
access phase that lasts until ``apb_pready`` is high. The request is sent
at the first cycle of the access phase. ``apb_pready`` is high for one
cycle when the acknowledge returns, with ``apb_prdata`` and
``apb_pslverr`` valid in that cycle. An acknowledge completes only the
access that sent its request, while the master still presents it, so an
access that follows one dropped at an APB reset sends its own request once
the dropped one's acknowledge has returned. This holds from release 2.2.
In releases 1.0 to 2.1 that acknowledge completes the master's next access
with the dropped access's read data and error, and the next access's own
request is never sent. ``apb_pready`` is sampled high at
most 8 ``clk_apb`` edges after the edge that samples the setup phase, with
``clk_core`` running at its rate.

=======================================  ============================================
Case                                     Outcome
=======================================  ============================================
Access during a core reset               completes, ``apb_pslverr`` high, no
                                         write, read data zero
Access overlapping the start or the end  completes normally or with ``apb_pslverr``
of a core reset                          high; a write that lands before the reset
                                         is cleared by it
Access whose setup phase comes after     completes normally
the edge at which ``busy`` falls
Access in progress when ``rst_apb_n``    if still presented, completes in the two
falls                                    ``clk_apb`` cycles after the pin is first
                                         sampled low, or after the reset ends; if
                                         dropped, abandoned, and its write may or
                                         may not land
Access whose setup phase comes during    ``apb_pready`` stays low until the
an APB reset                             reset ends, then the access completes
Access in the first ``clk_apb`` cycle    completes normally
after an APB reset
=======================================  ============================================

5. Speed grades
===============

Release 2.0 is the 1.2 GHz grade, with ``clk_core`` at 833 ps. It changes
nothing at the ports of the block or of the tile: the names, directions,
widths, protocols, registers, reset behaviour and cycle timing of sections
1 to 4 hold as they stand, and ``INFO`` reads revision 1 in both grades.
The port budgets in picoseconds are those of release 1.x (specification,
section 11.2), and so are the outlines, pin places and pin order.
