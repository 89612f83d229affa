#!/usr/bin/env python3
import argparse
import json
import re
import sys

# outputs that must leave through an ODDRX1F in the I/O logic of their own pin, with the clock of each
DDR_OUTPUTS = {
    "rgmii_txd[0]": "eth",
    "rgmii_txd[1]": "eth",
    "rgmii_txd[2]": "eth",
    "rgmii_txd[3]": "eth",
    "rgmii_tx_ctl": "eth",
    "rgmii_txc": "eth90",
}

# nets that the clock generator drives for each clock, as nextpnr names them after packing
CLOCK_NETS = {"eth": re.compile(r"(^|[.$])eth_clk$"), "eth90": re.compile(r"(^|[.$])eth_clk90$")}

TILE = re.compile(r"^(X\d+/Y\d+)/(PIO|SIOLOGIC|IOLOGIC)([A-D])$")


# a packed netlist names the site in BEL, a placed one in NEXTPNR_BEL
def location(cell):
    attributes = cell.get("attributes", {})
    return attributes.get("BEL") or attributes.get("NEXTPNR_BEL") or ""


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packed", required=True)
    parser.add_argument("--plant", action="store_true", help="move the TXC output register into the fabric")
    args = parser.parse_args()

    try:
        design = json.load(open(args.packed))
    except (OSError, ValueError) as error:
        sys.exit(f"check_ddr_outputs: cannot read {args.packed}: {error}")
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        sys.exit(f"check_ddr_outputs: {args.packed} holds {len(modules)} modules, one expected")
    module = modules[0]
    cells = module["cells"]
    names = net_names(module)

    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, port)

    if args.plant:
        for name, cell in cells.items():
            if name.startswith("rgmii_txc$") and cell["type"] in ("SIOLOGIC", "IOLOGIC"):
                cell["type"] = "TRELLIS_FF"

    errors = []
    for port, clock in DDR_OUTPUTS.items():
        pad = cells.get(port + "$tr_io")
        if pad is None or pad["type"] != "TRELLIS_IO":
            errors.append(f"{port}: no TRELLIS_IO cell")
            continue
        pad_bel = TILE.match(location(pad))
        if not pad_bel:
            errors.append(f"{port}: pad has no PIO location")
            continue
        data = pad["connections"].get("IOLDO", [])
        source = drivers.get(data[0]) if len(data) == 1 else None
        if source is None:
            errors.append(f"{port}: the pad's IOLDO input is not driven, so the output does not come from I/O logic")
            continue
        logic = cells[source[0]]
        mode = logic.get("parameters", {}).get("MODE", "")
        logic_bel = TILE.match(location(logic))
        if logic["type"] not in ("SIOLOGIC", "IOLOGIC") or "ODDRX1" not in mode:
            errors.append(f"{port}: driven by {source[0]} ({logic['type']}, mode '{mode}'), not by ODDRX1F I/O logic")
            continue
        if not logic_bel or logic_bel.group(1) != pad_bel.group(1) or logic_bel.group(3) != pad_bel.group(3):
            errors.append(f"{port}: {source[0]} at {location(logic)} is not the I/O logic of {location(pad)}")
            continue
        clock_bits = logic["connections"].get("CLK", [])
        clock_names = names.get(clock_bits[0], []) if len(clock_bits) == 1 else []
        if not any(CLOCK_NETS[clock].search(n) for n in clock_names):
            errors.append(f"{port}: ODDRX1F clocked by {clock_names or 'nothing'}, {clock} clock expected")
            continue
        print(f"{port}: ODDRX1F in {location(logic)} beside {location(pad)}, clock {clock_names[0]}")

    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"FAIL DDR outputs: {len(errors)} of {len(DDR_OUTPUTS)} not in their I/O logic")
        return 1
    print(f"PASS DDR outputs: {len(DDR_OUTPUTS)} outputs from ODDRX1F in their own I/O logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
