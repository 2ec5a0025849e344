#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_compare.py : per-net RC and hold path comparison tables
# ---------------------------------------------------------------------------
import argparse
import collections
import csv
import re
import statistics
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4"]
CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
CUT_NAMES = ["mcon", "via", "via2", "via3"]


def read_platform(path):
    """Layer and cut values of the flow's RC file, in kohm/um, pF/um and kohm."""
    layers, cuts = {}, {}
    with open(path) as text:
        for line in text:
            found = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                layers[found[1]] = (float(found[3]), float(found[2]))
            found = re.match(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                cuts[found[1]] = float(found[2])
    missing = [layer for layer in LAYERS if layer not in layers] + [cut for cut in CUT_NAMES if cut not in cuts]
    if missing:
        raise SystemExit(f"{path}: no value for {' '.join(missing)}")
    return layers, cuts


def plain(name):
    return name.replace("\\", "")


# ===========================================================================
# SPEF
# ===========================================================================
Net = collections.namedtuple("Net", "cap res elmore sinks loops")


def elmore(driver, sinks, caps, edges):
    """Largest driver-to-sink Elmore delay (ns), on a spanning tree from the driver."""
    neighbours = collections.defaultdict(list)
    for a, b, r in edges:
        # The placement estimate closes each net with a resistor from a node to itself.
        if a == b:
            continue
        neighbours[a].append((b, r))
        neighbours[b].append((a, r))
    parent = {driver: (None, 0.0)}
    order = [driver]
    loops = 0
    for node in order:
        for other, r in neighbours[node]:
            if other in parent:
                if parent[node][0] != other:
                    loops += 1
                continue
            parent[other] = (node, r)
            order.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    # Capacitance on nodes that the resistors leave unconnected is charged at the driver.
    downstream[driver] += sum(c for node, c in caps.items() if node not in parent)
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream[node]
    reached = [delay[s] for s in sinks if s in delay]
    return (max(reached) if reached else None), loops // 2


def read_spef(path):
    nets = {}
    names = {}
    r_scale = c_scale = 1.0
    divider = "/"
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                for line in lines:
                    if not line.strip():
                        break
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
            elif line.startswith("*D_NET"):
                _, raw, total = line.split()[:3]
                name = names.get(raw, plain(raw))
                section = None
                driver = None
                sinks = []
                caps = collections.defaultdict(float)
                edges = []
                for line in lines:
                    if line.startswith("*END"):
                        break
                    if line.startswith("*CONN"):
                        section = "conn"
                        continue
                    if line.startswith("*CAP"):
                        section = "cap"
                        continue
                    if line.startswith("*RES"):
                        section = "res"
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if section == "conn":
                        kind, node, direction = words[:3]
                        # A port that drives into the block is an input.
                        drives = (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")
                        if drives:
                            driver = node
                        else:
                            sinks.append(node)
                    elif section == "cap":
                        if len(words) == 3:
                            caps[words[1]] += float(words[2]) * c_scale
                        else:
                            caps[words[1]] += float(words[3]) * c_scale
                    elif section == "res":
                        edges.append((words[1], words[2], float(words[3]) * r_scale))
                delay, loops = (None, 0)
                if driver is not None and sinks:
                    delay, loops = elmore(driver, sinks, caps, edges)
                nets[name] = Net(sum(caps.values()), sum(r for _, _, r in edges), delay, len(sinks), loops)
    return nets


# ===========================================================================
# DEF routed lengths
# ===========================================================================
def read_def(path):
    """Routed length (um) per layer and cut count per via layer for every net."""
    routes = {}
    with open(path) as layout:
        scale = 1000.0
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                break
        name = None
        for line in layout:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = plain(words[1])
                routes[name] = collections.Counter()
                continue
            if name is None:
                continue
            if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED"):
                words = words[2:]
            elif words[0] == "NEW":
                words = words[1:]
            else:
                continue
            layer = words[0]
            text = " ".join(words[1:]).rstrip(";")
            if "RECT" in text:
                continue
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", text)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    routes[name][layer] += (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
            tail = re.sub(r"\([^)]*\)", " ", text).split()
            for word in tail:
                for prefix, cut in CUTS.items():
                    if word.startswith(prefix):
                        routes[name][cut] += 1
    return routes


# ===========================================================================
# Statistics
# ===========================================================================
def quantiles(values):
    values = sorted(values)
    if not values:
        return None
    def at(q):
        return values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return len(values), at(0.10), statistics.median(values), at(0.90)


def ratio_row(label, pairs):
    q = quantiles([a / b for a, b in pairs if b > 0 and a > 0])
    if q is None:
        return f"| {label} | 0 | | | | |"
    total = sum(a for a, _ in pairs) / sum(b for _, b in pairs)
    return f"| {label} | {q[0]} | {q[1]:.3f} | {q[2]:.3f} | {q[3]:.3f} | {total:.3f} |"


def fit(rows, columns, target):
    """Non-negative least squares of a per-net figure on per-layer lengths and cut counts."""
    matrix = numpy.array([[row[c] for c in columns] for row in rows])
    vector = numpy.array([row[target] for row in rows])
    # Weigh each net by its length, so that short nets' pin fringes do not dominate.
    weight = 1.0 / numpy.sqrt(numpy.maximum(vector, 1e-12))
    matrix = matrix * weight[:, None]
    vector = vector * weight
    # A column that comes out negative is dropped and the rest solved again.
    kept = list(range(len(columns)))
    solution = numpy.zeros(len(columns))
    while kept:
        values = numpy.linalg.lstsq(matrix[:, kept], vector, rcond=None)[0]
        if (values >= 0).all():
            solution[kept] = values
            break
        kept = [k for k, v in zip(kept, values) if v > min(values)]
    return dict(zip(columns, solution))


# ===========================================================================
# Nets
# ===========================================================================
def compare_nets(args):
    classes = {}
    with open(args.nets) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            classes[plain(row["net"])] = row
    hold_nets = set()
    for path in args.hold_paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                for column in ("data_nets", "launch_nets", "capture_nets"):
                    hold_nets.update(plain(n) for n in (row.get(column) or "").split(",") if n)
    views = {label: read_spef(path) for label, path in
             [("grt", args.grt), ("placement", args.placement), ("max", args.max), ("min", args.min)]
             + ([("nom", args.nom)] if args.nom else [])}
    routes = read_def(args.def_file)

    rows = []
    skipped = collections.Counter()
    for name, estimate in views["grt"].items():
        for label, view in views.items():
            if name not in view:
                skipped[f"not in the {label} SPEF"] += 1
        if name not in views["max"] or name not in classes or name not in routes:
            skipped["without sign-off parasitics, class or route"] += 1
            continue
        route = routes[name]
        length = sum(route[layer] for layer in LAYERS)
        if estimate.sinks == 0 or length == 0:
            skipped["without a sink or a routed wire"] += 1
            continue
        row = {"net": name, "class": classes[name]["class"], "length": length,
               "fanout": estimate.sinks, "hold": name in hold_nets}
        for layer in LAYERS + CUT_NAMES:
            row[layer] = route[layer]
        row["share"], row["layer"] = max((route[layer] / length, layer) for layer in LAYERS)
        for label, view in views.items():
            net = view.get(name)
            row[f"c_{label}"] = net.cap if net else None
            row[f"r_{label}"] = net.res if net else None
            row[f"d_{label}"] = net.elmore if net else None
            if net and net.elmore is None:
                skipped[f"without a driver in the {label} SPEF (no Elmore delay)"] += 1
            if net and net.loops:
                skipped[f"with a resistor loop in the {label} SPEF"] += 1
        rows.append(row)
    if not rows:
        raise SystemExit("no net is common to the SPEF files, the net table and the DEF")

    with open(args.out + "/nets_compared.tsv", "w") as table:
        columns = ["net", "class", "layer", "share", "length", "fanout", "hold"] + \
                  [f"{k}_{v}" for v in views for k in "crd"]
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(row[c]) for c in columns) + "\n")

    report = []
    for reference in [v for v in ("max", "min") if v in views]:
        for net_class in ("signal", "clock"):
            q = quantiles([(r["c_grt"] - r[f"c_{reference}"]) * 1e3 for r in rows
                           if r["class"] == net_class and r["length"] < 20 and r[f"c_{reference}"] is not None])
            report.append(f"{net_class.capitalize()} nets under 20 um, C of the global-route estimate minus sign-off {reference} (fF): "
                          f"{q[0]} nets, 10th {q[1]:+.2f}, median {q[2]:+.2f}, 90th {q[3]:+.2f}")
    def subsets():
        for net_class in ("clock", "signal"):
            members = [r for r in rows if r["class"] == net_class]
            yield f"{net_class}, all", members
            if net_class == "signal":
                yield "signal, under 20 um", [r for r in members if r["length"] < 20]
                yield "signal, 20 to 500 um", [r for r in members if 20 <= r["length"] <= 500]
                yield "signal, over 500 um", [r for r in members if r["length"] > 500]
            yield f"{net_class}, on hold paths", [r for r in members if r["hold"]]

    for figure, key in (("Total capacitance", "c"), ("Total resistance", "r"), ("Largest Elmore delay", "d")):
        for reference in [v for v in ("max", "min", "nom") if v in views]:
            for estimate in ("grt", "placement"):
                report.append(f"\n{figure}, sign-off {reference} over flow {estimate} estimate\n")
                report.append("| Nets | Count | 10th | Median | 90th | Sum ratio |")
                report.append("|---|---|---|---|---|---|")
                for label, members in subsets():
                    pairs = [(r[f"{key}_{reference}"], r[f"{key}_{estimate}"]) for r in members
                             if r[f"{key}_{reference}"] is not None and r[f"{key}_{estimate}"] is not None]
                    report.append(ratio_row(label, pairs))

    report.append("\nNets with 80% or more of their routed length on one layer, sign-off over global-route estimate\n")
    report.append("| Class | Layer | Nets | C max/grt | C min/grt | R max/grt | R min/grt | Elmore max/grt | Elmore min/grt |")
    report.append("|---|---|---|---|---|---|---|---|---|")
    for net_class in ("clock", "signal"):
        for layer in LAYERS:
            members = [r for r in rows if r["class"] == net_class and r["layer"] == layer
                       and r["share"] >= 0.8 and r["length"] >= 20]
            if not members:
                continue
            cells = []
            for key in "crd":
                for reference in ("max", "min"):
                    q = quantiles([r[f"{key}_{reference}"] / r[f"{key}_grt"] for r in members
                                   if r[f"{key}_grt"] and r[f"{key}_{reference}"]])
                    cells.append(f"{q[2]:.3f}" if q else "")
            report.append(f"| {net_class} | {layer} | {len(members)} | " + " | ".join(cells) + " |")

    # Per-layer coefficients fitted on the routed lengths, for each view
    report.append("\nPer-layer values fitted on routed lengths (C in fF/um, R in ohm/um, cuts in ohm)\n")
    fitted = {}
    sample = [r for r in rows if r["length"] >= 5]
    for net_class in ("signal", "clock", "all"):
        members = sample if net_class == "all" else [r for r in sample if r["class"] == net_class]
        for label in views:
            usable = [r for r in members if r[f"c_{label}"] is not None and r[f"r_{label}"] is not None]
            cap = fit(usable, LAYERS + ["fanout"], f"c_{label}")
            res = fit(usable, LAYERS + CUT_NAMES, f"r_{label}")
            fitted[(net_class, label)] = (cap, res, len(usable))
    report.append("| Class | View | Nets | " + " | ".join(f"C {l}" for l in LAYERS) + " | C per sink | "
                  + " | ".join(f"R {l}" for l in LAYERS) + " | " + " | ".join(f"R {c}" for c in CUT_NAMES) + " |")
    report.append("|" + "---|" * (3 + 2 * len(LAYERS) + 1 + len(CUT_NAMES)))
    for (net_class, label), (cap, res, count) in fitted.items():
        report.append(f"| {net_class} | {label} | {count} | "
                      + " | ".join(f"{cap[l] * 1e3:.4f}" for l in LAYERS) + f" | {cap['fanout'] * 1e3:.3f} | "
                      + " | ".join(f"{res[l] * 1e3:.4f}" for l in LAYERS) + " | "
                      + " | ".join(f"{res[c] * 1e3:.3f}" for c in CUT_NAMES) + " |")

    # Proposed layer RC: the sign-off extraction's own value per um of routed wire
    platform, platform_cuts = read_platform(args.platform)
    report.append("\nProposed set_layer_rc, fitted on all nets (C in fF/um, R in ohm/um)\n")
    report.append("| Corner | Layer | C platform | C flow fit | C sign-off fit | R platform | R flow fit | R sign-off fit |")
    report.append("|---|---|---|---|---|---|---|---|")
    proposal = ["# Layer RC fitted on the sign-off extraction, written by rc_compare.py"]
    cap_flow, res_flow, _ = fitted[("all", "grt")]
    for reference, corner in (("max", "slow"), ("min", "fast")):
        cap, res, _ = fitted[("all", reference)]
        for layer in LAYERS[1:]:
            r_platform, c_platform = platform[layer]
            report.append(f"| {corner} | {layer} | {c_platform * 1e3:.4f} | {cap_flow[layer] * 1e3:.4f} | {cap[layer] * 1e3:.4f} | "
                          f"{r_platform * 1e3:.4f} | {res_flow[layer] * 1e3:.4f} | {res[layer] * 1e3:.4f} |")
            proposal.append(f"set_layer_rc -corner {corner} -layer {layer} -capacitance {cap[layer]:.3e} -resistance {res[layer]:.3e}")
        for cut in CUT_NAMES:
            report.append(f"| {corner} | {cut} | | | | {platform_cuts[cut] * 1e3:.3f} | {res_flow[cut] * 1e3:.3f} | {res[cut] * 1e3:.3f} |")
    report.append("\nNets left out or without a figure\n")
    report.append("| Reason | Nets |")
    report.append("|---|---|")
    for reason, count in sorted(skipped.items()):
        report.append(f"| {reason} | {count} |")
    with open(args.out + "/proposed_rc.txt", "w") as text:
        text.write("\n".join(proposal) + "\n")
    with open(args.out + "/nets_report.md", "w") as text:
        text.write(f"Nets compared: {len(rows)} ({sum(r['class'] == 'clock' for r in rows)} clock, "
                   f"{sum(r['hold'] for r in rows)} on hold paths)\n")
        text.write("\n".join(report) + "\n")


