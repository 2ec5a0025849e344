.. ---------------------------------------------------------------------------
.. r12-r13-clock-tree-and-closure.rst : new clock tree, closure runs
.. ---------------------------------------------------------------------------

=============================================
r12 and r13 New clock tree and closure runs
=============================================

1 Runs
======

Run r10 ended open on hold, slew, capacitance, one port buffer and the
port-register clock spread. Most of it came from the core_clk tree: 9.59
to 12.04 ns of insertion at ss after extraction, 2.45 ns of spread, and
balance made with clkbuf_2 stages that did not track the clkbuf_8 trunk
from ss to ff. The tree was redesigned (Block Specification, section 6.2)
and reviewed (Design Review, Table 2), and the runs in Table 1 followed.
Each ran on eight pinned threads unless the table says otherwise.

.. table:: Table 1. Runs r12 and r13

   =====  ===================  ==========================================================
   Run    Start                Change and outcome
   =====  ===================  ==========================================================
   r12    clock tree (r08)     new tree in PRE_CTS_TCL, six threads. The flow's CTS step
                               then cloned each spine inverter next to its loads (294
                               clkinv_8 for about 83 built), 3.95 to 6.18 ns at ss on
                               placement estimates. Tree moved to POST_CTS_TCL and the
                               step run again: 3.73 to 4.72 ns. Stopped after global
                               route (0 overflow) for r13.
   r13a   clock tree (r08)     r12 with at most four taps on a spine node, tap pads that
                               drive wire, and the flow's wire parasitics fitted to the
                               sign-off extraction. Routed with 0 violations; signed off
                               with the r13 configuration (build/signoff/r13a).
   r13    synthesis            r13a plus taps held to 0.08 pF, leaf drivers sized and
                               padded, no clkbuf_1, the east spine with whole branches,
                               flow table read capture beside dout1, a buffer on every
                               scan output, nets over 16 loads and 800 um split before
                               routing. Through GDS and the full sign-off (build/signoff/
                               r13, and r13rec with --record).
   =====  ===================  ==========================================================

r13a's routed database survived only by chance. A GDS target of the flow
rebuilt the variant folder from synthesis, because the hooks and the SDC
were newer than its stages, and stopped in detailed route once noticed. That
rebuild is r13: every stage from synthesis ran on the committed scripts,
with global route run twice on the same inputs. The project's do-gds target
now calls the flow's own do-gds, which rebuilds nothing.

2 Clock tree
============

The tree's balance passes on r13's placement end at 4.129 to 4.588 ns at
ss, from the log of the tree step::

   clock_tree: 2534 registers, 150 clock gates, 20 SRAM clock pins, 1 muxes
   clock_tree: 320 leaf buffers, 1138 gate copies
   clock_tree: 317 taps on 5 spines
   clock_tree: pass 8, registers from 4.129 to 4.588 ns, mean 4.373, spine means 2:4.378 3:4.360 0:4.414 1:4.346 4:4.315

The project's clock check on the routed block with the sign-off extraction
of each corner (make check-clocks) gave::

   clock_checks: core_clk all     8266 pins, insertion  3.915 min  4.306 mean  4.672 max, skew  0.757 ns
   clock_checks: FAIL core_clk arrival spread 0.757 ns at ss_100C_1v60 is over the target of 0.3 ns
   clock_checks: core_clk all     8266 pins, insertion  2.167 min  2.390 mean  2.596 max, skew  0.428 ns
   clock_checks: core_clk all     8266 pins, insertion  1.418 min  1.561 mean  1.695 max, skew  0.277 ns

Insertion at ss is within the 5.0 ns target and the spread at ff within
0.3 ns. The spread at ss is not. Within a tap the registers' arrivals stay
within -0.14 to +0.09 ns of the tap's mean, and within a leaf within 4 ps.
(These two figures grouped each leaf driver behind a clkbuf_8 pad as a tap
of its own. Grouped by the clock_tap cell above every clock pin of the
clock check, as make clock-tap-spread does, the same layout gives -0.148 to
+0.161 ns within a tap. See the record of runs r15a to r15.)
The spread lies between taps: their means run from 3.92 to 4.67 ns (4.02 to
4.50 ns from the 5th to the 95th percentile). The taps were sized and
padded on placement estimates, and the extraction moves them apart by up to
0.3 ns. A second balance on the extraction (tap sizes swapped on the routed
block, as an ECO) was not tried. The worst tree slew is 0.713 ns at ss
(clock_spine_2_44/A), and the register clock pins see at most 136 ps at tt
against the sign-off's 150 ps.

3 Sign-off
==========

Table 2 compares r13 with r10, each from the whole sign-off command
(build/signoff/r10rec and build/signoff/r13) and the project's own checks.

