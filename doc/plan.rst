.. ---------------------------------------------------------------------------
.. plan.rst : block specification, floorplan and clocking
.. ---------------------------------------------------------------------------

================================
Appleby-MAPS Block Specification
================================

1 Design
========

Appleby-MAPS is the DOCSIS upstream MAP scheduler of the remote-MACPHY node
chip. The node has two upstream RF ports of eight SC-QAM channels each and
one scheduler. The block keeps 512 service flows, takes bandwidth requests
and configuration packets from the upstream MAC, and at each build trigger
from the timing block sends one MAP message for each of the 16 channels to
the downstream framer.

The block is one level, appleby_maps, laid out flat on sky130_fd_sc_hd with
the yield-approved cell subset (section 9) and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It runs at 80 MHz, allocates one
flow per cycle and is planned at about 36,000 standard cells.

Data flows through the block in one direction. The ingress parser writes
requests and flow parameters into the flow table. At a build, the pass
sequencer reads the flows in priority order, the token stage refills each
bucket and forms a grant request, and the request passes a chain of 16
channel slices, one per channel. The slices stage their IEs into eight map
stores, two channels to a store, and the emitter reads the stores out in
channel order. What is seen at the ports is specified in the Appleby-MAPS
Interface Specification.

2 Clocks, resets and modes
==========================

Table 1 lists the clocks. Uncertainty is 375 ps for setup and 50 ps for hold
on both clocks in both modes.

.. table:: Table 1. Clocks

   ========  ==========================  ==============  ==========================================
   Clock     func                        shift           Use
   ========  ==========================  ==============  ==========================================
   core_clk  12.5 ns (80 MHz)            50 ns (20 MHz)  all logic except the timestamp capture
   ts_clk    97.65625 ns (10.24 MHz)     not toggled     timestamp capture, asynchronous to core_clk
   ========  ==========================  ==============  ==========================================

Setup is met at ss_100C_1v60, and hold at ss_100C_1v60 and ff_n40C_1v95.
tt_025C_1v80 serves for power. Cells and nets carry 5% derates early and late.
The SRAMs carry 10% derates, because their timing view is typical only, and every
figure that rests on that view is an estimate.

Table 2 gives the two timed modes.

.. table:: Table 2. Modes

   =====  =========  ==========  ==================================================
   Mode   test_mode  scan_en     Clock of the timestamp registers
   =====  =========  ==========  ==================================================
   func   0          0           ts_clk
   shift  1          left free   core_clk, through the test clock mux
   =====  =========  ==========  ==================================================

In shift, scan_en has no case analysis, so shift paths and capture paths are
both timed for setup and hold on core_clk. With test_mode high, a clock mux
clocks the timestamp registers from core_clk, so all eight chains shift on
one clock. The cell subset has no lockup latch, which rules out chains that
cross clocks.

Each domain has its own active-low reset. core_rst_n is asserted
asynchronously and released through a two-stage synchroniser. ts_rst_n
passes through two ts_clk flops and then clears the registers that the
crossing reads as a synchronous clear, so that they change only on ts_clk
edges. test_mode
bypasses both synchronisers. The behaviour and minimum length of each reset
are given in the Appleby-MAPS Interface Specification, section 9.

2.1 Timestamp crossing
----------------------

The timestamp crossing is the only path between the domains. The timestamp
side flips a toggle at each ts_clk edge, and the core side synchronises the
toggle in two stages and captures the held word on each change. The word is
stable for a whole ts_clk period (97.7 ns), while its capture comes at most
four core_clk cycles (50 ns) after the toggle changes. The word's paths to the
capture registers are bounded by a maximum delay of one core_clk period,
without clock latency, and their hold checks are removed, because the
synchroniser puts at least two core_clk edges between the toggle change and
the capture. That does not hold for the first capture after the release of
core reset, which falls in the reset sweep, where the captured word reaches
only the overrun flag and is captured again, settled, two edges later.

