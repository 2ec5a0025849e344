.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering runs
.. ---------------------------------------------------------------------------

==========================
Appleby-MAPS Design Review
==========================

1 Review
========

The block specification was reviewed before the RTL was written, by working
concrete cases through it step by step and recomputing its budgets. Only
faults shown with a failing case were kept. The first review sorted its
findings into ordinary operation (R-O), budgets (R-B), and limits, errors and
mode changes (R-L). A second review of the revised specification found the
cases S-1 to S-5. Every fix is now part of the Appleby-MAPS Block
Specification or the Appleby-MAPS Interface Specification.

2 Findings
==========

Table 1 gives each finding with its failing case, its severity, its fix and
the testbench run or layout run that covers it. A bench run is named by its
plusargs, as the sign-off names it.

.. table:: Table 1. Review findings

   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | Id         | Failing case                       | Severity | Fix                                    | Covered by                         |
   +============+====================================+==========+========================================+====================================+
   | R-O1       | A request in the input register or | serious  | req_ready falls at the trigger, and    | bench run test=review_a: requests  |
   |            | FIFO at the trigger waited about   |          | the parser completes every beat        | at T-1, T and T+1 and a full FIFO  |
   |            | 550 cycles and was added only      |          | accepted before it ahead of the pass.  | at the trigger, each counted in    |
   |            | during emission, so the pass read  |          | The cut-off is specified at the pins   | the stated MAP set                 |
   |            | a pending count of 0 for it.       |          | with an either-outcome window.         |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-B1       | Read data at 6.83 ns against a     | serious  | dout1 is captured beside the macro at  | bench run test=review_a:           |
   |            | write due at 12.02 ns left 5.19 ns |          | edge 1, the add has the next full      | back-to-back and one-apart         |
   |            | for SRAM clock skew, wire, a       |          | cycle and the write is at edge 2. The  | requests to one flow. Placed       |
   |            | bypass mux, a 16-bit add and the   |          | bypass covers the two previous writes. | timing of the capture and write    |
   |            | write select, a slack of +1.1 to   |          |                                        | paths, in the placement run record |
   |            | -0.5 ns at ss.                     |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-B2       | The 0.04 ns transition limit of    | serious  | A driver is placed by script beside    | slew at every SRAM input pin at    |
   |            | the 220 SRAM address and mask pins |          | each pin, with halos of a few um on    | ss_100C_1v60 and ff_n40C_1v95      |
   |            | (addr0, addr1 and wmask0) is out   |          | pin edges. The flow reads a copy of    | after routing, in the routing run  |
   |            | of reach. buf_8 gives 59 ps and    |          | the view without the limit, and pins   | record                             |
   |            | clkbuf_8 74 ps into a bare pin.    |          | that still miss are listed under       |                                    |
   |            |                                    |          | [[timing.macro_pin]] and held to the   |                                    |
   |            |                                    |          | SDC's limit.                           |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-L1       | With offsets at 70 and 58 and      | serious  | A table is applied as one unit between | bench run test=review_a: a table   |
   |            | class 1 cut to 10 flows, flows 170 |          | builds, and only if first[0] is 0, the | change with offsets above 0 and an |
   |            | to 179 were read twice, 12 cycles  |          | entries do not decrease and first[7]   | empty class, every flow read once  |
   |            | apart and inside the 25-cycle      |          | is at most 512. Each write sets every  | per pass in class order. bench run |
   |            | write-back latency. They were      |          | offset to 0. The token stage takes the | test=config: a rejected table is   |
   |            | granted twice and debited once,    |          | class from the sequencer, and the flow | acknowledged with TABLE_INVALID    |
   |            | and flows 100 to 109 got nothing.  |          | word no longer holds it.               | and changes nothing                |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-O2       | A MAP lead written during emission | moderate | A configuration packet takes effect    | bench run test=review_a: a packet  |
   |            | gave channels 1 to 15 a different  |          | only between builds. It waits at the   | of each kind during a build        |
   |            | alloc start from channel 0.        |          | head of the FIFO until the build ends. | changes only the next MAP set      |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-O3, R-L2 | No packet carried a bucket depth.  | moderate | The class table carries a 16-bit       | bench run test=review_a: an idle   |
   |            | An idle flow at rate 4,095 wrapped |          | bucket depth per class, with a reset   | flow refilled to its depth,        |
   |            | its 16-bit level after 17 MAPs,    |          | value. Refill is computed in 17 bits   | pending driven to saturation and a |
   |            | and 258 requests of 255 wrapped    |          | and clipped, pending saturates at      | request to a disabled flow         |
   |            | the pending count.                 |          | 65,535 and requests for disabled flows |                                    |
   |            |                                    |          | are dropped.                           |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-O4       | A flow adds at most one IE per     | moderate | The cycle budget is marked as an upper | bench run test=workload: the       |
   |            | channel and spills once per        |          | bound, and the reachable bound is      | heaviest reachable set (FIGURE     |
   |            | channel, so a set holds at most    |          | given beside it.                       | map_cycles) and channel 15 filled  |
   |            | 575 IEs and no workload could      |          |                                        | to its reachable maximum           |
   |            | reach the 1,936-beat emission of   |          |                                        |                                    |
   |            | the cycle budget.                  |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-O5       | A registered map_ready reorders    | moderate | map_ready is the one unregistered      | bench run test=traffic: random     |
   |            | beats or halves the rate, with     |          | stream input. It drives only the       | map_ready with single-cycle drops, |
   |            | emission at 3,872 cycles and the   |          | enables of the output register and the | order and no loss. Placed timing   |
   |            | MAP set at 4,425.                  |          | skid buffer beside its pin.            | of map_ready in func               |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-B3       | The pin map of port 1 was wrong.   | moderate | The pin map is corrected, and the      | floorplan picture with the pin     |
   |            | addr1[8:7] lie on the bottom edge  |          | emission read addresses come from      | sides of each store, in the first  |
   |            | and addr1[6:2] low on the right    |          | counters beside each writer.           | placement run record               |
   |            | edge, so seven of nine             |          |                                        |                                    |
   |            | read-address bits are at the port  |          |                                        |                                    |
   |            | 0 corner.                          |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-B4       | The input register and a full      | moderate | The cycle budget gives the drain 12    | bench run test=review_a: a full    |
   |            | 8-entry FIFO hold nine beats, the  |          | cycles, for a total of 2,494.          | FIFO at the trigger                |
   |            | last written at cycle 11 or 12, so |          |                                        |                                    |
   |            | the drain does not fit 8 cycles.   |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-L3       | An asynchronous ts_rst_n at 29.6   | moderate | The word, the valid bit and the toggle | bench run test=resets: ts_rst_n    |
   |            | ns cleared the 34 word flops       |          | take the synchronised reset as a       | asserted in each core cycle of a   |
   |            | across the core's capture edge at  |          | synchronous clear and change only on   | timestamp transfer, whole          |
   |            | 30 ns, so the core could latch     |          | ts_clk edges. A trigger lost this way  | timestamp or none                  |
   |            | valid 1 with a partly cleared      |          | is specified.                          |                                    |
   |            | time.                              |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | R-L4       | In shift the timestamp registers   | moderate | In shift every functional port keeps   | signoff run --early in func and    |
   |            | run on core_clk, so a 40 ns delay  |          | its delay, given against core_clk.     | shift, with no unconstrained input |
   |            | on ts_clk gave about -39 ns of     |          |                                        | and no crossing failure            |
   |            | slack, or with ts_clk left out the |          |                                        |                                    |
   |            | inputs were unconstrained.         |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | S-1        | Configuration packets queued at    | serious  | Complete packets queued at the trigger | bench run test=review_b: a         |
   |            | the trigger had contradictory      |          | are applied during the drain, and a    | contention region change and then  |
   |            | rules (apply or hold), which gave  |          | partial class table stays partial.     | a request, queued at the trigger   |
   |            | wrong grants or a hang.            |          | Reservation and the loading of free    |                                    |
   |            |                                    |          | minislots start after the drain, and   |                                    |
   |            |                                    |          | configuration is constant from then    |                                    |
   |            |                                    |          | on.                                    |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | S-2        | A full acknowledge queue at the    | serious  | Acknowledges keep leaving during the   | bench run test=review_b: a full    |
   |            | trigger could hang the block if    |          | drain. For the acknowledge rule a MAP  | acknowledge queue with map_ready   |
   |            | acknowledges stopped at the        |          | set begins when the drain ends.        | low at the trigger, then map_ready |
   |            | trigger.                           |          |                                        | rises                              |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | S-3        | ts_rst_n asserted asynchronously   | moderate | ts_rst_n passes through two ts_clk     | bench run test=review_b: ts_rst_n  |
   |            | and used as a synchronous clear    |          | flops without asynchronous reset, so   | asserted just before the edge that |
   |            | could still pass a partly cleared  |          | assertion and release are both         | samples ts_build. bench run        |
   |            | timestamp as valid.                |          | synchronous. test_mode bypasses them.  | test=reset_min                     |
   |            |                                    |          | The two edges are part of the minimum  |                                    |
   |            |                                    |          | reset length.                          |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | S-4        | A disabled flow still received     | serious  | A disabled flow gets no grant, and the | bench run test=review_b: a flow    |
   |            | grants from its old pending count. |          | pass writes back 0 for its pending     | with pending and tokens is         |
   |            |                                    |          | count and tokens. A FLOW_PARAM that    | disabled, gets no grant and,       |
   |            |                                    |          | disables a flow also clears its state  | enabled again, has no old pending  |
   |            |                                    |          | word.                                  | count                              |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | S-5        | In scan capture (test_mode 1,      | moderate | The shift-mode constraints set only    | timing in shift at ss_100C_1v60    |
   |            | scan_en 0) the timestamp registers |          | test_mode by case analysis and leave   | and ff_n40C_1v95, and signoff run  |
   |            | run on core_clk and feed core      |          | scan_en free, so shift and capture     | --early in shift                   |
   |            | flops, and neither timed mode      |          | paths are both timed for setup and     |                                    |
   |            | checked those paths.               |          | hold on core_clk.                      |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+

