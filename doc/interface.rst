.. ---------------------------------------------------------------------------
.. interface.rst : ports, beats and behaviour of appleby_maps
.. ---------------------------------------------------------------------------

====================================
Appleby-MAPS Interface Specification
====================================

1 Design
========

appleby_maps builds the DOCSIS upstream MAP messages of the node's 16 SC-QAM
channels, numbered 0 to 15 (RF port 0 holds channels 0 to 7). It keeps
the state of 512 service flows. Bandwidth requests and configuration packets
arrive on one 64-bit request stream from the upstream MAC. At each build
trigger from the timing block the block allocates minislots to the flows in
priority order and sends one MAP message per channel on a 64-bit MAP stream to
the downstream framer. The acknowledges of configuration packets leave on the
same stream, between MAP sets.

Flows are numbered by priority, lowest index first, and grouped into eight
classes of consecutive flows. Every flow has a token bucket that is refilled
once per MAP and a pending count of requested minislots. A flow's grant is
split over the channels of its bonding mask in channel order.

2 Ports
=======

Table 1 lists the ports. Every stream port is sampled and driven at the rising
edge of core_clk.

.. table:: Table 1. Ports

   ===========  =====  ===  ========  ===================================================
   Port         Width  Dir  Clock     Function
   ===========  =====  ===  ========  ===================================================
   core_clk     1      in             Core clock
   core_rst_n   1      in             Core reset, active low, asserted asynchronously
   ts_clk       1      in             Timestamp clock, asynchronous to core_clk
   ts_rst_n     1      in             Timestamp reset, active low
   req_valid    1      in   core_clk  Request beat valid
   req_data     64     in   core_clk  Request beat (section 3)
   req_ready    1      out  core_clk  Request beat ready, driven from a register
   map_valid    1      out  core_clk  MAP beat valid
   map_data     64     out  core_clk  MAP beat (section 5)
   map_kind     2      out  core_clk  Kind of MAP beat (Table 7)
   map_last     1      out  core_clk  Last beat of a channel message or an acknowledge
   map_ready    1      in   core_clk  MAP beat ready
   ts_time      32     in   ts_clk    Timestamp
   ts_build     1      in   ts_clk    Build request, a pulse of one ts_clk cycle
   test_mode    1      in             Test mode, low in functional operation
   scan_en      1      in   core_clk  Scan shift enable, low in functional operation
   scan_in      8      in   core_clk  Scan chain inputs
   scan_out     8      out  core_clk  Scan chain outputs, tied low in the RTL
   ===========  =====  ===  ========  ===================================================

Both streams use valid and ready. A beat transfers at a rising edge of
core_clk at which valid and ready are both high. Once map_valid is high,
map_valid, map_data, map_kind and map_last hold their values until that beat
has transferred. req_ready can fall without a transfer, because it is a
registered signal that tells whether the input FIFO has room. The request
source may lower req_valid or change req_data before its beat has
transferred.

ts_time and ts_build are sampled at every rising edge of ts_clk. The scan
ports are used only when test_mode is high.

2.1 Pin order
-------------

Both streams lie on the south edge in the node top's order, fixed at RTL
freeze. Table 2 gives that order from west to east. The request stream takes
the west half of the edge and the MAP stream the east half, with core_clk and
core_rst_n between them. map_ready sits in the middle of the MAP data bits,
because it drives the enables of the 64 output flops beside those pins
without a register.

.. table:: Table 2. South-edge pin order, west to east

   ========  ==============================================================
   Stream    Pins in order
   ========  ==============================================================
   Request   req_valid, req_data[0] to req_data[63], req_ready
   Clock     core_rst_n, core_clk
   MAP       map_valid, map_kind[0], map_kind[1], map_last, map_data[0] to
             map_data[31], map_ready, map_data[32] to map_data[63]
   ========  ==============================================================

The pins of each group are spread evenly between 40 um inside the core edge
and 60 um from the edge's centre, on met2 tracks. The placement script reads
the order from flow/pin_order.tcl, and the floorplan check holds the placed
pins to it.

3 Request stream
================

Bits [63:60] of req_data give the packet type of each beat. Table 3 gives the
fields of each type. Bits that the table does not name are reserved, and they
are ignored on input without a check.

