#!/usr/bin/env python3
# ===========================================================================
# check_ir_split.py  Static drop of tile and top against the budget
# ===========================================================================

import argparse
import csv
import glob
import json
import math
import os
import re
import sys

# Static drop per rail, both levels together and each level's share
# (block specification, section 13)
BUDGET_PERCENT = 3.0
LEVEL_PERCENT = 1.5
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


# Corner and supply of the power check, from report.json
def corner_supply(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no report.json in {folder}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        power = checks["power"]
        ir_status = checks["ir"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} has no power and ir checks ({error})")
    if ir_status not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check did not run (status {ir_status})")
    texts = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    corner = re.search(r"corner (\S+)", texts[0]) if texts else None
    volts = re.search(r"(\d+)p(\d+)V", corner.group(1)) if corner else None
    if not volts:
        raise CheckError(f"{path}: no corner with its supply in the power check's total")
    return corner.group(1), float(f"{volts.group(1)}.{volts.group(2)}"), ir_status


# Supply and worst drop (V) that the solver printed for one net
def read_log(path):
    if not os.path.isfile(path):
        raise CheckError(f"no log {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{path} has no '{label}' line")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise CheckError(f"{path}: '{label}' is {match.group(1)}")
    return figures["supply"], figures["worst"]


# Lowest and highest pin voltage of one net
def read_voltages(path):
    if not os.path.isfile(path):
        raise CheckError(f"no voltage file {path}")
    lowest = highest = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path}: header is {header}, not {VOLTAGE_HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(VOLTAGE_HEADER):
                raise CheckError(f"{path}, line {number}: {len(row)} fields")
            try:
                volts, x, y = float(row[5]), float(row[3]), float(row[4])
            except ValueError:
                raise CheckError(f"{path}, line {number}: not a number in {row}")
            if not all(math.isfinite(value) for value in (volts, x, y)):
                raise CheckError(f"{path}, line {number}: not a finite number in {row}")
            lowest = volts if lowest is None else min(lowest, volts)
            highest = volts if highest is None else max(highest, volts)
    if lowest is None:
        raise CheckError(f"{path} holds no pin")
    return lowest, highest


# Corner, supply, ir status and {rail: (drop, pins' drop, solver's drop)}
# of one sign-off folder, drops in V
def level_drops(folder):
    if not os.path.isdir(folder):
        raise CheckError(f"no sign-off folder {folder}")
    corner, supply, ir_status = corner_supply(folder)
    files = sorted(glob.glob(os.path.join(folder, "ir", "*.voltage.csv")))
    if not files:
        raise CheckError(f"no ir/*.voltage.csv in {folder}")
    drops = {}
    for path in files:
        rail = os.path.basename(path)[: -len(".voltage.csv")]
        log_supply, log_worst = read_log(os.path.join(folder, "ir", f"{rail}.log"))
        lowest, highest = read_voltages(path)

        # A ground net is analysed at 0 V and rises, a supply net falls.
        if log_supply == 0.0:
            pins = highest
        elif abs(log_supply - supply) <= 0.0005:
            pins = log_supply - lowest
        else:
            raise CheckError(f"{rail} of {folder} was analysed at {log_supply} V, the corner {corner} "
                             f"is at {supply} V")
        drops[rail] = (max(pins, log_worst), pins, log_worst)
    return corner, supply, ir_status, drops


def main():
    parser = argparse.ArgumentParser(description="Add the tile's and the top's static drop per rail.")
    parser.add_argument("tile", help="sign-off output folder of the tile")
    parser.add_argument("top", help="sign-off output folder of the top")
    args = parser.parse_args()

    levels = {}
    try:
        for level in ("tile", "top"):
            levels[level] = level_drops(getattr(args, level))
    except CheckError as error:
        print(f"FAIL  check_ir_split: {error}")
        return 1

    for level, (corner, supply, ir_status, _) in levels.items():
        print(f"check_ir_split: {level} {getattr(args, level)}, corner {corner} at {supply:.2f} V, "
              f"ir check {ir_status}")
    if levels["tile"][1] != levels["top"][1]:
        print("FAIL  check_ir_split: the tile and the top were analysed at different supplies")
        return 1
    supply = levels["tile"][1]

    tile_rails = set(levels["tile"][3])
    top_rails = set(levels["top"][3])
    if tile_rails != top_rails:
        print(f"FAIL  check_ir_split: rails differ, tile {sorted(tile_rails)}, top {sorted(top_rails)}")
        return 1

    # The larger of the pins' and the solver's worst drop is taken.
    print()
    print(f"{'rail':<8} {'level':<6} {'pins mV':>9} {'solver mV':>10} {'drop %':>8}")
    totals = {}
    for rail in sorted(tile_rails):
        totals[rail] = 0.0
        for level in ("tile", "top"):
            drop, pins, solver = levels[level][3][rail]
            percent = 100.0 * drop / supply
            totals[rail] += percent
            note = f"  over the level's {LEVEL_PERCENT}%" if percent > LEVEL_PERCENT else ""
            print(f"{rail:<8} {level:<6} {1000 * pins:9.3f} {1000 * solver:10.3f} {percent:8.3f}{note}")
    print()
    for rail, total in totals.items():
        verdict = "PASS" if total <= BUDGET_PERCENT else "FAIL"
        print(f"{verdict}  {rail} tile plus top {total:.3f}% of {supply:.2f} V, budget {BUDGET_PERCENT}%")
    return 0 if all(total <= BUDGET_PERCENT for total in totals.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
