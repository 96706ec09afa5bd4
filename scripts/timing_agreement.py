#!/usr/bin/env python3
"""Flow timing against sign-off timing"""

import argparse
import json
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of timing_table.tcl results")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the sign-off figures
    report = json.loads(pathlib.Path(args.signoff).read_text())
    figures = report.get("figures", {})

    # Pair each flow result with its sign-off figure
    rows = []
    failures = 0
    for mode in ("func", "bist", "shift", "capture"):
        for corner, corner_name in CORNERS.items():
            path = pathlib.Path(args.flow) / f"{mode}_{corner}.txt"
            if not path.exists():
                print(f"timing_agreement: FAIL no flow result {path}")
                failures += 1
                continue
            fields = path.read_text().split()
            if len(fields) < 6 or fields[0] != mode or fields[1] != corner:
                print(f"timing_agreement: FAIL unreadable flow result {path}")
                failures += 1
                continue
            flow_setup, flow_hold = float(fields[2]), float(fields[4])
            flow_setup_tns, flow_hold_tns = float(fields[3]), float(fields[5])
            keys = (f"setup_slack_{mode}_{corner_name}_ns", f"hold_slack_{mode}_{corner_name}_ns")
            if any(key not in figures for key in keys):
                print(f"timing_agreement: FAIL sign-off has no figure {keys[0]} or {keys[1]}")
                failures += 1
                continue
            signoff_setup, signoff_hold = figures[keys[0]], figures[keys[1]]
            rows.append((mode, corner, flow_setup, signoff_setup, flow_setup_tns,
                         flow_hold, signoff_hold, flow_hold_tns))

    # Write the table
    # WNS of flow and sign-off with their difference, and the flow's TNS
    lines = [f"{'mode':8} {'corner':6} {'setup flow':>11} {'sign-off':>9} {'diff':>7} {'TNS flow':>9} "
             f"{'hold flow':>10} {'sign-off':>9} {'diff':>7} {'TNS flow':>9}"]
    for (mode, corner, flow_setup, signoff_setup, flow_setup_tns,
         flow_hold, signoff_hold, flow_hold_tns) in rows:
        lines.append(f"{mode:8} {corner:6} {flow_setup:11.3f} {signoff_setup:9.3f} "
                     f"{flow_setup - signoff_setup:7.3f} {flow_setup_tns:9.3f} {flow_hold:10.3f} "
                     f"{signoff_hold:9.3f} {flow_hold - signoff_hold:7.3f} {flow_hold_tns:9.3f}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if failures:
        print(f"timing_agreement: FAIL {failures} results missing")
        return 1
    print(f"timing_agreement: {len(rows)} mode and corner pairs written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
