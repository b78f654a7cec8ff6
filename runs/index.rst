Runs
====

Each row is one run of the flow. Slack figures are at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with 5% OCV and the
specified uncertainty. Rows marked sign-off come from the ``signoff`` command on the final database; the others come from
the flow's own reports at the stage named. A record of each run that decided something follows the table.

=========  ==========  =====  ======================  ========  ========  ========  =========  ======  ============  ================================
Run        Level       From   Stage reached           WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC     Cell area     Decided
=========  ==========  =====  ======================  ========  ========  ========  =========  ======  ============  ================================
finder-1   jet_finder  2d99c37  placement, CANDIDATES 16  +1.27   0         +0.14     \-         \-      215,079 um2   flow settings hold at placement
finder-2   jet_finder  2d99c37  routed, sign-off         +1.29     0         +0.06     0          0       223,374 um2   cell count far above the estimate
finder-3   jet_finder  078d0c4  routed, sign-off         +1.34     0         +0.05     0          0       196,004 um2   CANDIDATES 8; slew after routing
finder-4   jet_finder  2aeb9bf  GDS, whole sign-off      +0.87     0         +0.05     0          0       196,210 um2   DRC and LVS clean; scan enable tree
top-1      jet_trigger 2d99c37  placement                see record
=========  ==========  =====  ======================  ========  ========  ========  =========  ======  ============  ================================
