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

![Placement coloured by unit](runs/r06/clock_tree_stage.png)

Run r06 after the clock tree, coloured by unit (macros grey, slices blue,
emitter red, ingress orange, flow table purple, pass sequencer green).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. The design is **not signed off**.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at ss_100C_1v60 | 12.5 ns, 375 ps setup uncertainty, 5%/10% derates | WNS +0.644 ns, TNS 0 after the clock tree (placement parasitics) | r06 |
| Hold at ss and ff | 50 ps uncertainty | +0.121 ns (ss), +0.041 ns (ff) after the clock tree | r06 |
| Shift mode at 20 MHz | setup and hold met | setup +5.747 ns, hold +0.188 ns (ss) after the clock tree | r06 |
| MAP set within 2,600 cycles of the trigger | 2,600 | 877 (heaviest reachable set) | bench test=workload |
| Cells | about 36,000 (ceiling 72,000) | 35,469 at synthesis, 43,246 after the clock tree | r02, r06 |
| Outline | 1.6:1 at 46% starting utilization | 3,339.6 x 2,086.2 um, 46.03% | r02 |
| Full scan | 8 chains, balanced to one flop | 8 chains of 1,035 to 1,036; check-scan shifts every chain clean on the first depth-2 tree database | r02 |
| Cells off the approved subset | 0 | 0 in the netlist after the clock tree | r05 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.26% branches, 30/30 and 20/20 | signoff run cm2 |
| Routing | met1 to met4, no overflow | global route ends with 354 overflow at the SRAM pin edges | r06 |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not routed | |

## Status

Closed: the specification, the reference model, the full RTL, the testbench
(ten runs, all passing), coverage and mutants, the restricted view and the
cell check, constraints for both modes, the flow through placement with
`signoff run --early` passing, and the project's own checks (scan shift,
four-state simulation, SRAM pin slew, clocks), each seen failing on a bad
input. Open: the clock tree meets timing but neither its insertion nor its
skew target, global routing still overflows at the SRAM pin edges, so there
is no routed database, GDS, full sign-off run or hand-off view yet. RTL
freeze has not been declared. The figures above come from the commit that
adds run records r03 to r06.

`make signoff` rebuilds every stage to GDS and then runs the sign-off
command and the project's own checks; it has not completed, because the flow
stops at global routing.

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

It runs `signoff` on the lock, design, bench and mutants, the bench and
model outside sign-off, the flow through placement, the check selftests and
`signoff run --early` on the placed database. Other targets: `make kit`
(restricted view), `make synth floorplan place cts route finish` (flow
stages), `make bench`, `make model-check`, `make check-place`,
`make check-floorplan`, `make check-cells`, `make selftest`, the own checks
`make check-scan check-xprop check-sram-slew check-clocks checks-selftest`,
`make picture`, and `make signoff` for the whole sign-off (hours, outside CI).
