Jet-core cluster trigger: specification
=======================================

The jet-core cluster trigger finds jet cores in the fast-OR occupancy grid of the pixel detector. The grid has 16 phi
columns by 16 eta towers, each tower a 3-bit count. One grid arrives on every cycle of the 80.16 MHz core clock, the two
half-barrels (sectors) of one bunch crossing on consecutive cycles. Four copies of one hardened partition each search a
quarter of the grid in phi. The top level masks the grid, feeds the partitions, merges their sorted lists into the best
eight candidates and drives them out on the east edge 17 cycles after the lanes are sampled. Every list is also written
into a latency buffer, from which a trigger accept copies both sectors of a crossing into a readout FIFO.

The ports, registers and every behaviour seen at them are given in the interface specification. This document gives the
structure, the pipeline, the clocks, resets and modes, the floorplan and the derived budgets.

Levels
------

=========  ===============  ==============================  ==================  ========================
Level      Module           Instances                       Modes               Sign-off configuration
=========  ===============  ==============================  ==================  ========================
top        ``jet_trigger``  one                             func, mbist, shift  signoff/jet_trigger.toml
partition  ``jet_finder``   ``u_finder0`` to ``u_finder3``  func, shift         signoff/jet_finder.toml
=========  ===============  ==============================  ==================  ========================

Partition k searches phi columns 4k to 4k+3 and receives two halo columns on each side, wrapping in phi. The partition
holds no memory, so its functional mode also serves the at-speed MBIST mode of the top.

Function
--------

Tower and window
  A tower outside eta 0 to 15 reads zero. The window sum at (phi, eta) is the sum of the nine towers around it, with phi
  taken modulo 16. It is 6 bits wide and at most 63.

Local maximum
  A position is a local maximum when its window sum is strictly greater than the sums at (phi-1, eta-1), (phi-1, eta),
  (phi-1, eta+1) and (phi, eta-1), and greater than or equal to the sums at (phi+1, eta-1), (phi+1, eta), (phi+1, eta+1)
  and (phi, eta+1). The offsets are the same in every column, with phi modulo 16. A neighbour position outside eta 0 to
  15 has window sum zero. Each pair of neighbours is therefore
  compared strictly from one side and loosely from the other, so two neighbours are never both maxima. A plateau that runs
  round the whole phi ring has no maximum, and a saturated grid gives no candidate.

Candidate
  A local maximum whose window sum is greater than the seed threshold of its partition. A candidate is a 6-bit sum and an
  8-bit position {phi[3:0], eta[3:0]}. An empty candidate is all zeros. The sort key is {sum, inverted position}, so every
  order is total and the lower position wins a tie on sum.

Block pick
  The 64 positions of a partition form 16 blocks of 2x2 positions. Block b = 8 pb + m covers the partition's local
  columns 2pb and 2pb+1 and eta 2m and 2m+1. All four positions of a block are neighbours, so a block holds at most one
  candidate, and the pick is a plain selection.

Sort and merge
  Each partition sorts its candidates by key and forwards the best eight. The top merges the four lists into the best
  eight of the whole grid.

Sizing
  ``CANDIDATES`` in the package ``jet_pkg`` sets how many candidates each partition sorts, 8 to 16. Below 16, blocks 2j and
  2j+1 are reduced to the one with the larger key for j from 0 to 15 - ``CANDIDATES``, before the sort. The network is
  then padded with empty candidates to 16 entries, which synthesis removes.

Pipeline
--------

Latency is counted in ``clk`` edges, from the edge that samples a grid at the lane ports (edge 0) to the edge that
launches its list at the ``cand_`` ports.

=======  ===============  =====================================================================
Edge     Where            Stage
=======  ===============  =====================================================================
0        input band       lane registers at the pins, the grid's sector from the lowest valid lane
1        input band       masking by the grid's sector, lane alignment check, masked grid
2        partition        input registers at the west pins
3        partition        phi sums over three columns, 6 columns by 16 eta, 5 bits
4        partition        3x3 window sums, 6 columns by 16 eta, 6 bits
5        partition        eight neighbour compares at each of 64 positions
6        partition        maxima over threshold, one candidate per 2x2 block
7 to 11  partition        bitonic sort of 16, two compare-swap layers a stage, best eight at 11
12       merge band       partition lists captured beside each partition
13, 14   merge band       merge of (P0, P1) and of (P2, P3), best eight each
15, 16   merge band       final merge
17       output corridor  candidate registers, latency buffer write data
=======  ===============  =====================================================================