2.2 Port budgets
----------------

Every stream input except map_ready is registered next to its pin, and every
stream output, req_ready included, comes straight from a register next to its
pin. map_ready cannot be registered without halving the beat rate or
reordering beats, so it drives only the enables of the output register and
of the skid buffer beside its pin. Table 3 derives the time left inside the
block for each interface in func, counted from the mean clock arrival at the
port registers.

.. table:: Table 3. Port budgets in func

   =============================  ========  ===============  ==============================
   Ports                          Clock     Outside delay    Inside the block
   =============================  ========  ===============  ==============================
   req_valid, req_data            core_clk  input 5.6 ns     12.5 - 5.6 - 0.375 = 6.525 ns
   map_ready                      core_clk  input 5.6 ns     12.5 - 5.6 - 0.375 = 6.525 ns
   map_valid, map_data, map_kind  core_clk  output 5.0 ns    12.5 - 5.0 - 0.375 = 7.125 ns
   map_last, req_ready            core_clk  output 5.0 ns    12.5 - 5.0 - 0.375 = 7.125 ns
   ts_time, ts_build              ts_clk    input 40 ns      97.66 - 40 - 0.375 = 57.28 ns
   =============================  ========  ===============  ==============================

The budgets of map_ready and req_ready are this specification's choice. The
others are set by the node. In shift, every functional port keeps its delay,
given against core_clk, so that no port is unconstrained and the 40 ns
timestamp budget is never timed against ts_clk while the timestamp registers
run on core_clk.

3 Units
=======

Table 4 lists the units and their planned cells at an IE staging depth of 4.
Every unit is one module in a file of its own, with the prefix maps\_.

.. table:: Table 4. Units

   ====================  ==================================================================  ======
   Unit                  Function                                                            Cells
   ====================  ==================================================================  ======
   maps_ingress          input register, 8-entry FIFO, packet decode, configuration          2,600
                         registers and class table, acknowledge queue
   maps_flow_table       two SRAM wrappers, request and configuration read-modify-write      2,500
                         with write bypass, reset sweep
   maps_pass_seq         class table, rotating offsets, flow addresses                       800
   maps_token            refill, grant request, write-back fields                            2,000
   maps_slice (16)       one bonding-chain stage, free minislots, IE count, two              16,000
                         contention regions, IE staging
   maps_map_writer (8)   two-slice arbiter and map store write port                          1,600
   maps_emitter          read capture beside each store, headers, IE pairs, acknowledges,    4,000
                         output register
   maps_build_ctrl       build phases, timestamp latch, overrun flag                         600
   maps_ts_sync          timestamp input register and toggle crossing                        300
   buffers and repair    drive-8 buffering, SRAM pin drivers, hold repair                    5,600
   total                                                                                     36,000
   ====================  ==================================================================  ======

The SRAM (maps_sram_512x32), the clock gate (maps_clock_gate, an sdlclkp
with its test enable on scan_en), the synchroniser (maps_sync2), the reset
synchroniser (maps_reset_sync) and the test clock mux (maps_clock_mux) sit
behind wrappers. The IE staging depth (parameter IE_STAGE_DEPTH, from 2 to 8)
moves the cell count most, by about 1,200 cells for each step of 2. It is set
after the first synthesis.

4 Operation
===========

4.1 Requests and configuration
------------------------------

A REQUEST updates the flow state store by a read-modify-write. The read is
on port 1 at edge 0, and the data, which follows the falling edge, is
captured at edge 1 in flops beside the macro's read pins. The saturating sum
is formed in the next full cycle and written on port 0 at edge 2. An update
to a flow written in either of the two previous cycles takes its data from a
bypass, because the captured read is stale and the macro gives no defined
read data for an address written in the same cycle. Section 5.1 derives the
timing.

