#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state_sim.py : Icarus run of the RTL for unknown outputs
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys


def fail(message):
    print(f"four_state_sim: FAIL {message}")
    sys.exit(1)


def sram_copy(source, target):
    """The kit's SRAM model with a time unit, quiet, and its array declared before use."""
    text = open(source).read()
    declaration = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\s*$", text, re.M)
    header = re.search(r"^\s*reg\s+csb0_reg;\s*$", text, re.M)
    if not declaration or not header or "parameter VERBOSE = 1" not in text:
        fail(f"{source} no longer has the lines that the run-time copy edits")

    # Icarus cannot bind mem[addr0_reg] in the port 0 block, which comes
    # ahead of the declaration, so the declaration is moved up.
    line = declaration.group(0)
    text = text.replace(line, "")
    text = text.replace(header.group(0), line + header.group(0), 1)
    text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=COPY, a file of design.json to swap for a copy")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = json.load(open(os.path.join(root, "design.json")))
    files = [os.path.join(root, name) for name in design["files"]]
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        original = os.path.join(root, original)
        if original not in files:
            fail(f"{original} is not an RTL file of design.json")
        files[files.index(original)] = os.path.abspath(copy)
        print(f"four_state_sim: {os.path.relpath(original, root)} replaced by {copy}")

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    os.makedirs(args.work, exist_ok=True)
    sram = os.path.join(args.work, "sky130_sram_2kbyte_1rw1r_32x512_8.v")
    sram_copy(f"{pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v", sram)

    # Compile
    # The kit cells stand for the clock gate and clock mux wrappers' cells.
    bench = os.path.join(root, "tests", "four_state_tb.sv")
    program = os.path.join(args.work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "four_state_tb", "-o", program,
               f"{kit}/primitives.v", f"{kit}/sky130_fd_sc_hd.v", sram] + files + [bench]
    result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(args.work, "compile.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    messages = (result.stdout + result.stderr).splitlines()
    sorry = sorted(set(line for line in messages if "sorry:" in line))
    for line in sorry:
        print(f"four_state_sim: Icarus limitation: {line}")
    if result.returncode != 0:
        for line in messages:
            if "error" in line.lower():
                print(line)
        fail(f"Icarus did not compile the RTL, see {log}")

    # Run
    try:
        result = subprocess.run(["vvp", "-n", program, f"+seed={args.seed}"], capture_output=True, text=True,
                                timeout=1200)
    except subprocess.TimeoutExpired:
        fail("the simulation ran past 20 minutes")
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or lines[-1] not in ("XPROP PASS", "XPROP FAIL"):
        print(output[-2000:])
        fail(f"the simulation did not finish (exit {result.returncode})")
    if lines[-1] != "XPROP PASS":
        fail("unknown control output or no complete build")
    print("four_state_sim: PASS")


if __name__ == "__main__":
    main()