A merge of two sorted lists of eight reverses one list and takes the elementwise maximum, which leaves a bitonic
sequence of eight, and sorts it with three layers of compare-swaps. The four layers fit two stages.

The latency is 17 edges of the 19 allowed. The two spare edges are kept for a fan-out or merge stage that placed timing
may ask for. The throughput is one grid and one list per cycle, with no stall anywhere in the candidate path.

Memories
--------

===========================  =====================================  =======================  =================================
Instances                    Macro                                  Use                      Ports
===========================  =====================================  =======================  =================================
``u_latency_ram0`` to ``3``  ``sky130_sram_2kbyte_1rw1r_32x512_8``  latency buffer, 128-bit  port 0 writes every cycle, port 1
                                                                    entry, 512 entries       reads for accepts
``u_readout_ram0``, ``1``    ``sky130_sram_1kbyte_1rw1r_32x256_8``  readout FIFO, 64-bit     port 0 writes, port 1 reads
                                                                    word, 256 words
===========================  =====================================  =======================  =================================

The macros register their inputs on the rising edge, write at the falling edge and give read data after the falling
edge. Each read port feeds a capture register beside the macro with no logic between, because the read path has only the
half cycle after the falling edge. Every macro sits behind a wrapper that holds its collar: the muxes that select the
macro's inputs from the function or from the MBIST controller, the register that selects between them, the capture
registers, which both read, and the MBIST compare of both ports with its own registers. The controller sets and
clears the six select registers together, so that each select drives only its own macro's muxes. The kit's Liberty for these macros is typical only, so their timing
carries a 10% derate and every figure that rests on them is an estimate.

The latency buffer keeps each list for 512 cycles. A sector history of 512 bits, written beside each entry, gives the
sector of any buffered grid without a macro read, so an accept finds its crossing's pair of entries at once.

The four latency macros stand along the 2.5 mm SRAM column, and their pins need 1.0 ns of setup margin, so their read
address and read enable come from registers through the collar mux alone. The FIFO writer loads these registers from
its state of the following cycle and the accept queue's next head, so the reads fall in the same cycles as they would
with a combinational address. The enable cannot see a test start in its own cycle, so one read may still be issued in
that cycle. The writer discards its data.

Clocks
------

============  =====================================================  =========  ===========
Clock         Source                                                 Period     Modes
============  =====================================================  =========  ===========
``clk``       port ``clk`` at the southwest corner                   12.475 ns  func, mbist
``axi_clk``   clock gate at the root, ``clk`` divided by two         24.95 ns   func, mbist
``scan_clk``  port ``scan_clk``; at the partition, its port ``clk``  50 ns      shift
============  =====================================================  =========  ===========

The clock root sits at the southwest corner. A clock mux wrapper selects ``scan_clk`` while ``test_mode`` is high. A phase
register on the muxed clock toggles every cycle and enables a clock gate (``sky130_fd_sc_hd__sdlclkp`` behind a wrapper),
whose output is ``axi_clk``. The rising edges of ``axi_clk`` therefore coincide with every second rising edge of ``clk``,
and the two clocks are timed as one family. In test mode the gate's test enable holds it open. A copy of the phase register
drives ``axi_phase`` to the north edge, so the integrator clocks the AXI master on the same edges.

The phase register is cleared only while both resets are asserted, so a reset of one domain alone never disturbs the
phase on which the outside AXI master runs. While it is cleared the gate is held open, so the ``axi_clk`` registers
receive clock edges, and take their reset, during a reset of both domains.

Resets
------

