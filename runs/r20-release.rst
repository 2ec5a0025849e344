.. ---------------------------------------------------------------------------
.. r20-release.rst : release run of release 1.2 (clock network power)
.. ---------------------------------------------------------------------------

============================
r20 release run, release 1.2
============================

1 What was run
==============

Release 1.2 lowers the core_clk network's power with every target of
release 1.1 kept. Its design is that of run r18, the second attempt
(runs/r18-r19-clock-power.rst, commit d868eec), whose sign-off failed on
the record alone and whose figures ``signoff run --record`` wrote to
runs/signoff.csv. The commits from d868eec to 4726bcd change documents and
run records only, runs/signoff.csv among them.

Run r20 is ``make signoff`` in a clean clone of commit 4726bcd, with the
locked limits beside it and an empty build folder, on seven threads pinned
to cores 0 to 6 (the own checks on the same cores), run in one piece::

   taskset -c 0-6 make -k signoff NUM_CORES=7 FLOW_CPUS=0-6 CHECK_CPUS=0-6 VIEWS_CPUS=0-6

Once it had ended, ``signoff run signoff/appleby_maps.toml --release --out
build/signoff/release -j 7`` ran in the same checkout on the same cores,
and then ``make views``, ``make views-pins`` and ``make views-slack``.
``make views-reference`` (added by commit f048ddd, after 4726bcd) ran on
the same views with that commit's two files.

2 Stages
========

Table 1 gives the stages of ``make signoff`` with the times at which their
results were written.

.. table:: Table 1. Stages of run r20

   ====================================  ===============================================  ==========  ==========
   Stage                                 Outcome                                          Ended       Wall time
   ====================================  ===============================================  ==========  ==========
   flow to the routed block and GDS      routed database as r18's (section 3)             04:53:41    45 min
   clock balance, two rounds             0.787, 0.297 and 0.240 ns at ss; clock_2 kept,   05:26:33    33 min
                                         662 stages
   four ECO rounds                       no repeater; from round two on no pin over the   06:13:45    47 min
                                         slew limit before repair
   signoff run (with the supply points)  SIGNOFF PASS, 31 checks passed                   06:37:27    24 min
   clock power and antenna reports       written                                          06:38:14    1 min
   own checks                            all pass                                         06:49:18    11 min
   ====================================  ===============================================  ==========  ==========

It started on 2026-12-26 at 04:08:25 UTC and ended with exit status 0 after 2 h 40 min
52 s of wall time (GNU time), at 377% CPU and a peak resident set of
10.0 GB.

3 Repeat of run r18
===================

Every database of r20 was compared by checksum with the one of the same
name in r18's build folder (r18 ran from a clean clone of d868eec, also on
seven threads pinned to cores 0 to 6). All 38 are identical but one: the
global route's 5_1_grt.odb differs from byte 23,089,072 on and is 12 bytes
longer. Both write the same DEF, hold the same 384,554 route guides and
the same route.guide file, and the detailed route that follows,
5_2_route.odb, is identical again, as are the balance rounds, the four
ECO rounds and the final block. The GDS files differ only in the date
stamps of their library and structure headers (a checksum with those
fields cleared is equal). The routed netlist is identical. Every figure of
the sign-off's report equals r18's but the bench's simulation time, and
the clock power and antenna diode reports equal r18's line for line but
for the clone's path.

