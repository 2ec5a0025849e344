.. ---------------------------------------------------------------------------
.. integration.rst : hand-off views and hook-up at the node top
.. ---------------------------------------------------------------------------

===============================
Appleby-MAPS Integration Notes
===============================

1 Design
========

appleby_maps is hardened as one flat block on sky130_fd_sc_hd with the
yield-approved cell subset and ten sky130_sram_2kbyte_1rw1r_32x512_8
macros. The node top instantiates it once. It has two clock domains,
core_clk at 80 MHz and ts_clk at 10.24 MHz, which are asynchronous to each
other. Its behaviour at the ports is given in the Appleby-MAPS Interface
Specification, and its clocks, budgets and floorplan in the Appleby-MAPS
Block Specification.

The views below come from the routed database of run r20, the release run
of release 1.2, built by ``make signoff`` in one piece in a clean checkout.
Its sign-off ends SIGNOFF PASS, and so does the sign-off's release run on
the same checkout. Setup and hold are met in both modes at every corner,
with a worst setup slack of +0.922 ns at ss_100C_1v60 and a worst hold
slack of +0.491 ns at ss_100C_1v60, +0.211 ns at tt_025C_1v80 and +0.102 ns
at ff_n40C_1v95. Slew, capacitance, fanout, the port buffers and the skew
at the port registers (worst 0.098 ns in func and 0.361 ns in shift) are
met as well. The project's own checks pass on the same database, among
them the clock check, which finds a core_clk arrival spread of 0.241 ns at
ss_100C_1v60 and 0.119 ns at ff_n40C_1v95 against the specification's
target of 0.3 ns.

Every figure in these notes names its run. The figures of run r20 come from
build/views/appleby_maps_timing.txt and the logs that ``make views`` writes,
from ``make views-pins``, ``make views-slack`` and ``make views-reference``,
from the sign-off report of the same database and from the project's own
checks.

2 Hand-off views
================

``make views`` writes the views of the final routed database, 6_final.odb in
the results folder of the last ECO round (FINAL_VARIANT, eco by default),
into build/views/. It fails if any of them cannot be built or fails its
check. It runs on two pinned cores and took 4.6 minutes for run r20. Table
1 lists the views and the check that each passes before the target ends.

.. table:: Table 1. Hand-off views

   =================================  ==========================================  ==========================================
   File                               Content                                     Check in make views
   =================================  ==========================================  ==========================================
   appleby_maps.gds                   final layout, the ten SRAMs merged          each SRAM cell equals the kit's GDS of the
                                                                                  macro, layer for layer; cell check 0 off
                                                                                  the list
   appleby_maps.lef                   abstract: outline, signal pins,             pins on their edges, layers and in the
                                      obstructions on li1 to met4, supply pins    node top's order; obstructions cover
                                      on met5                                     met1 to met4 but for a notch at each pin;
                                                                                  supply on met5 alone, at both edges
   appleby_maps.v                     routed netlist, no supply pins              cell check 0 off the list
   appleby_maps.pg.v                  routed netlist with VDD and VSS, for LVS    cell check 0 off the list
   appleby_maps\_{max,nom,min}.spef   parasitics of each RC corner                read back at every corner with the
                                                                                  netlist and the SDC
   appleby_maps_{func,shift}.sdc      stand-alone constraints of each mode        plain constraints only; read back in sta
                                                                                  on the hand-off alone, same slack as on
                                                                                  the routed database
   appleby_maps_func_<corner>.lib     timing model of func at ss_100C_1v60,       model timed in a wrapper equals the
                                      tt_025C_1v80 and ff_n40C_1v95               block timed without derates and port
                                                                                  drivers, within 2 ps (checks) and 10 ps
                                                                                  (delays)
   appleby_maps_shift_<corner>.lib    timing model of shift at ss_100C_1v60 and   as for func
                                      ff_n40C_1v95
   appleby_maps_timing.txt            model against the block at each corner      written by the check above
   restricted_view.py,                restricted-view script and cell check,      run from the views folder: the view
   cell_check.py, README.txt          with a note on how to run them              equals build/kit file for file, and the
                                                                                  check passes the views' netlist and GDS
   SOURCE                             the database the views came from
   =================================  ==========================================  ==========================================