=============  ===========  =====================================================================================
Reset          Domain       Clears
=============  ===========  =====================================================================================
``rst_n``      ``clk``      pipeline valids, latency buffer write pointer and fill count, accept queue, FIFO
                            pointers and reservation, output queue, MBIST controller and results, status counters
``axi_rst_n``  ``axi_clk``  the AXI4-Lite slave and the configuration registers, to their defaults
=============  ===========  =====================================================================================

Both resets are synchronized to ``clk`` for assertion and for release by two flip-flops. Synchronizing the assertion too
keeps each reset from changing, at an arbitrary moment, registers that the other domain samples (the accept latency,
masks and thresholds read by the core, and the AXI readies that depend on the core reset). The core reset then passes
two more flip-flops. The AXI slave takes the synchronizer output itself, so it stops raising readies for ``clk``
registers two edges before the core enters reset, and every access whose ready has risen completes while the core
still runs. The AXI reset passes one ``axi_clk`` register without a clear, so the slave and the configuration
registers change at an ``axi_clk`` edge. The interface specification gives the edges.

All paths from the synchronizer outputs are timed as ordinary synchronous paths: into data pins, into clear pins
(recovery and removal), and on through the clear-to-output arcs of the registers that they reset to every register and
port that samples those. OpenSTA leaves these arcs out by default, so both levels' constraints enable them. The flat
timing reports them apart, at ss and ff. A path from a reset through one register's clear into the data input of another
register that the same reset clears is false, because the second register is held by its own clear while the reset is
asserted, and the top's constraints say so. That rests on the assertion reaching every clear pin before the next edge of
its register's clock, which the flat timing checks at ss. Paths into registers of the other domain, registers without a
reset, the macros and the ports stay timed. The latency buffer's write pointer, the collars' select registers and the
readout queue's head are cleared at the first ``clk`` edge of the core reset instead, because paths from the
assertion through their clears took most of a cycle into the macros or to the ``ro_data`` pins. ``ro_valid`` falls
with the reset itself, so the head's later clear changes nothing that a receiver takes. The merge tree's list valid
(``cand_valid``) is cleared at a clock edge as well, from the reset stage one edge ahead of the core reset, so it falls
at the edge where the core enters reset and the list launched there stays invalid. Cleared from the assertion, it
started paths into the latency buffer's sector history that missed by 0.25 ns in run top-34. The input stage's lane
valids and the grid's sector register are cleared at every edge while the core reset is asserted, so the first lanes
are still sampled at the edge after the release. The lanes taken at the edge where the core enters reset go no further,
because the grid valid behind them is cleared by the reset itself. Cleared from the assertion, the lane valids started
a path through the lane priority into ``grid_crossing`` that missed by 0.075 ns in run top-36. At the partition the path from ``rst_n`` through the last valid stage to ``cand_valid`` is left to the
flat timing, since the two port budgets add up to more than a cycle. In test mode both
synchronizers are bypassed and the resets follow their pins.

Each reset pulse must last at least 8 ``clk`` cycles. That covers the synchronizer stages, the ``axi_clk`` register at
half rate and one cycle of margin for every pipeline valid and handshake that the reset clears. The two resets may overlap
in any way.

A reset of one domain alone leaves the other running. Under ``rst_n`` the core ignores lanes and accepts and keeps
``ro_valid`` low, while the configuration is kept and the AXI slave still serves the configuration registers. Under
``axi_rst_n`` the core keeps running on the default configuration.

Modes
-----

=====  =============  ===========  ==========================================================
Mode   ``test_mode``  ``scan_en``  Clocks and behaviour
=====  =============  ===========  ==========================================================
func   0              0            ``clk`` and ``axi_clk``, full function
mbist  0              0            as func, with the MBIST controller driving the six collars
shift  1              1            ``scan_clk`` on every register, synchronizers bypassed
=====  =============  ===========  ==========================================================

The mbist mode is timed as the functional mode with the collar selects left free, so the controller's paths into the
collars, the function's and the selects' own paths through the collar muxes into the macros are all timed. The selects
switch at speed at both ends of a test, and the next edge writes the macros through the side just chosen, so the
flat timing holds their paths to the macro margin of 1.0 ns at ss, like the function's. The shift mode times the scan chains at 20 MHz.

