.. ---------------------------------------------------------------------------
.. r03-r06-clock-tree-and-global-route.rst : first clock trees and routes
.. ---------------------------------------------------------------------------

==========================================
r03 to r06 Clock tree and global route
==========================================

1 Runs
======

Runs r03 to r06 took the depth-2 placement through the clock tree, the
post-tree repair and global routing on eight threads. r03 used the stock
tree builder, r04 to r06 the project's own (flow/hooks/clock_tree.tcl). r05
and r06 added the SRAM pin drivers and moved the SRAM top edges on the
global-routing grid. Timing was read by flow/stage_report.tcl at
ss_100C_1v60 and ff_n40C_1v95 with placement parasitics after the tree.

2 Clock tree
============

The stock builder gave register clock arrivals from 4.87 to 9.27 ns at ss.
It hung the 182 clock gates on a tree of its own in groups of four up to
1,366 um across, built a seven-level tree for the ungated registers, and then
added eight clkbuf_8 stages (2.6 ns) to that tree to balance it against the
gates. Four retunings of its settings still gave 3.6 to 9.4 ns.

The project's builder gives every register the same number of stages. It
clusters registers into clkbuf_8 leaves of at most 0.09 pF, gives wide gates,
the test clock mux and each SRAM clock pin a buffer of their own, builds the
levels above by bisection inside each floorplan region from the south-centre
clock pin, and pads early branches with clkbuf_2 stages after timing the tree
at ss. Table 1 compares the two.

.. table:: Table 1. Clock tree, stock against r06

   ===========================================  ================  ==========================
   Figure                                       Stock (r03)       Own (r06)
   ===========================================  ================  ==========================
   Register and SRAM clock arrival at ss        4.87 to 9.27 ns   8.17 to 8.74 ns
   Middle 98% of arrivals at ss                 not measured      8.24 to 8.65 ns
   Arrival at ff                                not measured      3.05 to 3.28 ns
   Worst register clock-pin slew at tt          not measured      0.141 ns
   Hold buffers                                 1,731             786
   Clock-tree step                              393 s             84 s
   ===========================================  ================  ==========================

Neither the insertion target of about 2 ns nor the skew target of 0.3 ns is
met. A clkbuf_8 drives about 1.9 kOhm at ss, so a repeated trunk costs about
0.75 ns per millimetre, and the tree has ten levels and two root stages. 525
of the 1,787 clock buffers only balance branches.

3 Timing after the tree
=======================

Table 2 gives r06 after the post-tree repair, by mode. TNS is 0 everywhere.

.. table:: Table 2. r06 after the clock tree (placement parasitics)

   =====  ===============  ==============  ============
   Mode   Setup WNS at ss  Hold WNS at ss  Hold at ff
   =====  ===============  ==============  ============
   func   +0.644 ns        +0.121 ns       +0.041 ns
   shift  +5.747 ns        +0.188 ns       +0.041 ns
   =====  ===============  ==============  ============

The standard cells number 43,246 (434,976 um2). All 250 SRAM address, mask
and select pins now have a buf_8 fixed beside them. Their slew is 0.073 ns at
worst at ss, still above the view's 0.04 ns on every pin, and 0.035 ns at ff.

4 Global route
==============

No run reached zero overflow, so detailed routing was not started. The
overflow lies in the global-routing row that holds the SRAM pin edges: the
pins reach 1.06 um into the macro, and the macro's strip leaves that row no
vertical capacity. Table 3 gives the steps that reduced it.

.. table:: Table 3. Global-route overflow

   ===============================================  ========  ========
   Change                                           Before    After
   ===============================================  ========  ========
   Layer adjustments in PRE_GLOBAL_ROUTE_TCL        1,233     551
   SRAM top edges 1.2 um above the grid, not 0.8    653       382
   r06, every change together                       n/a       354
   ===============================================  ========  ========

The last report of r06::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            848506        176476           20.80%             1 /  1 /  8
   met2            793683        135213           17.04%             1 /  1 / 108
   met3            727271        124143           17.07%             2 /  0 / 234
   met4            456847         23129            5.06%             1 /  1 /  4
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is only 17% on met2 and met3, so the design is not short of tracks.
The congestion report of r06 places every overflowing global-routing cell in
two rows: 71 in the row from y = 1,952.7 um (the top edges of the upper map
row, where dout1 faces the north channel) and 43 in the row from y = 1,179.9
um (the top edges of the mirrored lower row, where port 0 faces the spine),
with 3 more just below the first. Each of those cells overflows by one. The
next run is to move those top edges so that the pins no longer share a
partly blocked row, rather than to enlarge the die.

5 Picture
=========

The picture shows r06 after the clock tree, coloured by unit as in r02.

.. image:: r06/clock_tree_stage.png
   :width: 100%

6 Not checked
=============

No detailed route, antenna repair, GDS, DRC, LVS, IR analysis or routed
timing exists yet. Every figure here rests on placement parasitics and the
SRAMs' typical-only view. The power feed points were read from the grid (met5
strap ends at x = 0.80 um and x = 3,338.80 um, 75 VDD and 76 VSS straps), and
check_power_grid found every VDD and VSS shape connected on r05's tree
database.
