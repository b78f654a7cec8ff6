top-22: slew repeaters in the ECO's sizing step, on top-20's repaired database
===============================================================================

The ECO's sizing step of release 1.0 put a repeater halfway between a driver and its loads only where a row lies at the
straight midpoint, and in top-20 it found none for any of the 18 nets that were still over the slew limit once their
drivers were at their largest size. Each trial below ran the sizing step alone on top-20's ``5_4_eco_repair.odb`` and
its extracted parasitics, with four threads, and then extracted the result in a session of its own, as the ECO does.
Top-20's own sizing result, extracted the same way, gives the baseline.

The step's new log lines name each net and where its repeater went, and they sort the misses into three groups:

* nets between the input band and the merge band, such as ``net12643`` from (1022, 1193) to (417, 1628), whose every
  halfway point lies over the partition column, where no row is;
* upright nets that go round a macro, such as ``net9871`` from (1554, 981) below latency RAM 2 to (1546, 1448) above it,
  whose halfway points all lie over the macro;
* nets from the merge band to a south edge port, and a partition's output pin into the merge band, which the old step
  skipped.

======================================================  =============  ==========  =============  ========
Trial                                                   nets split     slew pins   capacitance    setup
                                                                       at ss       pins           (ns)
======================================================  =============  ==========  =============  ========
top-20's sizing step (baseline)                         0 of 18        88          0              +0.08
L-shaped paths, ports and partition pins                2 of 18        83          1              +0.08
as above, and every net within 10% of the limit         20 of 74       99          1              +0.08
L-shaped paths, ports, partition pins, and a row        6 of 18        80          1              +0.06
beside the macro for upright nets
======================================================  =============  ==========  =============  ========

The second trial's 20 repeaters took detailed routing longer to clear, and scan enable ``net12642``, which no trial
split, came out of the incremental route at 1.68 ns against 0.76 ns in the first trial. A repeater on a net that is not
yet over the limit gains less than the route noise of the nets around it, so the margin was dropped. The last form
went into the ECO (commit 374b7cb): its repeaters went to (1230, 1214) in the merge band beside latency RAM 2, to
(1929 to 1931, 1215 to 1725) in the east strip, to (1010, 2039) in the merge band for ``partition_valid[2]``, and to
(389, 2192) in the input band for the scan enable net ``scan_enable_4160``.

What is left is mostly the first group, 12 nets of the 18 in the last trial, and the nets that sizing had brought under
the limit and that came out over it after the step's incremental route (``scan_out[11]`` at 1.07 ns). The first group
cannot take a repeater anywhere on its way. Runs top-21 and top-23 deal with it.