A lockup latch drives only the scan data input of the first flop after a change of clock domain, which a low
``scan_en`` deselects. The scan flops' Liberty checks setup at that input whatever the scan enable, so in func and
mbist the path from a lockup latch would be held to half an ``axi_clk`` pulse. Its setup is therefore not timed in those
modes (``set_false_path -setup -from`` the lockup latches), and it is timed in shift, its own mode. Its hold check
stays in every mode.

Scan
----

Twenty chains are stitched by location: chains 4k to 4k+3 in partition k and chains 16 to 19 in the top. No chain is
longer than 1,500 flops, and none ends on the first stage of a synchronizer. At the top, each clock domain's part of a
chain runs through the input band first and then through the region east of the partitions, so that a chain crosses the
partition column twice for each domain and the channels between partitions carry few scan nets. The scan ports are declared in the RTL at
both levels, with the outputs tied low until the flow stitches the chains. Configuration words are clock gated per word,
with the gate's test enable on ``test_mode``.

MBIST
-----

One March C- controller drives all six collars in parallel at speed on ``clk``. Its ten operations a word give 5,120
cycles on the 512-word macros. The 256-word macros run the same sequence and are deselected, with their compare masked,
above address 255. Every read uses both ports at once, so port 1 is tested at no cost in cycles. The test from start to
done takes under 6,000 cycles, whatever the readout receiver does. The sequence, the start and the hand-over of the
macros are in the interface specification.

The comparison is made in the collars, because the six macros are spread over the 2.5 mm SRAM column and one wire to a
collar, a 64-bit compare and a wire back do not fit one cycle. The controller registers the compare enable and the
expected value at the first edge after a read. Each collar registers them again at the edge that loads its capture
registers, and registers the compare of both ports in its own error flag at the edge after. The controller's fail bits
collect these flags at the fourth edge after the read. The test therefore ends with a flush of two cycles, so the last
compare reaches the fail bits at the edge at which ``mbist_done`` rises. A fault in one macro sets that macro's fail bit
alone.

Floorplan
---------

The floorplan follows the data from west to east. The lanes enter on the west edge, the input band masks them and feeds
the partition column, the merge band east of it combines the lists, and the candidates leave on the east edge from the
output corridor at mid height. The SRAM column sits east of the merge band, with the readout FIFO at its north end below
the readout and AXI pins.

==================  ============  =======================================  =====================================
Region              x (um)        y (um)                                   Holds
==================  ============  =======================================  =====================================
input band          0 to 430      full height                              lane, mask and masked grid registers,
                                                                           alignment check, halo wires
partition column    430 to 1005   P0 at the south to P3, 574 by 642 each,  ``u_finder0`` to ``u_finder3``, R0
                                  30 um channels
merge band          1005 to 1210  full height                              list capture, merges, accept queue,
                                                                           FIFO control, MBIST, AXI at the north
macro west channel  1210 to 1240  full height                              routing to the macros' west pins
SRAM column         1240 to 1924  latency 0, 1, 2, output corridor,        the six macros, R0
                                  latency 3, readout 0, 1
east strip          1924 to 2000  full height                              macros' east pins, candidate
                                                                           registers
==================  ============  =======================================  =====================================

Input band width
  Each boundary between partitions is crossed by 384 halo and wraparound wires on met2 and met4 (the partitions block met1
  to met4, and met5 runs horizontally). The masked grid registers, the alignment check and the buffers that repair puts
  on the long wires add their own vertical wires, and the placed top of run top-1 had about 780 nets across a horizontal
  line through the band, twice the halo count. At a 0.46 um pitch on met2 and 0.92 um on met4, with 30% of met2 and 15%
  of met4 kept for pin access and the power straps taking about 6%, a band of width w carries about 2.3 w tracks. A
  250 um band overflowed at global route in top-1, and a 330 um band still overflowed between P1 and P3 in top-2, so the
  band is 430 um, for about 990 tracks, a quarter above the measured demand.

