Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, a second time later
by the same method, a third time for the scripted clock distribution before its first run, and a fourth time for the
input band's trunk. Each row is a fault that was shown with a concrete case, the fix now in the specification, and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

==  ========  ===========================================================  =============================================================  ======================================
#   Severity  Failing case                                                 Fix                                                            Covered by
==  ========  ===========================================================  =============================================================  ======================================
1   high      An accept of one cycle selected one grid, so a crossing was  An accept names a crossing. Both entries of the pair are read  bench ``accepts``
              read out as one half-barrel, chosen by the cycle parity.     out as four words, and a second pulse for it is merged.
2   high      The AXI clock phase was not defined at the boundary, and a   The reset synchronizers and the phase register run on          bench ``phase``; four-state simulation
              phase register released on ``axi_clk`` never started.        ``clk``, and ``axi_phase`` is driven out.
3   high      A 100 um input band has about 200 usable vertical tracks     The input band is 430 um wide, sized from its tracks, and the  top global route without overflow
              for 384 halo wires at each partition boundary.               tower mask words stand beside their lanes.                     (run top-7)
4   high      The SRAM column with 40 um channels around every macro was   Shared 60 um channels, a 100 um output corridor, and a die     floorplan check in CI
              about 3,020 um tall against a 2,800 um die.                  height set by the stack.
5   high      126 candidate pins and registers did not fit an 80 um        Candidate pins spread over about 250 um of the east edge,      floorplan check; placement density
              corridor.                                                    registers in the east strip and the corridor.                  at the corridor
6   high      The stock tree clocked the SRAMs 1.5 ns before the flops     Scripted trunk with a tap per region, SRAM clock pins hung     flat insertion and skew check; flat
              and the partitions 0.8 ns after, beyond the skew limit.      on the register tree, partitions balanced by their views.      hold at ff
7   high      After ``rst_n``, an accept within L cycles read entries not  A fill count cleared by ``rst_n`` and by MBIST; older          bench ``accepts``
              written since the release.                                   entries are dropped and counted.
8   high      The FIFO space check ignored queued accepts, so unread       Words are reserved when an accept is taken.                    bench ``accepts``
              words were overwritten or the writer stalled.
9   medium    A plateau round the whole phi ring gave no maximum.          Superseded by second review case 1: a ring plateau has no      bench ``datapath`` (plateau case)
                                                                           maximum by rule, and every other plateau has one.
10  medium    An MBIST start in mid-readout dropped ``ro_valid`` before    The crossing in progress is kept and completed, the rest is    bench ``readout``
              its handshake and lost FIFO entries uncounted.               discarded and counted.
11  medium    The AXI slave accepted accesses to ``clk`` registers under   Readies for those addresses rise only while the core reset's   bench ``axi`` and ``resets``
              ``rst_n``, so an MBIST start was lost.                       synchronizer output is high, two edges before the core enters
                                                                           reset, and stay low until the core leaves it.
12  medium    One address counter aliased the 256-word macros and failed   Each collar masks its compare and deselects its macro above    bench ``mbist`` and ``mbist_fault``
              good macros.                                                 its range.
13  medium    The macros' clock, select and address pins on the west and   Pin edges listed per macro, the west channel and east strip    top global route without overflow
              east edges faced channels kept empty.                        kept for their routing.                                        (run top-7)
14  medium    One tower mask served both half-barrels.                     Masks per sector, selected by the grid's sector.               bench ``datapath`` (masks case)
==  ========  ===========================================================  =============================================================  ======================================

Second review
-------------

=  ========  ===========================================================  =============================================================  =====================================
#  Severity  Failing case                                                 Fix                                                            Covered by
=  ========  ===========================================================  =============================================================  =====================================
1  high      A single hit at phi 15, eta 5 gave maxima at (14, 4) and     Fixed offsets in every column with phi modulo 16: strict       bench ``datapath`` (seam case); model
             (0, 4), because position order treated the seam as a         against phi-1 and eta-1, loose against phi+1 and eta+1.        self-test
             lower boundary. A duplicate can push a real jet out.
2  high      An asynchronous reset assertion changed the accept latency,  Both resets are synchronized to ``clk`` for assertion as       bench ``resets``; flat timing of the
             masks and AXI readies while the other domain sampled them.   well as release, and the paths from the synchronizers are      synchronizer outputs through clear
                                                                          timed, through the clear arcs too.                             pins (``reset_clear``)
3  high      With ``ro_ready`` low, MBIST waited for the output queue to  The queue keeps only the crossing in progress, the macros are  bench ``readout``
             drain and could run past 6,000 cycles or never end.          handed over within 8 cycles, and the queue drains during the
                                                                          test.
