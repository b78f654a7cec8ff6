top-1: top level placed on the planned floorplan
================================================

The top with its six SRAM macros and four partition abstracts (from finder-2, CANDIDATES 16) was taken through global
and detailed placement with the floorplan scripts of flow/jet_trigger: partitions in one column from x = 250 um with
30 um channels, SRAMs in their column from x = 1,140 um, R0, with keep-outs and channel blockages. Repair at placement
first never finished, because the scan enable was one net of over 5,000 loads. The scan enable tree of inverters along
the chains fixed that.

Timing at placement, ss_100C_1v60, ideal clocks, from the flow's own report (flow/report_timing.tcl):

=====  ==============  =============  =====================  =================
Mode   Setup WNS (ns)  Hold WNS (ns)  Cell area (um2)        Cells, scan flops
=====  ==============  =============  =====================  =================
func   +1.530          +0.379         3,602,930 with macros  35,845, 5,285
mbist  +1.530          +0.379
shift  +2.727          +0.379
=====  ==============  =============  =====================  =================

A trial global route of the placed database for the congestion map stopped with::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (248, 285) usage=65535 limit=3200

Its congestion report, summed by region of the floorplan, puts nearly all the overflow in the SRAM column (about
2.56 million units, with usage at the counter's limit), then the macro west channel (65,661), the partition column
(18,064), the input band (8,932) and the merge band (541). A usage at the counter's limit is not plain crowding. Before the
tree each clock is one net to thousands of pins, which the router takes as one wire, so the trial route script now leaves
the clock nets out (flow/layout_image.tcl); the trial has not been repeated with that change. The input band, output corridor and
macro edges (review findings 3, 5 and 13) are therefore not yet shown free of overflow. The placement was made with the
partition of 16 candidates and must be repeated with the current partition.
