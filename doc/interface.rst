Jet-core cluster trigger: interface
===================================

This document specifies what is seen at the ports and registers of ``jet_trigger`` and of its partition ``jet_finder``,
fully enough to verify the design from it. Cycle numbers count rising edges of ``clk``. A signal "sampled at edge t" is
the value captured by the rising edge t.

Top-level ports
---------------

Lane k of a bus occupies bits [w(k+1)-1 : wk], where w is the bus width per lane.

=================  ====  =====  ========  ====================================================================
Port               Dir   Width  Clock     Meaning
=================  ====  =====  ========  ====================================================================
``lane_tower``     in    768    clk       tower e of lane k (phi column k) at bits 48k+3e+2 to 48k+3e
``lane_valid``     in    16     clk       lane k carries data; a lane with valid low reads as zeros
``lane_sector``    in    16     clk       half-barrel of lane k's grid
``lane_crossing``  in    192    clk       12-bit crossing number of lane k at [12k+11:12k]
``cand_sum``       out   48     clk       candidate i's window sum at [6i+5:6i], i = 0 is the best
``cand_position``  out   64     clk       candidate i's position {phi[3:0], eta[3:0]} at [8i+7:8i]
``cand_valid``     out   1      clk       the list belongs to a valid grid
``cand_sector``    out   1      clk       the list's sector
``cand_crossing``  out   12     clk       the list's crossing number
``trig_accept``    in    1      clk       trigger accept, one pulse names one crossing
``ro_data``        out   64     clk       readout word
``ro_valid``       out   1      clk       ``ro_data`` holds a word
``ro_last``        out   1      clk       the word is the fourth and last of its crossing
``ro_ready``       in    1      clk       the receiver takes the word
``s_axi_*``        both  \-     axi_clk   AXI4-Lite slave, 12-bit addresses, 32-bit data
``axi_phase``      out   1      clk       high in each ``clk`` cycle that ends on a rising edge of ``axi_clk``
``clk``            in    1      \-        core clock, 80.16 MHz
``rst_n``          in    1      async     core reset, active low
``axi_rst_n``      in    1      async     AXI reset, active low
``scan_clk``       in    1      \-        scan shift clock, 20 MHz
``scan_en``        in    1      scan_clk  scan shift enable
``test_mode``      in    1      static    selects ``scan_clk`` and bypasses the reset synchronizers
``scan_in``        in    20     scan_clk  chain inputs; chains 4k to 4k+3 in partition k, 16 to 19 in the top
``scan_out``       out   20     scan_clk  chain outputs
``mbist_start``    in    1      async     a rising edge starts MBIST
``mbist_done``     out   1      clk       MBIST has finished; high until the next start or ``rst_n``
``mbist_fail``     out   6      clk       fail bit of each macro, valid with ``mbist_done``
=================  ====  =====  ========  ====================================================================

The AXI4-Lite slave ports are ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``. The protection bits are ignored.

Grid input
----------

Every lane port is registered at every edge. The grid sampled at edge 0 is processed as follows.

* The grid is valid when at least one lane is valid and the core is out of reset.
* The grid's sector and crossing are those of the lowest-numbered valid lane, or zero when no lane is valid.
* A valid lane whose sector or crossing differs from the grid's is an alignment error. The grid is still processed, and
  the counter ``ALIGNMENT_ERRORS`` counts each grid that has at least one such lane.
* A lane whose valid is low reads as zero towers.
* The mask of the grid's sector is applied. A masked tower reads zero. Tower (phi, eta) is mask bit 16 phi + eta.

Candidate output
----------------

The list of the grid sampled at edge 0 is driven on the ``cand_`` ports from edge 17 until edge 18. The ports change on
every edge, carrying one list per cycle, and are never stalled.

* The candidates are the best eight of the grid's candidates by sort key {sum, inverted position}, in descending order,
  so a tie on sum goes to the lower position. Fewer than eight candidates leave the last entries all zeros.
* ``cand_valid``, ``cand_sector`` and ``cand_crossing`` are the grid's valid, sector and crossing. An invalid grid gives an
  invalid list of empty candidates.
* The candidate rule (window sums, fixed-offset local maxima with phi modulo 16, the seed threshold of the partition that
  holds the position, one candidate per 2x2 block and, below ``CANDIDATES`` = 16, the better of blocks 2j and 2j+1, so
  that with the delivered 8 a grid can lose a maximum that is among its best eight) is given in the specification,
  section Function. Positions in columns
  4k to 4k+3 use the threshold of partition k.

A configuration write reaches the candidate path within a few cycles of its handshake edge H. Grids sampled before edge
H-4 see the old value and grids sampled after edge H+2 the new one. A grid sampled in between may see either value of
that word, but never a mix within one word. The thresholds act at edge 6 of the pipeline and the masks at edge 1, which
is why the window starts before the handshake.

