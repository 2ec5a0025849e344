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

![Routed layout, run r20](runs/r20/routed.png)

Run r20 as routed: ten SRAMs in three bands, met1 to met4 signal routing and
the met5 supply straps.

## Targets and results

The table gives each target of the specification against the figure
measured on run r20, the release run of release 1.2 (see its section
below). Its sign-off ends **SIGNOFF PASS**, and so does `signoff run
--release`. Every own check passes, the clock check included. Run r21
rebuilt the same database with the sign-off configuration of commit
279702c and gave the same figures and both verdicts (section Release 1.2).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at ss_100C_1v60 | 12.5 ns, 375 ps setup uncertainty, 5%/10% derates | setup WNS +0.922 ns (func), +6.182 ns (shift), extracted | r20 |
| Hold at ss and ff | 50 ps uncertainty, no miss | met: +0.491 ns (ss), +0.211 ns (tt), +0.102 ns (ff), both modes | r20 |
| Shift mode at 20 MHz | setup and hold met | met | r20 |
| MAP set within 2,600 cycles of the trigger | 2,600 | 877 measured, on a 575-IE set in 288 IE beats with the input FIFO full at the trigger and map_ready high from it; at most 885 by the cycle budget of the Block Specification, section 4.5 (295 IE beats) | r20, bench test=workload |
| Cells | about 36,000 (ceiling 72,000) | 35,491 at synthesis; 51,281 placed (4,891 antenna diodes, 662 clock balance stages, tree, repair) | r20 |
| Outline | 1.6:1 at 46% starting utilization, at most 6,970,000 um2 | 3,339.6 x 2,086.24 um (6,967,207 um2), 49.6% routed | r20 |
| Full scan | 8 chains, balanced to one flop | 8 chains of 1,035 to 1,036; shift simulation on the kit's models passes on the routed netlist | r20 |
| Cells off the approved subset | 0 | 0 in the routed netlist and in the GDS | r20 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.26% branches, 100% and 100% | r20 |
| Routing | met1 to met4, no violation | 0 overflow, 0 router and DRC violations, LVS clean | r20 |
| Antennas | no violation | 0 nets | r20 |
| Static IR drop | 3% per rail | 0.38% (6.76 mV), fed at the met5 strap ends only | r20 |
| Slew and capacitance | Liberty and 0.75 ns (SDC) | met at every corner, capacitance met | r20 |
| Port registers near the mean clock arrival | within 0.5 ns | met in func (sign-off clocks check, worst 0.098 ns); worst over both modes 0.361 ns, in shift, where the bar is 1.5 ns | r20 |
| Clock insertion (Block Specification, section 6.2) | at most 5.0 ns at ss | 3.900 to 4.141 ns (sign-off extraction, own check) | r20 |
| Clock arrival spread (section 6.2) | at most 0.3 ns at ss and ff | met: 0.241 ns at ss, 0.119 ns at ff (0.150 ns at tt) | r20 |
| Clock pin slew at tt | 150 ps | 130 ps | r20 |
| SRAM address and mask pin slew (review finding R-B2) | 0.04 ns in the typical view, on addr0, addr1 and wmask0 (220 pins) | 0.077 ns worst at ss, 0.037 ns at ff; the 220 pins are listed under [[timing.macro_pin]] and held to the SDC's 0.75 ns | r21 |
| core_clk network power (tt, workload; release 1.2 target) | at most 18.6 mW, 25% under release 1.1's 24.76 mW | 17.55 mW (`make clock-power`, equal to the sign-off's clock figure); flops 10.97 mW (10.99 in release 1.1) | r20 |
| Power (tt, workload) | reported | 124.7 mW (131.9 in release 1.1), 94.4 of it the SRAMs' own figure (estimate) | r20 |

Figures come from `signoff run` on the final database of r20 and from the
project's own checks on the same database. Every figure that rests on the
SRAMs' typical-only view is an estimate. The run records are
runs/r20-release.rst and, for the clock tree that it carries,
runs/r17-clock-power.rst and runs/r18-r19-clock-power.rst.

## Status

RTL freeze is declared at commit fa6b1dd ("Keep two small register arrays
packed so that synthesis keeps their names"). From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. The node top's pin order of both streams is fixed with it
(Appleby-MAPS Interface Specification, section 2.1, and flow/pin_order.tcl),
and so is the die outline.

Closed since release 1.0: the core_clk arrival spread at ss, 0.754 ns in
r14, is now 0.262 ns. The tree is balanced again on the routed
block with the sign-off's extraction (`make clock-balance`, Block
Specification, section 6.2): delay stages in front of spine splits, taps
and leaf drivers, in four rounds. The slew of one 500 um net at ss, which
failed the sign-off of r15 by 1.6 ps, is met since the ECO stage puts a
repeater on a data net that the extraction still shows over the limit
after repair_design. signoff/pending holds no row.

