#!/usr/bin/env python3
"""Compare the extracted wire capacitance of a routed design with the kit's layer values.

Usage: wire_capacitance.py TECH.lef ROUTED.def EXTRACTED.spef [EXTRACTED.spef ...]

The estimate is each signal layer's routed length times the capacitance that
the technology LEF gives for a wire of minimum width, area plus both edges,
as the route stage's estimate takes it. The extracted figure is the sum of the
nets' total capacitance in each SPEF.
"""

import re
import sys

ROUTE_START = re.compile(r"(?:\+\s+ROUTED|NEW)\s+(\S+)(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}


def fail(message):
    print(f"wire capacitance: {message}", file=sys.stderr)
    sys.exit(1)


def layer_capacitance(path):
    """pF per um of a minimum-width wire on each routing layer"""
    values = {}
    layer = None
    fields = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, fields = words[1], {}
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                if {"TYPE", "WIDTH", "CPERSQDIST", "EDGECAPACITANCE"} <= fields.keys() and fields["TYPE"] == "ROUTING":
                    values[layer] = fields["CPERSQDIST"] * fields["WIDTH"] + 2 * fields["EDGECAPACITANCE"]
                layer = None
            elif layer:
                if words[0] == "TYPE":
                    fields["TYPE"] = words[1]
                elif words[0] == "WIDTH" and "WIDTH" not in fields and len(words) >= 2:
                    fields["WIDTH"] = float(words[1].rstrip(";"))
                elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                    fields["CPERSQDIST"] = float(words[2])
                elif words[0] == "EDGECAPACITANCE":
                    fields["EDGECAPACITANCE"] = float(words[1])
    if not values:
        fail(f"{path} gives no routing layer capacitance")
    return values


def routed_length(path, layers):
    """um of signal wire on each layer"""
    length = {layer: 0.0 for layer in layers}
    units = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                match = ROUTE_START.search(line)
                if not match or match.group(1) not in length:
                    continue
                previous = None
                for x_text, y_text in POINT.findall(match.group(2)):
                    if previous is None:
                        point = (int(x_text), int(y_text))
                    else:
                        point = (previous[0] if x_text == "*" else int(x_text),
                                 previous[1] if y_text == "*" else int(y_text))
                        length[match.group(1)] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
    if units is None:
        fail(f"{path} has no UNITS")
    if not any(length.values()):
        fail(f"{path} has no routed signal wire")
    return {layer: value / units for layer, value in length.items()}


def extracted_total(path):
    """pF of all nets' total capacitance"""
    scale = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * UNITS[words[2].upper()] / 1e-12
            elif line.startswith("*D_NET"):
                if scale is None:
                    fail(f"{path} has no *C_UNIT before its nets")
                total += float(line.split()[2]) * scale
                nets += 1
    if not nets:
        fail(f"{path} has no *D_NET")
    return total, nets


def main():
    if len(sys.argv) < 4:
        fail("usage: wire_capacitance.py TECH.lef ROUTED.def EXTRACTED.spef [EXTRACTED.spef ...]")
    capacitance = layer_capacitance(sys.argv[1])
    signal_layers = [layer for layer in ("Metal2", "Metal3", "Metal4", "Metal5") if layer in capacitance]
    length = routed_length(sys.argv[2], signal_layers)
    estimate = 0.0
    for layer in signal_layers:
        wire = length[layer] * capacitance[layer]
        estimate += wire
        print(f"estimate {layer}: {length[layer] / 1e6:.3f} m at {capacitance[layer] * 1e3:.4f} fF/um, {wire:.1f} pF")
    print(f"estimate: {estimate:.1f} pF of signal wire from the kit's layer values")
    for path in sys.argv[3:]:
        total, nets = extracted_total(path)
        print(f"extracted: {total:.1f} pF on {nets} nets in {path}, {total / estimate:.2f} times the estimate")


if __name__ == "__main__":
    main()