.. table:: Table 3. Request stream packets

   ===========  ============  ============================================================
   Type         Packet        Fields (req_data bits)
   ===========  ============  ============================================================
   1            REQUEST       flow [56:48], minislots [15:0]
   2            FLOW_PARAM    flow [56:48], enable [32], rate [27:16],
                              bonding mask [15:0]
   3            CLASS_TABLE   beat index [59:58], two classes per beat (Table 4)
   4            CHANNEL       channel [51:48], minislot count [15:0]
   5            CONTENTION    channel [51:48], region [44], IUC [35:32], length [15:0]
   6            GLOBAL        SID base [45:32], MAP lead [31:0]
   0, 7 to 15   unknown       none
   ===========  ============  ============================================================

Bit c of a bonding mask stands for channel c. REQUEST is the only type that
is not a configuration packet.

Beat i of a class table (i from 0 to 3) carries classes 2i and 2i+1, as
Table 4 shows.

.. table:: Table 4. CLASS_TABLE beat i

   =======  ============  =====  =====
   Bits     Field         Width  Class
   =======  ============  =====  =====
   [57:48]  first flow    10     2i+1
   [47:32]  bucket depth  16     2i+1
   [25:16]  first flow    10     2i
   [15:0]   bucket depth  16     2i
   =======  ============  =====  =====

3.1 REQUEST
-----------

A REQUEST adds its minislots to the pending count of its flow. The sum
saturates at 65,535. A REQUEST with 0 minislots changes nothing, and a
REQUEST for a flow whose enable bit is 0 is dropped. The enable bit is taken
as it stands when the request is processed, and requests and configuration
packets are processed in arrival order. A REQUEST is not acknowledged.

A REQUEST accepted outside a build reaches the pending count of its flow
within 8 core_clk cycles.

3.2 FLOW_PARAM
--------------

FLOW_PARAM writes the parameter word of its flow (Table 6). With enable 0 it
also clears the flow's state word, so that the token level and the pending
count become 0. With enable 1 the state word is left as it is. The packet is
acknowledged with OK.

3.3 CLASS_TABLE
---------------

Class c holds flows first[c] to first[c+1] - 1, where first[8] is taken as
512. A class is empty when first[c] equals first[c+1].

A table is sent as four beats with index 0, 1, 2 and 3 in that order, and
other packets may come between them. Beat 0 always starts a new table and
discards any partial one. A beat with index 1, 2 or 3 is out of order when no
table is partial or when its index is not one above the last beat of the
partial table. It is then acknowledged with SEQUENCE and discards the partial
table. Beats 0, 1 and 2 are not acknowledged otherwise.

Beat 3 completes the table, which is then checked. The table is applied only
if all of the following hold:

- first[0] is 0
- first[c] <= first[c+1] for c from 0 to 6
- first[7] <= 512

An applied table is acknowledged with OK and sets the rotating offset of
every class to 0. A table that fails the check is acknowledged with
TABLE_INVALID, and the live table and the offsets stay as they were.

3.4 CHANNEL, CONTENTION and GLOBAL
----------------------------------

CHANNEL sets the number of minislots that one MAP covers on a channel.
CONTENTION sets contention region 0 or 1 of a channel, and a length of 0
switches the region off. A minislot count or a length above 16,383 is
acknowledged with RANGE and changes nothing. Otherwise the packet is applied
and acknowledged with OK. GLOBAL sets the SID base and the MAP lead and is
acknowledged with OK. The SID base must lie from 1 to 15,360, so that every
data grant carries a unicast SID (1 to 0x3DFF). The block does not check it.
A packet of an unknown type is acknowledged with
UNKNOWN and changes nothing.

When a configuration packet takes effect relative to a build is given in
section 7.

4 Configuration and flow state
==============================

Table 5 lists the configuration fields and their values after core reset.
The flow words are set to 0 by the reset sweep that follows core reset
(section 9).