3 Clock tree review
===================

The core_clk tree was redesigned after run r10, whose tree gave 9.59 to
12.04 ns of insertion at ss and a 2.45 ns spread after routing. The new
tree (Block Specification, section 6.2) and its clock check were reviewed
against the requirements and the specification by working cases through
the script on the placed database of run r12. The review ran while r12 was
in the flow, so r12 itself had the first fault below. Table 2 gives the
findings.

.. table:: Table 2. Clock tree review findings

   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | Id         | Failing case                       | Severity | Fix                                    | Covered by                         |
   +============+====================================+==========+========================================+====================================+
   | T-1        | The flow's CTS step clones every   | serious  | The tree is built in POST_CTS_TCL,     | run r13: 4_1_cts log, clock check  |
   |            | clock inverter next to its loads   |          | after that step, and the stock step    | on the routed block                |
   |            | after PRE_CTS_TCL. In r12 one      |          | is given only ts_clk.                  |                                    |
   |            | spine inverter became 17 on one    |          |                                        |                                    |
   |            | net (1.18 ns slew), and arrivals   |          |                                        |                                    |
   |            | spread 2.22 ns at ss.              |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | T-2        | The balance stalled: pads 3 um     | serious  | Pads in every pass, spaced to drive    | run r13: balance passes in the     |
   |            | apart gave 0.2 ns, not the 0.35 ns |          | wire; a spine node over two tap points | 4_1_cts log; spread after          |
   |            | assumed; clkbuf_8 taps on loaded   |          | drives at most four taps; the east     | extraction in the run record       |
   |            | nodes could not be made faster;    |          | spine has only its own half's tap      |                                    |
   |            | the partial spine's west half had  |          | points; leaf drivers are sized and     |                                    |
   |            | no wire. Spread 0.98 ns at ss.     |          | padded too.                            |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | T-3        | Level-1 spine nets carried up to   | serious  | Four taps at most on each level-1      | clock check slew table at ss on    |
   |            | 18 taps (0.71 ns slew at ss), and  |          | inverter, taps held to 0.08 pF; the    | the routed block                   |
   |            | the split to level-3 wires run     |          | specification states the spine's       |                                    |
   |            | 830 um against the stated 600 um.  |          | 830, 415 and 207 um stages.            |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | T-4        | The clock check used the flow's    | moderate | A routed database needs an extraction, | check-clocks-selftest (a SPEF of   |
   |            | SPEF for every corner, or          |          | the sign-off's per corner where it     | another layout fails on its        |
   |            | placement estimates, on a routed   |          | exists, and one that leaves over 500   | unannotated drivers)               |
   |            | block, and passed without saying   |          | drivers unannotated is refused.        |                                    |
   |            | so.                                |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | T-5        | The spread selftest passed on any  | moderate | The broken database also has a         | check-clocks-selftest              |
   |            | routed database, since the good    |          | register behind 14 extra stages and    |                                    |
   |            | one already failed the target, and |          | must fail the insertion target, and    |                                    |
   |            | the insertion target was never     |          | its spread must exceed the good        |                                    |
   |            | exercised.                         |          | database's by 1 ns.                    |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | T-6        | Sizing does not track from ss to   | moderate | clkbuf_1 is no longer used; taps and   | clock check at ff on the routed    |
   |            | ff: at 0.035 pF clkbuf_1 and       |          | leaves keep clkbuf_8, 4 and 2 and      | block                              |
   |            | clkbuf_8 differ by 0.26 ns at ss   |          | sdlclkp_4 and 2. The balance is still  |                                    |
   |            | and 0.036 ns at ff.                |          | made at ss only.                       |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | T-7        | The specification claimed balance  | minor    | Text corrected: stage kinds match,     | this review                        |
   |            | without delay cells and equal wire |          | pads and sizes make the rest, the      |                                    |
   |            | on every spine; Table 10 added up  |          | partial spine is named, the insertion  |                                    |
   |            | to 4.3 ns, not 5.0 ns; SRAM clock  |          | basis shows 0.7 ns for extraction, and |                                    |
   |            | pins were left out of the slew bar |          | the slew bar covers SRAM clock pins.   |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+

