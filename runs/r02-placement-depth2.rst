.. ---------------------------------------------------------------------------
.. r02-placement-depth2.rst : placement at staging depth 2
.. ---------------------------------------------------------------------------

======================================
r02 Placement at staging depth 2
======================================

1 Run
=====

The RTL with IE_STAGE_DEPTH 2 went through `make ci-place` on eight threads:
synthesis, floorplan, grid, scan swap and stitch, global and detailed
placement, then flow/place_check.tcl, scripts/floorplan_check.tcl and the
cell check. `signoff run --early` was then run on the placed database. The
whole flow took about ten minutes, 7.3 of them in global placement.

2 Results
=========

Table 1 compares the run with r01.

.. table:: Table 1. r02 against r01

   ===================================  ===================  ===================
   Figure                               r01 (depth 4)        r02 (depth 2)
   ===================================  ===================  ===================
   Cells at synthesis (SRAMs as 1)      38,793               35,469
   maps_slice cells (16 copies)         23,654               20,362
   Standard-cell area at synthesis      344,615 um2          304,615 um2
   Die                                  3,358.9 x 2,099.8    3,339.6 x 2,086.2
   Utilization at floorplan             45.98%               46.03%
   Scan flops, chains                   9,355, 8             8,283, 8 (1,035-1,036)
   Setup WNS / TNS at ss (func)         +1.559 / 0 ns        +1.501 / 0 ns
   Hold WNS at ss / ff                  +0.472 / +0.164 ns   +0.594 / +0.166 ns
   Setup WNS at ff                      +4.513 ns            +4.695 ns
   SRAM input pins over 0.04 ns         202 of 250           202 of 250
   Worst SRAM input pin slew            0.774 ns             0.704 ns
   Cell check (3_place.v)               0 off the list       0 off the list
   ===================================  ===================  ===================

The early sign-off run passed every check it makes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 37 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, ts_rst_n
   PASS  exceptions   3 of 3 items passed, 37 s
   PASS  sdc          21 of 21 items passed, 37 s
   PASS  placement    2 of 2 items passed, 104 s
   SIGNOFF PARTIAL appleby_maps (not signed off): 5 passed

The worst setup path is still map_ready to the enables of the MAP output
register (slack +1.50 ns, arrival 10.01 ns against 11.51 ns).

3 Picture
=========

The picture shows the placement coloured by unit: macros grey, slices blue,
map writers teal, emitter red, ingress orange, flow table purple, pass
sequencer green, token stage pink, timestamp crossing black.

.. image:: r02/placement.png
   :width: 100%

The placer does not keep the slices in the spine in chain order. Several
slices sit in the band between the lower map row and the flow table, next
to the chain entry, and the east half of the spine is nearly empty. Timing
has margin, so this is left for the clock-tree and routing runs to judge.

4 Decision
==========

Depth 2 is kept. The count of 35,469 cells is the nearest of the allowed
depths to the planned 36,000, and placed timing meets the trial target of
-0.625 ns by a wide margin.

5 Not checked
=============

The clocks are ideal and the parasitics are placement estimates. Every path
through an SRAM rests on its typical-only view and is an estimate. The SRAM
pin drivers are not placed yet (review finding R-B2).
