.. ---------------------------------------------------------------------------
.. r21-sram-pin-entry.rst : sign-off of release 1.2 with the SRAM pin entry narrowed
.. ---------------------------------------------------------------------------

=====================================================
r21 sign-off of release 1.2, SRAM pin entry narrowed
=====================================================

1 What was run
==============

The ``[[timing.macro_pin]]`` entry of the sign-off configuration holds SRAM
pins whose own transition limit no cell meets to the SDC's limit. Up to run
r20 it listed addr0, addr1, wmask0, csb0, csb1 and web0 of every SRAM. In
the SRAM's typical view only addr0, addr1 and wmask0 carry a limit of their
own (max_transition 0.04, 22 pins on each SRAM, 220 in all); csb0, csb1 and
web0 carry none. Commit 279702c lists only addr0, addr1 and wmask0 and
corrects the comments that said otherwise (the entry's, the SRAM driver
hook's, both flow SDCs' and the placement check's). The hook still puts a
buffer beside every SRAM input, so the layout does not change.

Run r21 is ``make signoff`` in a clean clone of commit 279702c, with the
locked limits beside it and an empty build folder on a machine that held no
earlier build, on seven threads pinned to cores 0 to 6 (the own checks on
the same cores), run in one piece, the same command as run r20::

   taskset -c 0-6 make -k signoff NUM_CORES=7 FLOW_CPUS=0-6 CHECK_CPUS=0-6 VIEWS_CPUS=0-6

It rebuilt the release database from the committed files and ran the
sign-off with the narrowed entry on it. Once it had ended, ``signoff run
signoff/appleby_maps.toml --release --out build/signoff/release -j 7`` ran
in the same checkout on the same cores. ``make picture FLOW_VARIANT=eco``
drew the layout picture.

2 Repeat of run r20
===================

r20's build folder is not on this machine, so the databases could not be
compared by checksum. What was compared:

- the clock balance and ECO lines of the log (runs/r21/signoff.txt) equal
  r20's (runs/r20/signoff.txt) line for line: spread 0.787, 0.297 and
  0.240 ns at ss, 591 and 73 stages, clock_2 kept; ECO setup 0.947, 0.923,
  0.923 and 0.922 ns, hold 0.102 ns, no repeater;
- the 14 figures of runs/signoff.csv equal r21's sign-off figures within
  the file's rounding (1 part in 100,000), and every other figure of the report that r20's
  record gives is the same (setup +0.922 ns func and +6.182 ns shift, hold
  +0.491, +0.211 and +0.102 ns, block 124.69 mW, clock 17.55 mW, IR 0.38%,
  51,281 placed cells, 487,784 um2);
- the clock power and antenna diode reports equal r20's committed ones
  (runs/r20/clock_power_r20.txt and runs/r20/antenna_diodes_r20.txt) line
  for line but for the checkout's path;
- the layout picture (runs/r21/routed.png) is byte-identical to r20's.

The design, the flow and the sign-off's figures are therefore r20's; the
narrowed entry changes what the sign-off is told about 30 pins, not the
layout.

3 Stages and verdicts
=====================

``make signoff`` ended with exit status 0 after 3 h 22 min 15 s of wall time
(GNU time), at 349% CPU and a peak resident set of 10.0 GB, against r20's
2 h 41 min on the machine before this one; in its first hour, bench runs
and a CI run used the machine's other cores. The sign-off::

   PASS  electrical   19 of 19 items passed, 368 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS appleby_maps: 31 passed; not applicable: frozen, levels, faults

Every own check passed (runs/r21/signoff.txt). The release run
(runs/r21/release.txt)::

   PASS  electrical   19 of 19 items passed, 414 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS appleby_maps: 31 passed; not applicable: frozen, levels, faults

It started at 16:27:32 UTC, once ``make signoff`` had ended, and took
34 min 47 s (exit status 0).

4 SRAM input pins
=================

The sign-off's electrical check gives the worst slew of the block in each
mode and corner. In both modes it is on a listed pin,
gen_writer[1].u_map_writer/u_map_store/u_macro/addr1[1]: 0.07843 ns at ss,
0.04824 ns at tt and 0.03574 ns at ff, against the SDC's 0.75 ns.

The project's SRAM pin slew check (``make check-sram-slew``, extraction of
the final block, runs/r21/sram_pin_slew.txt) measures every SRAM input:

.. table:: Table 1. SRAM input slew by pin group, run r21

   ============================================  =====  ===========  ===========
   Pins                                          Count  Worst at ss  Worst at ff
   ============================================  =====  ===========  ===========
   addr0, addr1, wmask0 (0.04 ns in the view)    220    0.077 ns     0.037 ns
   csb0, csb1, web0 (no limit of their own)      30     0.064 ns     0.030 ns
   din0 (no limit of their own)                  320    0.075 ns     0.037 ns
   ============================================  =====  ===========  ===========

The select and write-enable pins are now judged against the SDC's 0.75 ns
like every pin without a listed limit, and meet it with 0.69 ns to spare at
ss.

5 Left open
===========

The items left open after release 1.2 (runs/r20-release.rst, section 7)
are unchanged. The placement check and the stage report count the select
and write-enable pins with the address and mask pins when they list SRAM
pins over 0.04 ns, and the SRAM pin slew check counts all 570 inputs
against 0.04 ns; they list and judge nothing by that count, and were left
as they are.

.. figure:: r21/routed.png

   Run r21 as routed.