Mask words
  Each tower mask word is read at two places, by the masking of its two lanes and by the AXI4-Lite read multiplexer.
  Placed freely, all sixteen words gathered between the two, beside P2, and their 512 wires to the lanes overflowed
  global routing there (run top-6). The words are therefore placed by script before global placement and fixed there:
  words w and w + 8 (sectors 0 and 1 of lanes 2w and 2w + 1) stand in the input band between x = 130 and 250 um, on
  every other row within 50 um of the middle of their two lanes' pins, and the read multiplexer is left to the placer.

SRAM column height
  The stack holds four 416.54 um macros and two 397.5 um macros, 2,461 um in all, a 40 um channel below latency 0 and
  above readout 1, four shared 60 um channels between neighbouring macros (each holding the lower macro's port 1 capture
  registers and the upper macro's port 0 collar), and the 100 um output corridor, which is about 2,880 um. The die is about
  2,000 by 2,900 um.

Partition outline
  17,000 cells with about 3,800 flip-flops come to about 214,000 um2 of cells (scan flops about 25 um2, other cells about
  9 um2 on average). At 50% utilization the core is about 428,000 um2, which the 610 by 690 um outline gives. The outline
  is fixed at RTL freeze from the synthesized partition.

Outline at RTL freeze
  The RTL is frozen at ``CANDIDATES`` = 8. The synthesized partition has 173,698 um2 of cells counted at the size of
  their scan flops. At 50% utilization, with the tap cells' share, its core is 564.88 by 636.48 um (whole rows and met4
  pitches, in the plan's aspect ratio), and its die 574.08 by 641.92 um (0.369 mm2).

  The top's width is the sum of its regions from west to east: the input band (430.56 um, to the partition column's
  edge), the partition (574.08 um), the merge band (205.4 um), the macro west channel (30 um), the 512x32 macro
  (683.1 um) and the east strip (76.9 um), which is 2,000 um. Its height is the SRAM column's: the stack from
  y = 45.44 um (2,461.16 um of macros and 340 um of channels and corridor) ends at 2,846.6 um, and 40 um of channel and the
  core margin above it give 2,900 um. The partition column (four partitions and three 29.92 um channels from
  y = 21.76 um) ends at 2,679.2 um, inside it. The die is 2,000 by 2,900 um, 5.80 mm2.

Partition pins
  The partition's pins stand on met3 half a micron inside its west and east edges. Every signal pin but the clock has
  one port buffer (``buf_4``), which is placed at the core edge beside the pin, and a delay cell that hold repair puts
  ahead of it stands there too. The floorplan check holds that cell within 15 um of the placed pin, and legalization
  after the tree and the repairs can move it further (up to 30 um in run finder-14). An input that feeds several loads
  more than 100 um away (the reset and the scan enable) drives them through a repeater beside them. The reset reaches
  its repeater through a small delay cell (``dlygate4sd1_1``), because with its minimum input delay of zero the
  removal check at its ten clears needs about 0.4 ns more at ss than buffer and repeater give, and the flow's hold
  repair offers only a delay cell large enough to break their recovery check.

  The top sees a partition only through its abstract, which shows neither the partition's wire at a pin nor the metal
  by which that wire reaches its gate or driver. The two wires join on met3, and together they must meet the antenna
  rule. Each input pin of the abstract therefore carries the gate area that it drives, lowered by the partition's own
  wire. On each layer that wire's side area is taken from what the gate and the net's diodes allow, and what is left
  is stated at the ratio without a diode, so that the top's check passes the top's wire only where the joined wire
  would pass. The worst layer counts. In run finder-14 the input areas lie between 0.0146 and 0.852 um2, with a median
  of 0.107 um2, where most pins drive a hold repair delay cell of 0.126 um2. An output's driver protects the joined wire only if the
  partition's wire reaches it without climbing above met3. The abstract gives outputs no diode area, so the top judges
  its own wire there without the driver, and the abstract is not written if an output's wire climbs above its pin.

