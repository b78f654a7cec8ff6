Runs
====

Each row is one run of the flow. Slack figures are at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with 5% OCV and the
specified uncertainty. Rows marked sign-off come from the ``signoff`` command on the final database; the others come from
the flow's own reports at the stage named. A record of each run that decided something follows the table.

=========  ===========  ================  ===================  ========  ========  =========  ========  ===  =============  ====================================
Run        Level        From              Stage reached        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area      Decided
=========  ===========  ================  ===================  ========  ========  =========  ========  ===  =============  ====================================
finder-2   jet_finder   before 2d99c37    routed, sign-off     +1.289    0         +0.059     0         0    223,374 um2    cell count far above the estimate
finder-3   jet_finder   078d0c4           routed, sign-off     +1.339    0         +0.047     0         0    196,004 um2    repair margins for slew
finder-4   jet_finder   2aeb9bf and tree  GDS, whole sign-off  +0.871    0         +0.050     0         0    196,210 um2    DRC, LVS clean; tree net names
finder-5   jet_finder   fc60f55           GDS, whole sign-off  +1.604    0         +0.044     0         0    198,492 um2    SIGNOFF PASS with --record
top-1      jet_trigger  fc60f55           placement, flow      +1.830    0         +0.279     115,000   \-   3,379,801 um2  input band overflows at global route
top-2      jet_trigger  before 61d33eb    placement, flow      \-        \-        \-         26,120    \-   \-             330 um band still overflows
top-3      jet_trigger  61d33eb, 20f39a8  clock tree, flow     +0.090    0         -3.512     \-        \-   370,756 um2    trunk; tree 7.2 ns, axi_clk late
top-4      jet_trigger  top-3 placement   global route, flow   -0.020    \-        -0.199     25,147    \-   \-             short trunk, buffered divider
top-5      jet_trigger  59ea5b6           global route, flow   +0.030    0         +0.050     10,655    \-   387,558 um2    hotspot beside P2
top-6      jet_trigger  b4524a2           global route, flow   -0.137    \-        -0.248     3,985     \-   \-             density 0.35; hotspot smaller
top-7      jet_trigger  0e7133a           GDS, whole sign-off  -0.901    -5.424    -0.044     0         1    453,120 um2    mask words by lanes; no overflow
top-8      jet_trigger  904fcc8           GDS, whole sign-off  -0.877    -10.86    -0.020     0         0    455,888 um2    scripted spine; skew, MBIST fixed
top-9      jet_trigger  d4c6d9c           GDS, whole sign-off  -0.880    -9.193    -0.004     0         0    462,226 um2    branch per tap; SRAM clock buffers
top-10     jet_trigger  0993266           GDS, whole sign-off  -0.340    -0.409    +0.013     0         0    461,921 um2    input stage fixed; ECO stage; clocks pass
top-11     jet_trigger  top-10 route      GDS, flow            -3.980    -9.350    +0.050     0         0    \-             diodes first in the ECO; rerouted net
top-12     jet_trigger  afb54b1           global route, flow   -2.520    \-        +0.040     \-        \-   \-             chain domains joined; channel congested
top-13     jet_trigger  3513702 (part)    clock tree, flow     -2.662    -182.3    \-         \-        \-   \-             chains after placement; scan enable
top-14     jet_trigger  top-10 placement  GDS, whole sign-off  -0.163    -0.258    +0.057     0         0    461,165 um2    SRAM taps split; skew met; new ECO
top-15     jet_trigger  3513702           detailed route       -0.430    \-        +0.030     \-        \-   \-             input band crowded; route stopped at 4,901
top-16     jet_trigger  top-15 floorplan  placement            \-        \-        \-         \-        \-   \-             strip blockage; DPL-0033; taken back
top-17     jet_trigger  top-14 route      GDS, some checks     +0.140    0         +0.055     0         \-   \-             reset trunk, setup margin; flat met
top-18     jet_trigger  top-14 tree       global route, flow   \-        \-        \-         4,375     \-   \-             met1 held back; overflow on met2
finder-6   jet_finder   66c4152           GDS, whole sign-off  +1.604    0         +0.044     0         0    198,492 um2    release 1.0; SIGNOFF PASS
top-20     jet_trigger  66c4152           GDS, whole sign-off  +0.106    0         +0.055     0         0    461,544 um2    release 1.0; antenna, slew open
top-21     jet_trigger  top-20 tree       global route, flow   -0.030    \-        +0.040     0         \-   \-             no met1 in partition channels; not taken
top-22     jet_trigger  top-20 repair     ECO sizing, flow     +0.060    0         +0.050     \-        \-   \-             slew repeaters by L path and macro side
top-23     jet_trigger  top-20 floorplan  ECO repair, stopped  -0.520    -1.240    -0.040     0         \-   \-             chains by column; ECO route DRT-1231
finder-7   jet_finder   34be1c9           GDS, whole sign-off  +1.604    0         +0.044     0         0    198,492 um2    top-24's partition; SIGNOFF PASS
top-24     jet_trigger  34be1c9, 41fc1e9  ECO, sign-off        +0.081    0         +0.043     0         \-   456,007 um2    ECO retry; probe cell; 50 slew pins
top-25     jet_trigger  top-24 placement  GDS, flow            +0.010    0         +0.050     0         \-   \-             axi_clk row buffers; 24 slew pins
top-26     jet_trigger  top-24 repair     ECO sizing, flow     +0.160    0         +0.050     \-        \-   \-             ports found by driver; 27 slew pins
finder-8   jet_finder   d422c18           GDS, sign-off        +0.145    0         +0.046     0         0    198,830 um2    clear arcs timed; 24 slew pins
top-27     jet_trigger  52147f5           global route, flow   -5.540    \-        -0.100     0         \-   \-             write pointer clear; congestion
finder-9   jet_finder   1ff61ec           GDS, flow            \-        \-        \-         0         \-   \-             sized after diodes; no slew pin
finder-10  jet_finder   cbaec10           GDS, whole sign-off  +0.154    0         +0.048     0         0    198,956 um2    top-28's partition; SIGNOFF PASS
top-28     jet_trigger  059fa8f           GDS, whole sign-off  -0.163    -0.163    +0.057     0         0    454,640 um2    reset paths met flat; one setup miss
top-29     jet_trigger  8014bab           ECO repair, stopped  -0.640    -13.230   +0.030     0         \-   \-             reset through the collar select
top-30     jet_trigger  13839c6           ECO repair, stopped  -5.130    -45.570   -0.130     782       13   \-             collar select; RAM 1 to 2 channel
top-31     jet_trigger  51fe372           GDS, sign-off        -0.362    -0.714    +0.049     0         0    458,670 um2    collar selects; antennas clean; skew
top-32     jet_trigger  629c5b6           route, stopped       -2.590    \-        +0.040     0         \-   \-             capture registers at pins; detours
top-33     jet_trigger  8ed2efa, 1924427  GDS, sign-off        -0.579    -25.690   +0.052     0         0    460,299 um2    clock balanced on routes; skew met
top-34     jet_trigger  top-33 route      GDS, sign-off        -0.248    -12.280   +0.052     0         0    460,656 um2    repeaters across the column; 2 slew
top-35     jet_trigger  395fb98           global route, flow   \-        \-        \-         330       \-   \-             RAM 1 to 2 channel; met3 reserve
top-36     jet_trigger  top-35 tree       GDS, sign-off        -0.075    -0.075    \-         0         0    \-             reset hub; gate delays; 14 slew
finder-11  jet_finder   711922d           GDS, whole sign-off  +0.154    0         +0.048     0         0    198,956 um2    rebuild; equal to finder-10
top-37     jet_trigger  bce53b6, 1ed0a87  GDS, sign-off        -0.658    -0.658    +0.051     0         0    465,200 um2    lane valids; MBIST compare; slew
finder-12  jet_finder   9f0946e           GDS, sign-off        +1.227    0         -0.460     0         0    198,782 um2    port buffers at pins; reset hold
finder-13  jet_finder   87c90e3           clock tree, stopped  +0.902    \-        -0.179     \-        \-   \-             reset repeater; hold still short
finder-14  jet_finder   bea37e8           GDS, sign-off        +0.408    0         +0.061     0         0    199,043 um2    reset delay cell; SIGNOFF PASS
top-38     jet_trigger  83d56b2, bea37e8  ECO antennas, stop   -0.640    \-        +0.050     0         0    \-             pin diodes; DRT-0352 in the ECO
top-39     jet_trigger  a989943, 4606d12  GDS, sign-off        -1.753    -14.430   +0.052     0         0    469,730 um2    abstract wire; edge antennas clean
=========  ===========  ================  ===================  ========  ========  =========  ========  ===  =============  ====================================

Records: finder_2.rst, finder_3.rst, finder_4.rst, finder_5.rst, top_1.rst, top_2.rst, top_3.rst, top_4.rst, top_5.rst, top_6.rst, top_7.rst, top_8.rst, top_9.rst, top_10.rst, top_11.rst, top_12.rst, top_13.rst, top_14.rst, top_15.rst, top_16.rst, top_17.rst, top_18.rst, release_1.rst (finder-6 and top-20), top_21.rst, top_22.rst, top_23.rst, top_24.rst, top_25.rst, top_26.rst, top_27.rst (finder-8, finder-9), top_28.rst (finder-10), top_29.rst, top_30.rst, top_31.rst, top_32.rst, top_33.rst, top_34.rst, top_35.rst, top_36.rst, top_37.rst (finder-11), top_38.rst (finder-12 to finder-14), top_39.rst.
