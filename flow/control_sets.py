#!/usr/bin/env python3
import collections
import json
import re
import sys

# usage: control_sets.py NETLIST.json
# counts flip-flops and the distinct clock-enable and set/reset nets that
# drive them, for the whole design and by source file. A slice packs only
# flip-flops that share clock, enable and set/reset.
if len(sys.argv) != 2:
    sys.exit("usage: control_sets.py NETLIST.json")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"control_sets.py: {len(tops)} top modules in {sys.argv[1]}")


def instances(module, path):
    # acq_bank keeps its own hierarchy, so walk every instance
    yield module, path
    for name, cell in module["cells"].items():
        child = design["modules"].get(cell["type"])
        if child is not None and child["cells"] and not cell["type"].startswith("$"):
            yield from instances(child, path + name + ".")



def net_of(cell, port):
    bits = cell["connections"].get(port, [])
    if not bits:
        return None
    bit = bits[0]
    return None if bit in ("0", "1", "x", "z") else bit


flops = collections.Counter()
enables = collections.defaultdict(set)
resets = collections.defaultdict(set)
sets = collections.defaultdict(set)
plain = collections.Counter()
cells = [(path + name, cell) for module, path in instances(tops[0], "") for name, cell in module["cells"].items()]
for name, cell in cells:
    if cell["type"] != "TRELLIS_FF":
        continue
    parts = cell.get("attributes", {}).get("src", "").split("|")
    source = next((part for part in parts if part.startswith("rtl/")), "(none)")
    unit = re.sub(r":.*", "", source).replace("rtl/", "")
    prefix = name.rsplit(".", 1)[0] + "." if unit == "acq_bank.sv" else ""
    enable, reset, clock = (None if net is None else prefix + str(net) for net in
                            (net_of(cell, "CE"), net_of(cell, "LSR"), net_of(cell, "CLK")))
    flops[unit] += 1
    if enable is not None:
        enables[unit].add(enable)
    if reset is not None:
        resets[unit].add(reset)
    sets[unit].add((clock, enable, reset))
    if enable is None and reset is None:
        plain[unit] += 1
if not flops:
    sys.exit(f"control_sets.py: no TRELLIS_FF in {sys.argv[1]}")

all_enables = set().union(*enables.values()) if enables else set()
all_resets = set().union(*resets.values()) if resets else set()
all_sets = set().union(*sets.values())
print(f"flip-flops {sum(flops.values())}, without enable or reset {sum(plain.values())}, "
      f"enable nets {len(all_enables)}, set/reset nets {len(all_resets)}, control sets {len(all_sets)}")
print("| source | flip-flops | plain | enable nets | set/reset nets | control sets |")
print("|---|---|---|---|---|---|")
for unit, count in flops.most_common():
    print(f"| {unit} | {count} | {plain[unit]} | {len(enables[unit])} | {len(resets[unit])} | {len(sets[unit])} |")
