.. ---------------------------------------------------------------------------
.. r07-r11-routing-and-signoff.rst : routed runs, sign-off and ECO
.. ---------------------------------------------------------------------------

=================================================
r07 to r11 Routing, the full sign-off and the ECO
=================================================

1 Runs
======

Table 1 lists the runs. Each ran on eight threads (r09 and r10 on six),
pinned, from the database of the stage before it. r08 was the first to reach
a GDS, and the whole sign-off command ran on it.

.. table:: Table 1. Runs r07 to r10

   =====  =====================  ==================================================
   Run    Start                  Change
   =====  =====================  ==================================================
   r07    floorplan              SRAM top edges 0.1 um below the 6.9 um grid,
                                 node-top pin order
   r08    synthesis              two register arrays packed (rtl check), through
                                 detailed route, GDS and the full sign-off
   r09    clock tree (r08)       clkbuf_8 repeaters on tree branches over 350 um;
                                 stopped in detailed route for r10
   r10    clock tree (r08)       r09, plus drivers on the SRAM data pins, one
                                 antenna repair, hold margin 0.15 ns, reset bound
                                 from the clock edge
   r11    routed r10             ECO stage on r10's sign-off extraction; stopped
                                 in detailed route
   =====  =====================  ==================================================

2 Global-route overflow
=======================

The overflow of r06 lay in the two grid rows that hold SRAM top edges. The
global router blocks the upward edges of every row that a macro covers even
in part, and gives each pin on a north edge one track up. A row that the
macro covers only at its bottom is then a dead end for the cells placed in
its free part, and each of them overflowed by one. On r06's tree database,
with all ten SRAMs moved and the same layer settings, Table 2 gives the
result of global routing.

.. table:: Table 2. Global route against the SRAM top edge (r06 database)

   ================================  ==========  =============
   Top edge against a 6.9 um line    Overflow    Route time
   ================================  ==========  =============
   1.2 um above (r06)                354         12 min
   0.8 um above                      153         7 min
   1.5 um above                      136         7 min
   3.45 um above                     109         7 min
   0.1 um below                      0           23 s
   ================================  ==========  =============

With 0.1 um below, the larger layer adjustments of 0.60, 0.45, 0.20 and 0.15
still overflowed after 19 rounds and were dropped. r07, r08 and r10 each
ended global routing with no overflow (r08: 15.5% of the met1 to met4
resource used).

3 First full sign-off (r08)
===========================

r08 routed in 27.5 minutes to no router violation after antenna repair.
`signoff run` on it gave the results of Table 3 (run build/signoff/r08).

.. table:: Table 3. Sign-off of r08

   ============  =========  ====================================================
   Check         Result     Figure or cause
   ============  =========  ====================================================
   function      pass       bench 14 of 14, coverage, mutants, gatesim 20 of 20
   logic         pass       size, structure, equiv, rtl, crossings
   layout        pass       placement, macros, grid, routing, antenna, ir
   lvs           pass       10 of 10 items, SRAMs as black boxes
   power         pass       4 of 4 items
   electrical    fail       1,773 pins over 0.75 ns slew at ss (1,272 antenna
                            diodes); 14 over capacitance at ss, 10 at tt (SRAM
                            dout1, 32.4 fF against 27.6)
   slack         fail       core_clk setup +2.51 ns at ss; reset bound -0.311
                            ns; hold misses on 57 to 150 endpoints, worst
                            -0.50 ns (ss), -0.33 ns (tt), -0.21 ns (ff)
   clocks        fail       port registers 0.80 ns from the mean arrival (7 of
                            152), limit 0.5 ns
   ============  =========  ====================================================

Three causes stood behind most of it.

- Tree nets. The bisection's load estimate undercounts clusters of two or
  three entries far apart, and 19 tree nets reached 1.4 to 1.8 ns of slew at
  ss. r09 puts clkbuf_8 repeaters on every branch over 350 um; on r08's placed
  database no tree net was then over 0.75 ns (worst 0.72 ns, placement
  estimate), and register arrival went from 10.80-11.24 ns to 10.15-10.71 ns.