Channels
  A channel that holds no logic is at most 30 um wide. The 30 um channels between the partitions are such channels:
  the rows within 15 um of a macro's top and bottom edge and 5 um of its sides are removed, so nothing is placed there
  and the channels carry wires only. The SRAM channels keep 30 um of rows in their middle for the capture registers
  and collars. The macros and partitions are placed by script from queries on their masters, with soft placement
  blockages over the mouths of the SRAM channels.

Clock tree
----------

The clock enters at the southwest corner, and the registers lie in three columns (the input band, the merge band and
the SRAM channels) with the four partitions between the first two, so a tree grown from the middle of the die by the
tree builder alone cannot meet the insertion and skew limits. In run top-7 it gave registers between 5.13 and 6.58 ns
at ss, and 7.04 ns behind a gate. The distribution is therefore built by the flow's clock scripts, before and after the
tree builder, as a spine of ``clkbuf_16`` with taps, and the tree builder grows only the leaf trees below the taps.

``clk``
  The root (the clock mux) is locked beside the ``clk`` pin. Three trunk buffers run north up the input band to the
  middle of the die. There four row hubs for the input band, and one leg across the partition column to four row hubs
  in the merge band, each drive one leg to the middle of a row (a row is the height of one partition, split halfway
  across the channels). In each row a branch buffer drives each partition's clock pin directly, and a branch buffer
  for each tap drives the leg to it. Every path between two columns shares the trunk up to the middle of the die, so
  on-chip variation counts only below it. The partition column has no rows for a repeater, and a leg across it from
  the merge band took 0.86 ns of slew at ss at the input band's taps in run top-9, so no tap is fed across it. Every
  register on ``clk`` joins its nearest tap, the phase register and the ``axi_phase`` register included, so no
  register is clocked at the root. A tap holds at most 300 registers (larger groups are split by height, each part on
  a branch of its own), registers more than 100 um apart in height (the SRAM channels on either side of a macro) go to
  separate taps, a group wider than 350 um (along an SRAM channel) is split by width, and each tap buffer stands at
  the middle of its registers. Every tap is seven stages from the pin,
  with legs of at most about 1.1 mm.

``axi_clk``
  The divider stands at the root beside the mux. Its output runs through a buffer beside it and two more up the input
  band to its middle, where a hub for each row drives one leg to a buffer at the row's middle, which drives the row's
  mask word and threshold gates, and a branch of two buffers crosses the partition column to the accept latency gate
  beside its registers. Every gate is the largest
  gate cell (``sdlclkp_4``), and the tree builder grows a small tree below it, since a gate driving its 32 registers
  and their wire directly comes near the 0.6 ns slew limit at ss. The ungated ``axi_clk`` registers hang on two taps
  of their own, one in the input band and one east of the partitions, each on its own branch from the ``axi_clk``
  trunk.

SRAM clock pins
  Each SRAM clock pin has a ``clkbuf_16`` of its own beside it, driven from the same net as the leaf buffer of the
  nearest register that captures the same port's read data, so macro and capture register are one stage apart from
  the same point. Balancing treats the pin as a group of its own.

Leaf balancing
  The leaves differ because the tap trees, the gates and the partitions' own trees differ in depth. After the tree is
  built, every net that clocks registers directly is a leaf group, and each partition pin is a group whose arrival
  counts the partition's own tree at its longest clock tree path in the slow view, with the 5% late derate that the
  view does not carry. The target is the latest group, at most 5.2 ns, and is fixed before the first round. A group
  more than 0.15 ns earlier than the target gets the largest clock delay cell whose delay at ss exceeds its shortfall
  by no more than 0.1 ns (``clkdlybuf4s50``, ``s25``, ``s15`` or ``clkbuf_2``, about 0.95, 0.64, 0.50 and 0.30 ns
  into a leaf buffer) ahead of its driver, in up to four rounds. A group later than the target is left as it is and
  reported. Where the tree builder has hung a register on a net that also drives the next level of its tree, the
  net's registers move behind the delay cell, which drives them alone, so a delay never counts twice.