The balance rounds and ECO rounds, as logged::

   clock_balance: 8266 clock pins, arrival 3.323 to 4.111 ns at ss, spread 0.787 ns, goal 0.260 ns
   clock_balance: 565 nodes get 591 stages, 0 stages of earlier rounds removed
   clock_balance: 8266 clock pins, arrival 3.851 to 4.148 ns at ss, spread 0.297 ns, goal 0.260 ns
   clock_balance: 75 nodes get 73 stages, 2 stages of earlier rounds removed
   clock_balance: 8266 clock pins, arrival 3.896 to 4.136 ns at ss, spread 0.240 ns, goal 0.260 ns
   clock-balance: clock_2 has the least spread, 0.2401 ns at ss (goal 0.26, limit 0.30)
   eco: before repair              setup   0.947 ns  hold   0.075 ns     0 hold endpoints  slew  104  cap   0
   eco: before repair              setup   0.923 ns  hold   0.102 ns     0 hold endpoints  slew    0  cap   0
   eco: before repair              setup   0.923 ns  hold   0.102 ns     0 hold endpoints  slew    0  cap   0
   eco: before repair              setup   0.922 ns  hold   0.102 ns     0 hold endpoints  slew    0  cap   0

4 Verdicts
==========

The sign-off of ``make signoff``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS appleby_maps: 31 passed; not applicable: frozen, levels, faults

Every own check passed (runs/r20/signoff.txt). The release run
(runs/r20/release.txt)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS appleby_maps: 31 passed; not applicable: frozen, levels, faults

It started at 06:49:36 UTC, once ``make signoff`` had ended, and took
24 min 42 s (exit status 0).

``signoff run signoff/appleby_maps.toml --record --out build/signoff/record
-j 7`` then ran on r20's final block in the same checkout, on cores 7 to
13 (the checkout moved from 4726bcd to f048ddd while it ran, for ``make
views-reference``; f048ddd adds that report alone, in
flow/views_reference.tcl, mk/views.mk and the README, none of which the
sign-off reads), and gave SIGNOFF PASS with 30 checks passed (the record not compared)
in 26 min (runs/r20/record.txt). The runs/signoff.csv that it wrote is
byte-identical to the committed one, which ``--record`` wrote from r18, so
the record is r20's as well.

5 Results
=========

Table 2 gives r20 beside release 1.1. Clock power is ``make clock-power``
at tt on the workload (runs/r20/clock_power_r20.txt), the rest the
sign-off's figures and the project's clock check on the sign-off
extraction.

.. table:: Table 2. Release 1.1 (r16) and release 1.2 (r20)

   ======================================  ====================  ====================
   Figure                                  r16                   r20
   ======================================  ====================  ====================
   core_clk network power (mW)             24.760                17.545 (-29.1%)
   root and trunk                          0.153                 0.130
   feeds and splits                        0.524                 0.549 (19)
   spine stages                            3.221 (118)           2.364 (96)
   taps                                    4.403 (317)           3.795 (225)
   tree builder's delay stages             2.301 (225)           0.386 (113)
   balance stages                          4.940 (1,207)         1.877 (662)
   leaf drivers                            4.899 (322)           4.816 (273)
   SRAM clock buffers and test clock mux   0.119                 0.115
   clock gates and copies                  4.200 (1,288)         3.513 (1,032)
   flops (internal power)                  10.990                10.969
   block power, sign-off (mW)              131.94                124.69
   spread at ss, tt, ff (ns)               0.262, 0.166, 0.134   0.241, 0.150, 0.119
   insertion at ss (ns)                    4.471 to 4.733        3.900 to 4.141
   worst tree pin slew at ss (ns)          0.711                 0.496
   setup WNS at ss, func and shift (ns)    +0.917, +5.878        +0.922, +6.182
   hold WNS at ss, tt, ff (ns)             +0.478, +0.187,       +0.491, +0.211,
                                           +0.100                +0.102
   clock pin slew at tt (ps)               136                   130
   port register skew, func and shift      0.110, 0.633          0.098, 0.361
   (ns)
   tree cells (core_clk network)           3,517                 2,446
   placed cells, of them diodes            52,595, 4,881         51,281, 4,891
   cell area (um2)                         504,511               487,784
   static IR drop, VDD                     0.39% (7.04 mV)       0.38% (6.76 mV)
   sign-off verdict                        SIGNOFF PASS          SIGNOFF PASS
   release run (--release)                 SIGNOFF PASS          SIGNOFF PASS
   ======================================  ====================  ====================

