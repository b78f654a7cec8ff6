top-1: top level placed on the planned floorplan
================================================

The top with its six SRAM macros and four partition abstracts (from the 16-candidate partition of finder-2) was taken
through global and detailed placement by ``make place-jet_trigger`` with the floorplan scripts of flow/jet_trigger:
partitions in one column from x = 250 um with 30 um channels, SRAMs in their column from x = 1,140 um, R0, LOCKED,
keep-outs as cut rows and soft blockages over the channels. The database is from commit fc60f55's flow scripts.

.. image:: pictures/jet_trigger_place.png

Problems met on the way, each fixed before the placement that counts:

* The macro placer refused to run while blockages overlapped the macros, and repair buffers were stranded in hard-blocked
  partition channels (DPL-0036), so the channels became soft blockages.
* Taps landed in partly blocked rows (DPL-0033), so the keep-outs cut the rows instead.
* ``repair_design`` never finished on the unbuffered ``scan_en`` net of 5,289 pins. The stitch script now builds a tree
  of inverters for it, one for every 64 flops along the chains.

Timing at placement, ideal clocks, from the flow's report (flow/report_timing.tcl):

=====  ==============  =============  ===============  ============  =================
Mode   Setup WNS (ns)  Hold WNS (ns)  Utilization      Placed cells  Scan flops
=====  ==============  =============  ===============  ============  =================
func   +1.830          +0.279 at ss   62% with macros  35,524        5,285 in 4 chains
mbist  +1.830          +0.279 at ss
shift  +3.0            +0.279 at ss
=====  ==============  =============  ===============  ============  =================

A trial global route of the placed database first stopped with::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (248, 285) usage=65535 limit=3200

because each clock is one net to thousands of pins before the tree. With the clock nets left out
(flow/layout_image.tcl) the trial finished with about 115,000 overflows, 60,000 on met2 and 33,000 on met1, most of them
in the 250 um input band and the merge band. That is the fan-out of the masked grid to the four partitions and the halo
wires, the first risk the requirements name. The top is not routable in this form. The next run needs a wider input band
or lanes ordered to the partition rows, and routing room along the partitions' west edges, before the clock tree.

The placed top has 35,524 cells, above the estimate of 14,000 and the locked planning figure of 28,000, with 1.8 ns of
setup slack. A synthesis recipe that maps for area rather than delay is the first thing to try at the top.
