#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import sys
import threading

# usage: worst_paths.py RUN [--paths N] [--clock NAME]
# RUN holds report.json (with --detailed-timing-report) and placed.json or
# routed.json. Prints, for every clock, the N latest endpoints traced back to
# their launching register, with logic and routing split and the tile of each
# end, the source and sink units, and a wire demand map of the placement.


# ECP5 speed grade 8 figures seen in routed reports, used when a placement-only
# report carries no critical path
# report carries no critical path; the wire line is the fit to the routed run
# without a floorplan of the fifth run record
CLOCK_TO_OUTPUT = 0.395
RAM_CLOCK_TO_OUTPUT = 4.263
LUT_DELAY = 0.18
WIRE_BASE = 0.745
WIRE_SLOPE = 0.0519
# nextpnr-ecp5 estimates a wire of dx, dy tiles as (3 + both distances beyond
# 5 + twice those within 5) units, of 76 ps at speed grade 8
PLACER_UNIT = 0.076
# an unregistered MULT18X18D, assumed
MULTIPLY_DELAY = 3.0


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
    if "detailed_net_timings" not in report or "critical_paths" not in report:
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


CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path):
    # nextpnr writes the placer's or router's delay of every arc, so the
    # timing below is its own and not a model
    wires, arcs, launch, setup = [], [], [], {}
    instance = None
    pattern_value = r"\((-?\d+):(-?\d+):(-?\d+)\)"
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE"):
                instance = unescape(line[len("(INSTANCE"):-1].strip())
            elif line.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + pattern_value, line)
                if not match:
                    fail(f"unparsed line in {path}: {line[:100]}")
                source, sink = unescape(match.group(1)), unescape(match.group(2))
                wires.append((source.rsplit("/", 1), sink.rsplit("/", 1), int(match.group(5)) / 1000))
            elif line.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH (\(posedge \S+\)|\(negedge \S+\)|\S+) (\S+) " + pattern_value, line)
                if not match:
                    fail(f"unparsed line in {path}: {line[:100]}")
                source = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", match.group(1))
                delay = int(match.group(5)) / 1000
                if source in CLOCK_PINS:
                    launch.append((instance, match.group(2), delay))
                else:
                    arcs.append((instance, source, match.group(2), delay))
            elif line.startswith("(SETUPHOLD") or line.startswith("(SETUP "):
                match = re.match(r"\(SETUP(?:HOLD)? \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) " + pattern_value, line)
                if not match:
                    fail(f"unparsed line in {path}: {line[:100]}")
                key = (instance, match.group(1))
                setup[key] = max(setup.get(key, 0.0), int(match.group(5)) / 1000)
    if not wires or not launch:
        fail(f"{path} holds no interconnect or no clocked arc")
    return wires, arcs, launch, setup


def sdf_paths(sdf, top, cells, clock_name):
    wires, arcs, launch, setup = sdf
    driver_of = {}
    for (source, sink, delay) in wires:
        driver_of[tuple(sink)] = (tuple(source), delay)
    inputs_of = collections.defaultdict(list)
    for instance, source, sink, delay in arcs:
        inputs_of[(instance, sink)].append((source, delay))
    launched = {}
    for instance, pin, delay in launch:
        launched[(instance, pin)] = max(launched.get((instance, pin), 0.0), delay)

    arrival, parent, origin = {}, {}, {}

    def output(pin):
        # latest arrival at a cell output pin, the launching cell kept
        if pin in arrival:
            return arrival[pin]
        arrival[pin] = 0.0
        best, best_from, best_origin = launched.get(pin, -1.0), None, pin[0]
        for source, delay in inputs_of.get(pin, ()):
            value = input_pin((pin[0], source))
            if value is not None and value + delay > best:
                best, best_from, best_origin = value + delay, (pin[0], source), origin.get((pin[0], source))
        if best < 0:
            arrival[pin] = None
            return None
        arrival[pin], parent[pin], origin[pin] = best, best_from, best_origin
        return best

    def input_pin(pin):
        if pin in arrival:
            return arrival[pin]
        if pin not in driver_of:
            arrival[pin] = None
            return None
        source, delay = driver_of[pin]
        value = output(source)
        arrival[pin] = None if value is None else value + delay
        parent[pin] = source
        origin[pin] = origin.get(source)
        return arrival[pin]

    endpoints = collections.defaultdict(list)
    for (instance, pin), time in setup.items():
        if instance not in top["cells"]:
            continue
        value = input_pin((instance, pin))
        if value is None:
            continue
        source = origin.get((instance, pin))
        capture, start = clock_name(instance), clock_name(source) if source else None
        endpoints[capture].append((value + time, instance, pin, source, start))

    def chain(pin):
        steps = [pin]
        while parent.get(steps[-1]) is not None:
            steps.append(parent[steps[-1]])
        return steps[::-1]

    return endpoints, chain, arrival


