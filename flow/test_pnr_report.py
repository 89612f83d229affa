#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "pnr_report.py")

# a routed run reduced to the few cells that the checks read, with the clock chapter's frequencies
CLOCKS = {"sclk_a": (125, 130.7), "sclk_b": (125, 130.3), "core_clk": (100, 114.5), "eth_clk": (125, 131.2), "reg_clk": (50, 114.8)}
SINKS = [
    ("adc_a.edge_sync", "ECLKSYNCB", "STOP", {}, "resets.eclk_stop_TRELLIS_FF_Q", 3.2),
    ("adc_b.edge_sync", "ECLKSYNCB", "STOP", {}, "resets.eclk_stop_TRELLIS_FF_Q", 4.1),
    ("adc_a.divider", "CLKDIVF", "RST", {}, "resets.div_rst_TRELLIS_FF_Q", 3.0),
    ("adc_b.divider", "CLKDIVF", "RST", {}, "resets.div_rst_TRELLIS_FF_Q", 4.4),
    ("adc_a_primary_p[0]$tr_io$IOL", "IOLOGIC", "LSR", {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"},
     "resets.ddr_rst_TRELLIS_FF_Q", 5.1),
    ("adc_b_primary_p[0]$tr_io$IOL", "IOLOGIC", "LSR", {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"},
     "resets.ddr_rst_TRELLIS_FF_Q", 6.3),
]


def step(kind, delay, cell):
    return {"type": kind, "delay": delay, "from": {"cell": cell, "loc": [1, 1], "port": "Q"},
            "to": {"cell": cell, "loc": [2, 2], "port": "M"}}


def good_run():
    report = {"fmax": {}, "critical_paths": [], "detailed_net_timings": [],
              "utilization": {"TRELLIS_FF": {"used": 48767, "available": 83640}}}
    log = ["Info: Generating derived timing constraints..."]
    for clock, (constraint, achieved) in CLOCKS.items():
        log.append(f"Info:     Derived frequency constraint of {constraint:.1f} MHz for net {clock}")
        report["fmax"][f"$glbnet${clock}"] = {"achieved": achieved, "constraint": constraint}
        report["critical_paths"].append({"from": f"posedge $glbnet${clock}", "to": f"posedge $glbnet${clock}",
                                         "path": [step("clk-to-q", 0.4, f"{clock}_source"), step("routing", 5.0, f"{clock}_sink")]})
    report["critical_paths"].append({"from": "posedge $glbnet$reg_clk", "to": "posedge $glbnet$sclk_b",
                                     "path": [step("clk-to-q", 0.4, "registers.q"), step("routing", 4.9, "adc_b.d")]})
    report["critical_paths"].append({"from": "posedge $glbnet$reg_clk", "to": "<async>",
                                     "path": [step("clk-to-q", 0.4, "spi.miso"), step("routing", 3.4, "spi_miso$tr_io")]})
    log.append("Info: Routing complete.")
    for clock, (constraint, achieved) in CLOCKS.items():
        log.append(f"Info: Max frequency for clock '$glbnet${clock}': {achieved:.2f} MHz (PASS at {constraint:.2f} MHz)")

    cells = {}
    nets = {}
    for cell, kind, port, parameters, driver, arrival in SINKS:
        bit = nets.setdefault(driver, 100 + len(nets))
        cells[driver] = {"type": "TRELLIS_FF", "parameters": {}, "port_directions": {"Q": "output"}, "connections": {"Q": [bit]}}
        cells[cell] = {"type": kind, "parameters": parameters, "port_directions": {port: "input"}, "connections": {port: [bit]}}
        capture = "posedge $glbnet$sclk_a" if kind == "IOLOGIC" else "<async>"
        report["detailed_net_timings"].append({"driver": driver, "port": "Q", "event": "posedge $glbnet$reg_clk",
                                               "endpoints": [{"cell": cell, "port": port, "event": capture,
                                                              "delay": [arrival - 0.1, arrival]}]})
    routed = {"modules": {"uwb_rx_top": {"cells": cells}}}
    return {"report": report, "log": log, "routed": routed, "exit_code": "0"}


def write(run, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(run["report"], handle)
    with open(os.path.join(folder, "pnr.log"), "w") as handle:
        handle.write("\n".join(run["log"]) + "\n")
    with open(os.path.join(folder, "routed.json"), "w") as handle:
        json.dump(run["routed"], handle)
    with open(os.path.join(folder, "exit_code"), "w") as handle:
        handle.write(run["exit_code"] + "\n")
    return folder


def planted(change):
    run = copy.deepcopy(good_run())
    change(run)
    return run


def missed_core(run):
    run["report"]["fmax"]["$glbnet$core_clk"]["achieved"] = 89.73
    run["log"] = [line.replace("'$glbnet$core_clk': 114.50 MHz (PASS", "'$glbnet$core_clk': 89.73 MHz (FAIL") for line in run["log"]]


def hold(run):
    run["log"].append("Info: 3 Hold/min time violations (showing 10 worst paths):")


def exit_status(run):
    run["exit_code"] = "1"


def slow_stop(run):
    run["report"]["detailed_net_timings"][1]["endpoints"][0]["delay"] = [20.3, 20.4]


def untimed_lsr(run):
    del run["report"]["detailed_net_timings"][5]


def lost_derivation(run):
    run["log"] = [line for line in run["log"] if "for net core_clk" not in line]
    run["report"]["fmax"]["$glbnet$core_clk"]["constraint"] = 12
    run["log"] = [line.replace("(PASS at 100.00 MHz)", "(PASS at 12.00 MHz)") for line in run["log"]]


def slow_crossing(run):
    run["report"]["critical_paths"][5]["path"][1]["delay"] = 7.9


def check(label, arguments, folder, expected):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, cwd=folder)
    output = result.stdout + result.stderr
    if expected is None:
        ok = result.returncode == 0
        print(f"{'met' if ok else 'FAIL'} {label}" + ("" if ok else f": {output.strip().splitlines()[-1]}"))
    else:
        ok = result.returncode != 0 and expected in output
        print(f"{'caught' if ok else 'PASS'} {label}" + ("" if ok else f" without '{expected}'"))
    return ok


def main():
    with tempfile.TemporaryDirectory(prefix="pnr_report_") as work:
        return run_all(work)


def run_all(work):
    good = write(good_run(), os.path.join(work, "good"))
    results = [check("pnr_report.py --strict on a run that meets every check", ["--strict", good], work, None)]

    plants = [
        ("core_clk at 89.73 MHz", missed_core, "core_clk: 89.73 MHz achieved, 100.00 MHz required"),
        ("three hold violations", hold, "3 hold violations after routing"),
        ("nextpnr exit status 1", exit_status, "nextpnr exit status 1"),
        ("ECLKSYNCB STOP at 20.4 ns", slow_stop, "ECLKSYNCB STOP of adc_b.edge_sync: 20.40 ns against 20.0 ns"),
        ("IDDRX2F RST left out of the timing report", untimed_lsr, "IDDRX2F RST of adc_b_primary_p[0]$tr_io$IOL: not in the timing report"),
        ("core_clk derivation lost, timed at 12 MHz", lost_derivation, "core_clk: timed at 12.00 MHz, the clock chapter gives 100.00 MHz"),
        ("core_clk derivation lost", lost_derivation, "core_clk: no derived constraint in pnr.log"),
        ("reg_clk to sclk_b crossing at 8.3 ns", slow_crossing, "crossing $glbnet$reg_clk -> $glbnet$sclk_b: 8.30 ns against 8.0 ns"),
    ]
    for index, (label, change, expected) in enumerate(plants):
        folder = write(planted(change), os.path.join(work, f"planted{index}"))
        results.append(check(f"pnr_report.py --strict with {label}", ["--strict", folder], work, expected))

    # the release rule over the committed seed and three others
    spare = [write(good_run(), os.path.join(work, f"seed{index}")) for index in (1, 3)]
    others = [write(planted(missed_core), os.path.join(work, f"missed{index}")) for index in (1, 3, 4)]
    results.append(check("pnr_report.py --release with the committed seed and one other met",
                         ["--release", good, others[0], spare[0], others[1]], work, None))
    results.append(check("pnr_report.py --release with the committed seed missed",
                         ["--release", others[0], good, spare[0], spare[1]], work, "the committed seed"))
    results.append(check("pnr_report.py --release with only the committed seed met",
                         ["--release", good, others[0], others[1], others[2]], work, "no seed other than the committed one"))
    results.append(check("pnr_report.py --release with one other seed given three times",
                         ["--release", good, spare[0], spare[0], spare[0]], work, "given twice"))
    results.append(check("pnr_report.py --release with three seeds reported",
                         ["--release", good, spare[0], spare[1]], work, "3 runs given"))
    os.remove(os.path.join(spare[1], "routed.json"))
    results.append(check("pnr_report.py --release with a seed unreported",
                         ["--release", good, spare[0], others[0], spare[1]], work, "routed.json is missing"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