Latency buffer entry
--------------------

Each list is written into the latency buffer as a 128-bit entry. The same layout is read out.

==========  ====================================================================
Bits        Field
==========  ====================================================================
14i+13:14i  candidate i (i = 0 to 7): sum at 14i+13:14i+8, position at 14i+7:14i
123:112     crossing
124         sector
125         valid
127:126     zero
==========  ====================================================================

Accept and readout
------------------

A ``trig_accept`` sampled high at edge t selects the grid sampled at edge t - L, where L is ``ACCEPT_LATENCY``. The
selected grid and the other sector of its crossing are a pair of neighbouring entries. The pair's base is the selected
entry when its sector bit is 0, and the entry before it otherwise. The crossing is read out as four words: the base
entry's bits 63:0 and 127:64, then the next entry's bits 63:0 and 127:64. ``ro_last`` is high on the fourth word.

Each accept is decided in the cycle after it is sampled, by the first rule that applies.

=  ===================================================================  =======================================
#  Condition                                                            Outcome
=  ===================================================================  =======================================
1  the core is in reset                                                 ignored, not counted
2  MBIST is running or taking over the macros                           dropped, counted in ``ACCEPTS_DROPPED``
3  the pair base equals that of the last accept taken, still buffered   merged into it, not counted
4  the base entry was written before the fill count began               dropped, counted
5  the accept queue holds four accepts, or the reservation exceeds 252  dropped, counted
6  otherwise                                                            taken, counted in ``ACCEPTS_TAKEN``
=  ===================================================================  =======================================

The last taken base counts for rule 3 only until the write pointer reaches that address again, since the address then
holds a newer grid. A crossing is therefore read out once for pulses on either cycle of the crossing or on both. Pulses on consecutive cycles
that name two crossings give two crossings.

Reservation
  The reservation counts the FIFO words that are stored or promised and not yet moved into the output queue. A taken
  accept adds 4, and each word moved from the FIFO into the output queue takes 1 away. An accept is taken only while the
  reservation is at most 252, so the FIFO writer never waits and a queued entry is read well within its 512-cycle life.
  With ``ro_ready`` held low from reset, 64 crossings fill the FIFO and one more fills the output queue, so exactly 65
  accepts are taken and every later one is dropped until words are drained.

Fill count
  The fill count starts at zero after ``rst_n`` with the list of the first grid sampled after the reset, and again at the
  end of MBIST with the first list written after the test. An accept whose base entry was written before the count began
  is dropped. No grid sampled before a reset is therefore read out, nor any entry written before the end of a test.

Accept latency
  ``ACCEPT_LATENCY`` lies in 24 to 500. The lower end leaves the partner entry of a sector-0 grid written before the writer
  reads it. The upper end keeps both entries of a queued accept alive until they are read: an accept waits at most four
  services of four cycles, so its entries are read within 20 cycles, and the older entry is overwritten 512 cycles after
  it is written.

Order
  Crossings are read out in the order of their accepts. Accepts are served at one every four cycles. The first word of
  an accept sampled at edge t can transfer at edge t+11 at the earliest.

``ro_`` handshake
  A word transfers at each edge at which ``ro_valid`` and ``ro_ready`` are both high. Once ``ro_valid`` is high it stays
  high, with ``ro_data`` and ``ro_last`` unchanged, until the word transfers. An output queue of four words ahead of the
  ports lets ``ro_valid`` hold for one word every cycle while the FIFO has words. ``ro_valid`` is low under ``rst_n`` and
  from the end of the kept crossing until the end of MBIST.

MBIST
-----

The controller runs March C- on all six macros in parallel: write 0 ascending, then read 0 and write 1 ascending, read 1
and write 0 ascending, read 0 and write 1 descending, read 1 and write 0 descending, read 0. One operation takes one cycle,
ten operations a word, 5,120 cycles over 512 addresses. The backgrounds are all zeros and all ones. Every read uses both
ports at the same address, and both are compared. The readout macros are deselected, and their compare masked, while the
address is above 255.

Start
  A write of 1 to ``MBIST_CONTROL`` bit 0, or a rising edge at ``mbist_start`` after its two-stage synchronizer.
  ``mbist_start`` must stay high for at least two ``clk`` cycles, and low for at least two before it rises again. A start
  while a test runs, or while the core is in reset, is ignored. With ``rst_n`` rising between edges E-1 and E, a pin
  that is high at edge E+2 is ignored, and one first sampled high at edge E+3 or later starts a test. The start cycle is
  the edge of the AXI write's handshake, or the second edge that samples the pin high.

