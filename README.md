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

![Routed layout, run r10](runs/r10/routed.png)

Run r10 as routed: ten SRAMs in three bands, met1 to met4 signal routing and
the met5 supply straps.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. The design is **not signed off**:
the last full sign-off (run r10, build/signoff/r10rec) ends SIGNOFF OPEN,
because the misses marked below stand in signoff/pending with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at ss_100C_1v60 | 12.5 ns, 375 ps setup uncertainty, 5%/10% derates | setup WNS +0.306 ns (func), +5.115 ns (shift), extracted | r10 |
| Hold at ss and ff | 50 ps uncertainty, no miss | **missed**: -0.235 ns (ss), -0.187 ns (tt), -0.106 ns (ff) on 20 to 53 endpoints | r10 |
| Shift mode at 20 MHz | setup and hold met | setup +5.115 ns; hold misses as in func | r10 |
| MAP set within 2,600 cycles of the trigger | 2,600 | 877 (heaviest reachable set) | bench test=workload |
| Cells | about 36,000 (ceiling 72,000) | 35,491 at synthesis; 53,393 placed (diodes, tree, repair) | r10 |
| Outline | 1.6:1 at 46% starting utilization | 3,339.6 x 2,086.24 um, 46.03% at floorplan, 49.8% routed | r10 |
| Full scan | 8 chains, balanced to one flop | 8 chains of 1,035 to 1,036; scan shift simulation passes on the routed netlist | r10 |
| Cells off the approved subset | 0 | 0 in the routed netlist and in the GDS | r10 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.26% branches, 30/30 and 20/20 | r10 |
| Routing | met1 to met4, no violation | 0 overflow, 0 router and DRC violations, LVS clean | r10 |
| Antennas | no violation | check_antennas clean | r10 |
| Static IR drop | 3% per rail | 0.37% (6.7 mV), fed at the met5 strap ends only | r10 |
| Slew and capacitance | Liberty and 0.75 ns (SDC) | **missed**: 705 pins over at ss (606 antenna diodes), 2 over capacitance | r10 |
| Port registers near the mean clock arrival | within 0.5 ns | **missed**: 21 of 152 up to 0.81 ns away | r10 |
| Clock insertion and skew (plan: about 2 ns, 0.3 ns) | own check | 9.59 to 12.04 ns at ss, spread 2.45 ns (flow extraction) | r10 |
| SRAM input slew (review finding R-B2) | 0.04 ns in the typical view | 0.080 ns worst at ss, 0.039 ns at ff; pins listed under [[timing.macro_pin]] | r10 |
| Power (tt, workload) | reported | 122.6 mW, 94.4 of it the SRAMs' own figure (estimate) | r10 |

Figures come from `signoff run` on r10 (build/signoff/r10) and from the
project's own checks on the same database. Every figure that rests on the
SRAMs' typical-only view is an estimate.

## Status

RTL freeze is declared at commit fa6b1dd ("Keep two small register arrays
packed so that synthesis keeps their names"). From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. The node top's pin order of both streams is fixed with it
(Appleby-MAPS Interface Specification, section 2.1, and flow/pin_order.tcl),
and so is the die outline.

The full flow reaches a routed GDS with no router, DRC, LVS or antenna
violation, and the whole sign-off has run on it in both modes at all three
corners (r10: 27 checks pass, 3 are not applicable, and slack, clocks and
electrical fail). Open, each with its
figure in signoff/pending: hold after extraction, slew and capacitance
(mostly antenna diodes on long nets), one scan output without a port
buffer, and the spread of the port registers' clock arrival. The ECO stage
(`make eco`) repairs hold, slew and capacitance on the sign-off extraction,
but its detailed route did not converge in trial r11 (3 shorts after an
hour), so no ECO result has been signed off. runs/signoff.csv holds r10's
figures.

`make signoff` rebuilds every stage to GDS, runs the sign-off command and
then the own checks (cell check on netlist and GDS, scan shift, four-state
simulation, SRAM pin slew, clock tree and their selftests), and fails at the
end if any of them failed. It has not been timed in one piece. Its parts, on
six to eight pinned threads: synthesis and floorplan about 1 minute,
placement 9, clock tree 1.5, global route 6, detailed route 24, finish 2.5
(run r10); the sign-off command 24 minutes, most of it the DRC deck on two
threads; the own checks about 8 minutes.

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
Verilator, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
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
