#!/usr/bin/env python3
"""Hand calculation of a routed net's resistance from its DEF wiring."""

import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_kit_rc(path):
    layers = {}
    vias = {}
    for line in open_text(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            layers[match[1]] = float(match[2]) * 1000.0
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match[1]] = float(match[2]) * 1000.0
    return layers, vias


def read_tech_lef(path):
    widths = {}
    via_cuts = {}
    layer = None
    via = None
    via_layer = None
    for line in open_text(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths and len(words) >= 2:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_cuts[via] = {}
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT" and via_layer and via_layer.startswith("V"):
            via_cuts[via][via_layer] = via_cuts[via].get(via_layer, 0) + 1
        elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
            via_layer = None
    return widths, via_cuts


def read_def_net(path, names):
    units = 1000.0
    rules = {}
    via_cuts = {}
    nets = {}
    section = None
    current = None
    text = []
    rule = None
    for line in open_text(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith("NONDEFAULTRULES"):
            section = "rules"
        elif stripped.startswith("VIAS "):
            section = "vias"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        elif section == "rules":
            match = re.match(r"-\s+(\S+)", stripped)
            if match:
                rule = match[1]
                rules[rule] = {}
            for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", stripped):
                rules[rule][layer] = float(width) / units
        elif section == "vias":
            match = re.match(r"-\s+(\S+)(.*)", stripped)
            if match:
                cuts = {}
                layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", match[2])
                rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", match[2])
                if layers:
                    cuts[layers[1]] = int(rowcol[1]) * int(rowcol[2]) if rowcol else 1
                for cut in re.findall(r"\+\s*RECT\s+(V\d)", match[2]):
                    cuts[cut] = cuts.get(cut, 0) + 1
                via_cuts[match[1]] = cuts
        elif section == "nets":
            match = re.match(r"-\s+(\S+)", stripped)
            if match:
                current = match[1] if match[1] in names else None
                text = []
            if current:
                text.append(stripped)
                if stripped.endswith(";"):
                    nets[current] = " ".join(text)
                    current = None
    return units, rules, via_cuts, nets


def measure(wiring, units, rules, def_vias, lef_vias):
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", wiring)
    widths = rules.get(rule[1], {}) if rule else {}
    lengths = {}
    cuts = {}
    routed = wiring[wiring.find("+ ROUTED"):] if "+ ROUTED" in wiring else ""
    for segment in re.split(r"\bNEW\b|\+\s*ROUTED\b", routed):
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words or not words[0].startswith("M"):
            continue
        layer = words[0]
        points = []
        via = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                index += 4
            elif word in ("RECT", "TAPER", "TAPERRULE", "MASK", "VIRTUAL"):
                if word == "RECT":
                    points = []
                    index += 6
                elif word == "TAPERRULE":
                    index += 2
                else:
                    index += 1
            elif word == ";" or word == "+":
                break
            else:
                via = word
                index += 1
        for first, second in zip(points, points[1:]):
            length = (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
            lengths[layer] = lengths.get(layer, 0.0) + length
        if via:
            for cut, count in def_vias.get(via, lef_vias.get(via, {})).items():
                cuts.setdefault(cut, []).append(count)
    return widths, lengths, cuts


def spef_resistance(path, names):
    totals = {}
    current = None
    in_res = False
    name_map = {}
    scale = {"C": 1.0, "R": 1.0}
    factors = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}
    for line in open_text(path):
        match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            scale[match[1]] = float(match[2]) * factors[match[3].upper()]
            continue
        match = re.match(r"(\*\d+)\s+(\S+)", line)
        if match and current is None and not in_res and match[2] in names:
            name_map[match[1]] = match[2]
        if line.startswith("*D_NET"):
            words = line.split()
            net = name_map.get(words[1], words[1])
            current = net if net in names else None
            if current:
                totals[current] = [0.0, float(words[2]) * scale["C"]]
            in_res = False
        elif current and line.startswith("*RES"):
            in_res = True
        elif current and line.startswith("*END"):
            current = None
            in_res = False
        elif current and in_res:
            words = line.split()
            if len(words) >= 4:
                totals[current][0] += float(words[3]) * scale["R"]
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc", required=True, help="the kit's set_layer_rc file")
    parser.add_argument("--spef", action="append", default=[], help="LABEL=PATH, a SPEF to compare")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    layer_ohms, via_ohms = read_kit_rc(args.rc)
    default_widths, lef_vias = read_tech_lef(args.tech_lef)
    units, rules, def_vias, nets = read_def_net(args.def_file, set(args.nets))
    compared = [(label, spef_resistance(path, set(args.nets)))
                for label, path in (entry.split("=", 1) for entry in args.spef)]
    failed = 0
    for name in args.nets:
        if name not in nets:
            print(f"FAIL {name}: not in {args.def_file}")
            failed += 1
            continue
        widths, lengths, cuts = measure(nets[name], units, rules, def_vias, lef_vias)
        drawn = 0.0
        default = 0.0
        print(f"{name}")
        for layer in sorted(lengths):
            if layer not in layer_ohms or layer not in default_widths:
                print(f"FAIL {name}: no resistance or width for {layer}")
                failed += 1
                continue
            width = widths.get(layer, default_widths[layer])
            at_default = layer_ohms[layer] * lengths[layer]
            as_drawn = at_default * default_widths[layer] / width
            drawn += as_drawn
            default += at_default
            print(f"  {layer} {lengths[layer]:8.1f} um at {width:.3f} um: {as_drawn:7.1f} ohm drawn, "
                  f"{at_default:7.1f} ohm at {default_widths[layer]:.3f} um")
        via_total = 0.0
        for cut in sorted(cuts):
            if cut not in via_ohms:
                print(f"FAIL {name}: no resistance for {cut}")
                failed += 1
                continue
            ohms = sum(via_ohms[cut] / count for count in cuts[cut])
            via_total += ohms
            print(f"  {cut} {len(cuts[cut]):4d} vias ({sum(cuts[cut])} cuts): {ohms:7.1f} ohm")
        print(f"  total: {drawn + via_total:.0f} ohm as drawn, {default + via_total:.0f} ohm at the default widths")
        for label, totals in compared:
            if name in totals:
                print(f"  {label}: {totals[name][0]:.0f} ohm, {totals[name][1]:.1f} fF")
            else:
                print(f"FAIL {name}: not in the {label} SPEF")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
