.. ---------------------------------------------------------------------------
.. r16-release.rst : repeater on the last slew miss, release 1.1 signed off
.. ---------------------------------------------------------------------------

==================================================
r16a to r16 repeater in the ECO stage, release run
==================================================

1 The miss of run r15
=====================

Run r15 (runs/r15-clock-balance.rst) met the clock tree's targets and
failed its sign-off on one net: net22911, from the buf_8 wire22913 to the
clkdlybuf4s25_1 fanout25102, about 500 um (67 um across and 432 um down the
die). On the sign-off extraction at ss its far end, fanout25102/A and the
antenna diode ANTENNA_4856 beside it, reached 0.7516 ns against the SDC's
0.75 ns. The net was over the limit at the start of ECO rounds two, three
and four of r15, and in each of them the timing after repair_design, which
keeps the extraction on every net that the repair does not change, still
showed both pins over. repair_design times a net that it visits on its
placement estimate (``est::set_parasitics_src placement``, with a 10%
margin); that this net's estimate lay inside the limit is the likely
reason, and was not measured. In the sign-off extraction
the net carries 0.242 pF and its resistors add up to 1.74 kOhm.

2 The change
============

After repair_design, the ECO stage (flow/eco.tcl) reads the violator list
of ``report_check_types -max_slew`` on the timing that it holds, the
extraction on every net that the repair left alone. Every load pin on that
list, on a net that carries no clock, moves to a new buf_4 placed halfway
between the net's driver and the mean position of those pins; the
legaliser then places it with the other new cells, and the changed nets are
routed again as before. A line of the report that does not parse stops the
stage: fed a line without its slack and mark, the parser stopped with
"unparsed line in the slew violator report" (run by hand on the parser
alone). Output pins and clock pins on the list are left, and the log names
them.

.. table:: Table 1. Trials of the change

   =====  ==========  =================================================  ===================================================
   Trial  Commit      What                                               Result
   =====  ==========  =================================================  ===================================================
   r16a   e05a393     one ECO round on r15's final database, on six      one repeater on net22911 at (1360.9, 971.0) um;
                      threads; extraction by the sign-off's rules at     routed with 0 router violations; at ss 0 pins over
                      ss and the project's SDC (own timing script)       the slew limit, fanout25102/A 0.084 ns, the
                                                                         repeater's input 0.612 ns; setup +0.92 ns, hold
                                                                         +0.48 ns (func, ss)
   r16b   e05a393     ECO rounds two to four again from r15's first      round two: 29 pins over before repair, one
                      round (eco_1), as make signoff runs them, on       repeater on net22911; round three: 0 pins over
                      eight threads, then ``signoff run``                before repair; round four: nothing to change.
                                                                         SIGNOFF FAIL on one item alone, the pending row
                                                                         of the slew, under which nothing failed any more
                                                                         ("remove the row"); 30 checks passed
   =====  ==========  =================================================  ===================================================

The pending row was then taken out (commit 04c0198), and the release run
r16 started from a clean checkout of that commit.

3 Release run r16
=================

Run r16 is ``make signoff`` in a clean clone of commit 04c0198, with the
locked limits beside it and an empty build folder, on eight threads pinned
to cores 7 to 14, run in one piece. Table 2 gives its stages.

.. table:: Table 2. Stages of run r16

   ===========================  ==================================================  ==========
   Stage                        Outcome                                             Wall time
   ===========================  ==================================================  ==========
   flow to the routed block     routed database bit-identical to r14's and r15's    47 min
   clock balance, four rounds   spreads at ss below; clock_4 kept, 1,207 stages     50 min
   four ECO rounds              see below                                           39 min
   signoff run                  SIGNOFF PASS                                        26 min
   own checks                   all pass                                            10 min
   ===========================  ==================================================  ==========

The balance rounds gave, as in r15, the block that each round started from
and its spread at ss on the sign-off extraction::

   base 0.7566
   clock_1 0.4492
   clock_2 0.3302
   clock_3 0.2706
   clock_4 0.2589
   clock-balance: clock_4 has the least spread, 0.2589 ns at ss (goal 0.26, limit 0.30)

The ECO rounds' figures before repair, each on the extraction of the round
before, and the repeater::

   eco: before repair   setup   0.936 ns  hold  -0.011 ns   2 hold endpoints  slew  220  cap   0
   eco: before repair   setup   0.923 ns  hold   0.091 ns   0 hold endpoints  slew   29  cap   0
   eco: repeater eco_repeater25142 on net22911 at (1360.9, 971.0) um for 2 load pins: ANTENNA_4856/DIODE fanout25102/A
   eco: before repair   setup   0.917 ns  hold   0.091 ns   0 hold endpoints  slew    0  cap   0
   eco: before repair   setup   0.917 ns  hold   0.100 ns   0 hold endpoints  slew    0  cap   0