Hand-over
  From the start cycle, accepts are dropped and counted. Accepts still queued are discarded, and the FIFO writer stops at
  once. The output queue keeps its words up to and including the first fourth word of a crossing that it holds or is
  reading, and drops the rest. If it holds no fourth word, it reads the rest of the crossing that it is sending, at most
  four words in all, which always fit. The macros then pass to the controller, at most 8 cycles after the start, whatever
  ``ro_ready`` does. ``ro_valid`` drains the kept words during the test. Every taken crossing that is not sent whole is
  counted in ``CROSSINGS_DISCARDED``. A crossing of which a word has been offered on ``ro_valid`` before the start cycle
  is kept. Whether a crossing with no word offered yet is kept is free.

End
  The FIFO is emptied, the reservation and the fill count are cleared, the fail bits are set and ``mbist_done`` rises.
  ``mbist_done`` and the fail bits hold until the next start or ``rst_n``. The test takes 5,127 cycles from the start
  cycle to the rise of ``mbist_done``: four cycles of hand-over, 5,120 operations and three cycles for the last compare.
  ``mbist_done`` falls, and the running bit rises, at the edge after the start cycle, and running falls as
  ``mbist_done`` rises. A start whose start cycle is the edge at which ``mbist_done`` rises, or later, begins a new test.

During the test the candidate path keeps working and the ``cand_`` ports carry every list as usual.

======  ========================================
Bit     Macro
======  ========================================
0 to 3  ``u_latency_ram0`` to ``u_latency_ram3``
4       ``u_readout_ram0``
5       ``u_readout_ram1``
======  ========================================

AXI4-Lite
---------

The slave runs on ``axi_clk``. An outside master is clocked on the ``clk`` edges that close the cycles in which
``axi_phase`` is high, which are the rising edges of ``axi_clk``.

* A write is accepted when ``AWVALID`` and ``WVALID`` are both high, with ``AWREADY`` and ``WREADY`` high together for one
  cycle. ``BVALID`` follows in the next cycle and holds until ``BREADY``. One write is outstanding at a time.
* A read is accepted with ``ARREADY``. ``RVALID`` follows in the next cycle and holds until ``RREADY``. One read is
  outstanding at a time.
* A write and a read of one register accepted in the same cycle return the value from before the write.
* Byte strobes apply to each byte of a read-write register.
* A read of an unmapped address returns zero with ``SLVERR``. A write to an unmapped or read-only address is ignored and
  answered with ``SLVERR``.
* Every ready and valid output is low while the AXI reset is asserted.
* Readies for the addresses of ``clk``-domain registers rise only at ``axi_clk`` edges up to edge E+1 of a falling
  ``rst_n``, so every access to them completes by edge E+3, before the core enters reset. They stay low until the core
  reset ends and rise again from the second ``axi_clk`` edge after it. Accesses to other addresses go on.
* The two low address bits and the protection bits are ignored.

Registers
---------

==========  ========================  ======  ======  ====================================================================
Address     Name                      Access  Domain  Fields and reset value
==========  ========================  ======  ======  ====================================================================
0x000       ``ID``                    RO      axi     0x4A455431
0x004       ``ACCEPT_LATENCY``        RW      axi     [8:0] L; writes outside 24 to 500 are clamped to the nearer end; 100
0x008       ``SEED_THRESHOLD``        RW      axi     [5:0] partition 0, [13:8] 1, [21:16] 2, [29:24] 3; 4 each
0x010       ``MBIST_CONTROL``         RW      clk     write bit 0 = 1 starts a test; reads bit 0 = test running
0x014       ``MBIST_STATUS``          RO      clk     [5:0] fail bits, [8] done, [9] running; 0
0x018       ``ACCEPTS_TAKEN``         RO      clk     [15:0] saturating count; 0
0x01C       ``ACCEPTS_DROPPED``       RO      clk     [15:0] saturating count; 0
0x020       ``CROSSINGS_DISCARDED``   RO      clk     [15:0] saturating count; 0
0x024       ``ALIGNMENT_ERRORS``      RO      clk     [15:0] saturating count; 0
0x100 + 4w  ``MASK_SECTOR0`` w = 0-7  RW      axi     bit b masks tower 32w + b in sector 0; 0
0x120 + 4w  ``MASK_SECTOR1`` w = 0-7  RW      axi     bit b masks tower 32w + b in sector 1; 0
==========  ========================  ======  ======  ====================================================================

Unused bits read zero. The ``axi`` registers are reset by ``axi_rst_n``; the ``clk`` registers by ``rst_n``.

* ``ACCEPT_LATENCY`` takes the whole 32-bit word that the byte strobes give when merged with the current value (unused
  bits as zero), clamped to 24 to 500. A write of 600, or of 0xFFFF0000 with strobes 1100, gives 500. A write of 10 gives 24.