Configuration is decoded in the ingress unit. The class table is assembled
in a staging copy and applied as one unit. Slice configuration reaches the
16 slices through a registered broadcast.

4.2 Build
---------

A build runs in five phases.

1. Trigger. ts_build crosses with its timestamp, which is latched, and
   req_ready falls.
2. Drain. The parser completes the beats that were accepted before req_ready
   fell. Each slice then reserves its contention regions and stages their IEs.
3. Pass. The sequencer reads the 512 flows, one per cycle, class 0 first,
   each class from its rotating offset.
4. Flush. The chain and the staging FIFOs empty, and each slice stages its
   null IE.
5. Emit. The MAP messages leave in channel order.

4.3 Token stage and bonding chain
---------------------------------

The token stage refills each flow in 17 bits, clips the level at the bucket
depth of the class that the sequencer gives, and forms the grant request.
The flow word does not store the class. The flow record (flow index,
remaining request, bonding mask, refilled level and pending count) then
enters a chain of 16 slice stages in channel order, one stage a cycle. No
record is broadcast to the 16 slices at once.

Stage c updates its free minislots in the same cycle as it grants, so the
next flow, one cycle behind, sees the new value. To keep that loop inside one
cycle, remaining - free and free - remaining are formed in parallel and one
is chosen by sign, in place of a compare followed by a subtract. After stage
15 the grant is debited and the state word is written back on port 0 of the
flow state store.

A flow adds at most one IE to a channel, and it moves on to a later channel
only by using up the one before, which happens once per channel and pass.
Because of the chain's one-cycle offset, a writer can receive two IEs in one
cycle but never in two cycles running, apart from one spill per pass. A
staging depth of 2 therefore keeps one flow per cycle without stalling the
pass. The same rule bounds a MAP set at 575 IEs (512 data IEs, 15 spills, 32
contention IEs and 16 null IEs), far below the 3,840 IEs that 16 channels of
240 could hold.

4.4 Map store and emission
--------------------------

Map store k holds channel 2k at addresses 0 to 255 and channel 2k+1 at 256
to 511, up to 240 IEs each. Writer k takes one IE a cycle from its two
staging FIFOs on port 0. Emission reads IE 2j on port 0 and IE 2j+1 on port 1
in the same cycle, so each beat carries two IEs of one channel. Both read
addresses come from counters beside writer k, because seven of the nine
address pins of port 1 lie at the port 0 corner of the macro. The read data
is captured beside each store and returns to the emitter through registered
hops.

4.5 Cycle budget
----------------

Table 5 gives the cycle budget of a MAP set with map_ready held high, once at
the 240-IE capacity of every channel and once at the reachable bound of 575
IEs. The first is an upper bound that no traffic reaches.

.. table:: Table 5. Cycle budget of a MAP set

   ==============================================  ============  ==========
   Phase                                           240 IEs each  575 IEs
   ==============================================  ============  ==========
   trigger crossing                                4             4
   drain, full FIFO and full acknowledge queue     9             9
   reservation                                     7             7
   pass                                            512           512
   pipeline to the last write-back                 29            29
   null IE                                         4             4
   emission start, to the first header             9             9
   emission (16 headers and the IE beats)          1,936         311
   total                                           2,510         885
   ==============================================  ============  ==========

Each row runs from the edge at which the build controller enters the phase
to the edge at which it enters the next; the emission row counts one cycle a
beat, the first header's included. The crossing takes 3 cycles, or 4 when the
synchroniser takes the toggle a cycle later (Appleby-MAPS Interface
Specification, section 7.1). The drain row is that of a full input register
and FIFO, nine beats, with the acknowledge queue full and map_ready high from
the trigger; with nothing queued the drain takes 2 cycles. At capacity the
emission is 16 headers and 16 x 120 IE beats. At the reachable bound, a
channel with n IEs takes ceil(n/2) beats, so 575 IEs need at most
(575 + 15) / 2 = 295 IE beats when 15 channels hold an odd count. Both totals
are within the throughput limit of the Appleby-MAPS Interface Specification,
section 7.3. The measured figure is FIGURE map_cycles of the bench run
test=workload, which is kept in the run records: its set has 575 IEs in 288
IE beats.

