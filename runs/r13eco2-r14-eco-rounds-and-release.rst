.. ---------------------------------------------------------------------------
.. r13eco2-r14-eco-rounds-and-release.rst : ECO rounds on r13, release run
.. ---------------------------------------------------------------------------

==================================================
r13eco2 to r14 ECO rounds and the release run
==================================================

1 ECO route in a session of its own
===================================

The ECO stage on r13 (r13eco) failed in detailed route. Its log shows why
the retries could not recover. Each DRT-1231 stop was followed by a second
detailed_route in the same session, and that call began where the first
one had stopped, with the first call's violations already counted::

   [ERROR DRT-1231] Pin u_pass_seq/start_q\[1\]$_DFFE_PN0P_/RESET_B does not have access point
       Completing 70% with 1054 violations.
   eco: no access point at u_pass_seq/start_q\[1\]$_DFFE_PN0P_/RESET_B, routing net18513 again
       Completing 10% with 1054 violations.

The second stop added its own, and three further passes left 2,472
shorts on met1 to met4. The two pins belong to reset nets that the ECO did
not touch.

The stage now writes its legalised placement with the global routes
(eco_placed.odb), and flow/eco_route.tcl routes it in a fresh session. On
DRT-1231 the script lists the pin's net and exits, and the make target
starts the route again from the saved placement, with every listed net
unrouted. The list holds at most ECO_ACCESS_ATTEMPTS nets (5) before the
stage fails.

2 Runs
======

Table 1 lists the runs. Each ran the repair on the sign-off extraction of
the database before it, on eight pinned threads unless the table says
otherwise.

.. table:: Table 1. ECO rounds and the release run

   =======  ==================  ===========================================================
   Run      Start               Change and outcome
   =======  ==================  ===========================================================
   r13eco2  r13, routed         first ECO round. 112 buffers in 87 nets, 13 cells resized, 5
                                hold buffers; 129 cells and 222 nets changed. Two route
                                attempts stopped on DRT-1231 (net18513, net18590), the third
                                routed to 0 violations in 3.6 minutes, and two antenna
                                rounds followed (11.5 minutes in all). Sign-off stopped
                                before DRC and LVS, once its timing had shown 5 pins over
                                slew at ss.
   r13eco3  r13eco2, routed     second round, seven threads. 3 buffers, 2 cells resized; 5
                                cells and 10 nets changed. Routed to 0 violations with one
                                antenna round in 9.2 minutes. SIGNOFF PASS (build/signoff/
                                r13eco3).
   r14      clean checkout      make signoff at commit 0d81d99: the flow from synthesis, the
                                two ECO rounds, the sign-off command and the own checks, in
                                one piece.
   =======  ==================  ===========================================================

The repair of r13eco2 found 24 slew, 75 fanout and 4 capacitance
violations. The fanout count includes the antenna diodes, which the flow's
fanout limit of 16 counts as loads, so the long nets that carried 10 to 38
diodes each were split by it. The 5 pins left after it lay on nets that the
round had timed on placement estimates, and the extraction read them up to
1.03 ns::

   fail slew/func/ss_100C_1v60: 5 pins over; worst fanout25025/A 1.028 ns (at most 0.75), u_emitter/place21140/X 0.9778 ns (at most 0.75)

The second round repaired those on the extraction of r13eco2. make signoff
therefore runs two rounds, each from an extraction by the sign-off's own
rules (flow/views_extract.tcl, whose output equals the sign-off's SPEF but
for the divider and the date on r13).

3 Sign-off of r13eco3
=====================

The sign-off of r13eco3 passes every check::

   SIGNOFF PASS appleby_maps: 31 passed; not applicable: frozen, levels, faults

Table 2 compares it with r13, both from the whole sign-off command
(build/signoff/r13 and build/signoff/r13eco3).

.. table:: Table 2. r13 against r13eco3

   ====================================  ==============================  ==============================
   Figure                                r13                             r13eco3
   ====================================  ==============================  ==============================
   setup WNS func ss                     +0.852 ns                       +0.835 ns
   hold WNS ss / tt / ff                 +0.407 / +0.136 / +0.051 ns     +0.417 / +0.174 / +0.101 ns
   pins over slew ss / tt / ff           220 / 0 / 0                     0 / 0 / 0
   pins over capacitance                 0                               0
   IR drop VDD                           0.38% (6.84 mV)                 0.38% (6.84 mV)
   power at tt (workload)                127.3 mW                        127.3 mW
   DRC, LVS, routing, antennas           0, pass, 0, 0                   0, pass, 0, 0
   verdict                               SIGNOFF OPEN                    SIGNOFF PASS
   ====================================  ==============================  ==============================

