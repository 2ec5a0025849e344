.. ---------------------------------------------------------------------------
.. r15-clock-balance.rst : core_clk balance on the extraction, release 1.1
.. ---------------------------------------------------------------------------

==================================================
r15a to r15 clock balance on the extraction
==================================================

1 Cause of the spread
=====================

Run r14 met every target of the clock tree but the arrival spread at ss,
0.754 ns against 0.3 ns. The tree's own balance (section 6.2 of the
Appleby-MAPS Block Specification) was timed at ss on the flow's placement
estimates, and those put the registers 4.129 to 4.600 ns from the clock
pin, a spread of 0.471 ns that the balance had already failed to close.
The extraction of the routed block then moved the spine halves apart.

``make clock-stages`` splits the arrival at every clock pin of the clock
check into five stages: trunk (clock pin to the first feed cell, or to the
split where the spine has no feed), feed (to the split), spine (split to
the tap or the first pad above it), tap (to the leaf driver or its pad) and
leaf (to the clock pin). Table 1 gives the means by spine half, as the
balance computed them on the database after clock tree synthesis and as the
sign-off extraction of the routed block (r14's base layout) gives them.

.. table:: Table 1. Mean arrival and spine stage by spine half, ns (run r14)

   ===============  =====  ===========  ===========  ===========  ===========  ===========  ===========
   Spine half       Pins   Arrival ss   Arrival ss   Spine ss     Spine ss     Arrival ff   Arrival ff
                           estimate     extracted    estimate     extracted    estimate     extracted
   ===============  =====  ===========  ===========  ===========  ===========  ===========  ===========
   clock_split_4_8     96        4.327        4.035        1.416        1.184        1.553        1.474
   clock_split_2_8    486        4.346        4.062        1.701        1.493        1.564        1.480
   clock_split_1_8    851        4.365        4.075        1.661        1.419        1.551        1.467
   clock_split_4_0     67        4.313        4.123        1.318        1.148        1.539        1.492
   clock_split_0_8    297        4.349        4.202        1.389        1.266        1.549        1.511
   clock_split_3_0   1545        4.365        4.285        1.842        1.799        1.572        1.559
   clock_split_3_8   1732        4.387        4.323        1.968        1.940        1.584        1.577
   clock_split_0_0   1088        4.451        4.355        1.819        1.735        1.580        1.559
   clock_split_2_0   2104        4.420        4.464        2.028        2.114        1.594        1.620
   ===============  =====  ===========  ===========  ===========  ===========  ===========  ===========

On the estimates the half means lie 0.138 ns apart, and after extraction
0.429 ns. The spine stage of the east halves (names ending in 8) is 0.12
to 0.24 ns faster after extraction, and that of the west halves changes by
-0.08 to +0.09 ns. The trunk, feed, tap and leaf stages move by less than
0.06 ns. The dominant cause is therefore the spine wires: their routed
delay differs from the estimate by up to 0.3 ns from one half to another,
and nothing in the flow balanced the tree again once it was routed. Over
all pins at ss (extracted) the stages are, mean and standard deviation:
trunk 1.119 and 0.366 ns, feed 0.406 and 0.454, spine 1.812 and 0.291, tap
0.521 and 0.140, leaf 0.448 and 0.062.

The earliest taps all hang from the east halves, and the latest from
clock_split_2_0, the west half of the spine between the map rows. Some
lines of the report (extracted, ss)::

                       pins    mean   trunk    feed   spine     tap    leaf     min     max master    pads split
   clock_tap_304         16   3.925   1.970   0.000   1.182   0.348   0.424   3.915   3.934 clkbuf_4     0 clock_split_4_8
   clock_tap_182         29   3.934   0.639   0.819   1.450   0.632   0.394   3.917   3.949 clkbuf_2     1 clock_split_1_8
   clock_tap_215         12   3.946   1.064   0.359   1.486   0.607   0.429   3.915   3.977 clkbuf_2     1 clock_split_2_8
   clock_tap_101         38   4.512   1.064   0.359   2.289   0.406   0.394   4.501   4.543 clkbuf_8     0 clock_split_2_0
   clock_tap_22          62   4.597   1.064   0.359   2.296   0.463   0.412   4.543   4.638 clkbuf_8     0 clock_split_2_0
   clock_tap_106         42   4.621   1.064   0.359   2.290   0.478   0.430   4.563   4.672 clkbuf_8     0 clock_split_2_0

The pins of one leaf driver lie within 6 ps of each other, so a balance of
the leaf drivers' means can close the spread.

The r13 record gave -0.14 to +0.09 ns within a tap, and the r14 record
-0.148 to +0.160 ns. The r13 figure grouped each leaf driver that has a
clkbuf_8 pad in front of it as a tap of its own (407 groups instead of
317). ``make clock-tap-spread`` now groups every clock pin of the clock
check under the clock_tap cell above it: 8,266 pins under 317 taps, none
without a tap, -0.148 to +0.161 ns within a tap at ss. The pads of early
leaf drivers were sized toward the mean of all pins, not their tap's, so
part of that spread is there by design, and the r14 record's reading that
equal taps would still leave 0.307 ns overstated what a tap balance leaves.

2 Balance on the extraction
===========================

The stage (make clock-balance, Block Specification, section 6.2) times the
routed block at ss on the sign-off extraction, plans delay stages in front
of splits, taps and leaf drivers (flow/clock_balance_plan.py), places them
beside their nodes with every other cell locked, routes only the changed
clock nets again and extracts the result for the next round. It runs
inside make signoff between the flow and the ECO rounds. Table 2 lists the
trial rounds that shaped it, each started from r14's routed database on six
threads (cores 0 to 6) while other runs used the rest.

.. table:: Table 2. Trial rounds of the clock balance (spread at ss, sign-off extraction)

   =======  ==========================================  ===========  ===========  ============================================
   Trial    Method                                      Planned      Measured     Finding
   =======  ==========================================  ===========  ===========  ============================================
   r15a     last stage placed up to 120 um toward the   0.221 ns     0.438 ns     spaced stages gave 0.06 to 0.18 ns less than
            parent, window end taken each round                                   planned: the stage's wire came off the
                                                                                  parent's net. 0.166 ns at ff, 0.249 at tt
   r15b     stages beside the node, 0.03 ns less per    0.200 ns     0.360 ns,    model error -0.012 ns (sd 0.028) by leaf
            node, window end taken each round                        then 0.295   driver; the window's end crept from 4.672
                                                                                  to 4.717 and 4.753 ns
   r15c     as r15b, window end kept from round 1       0.214 ns     0.395 ns     rerouted tap nets moved unstaged leaf drivers
                                                                     (round 2)    by up to 0.17 ns (review findings B-1, B-2)
   r15d     after review: load change above each        0.199 ns     0.449 ns     model error -0.006 ns (sd 0.024); one tap
            staged node, input edge, window end                                   net (clock_tap_230_clk) was routed with
            moved past late unstaged leaf drivers                                 0.047 pF more wire, and its four leaf
                                                                                  drivers came out 0.24 ns late
   =======  ==========================================  ===========  ===========  ============================================

In r15a the first round placed the last stage of a node up to 120 um from
it, toward its parent, so that the stage would drive wire like a feed pad.
The stage took the same wire off the parent's net, so the parent's wire
delay to the node fell by about what the stage gained, and the planned
delay was missed by 0.11 ns (40 um) to 0.18 ns (80 um) on clkbuf_2 taps.
Stages now sit beside their node. The review of the stage (design review,
section 4) then found that the planner ignored the input load that each
stage takes off the net above it. A clkinv_8 split input is 0.020 pF and a
clkbuf_8 input 0.004 pF, so clock_trunk_4 came out 0.063 ns earlier once
both of its splits had stages. With that change in the model the planned
and measured leaf driver means of r15d agree to -0.006 ns on average, with
a standard deviation of 0.024 ns. What the model cannot see is the route of
a net that is routed again. In r15d the net of clock_tap_230 near the
centre column, with three new clkbuf_2 stages on it, went from 0.045 pF to
0.092 pF extracted, although every stage sat within 5 um of the gate that
it feeds. Its four leaf drivers ended 0.24 ns late and set the spread.

3 Release run r15
=================

Run r15 was made in a clean clone on eight pinned threads (cores 7 to 14).
It did not run through in one piece, and Table 3 lists its steps in order,
each on the database of the step before. No step changed an input of the
flow stages, so the stages from synthesis to the routed block were built
once, at commits 0a7ddad and 1527807 (the first start was stopped during
placement and started again, and the stages already built were kept).

.. table:: Table 3. Steps of run r15

   =====  ========  ===================================================  ============================================
   Step   Commit    Command                                              Outcome
   =====  ========  ===================================================  ============================================
   1      1527807   make signoff                                         flow to the routed block (routed database
                                                                         bit-identical to r14's), then four balance
                                                                         rounds in 49 minutes; stopped in the first
                                                                         ECO round on DPL-0033
   2      2ce2618   make signoff-eco ECO_START=clock_4, signoff run      two ECO rounds; SIGNOFF FAIL on electrical
                                                                         (2 pins over the slew limit) and record
   3      715c620   third ECO round (eco_2 to eco), signoff run          SIGNOFF FAIL on electrical (8 pins over the
                    --record                                             slew limit), stopped before DRC
   4      fe3f18b   round three's folder renamed eco_3, fourth ECO       SIGNOFF FAIL on electrical alone
                    round (eco_3 to eco), signoff run --record
   =====  ========  ===================================================  ============================================

The balance rounds gave the following, each line the block that a round
started from and its spread at ss on the sign-off extraction::

   base 0.7566
   clock_1 0.4492
   clock_2 0.3302
   clock_3 0.2706
   clock_4 0.2589
   clock-balance: clock_4 has the least spread, 0.2589 ns at ss (goal 0.26, limit 0.30)

They placed 722, 248, 219 and 27 stages and took 5, 2 and 2 stages of
earlier rounds out again, 1,207 stages in the balanced block (7,865 um2).
The first ECO round then stopped in its legalisation::

   [WARNING DPL-0011] Padding check failed (1).
    gen_writer\[2\].u_map_writer/u_map_store/u_macro_27
   [ERROR DPL-0033] detailed placement checks failed.

A balance stage abutted the tie cell u_macro_27, whose padding of one site
(kept against npc.2 in the kit's deck) the balance's legaliser does not
apply. The ECO stage now frees any cell within a site of a tie cell, and
the legaliser moved that one stage away. The balance stage itself still
legalises without the tie cells' padding, and relies on the ECO stage for
it; that is listed in section 5.

The sign-off of the second ECO round's result failed on two items::

   fail slew/func/ss_100C_1v60: 2 pins over; worst fanout25102/A 0.7516 ns (at most 0.75), ANTENNA_4856/DIODE 0.7515 ns (at most 0.75)
   fail power_mw: 131.94, recorded as 127.28 (within 2.55)

The slew pins lie on a net that the round had timed on placement
estimates. The power rose by 3.7% with the 1,207 clock stages (clock power
24.8 mW), over the record's 2%, so the record was renewed by ``signoff run
--record`` on the final database. A third and then a fourth ECO round
were added to make signoff. The third round left eight pins over, at most
10 ps: the same two and six on the scan-enable net of the clock gates of
u_emitter/gen_store[0].u_port0_gate, three of them antenna diodes. The
fourth cleared the six and left the two, which had been over at the start
of rounds two, three and four and which repair_design left each time.
(The message of commit fe3f18b says that the third round cleared them; it
did not.)

4 Results
=========

Table 4 gives the figures of the release run r15 beside those of r14. The
clock figures are the project's clock check on the sign-off extraction of
each corner, the rest the sign-off command's on the final database.

.. table:: Table 4. Release 1.0 (r14) and release 1.1 (r15)

   ======================================  ====================  ====================
   Figure                                  r14                   r15
   ======================================  ====================  ====================
   core_clk spread at ss, tt, ff (ns)      0.754, 0.428, 0.277   0.263, 0.168, 0.134
   insertion at ss (ns)                    3.907 to 4.661        4.470 to 4.733
   setup WNS at ss, func and shift (ns)    +0.835, +6.230        +0.926, +5.878
   hold WNS at ss, tt, ff (ns)             +0.417, +0.174,       +0.478, +0.187,
                                           +0.101                +0.091
   placed cells                            51,380                52,609
   cell area (um2)                         496,471               504,559
   power at tt on the workload (mW)        127.3                 131.9
   static IR drop                          0.38% (6.84 mV)       0.39% (7.04 mV)
   clock pin slew at tt (ps)               136                   136
   pins over the slew limit at ss          0                     2 (one net)
   sign-off verdict                        SIGNOFF PASS          SIGNOFF FAIL
                                                                 (electrical)
   ======================================  ====================  ====================

The clock check's lines at ss, tt and ff (func)::

   clock_checks: core_clk all     8266 pins, insertion  4.470 min  4.595 mean  4.733 max, skew  0.263 ns
   clock_checks: core_clk all     8266 pins, insertion  2.469 min  2.544 mean  2.637 max, skew  0.168 ns
   clock_checks: core_clk all     8266 pins, insertion  1.600 min  1.663 mean  1.734 max, skew  0.134 ns
   clock_checks: PASS (each corner and mode)

The worst setup path at ss in func is still the one of r14, from
gen_slice[0].u_slice/ie_count[1] to the clock gate
gen_slice[0].u_slice/gen_stage[0].u_entry_gate/u_gate (+0.926 ns), and the
worst hold path at ff runs from u_emitter/return_q[37] to
u_emitter/return_q[42] (+0.091 ns).

5 Not run or not met
====================

- The slew of net22911 at ss: fanout25102/A and its antenna diode at
  0.7516 ns against the SDC's 0.75 ns. The net was over at the start of
  ECO rounds two, three and four, and repair_design left it each time. It
  stands in signoff/pending. A repeater on the net was not tried.
- ``make signoff`` did not run from a clean checkout to its end in one
  piece at the final commit (Table 3), and ``signoff run --release`` was
  not run, since the sign-off fails. CI ran once, on commit 6d47c08 (8 of
  8 steps passed).
- The balance stage legalises its stages without the tie cells' padding
  and relies on the ECO stage to free a stage that abuts a tie cell.
- Routing a clock net again moves the leaf drivers below it by up to about
  0.24 ns (review finding B-2). The rounds absorb it, but a balance timed
  on global-route parasitics inside one session was not built, and the
  balance met its 0.26 ns goal only in its fourth round, by 1 ps. After the
  ECO rounds the clock check gives 0.263 ns at ss.
- make clock-stages fails on a pin without arrival, a path that reaches no
  split and a foreign extraction, each seen once on a bad input; its
  failures on a non-clock cell in the path, a split without taps or a tap
  without leaf drivers were not exercised. make views-pins and make
  views-slack were seen to fail on bad inputs by hand, and views-selftest
  does not cover them.

.. figure:: r15/routed.png

   Run r15 as routed.
