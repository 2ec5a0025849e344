.. ---------------------------------------------------------------------------
.. runs.rst : table of flow runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slack is at
ss_100C_1v60 in the func mode, hold is the worse of ss_100C_1v60 and
ff_n40C_1v95, and area is standard-cell area without taps and fill.
runs/signoff.csv holds the main figures of run r18, written by
`signoff run --record` on its final database, against which each later
sign-off is compared; run r20, the release run of release 1.2, gave the
same figures, and ``signoff run --record`` on its final database wrote the
same file. Run r21 rebuilt that database and gave the same figures again.

.. csv-table:: Table 1. Runs
   :header: "Run", "Stage reached", "WNS (ns)", "TNS (ns)", "Hold (ns)", "Overflow", "DRC", "Area (um2)", "Record"

   "r01", "detailed placement", "+1.559", "0", "+0.164", "0", "not routed", "445,736 (placed)", "r01-trial-placement.rst"
   "r02", "detailed placement", "+1.501", "0", "+0.166", "not run", "not routed", "304,615 (synthesis)", "r02-placement-depth2.rst"
   "r03", "clock tree (stock builder)", "not recorded", "not recorded", "not recorded", "not run", "not routed", "not recorded", "r03-r06-clock-tree-and-global-route.rst"
   "r06", "global route (failed, GRT-0116)", "+0.644 (after tree)", "0", "+0.041", "354", "not routed", "434,976 (after tree)", "r03-r06-clock-tree-and-global-route.rst"
   "r07", "global route", "+1.303 (estimate)", "0", "-0.103 (estimate)", "0", "not routed", "456,169 (after route repair)", "r07-r11-routing-and-signoff.rst"
   "r08", "GDS, full sign-off", "+2.51 (core_clk); -0.311 (reset bound)", "-0.31", "-0.501", "0", "0", "469,800", "r07-r11-routing-and-signoff.rst"
   "r09", "detailed route (stopped)", "+0.484 (estimate)", "0", "+0.013 (estimate)", "0", "not finished", "472,517 (global route)", "r07-r11-routing-and-signoff.rst"
   "r10", "GDS, full sign-off", "+0.306", "0", "-0.235", "0", "0", "500,620", "r07-r11-routing-and-signoff.rst"
   "r11", "ECO detailed route (stopped)", "+0.31 (before repair)", "0", "-0.23 (before repair)", "n/a", "3 shorts (router)", "not written", "r07-r11-routing-and-signoff.rst"
   "r12", "global route", "not recorded", "not recorded", "not recorded", "0", "not routed", "not recorded", "r12-r13-clock-tree-and-closure.rst"
   "r13a", "GDS, full sign-off", "+1.574", "0", "+0.115", "0", "0", "484,071", "r12-r13-clock-tree-and-closure.rst"
   "r13", "GDS, full sign-off", "+0.852", "0", "+0.051", "0", "0", "494,971", "r12-r13-clock-tree-and-closure.rst"
   "r13eco", "ECO detailed route (failed)", "+0.852 (before repair)", "0", "+0.051 (before repair)", "n/a", "2,472 (router)", "not written", "r12-r13-clock-tree-and-closure.rst"
   "r13eco2", "ECO round 1, GDS, sign-off to timing", "+0.962 (flow extraction)", "0", "+0.065 (flow extraction)", "n/a", "0 (router); DRC not run", "not recorded", "r13eco2-r14-eco-rounds-and-release.rst"
   "r13eco3", "ECO round 2, GDS, full sign-off", "+0.835", "0", "+0.101", "n/a", "0", "496,471", "r13eco2-r14-eco-rounds-and-release.rst"
   "r14", "release: make signoff from a clean checkout", "+0.835", "0", "+0.101", "0", "0", "496,471", "r13eco2-r14-eco-rounds-and-release.rst"
   "r15a", "clock balance trial, one round on r14's routed block", "not timed", "not timed", "not timed", "n/a", "0 (router)", "not recorded", "r15-clock-balance.rst"
   "r15b", "clock balance trial, two rounds", "not timed", "not timed", "not timed", "n/a", "0 (router)", "not recorded", "r15-clock-balance.rst"
   "r15c", "clock balance trial, round 2 (stopped)", "not timed", "not timed", "not timed", "n/a", "0 (router)", "not recorded", "r15-clock-balance.rst"
   "r15d", "clock balance trial, one round after review", "+1.227 (flow extraction)", "0", "+0.048 (flow extraction)", "n/a", "0 (router)", "not recorded", "r15-clock-balance.rst"
   "r15", "release 1.1: clock balance, four ECO rounds, full sign-off (fails on one net's slew)", "+0.926", "0", "+0.091", "0", "0", "504,559", "r15-clock-balance.rst"
   "r16a", "ECO trial, one round with the repeater on r15's final database", "+0.92 (own timing, sign-off rules' extraction)", "0", "+0.48 (ss, own timing)", "n/a", "0 (router)", "not recorded", "r16-release.rst"
   "r16b", "ECO rounds two to four again from r15's first round, full sign-off (fails on the stale pending row alone)", "+0.917", "0", "+0.100", "0", "0", "504,511", "r16-release.rst"
   "r16", "release 1.1: make signoff from a clean checkout, signoff run --release", "+0.917", "0", "+0.100", "0", "0", "504,511", "r16-release.rst"
   "r17a", "clock tree trial (feed per half, clkbuf_2 stages), routed, stopped in detailed routing", "not timed", "not timed", "not timed", "0", "not finished", "not recorded", "r17-clock-power.rst"
   "r17b", "clock tree trial after review, routed, one balance round planned", "not timed", "not timed", "not timed", "0", "0 (router)", "not recorded", "r17-clock-power.rst"
   "r17c", "antenna margin 10% on r17a's tree, routed", "not timed", "not timed", "not timed", "0", "0 (router); 1 antenna net", "not recorded", "r17-clock-power.rst"
   "r17d", "upper tree wire estimated at 0.80, routed and extracted", "not timed", "not timed", "not timed", "0", "0 (router)", "not recorded", "r17-clock-power.rst"
   "r17", "clock power, first attempt: make signoff from a clean checkout (fails on one SRAM output's capacitance and the record)", "+0.771", "0", "+0.099", "0", "0", "496,425", "r17-clock-power.rst"
   "r17e", "fifth ECO round on r17 with the SRAM output capacitance step, full sign-off", "+0.767", "0", "+0.101", "0", "0", "496,476", "r17-clock-power.rst"
   "r18a", "clock tree trial (grouping by fewest drivers, clkbuf_1 stages), global route, detailed route stopped", "not timed", "not timed", "not timed", "0", "not finished", "not recorded", "r18-r19-clock-power.rst"
   "r18b", "clock tree trial of the committed builder, to the tree", "not timed", "not timed", "not timed", "not run", "not routed", "not recorded", "r18-r19-clock-power.rst"
   "r18", "clock power, second attempt: make signoff from a clean checkout (fails on the record alone), then signoff run --record (passes)", "+0.922", "0", "+0.102", "0", "0", "487,784", "r18-r19-clock-power.rst"
   "r19", "clock power, third attempt with RTL clock gates: make signoff from a clean checkout (die 2.3 um narrower; fails on ir, rebuilt and the record)", "+1.605", "0", "+0.097", "0", "0", "488,310", "r18-r19-clock-power.rst"
   "r20", "release 1.2: make signoff from a clean checkout, signoff run --release", "+0.922", "0", "+0.102", "0", "0", "487,784", "r20-release.rst"
   "r21", "release 1.2 with the SRAM pin entry of the sign-off narrowed: make signoff from a clean checkout, signoff run --release", "+0.922", "0", "+0.102", "0", "0", "487,784", "r21-sram-pin-entry.rst"
