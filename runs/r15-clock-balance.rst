.. ---------------------------------------------------------------------------
.. r15-clock-balance.rst : core_clk balance on the extraction, release 1.1
.. ---------------------------------------------------------------------------

==================================================
r15a to r15 clock balance on the extraction
==================================================

1 Cause of the spread
=====================

Run r14 met every target of the clock tree but the arrival spread at ss,
0.754 ns against 0.3 ns. The tree's own balance (section 6.2 of the
Appleby-MAPS Block Specification) was timed at ss on the flow's placement
estimates, and those put the registers 4.129 to 4.600 ns from the clock
pin, a spread of 0.471 ns that the balance had already failed to close.
The extraction of the routed block then moved the spine halves apart.

``make clock-stages`` splits the arrival at every clock pin of the clock
check into five stages: trunk (clock pin to the first feed cell, or to the
split where the spine has no feed), feed (to the split), spine (split to
the tap or the first pad above it), tap (to the leaf driver or its pad) and
leaf (to the clock pin). Table 1 gives the means by spine half, as the
balance computed them on the database after clock tree synthesis and as the
sign-off extraction of the routed block (r14's base layout) gives them.

.. table:: Table 1. Mean arrival and spine stage by spine half, ns (run r14)

   ===============  =====  ===========  ===========  ===========  ===========  ===========  ===========
   Spine half       Pins   Arrival ss   Arrival ss   Spine ss     Spine ss     Arrival ff   Arrival ff
                           estimate     extracted    estimate     extracted    estimate     extracted
   ===============  =====  ===========  ===========  ===========  ===========  ===========  ===========
   clock_split_4_8     96        4.327        4.035        1.416        1.184        1.553        1.474
   clock_split_2_8    486        4.346        4.062        1.701        1.493        1.564        1.480
   clock_split_1_8    851        4.365        4.075        1.661        1.419        1.551        1.467
   clock_split_4_0     67        4.313        4.123        1.318        1.148        1.539        1.492
   clock_split_0_8    297        4.349        4.202        1.389        1.266        1.549        1.511
   clock_split_3_0   1545        4.365        4.285        1.842        1.799        1.572        1.559
   clock_split_3_8   1732        4.387        4.323        1.968        1.940        1.584        1.577
   clock_split_0_0   1088        4.451        4.355        1.819        1.735        1.580        1.559
   clock_split_2_0   2104        4.420        4.464        2.028        2.114        1.594        1.620
   ===============  =====  ===========  ===========  ===========  ===========  ===========  ===========

On the estimates the half means lie 0.138 ns apart, and after extraction
0.429 ns. The spine stage of the east halves (names ending in 8) is 0.12
to 0.24 ns faster after extraction, and that of the west halves changes by
-0.08 to +0.09 ns. The trunk, feed, tap and leaf stages move by less than
0.06 ns. The dominant cause is therefore the spine wires: their routed
delay differs from the estimate by up to 0.3 ns from one half to another,
and nothing in the flow balanced the tree again once it was routed. Over
all pins at ss (extracted) the stages are, mean and standard deviation:
trunk 1.119 and 0.366 ns, feed 0.406 and 0.454, spine 1.812 and 0.291, tap
0.521 and 0.140, leaf 0.448 and 0.062.

The earliest taps all hang from the east halves, and the latest from
clock_split_2_0, the west half of the spine between the map rows. Some
lines of the report (extracted, ss)::

                       pins    mean   trunk    feed   spine     tap    leaf     min     max master    pads split
   clock_tap_304         16   3.925   1.970   0.000   1.182   0.348   0.424   3.915   3.934 clkbuf_4     0 clock_split_4_8
   clock_tap_182         29   3.934   0.639   0.819   1.450   0.632   0.394   3.917   3.949 clkbuf_2     1 clock_split_1_8
   clock_tap_215         12   3.946   1.064   0.359   1.486   0.607   0.429   3.915   3.977 clkbuf_2     1 clock_split_2_8
   clock_tap_101         38   4.512   1.064   0.359   2.289   0.406   0.394   4.501   4.543 clkbuf_8     0 clock_split_2_0
   clock_tap_22          62   4.597   1.064   0.359   2.296   0.463   0.412   4.543   4.638 clkbuf_8     0 clock_split_2_0
   clock_tap_106         42   4.621   1.064   0.359   2.290   0.478   0.430   4.563   4.672 clkbuf_8     0 clock_split_2_0

The pins of one leaf driver lie within 6 ps of each other, so a balance of
the leaf drivers' means can close the spread.

The r13 record gave -0.14 to +0.09 ns within a tap, and the r14 record
-0.148 to +0.160 ns. The r13 figure grouped each leaf driver that has a
clkbuf_8 pad in front of it as a tap of its own (407 groups instead of
317). ``make clock-tap-spread`` now groups every clock pin of the clock
check under the clock_tap cell above it: 8,266 pins under 317 taps, none
without a tap, -0.148 to +0.161 ns within a tap at ss. The pads of early
leaf drivers were sized toward the mean of all pins, not their tap's, so
part of that spread is there by design, and the r14 record's reading that
equal taps would still leave 0.307 ns overstated what a tap balance leaves.
