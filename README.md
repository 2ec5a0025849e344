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

![Routed layout, run r13](runs/r13/routed.png)

Run r13 as routed: ten SRAMs in three bands, met1 to met4 signal routing and
the met5 supply straps.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it, all from run r13 at commit
f621363 (the flow scripts; later commits change records and checks only).
The design is **not signed off**: the sign-off of r13 (build/signoff/r13rec)
ends SIGNOFF OPEN, because the two misses marked below stand in
signoff/pending with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at ss_100C_1v60 | 12.5 ns, 375 ps setup uncertainty, 5%/10% derates | setup WNS +0.852 ns (func), +6.227 ns (shift), extracted | r13 |
| Hold at ss and ff | 50 ps uncertainty, no miss | met: +0.407 ns (ss), +0.136 ns (tt), +0.051 ns (ff), both modes | r13 |
| Shift mode at 20 MHz | setup and hold met | met | r13 |
| MAP set within 2,600 cycles of the trigger | 2,600 | 877 (heaviest reachable set) | bench test=workload |
| Cells | about 36,000 (ceiling 72,000) | 35,491 at synthesis; 51,173 placed (4,807 antenna diodes, tree, repair) | r13 |
| Outline | 1.6:1 at 46% starting utilization, at most 6,970,000 um2 | 3,339.6 x 2,086.24 um (6,967,207 um2), 49.7% routed | r13 |
| Full scan | 8 chains, balanced to one flop | 8 chains of 1,035 to 1,036; shift simulation on the kit's models passes on the routed netlist | r13 |
| Cells off the approved subset | 0 | 0 in the routed netlist and in the GDS | r13 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.26% branches, 100% and 100% | r13 |
| Routing | met1 to met4, no violation | 0 overflow, 0 router and DRC violations, LVS clean | r13 |
| Antennas | no violation | check_antennas clean | r13 |
| Static IR drop | 3% per rail | 0.38% (6.8 mV), fed at the met5 strap ends only | r13 |
| Slew and capacitance | Liberty and 0.75 ns (SDC) | **missed**: 220 pins over 0.75 ns at ss (worst 0.843 ns), none at tt or ff; capacitance met | r13 |
| Port registers near the mean clock arrival | within 0.5 ns | met: worst 0.371 ns | r13 |
| Clock insertion (specification, section 6.2) | at most 5.0 ns at ss | 3.915 to 4.672 ns (sign-off extraction, own check) | r13 |
| Clock arrival spread (section 6.2) | at most 0.3 ns at ss and ff | **missed at ss**: 0.757 ns; 0.277 ns at ff | r13 |
| Clock pin slew at tt | 150 ps | 136 ps | r13 |
| SRAM input slew (review finding R-B2) | 0.04 ns in the typical view | 0.080 ns worst at ss, 0.038 ns at ff; pins listed under [[timing.macro_pin]] | r13 |
| Power (tt, workload) | reported | 127.3 mW, 94.4 of it the SRAMs' own figure (estimate) | r13 |

Figures come from `signoff run` on r13 (build/signoff/r13 and r13rec) and
from the project's own checks on the same database. Every figure that rests
on the SRAMs' typical-only view is an estimate. The run record is
runs/r12-r13-clock-tree-and-closure.rst.

## Status

RTL freeze is declared at commit fa6b1dd ("Keep two small register arrays
packed so that synthesis keeps their names"). From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. The node top's pin order of both streams is fixed with it
(Appleby-MAPS Interface Specification, section 2.1, and flow/pin_order.tcl),
and so is the die outline.

Closed since run r10: hold after extraction, capacitance, the scan output
port buffer and the port-register clock spread, all by the new core_clk
tree (Block Specification, section 6.2), the flow's wire parasitics fitted
to the sign-off extraction, and the read capture and port buffers placed
by script. Open, each with its figure in signoff/pending:

- Slew at ss, 220 pins over 0.75 ns, about half of them antenna diodes.
  The ECO stage (`make eco`) repairs them on estimates, and it routed to
  zero violations on r10, but on r13 its detailed route stopped at 2,472
  violations after a pin-access failure, so no ECO result exists for r13.
- The core_clk arrival spread at ss, 0.757 ns against the specification's
  0.3 ns, measured by the project's clock check. It lies between taps that
  were balanced on placement estimates.

Three attempts stand behind each open item: for slew, the ECO of r10 (r11),
the long-net and fanout splits in the flow (r13a, r13) and the ECO of r13;
for the spread, r12, r13a and r13. Section Release 1.0 lists what was
not run.

`make signoff` rebuilds every stage to GDS, runs the sign-off command and
then the own checks (cell check on netlist and GDS, scan shift, four-state
simulation, SRAM pin slew, clock tree and their selftests), and fails at the
end if any of them failed. The ECO stage is not part of it, since it did not
complete on r13. It has not been run in one piece. r13's parts, on eight
pinned threads: synthesis and floorplan about 1 minute, placement 15, clock
tree 2, global route 4.5, detailed route 24.5, report 3; the sign-off command
29 minutes, most of it the DRC deck; the own checks about 12 minutes, about
90 minutes in all.

## Release 1.0

Release 1.0 is the routed database of run r13, built from synthesis by the
flow scripts of commit f621363 on eight pinned threads; the records and
views from it landed in the commits after. It is **not signed off**.

| Run | Command | Verdict | Wall time |
|---|---|---|---|
| r13rec | `signoff run signoff/appleby_maps.toml --record` | SIGNOFF OPEN: 29 checks pass, electrical open (on the pending list) | about 29 min, 8 threads |
| release | `signoff run signoff/appleby_maps.toml --release` | SIGNOFF FAIL: 30 checks pass, electrical fails, since a release allows nothing open | 32 min, 8 threads |
| own checks | `make -k signoff-own` | cell check, scan shift, four-state, SRAM pin slew and every selftest pass; the clock check fails on the spread at ss | about 12 min, 4 threads |
| views | `make views FLOW_VARIANT=r13` | every view built and checked | about 7 min, 3 cores |

Open rows of signoff/pending, each with its figure:

- `appleby_maps:electrical:slew/*`: 220 pins over 0.75 ns at ss (worst
  0.843 ns), none at tt or ff.
- `clock_spread` (project clock check): 0.757 ns at ss against 0.3 ns;
  0.277 ns at ff meets it.

Not run: `make signoff` from a clean checkout in one piece (r13 ran stage
by stage with the committed scripts: flow about 55 minutes, sign-off 29,
own checks 12); the ECO stage on r13, which failed in detailed route; a
second clock balance on the extraction. CI (`make ci` in a clean clone with
an empty HOME) passed 8 of 8 steps in 25.8 minutes, over its 20-minute aim,
most of it global placement.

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
bench and model outside sign-off, the flow through placement, the check
selftests and `signoff run --early` on the placed database. Other targets:
`make kit` (restricted view), `make synth floorplan place cts grt route
finish` (flow stages; `do-` targets redo one stage from the saved database
before it), `make eco` (repair on the routed block, into another results
folder), `make views` (hand-off views into build/views/), `make bench`,
`make model-check`, `make check-place`, `make check-floorplan`,
`make check-cells`, `make selftest`, the own checks
`make check-scan check-xprop check-sram-slew check-clocks checks-selftest`,
`make stage-report STAGE=...`, `make picture`, and `make signoff` for the
whole sign-off (outside CI). FLOW_VARIANT names another results folder for a
trial run.
