#!/usr/bin/env python3
"""Power breakdown by class, clock level, cell type and unit."""

import argparse
import collections
import csv
import sys

SUPPLY_V = 1.2
CLOCK_MHZ = 1e3 / 11.186


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_classes(path):
    """Read the flow's instance table: class, level, master, unit and power."""
    rows = {}
    header = None
    comment = ""
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("#"):
                comment = line[1:].strip()
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                for column in ("instance", "master", "class", "unit", "level", "internal_mw",
                               "switching_mw", "leakage_mw", "total_mw"):
                    if column not in header:
                        fail(f"{path} has no column {column}")
                continue
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line[:80]}")
            # OpenROAD escapes brackets in names, sign-off does not
            rows[fields[0].replace("\\", "")] = dict(zip(header, fields))
    if not rows:
        fail(f"{path} holds no instance")
    return rows, comment


def read_signoff(path):
    """Read sign-off's instance power, in mW, by instance name."""
    power = {}
    with open(path) as table:
        reader = csv.reader((line for line in table if not line.startswith("#")), delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        names = [column.lower() for column in header]
        try:
            index = {key: next(i for i, name in enumerate(names) if name.startswith(key))
                     for key in ("inst", "internal", "switching", "leakage", "total")}
        except StopIteration:
            fail(f"{path}: header {header} lacks instance, internal, switching, leakage or total")
        scale = 1e3 if any(name.endswith("_w") or name.endswith("(w)") for name in names) else 1.0
        for fields in reader:
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {fields[:3]}")
            power[fields[index["inst"]].replace("\\", "")] = {key: float(fields[index[key]]) * scale
                                            for key in ("internal", "switching", "leakage", "total")}
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_sink_pins(path):
    total_ff = collections.Counter()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "pin", "kind", "capacitance_ff"]:
            fail(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line[:80]}")
            total_ff[fields[2]] += float(fields[3])
    return total_ff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of flow/scripts/power_report.tcl")
    parser.add_argument("--sink-pins", required=True, help="sink_pins.tsv of the same run")
    parser.add_argument("--signoff", help="sign-off's power/instances.tsv, whose figures then replace the flow's")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows, comment = read_classes(args.instances)
    source = f"flow power ({comment})"
    power = {name: {key: float(row[f"{key}_mw"]) for key in ("internal", "switching", "leakage", "total")}
             for name, row in rows.items()}
    if args.signoff:
        signoff = read_signoff(args.signoff)
        missing = [name for name in signoff if name not in rows and signoff[name]["total"] > 0]
        if missing:
            fail(f"{len(missing)} instances of sign-off's table are not in the flow's, first {missing[:3]}")
        power = {name: signoff.get(name, {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
                 for name in rows}
        source = f"sign-off instance power ({args.signoff}), classes from the flow ({comment})"
    sink_ff = read_sink_pins(args.sink_pins)

    total = sum(entry["total"] for entry in power.values())
    if total <= 0:
        fail("total power is not positive")

    groups = collections.OrderedDict()

    def add(key, name):
        entry = groups.setdefault(key, {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
        entry["count"] += 1
        for column in ("internal", "switching", "leakage", "total"):
            entry[column] += power[name][column]

    for name, row in rows.items():
        kind = row["class"]
        if kind == "clock_buffer":
            add(("clock tree buffers", f"level {int(row['level']):2d}", row["master"]), name)
        elif kind == "clock_delay":
            add(("clock delay cells", "", row["master"]), name)
        elif kind in ("clock_gate", "clock_logic", "clock_pad"):
            add((kind.replace("_", " ") + "s", "", row["master"]), name)
        elif kind == "register":
            add(("registers", row["unit"], ""), name)
        elif kind in ("logic", "buffer", "delay"):
            add(("logic", row["unit"], ""), name)
        elif kind == "macro":
            add(("macros", "", row["master"]), name)
        elif kind == "pad":
            add(("pads", "", ""), name)
        else:
            fail(f"unknown class {kind} of {name}")

    sink_switching_mw = {kind: ff * 1e-15 * SUPPLY_V ** 2 * CLOCK_MHZ * 1e6 * 1e3 for kind, ff in sink_ff.items()}
    print(f"Power by class{args.title}")
    print(f"source: {source}")
    print(f"total {total:.3f} mW over {len(rows)} instances")
    print()
    print(f"{'class':<22} {'group':<14} {'cell':<34} {'count':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    summary = collections.OrderedDict()
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2])):
        entry = groups[key]
        print(f"{key[0]:<22} {key[1]:<14} {key[2]:<34} {entry['count']:>6} {entry['internal']:>9.3f} "
              f"{entry['switching']:>9.3f} {entry['leakage']:>8.4f} {entry['total']:>8.3f} {entry['total'] / total:>6.1%}")
        summary[key[0]] = summary.get(key[0], 0.0) + entry["total"]
    print()
    print("Summary")
    for kind, value in summary.items():
        print(f"{kind:<22} {value:>8.3f} mW {value / total:>6.1%}")
    clock_network = sum(value for kind, value in summary.items() if kind.startswith("clock"))
    print(f"{'clock network':<22} {clock_network:>8.3f} mW {clock_network / total:>6.1%}  (buffers, delay cells, gates, muxes and pads, with the switching of their nets)")
    for kind, value in sink_switching_mw.items():
        print(f"{kind + ' pin load':<22} {value:>8.3f} mW  {sink_ff[kind]:.0f} fF of clock pins, if each switched every cycle (part of the clock network's switching)")


if __name__ == "__main__":
    main()
