#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py : scan shift simulation through every chain
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import time

from four_state_sim import sram_copy

CHAINS = 8
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+$")
ANY_FLOP = re.compile(r"^sky130_fd_sc_hd__(s)?(e)?df\w+$")
ANTENNA = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")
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


class ChainError(Exception):
    pass


# ===========================================================================
# Netlist
# ===========================================================================
class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.masters = {}
        self.written = {}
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
        self.written[name] = match.group(2) + (" " if match.group(2).startswith("\\") else "")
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
        """Flops from scan_in[chain] to scan_out[chain], each with the parity at its SCD, and the end's parity."""
        net = f"scan_in[{chain}]"
        flops = []
        parity = 0
        visited = set()
        while True:
            targets = self.scan_targets(net)
            if len(targets) != 1:
                where = flops[-1][0] if flops else net
                found = ", ".join(f"{kind} {name}" for kind, name, _ in targets) or "nothing"
                raise ChainError(f"chain {chain}: after {where} the scan path reaches {found}, "
                                 f"not one SCD pin or scan_out")
            kind, name, step = targets[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {name}")
                return flops, parity
            if name in visited:
                raise ChainError(f"chain {chain} loops back to {name}")
            visited.add(name)
            flops.append((name, parity))
            net = self.instances[name].get("Q")
            if not net:
                raise ChainError(f"chain {chain}: {name} has no Q net")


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


def database_netlist(args):
    """The database's own netlist, written by OpenROAD without physical-only cells."""
    path = os.path.join(args.work, "database_netlist.v")
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.tcl")
    environment = dict(os.environ, SCAN_SIM_ODB=os.path.abspath(args.odb), SCAN_SIM_NETLIST=os.path.abspath(path))
    if os.path.exists(path):
        os.remove(path)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), tcl],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"no netlist written from {args.odb}")
    print([line for line in result.stdout.splitlines() if line.startswith("scan_shift_sim")][-1])
    return path


