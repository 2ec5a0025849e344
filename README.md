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

![Routed layout, run r14](runs/r14/routed.png)

Run r14 as routed: ten SRAMs in three bands, met1 to met4 signal routing and
the met5 supply straps.

## Targets and results

The table gives each target of the specification against the figure
measured on run r14, the release run: `make signoff` from a clean checkout
of commit 0d81d99 on eight pinned threads. Its sign-off ends **SIGNOFF
PASS**. The block is **not signed off** as a whole, because the project's
clock check misses the arrival spread target at ss, which stands in
signoff/pending with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at ss_100C_1v60 | 12.5 ns, 375 ps setup uncertainty, 5%/10% derates | setup WNS +0.835 ns (func), +6.230 ns (shift), extracted | r14 |
| Hold at ss and ff | 50 ps uncertainty, no miss | met: +0.417 ns (ss), +0.174 ns (tt), +0.101 ns (ff), both modes | r14 |
| Shift mode at 20 MHz | setup and hold met | met | r14 |
| MAP set within 2,600 cycles of the trigger | 2,600 | 877 (heaviest reachable set) | r14, bench test=workload |
| Cells | about 36,000 (ceiling 72,000) | 35,491 at synthesis; 51,380 placed (4,894 antenna diodes, tree, repair) | r14 |
| Outline | 1.6:1 at 46% starting utilization, at most 6,970,000 um2 | 3,339.6 x 2,086.24 um (6,967,207 um2), 49.7% routed | r14 |
| Full scan | 8 chains, balanced to one flop | 8 chains of 1,035 to 1,036; shift simulation on the kit's models passes on the routed netlist | r14 |
| Cells off the approved subset | 0 | 0 in the routed netlist and in the GDS | r14 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.26% branches, 100% and 100% | r14 |
| Routing | met1 to met4, no violation | 0 overflow, 0 router and DRC violations, LVS clean | r14 |
| Antennas | no violation | 0 nets | r14 |
| Static IR drop | 3% per rail | 0.38% (6.84 mV), fed at the met5 strap ends only | r14 |
| Slew and capacitance | Liberty and 0.75 ns (SDC) | met at every corner in both modes | r14 |
| Port registers near the mean clock arrival | within 0.5 ns | met: worst 0.373 ns | r14 |
| Clock insertion (Block Specification, section 6.2) | at most 5.0 ns at ss | 3.907 to 4.661 ns (sign-off extraction, own check) | r14 |
| Clock arrival spread (section 6.2) | at most 0.3 ns at ss and ff | **missed at ss**: 0.754 ns; 0.277 ns at ff | r14 |
| Clock pin slew at tt | 150 ps | 136 ps | r14 |
| SRAM input slew (review finding R-B2) | 0.04 ns in the typical view | 0.079 ns worst at ss, 0.038 ns at ff; pins listed under [[timing.macro_pin]] | r14 |
| Power (tt, workload) | reported | 127.3 mW, 94.4 of it the SRAMs' own figure (estimate) | r14 |

Figures come from `signoff run` within `make signoff` on r14 and from the
project's own checks on the same database. Every figure that rests on the
SRAMs' typical-only view is an estimate. The run record is
runs/r13eco2-r14-eco-rounds-and-release.rst.

## Status

RTL freeze is declared at commit fa6b1dd ("Keep two small register arrays
packed so that synthesis keeps their names"). From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. The node top's pin order of both streams is fixed with it
(Appleby-MAPS Interface Specification, section 2.1, and flow/pin_order.tcl),
and so is the die outline.

Closed since run r13: slew at ss, by two rounds of the ECO stage on the
sign-off's extraction (220 pins, then 5, then none). The ECO stage now
routes in a session of its own and starts again from its saved placement
when the router stops on a pin without access point. Open, with its figure
in signoff/pending:

- The core_clk arrival spread at ss, 0.754 ns against the specification's
  0.3 ns, measured by the project's clock check. It lies between taps that
  were balanced on placement estimates. Three attempts stand behind it (r12,
  r13a, r13). A second balance on the extraction was not tried. The tap
  means lie 0.694 ns apart at ss, but the registers under one tap lie
  -0.148 to +0.160 ns from its mean (`make clock-tap-spread` on r14), so
  with every tap mean equal the spread would still be 0.307 ns. Meeting the
  target needs a balance below the taps as well.

`make signoff` rebuilds every stage to GDS, runs two rounds of the ECO stage
on the flow's result, each on an extraction by the sign-off's rules, runs
the sign-off command on the second round's result and then the own checks
(cell check on netlist and GDS, scan shift, four-state simulation, SRAM pin
slew, clock tree and their selftests), and fails at the end if any of them
failed.

## Release 1.0

Release 1.0 is the routed database of run r14, built by `make signoff` from
a clean checkout of commit 0d81d99 on eight pinned threads (cores 7 to 14;
the own checks on three). The records, views and notes from it landed in
the commits after, which change no script that `make signoff` runs (one
adds the report `make clock-tap-spread`). The block is **not signed off**, because one own check fails.

| Step | Command | Verdict | Wall time |
|---|---|---|---|
| r14 | `make signoff` | sign-off command: SIGNOFF PASS, 30 checks pass (lock not applicable in the clone, which has no lock beside it; it passes in the working checkout). Own checks: all pass but the clock check, which fails on the spread at ss, so the target exits with an error | 2 h 9 min (flow 53 min, two ECO rounds with their extractions 36, sign-off 27, own checks 12) |
| release | `signoff run signoff/appleby_maps.toml --release`, in the same clone after r14 | SIGNOFF PASS, 30 checks pass (lock not applicable, as above) | 27.5 min, 8 threads |
| views | `make views` | every view built and checked | 4.5 min, 2 cores |

Open rows of signoff/pending, each with its figure:

- `clock_spread` (project clock check): 0.754 ns at ss against 0.3 ns;
  0.277 ns at ff meets it.

Not run: a second clock balance on the extraction. CI (`make ci` in a clean
clone of commit 2092741 with an empty HOME, on its default cores) passed 8
of 8 steps in 19.3 minutes, within its 20-minute aim; most of it is global
placement, beside which the function steps now run.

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
results folder), `make signoff-eco` (both rounds of `make signoff`),
`make views` (hand-off views of the final block into build/views/), `make bench`,
`make model-check`, `make check-place`, `make check-floorplan`,
`make check-cells`, `make selftest`, the own checks
`make check-scan check-xprop check-sram-slew check-clocks checks-selftest`,
`make clock-tap-spread` (core_clk spread between and within the taps),
`make stage-report STAGE=...`, `make picture`, and `make signoff` for the
whole sign-off (outside CI). FLOW_VARIANT names another results folder for a
trial run.