.. table:: Table 5. Configuration fields

   ============================  =====  =====  ====================  ===========
   Field                         Width  Count  Written by            Reset value
   ============================  =====  =====  ====================  ===========
   class first flow, first[c]    10     8      CLASS_TABLE           64 x c
   class bucket depth, depth[c]  16     8      CLASS_TABLE           65,535
   class rotating offset         9      8      pass, CLASS_TABLE     0
   partial class table                  1      CLASS_TABLE           none
   minislot count                16     16     CHANNEL               0
   contention region length      16     32     CONTENTION            0
   contention region IUC         4      32     CONTENTION            0
   SID base                      14     1      GLOBAL                0
   MAP lead                      32     1      GLOBAL                0
   flow parameter word           32     512    FLOW_PARAM            0
   flow state word               32     512    REQUEST, FLOW_PARAM,  0
                                               pass
   acknowledge sequence number   8      1      each acknowledge      0
   overrun flag                  1      1      dropped trigger       0
   ============================  =====  =====  ====================  ===========

Table 6 gives the two words kept for each flow. The rate is the number of
tokens, in minislots, that the flow gains in each MAP.

.. table:: Table 6. Flow words

   =========  =======  ===========================
   Word       Bits     Field
   =========  =======  ===========================
   parameter  [31]     enable
   parameter  [30:28]  0
   parameter  [27:16]  rate
   parameter  [15:0]   bonding mask
   state      [31:16]  token level
   state      [15:0]   pending count
   =========  =======  ===========================

5 MAP stream
============

map_kind tells the three kinds of beat apart, as Table 7 shows. Bits of
map_data that the table does not name are 0, and map_kind 3 is never sent.

.. table:: Table 7. MAP stream beats

   ====  ===========  ====================================================  ===================
   Kind  Beat         map_data                                              map_last
   ====  ===========  ====================================================  ===================
   1     header       channel [63:60], IE count n [59:52],                  0
                      overrun [48], alloc start [31:0]
   0     IE           IE 2j [63:32], IE 2j+1 [31:0]                         1 on the channel's
                                                                            last IE beat
   2     acknowledge  packet type [63:60], status [59:56],                  1
                      sequence number [55:48]
   ====  ===========  ====================================================  ===================

IE beat j of a channel, counted from 0, carries the channel's IEs 2j and
2j+1 in the order of section 5.2. The IE count n runs from 1 to 240 and
includes the null IE. When n is odd, bits [31:0] of the channel's last IE
beat are 0. The packet type of an
acknowledge is the type of the packet that it answers. Its sequence number
counts acknowledges from 0 after core reset, modulo 256.

Table 8 lists the status codes of an acknowledge.

.. table:: Table 8. Acknowledge status

   ======  =============  ==================================================
   Status  Name           Sent for
   ======  =============  ==================================================
   0       OK             a configuration packet that was applied
   1       UNKNOWN        a packet of an unknown type
   2       RANGE          a minislot count or region length above 16,383
   3       SEQUENCE       a class-table beat out of order
   4       TABLE_INVALID  a complete class table that fails its check
   ======  =============  ==================================================

5.1 Information elements
------------------------

Every IE is a 32-bit word, laid out as Table 9 shows. The offset counts
minislots from the start of the MAP.

.. table:: Table 9. IE word

   =======  ======  =====
   Bits     Field   Width
   =======  ======  =====
   [31:18]  SID     14
   [17:14]  IUC     4
   [13:0]   offset  14
   =======  ======  =====

Table 10 gives the three kinds of IE.

.. table:: Table 10. IE kinds

   ==========  ===================================  ==============  ======================================
   IE          SID                                  IUC             Offset
   ==========  ===================================  ==============  ======================================
   contention  0x3FFF                               region's IUC    start of the region
   data grant  (SID base + flow) mod 2^14           6               start of the grant
   null        0                                    7               next free minislot of the channel
   ==========  ===================================  ==============  ======================================

5.2 Messages and MAP sets
-------------------------

A channel's MAP message is one header beat followed by ceil(n/2) IE beats.
Its IEs are in time order: the IE of contention region 0, the IE of region 1,
the data grants in allocation order and the null IE.

A MAP set is the 16 messages of one build, from channel 0 to channel 15,
with no other beat between them. Every header of a set carries the same
alloc start and the same overrun flag. The alloc start is the build's latched
timestamp plus the MAP lead, modulo 2^32.

Acknowledges leave in the arrival order of their packets, and never between
the first header of a MAP set and its last beat. The block takes acknowledges
for sending until the build's drain has ended (section 7), so acknowledges keep
leaving during the drain. An acknowledge taken before the drain ended leaves
ahead of the set's first header, and one that was still queued leaves after the
set's last beat. Which of the two applies depends on map_ready, and either is
correct.