def compare_with_database(netlist, database):
    """Differences between the netlist under test and the database's netlist.

    The flow leaves the antenna diodes out of its netlist, so a diode that
    only the database holds is no difference.
    """
    differences = []
    for name, master in database.masters.items():
        if name not in netlist.masters:
            if not ANTENNA.match(master):
                differences.append(f"{name} ({master}) is in the database only")
        elif netlist.masters[name] != master:
            differences.append(f"{name} is {netlist.masters[name]} in the netlist, {master} in the database")
        elif netlist.instances[name] != database.instances[name]:
            differences.append(f"{name} is connected differently in the netlist and the database")
    for name, master in netlist.masters.items():
        if name not in database.masters:
            differences.append(f"{name} ({master}) is in the netlist only")
    diodes = sum(1 for name, master in database.masters.items()
                 if ANTENNA.match(master) and name not in netlist.masters)
    return differences, diodes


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
    try:
        flops = [name for name, _ in netlist.trace(chain)[0]]
    except ChainError as error:
        fail(f"{good}: {error}")
    text = netlist.text
    if kind == "swap":
        # SCD of two flops of one chain exchanged: the chain skips a stretch,
        # and that stretch becomes a loop that no scan_in reaches.
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        spans = [connection_span(text, netlist.written[first], "SCD"),
                 connection_span(text, netlist.written[second], "SCD")]
        nets = [text[a:b] for a, b in spans]
        (a1, b1), (a2, b2) = sorted(spans)
        order = nets if spans[0][0] < spans[1][0] else nets[::-1]
        text = text[:a1] + order[1] + text[b1:a2] + order[0] + text[b2:]
        print(f"scan_shift_sim: {bad}: SCD of {first} and {second} exchanged")
    elif kind == "enable":
        # One flop's scan enable tied low: the stitching is intact, but the
        # flop takes its functional input while the chain shifts.
        victim = flops[len(flops) // 2]
        start, end = connection_span(text, netlist.written[victim], "SCE")
        text = text[:start] + "1'b0 " + text[end:]
        print(f"scan_shift_sim: {bad}: SCE of {victim} tied low")
    else:
        fail(f"unknown bad input {kind}")
    with open(bad, "w") as handle:
        handle.write(text)


# ===========================================================================
# Simulation
# ===========================================================================
def write_flop_checks(path, netlist, chains):
    """A task that compares every chain flop's Q with the bit it must hold.

    Flops are reached by their hierarchical names, so a flop that the
    stitching report names but the netlist lacks is left out here and
    reported by the stitching check.
    """
    lines = ["// Generated by scan_shift_sim.py from the netlist under test and its chains",
             "task automatic check_flops(input integer cycle);",
             "  begin"]
    for chain, flops in enumerate(chains):
        for position, (name, parity) in enumerate(flops):
            if name in netlist.written:
                lines.append(f"    check_flop({chain}, {position}, {parity}, cycle, dut.{netlist.written[name]}.Q, "
                             f"\"{name}\");")
    checked = len(lines) - 3
    lines += ["  end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return checked


def simulate(args, netlist_path, netlist, chains, parities):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    os.makedirs(args.work, exist_ok=True)
    sram = os.path.join(args.work, "sky130_sram_2kbyte_1rw1r_32x512_8.v")
    sram_copy(f"{pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v", sram)
    checked = write_flop_checks(os.path.join(args.work, "scan_flop_checks.svh"), netlist, chains)

    # Compile on the kit's functional models
    # UNIT_DELAY is set to #1, which gives every flop 1 ns from clock to Q
    # while all other cells switch in zero time. With it empty, a flop whose
    # clock passes more tree buffers samples its neighbour's new Q in the
    # same time step, and every chain appears shorter than it is.
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.sv")
    program = os.path.join(args.work, "scan_shift_sim.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DUNIT_DELAY={args.unit_delay}", "-s", "scan_shift_sim_tb",
               "-I", args.work, "-o", program, f"{kit}/primitives.v", f"{kit}/sky130_fd_sc_hd.v", sram,
               netlist_path, bench]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(args.work, "compile.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(program):
        print((result.stdout + result.stderr)[-3000:])
        fail(f"Icarus did not compile the netlist, see {log}")
    compiled = time.time() - start

    # Shift
    plusargs = [f"+length{k}={len(chains[k])}" for k in range(CHAINS)]
    plusargs += [f"+invert{k}={parities[k]}" for k in range(CHAINS)]
    plusargs += [f"+seed={args.seed}"]
    run_log = os.path.join(args.work, "run.log")
    try:
        result = subprocess.run(["vvp", "-n", program] + plusargs, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the shift ran past {args.timeout} s")
    output = result.stdout + result.stderr
    with open(run_log, "w") as handle:
        handle.write(output)
    print(f"scan_shift_sim: Icarus compile {compiled:.0f} s, shift {time.time() - start - compiled:.0f} s, "
          f"{checked} flops checked by name, log {run_log}")
    return result.returncode, output


def run(args):
    failures = []

    def miss(message):
        print(f"scan_shift_sim: FAIL {message}")
        failures.append(message)

    os.makedirs(args.work, exist_ok=True)
    if not args.netlist and not args.odb:
        fail("neither a netlist nor a database given")
    database = None
    if args.odb:
        if not os.path.exists(args.odb):
            fail(f"no database {args.odb}")
        database = database_netlist(args)
    netlist_path = args.netlist or database
    if not os.path.exists(netlist_path):
        fail(f"no netlist {netlist_path}")
    netlist = Netlist(netlist_path)

    # Netlist against its database
    if args.netlist and database:
        differences, diodes = compare_with_database(netlist, Netlist(database))
        for line in differences[:10]:
            print(f"scan_shift_sim: {line}")
        if differences:
            miss(f"{len(differences)} instances of {netlist_path} differ from {args.odb}")
        else:
            print(f"scan_shift_sim: {netlist_path} matches {args.odb} cell for cell, "
                  f"apart from {diodes} antenna diodes that the flow leaves out of its netlist")

    # Stitching
    traced, lengths, parities, on_chain = [], [], [], {}
    for chain in range(CHAINS):
        try:
            flops, parity = netlist.trace(chain)
        except ChainError as error:
            miss(str(error))
            flops, parity = None, 0
        traced.append(flops)
        parities.append(parity)
        lengths.append(str(len(flops)) if flops is not None else "broken")
        for flop, _ in flops or []:
            if flop in on_chain:
                miss(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    plain_flops = [name for name, master in netlist.masters.items()
                   if ANY_FLOP.match(master) and not SCAN_FLOP.match(master)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    print(f"scan_shift_sim: {netlist_path}: {len(scan_flops)} scan flops, {len(plain_flops)} other flops, "
          f"{len(on_chain)} on chains, chain lengths {' '.join(lengths)}")
    if off_chain:
        miss(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain_flops:
        miss(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

    # The flow's record of the stitching, when it has one
    # The simulation then expects the recorded chains, so that a netlist
    # whose stitching differs from the record also fails in the shift.
    expected = traced
    if args.chains:
        if not os.path.exists(args.chains):
            fail(f"no chain report {args.chains}")
        report = read_chain_report(args.chains)
        expected = []
        agrees = True
        for chain in range(CHAINS):
            if chain not in report:
                fail(f"{args.chains} has no chain {chain}")
            length, names = report[chain]
            if length != len(names):
                fail(f"{args.chains}: chain {chain} says length {length} but lists {len(names)} flops")
            flops = [name for name, _ in traced[chain]] if traced[chain] is not None else None
            if names == flops:
                expected.append(traced[chain])
            else:
                agrees = False
                miss(f"chain {chain}: the netlist's {len(flops) if flops else 'broken'} flops differ from the "
                     f"{length} in {args.chains}")
                expected.append([(name, 0) for name in names])
        if agrees:
            print(f"scan_shift_sim: stitching agrees with {args.chains}")
    if any(flops is None for flops in expected):
        fail("a chain could not be traced and no chain report gives it, so nothing was simulated")

    # Shift simulation
    code, output = simulate(args, netlist_path, netlist, expected, parities)
    lines = [line for line in output.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(line)
    summaries = [line for line in lines if line.startswith("SCAN chain ")]
    if code != 0 or len(summaries) != CHAINS or not lines or \
            not (lines[-1] == "SCAN PASS" or lines[-1].startswith("SCAN FAIL")):
        print(output[-2000:])
        fail(f"the simulation did not finish (exit {code}, {len(summaries)} chain results)")
    if lines[-1] != "SCAN PASS":
        miss("scan shift mismatches")

    longest = max(len(flops) for flops in expected)
    if failures:
        fail(f"{len(failures)} faults, see the FAIL lines above")
    print(f"scan_shift_sim: PASS, {CHAINS} chains, longest {longest}, {len(on_chain)} flops shifted")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("run")
    check.add_argument("--netlist", help="the netlist under test")
    check.add_argument("--odb", help="its database, or the source of the netlist when none is given")
    check.add_argument("--chains", help="the flow's scan_chains.txt, checked against the netlist")
    check.add_argument("--work", required=True)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--threads", type=int, default=2)
    check.add_argument("--timeout", type=int, default=1800)
    check.add_argument("--unit-delay", default="#1", help="the flops' clock to Q delay, the kit's UNIT_DELAY")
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