# ===========================================================================
# Hold paths
# ===========================================================================
def read_paths(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path}: no path")
    return {row["endpoint"]: row for row in rows}


def compare_paths(args):
    flow, signoff = read_paths(args.flow), read_paths(args.signoff)
    report = ["| Endpoint | Slack flow | Slack sign-off | Launch clock | Capture clock | Skew change | Data delay | CRPR |",
              "|---|---|---|---|---|---|---|---|"]
    totals = collections.defaultdict(list)
    left_out = collections.Counter()
    ends = set(flow) | set(signoff)
    for end in ends:
        if end not in flow or end not in signoff:
            left_out["in one view only"] += 1
        elif "unconstrained" in (flow[end]["start_net"], signoff[end]["start_net"]):
            left_out["unconstrained for hold"] += 1
        elif not flow[end]["launch_clock"] or not signoff[end]["launch_clock"]:
            left_out["launched from a port"] += 1
    ends = sorted((e for e in ends if e in flow and e in signoff and flow[e]["launch_clock"] and signoff[e]["launch_clock"]
                   and flow[e]["start_net"] != "unconstrained" and signoff[e]["start_net"] != "unconstrained"),
                  key=lambda e: float(signoff[e]["slack"]))
    for end in ends:
        a, b = flow[end], signoff[end]
        change = {key: float(b[key]) - float(a[key]) for key in ("slack", "launch_clock", "data_delay", "capture_clock", "crpr")}
        change["skew"] = change["capture_clock"] - change["launch_clock"]
        for key, value in change.items():
            totals[key].append(value)
        if len(report) < 2 + args.rows:
            report.append(f"| {end} | {float(a['slack']):.3f} | {float(b['slack']):.3f} | {change['launch_clock']:+.3f} | "
                          f"{change['capture_clock']:+.3f} | {change['skew']:+.3f} | {change['data_delay']:+.3f} | "
                          f"{change['crpr']:+.3f} |")
    report.append("")
    report.append("Endpoints left out: " + (", ".join(f"{count} {reason}" for reason, count in sorted(left_out.items())) or "none"))
    report.append("")
    report.append("Change from the flow's estimate to sign-off over all endpoints with a launching register (ns)\n")
    report.append("| Term | Count | 10th | Median | 90th | Mean |")
    report.append("|---|---|---|---|---|---|")
    for key in ("slack", "launch_clock", "capture_clock", "skew", "data_delay", "crpr"):
        q = quantiles(totals[key])
        report.append(f"| {key} | {q[0]} | {q[1]:+.3f} | {q[2]:+.3f} | {q[3]:+.3f} | {statistics.mean(totals[key]):+.3f} |")

    slacks = {}
    for label, path in (("flow", args.flow_slacks), ("signoff", args.signoff_slacks)):
        with open(path) as table:
            slacks[label] = {row["endpoint"]: float(row["slack"]) for row in csv.DictReader(table, delimiter="\t")}
    common = set(slacks["flow"]) & set(slacks["signoff"])
    shift = [slacks["signoff"][e] - slacks["flow"][e] for e in common]
    q = quantiles(shift)
    gap = sorted(-value for value in shift)
    missed = [slacks["flow"][e] for e in common if slacks["signoff"][e] < 0]
    report.append(f"\nAll {q[0]} hold endpoints, sign-off slack minus flow slack: 10th {q[1]:+.3f}, median {q[2]:+.3f}, "
                  f"90th {q[3]:+.3f} ns; flow misses {sum(slacks['flow'][e] < 0 for e in common)}, "
                  f"sign-off misses {len(missed)}, "
                  f"flow worst {min(slacks['flow'][e] for e in common):+.3f}, "
                  f"sign-off worst {min(slacks['signoff'][e] for e in common):+.3f}")
    report.append(f"\nFlow slack minus sign-off slack: 99th percentile {gap[int(0.99 * (len(gap) - 1))]:.3f}, "
                  f"largest {gap[-1]:.3f} ns. Lowest flow slack on an endpoint that sign-off misses: "
                  + (f"{min(missed):+.3f} ns" if missed else "none missed"))

    arrivals = {}
    for label, path in (("flow", args.flow_arrivals), ("signoff", args.signoff_arrivals)):
        with open(path) as table:
            arrivals[label] = {row["pin"]: (float(row["early"]), float(row["late"]))
                               for row in csv.DictReader(table, delimiter="\t")}
    pins = set(arrivals["flow"]) & set(arrivals["signoff"])
    for index, edge in ((0, "early"), (1, "late")):
        change = [arrivals["signoff"][p][index] - arrivals["flow"][p][index] for p in pins]
        q = quantiles(change)
        flow_values = [arrivals["flow"][p][index] for p in pins]
        signoff_values = [arrivals["signoff"][p][index] for p in pins]
        report.append(f"\nClock arrival ({edge}) at {q[0]} register and macro clock pins: flow {min(flow_values):.3f} to "
                      f"{max(flow_values):.3f} ns, sign-off {min(signoff_values):.3f} to {max(signoff_values):.3f} ns; "
                      f"change 10th {q[1]:+.3f}, median {q[2]:+.3f}, 90th {q[3]:+.3f}, "
                      f"spread of the change {max(change) - min(change):.3f} ns")
    with open(args.out, "w") as text:
        text.write("\n".join(report) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Per-net RC and hold path comparison tables")
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets")
    nets.add_argument("--nets", required=True)
    nets.add_argument("--grt", required=True)
    nets.add_argument("--placement", required=True)
    nets.add_argument("--max", required=True)
    nets.add_argument("--min", required=True)
    nets.add_argument("--nom")
    nets.add_argument("--def", dest="def_file", required=True)
    nets.add_argument("--hold-paths", nargs="*", default=[])
    nets.add_argument("--platform", required=True)
    nets.add_argument("--out", required=True)
    paths = commands.add_parser("paths")
    for name in ("flow", "signoff", "flow-slacks", "signoff-slacks", "flow-arrivals", "signoff-arrivals", "out"):
        paths.add_argument("--" + name, required=True)
    paths.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()
    {"nets": compare_nets, "paths": compare_paths}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
