#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import traceback
from pathlib import Path


class Failure(Exception):
    pass


def file_stem(net):
    return re.sub(r"[^\w.!-]", "_", net)


def read_run(folder, def_path):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        run = json.loads(path.read_text())
        ir_check, inputs, level = run["checks"]["ir"], run["inputs"], run["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} has no ir check ({error.__class__.__name__}: {error})")
    if ir_check.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in ir_check.get("items", []))
        raise Failure(f"the ir check in {path} did not run to the end ({ir_check.get('status')}): {texts}")

    # results of an older layout must not pass for the current one
    if not def_path.is_file():
        raise Failure(f"DEF {def_path} is missing")
    if hashlib.sha256(def_path.read_bytes()).hexdigest() not in inputs.values():
        raise Failure(f"{def_path} is not the layout that {path} analysed; run the power and ir checks again")
    return level, ir_check


def stated_drop(ir_check, net, path):
    for item in ir_check.get("items", []):
        if item.get("name") == f"drop/{net}":
            found = re.search(r"([-\d.eE+]+) mV at ", item.get("text", ""))
            if not found:
                raise Failure(f"{path}: item drop/{net} gives no drop in mV: {item.get('text')!r}")
            return float(found[1]), item.get("status")
    raise Failure(f"{path}: the ir check has no item drop/{net}")


def worst_drop(path, supply_mv, is_power):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    worst = None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Voltage", "X location", "Y location"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Failure(f"{path}: columns {sorted(needed)} expected, found {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                volts, x, y = (float(row[key]) for key in ("Voltage", "X location", "Y location"))
            except (TypeError, ValueError):
                raise Failure(f"{path} line {number}: cannot read {row}")
            if not all(map(math.isfinite, (volts, x, y))):
                raise Failure(f"{path} line {number}: not a number in {row}")
            drop = supply_mv - 1e3 * volts if is_power else 1e3 * volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), x, y)
    if worst is None:
        raise Failure(f"{path} holds no voltage")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("FOLDER", "DEF"),
                        help="output folder of a run of the power and ir checks, and the DEF it analysed")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--supply-mv", type=float, required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    options = parser.parse_args()

    rails = [(options.power, True), (options.ground, False)]
    rows, totals = [], {net: 0.0 for net, _ in rails}
    for folder, def_path in options.level:
        folder = Path(folder)
        level, ir_check = read_run(folder, Path(def_path))
        for net, is_power in rails:
            path = folder / "ir" / f"{file_stem(net)}.voltage.csv"
            drop, instance, x, y = worst_drop(path, options.supply_mv, is_power)

            # the run states its drop to three digits, over logic cells and macros only, so the
            # worst over every row may lie above it but never below
            stated, verdict = stated_drop(ir_check, net, folder / "report.json")
            if drop < stated * 0.995 - 0.001:
                raise Failure(f"{path}: the worst drop of {drop:.3f} mV lies below the {stated:g} mV that the run "
                              f"states; is the supply of {options.supply_mv:g} mV right?")
            rows.append((level, net, drop, f"{instance} ({x:g}, {y:g})", verdict))
            totals[net] += drop

    print(f"{'level':<14}{'rail':<6}{'worst drop (mV)':>16}  {'own check':<10}  where")
    for level, net, drop, where, verdict in rows:
        print(f"{level:<14}{net:<6}{drop:>16.3f}  {verdict:<10}  {where}")
    for net, total in totals.items():
        print(f"{'both levels':<14}{net:<6}{total:>16.3f}  {'':<10}  budget {options.limit_mv:g} mV")

    over = [net for net, total in totals.items() if total > options.limit_mv]
    for net in over:
        print(f"FAIL ir_sum: {net} drops {totals[net]:.3f} mV over the levels, above {options.limit_mv:g} mV")
    if not over:
        worst = max(totals, key=totals.get)
        print(f"PASS ir_sum: {worst} drops at most {totals[worst]:.3f} mV over the levels (budget {options.limit_mv:g} mV)")
    return 1 if over else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL ir_sum: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("FAIL ir_sum: the check crashed")
        sys.exit(1)
