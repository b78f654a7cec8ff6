Jet-core cluster trigger: scan and BIST
=======================================

The jet-core cluster trigger is tested by full scan and by a memory BIST. Every flip-flop of the top level and of the
four partitions is a scan flop on one of 20 chains, which shift at 20 MHz on ``scan_clk``. The six SRAM macros are not
on the chains. A March C- controller at the top tests them at speed on ``clk``, all six in parallel, through collars that
select each macro's inputs from the function or from the controller. The test pins are on the south edge.

Test pins
---------

=================  ===  =====  =========================================================================================
Port               Dir  Width  Use
=================  ===  =====  =========================================================================================
``scan_clk``       in   1      scan clock, used only with ``test_mode`` high
``scan_en``        in   1      high to shift, low to capture
``test_mode``      in   1      selects ``scan_clk`` for every register, holds every clock gate open and bypasses the
                               reset synchronizers
``scan_in``        in   20     chain inputs, bit n for chain n
``scan_out``       out  20     chain outputs, bit n for chain n
``mbist_start``    in   1      a rising edge starts MBIST, asynchronous, through a two-stage synchronizer on ``clk``
``mbist_done``     out  1      MBIST has finished, high until the next start or ``rst_n``
``mbist_fail``     out  6      fail bit of each macro, valid while ``mbist_done`` is high
=================  ===  =====  =========================================================================================

The values of the test pins, and of the clock and reset pins that the modes need, are given below. Capture is
described with the shift procedure.

=================  =============================  =============================  ==================  ==================
Port               func                           mbist                          shift               capture
=================  =============================  =============================  ==================  ==================
``clk``            80.16 MHz                      80.16 MHz                      low                 low
``rst_n``          high                           high                           high                high
``axi_rst_n``      high                           high                           high                high
``test_mode``      low                            low                            high                high
``scan_en``        low                            low                            high                low
``scan_clk``       low                            low                            20 MHz              one pulse
``scan_in``        ignored                        ignored                        chain data          ignored
``scan_out``       last flop of each chain        last flop of each chain        chain data          last flop of each
                                                                                                     chain
``mbist_start``    low                            rising edge starts a test      low                 low
``mbist_done``     result of the last test        low while running, then high   scan data           scan data
``mbist_fail``     result of the last test        valid with ``mbist_done``      scan data           scan data
=================  =============================  =============================  ==================  ==================

The clock mux at the root is a plain ``sky130_fd_sc_hd__mux2``. To avoid a short pulse on every register,
``test_mode`` must change only while ``clk`` and ``scan_clk`` are both low. In test mode the resets reach the flops
straight from their pins, so both are held high through shift and capture. After scan the register state is arbitrary,
and both resets must be applied, for at least the length that the interface specification gives (section Resets),
before the block returns to func or mbist.

The macros are clocked during shift and capture with whatever their collars pass, and their contents are not kept
through a scan test.

Scan chains
-----------

Chains 4k to 4k+3 lie in partition k (``u_finderk``) and chains 16 to 19 in the top. Each chain is stitched by location
and enters and leaves its partition at the partition's own ``scan_in`` and ``scan_out`` pins. Within a chain the flops of
one clock domain follow each other. Where a chain passes from one domain to the next, a lockup latch
(``sky130_fd_sc_hd__dlxtn``) is placed after the last flop of the first domain. It is open while the clock of that flop
is low and holds the shifted bit for half a cycle against the skew between the two branches of the tree. The
domains are named by their functional clocks. In test mode both run on ``scan_clk``, since the ``axi_clk`` divider and
the configuration words' gates are held open.