Closed since release 1.1: the core_clk network's power. It took 24.76 mW
of the block's 131.94 mW at tt on the workload in release 1.1 (`make
clock-power`, plan section 7.1), and release 1.2 takes it to 17.55 mW
against a target of 18.6 mW, with every other target kept. Run r17, the
first attempt (a feed for each spine half, clkbuf_2 delay stages, the upper
tree routed at twice the spacing, stage chains of least energy in the
balance), reached 20.21 mW. Run r18, the second (leaf drivers, gate copies
and taps grouped by the cut that needs the fewest drivers, clkbuf_1 delay
stages), reached 17.55 mW; its sign-off failed on the record alone, whose
power figure the change moved by 2.1%, and `signoff run --record` on its
final block wrote runs/signoff.csv. Run r20, the release run, is r18's
design from a clean checkout and gives the same figures. Run r19, the
third attempt, added RTL clock gates to the mostly idle registers and
reached 16.87 mW for the network and 117.59 mW for the block, but the
smaller netlist narrowed the die by 2.3 um, so its sign-off failed on the
supply feed points; those gates are not in release 1.2 and wait for the
outline to be held in the die sizing. Run records:
runs/r17-clock-power.rst, runs/r18-r19-clock-power.rst and
runs/r20-release.rst.

Open after release 1.2, each with its reason in runs/r20-release.rst: the
balance of the routed tree still adds 662 stages (1.88 mW), since the
routed spine halves still arrive 0.79 ns apart; no transition target is
set inside the tree; the antenna repair keeps its 30% margin; the ECO
stage's repair_design counts antenna diodes as fanout; the balance's
legalisation leaves out the tie cells' padding.

`make signoff` rebuilds every stage to GDS, balances the clock tree on the
routed block, runs four rounds of the ECO stage on the result, each on an
extraction by the sign-off's rules (repair_design, a repeater on each data
net still over the slew limit, hold repair), runs the sign-off command on the last
round's result and then the own checks (cell check on netlist and GDS, scan
shift, four-state simulation, SRAM pin slew, clock tree and their
selftests), and fails at the end if any of them failed.

## Release 1.2

Release 1.2 is the routed database of run r20: `make signoff` in a clean
clone of commit 4726bcd, with the locked limits beside it, on seven pinned
threads (cores 0 to 6, the own checks and views on the same cores), from an
empty build folder. It ran in one piece in 2 h 41 min and ended with
**SIGNOFF PASS** (31 checks passed; frozen, levels and faults not
applicable) and every own check passing. `signoff run
signoff/appleby_maps.toml --release --out build/signoff/release -j 7` in
the same checkout, started once `make signoff` had ended, gave **SIGNOFF
PASS** (31 checks passed) in 24 min 42 s. `make views`, `make views-pins`,
`make views-slack` and `make views-reference` (the last with commit
f048ddd, which adds it) were built from the same database.

| Stage of `make signoff` | Outcome | Wall time |
|---|---|---|
| flow to the routed block | routed database bit-identical to r18's, GDS equal but for its date stamps | 45 min |
| clock balance, two rounds | 0.787, 0.297 and 0.240 ns at ss; clock_2 kept, 662 stages | 33 min |
| four ECO rounds | no repeater; no pin over the slew limit from round two on; hold +0.102 ns at ff | 47 min |
| `signoff run` | SIGNOFF PASS, 31 checks, the record included | 24 min |
| clock power and antenna diode reports | written | 1 min |
| own checks | all pass | 11 min |

The design of 4726bcd is that of commit d868eec (run r18); the commits in
between change documents and run records only. Every database of r20,
from synthesis to the final block, is bit-identical to r18's (compared by
checksum) but one: the global route's intermediate database differs in a
few bytes, writes the same DEF and the same guides, and the routed block
after it is again identical. Every figure of the sign-off's report equals
r18's but the bench's simulation time, so the flow repeats exactly at
seven threads. runs/signoff.csv holds r18's
figures, written by `signoff run --record` on r18's final block; r20's
record check passed against them, and `signoff run --record` on r20's
final block (SIGNOFF PASS, 30 checks, the record not compared) wrote a
runs/signoff.csv byte-identical to the committed one. The commits after 4726bcd change documents, run
records and the `make views-reference` report only.

The core_clk network's power by level at tt on the workload (`make
clock-power` on the final block, the sign-off's tt extraction and the
workload's activity; mW, cells in brackets):

| Level | Release 1.1 (r16) | Release 1.2 (r20) |
|---|---|---|
| root and trunk | 0.153 | 0.130 |
| spine feeds and splits | 0.524 | 0.549 (19) |
| spine stages | 3.221 (118) | 2.364 (96) |
| taps | 4.403 (317) | 3.795 (225) |
| tree builder's delay stages | 2.301 (225 clkbuf_8) | 0.386 (113 clkbuf_1) |
| balance stages | 4.940 (1,207) | 1.877 (662) |
| leaf drivers | 4.899 (322) | 4.816 (273) |
| SRAM clock buffers, test clock mux | 0.119 | 0.115 |
| clock gates and copies | 4.200 (1,288) | 3.513 (1,032) |
| **core_clk network** | **24.760** | **17.545 (-29.1%)** |
| flops (internal power) | 10.990 | 10.969 |
| block (sign-off power_mw) | 131.94 | 124.69 |

Run r21 is the sign-off of the same release with the entry of
[[timing.macro_pin]] narrowed to the 220 SRAM pins that carry the view's
0.04 ns limit (addr0, addr1 and wmask0; csb0, csb1 and web0 carry none):
`make signoff` in a clean clone of commit 279702c, the same command on
seven pinned threads from an empty build folder, on a machine without r20's
build. It rebuilt the release database with r20's figures, clock power and
antenna reports and layout picture, and ended with **SIGNOFF PASS** (31
checks passed) and every own check passing in 3 h 22 min; `signoff run
--release` in the same checkout gave **SIGNOFF PASS** (31 checks passed) in
35 min (runs/r21-sram-pin-entry.rst).

## Release 1.1

Release 1.1 is the routed database of run r16: `make signoff` in a clean
clone of commit 04c0198, with the locked limits beside it, on eight pinned
threads (cores 7 to 14; the own checks on cores 4 to 6), from an empty
build folder. It ran in one piece in 2 h 53 min and ended with **SIGNOFF PASS**
(31 checks passed; frozen, levels and faults not applicable) and every own
check passing. `signoff run signoff/appleby_maps.toml --release --out
build/signoff/release` in the same checkout, started once the sign-off of
`make signoff` had ended (beside its own checks, on the same eight cores),
gave **SIGNOFF PASS** (31 checks passed) in 24 min. `make views`, `make
views-pins` and `make views-slack` were built from the same database.

| Stage of `make signoff` | Outcome | Wall time |
|---|---|---|
| flow to the routed block | routed database bit-identical to r14's and r15's | 47 min |
| clock balance, four rounds | 0.757, 0.449, 0.330, 0.271 and 0.259 ns at ss; clock_4 kept, 1,207 stages | 50 min |
| four ECO rounds | one repeater on net22911 in round two; no pin over the slew limit from round three on | 39 min |
| `signoff run` | SIGNOFF PASS | 26 min |
| own checks | all pass | 10 min |

runs/signoff.csv then held the figures of run r15, and the record check
passed against them (power 131.94 mW against 131.94, setup slack +0.917 ns
against +0.926). CI (`.ci/run` in a clean clone of commit 04c0198 with an
empty HOME, pinned to cores 0 to 6) passed 8 of 8 steps in 19 minutes.
The commits after 04c0198 change documents and run records only.

Run r15, the first release run of release 1.1, failed its sign-off on the
slew of that one net and did not run in one piece; its steps are in its
run record.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | reference model (Python) |
| tests/ | four-state bench, directed benches and the port harness that they include |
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
bench and model outside sign-off, the directed bench with its selftest and
the four-state simulation on cores 0 to 6, and beside them the flow
through placement (pinned to FLOW_CPUS, cores 7 to 14), the check selftests
and `signoff run --early` on the placed database. Other targets:
`make kit` (restricted view), `make synth floorplan place cts grt route
finish` (flow stages; `do-` targets redo one stage from the saved database
before it), `make eco` (one ECO round on the routed block, into another
results folder), `make clock-balance` (the clock balance rounds on the
routed block), `make signoff-eco` (the four ECO rounds of `make signoff`),
`make views` (hand-off views of the final block into build/views/), `make bench`,
`make model-check`, `make directed` (the directed benches of tests/ on the
RTL in Icarus: the overrun flag across dropped triggers and a core reset),
`make directed-selftest` (the same bench on a build controller whose
pending overrun flag has lost its reset, which must fail),
`make check-place`, `make check-floorplan`, `make check-cells`,
`make selftest`, the own checks
`make check-scan check-xprop check-sram-slew check-clocks checks-selftest`,
`make clock-tap-spread` and `make clock-stages` (reports of the core_clk
arrival between and within the taps and by tree stage, which judge
nothing), `make clock-power` (the clock network's power by level and the
clock gating coverage, on the final block with the sign-off's tt
extraction and workload activity) and `make antenna-diodes` (antenna
diodes by net class and by the stage that added them), both written by
`make signoff` after the sign-off, `make views-pins`, `make views-slack` and
`make views-reference` (pin positions, view SDC slack and the clock arrival
at the port budgets' reference registers of the final block, after `make
views`),
`make stage-report STAGE=...`, `make picture`, and `make signoff` for the
whole sign-off (outside CI). FLOW_VARIANT names another results folder for a
trial run.
