#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"pnr_report.py: {message}")


def clock_of(event):
    if event == "<async>":
        return event
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        fail(f"clock event '{event}' could not be parsed")
    return match.group(2)


def unit_of(cell):
    # a cell name carries the instance path of the net that named it
    return cell.rsplit(".", 1)[0] if "." in cell else "(top)"


# fabric clocks with timed paths, at the frequencies of the clock chapter's table
FABRIC_CLOCKS = ("sclk_a", "sclk_b", "core_clk", "eth_clk", "reg_clk")

# edge clock control pins driven from reg_clk, with the cell that carries each after packing
CONTROL_PINS = (("ECLKSYNCB STOP", "ECLKSYNCB", "STOP"), ("CLKDIVF RST", "CLKDIVF", "RST"), ("IDDRX2F RST", "IOLOGIC", "LSR"))
CONTROL_BOUND = 20.0

DEFAULT_CHAPTER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "clocks_resets.rst")


def chapter_frequencies(path):
    # rows of the list-table under the Clocks heading: clock name, then frequency
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nClocks\n------\n")
    if start < 0:
        fail(f"{path} has no Clocks section")
    section = text[start:text.find("\n------\n", start + 16)]
    frequencies = {}
    for row in re.split(r"\n   \* - ", section)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        match = re.match(r"([0-9.]+) MHz", cells[1]) if len(cells) > 1 else None
        if cells[0] != "Clock" and match:
            frequencies[cells[0]] = float(match.group(1))
    missing = [clock for clock in FABRIC_CLOCKS if clock not in frequencies]
    if missing:
        fail(f"the clock table of {path} gives no frequency for {', '.join(missing)}")
    return frequencies


