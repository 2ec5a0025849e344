.. ---------------------------------------------------------------------------
.. r18-r19-clock-power.rst : clock network power, second and third attempts
.. ---------------------------------------------------------------------------

==========================================================
r18a to r19 clock network power, second and third attempts
==========================================================

1 What the first attempt left
=============================

Run r17 took the core_clk network from 24.76 to 20.21 mW at tt on the
workload, against a target of 18.6 mW (runs/r17-clock-power.rst). Its
clock power report (runs/r17/clock_power_r17.txt) showed two causes that
the tree itself could remove, besides the balance stages:

- Drivers that switch every cycle whatever they drive. A clock gate's
  CLK pin takes about 2.2 uW at tt even when the gate is closed, and the
  1,288 gates and copies drove 20.6 fF each on average against their
  0.040 pF limit. The 322 leaf drivers drove 35 fF each against 0.075 pF,
  and the 317 taps 40 fF against 0.080 pF. The median cut that grouped
  them leaves most groups near half the limit, because halving a group
  also shrinks its wire.
- Delay stages larger than their job. The builder's 108 stages and the
  balance's 554 stages were clkbuf_2. A clkbuf_1 gives the same delay at
  light load for 0.62 of the energy per cycle.

The report also showed 2,534 of the 8,246 core_clk flops ungated, taking
8.66 mW of the flops' 10.99 mW, though their outputs change in under 4% of
the workload's cycles. That is the RTL change of the third attempt.

2 The second attempt
====================

Commit d868eec changes the tree's method (Block Specification, section
6.2), after a fresh review (design review, Table 5, findings C-7 to C-12,
each fixed or answered before the first full run):

- Registers, gate copies and tap loads are grouped by cutting each group
  along its longer side where the two parts need the fewest drivers at
  the load limit. Ties go to the cut where a part comes nearest a whole
  number of drivers. The load limits are unchanged.
- The builder's delay stages in front of early taps and leaf drivers are
  clkbuf_1, each driving 25 to 50 um of wire (0.27 ns at ss plus
  2.2 ns/mm), one for each 0.35 ns that a tap is early.
- The balance of the routed block may choose clkbuf_1 stages as well,
  with an energy of 0.62 against a clkbuf_2's 1.0.

3 Trials
========

Both trials ran the tree on the placement of run r17, which is bit for bit
that of run r18. Table 1 lists them. Power is a trial estimate at tt on
placement parasitics, with the clock activity of release 1.1's workload,
before the balance of the routed block; the same estimate gives 19.02 mW
for r17's tree.

.. table:: Table 1. Trials of the second attempt

   =======  ====================================  ==============  =============  =========  =========  ===========  ==========
   Trial    Builder                               Leaf drivers    Gate copies    Taps       Builder    Registers    Estimate
                                                                                            stages     at ss (ns)   (mW)
   =======  ====================================  ==============  =============  =========  =========  ===========  ==========
   r18a     first version, without the least      271             883            222        133        3.844 to     16.77
            wire of the clkbuf_1 stages and                                                            4.137
            the second sort key
   r18b     as committed (d868eec)                271             882            225        113        3.862 to     16.60
                                                                                                       4.182
   =======  ====================================  ==============  =============  =========  =========  ===========  ==========