4 Clock balance review
======================

The balance of the routed tree on the sign-off extraction (Block
Specification, section 6.2) was reviewed against the requirements and the
specification before its first full run, by working the trial rounds on
the routed database of run r14 through the planner and the timer. Table 3
gives the findings. The fixes went into the stage before the release run
r15.

.. table:: Table 3. Clock balance review findings

   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | Id         | Failing case                       | Severity | Fix                                    | Covered by                         |
   +============+====================================+==========+========================================+====================================+
   | B-1        | The planner ignored the load that  | serious  | The driver of the net above each       | run r15: balance rounds, clock     |
   |            | a stage takes off the net above    |          | staged node is timed again at its new  | check on the routed block          |
   |            | its node. A clkinv_8 split input   |          | load, and the change is applied to     |                                    |
   |            | is 0.020 pF and a clkbuf input     |          | every leaf driver below it before the  |                                    |
   |            | 0.002 to 0.004 pF, so              |          | level is planned again. The fixed      |                                    |
   |            | clock_trunk_4 came out 0.063 ns    |          | error term was fitted again to stages  |                                    |
   |            | earlier, and an unstaged leaf      |          | beside their node (-0.017 ns).         |                                    |
   |            | under clock_tap_64 0.105 ns        |          |                                        |                                    |
   |            | earlier. Trial round 1 measured    |          |                                        |                                    |
   |            | 0.360 ns against 0.200 planned.    |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | B-2        | Routing a changed net again moves  | serious  | Not fixed in the stage. Rounds are     | run r15: spread of each round      |
   |            | leaf drivers already in the        |          | bounded, the round with the least      | in the run record                  |
   |            | window. In trial round 2 the net   |          | spread is kept, and the window's end   |                                    |
   |            | of clock_tap_230 went from 0.065   |          | is kept from the first round, so that  |                                    |
   |            | to 0.093 pF and clock_leaf_245,    |          | stages which overshoot are replaced.   |                                    |
   |            | with no stage planned, 0.17 ns     |          | A balance timed on global-route        |                                    |
   |            | later; the spread went from 0.360  |          | parasitics inside one session was not  |                                    |
   |            | to 0.395 ns, and with the window   |          | built.                                 |                                    |
   |            | taken again each round its end     |          |                                        |                                    |
   |            | crept from 4.672 to 4.753 ns.      |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | B-3        | A miss of the stage's own goal     | moderate | The stage keeps the round with the     | make signoff of run r15            |
   |            | (0.26 ns) stopped make signoff     |          | least spread and fails only over the   |                                    |
   |            | before the ECO rounds and the      |          | target of 0.3 ns; make signoff goes on |                                    |
   |            | sign-off, although 0.295 ns meets  |          | from that round and fails at its end.  |                                    |
   |            | the target, and the loop went on   |          |                                        |                                    |
   |            | from a worse round.                |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | B-4        | With the window's end fixed, a     | moderate | The end moves to the latest leaf       | run r15: balance rounds            |
   |            | late leaf driver without stages of |          | driver without stages of its own where |                                    |
   |            | its own could not be pulled back,  |          | that is later. The specification's     |                                    |
   |            | and the plan still claimed that no |          | text no longer makes the claim.        |                                    |
   |            | leaf driver passes the window.     |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | B-5        | The edge at a split's input was    | minor    | The input edge is the one that arrives | run r15: balance rounds            |
   |            | taken by counting inversions down  |          | within the first half period.          |                                    |
   |            | from the node itself, the wrong    |          |                                        |                                    |
   |            | one at every split: 0.459 ns was   |          |                                        |                                    |
   |            | planned at clock_split_4_8 where   |          |                                        |                                    |
   |            | the true edge gives 0.424 ns.      |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+

