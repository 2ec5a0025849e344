#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# directed_sim.py : Icarus run of a directed bench of tests/ on the RTL
# ---------------------------------------------------------------------------
# Compiles tests/<bench>.sv with the RTL files of design.json, as
# four_state_sim.py does for its RTL run, and runs it. The bench's last line
# beginning with DIRECTED must be DIRECTED PASS; DIRECTED FAIL, a compile
# error, a crash, a time-out or no verdict line fails.
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import four_state_sim  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="directed bench run on the RTL")
    parser.add_argument("--bench", required=True, help="name of tests/<bench>.sv and of its top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=COPY, a file of design.json to swap for a copy")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    four_state_sim.PROGRAM = "directed_sim"
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if not os.path.isfile(os.path.join(root, "tests", f"{args.bench}.sv")):
        four_state_sim.fail(f"tests/{args.bench}.sv does not exist")
    _, files = four_state_sim.design_sources(args.replace)
    os.makedirs(args.work, exist_ok=True)
    passed = four_state_sim.simulate("rtl", f"{args.bench} RTL", files, args.work, args.seed, args.work,
                                     bench=args.bench, verdict="DIRECTED")
    if not passed:
        four_state_sim.fail(f"{args.bench}")
    print(f"directed_sim: {args.bench} PASS")


if __name__ == "__main__":
    main()