Trial r18a went on to global routing with no overflow. Its register
arrivals at ss on the global routes ran from 3.958 ns (1% point) to
4.419 ns, against 4.224 to 4.597 ns for r17's tree on the same estimate;
the detailed routing was stopped once the full runs were ready to start.
The worst register clock pin slew at tt on placement estimates was 133 ps
(r17's tree 136 ps). Run on r17's routed clock nodes, the balance planner
with clkbuf_1 chose 545 stages as before, 344 of them clkbuf_1, for 29%
less stage energy.

4 Run r18
=========

Run r18 was ``make signoff`` in a clean clone of commit d868eec with the
locked limits beside it, on seven threads pinned to cores 0 to 6 (the own
checks on the same cores), from an empty build folder. It ran in one
piece in 2 h 36 min. Its tree is bit for bit that of trial r18b. The
balance took two rounds::

   clock_balance: 8266 clock pins, arrival 3.323 to 4.111 ns at ss, spread 0.787 ns, goal 0.260 ns
   clock_balance: 565 nodes get 591 stages, 0 stages of earlier rounds removed
   clock_balance: 8266 clock pins, arrival 3.851 to 4.148 ns at ss, spread 0.297 ns, goal 0.260 ns
   clock_balance: 75 nodes get 73 stages, 2 stages of earlier rounds removed
   clock_balance: 8266 clock pins, arrival 3.896 to 4.136 ns at ss, spread 0.240 ns, goal 0.260 ns

The sign-off ended SIGNOFF FAIL, 30 checks passed, on the record alone::

   fail power_mw: 124.69, recorded as 127.39 (within 2.55)

Every own check passed. ``signoff run --record`` on the same final
database then gave SIGNOFF PASS with 30 checks passed (the record not
compared) and wrote its figures to runs/signoff.csv (runs/r18/record.txt).
``signoff run --release`` on the same database and record then gave
SIGNOFF PASS with 31 checks passed, the record included
(runs/r18/release_check.txt). That is not the release, which needs a
``make signoff`` that passes and ``signoff run --release`` in one clean
checkout.

Table 2 gives r18 beside release 1.1 and the first attempt. Clock power
is ``make clock-power`` at tt on the workload, the rest the sign-off's
figures and the project's clock check on the sign-off extraction.

.. table:: Table 2. Release 1.1 (r16), first attempt (r17), second attempt (r18)

   ======================================  ====================  ====================  ====================
   Figure                                  r16                   r17                   r18
   ======================================  ====================  ====================  ====================
   core_clk network power (mW)             24.760                20.208 (-18.4%)       17.545 (-29.1%)
   root and trunk                          0.153                 0.136                 0.130
   feeds and splits                        0.524                 0.583                 0.549
   spine stages                            3.221 (118)           2.948 (118)           2.364 (96)
   taps                                    4.403 (317)           4.614 (317)           3.795 (225)
   tree builder's delay stages             2.301 (225)           0.536 (108)           0.386 (113)
   balance stages                          4.940 (1,207)         2.082 (619)           1.877 (662)
   leaf drivers                            4.899 (322)           4.965 (322)           4.816 (273)
   SRAM clock buffers and test clock mux   0.119                 0.117                 0.115
   clock gates and copies                  4.200 (1,288)         4.228 (1,288)         3.513 (1,032)
   flops (internal power)                  10.990                10.989                10.969
   block power, sign-off (mW)              131.94                127.39                124.69
   spread at ss, tt, ff (ns)               0.262, 0.166, 0.134   0.244, 0.162, 0.125   0.241, 0.150, 0.119
   insertion at ss (ns)                    4.471 to 4.733        4.069 to 4.313        3.900 to 4.141
   worst tree pin slew at ss (ns)          0.711                 0.687                 0.496
   setup WNS at ss, func and shift (ns)    +0.917, +5.878        +0.771, +6.057        +0.922, +6.182
   hold WNS at ss, tt, ff (ns)             +0.478, +0.187,       +0.483, +0.199,       +0.491, +0.211,
                                           +0.100                +0.099                +0.102
   clock pin slew at tt (ps)               136                   137                   130
   port register skew, worst mode (ns)     0.633                 0.456                 0.361
   placed cells, of them diodes            52,595, 4,881         51,469, 4,516         51,281, 4,891
   cell area (um2)                         504,511               496,425               487,784
   static IR drop                          0.39%                 0.38%                 0.38%
   sign-off verdict                        SIGNOFF PASS          SIGNOFF FAIL          SIGNOFF FAIL (record);
                                                                 (electrical, record)  PASS with --record
   ======================================  ====================  ====================  ====================

The clock check's lines at ss, tt and ff (func)::

   clock_checks: core_clk all     8266 pins, insertion  3.900 min  4.008 mean  4.141 max, skew  0.241 ns
   clock_checks: core_clk all     8266 pins, insertion  2.135 min  2.210 mean  2.285 max, skew  0.150 ns
   clock_checks: core_clk all     8266 pins, insertion  1.395 min  1.455 mean  1.514 max, skew  0.119 ns

The worst setup path at ss in func is still the one of r16 and r17, from
gen_slice[0].u_slice/ie_count[1] to the enable of the clock gate
gen_slice[0].u_slice/gen_stage[1].u_entry_gate (+0.922 ns). The worst hold
path at ff runs from gen_slice[15].u_slice/rec_out[61] to
u_flow_table/exit_hop1_remaining_q[13] (+0.102 ns). The worst tree pin
slew at ss fell from 0.687 to 0.496 ns, with fewer taps on each spine.
The clock pin slew at tt, the concern of review finding C-7, is 130 ps,
7 ps less than r17's, though the groups are fuller. The layout
picture is runs/r18/routed.png, and runs/r18/ holds the sign-off and own
check excerpts, the record run and both reports.

The network is within the target, 17.55 mW against 18.6 mW, and within
the budget's total in plan section 7.1. What is left over the budget's
lines is the balance (1.88 mW against 0.40), because the routed tree
still arrives 0.79 ns apart before it: the spine halves' error after
routing (plan section 6.2) is unchanged by this attempt.

5 Run r19, the third attempt
============================

Commit 51ad376 added 114 clock gate banks to the RTL, each behind the
clock gate wrapper with scan_en as its test enable, with the clock power
report's ungated flops as the reason: the token unit's five pipeline
stages, the flow table's lookup, exit and write-back stages, the build
time, the pass sequencer's class registers, the emitter's slot, row and
output stages, and the reservation registers of each slice and map
writer. A bank's enable is its registers' load condition, or, for a
pipeline data stage, the valid that travels with it and that every reader
checks. The ten bench runs passed before the run with map_cycles 877 as
before, and synthesis gave 264 clock gates (150 before).

Run r19 was ``make signoff`` in a clean clone of 51ad376, on seven
threads pinned to cores 7 to 13, beside r18, in 2 h 59 min. The balance
took four rounds (567, 512, 63 and 9 stages) to 0.245 ns at ss; its first
round predicted 0.203 ns and measured 0.492 ns, which was not analysed
further. By ``make clock-power`` (runs/r19/clock_power_r19.txt):

- core_clk network 16.870 mW: taps 4.170 (251), balance stages 3.354
  (1,144), leaf drivers 0.705 (44), clock gates and copies 4.881
  (1,394), spine stages 2.525 (102), builder stages 0.407 (122), the
  rest 0.828.
- flops 4.654 mW against 10.969 in r18: 7,925 of 8,247 flops behind a
  gate, clocked in 12.3% of the workload's cycles.
- block power 117.59 mW, setup +1.605 ns at ss (func), hold +0.395,
  +0.187 and +0.097 ns at ss, tt and ff, spread 0.247, 0.163 and 0.127 ns,
  insertion 4.134 to 4.381 ns at ss, clock pin slew 129 ps at tt, 4,268
  diodes, cell area 488,310 um2.

Every function and logic check of the sign-off passed (design, bench,
coverage, mutants at 100% and 100%, gatesim, equiv, rtl, structure), and
every own check (cell check, scan shift, four-state simulation, SRAM pin
slew, clock check). The sign-off failed on three checks (runs/r19/signoff.txt)::

   error drop/VSS: power.sources: ['met5', 3338.8, 24.48] lies on no wire of VSS
   fail signoff/appleby_maps.supply.toml: differs from build/supply/appleby_maps.supply.toml
   fail power_mw: 117.59, recorded as 127.39 (within 2.55)

The die follows the synthesized cell area (flow/hooks/core_size.tcl), and
the gated netlist is smaller, so the die came out 3,337.30 um wide
against 3,339.60. The committed supply feed points then lie 2.3 um past
the east strap ends, and the IR check cannot place its sources. The
outline is fixed for this release, so r19 cannot be released as it is.
The gates were taken out again on main (commit 0f7ccca), and run r18 is
the release candidate. To bring them back, the outline has to be held at
release 1.1's in the die sizing; that run is open.

6 Not met, not run
==================

- Release 1.2 is not made yet. ``make signoff`` and ``signoff run
  --release`` in one clean checkout of the head, whose design is r18's,
  were not run. runs/signoff.csv holds r18's figures, and the release
  bars passed on r18's own database with them. Both were run since, as
  run r20 (runs/r20-release.rst), which is release 1.2.
- The balance of the routed block still adds 662 stages (1.88 mW), over
  its 0.40 mW line in plan Table 12. The spine halves still come out of
  routing up to 0.4 ns from the estimate.
- Review finding C-10: the balance's clkbuf_1 stages drive 15 um of wire
  and run fast at ff by about 0.02 ns a stage. The spread at ff was
  0.119 ns in r18.
- The RTL clock gates of r19 wait for an outline held at release 1.1's.
  The balance's misprediction in r19's first round (0.203 ns planned,
  0.492 ns measured) is not analysed.
- A transition target inside the tree (P-4) is still not set, though the
  worst tree pin at ss fell to 0.496 ns.
- The antenna margin stays at 30%, the ECO stage's repair_design still
  counts diodes as fanout loads, and the balance still legalises without
  the tie cells' padding (review B-2), as listed for r17.