Balancing on routed parasitics
  The delay cells are chosen on placement parasitics, and a leg that routing takes round a macro makes its groups late.
  The ECO therefore measures the tree again on the extracted routes at ss, in its repair step and again in its resize
  step, and hold is repaired after any change. A leg between clock buffers whose far end passes 0.55 ns of slew gets
  a ``clkbuf_16`` halfway. A leaf net with a clock pin over 0.22 ns of slew (about 150 ps at tt) is cut at the largest
  gap in its sinks' distances from the driver, and the far sinks get a ``clkbuf_16`` beside the driver. The target is
  0.2 ns after the median group. A group more than 0.1 ns after it has its own delay cells removed or made smaller,
  by the choice whose saving comes nearest its lateness without passing it by more than 0.15 ns, so that it stays
  after the median.

Configuration gates
  The configuration words' clock gates stand at the first level of the ``axi_clk`` tree, about 2.5 ns after the pin,
  and each gated branch carries a delay cell up to the target. Their enables come from the AXI4-Lite write strobe,
  which has the 12.45 ns that the port's input delay leaves to cross the die, and the words of lanes 0 and 1 lie
  farthest from the slave. In its repair step the ECO gives each gate whose enable has less than 0.3 ns of setup slack
  at ss one delay cell ahead of its clock pin, taken from each of its branches, so the gate's check is 0.8 ns later
  and its registers keep their arrival. The enable's hold check is then 0.8 ns later too, against a path from the
  port of several nanoseconds.

Latency budget
  Arrivals at ss with the 5% late derate and placement parasitics, from the clk pin. The partition's own tree is the
  clock tree path of its signed-off slow view (1.58 to 1.74 ns, run finder-5).

  ==============================  ===============  ================================================================
  Point                           Arrival (ns)     Note
  ==============================  ===============  ================================================================
  clock mux output                0.46
  third trunk buffer              2.2              about 0.55 ns a stage with a 0.7 to 1.0 mm leg
  row hubs                        2.6 to 2.8       near rows 0.15 ns earlier than far rows
  partition clock pins            3.0 to 3.3       a branch buffer and its leg
  tap buffers                     3.6 to 4.1       seven stages from the pin in every column
  leaves below a tap              at most 1.2 ns   three to four levels of the tree builder's tree
  leaf target                     at most 5.2      partition registers at pin plus 1.58 to 1.74
  ==============================  ===============  ================================================================

  In run top-10, after routing and with the sign-off parasitics at ss, the third trunk buffer is at 2.25 ns, the hubs
  at 2.83 to 2.92 ns, the taps at 3.45 to 3.65 ns and every flop and macro at 4.81 to 5.68 ns. The SRAM column's leaf
  trees, whose first buffers drove wires across the width of their channels, came out up to 0.6 ns later than at
  clock tree synthesis. With those taps split by width (run top-14), every flop and macro lies between 4.82 and
  5.48 ns at ss and between 1.75 and 2.03 ns at ff. With the leaves balanced again on the extracted routes (run
  top-33), flat timing puts every flop and macro pin between 4.896 and 5.480 ns at ss and between 1.807 and 2.027 ns
  at ff.

  The limit is 6.0 ns. Routing added about 0.5 ns to the tree in run top-7, which leaves about 0.3 ns. The skew limit of
  0.7 ns covers the groups' spread after balancing (0.25 ns), the spread inside each group and inside the partition
  (0.17 ns), and routing.

A read capture register may be clocked earlier than its macro only by as much as its half-cycle slack allows.

Port timing is referred to the mean clock arrival at the port registers. The integrator aligns the neighbouring blocks'
clocks with that arrival, so insertion delay does not come out of the port budgets, and the port registers are kept within
300 ps of their mean arrival (500 ps where macros are involved).

Power grid
----------

The partition has met1 rails and met4 straps, with its supply pins on met4. The top has met4 and met5 straps, joins the
partitions from met5 and the macros' supply pins from met5. The block is fed from the ASIC's grid at the ends of its met5
straps on the east and west edges, and those points are the sources for the drop analysis. The static drop limit of 3% is
shared as 2% for the top and 1% for the partition, because the drops of the two levels add. Each SRAM is counted at 6 mW.