- Antenna diodes. The SRAM LEF gives each input 0.06 um2 of gate, so a long
  wire into a data pin drew up to 90 diodes, which loaded the net past the
  slew limit (u_flow_param din0[3]: 98 pins, 0.31 pF, 1.3 ns). r10 drives
  din0 from a buf_8 beside each pin, as the address and mask pins already
  were, and repairs slew and capacitance again after the antenna repair.
- Reset bound. The func SDC launched core_rst_n from the tree's mean arrival,
  so its one-period bound was charged 11.9 ns of insertion. It now counts
  from the clock edge, as the flow SDC's does.

The hold misses came after extraction where the flow had repaired to +0.05
ns on estimates; r10 repairs hold with 0.15 ns in hand.

4 r10
=====

r10 routed in 23.8 minutes to no router violation (global route 6 min,
zero overflow, 5,011 diodes from the one antenna repair). Table 4 compares
its sign-off with r08's (runs build/signoff/r08 and build/signoff/r10).

.. table:: Table 4. Sign-off of r08 and r10

   ==========================================  ====================  ====================
   Figure                                      r08                   r10
   ==========================================  ====================  ====================
   Checks passed                               27 of 31              27 of 31
   Setup WNS at ss (func)                      -0.311 ns (reset)     +0.306 ns
   Hold WNS at ss, tt, ff (func)               -0.50, -0.33, -0.21   -0.23, -0.19, -0.11
   Hold endpoints missed at ss, tt, ff         57, 110, 134          20, 53, 42
   Pins over 0.75 ns slew at ss                1,773                 705
   Pins over capacitance at ss                 14                    2
   Port registers over 0.5 ns from the mean    7 of 152 (0.80 ns)    21 of 152 (0.81 ns)
   DRC, LVS, routing, antenna                  clean                 clean
   Static IR drop                              not recorded          0.37% (6.7 mV)
   Standard-cell area                          469,800 um2           500,620 um2
   ==========================================  ====================  ====================

Of the 705 pins over the slew limit, 606 are antenna diodes on 40 nets:
long signal nets behind wire buffers, and a few clock nets behind the
slices' record gates. The project's own checks all pass on r10 (cell check
on netlist and GDS, scan shift through all eight chains, four-state
simulation, SRAM pin slew, clock tree), and the SRAM input slew is now
0.080 ns at worst at ss. The remaining misses went to the ECO stage, r11. They stand in
signoff/pending, and r10 is the run whose figures are recorded
(runs/signoff.csv).

5 ECO trial (r11)
=================

`make eco` read r10 with the sign-off extraction at ss and ff and the flow
SDC. Before repair it saw setup +0.31 ns and hold -0.23 ns. It split 20
clock nets over 0.6 ns of slew with a clkbuf_8 each, resized 88 cells and
added 5 buffers for 111 slew and 2 capacitance misses, and added 242 hold
buffers for 475 endpoints (0.10 ns margin). Every signal net was then routed
again on the updated guides; rerouting only the changed nets had left about
6,000 shorts in 47 rounds in a first trial on r08. The route went from
33,434 violations to 3 in seven rounds and stayed at 3 to 4 shorts up to the
57th, whose rounds took 13 minutes each, so the run was stopped after an
hour of routing. No database was written and r11 has no sign-off. The
router's last report::

   Viol/Layer         li1   mcon   met1    via   met2
   Short                1      2

6 Picture
=========

The picture shows r10 as routed (met1 to met4 and the met5 straps).

.. image:: r10/routed.png
   :width: 100%

7 Not checked
=============

Detailed routing was not limited in rounds for the ECO; a cap on rounds, or
a route of the changed nets only with their neighbours, was not tried. The
SRAM figures rest on the typical-only view. r09 was not routed to the end.