The worst setup path is still the entry gate of slice 0, now at +0.835 ns.
The hold margin of the repair (0.10 ns on the flow SDC) raised the worst
hold at ff from +0.051 to +0.101 ns. The ECO leaves clock nets as the tree
built them, so the clock arrival spread is r13's.

4 Release run r14
=================

r14 is ``make signoff`` in a clean clone of commit 0d81d99, pinned to cores
7 to 14 with eight threads (the own checks on three), started with an empty
build folder. Table 3 gives its steps.

.. table:: Table 3. Steps of r14

   ============================================  ==========  ===========================================
   Step                                          Wall time   Outcome
   ============================================  ==========  ===========================================
   flow, synthesis to GDS                        53 min      0 router violations
   ECO round 1 with its extraction               23 min      two listed nets, as in r13eco2
   ECO round 2 with its extraction               13 min      5 cells, 10 nets, as in r13eco3
   sign-off command                              27 min      SIGNOFF PASS, 30 checks pass
   own checks                                    12 min      all pass but the clock check
   ============================================  ==========  ===========================================

The flow repeated r13 exactly: the detailed route's database has the same
checksum in both runs, and the ECO rounds gave the same repairs and
route attempts as r13eco2 and r13eco3. The sign-off's figures equal those
of r13eco3 but for the simulator's run time. The sign-off ended::

   SIGNOFF PASS appleby_maps: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had nothing to compare in the clone, since no lock lies
beside it; in the working checkout at the same commit it passes (2 of 2
items). The own checks passed the cell check on the netlist and on the
GDS (0 cells off the list), the scan shift simulation (8 chains, longest
1,036), the four-state simulation, the SRAM pin slew (0.079 ns worst at
ss) and every selftest. The clock check failed on the spread::

   clock_checks: core_clk all     8266 pins, insertion  3.907 min  4.299 mean  4.661 max, skew  0.754 ns
   clock_checks: FAIL core_clk arrival spread 0.754 ns at ss_100C_1v60 is over the target of 0.3 ns

At tt and ff the spread is 0.428 and 0.277 ns. ``make signoff`` therefore
ended with an error after 2 hours 9 minutes. ``make views`` then built and
checked every view from r14's database in 4.5 minutes.

5 Release bars
==============

The release bars ran in the same clone after r14 (``signoff run
signoff/appleby_maps.toml --release``, build/signoff/release there) on
eight threads pinned to cores 7 to 14, in 27.5 minutes::

   SIGNOFF PASS appleby_maps: 30 passed; not applicable: lock, frozen, levels, faults

The project's own clock_spread row stays in signoff/pending, which the
command does not judge.

CI (``make ci`` in a clean clone with an empty HOME) now runs the function
steps beside the layout steps. With the flow on four threads on cores 0 to
3 and the function steps on cores 4 to 6, beside r14, it passed 8 of 8
steps in 22.1 minutes, against 25.8 minutes in sequence on r13's commit. On
its default cores (flow on eight threads on cores 7 to 14, function steps
on cores 0 to 6) and an otherwise idle machine, commit 2092741 passed 8 of 8
in 19.3 minutes, within the 20-minute aim. Global placement takes 14
minutes of it.

6 Not run or not met
====================

- The clock spread target at ss (0.754 ns against 0.3 ns) is missed and
  listed in signoff/pending under clock_spread. A second balance on the
  extraction was not tried. ``make clock-tap-spread`` on r14 (DB and
  CLOCK_PARASITICS of the clone) splits the spread between and within the
  312 taps::

     clock_tap_spread: tap means 3.917 to 4.610 ns, 0.694 ns apart
     clock_tap_spread: within a tap -0.148 to +0.160 ns of its mean, 0.307 ns with every tap mean equal

  At ff the same figures are 0.254 and 0.117 ns. A balance of the taps
  alone would therefore leave 0.307 ns at ss, over the target, and the
  leaf drivers would need a balance of their own. The r13 record's -0.14
  to +0.09 ns within a tap was narrower than this measure because it took
  each padded leaf driver as a tap of its own. This report looked at the
  flops alone (8,246 pins under 312 taps). Over the clock check's 8,266
  pins under 317 taps the figures are 3.925 to 4.621 ns between tap means
  and -0.148 to +0.161 ns within a tap (record of runs r15a to r15).
- The sign-off of r13eco2 was stopped before DRC and LVS, once r13eco3 was
  under way.
- The pin positions of the integration notes were not measured again.

.. figure:: r14/routed.png

   Run r14 as routed.