Budgets
-------

=============================  ======================================================================
Item                           Figure
=============================  ======================================================================
cells                          partition 17,000, top 14,000, about 82,000 in all
input delay                    lanes 5.6 ns, ``trig_accept`` 6.8 ns, AXI4-Lite 12.5 ns on ``axi_clk``
output delay                   candidates 6.2 ns, readout 5.0 ns, AXI4-Lite 12.5 ns on ``axi_clk``
driver and load at every port  ``sky130_fd_sc_hd__buf_2``, 10 fF
uncertainty                    setup 0.37 ns, hold 0.05 ns, every clock
derates                        5% early and late on cells and nets, 10% on the SRAM macros
macro paths                    at least 1.0 ns setup slack into and out of every SRAM in func
latency                        17 edges, at most 19
MBIST                          under 6,000 cycles
throughput                     one grid and one list per cycle, sustained
=============================  ======================================================================

Partition port budgets
  Every partition port is registered inside the partition, so the top's wire takes most of the cycle. The longest top
  path into a partition is the wraparound halo from the masked grid register in the input band to ``u_finder0`` or
  ``u_finder3``, about 2.8 mm of buffered wire. At the slow corner such a wire takes about 2.5 ns, and the register and
  the first repeater about 1.0 ns more, so the top needs about 3.5 ns. The budget gives the outside 8.0 ns and leaves the
  partition 12.475 - 0.37 - 8.0 = 4.1 ns for its input buffer and the register's setup, which is several times what
  they need. The outputs get the same split: 8.0 ns outside for the wire to the merge band capture register, and 4.1 ns
  inside for the clock-to-output and the output buffer. The minimum delays are zero on both sides.

===============================================  =======================  =======================
Partition ports                                  Input delay (ns)         Output delay (ns)
===============================================  =======================  =======================
``grid_tower``, ``grid_valid``, ``rst_n``        0.0 to 8.0
``seed_threshold``, ``partition_index``          0.0 to 8.0
``cand_sum``, ``cand_position``, ``cand_valid``                           0.0 to 8.0
``scan_in`` in func, shift                       0.0 to 8.0, 0.0 to 20.0
``scan_out`` in func, shift                                               0.0 to 8.0, 0.0 to 20.0
===============================================  =======================  =======================

The partition's own sign-off holds its side of each budget. Flat timing of both levels shows whether the two sides fit
together on the final layouts. It reads the routed netlists and SPEF of the top and of the partition under every
instance, and finds the worst path through the partition pins of each group on each instance. An input group's paths
enter the partition through its pins and an output group's paths leave through them. No data path runs through
``clk``, so its row gives the paths that start or end at the partition's registers. The partition has no memory and runs
its functional constraints in mbist. Setup is taken at ss_100C_1v60 and hold at ff_n40C_1v95, each as the worst of the
four instances, and a budget holds when both slacks are zero or more. The slack belongs to the whole path, so it shows
that the top's wire and the partition's logic fit in the cycle together but not where the path crosses the pin.

.. include:: partition_budgets.rst

Every row holds in run top-37 (with finder-11), as in the release run (top-20 with finder-6) and run top-10. In run top-14 the rows of ``grid_tower``,
``grid_valid`` and ``rst_n`` and of ``clk`` missed in func and mbist by 0.165 ns, on the synchronized core reset into
``u_finder3``'s ``valid_stage`` registers, which reached the pin through a chain of 26 repair buffers that runs through
the top's reset loads. The top's ECO now feeds the buffer in front of each partition's reset pin from a trunk of its
own (a hub on the column's east side at the height of the synchronizer, reached across the column only when the
synchronizer lies west of it, then repeaters every 350 um along the merge band), and the reset reaches every partition with over 5 ns of slack. In run top-7, with the stock clock tree, the synchronized reset from the top's core
synchronizer into the reset pins of the partition's registers missed recovery by 0.586 ns at ``u_finder0`` and
0.329 ns at ``u_finder3``, and the top's side of the path took about 11.2 ns of its 8.0 ns.