The netlists leave out the fill and tap cells, which have neither a signal
pin nor a device, and keep the 4,891 antenna diodes (run r20). The
parasitics are extracted by the same tool, rules and settings as the
sign-off's: OpenRCX with the PDK's rules.openrcx.sky130A.{max,nom,min}.calibre
and the PDK's contact resistances for mcon and via to via4, in place of the
flow's estimates that the database carries. In runs r13 to r16 and r20 they equal the
sign-off's own extraction line for line but for the date and the hierarchy
divider, which is kept at ``/``. Each corner takes the RC corner that the sign-off pairs
with it: ss_100C_1v60 with max, tt_025C_1v80 with nom and ff_n40C_1v95 with
min. The SRAMs' timing view is typical only and serves at every corner.

The constraints are the project's SDC for each mode, evaluated on the routed
database with all three corners loaded and written out, so that the sign-off procedures
they source and its reference register become plain constraints. The port
budgets count from the register clock pin nearest the mean core_clk arrival
at every corner. In run r20 this is gen_slice[11].u_slice/gen_stage[0].word_q[0]
in func and u_ingress/input_data_q[39] in shift; the timestamp inputs count
from u_ts_sync/ts_time_q[17] on ts_clk. The sign-off picks that register
per corner, so its setup slack can differ from that with the view SDC by a
few picoseconds. In run r20 ``make views-slack`` finds a difference of up
to 1.6 ps: in func at tt_025C_1v80 (+3.7948 ns against +3.7964 ns), in
shift at ss_100C_1v60 (+6.1837 ns against +6.1821 ns) and 0.7 ps in shift
at tt_025C_1v80. The setup slacks at ss_100C_1v60 in func and at
ff_n40C_1v95 in both modes agree, and the hold slacks agree.

3 Pins
======

The die outline is 3,339.6 um by 2,086.24 um (run r20). Table 2 gives each
group of pins with its edge, layer and order. Every signal pin is 2 um deep
from the edge. The pin order of both streams is the node top's, fixed at RTL freeze
(Appleby-MAPS Interface Specification, section 2.1). The positions in
Table 2 are pin centres, measured on the final database of run r20 by
``make views-pins``, and the pitch is the distance between neighbouring
centres. They are those of release 1.1 (run r16) to the hundredth of a
micrometre. The abstract of run r20 passes the check of Table 1 on the edges,
layers and order of its 190 signal pins, and its IR analysis feeds 150 VDD
and 152 VSS points, two at each strap of Table 2.

.. table:: Table 2. Pins (centres, run r20)

   ===================  =====  =====  =======================================================  =====================
   Group                Edge   Layer  Order                                                    Position (um)
   ===================  =====  =====  =======================================================  =====================
   request stream       south  met2   west to east: req_valid, req_data[0] to req_data[63],    x 49.91 to 1,609.77,
                                      req_ready                                                pitch 23.92 to 24.38
   core clock, reset    south  met2   core_rst_n, core_clk                                     x 1,659.91, 1,679.69
   MAP stream           south  met2   west to east: map_valid, map_kind[0], map_kind[1],       x 1,729.83 to
                                      map_last, map_data[0] to map_data[31], map_ready,        3,289.69, pitch 22.54
                                      map_data[32] to map_data[63]                             to 23.00
   timestamp            west   met3   south to north: ts_time[0] to ts_time[31], with          y 50.66 to 411.06,
                                      ts_rst_n, ts_clk and ts_build between ts_time[15] and    pitch 10.20 to 10.88
                                      ts_time[16]
   test                 east   met3   south to north: scan_in[k] and scan_out[k] in pairs      y 130.22 to 1,956.02,
                                      for chains 0 to 3, test_mode, scan_en, then chains       pitch 19.72 to 238.68
                                      4 to 7
   supplies VDD, VSS    east,  met5   horizontal straps across the block, 1.6 um wide,         75 VDD and 76 VSS
                        west          alternating at a 13.6 um pitch                           straps, y 24.48 to
                                                                                               2,064.48
   ===================  =====  =====  =======================================================  =====================

The abstract obstructs li1 to met4 over the whole outline, except a notch at
each signal pin that reaches 0.5 um past the pin on both sides along the
edge, so that the top lands a wire of the pin's width on it from outside.
met5 carries only the supply straps, which are the supply pins. The
abstract gives no antenna areas for its pins.