The databases of the balance rounds and of the first ECO round are
bit-identical to r15's, and those of ECO rounds two to four to trial
r16b's (compared by checksum), so the flow repeats exactly at eight
threads. ``signoff run signoff/appleby_maps.toml --release --out
build/signoff/release`` in the same checkout, started once the sign-off of
``make signoff`` had ended and beside its own checks, on the same eight
cores, gave SIGNOFF PASS (31 checks passed; frozen, levels and faults not
applicable) in 24 minutes. ``make views`` built and checked every view of
the final database in 4.2 minutes, and ``make views-pins`` and ``make
views-slack`` followed (view SDC slack within 2.6 ps of the sign-off's).

Beside this record stand runs/r16/signoff.txt (the check lines of the
sign-off and of the own checks, from the log of ``make signoff``),
runs/r16/release.txt (those of the release run), runs/r16/views_slack.txt
and the layout picture.

4 Results
=========

Table 3 gives the figures of r16 beside those of r15. The clock figures
are the project's clock check on the sign-off extraction of each corner,
the rest the sign-off command's on the final database.

.. table:: Table 3. Run r15 and release run r16

   ======================================  ====================  ====================
   Figure                                  r15                   r16
   ======================================  ====================  ====================
   core_clk spread at ss, tt, ff (ns)      0.263, 0.168, 0.134   0.262, 0.166, 0.134
   insertion at ss (ns)                    4.470 to 4.733        4.471 to 4.733
   setup WNS at ss, func and shift (ns)    +0.926, +5.878        +0.917, +5.878
   hold WNS at ss, tt, ff (ns)             +0.478, +0.187,       +0.478, +0.187,
                                           +0.091                +0.100
   placed cells                            52,609                52,595
   cell area (um2)                         504,559               504,511
   power at tt on the workload (mW)        131.9                 131.9
   static IR drop                          0.39% (7.04 mV)       0.39% (7.04 mV)
   clock pin slew at tt (ps)               136                   136
   pins over the slew limit at ss          2 (one net)           0
   sign-off verdict                        SIGNOFF FAIL          SIGNOFF PASS
                                           (electrical)
   ======================================  ====================  ====================

The clock check's lines at ss, tt and ff (func)::

   clock_checks: core_clk all     8266 pins, insertion  4.471 min  4.595 mean  4.733 max, skew  0.262 ns
   clock_checks: core_clk all     8266 pins, insertion  2.470 min  2.544 mean  2.636 max, skew  0.166 ns
   clock_checks: core_clk all     8266 pins, insertion  1.600 min  1.663 mean  1.734 max, skew  0.134 ns
   clock_checks: PASS (each corner and mode)

The sign-off's worst paths::

   setup/func/ss_100C_1v60  0.91655 ns  gen_slice[0].u_slice/ie_count[1]$_SDFFE_PP0P_/Q to gen_slice[0].u_slice/gen_stage[0].u_entry_gate/u_gate/GATE
   setup/shift/ss_100C_1v60 5.8777 ns   ts_time[30] to u_ts_sync/ts_time_q[30]$_SDFF_PP0_/D
   hold/func/ss_100C_1v60   0.47806 ns  u_ingress/gen_stage[0].beat_q[2]$_DFF_P_/Q to u_ingress/gen_stage[2].beat_q[28]$_DFF_P_/SCD
   hold/func/ff_n40C_1v95   0.10013 ns  u_ingress/class_first[10]$_DFF_PN0_/Q to u_ingress/gen_stage[1].beat_q[24]$_DFF_P_/SCD

The worst slew at ss is now at the SRAM address pins, 0.0758 ns against
the SDC's 0.75 ns. The hold repair of the ECO rounds met its 0.1 ns margin
at ff (+0.100 ns against r15's +0.091).

5 Not run or not met
====================

- The repeater is placed at the midpoint between the driver and the mean
  of the violating loads, and its input slew is not checked before
  routing: on the final database of r16 it is 0.624 ns at ss (0.612 ns in
  r16a), 0.05 ns inside the repair's 10% margin of the 0.75 ns limit; its loads
  are at 0.084 ns (own timing script on the sign-off's ss extraction of
  trial r16b, whose database is r16's). A net whose first half is itself too long would
  be caught only by the next ECO round, and the fourth round is the last.
- Output pins and clock pins over the slew limit are left by the
  repeater step (none occurred in r16).
- The parser's failure on a bad line was seen once, by hand, on the parser
  alone; no selftest target repeats it.
- runs/signoff.csv still holds r15's figures; the record check passed
  against them and was not renewed.
- The balance stage still legalises without the tie cells' padding and
  relies on the ECO stage (runs/r15-clock-balance.rst, section 5), and
  routing a clock net again still moves its sibling leaf drivers by up to
  about 0.24 ns (review finding B-2).

.. figure:: r16/routed.png

   Run r16 as routed.