* A write to ``MBIST_CONTROL`` starts a test only when strobe 0 is high and data bit 0 is 1. Other writes have no effect
  and answer ``OKAY``.
* A read returns a ``clk`` register's value from the cycle before the read's handshake edge. The accept counters change
  two edges after the accept is sampled. ``ALIGNMENT_ERRORS`` changes two edges after the grid is sampled, and
  ``CROSSINGS_DISCARDED`` two edges after the start cycle.
* A write of ``ACCEPT_LATENCY`` with handshake edge H applies to accepts sampled from edge H+2 on. ``axi_rst_n`` acts on
  every configuration register as a write whose handshake edge is the first ``axi_clk`` edge after edge E+1, E being the
  first edge that samples the pin low.

Resets
------

Both resets are synchronized to ``clk`` by two flip-flops for assertion and release. Below, E is the first edge that
samples a reset pin at its new level.

The core reset passes two more flip-flops. If ``rst_n`` falls between edges E-1 and E, the core enters reset after edge
E+3. Lanes and accepts sampled from edge E+3 on are ignored until the release, and every grid still in the pipeline is
cleared, so the list launched at edge E+3 is invalid and the lists launched after it are also empty. The candidates
of the list launched at edge E+3, and the sector and crossing of all these lists, are free. If ``rst_n`` rises between edges E-1 and E, the core leaves reset after edge E+3. Lanes
and accepts sampled at edge E+4 or later are processed, and those sampled earlier are ignored. The AXI slave sees the
core reset from edge E+1, two edges before the core, so that no access to a ``clk`` register completes while the core is
in reset (section AXI4-Lite).

The AXI reset passes one ``axi_clk`` register. If ``axi_rst_n`` falls between edges E-1 and E, the AXI slave and the
configuration registers are reset after the first ``axi_clk`` edge that follows edge E+1, which is edge E+2 or E+3. A
release takes effect at the same place, and the slave answers from the next ``axi_clk`` edge.

Each reset must last at least 8 ``clk`` cycles. The two may be asserted separately or together.

==============  =========================================  ===========================================
Event           ``rst_n`` alone                            ``axi_rst_n`` alone
==============  =========================================  ===========================================
candidate path  grids invalid, lists empty and invalid     keeps running, default masks and thresholds
accepts         ignored                                    taken with the default accept latency
readout         ``ro_valid`` low; FIFO and queues emptied  continues
MBIST           stopped, results cleared                   continues
AXI slave       configuration registers served; ``clk``    idle, every ready and valid low
                registers not ready
``axi_phase``   keeps toggling                             keeps toggling
==============  =========================================  ===========================================

With both asserted the phase register is cleared and ``axi_phase`` is low. It starts toggling when either reset ends.

Outcomes of colliding requests
------------------------------

==========================================================  ==============================================================
Case                                                        Outcome
==========================================================  ==============================================================
AXI write and read of one register in one cycle             the read returns the old value; the write takes effect
accept for a crossing already queued or in service          merged, read out once, not counted
accept with no room in the FIFO or a full accept queue      dropped and counted
accept during MBIST                                         dropped and counted
accept just after MBIST for a grid buffered before its end  dropped and counted by the fill-count rule
MBIST start in mid-readout                                  kept crossing completed at the receiver's pace, rest discarded
                                                            and counted; the test still ends within 6,000 cycles
MBIST start by register and pin in one cycle                one test
MBIST start during a test                                   ignored
access in the first cycle after ``axi_rst_n`` ends          served normally
access to a ``clk`` register in the first cycle after       served normally
``rst_n`` ends
access to a ``clk`` register as ``rst_n`` falls             completed by edge E+3 and served normally, or held until the
                                                            core reset ends
lanes and accept in the first cycle after ``rst_n`` ends    processed
==========================================================  ==============================================================

Partition ports
---------------

===================  ===  =====  ==============================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==============================================================
``clk``              in   1      ``clk``, or ``scan_clk`` in shift mode
``rst_n``            in   1      synchronized core reset from the top
``grid_tower``       in   384    columns c-2 to c+5 (c = 4k) in order, column j at [48j+47:48j]
``grid_valid``       in   1      the grid is valid
``seed_threshold``   in   6      a candidate's sum must exceed it
``partition_index``  in   2      k, tied in the top; global phi = 4k + local column
``cand_sum``         out  48     candidate i at [6i+5:6i]
``cand_position``    out  64     candidate i at [8i+7:8i], global {phi, eta}
``cand_valid``       out  1      the list belongs to a valid grid
``scan_en``          in   1      scan shift enable
``scan_in``          in   4      chain inputs
``scan_out``         out  4      chain outputs
===================  ===  =====  ==============================================================

The partition registers its inputs at the edge after they are presented (edge 2 of the top) and launches its list nine
edges later (edge 11).