5 Memories
==========

Table 6 lists the macros. Each is sky130_sram_2kbyte_1rw1r_32x512_8,
683.1 um by 416.54 um, and its read data follows the falling edge of the
clock.

.. table:: Table 6. Macros

   ============================  =====  =============================================  =======================
   Instance                      Count  Contents                                       Ports used
   ============================  =====  =============================================  =======================
   u_flow_state                  1      token level [31:16], pending count [15:0]      port 1 read,
                                                                                       port 0 write
   u_flow_param                  1      enable [31], rate [27:16],                     port 1 read,
                                        bonding mask [15:0]                            port 0 write
   u_map_store, stores 0 to 7    8      IEs of channels 2k and 2k+1                    port 0 write and read,
                                                                                       port 1 read
   ============================  =====  =============================================  =======================

Table 7 gives where the pins of each port lie on the unrotated macro.

.. table:: Table 7. Macro pin sides

   =========================  ==================================  ==========================
   Port                       Pins                                Side
   =========================  ==================================  ==========================
   port 0, read-write         din0, dout0, wmask0                 bottom edge
   port 0, read-write         addr0, csb0, web0, clk0             left edge, low
   port 1, read               dout1                               top edge
   port 1, read               clk1, csb1, addr1[1:0]              top right corner
   port 1, read               addr1[6:2]                          right edge, low
   port 1, read               addr1[8:7]                          bottom edge
   =========================  ==================================  ==========================

The address and mask pins (addr0, addr1 and wmask0, 220 in all) carry a
0.04 ns transition limit in the typical view. It is measured from 10% to 90%, while
the cells are characterised from 20% to 80%, and no drive-8 buffer meets it.
Each such pin is driven by a cell that the flow places beside it. The flow
reads a run-time copy of the view without that limit, and the SDC sets its
own transition limit. Pins that still miss are listed under
[[timing.macro_pin]] with their measured slew.

5.1 Flow-table read-modify-write
--------------------------------

Table 8 derives the timing of the flow-table update at ss_100C_1v60. The
SRAM figures rest on the typical-only view and are estimates.

.. table:: Table 8. Read-modify-write budget

   ==========================================  ===================================================
   Step                                        Time
   ==========================================  ===================================================
   read data valid after edge 0                6.25 + 0.529 x 1.1 = 6.83 ns
   capture at edge 1, beside the macro         12.5 - 0.375 - 6.83 = 5.29 ns for wire and setup
   add, bypass and write select                one full cycle, edge 1 to edge 2
   write on port 0                             edge 2
   ==========================================  ===================================================

A write in the same cycle as the read would be due at 12.02 ns, the edge
less the uncertainty and the macro's setup. That leaves 12.02 - 6.83 =
5.19 ns for 0.1 to 0.25 ns of SRAM clock skew, about 0.6 ns of wire around
the macro, a bypass mux, a 16-bit add without adder cells (2.3 to 3.0 ns) and
the write-source select, a slack of +1.1 to -0.5 ns at ss. The capture stage
gives the add a cycle of its own, and the bypass of the two previous writes
covers the longer loop.

6 Floorplan and clocking
========================

The outline is 1.6 wide to 1 tall. Utilization is the standard-cell area of
the synthesized netlist plus the macro area, over the core area, and starts
at 46%. Table 9 derives the planned core from the planned cell count. The
die outline was fixed at RTL freeze from the frozen netlist at 3,339.6 um by
2,086.24 um (46.03% at the floorplan).