4 Clocks, resets and test inputs
================================

Table 3 gives how the top must drive each clock, reset and test input.

.. table:: Table 3. Clock, reset and test inputs

   ==========  ==========================================================================
   Port        Drive from the top
   ==========  ==========================================================================
   core_clk    80 MHz in func and at most 20 MHz in shift, from the top's tree, with the
               block's pin balanced as a sink of the insertion in Table 4
   ts_clk      10.24 MHz, asynchronous to core_clk. It need not toggle in test, when
               core_clk clocks the timestamp registers.
   core_rst_n  asserted at any time, low for at least 2 core_clk cycles with core_clk
               running, released at any time
   ts_rst_n    low at 2 or more rising edges of ts_clk, released at any time
   test_mode   low in functional operation, high for shift and capture
   scan_en     low in functional operation and capture, high for shift
   ==========  ==========================================================================

Both resets must be applied after power-up, because the timestamp registers
have no asynchronous reset. The two resets need no order, and each is
synchronised inside the block. With test_mode high the reset synchronisers
are bypassed and core_rst_n and ts_rst_n act directly, so the tester must
hold both high while it shifts and captures.

The block's sign-off models core_clk and ts_clk as driven by clkbuf_8, every
other input by buf_2 and every output as loaded with 20 fF. A top that drives
or loads the pins harder must time the block again with its own figures.

Table 4 gives the clock insertion from each clock pin to the block's
registers, as the timing models carry it (min_clock_tree_path and
max_clock_tree_path) and as the block's sign-off timing sees it with 5%
derates and the clkbuf_8 driver. The mean at the port registers is the
sign-off's mean arrival over the registers next to the ports (its clocks
check, func). The reference register is the one from which the view SDC
counts the port budgets, with its early and late arrival on the hand-off
alone (``make views-reference``).

.. table:: Table 4. Clock insertion in ns, rising edge (run r20)

   ============  ========  ===============  ==============  ===============  ====================
   Corner        Clock     Model, min/max   Block, min/max  Mean at port     Reference register,
                                                            registers        early/late
   ============  ========  ===============  ==============  ===============  ====================
   ss_100C_1v60  core_clk  3.675 / 3.904    3.529 / 4.141   3.817            3.627 / 4.009
   tt_025C_1v80  core_clk  2.012 / 2.155    1.932 / 2.285   2.104            2.001 / 2.211
   ff_n40C_1v95  core_clk  1.315 / 1.428    1.262 / 1.514   1.386            1.315 / 1.454
   ss_100C_1v60  ts_clk    1.403 / 1.423    1.372 / 1.538   1.455            1.386 / 1.535
   tt_025C_1v80  ts_clk    0.764 / 0.777    0.746 / 0.838   0.792            0.755 / 0.836
   ff_n40C_1v95  ts_clk    0.494 / 0.502    0.482 / 0.542   0.512            0.488 / 0.540
   ============  ========  ===============  ==============  ===============  ====================

The project's clock check times core_clk to every register and SRAM clock pin
in func, with the sign-off's extraction of each corner. In run r20 the
arrival lies between 3.900 and 4.141 ns at ss_100C_1v60, 2.135 and 2.285 ns
at tt_025C_1v80 and 1.395 and 1.514 ns at ff_n40C_1v95, a spread of 0.241,
0.150 and 0.119 ns. The specification's targets are an insertion of at most
5.0 ns at ss_100C_1v60 and a spread of at most 0.3 ns at ss_100C_1v60 and
ff_n40C_1v95, so both are met. The check reads the sign-off's extraction;
the flow's own parasitics keep the database's cut resistances, far below
the kit's, and are not used for it.

5 Timing model
==============

Each model is written by write_timing_model in an OpenROAD session of its
own with only its corner's Liberty and its RC corner's parasitics loaded,
because with several corners loaded the model takes the slow corner's delays
at every corner and would hide hold misses at the top. The models are written
from the view SDC without its set_driving_cell lines, so that the driver of
core_clk is not counted into every arc. The model writer sets the SDC's
derates, port delays and loads aside.

