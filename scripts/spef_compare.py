#!/usr/bin/env python3
"""Clock nets' resistance and capacitance in two extractions of one layout."""

import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def clock_nets(def_path, pattern):
    names = set()
    wanted = re.compile(pattern)
    in_nets = False
    current = None
    for line in open_text(def_path):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"-\s+(\S+)", stripped)
        if match:
            current = match[1].replace("\\", "")
        if current and "+ USE CLOCK" in stripped and wanted.search(current):
            names.add(current)
    return names


def read_spef(path, names):
    totals = {}
    name_map = {}
    scale = {"C": 1.0, "R": 1.0}
    factors = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}
    current = None
    section = None
    for line in open_text(path):
        if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
            words = line.split()
            scale[words[0][1]] = float(words[1]) * factors[words[2].upper()]
            continue
        if line.startswith("*D_NET"):
            words = line.split()
            net = name_map.get(words[1], words[1]).replace("\\", "")
            current = net if net in names else None
            if current:
                totals[current] = [0.0, float(words[2]) * scale["C"]]
            section = None
            continue
        if current is None:
            match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
            if match and section is None:
                name_map[match[1]] = match[2]
            continue
        if line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            current = None
            section = None
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "res":
            words = line.split()
            if len(words) >= 4:
                totals[current][0] += float(words[3]) * scale["R"]
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", default=".", help="regular expression over the clock nets' names")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent")
    parser.add_argument("--show", type=int, default=10, help="nets to list, worst first")
    parser.add_argument("first", help="LABEL=SPEF, the reference")
    parser.add_argument("second", help="LABEL=SPEF")
    args = parser.parse_args()

    names = clock_nets(args.def_file, args.nets)
    if not names:
        print(f"FAIL  no clock net matching {args.nets} in {args.def_file}")
        return 1
    (first_label, first_path), (second_label, second_path) = (
        entry.split("=", 1) for entry in (args.first, args.second))
    print(f"Reading {len(names)} clock nets from {first_path} and {second_path}")
    first = read_spef(first_path, names)
    second = read_spef(second_path, names)
    rows = []
    missing = sorted(name for name in names if name not in first or name not in second)
    for name in sorted(names - set(missing)):
        (r1, c1), (r2, c2) = first[name], second[name]
        r_change = 100.0 * (r2 - r1) / r1 if r1 > 0 else 0.0
        c_change = 100.0 * (c2 - c1) / c1 if c1 > 0 else 0.0
        rows.append((max(abs(r_change), abs(c_change)), name, r1, r2, r_change, c1, c2, c_change))
    rows.sort(reverse=True)
    print(f"{'net':48} {first_label + ' ohm':>12} {second_label + ' ohm':>12} {'change':>7}"
          f" {first_label + ' fF':>10} {second_label + ' fF':>10} {'change':>7}")
    for worst, name, r1, r2, r_change, c1, c2, c_change in rows[:args.show]:
        print(f"{name:48} {r1:12.1f} {r2:12.1f} {r_change:6.1f}% {c1:10.2f} {c2:10.2f} {c_change:6.1f}%")
    for name in missing:
        print(f"FAIL  {name}: missing from one of the extractions")
    failed = bool(missing) or not rows
    for quantity, column in (("resistance", 4), ("capacitance", 7)):
        over = [row for row in rows if abs(row[column]) > args.tolerance]
        worst = max(rows, key=lambda row: abs(row[column])) if rows else None
        state = "pass" if rows and not over else "FAIL"
        failed = failed or state == "FAIL"
        print(f"{state}  {quantity}: {len(rows)} clock nets, {len(over)} differ by more than {args.tolerance:g}%"
              + (f", worst {worst[column]:+.1f}% on {worst[1]}" if worst else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