6 Allocation
============

A build reads every flow once in pass order. It refills the flow's bucket,
forms a grant request and passes the request along channels 0 to 15, where
each channel of the bonding mask grants what it can.

6.1 Pass order
--------------

The pass visits classes 0 to 7 in turn. Class c starts at flow first[c] +
offset[c] and wraps inside its own range, so every flow is read exactly once.
After the pass, offset[c] becomes (offset[c] + 1) mod size[c] for every class
that is not empty, where size[c] is first[c+1] - first[c].

6.2 Token refill and request
----------------------------

With L the token level and P the pending count of the flow's state word, and
c the class in which the pass reads the flow, the pass computes the refilled
level L' and the request r. The sum is formed in 17 bits before the clip.

::

    L' = min(L + rate, depth[c])
    r  = min(P, L')

A flow whose enable bit is 0 gets r = 0, and its state word is written back
as 0.

6.3 Reservation
---------------

Before the first grant of a build, every channel c sets free_c to its
minislot count and next_c and ies_c to 0. Region 0 and then region 1 are
reserved if their length is above 0.

::

    len = min(length, free_c)
    if len > 0:
        contention IE at offset next_c
        next_c = next_c + len
        free_c = free_c - len
        ies_c  = ies_c + 1

6.4 Bonding chain
-----------------

Each flow's request visits channels 0 to 15 in order, with remaining = r.
Channel c grants when its mask bit is set and it still has minislots and IE
room.

::

    if mask[c] == 1 and remaining > 0 and free_c > 0 and ies_c < 239:
        t = min(remaining, free_c)
        data grant IE at offset next_c
        next_c    = next_c + t
        free_c    = free_c - t
        remaining = remaining - t
        ies_c     = ies_c + 1

The next flow in pass order sees the updated free_c, next_c and ies_c.

6.5 Write-back and null IE
--------------------------

After channel 15 the grant g = r - remaining is debited, and the state word
is written back with level L' - g and pending count P - g. When every flow
has passed, each channel adds its null IE at offset next_c, and its IE count
n is ies_c + 1.

6.6 Overrun flag
----------------

A dropped trigger (section 7.4) sets the overrun flag. The next MAP set that
is built latches the flag at its trigger, carries it in all 16 headers and
clears it. A trigger dropped during that build sets the flag again for the
set after it.

7 Build sequence
================

7.1 Trigger and cut-off
-----------------------

T is the first core_clk rising edge after the ts_clk rising edge that samples
ts_build high with a valid timestamp (section 8). The core sees the trigger a
few cycles after T, through a two-stage synchroniser, and req_ready is low at
edge T+6 at the latest.

The fall of req_ready is the cut-off. Every REQUEST beat accepted before
req_ready falls counts in this MAP set. A beat held by the cut-off is
accepted once req_ready rises again after the pass, and counts in the next
MAP set. Measured from
T the cut-off is not a fixed edge, because the synchroniser can take the
toggle a cycle later for the same ts_clk edge and because req_ready also
follows the room in the FIFO. A beat offered from T-1 up to the cut-off may
therefore be accepted or held. Either outcome is correct, provided that the
beat is counted in the MAP set that req_ready gives.

7.2 Drain, pass and emission
----------------------------

The build runs through the following steps as seen at the ports.

1. Drain. Every beat accepted before the cut-off is processed, up to nine
   beats from the input register and the 8-entry FIFO. Complete configuration
   packets among them are applied and acknowledged, and their acknowledges
   can leave. A partial class table stays partial.
2. Reservation and pass. They start when the drain has ended. From then until
   the end of the MAP set every configuration field is constant.
3. Emission. After the pass's last write-back and the flush of the chain,
   req_ready can rise again. REQUEST beats accepted from then on update the
   flow state during emission and count in the next MAP set. A configuration
   packet that reaches the head of the FIFO waits there, and holds every beat
   behind it, until the last beat of the MAP set has transferred.

If the acknowledge queue is full, a configuration packet in the drain waits
for an acknowledge to leave, so map_ready can hold up the drain. The block
does not hang, because acknowledges keep leaving during the drain.

7.3 Throughput
--------------

With map_ready held high, the last beat of a MAP set transfers within 2,600
core_clk cycles of T. The testbench reports this count as FIGURE map_cycles.
A MAP set holds at most 575 IEs: 512 data grants, 15 further grants where a
flow spills into the next channel of its mask, 32 contention IEs and 16 null
IEs.

7.4 Dropped triggers
--------------------

A trigger is dropped, and sets the overrun flag, when it comes while a build
is in progress or during the reset sweep from the fourth core_clk rising edge
after the release (section 9.1). A build is in progress from its trigger to
the transfer of its MAP set's last beat. A trigger whose T lies from 5 cycles
before that transfer up to the edge of the transfer, or from 5 cycles before
the first edge at which req_ready is high after the sweep up to that edge,
may be taken or dropped, and either outcome is correct.

8 Timestamp crossing
====================

At every ts_clk rising edge the timestamp side registers ts_time and
ts_build, marks the word valid and flips a toggle. The core side passes the
toggle through a two-stage synchroniser. At each change it captures the held
word with its valid and build bits. The word is held for a whole ts_clk
period, which is longer than the time from a toggle change to its capture.

A captured word with valid 1 and build 1 is a trigger, and its time is
latched as the build's timestamp. A captured word with valid 0 is ignored.
A build in progress keeps its latched timestamp.

The word, the valid bit and the toggle are cleared synchronously by ts_rst_n,
which passes through two ts_clk flops without asynchronous reset. Assertion
and release therefore both act two edges late. Table 11 gives the effect on
the ts_clk edges, where E is the first edge that samples ts_rst_n low and R
the first edge that samples it high again.

.. table:: Table 11. ts_clk edges around a timestamp reset

   ==================  ==================================================
   ts_clk edge         Word, valid bit and toggle
   ==================  ==================================================
   E and E+1           registered as usual
   E+2 up to R+1       cleared, and ts_build is lost without a flag
   R+2 onwards         registered as usual
   ==================  ==================================================

The clear can change the toggle once, and the core side then captures a word
with valid 0, which it ignores. A trigger is therefore either taken whole,
with its timestamp, or lost. With test_mode high the two flops are bypassed,
and ts_rst_n itself is the synchronous clear.

9 Resets
========

Table 12 gives what each reset clears and its minimum length.

.. table:: Table 12. Resets

   ==========  ==================================================  =============================
   Reset       Clears                                              Minimum length
   ==========  ==================================================  =============================
   core_rst_n  the core domain, then the flow table by the sweep   2 core_clk cycles low
   ts_rst_n    the timestamp word, its valid bit and the toggle    low at 2 ts_clk rising edges
   ==========  ==================================================  =============================

Both resets must be applied after power-up, because the timestamp side has
no asynchronous reset. No port accepts a transfer while the logic behind it
is in reset.

9.1 Core reset
--------------

core_rst_n is asserted asynchronously and released through a two-stage
synchroniser on core_clk, which test_mode bypasses. Assertion has the
following effects at once:

- any build is abandoned, and no further beat of its MAP set is sent
- map_valid falls without waiting for a clock edge
- req_ready is low
- the configuration takes its reset values (Table 5)
- the acknowledge queue and the input FIFO are emptied

After release the flow table is swept to 0 in 512 cycles, which disables
every flow and clears every state word. req_ready stays low until the sweep
ends. It is first high at the 517th core_clk rising edge after the release,
counting the two edges of the reset synchroniser, the 512 sweep writes, the
end of the sweep and the registered ready. A REQUEST offered in the first
cycle after release is therefore not accepted. A trigger with T from the
fourth edge after the release to the end of the sweep is dropped and sets the
overrun flag (section 7.4).

The timestamp side keeps running, and the core side restarts its toggle
synchroniser from 0 at the release. A trigger with T from the assertion of
core_rst_n up to the third core_clk rising edge after the release is
therefore either ignored or dropped with the overrun flag, and so is a
trigger whose ts_clk edge came before the assertion when no other ts_clk edge
follows it before that third edge. Either outcome is correct.

Two cycles are enough because assertion clears, without a clock, every core
register that holds state, and the registers without a reset are qualified
by valid bits that it clears. No pipeline or handshake of the core domain has
to be clocked out. A macro access cut short by the reset can corrupt one
word. The sweep rewrites every word of the flow table, and a map store is
never read beyond the IEs written in the current build. Two cycles also keep
the synchroniser cleared across a clock edge, so that its release always
takes its full two edges.

9.2 Timestamp reset
-------------------

ts_rst_n alone leaves the core running. A build in progress completes with
its latched timestamp, and triggers are ignored until a valid word has been
captured (section 8).

The pulse must be low at two rising edges of ts_clk. The two flops in front
of the clear then sample it cleanly at least once, even when its first edge
falls inside their setup and hold window, and a single cleared edge clears
the whole word, the valid bit and the toggle. The minimum length counts
these two sampling edges, and the clear acts two edges after the first clean
sample (Table 11).

9.3 Both resets
---------------

The two resets need no order. Each must meet its own minimum length.

10 Same-resource cases
======================

Table 13 gives the outcome wherever two events meet on one flow, one field
or one port, and states whether their order is free.

.. table:: Table 13. Same-resource cases

   +----------------------------------+------------------------------------------------------+----------------------+
   | Case                             | Outcome                                              | Order                |
   +==================================+======================================================+======================+
   | two REQUESTs to one flow, back   | Both count, and the pending count gains their sum,   | free, the sum is the |
   | to back or one cycle apart       | saturated at 65,535.                                 | same                 |
   +----------------------------------+------------------------------------------------------+----------------------+
   | REQUEST and FLOW_PARAM to one    | A request before a disable is cleared with the state | arrival order        |
   | flow                             | word. A request after it is dropped.                 |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | two configuration packets to one | The later packet's value stays.                      | arrival order        |
   | field                            |                                                      |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | CLASS_TABLE beat 0 while a table | The partial table is discarded and a new one starts. | arrival order        |
   | is partial                       |                                                      |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | REQUEST at the cut-off           | Counts in this MAP set if accepted before req_ready  | req_ready decides    |
   |                                  | fell, else in the next (section 7.1).                |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | configuration during a build     | Waits at the head of the FIFO. Only the next MAP set | after the build      |
   |                                  | sees it.                                             |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | configuration queued at the      | Applied and acknowledged in the drain, and this MAP  | arrival order        |
   | trigger                          | set sees it. A partial class table stays partial,    |                      |
   |                                  | and the build uses the live table.                   |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | class-table change with offsets  | Every offset becomes 0. Every flow is read once per  | not applicable       |
   | above 0 or with an empty class   | pass in class order, and an empty class is skipped.  |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | trigger during a build           | Dropped, overrun flag in the next MAP set's headers. | not applicable       |
   +----------------------------------+------------------------------------------------------+----------------------+
   | trigger during the reset sweep,  | Dropped, overrun flag in the next MAP set's headers  | not applicable       |
   | T from the fourth edge after the | (section 7.4).                                       |                      |
   | release                          |                                                      |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | trigger near the end of a build  | Taken or dropped (section 7.4).                      | either outcome       |
   | or of the sweep                  |                                                      |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | trigger around a core reset      | Ignored, or dropped with the overrun flag (section   | either outcome       |
   |                                  | 9.1).                                                |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | trigger with no valid timestamp  | Ignored, no flag.                                    | not applicable       |
   +----------------------------------+------------------------------------------------------+----------------------+
   | token level at the bucket depth  | The refilled level is clipped at depth[c].           | not applicable       |
   +----------------------------------+------------------------------------------------------+----------------------+
   | pending count at 65,535          | Further requests leave it at 65,535.                 | not applicable       |
   +----------------------------------+------------------------------------------------------+----------------------+
   | REQUEST to a disabled flow       | Dropped.                                             | not applicable       |
   +----------------------------------+------------------------------------------------------+----------------------+
   | disabling a flow with a pending  | Its state word is cleared, and it gets no grant.     | arrival order        |
   | count                            | When enabled again it starts at level 0 and pending  |                      |
   |                                  | count 0.                                             |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | timestamp reset during a         | The trigger is taken whole or lost (Table 11).       | ts_clk edge decides  |
   | transfer                         |                                                      |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
   | core reset during a build        | The MAP set stops at once and map_valid falls.       | not applicable       |
   +----------------------------------+------------------------------------------------------+----------------------+
   | acknowledge and MAP set          | An acknowledge leaves before the set's first header  | either outcome       |
   |                                  | or after its last beat, never inside the set.        |                      |
   +----------------------------------+------------------------------------------------------+----------------------+