Table 5 gives, for the stream and timestamp ports in func, the model's figures
beside the block's own from its sign-off timing (the view SDC with derates and
drivers, the same parasitics). Setup is how long before the clock edge at the
block's pin the data must arrive, and hold how long after it the data must
stay, both without uncertainty. Clock-to-output counts from the same edge at
20 fF. Each figure is the worst of its group.

.. table:: Table 5. Model against block in func, ns (run r20)

   ==========  ===============  ================  ================  ================
   Ports       Figure           ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
                                model / block     model / block     model / block
   ==========  ===============  ================  ================  ================
   req_valid,  setup            -0.890 / -0.552   -0.562 / -0.378   -0.406 / -0.283
   req_data    hold             2.891 / 2.976     1.609 / 1.676     1.079 / 1.128
   map_ready   setup            0.412 / 0.818     0.301 / 0.519     0.019 / 0.162
               hold             2.257 / 2.499     1.295 / 1.431     0.872 / 0.961
   ts_time,    setup (ts_clk)   1.146 / 1.345     0.581 / 0.688     0.354 / 0.423
   ts_build    hold (ts_clk)    0.506 / 0.490     0.267 / 0.264     0.180 / 0.165
   map_valid,  clock-to-output  6.587 / 6.959     3.436 / 3.631     2.202 / 2.327
   map_data,   max
   map_kind,   clock-to-output  4.900 / 4.697     2.658 / 2.548     1.742 / 1.669
   map_last    min
   req_ready   clock-to-output  5.249 / 5.554     2.828 / 2.993     1.841 / 1.946
               max
               clock-to-output  5.246 / 5.022     2.792 / 2.673     1.824 / 1.745
               min
   ==========  ===============  ================  ================  ================

In run r20 the model is the more optimistic in every figure but the hold of
the timestamp inputs, by 0.085 to 0.406 ns at ss_100C_1v60, 0.067 to 0.218 ns
at tt_025C_1v80 and 0.049 to 0.142 ns at ff_n40C_1v95. For the timestamp
hold it is the more pessimistic, by 0.016, 0.003 and 0.015 ns. The
difference has two parts, which appleby_maps_timing.txt lists for every
figure. The 5% derate early and late, applied in the block's timing over
the clock insertion and the path and set aside by the model writer,
accounts for 0.107 to 0.362 ns at ss_100C_1v60. The port drivers of the
sign-off's SDC (buf_2 at the data inputs, clkbuf_8 at the clocks), which
the model leaves to the top, move the block's figures by -0.136 to +0.044
ns at ss_100C_1v60 at the ports of Table 5, and by -0.156 and +0.230 ns at
scan_in. At the hold checks
the buf_2 delays the data by more than the clkbuf_8 delays the clock, so the
drivers lower the block's hold figure. At the timestamp inputs they lower it
by more than the derate raises it. Timed without derates and drivers, the
block gives the model's figures to within 0.1 ps for setup and hold, 3.4 ps
for clock-to-output at the stream ports and 5.6 ps at scan_out (run r20),
which ``make views`` checks. The shift models agree with the block in the same way.

At the top, a 5% cell derate on the model's arcs restores the block's
clock-to-output but for the clkbuf_8 driver (6.587 x 1.05 = 6.92 ns against
6.96 ns at ss_100C_1v60, run r20). It does not restore setup and hold,
which are checks: a top timed with the models must add the difference of
Table 5 to the model's setup and hold, or take the block's figures. Sign-off of the top times the block flat with the netlist,
the SPEF and the view SDC.

With an ideal clock at the block's pin, OpenSTA takes the pin's latency as
that of the block's registers and subtracts the model's min_clock_tree_path
("macro clock tree delay"). Before the top's tree is built its timing
therefore assumes the block's pin balanced. With a propagated clock the
model's arcs count from the pin.

6 Timing at the top
===================

The stream ports keep the budgets of the Appleby-MAPS Block Specification,
section 2.2, counted from the mean clock arrival at the block's port
registers (Table 4). The top's tree must deliver core_clk to the block's pin
about one insertion earlier than to its own registers on the streams. With
the pin so balanced the hold figures of Table 5 fall below the mean arrival
at every corner (2.976 - 3.817 = -0.841 ns for the request stream at
ss_100C_1v60, run r20), so a top path of zero delay meets hold.

map_ready is not registered at its pin and drives the enables of the MAP
output register directly. The framer's ready register therefore starts a
single-cycle path into the block, which the top must hold to the input budget
of map_ready.

