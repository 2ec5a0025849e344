<!-- ----------------------------------------------------------------------
  README.md : Appleby-MAPS block, overview and results
----------------------------------------------------------------------- -->
# Appleby-MAPS

Appleby-MAPS is the DOCSIS upstream MAP scheduler of the remote-MACPHY node
chip. It keeps 512 service flows and serves 16 upstream SC-QAM channels
(two RF ports of eight). It takes bandwidth requests and configuration
packets on a 64-bit valid/ready stream from the upstream MAC. At each build
trigger from the timing block it allocates minislots by strict priority and
token bucket, splits each grant over the flow's bonding group, and sends one
MAP message per channel on a 64-bit stream to the downstream framer. The
block is one flat level, `appleby_maps`, on sky130_fd_sc_hd with a
yield-approved cell subset and ten 512x32 SRAMs, at 80 MHz.

![Routed layout, run r15](runs/r15/routed.png)

Run r15 as routed: ten SRAMs in three bands, met1 to met4 signal routing and
the met5 supply straps.

## Targets and results

The table gives each target of the specification against the figure
measured on run r15, the release run of release 1.1 (see its section
below). Its sign-off ends **SIGNOFF FAIL** on the slew of one net, 1.6 ps
over the limit, and passes every other check. Every own check passes, the
clock check included.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at ss_100C_1v60 | 12.5 ns, 375 ps setup uncertainty, 5%/10% derates | setup WNS +0.926 ns (func), +5.878 ns (shift), extracted | r15 |
| Hold at ss and ff | 50 ps uncertainty, no miss | met: +0.478 ns (ss), +0.187 ns (tt), +0.091 ns (ff), both modes | r15 |
| Shift mode at 20 MHz | setup and hold met | met | r15 |
| MAP set within 2,600 cycles of the trigger | 2,600 | 877 (heaviest reachable set) | r15, bench test=workload |
| Cells | about 36,000 (ceiling 72,000) | 35,491 at synthesis; 52,609 placed (4,895 antenna diodes, 1,207 clock balance stages, tree, repair) | r15 |
| Outline | 1.6:1 at 46% starting utilization, at most 6,970,000 um2 | 3,339.6 x 2,086.24 um (6,967,207 um2), 49.8% routed | r15 |
| Full scan | 8 chains, balanced to one flop | 8 chains of 1,035 to 1,036; shift simulation on the kit's models passes on the routed netlist | r15 |
| Cells off the approved subset | 0 | 0 in the routed netlist and in the GDS | r15 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.26% branches, 100% and 100% | r15 |
| Routing | met1 to met4, no violation | 0 overflow, 0 router and DRC violations, LVS clean | r15 |
| Antennas | no violation | 0 nets | r15 |
| Static IR drop | 3% per rail | 0.39% (7.04 mV), fed at the met5 strap ends only | r15 |
| Slew and capacitance | Liberty and 0.75 ns (SDC) | **missed at ss**: 2 pins (one net) at 0.7516 ns; met at tt and ff, capacitance met | r15 |
| Port registers near the mean clock arrival | within 0.5 ns | met in func (sign-off clocks check); worst over both modes 0.633 ns, in shift, where the bar is 1.5 ns | r15 |
| Clock insertion (Block Specification, section 6.2) | at most 5.0 ns at ss | 4.470 to 4.733 ns (sign-off extraction, own check) | r15 |
| Clock arrival spread (section 6.2) | at most 0.3 ns at ss and ff | met: 0.263 ns at ss, 0.134 ns at ff (0.168 ns at tt) | r15 |
| Clock pin slew at tt | 150 ps | 136 ps | r15 |
| SRAM input slew (review finding R-B2) | 0.04 ns in the typical view | 0.079 ns worst at ss, 0.038 ns at ff; pins listed under [[timing.macro_pin]] | r15 |
| Power (tt, workload) | reported | 131.9 mW, 94.4 of it the SRAMs' own figure (estimate) | r15 |

Figures come from `signoff run` on the final database of r15 and from the
project's own checks on the same database. Every figure that rests on the
SRAMs' typical-only view is an estimate. The run record is
runs/r15-clock-balance.rst.

## Status

RTL freeze is declared at commit fa6b1dd ("Keep two small register arrays
packed so that synthesis keeps their names"). From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. The node top's pin order of both streams is fixed with it
(Appleby-MAPS Interface Specification, section 2.1, and flow/pin_order.tcl),
and so is the die outline.

Closed since release 1.0: the core_clk arrival spread at ss, 0.754 ns in
r14, is now 0.263 ns. The tree is balanced again on the routed
block with the sign-off's extraction (`make clock-balance`, Block
Specification, section 6.2): delay stages in front of spine splits, taps
and leaf drivers, in four rounds in r15. Open, with its figure in
signoff/pending: the slew of one net at ss, 1.6 ps over the limit (see the
release section).

