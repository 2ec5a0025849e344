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

2 Hand-off views
================

`make views` writes the views from the routed database of the last flow
run into build/views/. Table 1 lists them. Each timing model is written in
an OpenROAD session of its own, with its corner's Liberty loaded alone,
because a model written with several corners loaded takes the slow
clock-to-output at every corner, which hides hold misses at the top. The
models are written without the SDC's port drivers and loads, and their
clock-to-output includes the block's clock insertion delay (about 10.5 ns
at ss_100C_1v60 in run r10).

.. table:: Table 1. Hand-off views

   ========================  ======================================================================
   View                      Content
   ========================  ======================================================================
   GDS                       final layout, the ten SRAM macros included
   LEF                       abstract with the outline, the signal pins, obstructions on met1
                             to met4 and the supply pins on met5
   Liberty                   timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
                             written in a session with its own corner loaded alone
   routed netlist            Verilog after scan insertion, clock tree and repair
   SPEF                      parasitics extracted by the flow (the sign-off command extracts each
                             corner again for its own timing)
   SDC                       the block's constraints for the modes func and shift
   restricted-view script    builds the yield-approved view of sky130_fd_sc_hd from the installed
                             PDK at build time, and the top draws its own cells from it
   cell check                lists every instance of a netlist or GDS whose cell is off the
                             yield-approved list, and fails if there is one
   ========================  ======================================================================

3 Pins
======

Table 2 gives the side of each group of pins. The pin order inside each
stream is the node top's, fixed at RTL freeze and given in the Appleby-MAPS
Interface Specification, section 2.1. The die outline is 3,339.6 um by
2,086.24 um.

.. table:: Table 2. Pin sides

   ====================  ===============================================================  ==================
   Interface             Ports                                                            Side
   ====================  ===============================================================  ==================
   request stream        req_valid, req_data[63:0], req_ready                             south, west half
   MAP stream            map_valid, map_data[63:0], map_kind[1:0], map_last, map_ready    south, east half
   core clock and reset  core_clk, core_rst_n                                             south, centre
   timestamp             ts_time[31:0], ts_build, ts_clk, ts_rst_n                        west
   test                  test_mode, scan_en, scan_in[7:0], scan_out[7:0]                  east
   supplies              power and ground straps on met5                                  east and west
   ====================  ===============================================================  ==================

Signal pins lie on met1 to met4, and their layers are given in the LEF. The
block routes its own signals on met1 to met4 and its grid on met4 and met5,
so the top routes no signal across it.

4 Clocks and resets
===================

Table 3 gives how the top must drive the clocks, the resets and the test
controls.

.. table:: Table 3. Clock, reset and test inputs

   ==========  ==========================================================================
   Port        Drive from the top
   ==========  ==========================================================================
   core_clk    80 MHz in func and 20 MHz in shift, modelled as driven by clkbuf_8
   ts_clk      10.24 MHz, asynchronous to core_clk, modelled as driven by clkbuf_8.
               It need not toggle in shift, when core_clk clocks the timestamp registers.
   core_rst_n  asserted at any time, low for at least 2 core_clk cycles with core_clk
               running, released at any time
   ts_rst_n    low at 2 or more rising edges of ts_clk, released at any time
   test_mode   low in functional operation
   scan_en     low in functional operation
   ==========  ==========================================================================

Both resets must be applied after power-up, because the timestamp registers
have no asynchronous reset. The two resets need no order, and each is
synchronised inside the block. Every other input is modelled as driven by
buf_2, and every output as loaded with 20 fF. A top that drives or loads the
pins harder must time the block again with its own figures.

With test_mode high, the reset synchronisers are bypassed and core_rst_n and
ts_rst_n act directly, so the tester must hold both high while it shifts and
captures.

5 Power
=======

The supply pins are the ends of the met5 straps at the east and west edges,
and the top must connect both edges. The block's static IR analysis feeds the
grid only at those strap ends. Its limit of 3% per rail (54 mV at 1.8 V) is
this level's share of the chip's drop, and the drop in the top's grid up to
the block's edges adds to it and must fit in the top's own share. The
analysis assumes 5 mW for each SRAM, which is an estimate.

6 Scan
======

The block has eight scan chains, from scan_in[k] to scan_out[k], on
core_clk. Table 4 gives the test settings.

.. table:: Table 4. Test settings

   =========  =========  =======  ===================================================
   Operation  test_mode  scan_en  Clock
   =========  =========  =======  ===================================================
   shift      1          1        core_clk at up to 20 MHz
   capture    1          0        core_clk, which also clocks the timestamp registers
   =========  =========  =======  ===================================================

The chains are balanced to one flop and hold about 1,125 flops each in the
planned design. The SRAMs are not scanned, and the clock gates pass the clock
while scan_en is high. In the RTL scan_out is tied low, so that only the
routed netlist drives it. A top-level simulation on the block's RTL therefore
cannot shift the chains.

7 Timing at the top
===================

The top must time the timestamp bus. ts_time and ts_build are sampled at
every rising edge of ts_clk by registers next to their pins, and the block's
constraints allow the top 40 ns from the ts_clk edge to the pin. The top must
launch them from ts_clk registers, and ts_build must be a pulse of one ts_clk
cycle. The crossing from ts_clk to core_clk is inside the block, as a toggle
synchroniser and a held word whose paths are bounded by a maximum delay. A
flat timing run at the top must keep that bound, so it must not declare the
two clocks as clock groups, which would remove it.

The stream ports keep the budgets of the Appleby-MAPS Block Specification,
section 2.2, counted from the mean clock arrival at the block's port
registers. The Liberty model includes the block's own clock latency, and the
top's tree must balance core_clk at the block's pin against its own
registers to meet those budgets. map_ready is not registered at its pin and
drives the enables of the MAP output register directly. The framer's ready
register therefore starts a single-cycle path into the block, and the top
must hold it to the input budget of map_ready.

In shift every functional port keeps its delay against core_clk, so the top
times the same ports in both modes.

8 Figures still to come
=======================

The routed figures of this hand-off are the pin coordinates, the die
outline, the slack in each mode and corner, the clock latency at the pins,
the static IR drop, the chain lengths and the count of the cell check. They
come from the flow's runs and are kept in the run records, which also say
which checks passed.
