#!/usr/bin/env python3
"""Antenna violations of a KLayout report"""

import argparse
import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="lyrdb of the antenna deck")
    args = parser.parse_args()

    # Read the report
    path = pathlib.Path(args.report)
    if not path.exists():
        print(f"own-antenna: FAIL no report {path}")
        return 1
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        print(f"own-antenna: FAIL unreadable report {path}: {error}")
        return 1

    # The deck lists its rules as categories even when nothing breaks them
    categories = [node.findtext("name", "") for node in root.iter("category")]
    rules = [name for name in categories if name.startswith("Ant.")]
    if not rules:
        print(f"own-antenna: FAIL {path} lists no antenna rule, so the deck did not run")
        return 1
    print(f"own-antenna: {len(rules)} rules in {path}")

    # List each marker with its cumulative ratio
    items = list(root.iter("item"))
    for item in items:
        rule = item.findtext("category", "").strip("'")
        values = [node.text or "" for node in item.iter("value")]
        shape = next((value for value in values if value.startswith("polygon") or value.startswith("box")), "no shape")
        sums = {}
        for value in values:
            if value.startswith("[#sum_"):
                name, _, number = value.partition("] float: ")
                sums[name[2:]] = float(number)
        worst = max(sums.values()) if sums else float("nan")
        print(f"own-antenna: {rule}, cumulative ratio {worst:.1f}, {shape}")
    if items:
        print(f"own-antenna: FAIL {len(items)} markers")
        return 1
    print("own-antenna: PASS no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