def report_sdf(sdf_file, top, cells, paths, only):
    net_names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            net_names.setdefault(bit, name)
    clock_ports = ("CLK", "CLKA", "CLK0", "WCK", "CLKB")

    def clock_name(instance):
        cell = top["cells"].get(instance)
        if cell is None:
            return None
        for port in clock_ports:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    return re.sub(r"^\$glbnet\$", "", net_names.get(bit, "?"))
        return None

    endpoints, chain, arrival = sdf_paths(read_sdf(sdf_file), top, cells, clock_name)
    print(f"# delays from {sdf_file}")
    crossings = {}
    for clock in sorted(c for c in endpoints if c):
        if only and clock not in only:
            continue
        rows = sorted(endpoints[clock], key=lambda row: -row[0])
        taken, names = [], set()
        for row in rows:
            value, instance, pin, source, start = row
            if start != clock:
                if start is not None and value > crossings.get((start, clock), (0.0,))[0]:
                    crossings[(start, clock)] = (value, source, instance, pin)
                continue
            if instance in names:
                continue
            names.add(instance)
            taken.append(row)
            if len(taken) == paths:
                break
        if not taken:
            continue
        print(f"\n## {clock}: {len(taken)} latest endpoints of paths launched on the same clock\n")
        print("| arrival ns | logic ns | routing ns | levels | source unit | source tile | sink unit, port | sink tile | path span | sink cell |")
        print("|---|---|---|---|---|---|---|---|---|---|")
        pairs = collections.Counter()
        spans = []
        for value, instance, pin, source, start in taken:
            steps = chain((instance, pin))
            logic = routing = 0.0
            levels = 0
            span = 0
            previous = None
            for step in steps:
                time = arrival[step]
                if previous is None:
                    logic += time
                elif previous[0] == step[0]:
                    logic += time - arrival[previous]
                    levels += 1
                else:
                    routing += time - arrival[previous]
                    a, b = cells.get(previous[0], (None, None))[1], cells.get(step[0], (None, None))[1]
                    if a and b:
                        span += abs(a[0] - b[0]) + abs(a[1] - b[1])
                previous = step
            logic += value - arrival[(instance, pin)]
            spans.append(span)
            pair = (unit_of(source, cells.get(source, ("", None, ""))[2]), unit_of(instance, cells.get(instance, ("", None, ""))[2]))
            pairs[pair] += 1
            print(f"| {value:.2f} | {logic:.2f} | {routing:.2f} | {levels} | {pair[0]} | {cells.get(source, ('', None))[1]} | "
                  f"{pair[1]} {pin} | {cells.get(instance, ('', None))[1]} | {span} | {instance[:56]} |")
        print(f"\n{clock}: source to sink units among these endpoints (median path span {statistics.median(spans)} tiles)")
        for (source_unit, sink_unit), count in pairs.most_common():
            print(f"  {count:3d}  {source_unit} -> {sink_unit}")
        value, instance, pin, source, start = taken[0]
        print(f"\n{clock}: latest path, pin by pin\n")
        print("| arrival ns | tile | cell, pin |")
        print("|---|---|---|")
        for step in chain((instance, pin)):
            print(f"| {arrival[step]:.2f} | {cells.get(step[0], ('', None))[1]} | {step[0][:70]} {step[1]} |")
    print("\n## latest arrival between clocks\n")
    print("| from | to | arrival ns | source | sink |")
    print("|---|---|---|---|---|")
    for (start, clock), (value, source, instance, pin) in sorted(crossings.items()):
        print(f"| {start} | {clock} | {value:.2f} | {source[:50]} {cells.get(source, ('', None))[1]} | "
              f"{instance[:50]} {pin} {cells.get(instance, ('', None))[1]} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--paths", type=int, default=50)
    parser.add_argument("--clock", action="append", help="only these clocks")
    parser.add_argument("--block", type=int, default=8, help="tile block of the demand map")
    args = parser.parse_args()

    report, top = load(args.run)
    cells = cell_table(top)
    sdf_file = next((os.path.join(args.run, name) for name in ("routed.sdf", "placed.sdf")
                     if os.path.isfile(os.path.join(args.run, name))), None)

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
    placed_only = len(wires) < 10
    if placed_only:
        # a placement-only report has neither critical paths nor net timings
        wires = [(0, WIRE_BASE), (100, WIRE_BASE + 100 * WIRE_SLOPE)]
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

    lut_delay = step_delay("logic", "TRELLIS_COMB", LUT_DELAY)
    if placed_only:
        print(f"# wire model of the placer, {PLACER_UNIT} ns per unit, cell {lut_delay:.3f} ns")
    else:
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

    # a multiplier without input and output registers is a path through
    registered = {name for name, cell in top["cells"].items() if cell["type"] == "MULT18X18D"
                  and (cell["parameters"].get("REG_INPUTA_CLK", "NONE") != "NONE"
                       or cell["parameters"].get("REG_OUTPUT_CLK", "NONE") != "NONE")}

    def is_start(kind, name=None):
        if kind == "MULT18X18D":
            return name in registered
        return kind in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO",
                        "EHXPLLL", "DCCA", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF")

    arrival = {}
    parent = {}

    def output_arrival(name):
        if name in arrival:
            return arrival[name]
        kind, location, _ = cells[name]
        if is_start(kind, name):
            arrival[name] = step_delay("clk-to-q", kind, RAM_CLOCK_TO_OUTPUT if kind == "DP16KD" else CLOCK_TO_OUTPUT)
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
        if kind == "MULT18X18D":
            own = MULTIPLY_DELAY
        elif worst_input and kind == "TRELLIS_COMB" and bits_port(name, worst_input) == "FCI":
            own = 0.05
        else:
            own = lut_delay
        arrival[name] = worst + own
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
        dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
        if placed_only:
            # the placer's own estimate for the device and speed grade
            return PLACER_UNIT * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))
        return base + slope * (dx + dy)

    endpoints = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        kind = cell["type"]
        write_cell = kind == "TRELLIS_COMB" and any(cell["connections"].get(p) for p in ("WCK",))
        if not (kind in clock_ports and kind != "TRELLIS_COMB") and not write_cell:
            continue
        if kind == "MULT18X18D" and name not in registered:
            continue
        clock = clock_of_cell(name)
        if clock is None:
            continue
        setup = step_delay("setup", kind, 0.0)
        # a block RAM port on the inverted clock leaves half a period; such
        # endpoints are ranked and printed at twice their arrival
        inverted = {letter for letter in "AB" if kind == "DP16KD"
                    and str(cell["parameters"].get(f"CLK{letter}MUX", "")).strip() == "INV"}
        for port, direction in cell["port_directions"].items():
            if direction != "input" or port in clock_ports.get(kind, ()):
                continue
            if kind == "TRELLIS_COMB" and not is_write_port(kind, port):
                continue
            half = kind == "DP16KD" and re.sub(r"\d+$", "", port)[-1:] in inverted
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in bits:
                    continue
                source = bits[bit][0]
                value = output_arrival(source) + wire_delay(source, name) + setup
                endpoints[clock].append((2 * value if half else value, name, port + (" (half period)" if half else ""), source))

    def walk(source):
        chain = [source]
        while parent.get(chain[-1]):
            chain.append(parent[chain[-1]])
        return chain[::-1]

    print(f"# {args.run}")
    print("| clock | nextpnr estimate MHz | constraint MHz |")
    print("|---|---|---|")
    fmax = {clock_of("posedge " + name): (value["achieved"], value["constraint"])
            for name, value in report.get("fmax", {}).items()}
    if not fmax:
        # a placement-only run reports its estimates in the log alone
        for log in ("place.log", "pnr.log"):
            path = os.path.join(args.run, log)
            if os.path.isfile(path):
                for line in open(path):
                    match = re.search(r"Max frequency for clock +'(\S+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz", line)
                    if match:
                        fmax[clock_of("posedge " + match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not fmax:
        fail("neither report.json nor the log gives a clock estimate")
    for name, (achieved, constraint) in sorted(fmax.items()):
        print(f"| {name} | {achieved:.2f} | {constraint:g} |")

    if sdf_file:
        report_sdf(sdf_file, top, cells, args.paths, args.clock)
        endpoints = {}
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
            logic = output_arrival(start) + lut_delay * levels \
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
    members = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        location = cells[name][1]
        if not location:
            continue
        for port, connection in cell["connections"].items():
            for bit in connection:
                if isinstance(bit, int):
                    members[bit].append((name, location))
    global_bits = {bit for name, net in top["netnames"].items() if name.startswith("$glbnet$") for bit in net["bits"]}
    for bit, points in members.items():
        if bit in global_bits or len(points) < 2:
            continue
        x0, x1 = min(p[1][0] for p in points), max(p[1][0] for p in points)
        y0, y1 = min(p[1][1] for p in points), max(p[1][1] for p in points)
        length = (x1 - x0) + (y1 - y0)
        if length == 0:
            continue
        area = (x1 - x0 + 1) * (y1 - y0 + 1)
        driver = bits.get(bit, (points[0][0],))[0]
        unit = unit_of(driver, cells[driver][2])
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
    # the path walk recurses along every chain of logic
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