.. table:: Table 9. Planned core

   ========================================  ====================================
   Item                                      Area
   ========================================  ====================================
   standard cells, 36,000 at about 11 um2    0.40 mm2
   macros, 10 x 683.1 um x 416.54 um         2.85 mm2
   core at 46% utilization                   (0.40 + 2.85) / 0.46 = 7.05 mm2
   core outline at 1.6:1                     about 3,360 um x 2,100 um
   ========================================  ====================================

The layout follows the data flow in three bands, from south to north.

South band
  The request pins and maps_ingress are placed at the south-west. u_flow_state
  and u_flow_param stand side by side above them, with maps_token and
  maps_pass_seq between their read pins. maps_ts_sync and maps_build_ctrl sit
  at the south-west corner beside the timestamp pins, and maps_emitter at the
  south-east beside the MAP pins. The band is about 700 um tall.

Lower map row and spine
  Stores 0 to 3 stand from west to east, mirrored so that port 0 faces north
  into the spine and port 1 faces south toward the emitter. Slices 0 to 7 run
  along the lower side of the spine from west to east and slices 8 to 15
  along its upper side from east to west, so that each chain hop is one slice
  pitch. Writer k sits at the port 0 pins of store k between its two slices.
  The spine is about 350 um tall. The chain's entry and exit each cross about
  1 mm to the flow table through registered hops.

Upper map row
  Stores 4 to 7 stand from east to west, unmirrored, so that port 0 faces
  south into the spine. Their dout1 pins face a north channel of about 120 um
  that holds their read capture. The captured data returns to the emitter
  through registered hops, about 4.4 mm from store 7.

Macros sit flush with the core edge or at least 60 um from it and from each
other, and soft blockages cover the mouths of the channels. The band between
the flow table and the lower map row is 150 um wide, because it carries the
western stores' read data to the emitter as well as the chain's entry. At
60 um it overflowed in global routing (run record r01). Halos on pin
edges are a few micrometres, so that the pin drivers sit beside the pins. The
flow table's read-modify-write turns the corner of u_flow_state, about 0.7 to
0.95 mm from dout1 to din0, which the capture stage of section 5.1 absorbs.

Both 64-bit streams are on the south edge, the request stream in the west
half and the MAP stream in the east half, in the node top's pin order, which
the Appleby-MAPS Interface Specification gives in section 2.1. core_clk and core_rst_n are at the south centre.
The timestamp bus, ts_clk and ts_rst_n are on the west edge, and the test
ports on the east edge. Signals are routed on met1 to met4.

6.1 Clocking
------------

core_clk enters at the south centre and clocks every flop of the core domain
and the clock pins of all ten macros. Wide register banks (FIFO storage, the
class table, staging and emitter buffers) are clocked through sdlclkp clock
gates, whose test enable is scan_en. ts_clk enters on the west edge and
reaches the few registers of maps_ts_sync at the south-west corner through
the test clock mux, a single mux2_4 that selects core_clk when test_mode is
high.

6.2 Clock tree
--------------

The core_clk tree has the same kinds of stage on every path to a register,
so that most of its balance comes from the floorplan's symmetry. A
clkbuf_8 beside the clock pin drives a trunk of clkinv_8 repeaters, evenly
spaced and at most 600 um apart, up the centre column between the central
macros. Every horizontal channel is a spine: the band under the flow table,
the band between the flow table and the lower map row, the spine between
the map rows, the north channel, and the free east half of the flow table
row. A spine is a binary tree of one split cell and three clkinv_8 levels
whose 16 tap points lie the core width over 16 apart, each the same wire
distance (7/16 of the core width) from the centre column. Its stages drive
830, 415 and 207 um of wire, longer than the trunk's, at up to 0.25 pF. The
spine along the free east half of the flow table row has only the tap
points of that half. The split is an inverter or a clkbuf_8, so that every
register sees an even number of inversions. A node over two tap points
drives at most four tap buffers, and more inverters share the node where
more taps are needed.