4  medium    Asserting ``axi_rst_n`` stopped the phase register, and so   The phase register is cleared only while both resets are       bench ``phase``
             the clock of an outside AXI master on ``axi_phase``.         asserted.
=  ========  ===========================================================  =============================================================  =====================================

A fifth case of the second review held that the lane and candidate budgets lose the clock insertion delay. It does not
apply here, because every port budget counts from the mean clock arrival at the port registers (specification, section
Clock tree), and those registers are held within 300 ps of that mean.

Third review: clock distribution
--------------------------------

The reader had the requirements and the specification only, and worked the Clock tree section's cases at ss and ff.

=  ========  ===========================================================  =============================================================  =====================================
#  Severity  Failing case                                                 Fix                                                            Covered by
=  ========  ===========================================================  =============================================================  =====================================
1  high      Read as written, the phase register stayed on the root net,  Every ``clk`` register joins a tap, the phase register         flat insertion and skew check
             4.8 ns earlier than the leaves; balancing it ahead of the    included; the root net drives only the trunk and the divider,
             mux delays every leaf.                                       so it is never a leaf group (specification, Clock tree).
2  high      The ``axi_phase`` register clocked at the root left the      As for case 1: the register is on a balanced tap and its       sign-off port budgets and port
             port 4.7 ns off the port registers' mean arrival.            output budget counts from the mean arrival.                    skew (``clocks``)
3  medium    A mask word gate driving 32 registers and about 400 um of    A tree below each gate; the gated branches are early enough    sign-off ``electrical`` slew at ss
             wire directly gives 0.61 to 0.76 ns of slew at ss.           to take a level of buffers.
4  medium    The partition's input budgets have a minimum delay of zero   None yet. The partition's budgets stay as signed off (run      flat hold at ss and ff; open
             against its own 1.58 to 1.74 ns tree, so its hold repair     finder-5, 369 hold buffers in all). Hold windows in the
             pads every input for a race that the balanced top cannot     budgets are listed as open work.
             produce.
5  medium    The target could move with the latest group and grow each    The target is fixed before the first round, a cell is added    clock script's report of the groups
             round, and a 0.16 ns shortfall would take a 0.24 ns cell.    only where its delay does not exceed the shortfall, and a
                                                                          later group is left and reported.
=  ========  ===========================================================  =============================================================  =====================================

A sixth case held that a reset of both domains could stop ``axi_clk`` before the ``axi_clk`` registers took the reset.
It does not apply, because the divider gate is held open while the phase register is cleared (specification, section
Clocks). Bench ``resets`` applies both resets at their minimum length from random states and then checks the
configuration defaults, and bench ``phase`` releases both resets at either phase. The spine's stage delays and slews, the partition pin arrivals, the half-cycle
SRAM read, the gate enables after the gates move, and the spread between ss and ff held when recomputed.

Fourth review: input band trunk
-------------------------------

After run top-9 the input band's taps were moved off the merge band's hubs, whose legs across the partition column
had 0.86 ns of slew at the taps. The first form of the change gave the band a trunk of its own from the first trunk
buffer. The reader had the requirements and the specification only, and modelled the trunk in OpenSTA with the
kit's Liberty at ss and ff and the kit's wire resistance and capacitance.

=  ========  ===========================================================  =============================================================  =====================================
#  Severity  Failing case                                                 Fix                                                            Covered by
=  ========  ===========================================================  =============================================================  =====================================
1  high      Paths from the input band into the partitions shared only    The trunk runs up the input band to the middle of the die,     flat setup and hold at ss and ff
             the mux and the first trunk buffer, so the 5% OCV term on    and both the band's hubs and the leg to the merge band's
             them rose from 0.23 to 0.37 ns at ss.                        hubs start there (specification, Clock tree).
2  medium    With the band's buffer at the middle of the band, the first  As for case 1: every trunk buffer drives one leg of at most    flat insertion and skew check
             trunk buffer drove 2.3 mm of wire at 0.58 ns of slew, and    0.75 mm, and every tap is seven stages from the pin.
             every partition, merge band and SRAM arrival rose by
             0.39 ns.
3  medium    Hold at ff on the grid fan-out into the partitions (0.205    The shared trunk of case 1. Hold is repaired in the flow at    flat hold at ff
             ns in run top-9) loses the OCV credit and the balancing      ff with the tree in its final form.
             remainder on the launch side.
4  low       With no delay cell under 0.30 ns, a group can be left up     A cell may pass the target by up to 0.1 ns, so a group is      sign-off port register skew
             to 0.29 ns early, and most port registers (the lanes) sit    left at most 0.2 ns early (run top-30). The sign-off check     (``clocks``), flat skew check
             in one column.                                               measures the rest.
=  ========  ===========================================================  =============================================================  =====================================
