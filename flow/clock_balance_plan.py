#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_balance_plan.py : delay stages for one clock balance round
# ---------------------------------------------------------------------------
import argparse
import bisect
import collections
import itertools
import re
import statistics
import sys

STAGE_KINDS = ["sky130_fd_sc_hd__clkbuf_8", "sky130_fd_sc_hd__clkbuf_4", "sky130_fd_sc_hd__clkbuf_2",
               "sky130_fd_sc_hd__clkbuf_1"]

# Internal energy of a stage per clock cycle relative to a clkbuf_2's, from
# the tt Liberty tables at 0.15 ns input slew and 6 fF. Of the chains whose
# delay lies within CLOSE of the need, the one of least energy is taken.
STAGE_ENERGY = {"sky130_fd_sc_hd__clkbuf_8": 3.3, "sky130_fd_sc_hd__clkbuf_4": 1.7, "sky130_fd_sc_hd__clkbuf_2": 1.0,
                "sky130_fd_sc_hd__clkbuf_1": 0.62}
CLOSE = 0.03
INVERTING = re.compile(r"__(clk)?inv_\d+$")
WIRE_CAP_PER_UM = 0.00021
ADJACENT_UM = 15.0

# Measured less the modelled delay of one node's stages beside it, the
# median of the first trial rounds on run r14
CORRECTION = -0.017