.. table:: Table 2. r10 against r13

   ====================================  ==============================  ==============================
   Figure                                r10                             r13
   ====================================  ==============================  ==============================
   core_clk insertion at ss, extracted   9.59 to 12.04 ns                3.915 to 4.672 ns
   arrival spread ss / tt / ff           2.45 ns / not run / not run     0.757 / 0.428 / 0.277 ns
   setup WNS func ss                     +0.306 ns                       +0.852 ns
   hold WNS ss / tt / ff                 -0.235 / -0.187 / -0.106 ns     +0.407 / +0.136 / +0.051 ns
   hold endpoints missed ss / tt / ff    20 / 53 / 42                    0 / 0 / 0
   pins over slew ss / tt                705 / 20                        220 / 0
   pins over capacitance                 2                               0
   scan outputs without a port buffer    1 (scan_out[4])                 0
   port registers over 0.5 ns            21 of 152 (worst 0.81 ns)       0 (worst 0.371 ns)
   antenna diodes                        5,011                           4,807
   placed cells, cell area               53,393, 500,620 um2             51,173, 494,971 um2
   utilisation                           49.8%                           49.7%
   power at tt (workload)                122.6 mW                        127.3 mW
   IR drop                               0.37%                           0.38% (6.8 mV)
   DRC, LVS, routing                     0, pass, 0 violations           0, pass, 0 violations
   ====================================  ==============================  ==============================

The sign-off of r13 passed every check but electrical, and the pending rows
that r13 no longer needs (hold, capacitance, port buffer, port skew). The
slew misses at ss are::

   fail slew/func/ss_100C_1v60: 220 pins over; worst u_build_ctrl/alloc_low_q[0]$_DFF_P_/D 0.8426 ns (at most 0.75), place18665/X 0.8414 ns (at most 0.75)

About half of the pins are antenna diodes on buffered long nets. The flow
repairs slew on global-route estimates before antenna repair adds the
diodes, and a repair after antenna repair stopped with EST-0104 in run
r08. r13a, without the fanout limit, had 127 such pins.

The worst setup path at ss is a clock gate enable, +0.852 ns::

   Startpoint: gen_slice[0].u_slice/ie_count[1]$_SDFFE_PP0P_
   Endpoint: gen_slice[0].u_slice/gen_stage[1].u_entry_gate/u_gate
             (rising clock gating-check end-point clocked by core_clk)

The next are the other entry gates of slice 0 (+0.914 and +0.984 ns), then
the reset bound paths at +3.57 ns. No path lies within 0.3 ns of the
limit. The worst hold is +0.051 ns at ff, from the core reset synchroniser
to u_flow_table/param_near_valid_q (removal).

4 Long nets and antenna diodes
==============================

Splitting nets at 800 um and at 16 loads cut the diodes only from 5,011 to
4,807. Most diodes sit one to a gate on nets of 20 to 50 loads spread over
the block (a 49-load emitter net drew 48 diodes in r13a's global route), so
the fanout limit was added for r13, and still 4,676 went in at global
route. The nets were not given upper layers, since the global router here
takes one layer range for all signal nets.

5 ECO stage
===========

The ECO stage (make eco) was rebuilt on r10 in trials eco20 to eco24. The
r11 shorts sat between a resized cell, left locked in place, and the
inverter that it overlapped. Resized cells now move in legalisation, the
stage stops on any overlap, only changed nets lose their wires, and the
router's rounds are bounded. On r10 (eco24) it routed to 0 violations in
20.7 minutes and the sign-off's timing found no hold miss (+0.266, +0.014,
+0.087 ns at ss, tt and ff), with 279 pins still over slew at ss.

On r13 (ECO_VARIANT r13eco) the repair removed all 220 slew misses on
estimates with 129 changed cells and 222 nets to route again, but the
detailed route stopped on a pin without access point (DRT-1231) twice,
and after the stage's retries stayed at 2,472 violations through three
passes, so the stage failed with no database::

   eco: route, pass 3: 2472 router violations (23.1 min)

The slew misses therefore stand in signoff/pending with r13's figure.

6 Release run
=============

The release bars were run on r13 (`signoff run --release`, build/signoff/
release, 32 minutes on eight threads). All 30 applicable checks but
electrical pass, and the verdict is SIGNOFF FAIL, because a release allows
no open item::

   SIGNOFF FAIL appleby_maps (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

CI (make ci in a clean clone, empty HOME) passed 8 of 8 steps in 25.8
minutes.

7 Not run or not met
====================

- The clock spread target at ss (0.757 ns against 0.3 ns) is missed and
  listed in signoff/pending under clock_spread.
- Slew at ss (220 pins) is missed and listed in signoff/pending.
- The ECO stage did not complete on r13.
- make signoff was not run in one piece. r13 ran stage by stage with the
  committed scripts, then the sign-off command and the own checks.
- The tree is balanced at ss only. Its ff spread meets the target without
  a balance of its own.

.. figure:: r13/routed.png

   Run r13 as routed.