The clock check's lines at ss, tt and ff (func)::

   clock_checks: core_clk all     8266 pins, insertion  3.900 min  4.008 mean  4.141 max, skew  0.241 ns
   clock_checks: core_clk all     8266 pins, insertion  2.135 min  2.210 mean  2.285 max, skew  0.150 ns
   clock_checks: core_clk all     8266 pins, insertion  1.395 min  1.455 mean  1.514 max, skew  0.119 ns
   clock_checks: worst tree slew 0.496 ns at clock_spine_3_58/A (ss), 0.319 ns (tt), 0.239 ns (ff)

The sign-off's worst paths::

   setup/func/ss_100C_1v60  0.92163 ns  gen_slice[0].u_slice/ie_count[1]$_SDFFE_PP0P_/Q to gen_slice[0].u_slice/gen_stage[1].u_entry_gate/u_gate/GATE
   setup/shift/ss_100C_1v60 6.1821 ns   ts_time[23] to u_ts_sync/ts_time_q[23]$_SDFF_PP0_/D
   hold/func/ss_100C_1v60   0.49072 ns  u_emitter/gen_output[6].beat_q[18]$_DFF_P_/Q to u_pass_seq/start_q[60]$_DFFE_PN1P_/SCD
   hold/func/tt_025C_1v80   0.21111 ns  gen_slice[15].u_slice/rec_out[61]$_SDFF_PP0_/Q to u_flow_table/exit_hop1_remaining_q[13]$_DFF_P_/D
   hold/func/ff_n40C_1v95   0.10156 ns  gen_slice[15].u_slice/rec_out[61]$_SDFF_PP0_/Q to u_flow_table/exit_hop1_remaining_q[13]$_DFF_P_/D

6 Hand-off views
================

``make views`` built and checked every view of the final database in
4.6 minutes on two cores (the same views checks as in release 1.1, all
passing: SRAM layout equal to the kit's, 190 pins in order, 70 model
figures within 2 ps and 10 ps of the block, both SDCs read back with the
evaluated slack, cell check 0 off the list). The three SPEF files equal
the sign-off's extraction line for line but for the date and the hierarchy
divider. ``make views-slack`` (runs/r20/views_slack.txt) finds the view
SDC within 1.6 ps of the sign-off's slack, and ``make views-reference``
(runs/r20/views_reference.txt) gives the reference registers' arrival that
the integration notes' Table 4 carries. The timing models, SDCs, abstract
and netlists are byte-identical to those built from r18's database.

The layout picture (runs/r20/routed.png) is the one of r18: the two GDS
files differ only in their date stamps.

7 Left open
===========

- The balance of the routed block still adds 662 stages (1.88 mW against
  its 0.40 mW line in plan Table 12), because the routed tree arrives
  0.79 ns apart before it: the spine halves still come out of routing up
  to 0.4 ns from the builder's estimate, so the tree is not yet balanced
  by construction (plan section 6.2).
- The RTL clock gates of run r19 (flops from 10.97 to 4.65 mW) are not in
  release 1.2: they narrow the die, whose width follows the synthesized
  area, and the outline is fixed. They wait for the outline to be held at
  release 1.1's in the die sizing. The balance's misprediction in r19's
  first round (0.203 ns planned, 0.492 ns measured) is not analysed.
- Review finding C-10: the balance's clkbuf_1 stages drive about 15 um of
  wire and run fast at ff by about 0.02 ns a stage; the spread at ff is
  0.119 ns.
- No transition target is set inside the tree (plan Table 10 gives one
  for the clock pins only); the worst tree pin at ss is 0.496 ns
  (clock_spine_3_58/A).
- The antenna repair keeps its 30% margin (4,891 diodes), the ECO stage's
  repair_design counts diodes as fanout loads, and the balance legalises
  without the tie cells' padding (review finding B-2).

.. figure:: r20/routed.png

   Run r20 as routed.