Below each tap point, a tap buffer drives the leaf drivers near it. A leaf
driver is a clkbuf_8 over ungated registers, a clock gate beside its own
registers, or a buffer beside an SRAM clock pin. A gate whose registers are
spread wider than its load limit is copied, each copy with the same enable
and test enable, so that every gate drives its registers directly. The test
clock mux stands where a tap would. Registers, gate copies and tap loads
are grouped by cutting each group along its longer side where the two
parts need the fewest drivers at the load limit, and of those cuts at the
one that leaves a part closest to full. A driver's input pin and internal
power switch in every cycle whatever it drives, so fuller groups save
power. On the placement of run r17 this gives 271 leaf drivers, 883 gate
copies and 222 taps, against 320, 1,138 and 317 with a cut at the median.

The spines differ in their distance from the clock pin, and the two
halves of a spine in their load (the spine between the map rows carries a
quarter of all registers on its west half). Each spine half therefore has
a feed of its own from the trunk net that passes its channel: clkbuf_8
stages laid along the channel on the half's side, the first beside the
trunk, each driving up to 600 um of wire to the next, so that their delay
follows the trunk's from ss to ff. Every half is fed up to the latest half
without its feed, in three passes, so that a shift of the whole trunk adds
no feed. The taps are then sized for delay (clkbuf_8, 4 or 2) toward the
mean arrival of all registers, and a tap that is early by more than
0.15 ns gets clkbuf_1 stages of its own, each driving up to 50 um of
wire. One that comes out late by as much loses its stage again. The leaf
drivers come last, in passes of their own, sized within the loads that
keep their clock pins inside the slew bar (clkbuf_8, 4 or 2, and
sdlclkp_4 or 2) and given a clkbuf_1 stage when early, so that no pass
corrects the same register twice. A clkbuf_1 stage gives about 0.27 ns
at ss plus 2.2 ns/mm of the wire it drives, for 0.62 of a clkbuf_2's
energy and a fifth of a clkbuf_8's. Its wire is held to 50 um, about
0.3 ns of output slew at ss, where its delay from ss to ff follows a
clkbuf_2's. The balance is timed at ss on placement estimates with the
wire parasitics of each corner fitted to the sign-off extraction.

The nets from the root to the taps are routed at twice the minimum
spacing. The level-3 spine nets of run r16 were all 830 um long, yet
their extracted capacitance ranged from 0.125 to 0.185 pF, the coupling
part from 0.02 to 0.10 pF with the routes beside them, and that moved the
spine halves by up to 0.24 ns against the estimate. At twice the spacing
the same nets of run r17 carried 0.01 to 0.06 pF of coupling, and their
capacitance fell to 0.80 of the estimate, but the halves still came out
of routing up to 0.43 ns earlier than estimated, the lightly loaded ones
most.

