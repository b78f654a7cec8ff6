top-30: the collar select cleared at a clock edge, and the channel between latency RAMs 1 and 2 congested
=========================================================================================================

The top from synthesis, twelve threads, with the files of commit 13839c6: top-29's, with the MBIST collar select
cleared at a clock edge. The partition is finder-10's. It was stopped in the ECO's first session.

Clock tree and global route
---------------------------

The balancing came out as in top-29: 999 clock delay cells and every leaf group between 5.000 and 5.273 ns at
clock tree synthesis. Global route started without overflow, and its repair reached -0.007 ns. The last incremental
route, after the antenna diodes and the sizing that follows them, ended congested::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    worst slack max -3.51
    worst slack min -0.38

The congestion report lists 782 overflowing cells of the routing grid, every one in the SRAM column between
y = 800 and 1,100 um: the 60 um channel between latency RAMs 1 and 2 and the macros' edges on both sides of it. The
worst slews (6.2 ns at a diode, 4.5 ns at a repair buffer) are on nets detoured round it. The same window of the
placed and repaired database holds more buffers than in top-28 (377 against 305), more diodes (198 against 129) and
more clock buffers (110 against 85). Neither the floorplan nor the channel's rules changed between the two runs, so
the netlist's small changes moved enough logic into the channel to fill it.

Detailed route and the ECO
--------------------------

================================  ==================  ==================
Detailed route                    top-28              top-30
================================  ==================  ==================
iterations                        30                  62
time (threads)                    37 min (8)          80 min (12)
violations left                   0                   13 shorts on met5
================================  ==================  ==================

The thirteen shorts lie in the same channel. With the routed parasitics the flow read -5.13 ns, a total of
-45.57 ns, hold -0.13 ns and 276 slew pins before the ECO (top-28: -0.41 ns, -3.61 ns, -0.02 ns and 47). The ECO's
repair reached -0.487 ns and stopped there, on the select's own path into readout RAM 1::

    final |  0 |  546 |  0 |  15 |  97 |  +0.1% |  -0.487 |  -178.5 |  -3.7 |  56 | u_control.u_readout_ram1.u_macro/din0[17]
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_control.u_mbist.select$_SDFFE_PN0P_/Q

Its route stood at 1,925 violations after nine passes, where top-28's repair route had ended clean after eight, so
the run could not reach sign-off in the time left and was stopped.

Cause and fix
-------------

One select register drives the collar muxes of all six macros, about 318 loads from the south end of the SRAM column
to the north. In top-28 its paths passed (the flat ``collar_select`` least 3.526 ns); in top-29 its clear from the reset
missed by 0.64 ns, and in top-30 its buffer trees crossed the crowded channel and its own paths missed. Commit
51fe372 gives each collar a select register of its own beside its muxes, set and cleared by the controller at a clock
edge, so each select drives only its own macro's inputs and no select net runs the length of the column. The six
registers are kept apart in synthesis, which would otherwise merge them. ``signoff --early`` on the synthesized top,
bench, coverage and mutants pass with it. Run top-31 carries it.
