.. ---------------------------------------------------------------------------
.. runs.rst : table of flow runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slack is at
ss_100C_1v60 in the func mode, hold is the worse of ss_100C_1v60 and
ff_n40C_1v95, and area is standard-cell area without taps and fill.

.. csv-table:: Table 1. Runs
   :header: "Run", "Stage reached", "WNS (ns)", "TNS (ns)", "Hold (ns)", "Overflow", "DRC", "Area (um2)", "Record"

   "r01", "detailed placement", "+1.559", "0", "+0.164", "0", "not routed", "445,736 (placed)", "r01-trial-placement.rst"
   "r02", "detailed placement", "+1.501", "0", "+0.166", "not run", "not routed", "304,615 (synthesis)", "r02-placement-depth2.rst"
   "r03", "clock tree (stock builder)", "not recorded", "not recorded", "not recorded", "not run", "not routed", "not recorded", "r03-r06-clock-tree-and-global-route.rst"
   "r06", "global route (failed, GRT-0116)", "+0.644 (after tree)", "0", "+0.041", "354", "not routed", "434,976 (after tree)", "r03-r06-clock-tree-and-global-route.rst"