The tables below come from the routed netlists of run top-37 (with finder-11). They are written by ``scripts/scan_chains.py``
(``make scan-chains``), which follows each chain from its ``scan_in`` port through the scan data input (SCD) and output
of every flop and lockup latch, into and out of the partitions, to its ``scan_out`` port. At every flop it checks that
the scan enable (SCE) comes from ``scan_en`` without inversion, and it names the clock domain from the clock pin back to
the root. It fails, and leaves the tables as they are, on a missing netlist, a line it cannot parse, a chain that
branches, loops or ends at the wrong port, a domain change without a lockup latch, or a scan flop on no chain. With
``--order FILE`` it also writes every chain's flops in shift order, the flop nearest ``scan_in`` first. A chain marked
inverting delivers its data at ``scan_out`` inverted.

.. include:: scan_chains.rst

Shift and capture
-----------------

A scan test runs entirely on ``scan_clk``, with ``clk`` held low and ``test_mode`` high. Because the reset synchronizers
are bypassed and every clock gate is held open, every register of both levels, including the ``axi_clk`` registers and
the synchronizer stages, takes every rising edge of ``scan_clk``.

1. With ``clk`` and ``scan_clk`` low, set ``rst_n`` and ``axi_rst_n`` high, then ``test_mode`` high.
2. Set ``scan_en`` high.
3. Shift for as many ``scan_clk`` cycles as the longest chain holds flops, as the last table of the chains gives. On a
   shorter chain the first bits shifted in are padding. The bit applied in the first cycle reaches the flop nearest ``scan_out`` of the longest chain.
4. Stop ``scan_clk`` low and set ``scan_en`` low.
5. Capture with one pulse of ``scan_clk``.
6. Set ``scan_en`` high and shift the response out while the next pattern shifts in.

``scan_en`` is held constant in every mode that sign-off times, and its tree of inverters spans the die. It must
change only while ``scan_clk`` is low and at least one ``scan_clk`` period before the next rising edge.

The shift constraints give the scan ports their timing against the mean arrival of ``scan_clk`` at the port registers.

==============  ==============================================================================
Port            Timing in shift mode
==============  ==============================================================================
``scan_in``     changes from 0 to 10.0 ns after a rising edge and is taken at the next one
``scan_out``    changes after a rising edge and is stable from 10.0 ns before the next one
==============  ==============================================================================

Capture is slow, at the shift period, and there is no at-speed capture mode. The ``axi_clk`` divider is held open in
test mode, and a capture pulse clocks the ``axi_clk`` registers together with the ``clk`` registers. No sign-off mode
times capture itself. Its data paths are the functional ones, which func times at the 12.475 ns period of ``clk`` on
the same tree below the clock mux. The paths that ``test_mode`` changes, the reset bypass and the clock gates held open,
are not timed for capture.

MBIST
-----

The controller runs March C- on all six macros at once. One operation takes one ``clk`` cycle. A read reads port 0 and
port 1 at the same address, and both words are compared with the expected background two edges later, when the capture
registers beside the macro hold them. No collar logic sits between a macro's read data and its capture register. The
backgrounds are all zeros (0) and all ones (1).

=======  =============  ===============  ======
Element  Address order  Operations       Cycles
=======  =============  ===============  ======
0        ascending      write 0          512
1        ascending      read 0, write 1  1,024
2        ascending      read 1, write 0  1,024
3        descending     read 0, write 1  1,024
4        descending     read 1, write 0  1,024
5        ascending      read 0           512
=======  =============  ===============  ======

The controller sweeps 512 addresses. The readout macros hold 256 words, and above address 255 they are deselected and
their compare is masked.

=========  ======================  =====================================  =====  ================  =====================
Fail bit   Instance                Macro                                  Words  Addresses tested  Addresses 256 to 511
=========  ======================  =====================================  =====  ================  =====================
0          ``u_latency_ram0``      ``sky130_sram_2kbyte_1rw1r_32x512_8``  512    0 to 511          tested
1          ``u_latency_ram1``      ``sky130_sram_2kbyte_1rw1r_32x512_8``  512    0 to 511          tested
2          ``u_latency_ram2``      ``sky130_sram_2kbyte_1rw1r_32x512_8``  512    0 to 511          tested
3          ``u_latency_ram3``      ``sky130_sram_2kbyte_1rw1r_32x512_8``  512    0 to 511          tested
4          ``u_readout_ram0``      ``sky130_sram_1kbyte_1rw1r_32x256_8``  256    0 to 255          deselected, masked
5          ``u_readout_ram1``      ``sky130_sram_1kbyte_1rw1r_32x256_8``  256    0 to 255          deselected, masked
=========  ======================  =====================================  =====  ================  =====================