The review found sound: the stages track from ss to ff (their delay ratio
is 2.8 to 3.0 against the tree's 2.7, and the ff spread fell from 0.277 to
0.166 ns in the first trial); no hold miss appeared in either mode at ss
or ff; clock pin slew at tt stayed within 136 ps; the port registers
stayed within their bar; the stages legalised with at most 12 um of
movement; and every failure of the stage stops it with an error.

5 Clock power review
====================

The tree's method was changed to lower the clock network's power (Block
Specification, sections 6.2 and 7): a feed for each spine half, clkbuf_2
stages in place of clkbuf_8 in front of early taps and leaf drivers, taps
and leaf drivers corrected in passes of their own, a split of late taps
(since taken out), twice the spacing on the nets from the root to the taps, and stage chains
of least energy in the balance of the routed block. It was reviewed
against the requirements and the specification by working the builder's
passes on the placed database of run r16 and on the trial databases of
the change. Table 4 gives the findings. Each was fixed before the first
routed trial of the changed tree (run record r17).

.. table:: Table 4. Clock power review findings

   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | Id         | Failing case                       | Severity | Fix                                    | Covered by                         |
   +============+====================================+==========+========================================+====================================+
   | C-1        | The routing rule did nothing.      | serious  | The rule is made with -spacing \*2 and | the tree stage stops with FLW-0941 |
   |            | create_ndr -spacing 2x is refused  |          | the stage reads back each of met2 to   | unless the rule doubles the        |
   |            | with six ODB-1009 warnings, the    |          | met4 and stops unless the spacing is   | spacing; seen failing on 2x        |
   |            | rule read back from the database   |          | twice the layer's minimum.             |                                    |
   |            | had zero spacing on every layer,   |          |                                        |                                    |
   |            | and the log still said 147 nets    |          |                                        |                                    |
   |            | were routed at twice the spacing.  |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-2        | A feed of an odd number of pads    | moderate | The model counts the wires that the    | balance passes in the 4_1_cts log  |
   |            | drives one wire fewer than the     |          | pads drive (one fewer for an odd       | of run r17                         |
   |            | model assumed. Halves 2_0, 4_0 and |          | number), and the feed is planned again |                                    |
   |            | 4_8 asked for 0.475, 0.495 and     |          | in each of three passes.               |                                    |
   |            | 0.430 ns and got 0.300, 0.253 and  |          |                                        |                                    |
   |            | 0.251 ns.                          |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-3        | The feed target was taken once, in | moderate | Each pass feeds every half up to the   | balance passes in the 4_1_cts log  |
   |            | pass 1. A shift of the whole trunk |          | latest arrival without its own feed,   | of run r17: no feed on the latest  |
   |            | then gave the latest half, 3_8, a  |          | so a common shift adds nothing.        | half                               |
   |            | pad (clock_feed_28, 0.351 ns), and |          |                                        |                                    |
   |            | every other half as much more.     |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-4        | The tap split undid T-3: six       | moderate | The split was taken out. Held to four  | 4_1_cts log of run r17: taps per   |
   |            | level-1 spine nodes drove 6 to 9   |          | taps on each level-1 node, it found no | level-1 node; clock check slew     |
   |            | taps, one output at 0.355 ns of    |          | tap to split in the trial of the fixed | table at ss                        |
   |            | slew against a median of 0.199 ns, |          | builder.                               |                                    |
   |            | and the twins were never sized.    |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-5        | The clkbuf_2 stage model           | minor    | Each stage is placed to drive the full | balance passes in the 4_1_cts log  |
   |            | over-predicted: a one-stage chain  |          | length, and the model is 0.22 ns plus  | of run r17                         |
   |            | drove half the length planned, and |          | 1.2 ns/mm.                             |                                    |
   |            | a stage beside its node gave       |          |                                        |                                    |
   |            | 0.225 ns at ss, not 0.28 ns.       |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-6        | Section 6.2 and the script's       | minor    | Both rewritten for the spine halves,   | this review                        |
   |            | comments still described one feed  |          | the clkbuf_2 stages and the routing    |                                    |
   |            | per spine and clkbuf_8 stages.     |          | rule.                                  |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+

