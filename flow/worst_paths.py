#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import sys

# usage: worst_paths.py RUN [--paths N] [--clock NAME]
# RUN holds report.json (with --detailed-timing-report) and placed.json or
# routed.json. Prints, for every clock, the N latest endpoints traced back to
# their launching register, with logic and routing split and the tile of each
# end, the source and sink units, and a wire demand map of the placement.


def fail(message):
    sys.exit(f"worst_paths.py: {message}")


SEQUENTIAL = ("TRELLIS_FF", "MULT18X18D", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "ALU54B", "DCCA",
              "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DELAYF", "TRELLIS_RAMW")


def load(run):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    netlist_path = next((os.path.join(run, name) for name in ("routed.json", "placed.json")
                         if os.path.isfile(os.path.join(run, name))), None)
    if netlist_path is None:
        fail(f"no routed.json or placed.json in {run}")
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        fail("report.json has no detailed_net_timings, run nextpnr with --detailed-timing-report")
    with open(netlist_path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{netlist_path} has {len(tops)} top modules")
    return report, tops[0]


def cell_table(top):
    cells = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        location = (int(match.group(1)), int(match.group(2))) if match else None
        parts = cell.get("attributes", {}).get("src", "").split("|")
        source = next((part for part in parts if part.startswith("rtl/")), "")
        source = re.sub(r":.*", "", source).replace("rtl/", "")
        cells[name] = (cell["type"], location, source)
    return cells


def unit_of(name, source):
    # the source file names the unit; the finger index comes from the name
    finger = re.search(r"g_finger\[(\d)\]", name)
    unit = source or "?"
    if finger and source in ("rake_finger.sv", ""):
        unit = f"rake_finger[{finger.group(1)}]"
    return unit


def clock_of(event):
    match = re.fullmatch(r"(posedge|negedge) \$glbnet\$(\S+)", event)
    return match.group(2) if match else event


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--paths", type=int, default=50)
    parser.add_argument("--clock", action="append", help="only these clocks")
    parser.add_argument("--block", type=int, default=8, help="tile block of the demand map")
    args = parser.parse_args()

    report, top = load(args.run)
    cells = cell_table(top)

    # delay model fitted to nextpnr's own critical paths: a wire costs
    # a + b (dx + dy), a cell its median logic, clock-to-output or setup step
    steps = collections.defaultdict(list)
    wires = []
    for path in report["critical_paths"]:
        for step in path["path"]:
            kind = cells.get(step["to"]["cell"], ("?",))[0]
            if step["type"] == "routing":
                a, b = step["from"].get("loc"), step["to"].get("loc")
                if a and b:
                    wires.append((abs(a[0] - b[0]) + abs(a[1] - b[1]), step["delay"]))
            else:
                steps[(step["type"], kind)].append(step["delay"])
    if len(wires) < 10:
        fail("the critical paths hold too few routing steps to fit a wire delay")
    count = len(wires)
    mean_d = sum(d for d, _ in wires) / count
    mean_t = sum(t for _, t in wires) / count
    spread = sum((d - mean_d) ** 2 for d, _ in wires)
    slope = sum((d - mean_d) * (t - mean_t) for d, t in wires) / spread if spread else 0.0
    base = mean_t - slope * mean_d
    median = {key: statistics.median(values) for key, values in steps.items()}

    def step_delay(step, kind, default):
        if (step, kind) in median:
            return median[(step, kind)]
        same = [value for (other, _), value in median.items() if other == step]
        return statistics.median(same) if same else default

    lut_delay = step_delay("logic", "TRELLIS_COMB", 0.2)
    print(f"# wire model {base:.3f} + {slope:.4f} (dx + dy) ns from {count} routed steps, cell {lut_delay:.3f} ns")

    # netlist graph
    bits = {}
    for name, cell in top["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    bits[bit] = (name, port)
    clock_ports = {"TRELLIS_FF": ("CLK",), "MULT18X18D": ("CLK0",), "DP16KD": ("CLKA", "CLKB"),
                   "TRELLIS_COMB": ("WCK",), "IOLOGIC": ("CLK", "SCLK"), "SIOLOGIC": ("CLK",)}
    net_names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            net_names.setdefault(bit, name)

    def clock_of_cell(name):
        cell = top["cells"][name]
        for port in clock_ports.get(cell["type"], ()):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    return re.sub(r"^\$glbnet\$", "", net_names.get(bit, "?"))
        return None

    def is_write_port(kind, port):
        return kind == "TRELLIS_COMB" and re.match(r"WAD|WD|WRE|WCK", port)

    def is_start(kind):
        return kind in ("TRELLIS_FF", "MULT18X18D", "DP16KD", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO",
                        "EHXPLLL", "DCCA", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF")

    arrival = {}
    parent = {}
    sys.setrecursionlimit(100000)

    def output_arrival(name):
        if name in arrival:
            return arrival[name]
        kind, location, _ = cells[name]
        if is_start(kind):
            arrival[name] = step_delay("clk-to-q", kind, 0.4)
            parent[name] = None
            return arrival[name]
        arrival[name] = 0.0
        worst, worst_input = 0.0, None
        cell = top["cells"][name]
        for port, direction in cell["port_directions"].items():
            if direction != "input" or is_write_port(kind, port):
                continue
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in bits:
                    continue
                source = bits[bit][0]
                if port == "FCI":
                    value = output_arrival(source) + 0.05
                else:
                    value = output_arrival(source) + wire_delay(source, name)
                if value > worst:
                    worst, worst_input = value, source
        arrival[name] = worst + (0.05 if worst_input and top["cells"][name]["type"] == "TRELLIS_COMB"
                                 and bits_port(name, worst_input) == "FCI" else lut_delay)
        parent[name] = worst_input
        return arrival[name]

    def bits_port(name, source):
        cell = top["cells"][name]
        for port, connection in cell["connections"].items():
            for bit in connection:
                if isinstance(bit, int) and bits.get(bit, (None,))[0] == source:
                    return port
        return None

    def wire_delay(source, sink):
        a, b = cells[source][1], cells[sink][1]
        if not a or not b:
            return base
        return base + slope * (abs(a[0] - b[0]) + abs(a[1] - b[1]))

    endpoints = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        kind = cell["type"]
        write_cell = kind == "TRELLIS_COMB" and any(cell["connections"].get(p) for p in ("WCK",))
        if not (kind in clock_ports and kind != "TRELLIS_COMB") and not write_cell:
            continue
        clock = clock_of_cell(name)
        if clock is None:
            continue
        setup = step_delay("setup", kind, 0.0)
        for port, direction in cell["port_directions"].items():
            if direction != "input" or port in clock_ports.get(kind, ()):
                continue
            if kind == "TRELLIS_COMB" and not is_write_port(kind, port):
                continue
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in bits:
                    continue
                source = bits[bit][0]
                value = output_arrival(source) + wire_delay(source, name) + setup
                endpoints[clock].append((value, name, port, source))

    def walk(source):
        chain = [source]
        while parent.get(chain[-1]):
            chain.append(parent[chain[-1]])
        return chain[::-1]

    print(f"# {args.run}")
    print("| clock | nextpnr estimate MHz | constraint MHz |")
    print("|---|---|---|")
    fmax = report.get("fmax", {})
    if not fmax:
        fail("report.json has no fmax section")
    for name, value in sorted(fmax.items()):
        print(f"| {clock_of('posedge ' + name)} | {value['achieved']:.2f} | {value['constraint']} |")

    for clock in sorted(endpoints):
        if args.clock and clock not in args.clock:
            continue
        rows = sorted(endpoints[clock], reverse=True)
        taken, names = [], set()
        for row in rows:
            chain = walk(row[3])
            if clock_of_cell(chain[0]) != clock or row[1] in names:
                continue
            names.add(row[1])
            taken.append((row, chain))
            if len(taken) == args.paths:
                break
        if not taken:
            continue
        print(f"\n## {clock}: {len(taken)} latest endpoints of paths launched on the same clock\n")
        print("| arrival ns | logic ns | routing ns | levels | source unit | source tile | sink unit, port | sink tile | path span | sink cell |")
        print("|---|---|---|---|---|---|---|---|---|---|")
        pairs = collections.Counter()
        spans = []
        for (value, name, port, source), chain in taken:
            levels = len(chain) - 1
            start = chain[0]
            logic = step_delay("clk-to-q", cells[start][0], 0.4) + lut_delay * levels \
                + step_delay("setup", cells[name][0], 0.0)
            routing = value - logic
            span = 0
            for a, b in zip(chain, chain[1:] + [name]):
                la, lb = cells[a][1], cells[b][1]
                if la and lb:
                    span += abs(la[0] - lb[0]) + abs(la[1] - lb[1])
            spans.append(span)
            pair = (unit_of(start, cells[start][2]), unit_of(name, cells[name][2]))
            pairs[pair] += 1
            print(f"| {value:.2f} | {logic:.2f} | {routing:.2f} | {levels} | {pair[0]} | {cells[start][1]} | "
                  f"{pair[1]} {port} | {cells[name][1]} | {span} | {name[:56]} |")
        print(f"\n{clock}: source to sink units among these endpoints (median path span {statistics.median(spans)} tiles)")
        for (source_unit, sink_unit), count in pairs.most_common():
            print(f"  {count:3d}  {source_unit} -> {sink_unit}")

    # wire demand: each net spreads its half perimeter evenly over its box
    block = args.block
    demand = collections.Counter()
    contributors = collections.defaultdict(collections.Counter)
    for net in report["detailed_net_timings"]:
        if "$glbnet$" in net["net"]:
            continue
        points = [cells.get(net["driver"], (None, None))[1]]
        points += [cells.get(end["cell"], (None, None))[1] for end in net["endpoints"]]
        points = [p for p in points if p]
        if len(points) < 2:
            continue
        x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
        y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
        length = (x1 - x0) + (y1 - y0)
        if length == 0:
            continue
        area = (x1 - x0 + 1) * (y1 - y0 + 1)
        source_file = cells.get(net["driver"], ("?", None, ""))[2]
        unit = unit_of(net["driver"], source_file)
        for bx in range(x0 // block, x1 // block + 1):
            for by in range(y0 // block, y1 // block + 1):
                overlap = (min(x1, bx * block + block - 1) - max(x0, bx * block) + 1) * \
                          (min(y1, by * block + block - 1) - max(y0, by * block) + 1)
                share = length * overlap / area
                demand[(bx, by)] += share
                contributors[(bx, by)][unit] += share
    print(f"\n## wire demand by {block} x {block} tile block (half perimeter spread over each net's box)\n")
    print("| block x | block y | demand | largest contributors |")
    print("|---|---|---|---|")
    for (bx, by), value in demand.most_common(12):
        top_units = ", ".join(f"{unit} {share:.0f}" for unit, share in contributors[(bx, by)].most_common(4))
        print(f"| {bx * block}-{bx * block + block - 1} | {by * block}-{by * block + block - 1} | {value:.0f} | {top_units} |")


if __name__ == "__main__":
    main()
