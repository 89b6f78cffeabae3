#!/usr/bin/env python3
"""Each SRAM macro's open-gate share and power on the workload, from a sign-off run's power group."""

import argparse
import json
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MACROS = ("fakeram_256x64", "fakeram7_256x32")


class CheckError(Exception):
    pass


def read_activity(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        name, rate, _duty = match.groups()
        rates[name.replace("\\[", "[").replace("\\]", "]")] = float(rate)
    return rates


def read_instances(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != wanted:
        raise CheckError(f"{path}: header {header} is not {wanted}")
    macros = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(wanted):
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        if fields[1] in MACROS:
            macros[fields[0]] = [float(value) * 1e3 for value in fields[2:]]
    if not macros:
        raise CheckError(f"{path}: no SRAM macro in the instance table")
    return macros


def read_run(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} not found")
    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            raise CheckError(f"{report} has no figure {key}")
    rates = read_activity(folder / "activity/activity.tcl")
    if "clk" not in rates or rates["clk"] <= 0:
        raise CheckError(f"{folder}/activity/activity.tcl gives no activity for clk")
    macros = read_instances(folder / "power/instances.tsv")
    rows = {}
    for name, power in macros.items():
        pin = f"{name}.clk"
        if pin not in rates:
            raise CheckError(f"{folder}/activity/activity.tcl gives no activity for {pin}")
        rows[name] = [rates[pin] / rates["clk"], *power]
    return figures, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off output folders (before, after)")
    parser.add_argument("--labels", nargs="*", default=[], help="a label for each run")
    args = parser.parse_args()
    labels = args.labels + [str(run) for run in args.runs[len(args.labels):]]

    try:
        results = [read_run(run) for run in args.runs]
    except (CheckError, ValueError, json.JSONDecodeError) as error:
        print(f"macro_power: FAIL {error}")
        return 1
    names = sorted(results[0][1])
    for figures, rows in results[1:]:
        if sorted(rows) != names:
            print("macro_power: FAIL the runs hold different macros")
            return 1

    header = "macro".ljust(42) + "".join(f"{label[:24]:>26}" for label in labels)
    print(header)
    print(" " * 42 + "".join(f"{'open':>8}{'clock':>9}{'total':>9}" for _ in labels))
    sums = [[0.0, 0.0] for _ in results]
    for name in names:
        line = name.ljust(42)
        for index, (_figures, rows) in enumerate(results):
            share, internal, switching, leakage, total = rows[name]
            line += f"{100 * share:7.1f}%{internal:9.3f}{total:9.3f}"
            sums[index][0] += internal
            sums[index][1] += total
        print(line)
    print("all macros, Liberty".ljust(42) + "".join(f"{'':8}{internal:9.3f}{total:9.3f}" for internal, total in sums))
    for key in ("macro_power_mw", "power_mw"):
        print(key.ljust(42) + "".join(f"{figures[key]:26.2f}" for figures, _rows in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
