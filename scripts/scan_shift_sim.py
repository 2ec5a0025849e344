#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py : scan shift simulation through every chain
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+$")
ANY_FLOP = re.compile(r"^sky130_fd_sc_hd__(s)?(e)?df\w+$")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|bufbuf)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


def plain(name):
    """A net or instance name without Verilog or odb escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


# ===========================================================================
# Netlist
# ===========================================================================
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.masters = {}
        self.loads = {}
        self.text = open(path).read()
        modules = re.findall(r"^\s*module\s+([A-Za-z_]\w*)", self.text, re.M)
        if modules != ["appleby_maps"]:
            fail(f"{path}: expected the flat module appleby_maps alone, found {' '.join(modules) or 'none'}")
        body = self.text.split("endmodule")[0]
        for statement in body.split(";"):
            self.read_statement(statement)
        if not self.instances:
            fail(f"{path}: no cell instance read")

    def read_statement(self, statement):
        text = statement.strip()
        if not text or text.startswith(("module", "wire", "input", "output", "inout", "//")):
            return
        match = ASSIGN.match(text)
        if match:
            left, right = plain(match.group(1)), plain(match.group(2))
            self.loads.setdefault(right, []).append(("assign", left))
            return
        match = STATEMENT.match(text)
        if not match:
            fail(f"unparsed netlist statement: {text[:120]}")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net and not net.startswith("{"):
                pins[pin] = plain(net)
        self.instances[name] = pins
        self.masters[name] = master
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))

    def scan_targets(self, net):
        """SCD pins and output ports that a net reaches through repeaters."""
        targets = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.match(r"^scan_out\[\d+\]$", current):
                targets.append(("port", current, parity))
            for inst, pin in self.loads.get(current, []):
                if inst == "assign":
                    queue.append((pin, parity))
                    continue
                master = self.masters[inst]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    targets.append(("flop", inst, parity))
                elif REPEATER.match(master) and pin == "A":
                    queue.append((self.instances[inst].get("X", ""), parity))
                elif INVERTER.match(master) and pin == "A":
                    queue.append((self.instances[inst].get("Y", ""), parity ^ 1))
        return targets

    def trace(self, chain):
        """Flops from scan_in[chain] to scan_out[chain], and the path's parity."""
        net = f"scan_in[{chain}]"
        flops = []
        parity = 0
        visited = set()
        while True:
            targets = self.scan_targets(net)
            if len(targets) != 1:
                where = flops[-1] if flops else net
                found = ", ".join(f"{kind} {name}" for kind, name, _ in targets) or "nothing"
                fail(f"chain {chain}: after {where} the scan path reaches {found}, not one SCD pin or scan_out")
            kind, name, step = targets[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                return flops, parity
            if name in visited:
                fail(f"chain {chain} loops back to {name}")
            visited.add(name)
            flops.append(name)
            net = self.instances[name].get("Q")
            if not net:
                fail(f"chain {chain}: {name} has no Q net")


def read_chain_report(path):
    chains = {}
    current = None
    for line in open(path):
        match = re.match(r"^chain (\d+) length (\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = (int(match.group(2)), [])
        elif line.strip() and current is not None:
            chains[current][1].append(plain(line))
        elif line.strip():
            fail(f"{path}: unparsed line {line.strip()}")
    return chains


# ===========================================================================
# Bad inputs for the selftest
# ===========================================================================
def connection_span(text, inst, pin):
    """Start and end of one pin's net inside an instance statement."""
    start = text.find(" " + inst + " (")
    if start < 0:
        fail(f"{inst} not in the netlist text")
    end = text.find(";", start)
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[start:end])
    if not match:
        fail(f"{inst} has no {pin} connection")
    return start + match.start(1), start + match.end(1)


def make_bad(kind, good, bad, chain):
    netlist = Netlist(good)
    flops, _ = netlist.trace(chain)
    text = netlist.text
    if kind == "swap":
        # SCD of two flops of one chain exchanged: the chain skips a stretch,
        # and that stretch becomes a loop that no scan_in reaches.
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        spans = [connection_span(text, escaped(netlist, first), "SCD"),
                 connection_span(text, escaped(netlist, second), "SCD")]
        nets = [text[a:b] for a, b in spans]
        (a1, b1), (a2, b2) = sorted(spans)
        order = nets if spans[0][0] < spans[1][0] else nets[::-1]
        text = text[:a1] + order[1] + text[b1:a2] + order[0] + text[b2:]
        print(f"scan_shift_sim: {bad}: SCD of {first} and {second} exchanged")
    elif kind == "enable":
        # One flop's scan enable tied low: the stitching is intact, but the
        # flop takes its functional input while the chain shifts.
        victim = flops[len(flops) // 2]
        start, end = connection_span(text, escaped(netlist, victim), "SCE")
        text = text[:start] + "1'b0 " + text[end:]
        print(f"scan_shift_sim: {bad}: SCE of {victim} tied low")
    else:
        fail(f"unknown bad input {kind}")
    with open(bad, "w") as handle:
        handle.write(text)


def escaped(netlist, name):
    """The instance name as it stands in the netlist text."""
    for form in ("\\" + name + " ", name):
        if " " + form + " (" in netlist.text:
            return form
    fail(f"{name} not found in the netlist text")


# ===========================================================================
# Simulation
# ===========================================================================
CLOCK_GATE = """
module sky130_fd_sc_hd__sdlclkp_{drive}(CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable_q;
  always_latch
    if (!CLK) enable_q = GATE | SCE;
  assign GCLK = CLK & enable_q;
endmodule
"""


def simulate(args, netlist_path, lengths, parities):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    sram = f"{pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    os.makedirs(args.work, exist_ok=True)

    # Cell models from Liberty
    # Yosys writes every cell's function but leaves out the clock gates, whose
    # Liberty has no function, so those are added here.
    models = os.path.join(args.work, "cell_models.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
                             f"write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(models):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"no cell models from {liberty}")
    with open(models, "a") as handle:
        if "module sky130_fd_sc_hd__sdlclkp_" in open(models).read():
            fail("Yosys now models the clock gates itself, so the models here would clash")
        for drive in (1, 2, 4):
            handle.write(CLOCK_GATE.format(drive=drive))

    # SRAM model without its message on every access
    quiet_sram = os.path.join(args.work, "sky130_sram_2kbyte_1rw1r_32x512_8.v")
    with open(sram) as source, open(quiet_sram, "w") as target:
        target.write(source.read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.sv")
    objects = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_sim_tb", "--Mdir", objects, "-o", "scan_shift_sim",
               models, quiet_sram, netlist_path, bench]
    log = os.path.join(args.work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        fail(f"Verilator build failed, see {log}")

    plusargs = [f"+length{k}={lengths[k]}" for k in range(CHAINS)]
    plusargs += [f"+invert{k}={parities[k]}" for k in range(CHAINS)]
    plusargs += [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    result = subprocess.run([os.path.join(objects, "scan_shift_sim")] + plusargs,
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(output)
    return result.returncode, output


def run(args):
    if args.odb:
        os.makedirs(args.work, exist_ok=True)
        netlist_path = os.path.join(args.work, "scan_netlist.v")
        tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.tcl")
        environment = dict(os.environ, SCAN_SIM_ODB=os.path.abspath(args.odb),
                           SCAN_SIM_NETLIST=os.path.abspath(netlist_path))
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), tcl],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(netlist_path):
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail(f"no netlist written from {args.odb}")
        print([line for line in result.stdout.splitlines() if line.startswith("scan_shift_sim")][-1])
    else:
        netlist_path = args.netlist
    if not os.path.exists(netlist_path):
        fail(f"no netlist {netlist_path}")

    # Stitching
    netlist = Netlist(netlist_path)
    lengths, parities, on_chain = [], [], {}
    for chain in range(CHAINS):
        flops, parity = netlist.trace(chain)
        lengths.append(len(flops))
        parities.append(parity)
        for flop in flops:
            if flop in on_chain:
                fail(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    plain_flops = [name for name, master in netlist.masters.items()
                   if ANY_FLOP.match(master) and not SCAN_FLOP.match(master)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    print(f"scan_shift_sim: {netlist_path}: {len(scan_flops)} scan flops, {len(plain_flops)} other flops, "
          f"chain lengths {' '.join(map(str, lengths))}")
    if off_chain:
        fail(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

    # The flow's record of the stitching, when it has one
    if args.chains:
        if not os.path.exists(args.chains):
            fail(f"no chain report {args.chains}")
        report = read_chain_report(args.chains)
        for chain in range(CHAINS):
            if chain not in report:
                fail(f"{args.chains} has no chain {chain}")
            length, names = report[chain]
            flops, _ = netlist.trace(chain)
            if length != len(names) or names != flops:
                fail(f"chain {chain}: the netlist's {len(flops)} flops differ from the {length} in {args.chains}")
        print(f"scan_shift_sim: stitching agrees with {args.chains}")

    code, output = simulate(args, netlist_path, lengths, parities)
    lines = [line for line in output.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(line)
    summaries = [line for line in lines if line.startswith("SCAN chain ")]
    if code != 0 or len(summaries) != CHAINS or not lines or lines[-1] not in ("SCAN PASS",) and \
            not lines[-1].startswith("SCAN FAIL"):
        print(output[-2000:])
        fail(f"simulation did not finish (exit {code}, {len(summaries)} chain results)")
    if lines[-1] != "SCAN PASS":
        fail("scan shift mismatches")
    print(f"scan_shift_sim: PASS, {CHAINS} chains, longest {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("run")
    source = check.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    check.add_argument("--chains", help="the flow's scan_chains.txt, checked against the netlist")
    check.add_argument("--work", required=True)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--threads", type=int, default=3)
    bad = commands.add_parser("bad")
    bad.add_argument("kind", choices=["swap", "enable"])
    bad.add_argument("good")
    bad.add_argument("bad")
    bad.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()
    if args.command == "run":
        run(args)
    else:
        make_bad(args.kind, args.good, args.bad, args.chain)


if __name__ == "__main__":
    main()
