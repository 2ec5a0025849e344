.. ---------------------------------------------------------------------------
.. r01-trial-placement.rst : first placement of the full RTL
.. ---------------------------------------------------------------------------

=====================================
r01 Trial placement, staging depth 4
=====================================

1 Run
=====

The full RTL at IE_STAGE_DEPTH 4 was synthesized, floorplanned, scan-stitched
and placed on eight threads (flow of commit "Add the restricted view,
constraints by mode and the flow through placement", before the staging depth
was set). Timing was read by flow/place_check.tcl at ss_100C_1v60 and
ff_n40C_1v95 with placement parasitics, ideal clocks, the 5% and 10% derates
and 375 ps of setup uncertainty.

2 Results
=========

Table 1 gives the figures of the run.

.. table:: Table 1. r01 figures

   ====================================  ==================================
   Figure                                Value
   ====================================  ==================================
   Cells at synthesis (SRAMs as 1 each)  38,793
   Standard-cell area at synthesis       344,615 um2
   Cells after placement                 43,743 and 53,491 taps
   Die                                   3,358.9 x 2,099.8 um (1.600:1)
   Utilization at floorplan              45.98%
   Scan chains                           1,170 x 3, 1,169 x 5 (9,355 flops)
   Setup WNS / TNS at ss (func)          +1.559 ns / 0
   Hold WNS at ss / ff                   +0.472 / +0.164 ns
   Setup WNS at ss (shift)               +6.945 ns
   Global-route overflow                 6,490, then 0 (section 3)
   ====================================  ==================================

Table 2 gives the cells of each unit at synthesis, against the plan's
estimate. The slices carry the difference.

.. table:: Table 2. Cells by unit (r01, staging depth 4)

   ================  ======  ======  =======
   Unit              Copies  Cells   Planned
   ================  ======  ======  =======
   maps_slice        16      23,654  16,000
   maps_emitter      1       3,731   4,000
   maps_ingress      1       2,443   2,600
   maps_pass_seq     1       2,322   800
   maps_map_writer   8       2,112   1,600
   maps_flow_table   1       2,033   2,500
   maps_token        1       1,428   2,000
   maps_build_ctrl   1       676     600
   maps_ts_sync      1       151     300
   top level         1       235
   ================  ======  ======  =======

3 Diagnosis
===========

The worst setup path starts at map_ready, which stands at the east end of the
MAP pins, and reaches the enables of the 64 output flops through four
placement buffers.

::

   5.600    5.600 ^ input external delay
   0.198    5.798 ^ map_ready (in)
   0.354    6.152 ^ wire4444/X (sky130_fd_sc_hd__buf_6)
   0.401    6.554 ^ u_emitter/place16565/X (sky130_fd_sc_hd__buf_4)
   ...
   0.497    9.396 ^ place11886/X (sky130_fd_sc_hd__buf_4)
                    1.559   slack (MET)

The slowest internal paths by unit were slices +3.79 ns, ingress +4.00 ns and
flow table +4.57 ns, and the worst SRAM read path (store 0 dout0 to its
capture register) +3.30 ns.

The first global route overflowed by 6,490, almost all through u_flow_param
and map store 1. The 60 um band between the flow table and the lower map row
carries the western stores' read data to the emitter and was too narrow.
Widening it to 150 um removed the overflow (usage 17%).

202 of the 250 SRAM address, mask and select pins are above the view's 0.04 ns
limit and 2 above 0.75 ns (worst 0.774 ns), because the pin drivers were not
placed yet.

4 Decision
==========

Placed timing meets the trial target (WNS no worse than -0.625 ns) with
1.5 ns to spare, so no RTL path was changed. The staging depth was set to 2,
the smallest depth that holds one flow a cycle, which brings the cell count
nearest the planned 36,000 (r02). map_ready is to stand in the middle of the
MAP pins when the pin order is recorded.

5 Not checked
=============

Timing rests on ideal clocks, placement parasitics and the SRAMs' typical
view, so every SRAM figure is an estimate. No layout picture was taken,
because OpenROAD's save_image failed (GUI-0078).