The review found sound: every register sees a rising edge at ss (an even
number of inversions on all 8,266 paths); a half without taps gets no
split and no feed; a stage that is taken out leaves no net behind; the
clkbuf_2 stages drive no register and their output slew is at most
0.125 ns at ss; and their delay ratio from ss to ff, 3.03 against 2.75 to
2.87 for the tree's other stages, moves a register by less than 0.01 ns
for each stage.

5.1 Second clock power review
-----------------------------

The second change to the tree's method groups registers, gate copies and
tap loads by the cut that needs the fewest drivers at the load limit
instead of the median, takes clkbuf_1 for the builder's delay stages in
front of taps and leaf drivers, and lets the balance of the routed block
choose clkbuf_1 stages as well (Block Specification, section 6.2). It was
reviewed against the requirements and the specification by reading the
change, running its procedures on test groups of 2,500 to 8,000 entries,
and reading the log and power estimate of the change's trial on the
placement of run r17 (trial r18a). Table 5 gives the findings.

.. table:: Table 5. Second clock power review findings

   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | Id         | Failing case                       | Severity | Fix                                    | Covered by                         |
   +============+====================================+==========+========================================+====================================+
   | C-7        | Fuller groups leave little slew    | serious  | The limits stay, since the median cut  | clock check slew table at tt of    |
   |            | margin: a clkbuf_8 leaf reaches    |          | already made groups up to the limit    | runs r18 and r19                   |
   |            | 140 ps at tt at 0.075 pF, and a    |          | and run r17's worst pin was 137 ps.    |                                    |
   |            | group estimated at 0.074 pF that   |          | On placement estimates the worst pin   |                                    |
   |            | routes 7 fF heavier reaches the    |          | at tt is 133 ps with the new groups    |                                    |
   |            | 150 ps bar. Test groups had 200 of |          | and 136 ps with the old. The routed    |                                    |
   |            | 242 groups over 90% of the limit,  |          | runs decide; a miss there lowers the   |                                    |
   |            | against 30 of 352.                 |          | packing target below the limit.        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-8        | The trial stopped at the clock     | serious  | The balance planner was run on the     | runs r18 and r19, sections 3 and 4 |
   |            | tree. Nothing showed the routed    |          | routed nodes of run r17 with and       | of their record                    |
   |            | spread, hold at ff, slew at tt or  |          | without clkbuf_1 (545 stages either    |                                    |
   |            | the balance planner with clkbuf_1, |          | way, 344 of them clkbuf_1, 29% less    |                                    |
   |            | and the power estimate left out    |          | stage energy), and the tree was timed  |                                    |
   |            | the balance stages.                |          | on the global routes of the trial      |                                    |
   |            |                                    |          | before the full runs.                  |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-9        | Comments and section 6.2 still     | minor    | Both rewritten: the grouping, the      | this review                        |
   |            | described clkbuf_2 stages and left |          | clkbuf_1 stages and their wire, and    |                                    |
   |            | clkbuf_1 out of the tree.          |          | the stage kinds of the balance.        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-10       | A clkbuf_1 stage with no wire runs | minor    | Builder stages drive 25 to 50 um of    | clock check spread at ff of runs   |
   |            | fast at ff: 0.26 ns at ss gives    |          | wire, and a tap takes one stage for    | r18 and r19                        |
   |            | 0.071 ns at ff against about       |          | each 0.35 ns it is early. The          |                                    |
   |            | 0.094 ns for the rest of the tree, |          | balance's stages keep 15 um; their ff  |                                    |
   |            | 0.02 ns early per stage.           |          | error is left to the spread margin at  |                                    |
   |            |                                    |          | ff (0.125 of 0.3 ns in run r17).       |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-11       | The tie-break comment said "closest| minor    | The comment now says what the code     | this review                        |
   |            | to full", but for a part over the  |          | does, which gave fewer groups on the   |                                    |
   |            | limit the code scores the amount   |          | test groups (242 against 287).         |                                    |
   |            | over a whole number of drivers.    |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+
   | C-12       | Entries with one coordinate kept   | minor    | Entries are sorted on the other axis   | this review                        |
   |            | their input order, so a cut inside |          | first, then on the cut axis.           |                                    |
   |            | a column split it arbitrarily.     |          |                                        |                                    |
   +------------+------------------------------------+----------+----------------------------------------+------------------------------------+