def control_sinks(path):
    # every edge clock control pin of the routed netlist, with the driver of its net
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, one expected")
    cells = next(iter(modules.values()))["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, port)
    sinks = []
    for label, kind, port in CONTROL_PINS:
        for name, cell in sorted(cells.items()):
            if cell["type"] != kind:
                continue
            # an IOLOGIC holds an IDDRX2F only in IDDRXN mode with x2 gearing
            if kind == "IOLOGIC" and (cell["parameters"].get("MODE") != "IDDRXN"
                                      or cell["parameters"].get("IDDRXN.MODE") != "IDDRX2"):
                continue
            bits = cell["connections"].get(port, [])
            if len(bits) != 1:
                fail(f"{kind} {name} has no single {port} connection in {path}")
            sinks.append((label, name, port, drivers.get(bits[0], (str(bits[0]), ""))))
    return sinks


def split_delay(path):
    logic = routing = 0.0
    for step in path:
        if step["type"] == "routing":
            routing += step["delay"]
        elif step["type"] in ("source", "clk-to-q", "logic", "setup"):
            logic += step["delay"]
        else:
            fail(f"unknown path step type {step['type']}")
    return logic, routing


def check_run(run, chapter, late_units):
    """Summary lines and the list of unmet checks of one routed run."""
    paths = {name: os.path.join(run, name) for name in ("report.json", "pnr.log", "exit_code", "routed.json")}
    for name, path in paths.items():
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(paths["report.json"]) as handle:
        report = json.load(handle)
    with open(paths["pnr.log"]) as handle:
        log = handle.read()
    exit_code = open(paths["exit_code"]).read().strip()
    if not re.fullmatch(r"-?[0-9]+", exit_code):
        fail(f"{paths['exit_code']} holds '{exit_code}', not an exit status")
    frequencies = chapter_frequencies(chapter)
    problems = []
    if exit_code != "0":
        problems.append(f"nextpnr exit status {exit_code}")

    for section in ("fmax", "utilization", "critical_paths", "detailed_net_timings"):
        if not report.get(section):
            fail(f"report.json has no {section} section")

    # Only the timing report after routing counts. nextpnr prints its hold
    # section there only when it finds a violation, so the routed report must
    # be present before a missing hold section can be read as zero.
    routed = log.rfind("Routing complete.")
    if routed < 0:
        fail("pnr.log has no completed routing")
    final = log[routed:]
    if "Max frequency for clock" not in final:
        fail("pnr.log has no timing report after routing")

    fmax_lines = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", final)
    if len(fmax_lines) != len(report["fmax"]):
        fail(f"{len(fmax_lines)} clocks in the routed log, {len(report['fmax'])} in report.json")

    lines = [f"nextpnr exit code {exit_code}", "",
             "| Clock | Achieved MHz | Constraint MHz | Derived MHz | Clock chapter MHz | Result |", "|---|---|---|---|---|---|"]
    periods = {}

    # Each fabric clock must carry the constraint that nextpnr derived for it,
    # at the frequency of the clock chapter. A clock whose derivation is lost
    # is timed at nextpnr's default and would widen every crossing bound.
    derived = {}
    for value, net in re.findall(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", log[:routed]):
        derived.setdefault(net, float(value))
    for net in re.findall(r"Overriding derived constraint of [0-9.]+ MHz on net (\S+) with", log[:routed]):
        if net in FABRIC_CLOCKS:
            problems.append(f"{net}: the derived constraint was overridden")
    timed = {}
    for clock, figures in report["fmax"].items():
        timed[clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock] = (clock, figures)
    for name in sorted(set(timed) | set(FABRIC_CLOCKS)):
        clock, figures = timed.get(name, (name, None))
        expected = frequencies.get(name) if name in FABRIC_CLOCKS else None
        found = derived.get(name)
        if figures is None:
            problems.append(f"{name}: no timed path in report.json")
            lines.append(f"| {name} | | | {found or 'none'} | {expected} | NO PATHS |")
            continue
        achieved, constraint = figures["achieved"], figures["constraint"]
        periods[clock] = 1000.0 / constraint
        result = "met" if achieved >= constraint else "MISSED"
        if achieved < constraint:
            problems.append(f"{name}: {achieved:.2f} MHz achieved, {constraint:.2f} MHz required")
        if expected is None:
            result = "NOT IN CHAPTER"
            problems.append(f"{clock}: a timed clock that is not a fabric clock of the clock chapter")
        else:
            if found is None:
                result = "NOT DERIVED"
                problems.append(f"{name}: no derived constraint in pnr.log")
            elif abs(found - expected) > 0.05:
                result = "WRONG CONSTRAINT"
                problems.append(f"{name}: derived at {found:.2f} MHz, the clock chapter gives {expected:.2f} MHz")
            if abs(constraint - expected) > 0.05:
                result = "WRONG CONSTRAINT"
                problems.append(f"{name}: timed at {constraint:.2f} MHz, the clock chapter gives {expected:.2f} MHz")
        lines.append(f"| {name} | {achieved:.2f} | {constraint:.2f} | {found if found is not None else 'none'} | "
                     f"{expected if expected is not None else 'none'} | {result} |")

    hold = re.findall(r"(\d+) Hold/min time violations", final)
    if "Hold/min time violation" in final and not hold:
        fail("hold section in pnr.log could not be parsed")
    hold_count = sum(int(count) for count in hold)
    lines += ["", f"Hold violations after routing: {hold_count}"]
    if hold_count:
        problems.append(f"{hold_count} hold violations after routing")

    # worst path of every clock and of every ordered pair of clocks
    worst = {}
    for entry in report["critical_paths"]:
        source, destination = clock_of(entry["from"]), clock_of(entry["to"])
        if not entry["path"]:
            fail(f"empty critical path {source} -> {destination}")
        logic, routing = split_delay(entry["path"])
        start, end = entry["path"][0]["from"], entry["path"][-1]["to"]
        key = (source, destination)
        if key not in worst or logic + routing > sum(worst[key][:2]):
            worst[key] = (logic, routing, start, end)

    lines += ["", "| Clock | Delay ns | Logic ns | Routing ns | Source | Sink |", "|---|---|---|---|---|---|"]
    for (source, destination), (logic, routing, start, end) in sorted(worst.items()):
        if source == destination:
            lines.append(f"| {source} | {logic + routing:.2f} | {logic:.2f} | {routing:.2f} | "
                         f"{start['cell']} ({start['loc'][0]},{start['loc'][1]}) | {end['cell']} ({end['loc'][0]},{end['loc'][1]}) |")

    # the bound on a crossing is the shorter of the two periods
    lines += ["", "| From | To | Delay ns | Bound ns | Source unit | Sink unit | Result |", "|---|---|---|---|---|---|---|"]
    crossings = 0
    for (source, destination), (logic, routing, start, end) in sorted(worst.items()):
        if source == destination or "<async>" in (source, destination):
            continue
        crossings += 1
        if source not in periods or destination not in periods:
            fail(f"crossing {source} -> {destination} names a clock without a constraint")
        bound = min(periods[source], periods[destination])
        delay = logic + routing
        passed = delay <= bound
        if not passed:
            problems.append(f"crossing {source} -> {destination}: {delay:.2f} ns against {bound:.1f} ns")
        lines.append(f"| {source} | {destination} | {delay:.2f} | {bound:.1f} | {unit_of(start['cell'])} | "
                     f"{unit_of(end['cell'])} | {'met' if passed else 'MISSED'} |")
    if not crossings:
        lines.append("| none reported | | | | | | |")

    # Ports have no clock in the constraint file. Their worst paths are listed without a bound.
    lines += ["", "| From | To | Delay ns | Source | Sink |", "|---|---|---|---|---|"]
    for (source, destination), (logic, routing, start, end) in sorted(worst.items()):
        if "<async>" in (source, destination):
            lines.append(f"| {source} | {destination} | {logic + routing:.2f} | {start['cell']} | {end['cell']} |")

    # Every edge clock control pin is bounded at two reg_clk cycles. nextpnr
    # times ECLKSYNCB STOP and CLKDIVF RST as paths to <async>, and the RST of
    # an IDDRX2F, which becomes the LSR of its IOLOGIC, as a path into the
    # sclk of that IOLOGIC. Each pin is found in the routed netlist, so a pin
    # that the timing report leaves out fails.
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            arrivals[(end["cell"], end["port"])] = (net["driver"], net["event"], end["event"], end["delay"][1])
    lines += ["", "| Pin | Cell | Driver | Launch | Capture | Arrival ns | Bound ns | Result |", "|---|---|---|---|---|---|---|---|"]
    sinks = control_sinks(os.path.join(run, "routed.json"))
    counts = {label: 0 for label, _, _ in CONTROL_PINS}
    for label, cell, port, (driver, _) in sinks:
        counts[label] += 1
        if (cell, port) not in arrivals:
            problems.append(f"{label} of {cell}: not in the timing report")
            lines.append(f"| {label} | {cell} | {driver} | | | | {CONTROL_BOUND:.1f} | NOT TIMED |")
            continue
        source, launch, capture, arrival = arrivals[(cell, port)]
        result = "met"
        if clock_of(launch) != "$glbnet$reg_clk":
            result = "NOT FROM reg_clk"
            problems.append(f"{label} of {cell}: launched by {launch}, reg_clk expected")
        elif arrival > CONTROL_BOUND:
            result = "MISSED"
            problems.append(f"{label} of {cell}: {arrival:.2f} ns against {CONTROL_BOUND:.1f} ns")
        lines.append(f"| {label} | {cell} | {source} | {launch} | {capture} | {arrival:.2f} | {CONTROL_BOUND:.1f} | {result} |")
    for label, count in counts.items():
        if not count:
            problems.append(f"no {label} pin in routed.json")

    # endpoints that arrive later than their clock period, by unit
    late = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            clock = clock_of(end["event"])
            arrival = end["delay"][1]
            if clock in periods and arrival > periods[clock]:
                entry = late.setdefault((clock, unit_of(end["cell"])), [0, 0.0, ""])
                entry[0] += 1
                if arrival > entry[1]:
                    entry[1], entry[2] = arrival, unit_of(net["driver"])
    lines += ["", "| Clock | Sink unit | Late endpoints | Worst arrival ns | Driver unit |", "|---|---|---|---|---|"]
    for (clock, unit), (count, arrival, driver) in sorted(late.items(), key=lambda item: -item[1][1])[:late_units]:
        lines.append(f"| {clock} | {unit} | {count} | {arrival:.2f} | {driver} |")
    if not late:
        lines.append("| none | | | | |")

    lines += ["", "| Resource | Used | Available |", "|---|---|---|"]
    for kind, figures in sorted(report["utilization"].items()):
        if figures["used"]:
            lines.append(f"| {kind} | {figures['used']} | {figures['available']} |")

    lines += [""] + ([f"Unmet: {problem}" for problem in problems] or ["Every clock, hold, crossing, control pin and constraint check is met."])
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="folders with report.json, pnr.log, exit_code and routed.json")
    parser.add_argument("--strict", action="store_true", help="fail unless every check of the run is met")
    parser.add_argument("--release", action="store_true",
                        help="the first run is the committed seed; fail unless it and at least one other meet every check")
    parser.add_argument("--chapter", default=DEFAULT_CHAPTER, help="the clock chapter, for the clock frequencies")
    parser.add_argument("--late-units", type=int, default=25, help="rows of the late endpoint table")
    args = parser.parse_args()
    if not args.release and len(args.runs) != 1:
        fail("one run folder expected without --release")
    if len({os.path.realpath(run) for run in args.runs}) != len(args.runs):
        fail("a run folder is given twice")

    results = []
    for run in args.runs:
        lines, problems = check_run(run, args.chapter, args.late_units)
        summary = "\n".join(lines) + "\n"
        with open(os.path.join(run, "summary.md"), "w") as handle:
            handle.write(summary)
        if not args.release:
            print(summary)
        results.append((run, problems))

    if args.release:
        # all four seeds are reported, and the committed seed and one other must meet every check
        print("| Run | Result | First unmet check |\n|---|---|---|")
        for index, (run, problems) in enumerate(results):
            label = f"{run} (committed)" if index == 0 else run
            print(f"| {label} | {'met' if not problems else f'{len(problems)} unmet'} | {problems[0] if problems else ''} |")
        if len(results) < 4:
            fail(f"{len(results)} runs given, the committed seed and three others needed")
        if results[0][1]:
            fail(f"the committed seed {results[0][0]} does not meet every check")
        if all(problems for _, problems in results[1:]):
            fail("no seed other than the committed one meets every check")
        print("pnr_report.py: the committed seed and "
              f"{sum(1 for _, problems in results[1:] if not problems)} of {len(results) - 1} others meet every check")
    elif args.strict and results[0][1]:
        count = len(results[0][1])
        fail(f"{count} unmet {'check' if count == 1 else 'checks'}, first: {results[0][1][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
