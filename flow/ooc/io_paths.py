#!/usr/bin/env python3
import json
import re
import sys

# delays between the pads and the logic that drives or takes them, from a nextpnr report
PAD = re.compile(r"^(.*)\$tr_io(\$IOL)?$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: io_paths.py report.json")
    try:
        report = json.load(open(sys.argv[1]))
        nets = report["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"io_paths: cannot read the net timings of {sys.argv[1]}: {error}")

    rows = []
    for net in nets:
        driver = PAD.match(net["driver"])
        if driver and not driver.group(2):
            for sink in net["endpoints"]:
                rows.append((driver.group(1), "pad to " + sink["cell"], sink["port"], sink["delay"]))
        for sink in net["endpoints"]:
            pad = PAD.match(sink["cell"])
            if pad:
                where = "I/O logic " if pad.group(2) else "pad "
                rows.append((pad.group(1), net["driver"] + " to " + where + sink["port"], net["event"], sink["delay"]))
    if not rows:
        sys.exit(f"io_paths: no path to or from a pad in {sys.argv[1]}")

    print("| Port | Path | Clock or pin | Delay, min and max (ns) |")
    print("|---|---|---|---|")
    for port, path, clock, delay in sorted(rows):
        print(f"| {port} | {path} | {clock} | {delay[0]:.2f} to {delay[1]:.2f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
