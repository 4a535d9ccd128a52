#!/usr/bin/env python3
import argparse
import re
import sys


def read_cell_report(path, register_pattern):
    modules = {}
    current = None
    for line in open(path):
        heading = re.match(r"=== (.+) ===$", line.strip())
        if heading:
            name = heading.group(1)
            current = None if name == "design hierarchy" else modules.setdefault(
                name, {"cells": 0, "registers": 0, "area": 0.0})
            continue
        if current is None:
            continue
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            current["cells"] = int(fields[0])
            current["area"] = float(fields[1])
        elif len(fields) == 3 and fields[1] != "-" and register_pattern.search(fields[2]):
            current["registers"] += int(fields[0])
    return modules


def read_instances(path, modules):
    children = {}
    parent = None
    for line in open(path):
        definition = re.match(r"module\s+\\?(\S+?)\s*\(", line)
        if definition:
            parent = definition.group(1)
            children[parent] = []
            continue
        instance = re.match(r"\s+\\?(\S+)\s+\\?(\S+)\s*\($", line)
        if parent and instance and instance.group(1) in modules:
            children[parent].append((instance.group(2), instance.group(1)))
    return children


def main():
    parser = argparse.ArgumentParser(description="cells and registers of each kept module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", default=r"_s?df", help="pattern of register cell names")
    parser.add_argument("--results", help="summary whose cell and register counts the total must match")
    parser.add_argument("cells", help="cell usage by module")
    parser.add_argument("netlist", help="hierarchical netlist")
    arguments = parser.parse_args()

    modules = read_cell_report(arguments.cells, re.compile(arguments.registers))
    if arguments.top not in modules:
        sys.exit(f"{arguments.cells}: no module {arguments.top}")
    children = read_instances(arguments.netlist, modules)

    rows = []

    def visit(module, path):
        rows.append((path or "(top level)", module, modules[module]))
        for instance, child in sorted(children.get(module, [])):
            visit(child, f"{path}.{instance}" if path else instance)

    visit(arguments.top, "")
    missing = set(modules) - {module for _, module, _ in rows}
    if missing:
        sys.exit(f"modules outside the hierarchy: {' '.join(sorted(missing))}")

    total = {key: sum(row[2][key] for row in rows) for key in ("cells", "registers", "area")}
    if arguments.results:
        for line in open(arguments.results):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("cells", "registers") and int(fields[1]) != total[fields[0]]:
                sys.exit(f"{arguments.results}: {fields[0]} {fields[1]}, but the units add up to {total[fields[0]]}")
    width = max(len(path) for path, _, _ in rows)
    print(f"{'unit':<{width}}  {'module':<24} {'cells':>7} {'registers':>9} {'area_um2':>12}")
    for path, module, counts in rows:
        print(f"{path:<{width}}  {module:<24} {counts['cells']:>7} {counts['registers']:>9} "
              f"{counts['area']:>12.1f}")
    print(f"{'total':<{width}}  {'':<24} {total['cells']:>7} {total['registers']:>9} {total['area']:>12.1f}")


if __name__ == "__main__":
    main()
