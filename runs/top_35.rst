top-35: the channel between latency RAMs 1 and 2 at global route
=================================================================

The top from synthesis, twelve threads, with the files of commit 395fb98: top-33's flow with the list valid cleared at
a clock edge (c21ac2b). The partition is finder-10's, whose sign-off was run again at this RTL (``SIGNOFF PASS
jet_finder: 29 passed``). Synthesis gave 22,945 cells against 22,947 in top-33, and the clock tree balanced 568 leaf
groups with 886 delay cells. Global route failed.

Global route
------------

::

    met1            676399        175405           25.93%             1 /  0 / 20
    met3            489338         96394           19.70%             1 /  0 / 131
    met4            313993        106279           33.85%             0 /  2 / 78
    met5             80588          3618            4.49%             1 /  0 / 93
    Total          2200596        677569           30.79%             3 /  3 / 330
    [INFO GRT-0018] Total wirelength: 5437400 um
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route allows overflow, but the flow's incremental route after its power recovery does not. Every GCell over
its capacity lies in the channel between latency RAMs 1 and 2 (y = 938 to 998 um) or just inside RAM 1's upper edge,
most of them at the channel's west end. Top-33, from the same flow and an RTL two cells smaller, had ended with none
(652,607 of demand, 5.25 m of wire), and top-30 had overflowed in the same channel.

.. image:: pictures/jet_trigger_top35_congestion.png
   :width: 600

Cause
-----

The route guides of a trial route on the clock tree's database were read for the nets that cross the line x = 1600 um
in each SRAM channel. The channel between RAMs 1 and 2 carried 134 guides on met1 and 70 on met3 in 60 um, against 82
and 35 in the channel between RAMs 0 and 1 and 214 and 79 in the 100 um output corridor. Its own logic (RAM 1's port
1 capture registers and RAM 2's collar) accounts for a minority of them. The rest pass through:

- the collar multiplexers of RAM 0's and RAM 1's write data, which the placer put in this channel, 450 to 900 um from
  their pins, halfway to the candidate registers that feed them;
- 44 candidate registers and 29 of their port buffers, whose ports lie 350 to 600 um further north at the corridor;
- RAM 0's read data on its way from the capture registers above RAM 0 to the FIFO writer's multiplexers in the
  corridor, three repeaters a bit, each repeater in this channel;
- wires from the corridor into this channel, straight across RAM 2 in the placer's view.

The placer and the repair count each of these wires as a straight line across the macros. Global routing has to take
every one round a macro, and it does so along the channel to the west channel or the east strip.

Trials
------

Three changes were tried from top-35's floorplan, each through the clock tree and a trial global route at the flow's
settings, four to six threads. Neither placement trial was kept.

=====================================================  ========  ==========  =========================================
Trial                                                  Overflow  Wirelength  Where
=====================================================  ========  ==========  =========================================
top-35 as run                                          330       5.44 m      channel between RAMs 1 and 2
driver of each SRAM input pin fixed beside the pin     135       5.61 m      same channel, west end
  during global placement
the same, and each candidate register fixed at its     6,614     6.21 m      east strip and output corridor
  port's height in the east strip
top-35's placement, met3 without the 10% reserve       0         5.31 m      \-
top-35's placement, met3 and met4 without it           0         5.22 m      \-
top-35's placement, met3 and met4 at 5%                228       5.43 m      channel between RAMs 1 and 2
=====================================================  ========  ==========  =========================================

With the input drivers fixed, the candidate registers and the repeaters of the long nets stayed in the channel, and
the placement's half-perimeter wirelength rose from 3.65 to 3.77 m. Fixing the candidate registers as well moved 126
registers and their fan-out into the east strip, whose vertical tracks then carried the write data of RAMs 0 to 2
down past three macros.

The reserve trials explain the last rows. A GCell edge has about ten met3 tracks, and a 10% reserve rounds down to
one whole track, as a 5% reserve does. No standard cell has a met3 pin, so the reserve on met3 serves only the
partition pins and ports at their edges.

Decision
--------

Commit a0b3400 drops the met3 reserve at the top and keeps the one on met4, where most SRAM pins are. Run top-36
routes top-35's clock tree database with it. The placement cause stays: the placer sees no macro as an obstacle to
wires, so each run's channel load depends on where it leaves the long nets' repeaters.