The top must time the timestamp bus. ts_time and ts_build are sampled at
every rising edge of ts_clk by registers next to their pins, and the block's
constraints allow the top 40 ns from the ts_clk edge to the pin. The top must
launch them from ts_clk registers, and ts_build must be a pulse of one ts_clk
cycle. The crossing from ts_clk to core_clk is inside the block, as a toggle
synchroniser and a held word whose paths are bounded by a maximum delay. A
flat timing run at the top must keep that bound, so it must not declare the
two clocks as clock groups, which would remove it.

In shift every functional port keeps its delay against core_clk, so the top
times the same ports in both modes.

7 Power and supply
==================

The supply pins are the ends of the met5 straps at the east and west edges,
and the top must connect every strap at both edges. The block's static IR
analysis feeds the grid at those strap ends alone (150 points for VDD, 152
for VSS). Table 6 gives its result against the limit of 3% per rail, which is
this level's share of the chip's drop. The drop in the top's grid up to the
block's edges adds to it and must fit in the top's own share.

.. table:: Table 6. Static IR drop at tt_025C_1v80 on the workload (run r20)

   ======  =====================  ================  ==============================================
   Rail    Drop                   Limit             Worst point
   ======  =====================  ================  ==============================================
   VDD     6.76 mV (0.375%)       54 mV (3%)        map store 1 macro, (1,269.37, 971.53) um
   VSS     6.55 mV (0.364%)       54 mV (3%)        map store 1 macro, (1,269.37, 971.53) um
   ======  =====================  ================  ==============================================

The power on the workload run of the testbench at tt_025C_1v80, mode func,
is 124.7 mW (run r20). Of it 94.4 mW is the SRAMs' own figure, 17.5 mW the
clock network (the sign-off's clock group) and 0.18 mW leakage; release 1.1
(run r16) drew 131.9 mW, 24.8 mW of it in the clock network. The activity comes from a simulation
without cell delays, so glitch power is left out.

8 Routing over the block
========================

The top routes no signal over the block on any layer, because the block's
timing and parasitics were extracted with no wire above it. li1 to met4 are
obstructed in the abstract. met5 over the block holds the supply straps, and
the top connects to them only at the east and west edges. Signals reach the
pins from outside the outline, on the pin's layer and at its width.

9 Scan
======

The block has eight scan chains, from scan_in[k] to scan_out[k], on
core_clk. Table 7 gives the test settings.

.. table:: Table 7. Test settings

   =========  =========  =======  ===================================================
   Operation  test_mode  scan_en  Clock
   =========  =========  =======  ===================================================
   shift      1          1        core_clk at up to 20 MHz
   capture    1          0        core_clk, which also clocks the timestamp registers
   =========  =========  =======  ===================================================

The chains hold 1,035 or 1,036 flops each in run r20 (8,283 in all), as the
project's scan shift simulation of the routed netlist reports. The SRAMs
are not scanned, and the clock gates pass the clock while scan_en is high. In the RTL
scan_out is tied low, so that only the routed netlist drives it. A top-level
simulation on the block's RTL therefore cannot shift the chains.

10 Estimates
============

The SRAMs have a typical-only timing view, which serves at every corner with
a 10% derate in the block's own timing. The following figures rest on it and
are estimates:

- setup and hold slack of every path into or out of an SRAM inside the block
- the slew at the SRAMs' address, mask and select pins
- the SRAMs' share of the power (94.4 mW of 124.7 mW in run r20) and so the
  IR drop

The port figures of Table 5 and the clock insertion of Table 4 do not pass
through an SRAM, because every stream port is registered next to its pin.

11 What the top must run again
==============================

The views do not replace the following runs at the top:

- timing with the top's own clock tree, at the slow and fast corners, with
  the block flat (netlist, SPEF and view SDC) for sign-off
- hold on the stream ports once the top's tree is built, since the block's
  hold figures are most of one insertion long and are met only with the
  block's pin balanced
- DRC and LVS on the merged GDS, with the netlist with supply pins
- antenna checks on the nets into the block's pins, on the merged layout,
  since the abstract gives no antenna areas
- the cell check on the top's own netlist and GDS with the copied script
- the static IR drop from the top's supply to the block's strap ends