Start
  A test starts on a write of 1 to ``MBIST_CONTROL`` bit 0 with write strobe 0 high, or on a rising edge at
  ``mbist_start``. The start cycle is the handshake edge of the write, or the second ``clk`` edge that samples the pin
  high. A start while a test runs or while the core is in reset is ignored. With ``rst_n`` rising between edges E-1 and
  E, a pin that is high at edge E+2 is ignored, and one first sampled high at edge E+3 or later starts a test.
  ``mbist_start`` must stay high for at least two ``clk`` cycles, and low for at least two before it rises again. The pin
  may stay high until ``mbist_done`` rises.
  A start by the register and by the pin in the same cycle gives one test.

Duration
  The interface specification (section MBIST) gives 5,127 ``clk`` cycles from the start cycle to the rise of
  ``mbist_done``, counted as four cycles of hand-over, the operations above and three cycles for the last compare. The
  testbench measures the count in its ``mbist`` run. The requirement is under 6,000 cycles, and a test program that does
  not watch ``mbist_done`` can read the result 6,000 cycles after the start.

Result
  A fail bit is set by any mismatch on either port of its macro and stays set to the end of the test. At the end
  ``mbist_done`` rises with the fail bits valid, and both hold until the next start or ``rst_n``. The same bits are read
  over AXI4-Lite.

Function during the test
  The candidate path keeps running, accepts are dropped and counted, and the readout hands the macros over as the
  interface specification describes (section MBIST). A tester that only runs MBIST leaves the lanes, ``trig_accept``
  and ``ro_ready`` low.

The MBIST registers are in the ``clk`` domain and are reset by ``rst_n``. The AXI4-Lite slave holds their readies low from two
edges before the core enters reset until the core leaves it. The AXI4-Lite master is clocked on the rising edges of ``clk`` that close the cycles in
which ``axi_phase`` is high.

=======  =================  ======  =================================================================  =====
Address  Register           Access  Fields                                                             Reset
=======  =================  ======  =================================================================  =====
0x010    ``MBIST_CONTROL``  RW      write bit 0 = 1 starts a test, read bit 0 = test running           0
0x014    ``MBIST_STATUS``   RO      [5:0] fail bits in the order of ``mbist_fail``, [8] done,          0
                                    [9] running
=======  =================  ======  =================================================================  =====

Status in the release run
-------------------------

Release 1.0 (runs finder-6 and top-20) is not signed off at the top, for antenna and slew misses that this document
does not depend on. Setup and hold are met in shift at every corner, at the top level and flat across both levels. The
lockup latch of chain 16 drives only the scan data input of ``port0_capture[31]`` of latency RAM 0, about 2 mm away.
In func and mbist, where ``scan_en`` is low, its setup is not timed, since the flop's Liberty checks setup at that
input whatever the scan enable (specification, Modes). In shift it is timed at 20 MHz and met.

==============================  ==================  ============================  =========================
Check                           Mode, corner        Result                        From
==============================  ==================  ============================  =========================
hold                            shift, tt and ff    met                           ``signoff``, top level
hold, flat across both levels   shift, ss and ff    met (+0.061 ns at ff)         ``scripts/flat_timing.sh``
setup                           shift, ss           met                           ``signoff``, top level
setup, flat across both levels  shift, ss           met                           ``scripts/flat_timing.sh``
scan shift simulation           unit delay          20 of 20 chains pass          ``make scan-shift``
==============================  ==================  ============================  =========================