# ===========================================================================
# Liberty tables
# ===========================================================================
class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        start = self.text.find('cell ("%s")' % name)
        if start < 0:
            sys.exit("clock_balance_plan: FAIL no cell %s in the Liberty file" % name)
        end = self.text.find('\n    cell (', start + 10)
        body = self.text[start:end if end > 0 else None]
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
                              r'index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', body, re.S)
            if match is None:
                tables[kind] = None
                continue
            slews = [float(value) for value in match.group(1).split(",")]
            loads = [float(value) for value in match.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
            tables[kind] = (slews, loads, rows)
        caps = {}
        for pin, cap in re.findall(r'pin \("(\w+)"\)\s*\{[^{}]*?capacitance\s*:\s*([0-9.eE+-]+);', body):
            caps[pin] = float(cap)
        self.cells[name] = (tables, caps)
        return self.cells[name]

    def lookup(self, name, kind, slew, load):
        table = self.cell(name)[0][kind]
        if table is None:
            sys.exit("clock_balance_plan: FAIL no %s table for %s" % (kind, name))
        slews, loads, rows = table

        def bracket(axis, value):
            upper = max(1, min(len(axis) - 1, bisect.bisect(axis, value)))
            return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

        low_s, high_s, u = bracket(slews, slew)
        low_l, high_l, w = bracket(loads, load)
        return (rows[low_s][low_l] * (1 - u) * (1 - w) + rows[high_s][low_l] * u * (1 - w)
                + rows[low_s][high_l] * (1 - u) * w + rows[high_s][high_l] * u * w)

    def pin_cap(self, name, pin):
        caps = self.cell(name)[1]
        return caps.get(pin, 0.002)


def arc(edge_in, master):
    # Output edge and table names of a clock cell for an input edge
    edge_out = edge_in
    if INVERTING.search(master):
        edge_out = "fall" if edge_in == "rise" else "rise"
    return edge_out, "cell_" + edge_out, edge_out + "_transition"


# ===========================================================================
# Tree
# ===========================================================================
def read_tree(nodes_path, sinks_path):
    nodes = {}
    for line in open(nodes_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "inst":
            continue
        (inst, master, in_pin, parent, role, x, y, in_rise, in_fall, out_rise, out_fall,
         slew_rise, slew_fall, balance) = fields
        nodes[inst] = dict(inst=inst, master=master, in_pin=in_pin, parent=parent, role=role,
                           x=float(x), y=float(y), arrival={"rise": float(in_rise), "fall": float(in_fall)},
                           out={"rise": float(out_rise), "fall": float(out_fall)},
                           slew={"rise": float(slew_rise), "fall": float(slew_fall)}, balance=int(balance),
                           leaves=[])
    sinks = collections.defaultdict(list)
    for line in open(sinks_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pin":
            continue
        pin, leaf, arrival = fields
        if leaf not in nodes:
            sys.exit("clock_balance_plan: FAIL sink %s has no leaf driver in the tree" % pin)
        sinks[leaf].append(float(arrival))
    return nodes, sinks


def ancestors(nodes, inst):
    chain = []
    while inst:
        chain.append(inst)
        inst = nodes[inst]["parent"]
        if len(chain) > 60:
            sys.exit("clock_balance_plan: FAIL clock path above %s does not end" % chain[0])
    return chain


# ===========================================================================
# Delay of a chain of stages in front of a node
# ===========================================================================
def node_load(liberty, node, edge_in):
    # Load that matches the node's timed delay at its timed input slew
    edge_out, delay_table, slew_table = arc(edge_in, node["master"])
    measured = node["out"][edge_out] - node["arrival"][edge_in]
    if node["out"][edge_out] > 6.25 and node["arrival"][edge_in] < 6.25:
        measured -= 6.25
    if node["arrival"][edge_in] > 6.25 and node["out"][edge_out] < 6.25:
        measured += 6.25
    slew = node["slew"][edge_in]
    low, high = 0.0005, 0.12
    for _ in range(40):
        middle = (low + high) / 2
        if liberty.lookup(node["master"], delay_table, slew, middle) < measured:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def chain_delay(liberty, node, edge_in, load, stages):
    # Added delay of stages beside the node
    slew = node["slew"][edge_in]
    edge = edge_in
    total = 0.0
    for index, kind in enumerate(stages):
        if index + 1 < len(stages):
            next_cap = liberty.pin_cap(stages[index + 1], "A")
        else:
            next_cap = liberty.pin_cap(node["master"], node["in_pin"])
        stage_load = next_cap + WIRE_CAP_PER_UM * ADJACENT_UM
        edge_out, delay_table, slew_table = arc(edge, kind)
        total += liberty.lookup(kind, delay_table, slew, stage_load)
        slew = liberty.lookup(kind, slew_table, slew, stage_load)
        edge = edge_out
    edge_out, delay_table, slew_table = arc(edge_in, node["master"])
    total += liberty.lookup(node["master"], delay_table, slew, load)
    total -= liberty.lookup(node["master"], delay_table, node["slew"][edge_in], load)
    return total + CORRECTION


def options(liberty, node, edge_in, load):
    found = []
    for count in (1, 2, 3):
        for kinds in itertools.combinations_with_replacement(STAGE_KINDS, count):
            found.append((chain_delay(liberty, node, edge_in, load, list(kinds)), list(kinds)))
    found.sort(key=lambda option: option[0])
    return found


# ===========================================================================
# Plan
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--nodes", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--latest", type=float, default=0.0,
                        help="leaf mean arrival that the balance aims just below; 0 takes the latest leaf")
    parser.add_argument("--latest-file", required=True)
    parser.add_argument("--window", type=float, default=0.20)
    parser.add_argument("--smallest", type=float, default=0.10)
    parser.add_argument("--tolerance", type=float, default=0.02)
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    nodes, sinks = read_tree(args.nodes, args.sinks)
    means = {leaf: sum(values) / len(values) for leaf, values in sinks.items()}
    first = args.latest if args.latest > 0 else max(means.values())
    with open(args.latest_file, "w") as handle:
        handle.write("%.4f\n" % first)

    # A late leaf driver without stages of its own cannot be pulled back,
    # so it moves the window's end.
    bare = [mean for leaf, mean in means.items() if not nodes[nodes[leaf]["parent"]]["balance"]]
    latest = max([first] + bare)
    target = latest - args.window / 2
    print("clock_balance_plan: %d leaf drivers, means %.3f to %.3f ns, aim %.3f ns, window %.3f to %.3f ns"
          % (len(means), min(means.values()), max(means.values()), target, target - args.window / 2, latest))

    # Levels: split, tap, leaf. Each node takes the least need of its leaves.
    need = {leaf: target - mean for leaf, mean in means.items()}
    members = collections.defaultdict(list)
    below = collections.defaultdict(list)
    for leaf in means:
        for inst in ancestors(nodes, leaf):
            below[inst].append(leaf)
            if nodes[inst]["role"] in ("split", "tap") or inst == leaf:
                members[inst].append(leaf)

    # The edge that becomes the registers' rising edge arrives within the
    # first half period.
    def input_edge(node):
        return "rise" if node["arrival"]["rise"] < node["arrival"]["fall"] else "fall"

    def chain_above(node):
        chain = []
        above = node["parent"]
        while above and nodes[above]["balance"]:
            chain.insert(0, above)
            above = nodes[above]["parent"]
        return chain

    def decide(inst, leaves, predicted):
        node = nodes[inst]
        edge_in = input_edge(node)
        load = node_load(liberty, node, edge_in)

        # Stages of an earlier round that carry most of the node's leaf
        # drivers past the window come out, and the node is planned again
        # without them. One late leaf driver under a tap or a split is left
        # to the noise of routing, not to the node.
        chain = chain_above(node)
        old = 0.0
        if chain and statistics.median(predicted[leaf] for leaf in leaves) < -(args.window / 2 + args.tolerance):
            top = nodes[chain[0]]
            table = arc(edge_in, node["master"])[1]
            old = node["arrival"][edge_in] - top["arrival"][edge_in]
            old += liberty.lookup(node["master"], table, node["slew"][edge_in], load)
            old -= liberty.lookup(node["master"], table, top["slew"][edge_in], load)
            node = dict(node, slew=top["slew"])
        else:
            chain = []

        least = min(predicted[leaf] for leaf in leaves) + old
        stages = []
        delay = 0.0
        if least >= args.smallest:
            choices = [option for option in options(liberty, node, edge_in, load)
                       if option[0] <= least + args.window / 2]
            if choices:
                nearest = min(abs(option[0] - least) for option in choices)
                close = [option for option in choices if abs(option[0] - least) <= nearest + CLOSE]
                delay, stages = min(close, key=lambda option: (sum(STAGE_ENERGY[kind] for kind in option[1]),
                                                               abs(option[0] - least)))
        if not stages and not chain:
            return None
        return (delay - old, stages, chain)

    # The net above a node with new stages, or without old ones, carries
    # another input pin, and its driver's delay changes for every leaf
    # driver below it (a clkinv_8 split input is 0.020 pF, a clkbuf_8 input
    # 0.004 pF).
    def parent_shifts(decisions):
        loads = collections.defaultdict(float)
        for inst, (delta, stages, chain) in decisions.items():
            node = nodes[inst]
            top = chain[0] if chain else inst
            parent = nodes[top]["parent"]
            if not parent:
                continue
            old_cap = liberty.pin_cap(nodes[top]["master"], nodes[top]["in_pin"])
            new_cap = liberty.pin_cap(stages[0], "A") if stages else liberty.pin_cap(node["master"], node["in_pin"])
            loads[parent] += new_cap - old_cap
        shifts = collections.defaultdict(float)
        for parent, change in loads.items():
            driver = nodes[parent]
            edge_in = input_edge(driver)
            load = node_load(liberty, driver, edge_in)
            table = arc(edge_in, driver["master"])[1]
            shift = (liberty.lookup(driver["master"], table, driver["slew"][edge_in], max(0.0005, load + change))
                     - liberty.lookup(driver["master"], table, driver["slew"][edge_in], load))
            for leaf in below[parent]:
                shifts[leaf] += shift
        return shifts

    plan = []
    predicted = dict(need)
    added = collections.Counter()
    replaced = 0
    for role in ("split", "tap", "leaf"):
        level = [(inst, leaves) for inst, leaves in sorted(members.items())
                 if (role == "leaf") == (inst in means) and (role == "leaf" or nodes[inst]["role"] == role)]
        decisions = {}
        for _ in range(4):
            shifts = parent_shifts(decisions)
            trial = {leaf: value - shifts[leaf] for leaf, value in predicted.items()}
            found = {}
            for inst, leaves in level:
                decision = decide(inst, leaves, trial)
                if decision is not None:
                    found[inst] = decision
            if found == decisions:
                break
            decisions = found
        shifts = parent_shifts(decisions)
        predicted = {leaf: value - shifts[leaf] for leaf, value in predicted.items()}
        for inst, (delta, stages, chain) in sorted(decisions.items()):
            plan.append((inst, nodes[inst]["in_pin"], delta, stages, chain))
            added[role] += len(stages)
            replaced += 1 if chain else 0
            for leaf in members[inst]:
                predicted[leaf] -= delta

    arrivals = [target - value for value in predicted.values()]
    print("clock_balance_plan: %d stages at splits, %d at taps, %d at leaf drivers, %d nodes planned again" %
          (added["split"], added["tap"], added["leaf"], replaced))
    print("clock_balance_plan: predicted leaf means %.3f to %.3f ns, spread %.3f ns" %
          (min(arrivals), max(arrivals), max(arrivals) - min(arrivals)))
    with open(args.plan, "w") as handle:
        for inst, pin, delay, stages, chain in plan:
            handle.write("%s\t%s\t%.4f\t%s\t%s\n" % (inst, pin, delay,
                                                      " ".join(stages),
                                                      " ".join(chain)))


if __name__ == "__main__":
    main()