The routed block does not keep that balance. The estimates do not follow
the routed spine wires, whose delay after extraction differs by spine half
by up to 0.4 ns, so the routed tree is balanced again on the sign-off
extraction before the ECO rounds. Each round times the routed block at ss
and takes the mean arrival of each leaf driver's pins, which lie within
6 ps of one another. The window is 0.2 ns wide. It ends at the latest leaf
driver's mean of the first round, or later where a leaf driver without
stages of its own has moved past that. Stages are added from the top down,
in front of the spine splits, then the taps, then the leaf drivers. Each
node takes the least delay that any of its leaf drivers still needs to
reach the middle of the window, and a node that needs less than 0.1 ns
gets none. A node's stages are one to three clock buffers (clkbuf_8, 4, 2
or 1) beside it. Their delay is read from the Liberty tables at the node's
timed input slew and the load of the next stage, less what the node itself
gains from the sharper slew and less 0.017 ns, the median error of the
trial rounds. A stage's input pin also replaces the node's on the net
above (a clkinv_8 split input is 0.020 pF, a clkbuf_8 input 0.004 pF), so
the driver of that net changes speed for every leaf driver below it, and
the plan of each level is repeated with that change until it holds. Where
most leaf drivers of a node with stages of an earlier round lie more than
0.02 ns past the window, those stages are replaced. Of the stage chains
whose delay comes within 0.03 ns of the best, the one of least internal
energy is taken (a clkbuf_8 takes 3.3 times a clkbuf_2's, a clkbuf_1
0.62 of it). The stages are
legalised with every existing cell locked, and only the changed clock nets
are routed again, on met2 to met4 like every clock net. Routing the net
above a node again can move the node's siblings by up to about 0.1 ns, and
the next round extracts the result and corrects it. Rounds stop when the
spread at ss is within 0.26 ns, which leaves 0.04 ns of the target for
the ECO rounds, or after four rounds. The result with the least spread
goes on to the ECO rounds, and the sign-off fails at its end if that
spread is over 0.3 ns. The ECO rounds then repair hold and slew against the
balanced tree; a data net that the extraction still shows over the slew
limit after repair_design gets a buf_4 repeater halfway between its driver
and the loads over the limit, and an SRAM read data net whose extracted
capacitance is over the view's 27.56 fF, less 10%, gets a buf_4 at the
SRAM pin.

Table 10 gives the targets of the tree, which the project's clock check
judges on the routed block with the sign-off extraction of each corner.

.. table:: Table 10. Clock tree targets (core_clk, func mode)

   =====================================  ==========================  =========================================
   Target                                 Value                       Basis
   =====================================  ==========================  =========================================
   insertion to every register and SRAM   at most 5.0 ns at ss        about 3.5 mm from the pin to the farthest
   clock pin                                                          tap, at about 0.55 ns/mm of clkinv_8
                                                                      trunk (1.9 ns), plus root, tap and leaf
                                                                      stages (1.4 ns) and balance (1.0 ns),
                                                                      4.3 ns, and 0.7 ns for extraction
   arrival spread, registers and SRAM     at most 0.3 ns at ss and    hold uncertainty of 50 ps and the
   clock pins                             at ff                       shortest register paths; 5% OCV on
                                                                      1 ns of unshared tree is 0.1 ns
   slew at register and SRAM clock pins   at most 150 ps at tt        the sign-off's clock slew bar
   port register arrivals                 within 0.5 ns of the mean   the sign-off's port skew bar
   =====================================  ==========================  =========================================

The load limits follow from the slew bar. A clkbuf_8 leaf reaches 150 ps at
tt near 0.08 pF, and an sdlclkp_4 near 0.045 pF, so leaves are held to
0.075 pF and gates to 0.040 pF, at about 0.45 and 0.50 ns at ss. A tap
drives at most 0.08 pF. A trunk repeater drives up to 600 um of wire,
about 0.15 pF, at about 0.40 ns at ss with 0.3 ns of output slew.

7 Power
=======

The grid uses met1 followpins, met4 vertical straps between the macros and
met5 horizontal straps across the whole block. The met5 straps reach each
SRAM's met4 supply rings through a macro grid. The supply pins are the met5
straps at the east and west edges, and the IR analysis is fed only there.
Table 11 derives the static IR budget. The SRAM power is an estimate.

.. table:: Table 11. Static IR budget

   ======================================  ==================================
   Item                                    Value
   ======================================  ==================================
   SRAMs                                   10 x 5 mW = 50 mW
   logic                                   about 30 mW
   current per rail at 1.8 V               80 mW / 1.8 V = about 45 mA
   limit per rail                          3% of 1.8 V = 54 mV
   effective grid resistance allowed       54 mV / 45 mA = about 1.2 ohm
   ======================================  ==================================

7.1 Clock network power
-----------------------