The review found sound: the cut's running loads equal the group load of
each part to 6e-17 pF, both parts of a cut are never empty, a single
entry over the limit ends as a group of its own, and the split takes
0.4 to 0.7 s on this block's registers. It also noted, not changed, that
a test clock mux without registers would fail in the grouping, as it did
before.

6 Status
========

The results of the covering runs are kept in the run records. The bench
runs of Tables 1 and 2 pass in the bench check of the sign-off command on
every run from r10 on. The layout rows are covered as follows.

- R-B1 and R-O5: the capture and write paths of the flow table and the
  map_ready paths meet setup and hold in the sign-off of run r16, which is
  the release run (runs/r16-release.rst).
- R-B2: the SRAM input pin slew is measured by the project's check
  (make check-sram-slew) after routing. The pins stay over the typical
  view's 0.04 ns at ss (0.080 ns in run r13), are held to the SDC's limit
  under [[timing.macro_pin]], and the paths through them are estimates.
- R-B3: the orientation of every store, which sets its pin sides, is held
  by the floorplan check in CI on every placement.
- R-L4 and S-5: signoff run --early passes in CI in both modes.
- T-1 to T-7 and B-1 to B-5: the clock check on the routed block of run
  r16, the release run (runs/r16-release.rst), which repeats the balance
  of run r15 (runs/r15-clock-balance.rst) bit for bit. B-2 is not fixed.
- C-1 to C-6: run r17 (runs/r17-clock-power.rst). Its tree stage read the
  doubled spacing back on met2 to met4 (and stopped with FLW-0941 on the
  old argument, tried by hand), no half took a feed it did not need, no
  stage was taken out again, level-1 spine nodes drive at most four taps,
  and the clock check passed at ss, tt and ff in both modes with a worst
  tree pin slew of 0.687 ns at ss.