`make signoff` rebuilds every stage to GDS, balances the clock tree on the
routed block, runs four rounds of the ECO stage on the result, each on an
extraction by the sign-off's rules, runs the sign-off command on the last
round's result and then the own checks (cell check on netlist and GDS, scan
shift, four-state simulation, SRAM pin slew, clock tree and their
selftests), and fails at the end if any of them failed.

## Release 1.1

Release 1.1 is the routed database of run r15, built in a clean clone on
eight pinned threads (cores 7 to 14; the own checks on three). The block
is **not signed off**: the sign-off fails on one net whose slew is 1.6 ps
over the SDC's 0.75 ns limit at ss, which stands in signoff/pending. The
run did not go through in one piece. Its steps, each on the database of
the step before and in the same clone, were:

| Step | Commit | Command | Outcome | Wall time |
|---|---|---|---|---|
| 1 | 0a7ddad, then 1527807 | `make signoff` | started at 0a7ddad, stopped during placement and started again at 1527807, which changes no flow input, so the stages already built were kept. Flow to the routed block, bit-identical to r14's, then the clock balance: 0.757, 0.449, 0.330, 0.271 and 0.259 ns at ss. Stopped in the first ECO round (DPL-0033, a balance stage beside a tie cell) | 1 h 39 min |
| 2 | 2ce2618 | the rest of `make signoff` from the balanced block: two ECO rounds, then `signoff run` | SIGNOFF FAIL on electrical (2 pins over the slew limit) and record (power 131.9 mW against the recorded 127.3); the own checks were not run on this block | 59 min |
| 3 | 715c620 | a third ECO round, `signoff run --record`, own checks | sign-off stopped before DRC, once electrical had failed (8 pins 10 ps over the slew limit); own checks all passed | 23 min |
| 4 | fe3f18b | a fourth ECO round (round three's folder renamed eco_3, as fe3f18b names it), `signoff run --record`, own checks | SIGNOFF FAIL on electrical alone (2 pins of one net 1.6 ps over the slew limit at ss), 29 checks pass, runs/signoff.csv renewed; every own check passes | 36 min (ECO round 12 min, sign-off 24 min; own checks beside it) |
| views | fe3f18b | `make views`, `make views-pins`, `make views-slack` | every view built and checked | 4.5 min, 2 cores |

`make signoff` has therefore not run from a clean checkout to its end in
one piece at the final commit, and `signoff run --release` was not run,
since the sign-off fails. runs/signoff.csv was renewed by step 4
(`--record`), because the 1,207 clock balance stages raised the power by
3.7%, over the record's 2%. CI (`.ci/run` in a clean clone of commit
6d47c08 with an empty HOME, on its default cores) passed 8 of 8 steps in
about 19 minutes.

Open rows of signoff/pending, each with its figure:

- `appleby_maps:electrical:slew/*`: fanout25102/A and its antenna diode at
  0.7516 ns at ss against 0.75 ns, at the end of a 500 um net from the
  buf_8 wire22913. Three ECO rounds left it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | reference model (Python) |
| tests/cases/ | project-written traces and check inputs |
| constraints/ | SDC for the func and shift modes, and the flow's SDC |
| flow/ | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| scripts/ | restricted view, cell check, floorplan check, pictures |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The build needs the tools of the machine image: Yosys (with read_slang),
Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), Python
3 with NumPy, and the project's sign-off command **`signoff`**, which is
the only sign-off. Only `SIGNOFF PASS` from it is signed off.

## Use

The test command, which CI runs:

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutants, the
bench and model outside sign-off on cores 0 to 6, and beside them the flow
through placement (pinned to FLOW_CPUS, cores 7 to 14), the check selftests
and `signoff run --early` on the placed database. Other targets:
`make kit` (restricted view), `make synth floorplan place cts grt route
finish` (flow stages; `do-` targets redo one stage from the saved database
before it), `make eco` (one ECO round on the routed block, into another
results folder), `make clock-balance` (the clock balance rounds on the
routed block), `make signoff-eco` (the four ECO rounds of `make signoff`),
`make views` (hand-off views of the final block into build/views/), `make bench`,
`make model-check`, `make check-place`, `make check-floorplan`,
`make check-cells`, `make selftest`, the own checks
`make check-scan check-xprop check-sram-slew check-clocks checks-selftest`,
`make clock-tap-spread` and `make clock-stages` (reports of the core_clk
arrival between and within the taps and by tree stage, which judge
nothing), `make views-pins` and `make views-slack` (pin positions and view
SDC slack of the final block),
`make stage-report STAGE=...`, `make picture`, and `make signoff` for the
whole sign-off (outside CI). FLOW_VARIANT names another results folder for a
trial run.