The logic took 37.5 mW at tt on the bench's workload in release 1.1, not
the 30 mW of Table 11, and the core_clk network's own cells took 24.8 mW
of it. The flops' internal power, almost all of it on their clock pins,
took 11.0 mW more, and all other logic 1.7 mW. ``make clock-power``
splits the network by level on the final block, with the sign-off's tt
extraction and the workload's activity as the sign-off's power check
takes them, and reports clock gating by bank and unit. Table 12 gives the
release 1.1 figures (run r16), those of run r17 with the tree of section
6.2, and the budget of each level. The budget takes the delay stages down
to what the extraction still needs once the tree comes out balanced by
construction (section 6.2), and holds every other level where it is. The
flops' power must not rise.

.. table:: Table 12. core_clk network power at tt on the workload

   ==================================  =======  ==========  ==========  ==========  ===========
   Level                               Cells    r16 (mW)    r17 (mW)    r18 (mW)    Budget (mW)
   ==================================  =======  ==========  ==========  ==========  ===========
   root and trunk                      5        0.15        0.14        0.13        0.15
   feeds and splits                    14       0.52        0.58        0.55        0.70
   spine stages                        118      3.22        2.95        2.36        3.00
   taps                                317      4.40        4.61        3.80        4.40
   tree builder's delay stages         225      2.30        0.54        0.39        0.40
   balance stages on the routed block  1,207    4.94        2.08        1.88        0.40
   leaf drivers                        322      4.90        4.97        4.82        4.90
   SRAM clock buffers                  20       0.12        0.12        0.11        0.12
   clock gates and their copies        1,288    4.20        4.23        3.51        4.20
   test clock mux                      1        0.00        0.00        0.00        0.00
   total                               3,517    24.76       20.21       17.55       18.27
   ==================================  =======  ==========  ==========  ==========  ===========

The cell counts are release 1.1's. Run r17 (runs/r17-clock-power.rst) has
108 builder stages, 619 balance stages and 20 feeds and splits. Run r18
(runs/r18-r19-clock-power.rst), with the grouping of section 6.2 and
clkbuf_1 delay stages, has 96 spine stages, 225 taps, 273 leaf drivers,
1,032 gates and copies, 113 builder stages, 662 balance stages and 19
feeds and splits. It is within the budget's total, with the balance still
1.48 mW over its line and every other level under its own. Release 1.2
(run r20, runs/r20-release.rst) is r18's design built again from a clean
checkout, with the same figures.

The switched capacitance of the network is 72 pF, 31 pF of it pins and
41 pF wire. The spine stages drive 11 pF, 7.7 pF of it wire, because each
half's binary tree runs its 830, 415 and 207 um stages out and back. The
clock gates clock their registers in 11% of the workload's cycles, and
5,712 of the 8,246 flops on core_clk sit behind one.

8 Test
======

The block has full scan in 8 chains, balanced to one flop, stitched by
placement and shifted on core_clk in shift mode. The scan ports stand in the
RTL with scan_out tied low until insertion. About 9,000 flops give chains of
about 1,125 flops, so loading one pattern takes about 56 us at 20 MHz. The
clock gates are sdlclkp with the test enable on scan_en. The SRAMs are not
scanned. No chain ends on the first stage of a synchroniser. As built (runs
r13 and r14) the 8,283 scan flops form chains of 1,035 and 1,036, and each scan
output is driven by a buf_4 beside its pin, placed before the clock tree.
The copies of a clock gate share its enable and its test enable.

9 Cell subset
=============

The block uses a yield-approved subset of sky130_fd_sc_hd. A set-up script
builds the restricted view from the installed PDK at build time and only
removes cells. It removes the following:

- drive strengths 12 and 16, clock buffers included
- the a2111, o2111, a311 and o311 families
- xor3, xnor3 and the adders (fa, fah, ha and their variants)
- every latch except the clock gates
- the lpflow cells

Synthesis, repair, the clock tree, hold repair, taps, fill and decap all draw
from the restricted view. A check over the final netlist and GDS must report
zero instances off the list.
