#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

# node positions come in um with four decimals, shapes in DEF units of 1 nm
TOLERANCE = 2
BUCKET = 20000
NEAR = 10000


class Failure(Exception):
    pass


def file_stem(net):
    return re.sub(r"[^\w.!-]", "_", net)


def tokens(path):
    words = re.sub(r"#[^\n]*", "", path.read_text()).replace(";", " ; ").split()
    if "PROPERTYDEFINITIONS" in words:
        start = words.index("PROPERTYDEFINITIONS")
        end = words.index("PROPERTYDEFINITIONS", start + 1)
        words = words[:start] + words[end + 1:]
    return words


def read_technology(path):
    if not path.is_file():
        raise Failure(f"technology LEF {path} is missing")
    words, layers, current = tokens(path), {}, None
    for index, word in enumerate(words):
        if current is None and word.upper() in ("VIA", "VIARULE", "SITE", "MACRO"):
            break
        if current is None and word == "LAYER":
            current = words[index + 1]
            layers[current] = {"type": None, "limit": None, "order": len(layers)}
        elif current and word == "END" and words[index + 1] == current:
            current = None
        elif current and word == "TYPE":
            layers[current]["type"] = words[index + 1]
        elif current and word == "DCCURRENTDENSITY":
            statement = words[index + 1:words.index(";", index)]
            if len(statement) != 2 or statement[0] != "AVERAGE":
                raise Failure(f"{path}: the current limit of {current} is not a plain average: {' '.join(statement)}")
            layers[current]["limit"] = float(statement[1])
    if not any(layer["limit"] for layer in layers.values()):
        raise Failure(f"{path} states no DCCURRENTDENSITY")
    return layers


# size and supply pin shapes of each macro, in nm
def read_macros(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"macro LEF {path} is missing")
        words = tokens(path)
        macro = pin = layer = use = None
        in_port, shapes, origin = False, [], (0, 0)
        for index, word in enumerate(words):
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "END" and in_port:
                in_port = False
            elif word == "END" and pin and following == pin:
                if use in ("POWER", "GROUND"):
                    macros[macro][1][pin] = shapes
                pin = None
            elif word == "END" and macro and following == macro:
                macro = None
            elif word == "MACRO" and macro is None:
                macro, origin = following, (0, 0)
                macros[macro] = [None, {}]
            elif word == "ORIGIN" and macro and pin is None:
                origin = (round(float(following) * 1000), round(float(words[index + 2]) * 1000))
            elif word == "SIZE" and macro and pin is None:
                macros[macro][0] = (round(float(following) * 1000), round(float(words[index + 3]) * 1000))
            elif word == "PIN" and macro and pin is None:
                pin, use, shapes = following, None, []
            elif word == "USE" and pin:
                use = following
            elif word == "PORT" and pin:
                in_port = True
            elif word == "LAYER" and in_port:
                layer = following
            elif word == "RECT" and in_port:
                statement = words[index + 1:words.index(";", index)]
                if statement[:1] == ["MASK"]:
                    statement = statement[2:]
                try:
                    box = tuple(round(float(value) * 1000) for value in statement)
                except ValueError:
                    box = ()
                if len(box) != 4:
                    raise Failure(f"{path}: cannot read 'RECT {' '.join(statement)}' of {macro}/{pin}")
                shapes.append((layer, (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])))
            elif word == "POLYGON" and in_port:
                raise Failure(f"{path}: {macro}/{pin} has a polygon, which this check does not read")
    for macro, (size, _) in macros.items():
        if size is None:
            raise Failure(f"macro {macro} in the LEF has no SIZE")
    return macros


def placed(box, x, y, orient, size):
    left, low, right, high = box
    width, height = size
    if orient == "S":
        left, low, right, high = width - right, height - high, width - left, height - low
    elif orient == "FN":
        left, right = width - right, width - left
    elif orient == "FS":
        low, high = height - high, height - low
    elif orient != "N":
        raise Failure(f"orientation {orient} of a macro is not handled")
    return (left + x, low + y, right + x, high + y)


def sections(path, names):
    found, current = {name: [] for name in names}, None
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 2)
            if not words:
                continue
            if current is None and words[0] == "UNITS":
                found.setdefault("UNITS", []).append(line)
            elif current is None and words[0] in names:
                current = words[0]
                found[current].append(line)
            elif current and words[0] == "END" and words[1:2] == [current]:
                current = None
            elif current:
                found[current].append(line)
    return {name: " ".join(lines).replace("(", " ( ").replace(")", " ) ") for name, lines in found.items()}


def read_vias(text, path):
    vias = {}
    for statement in text.split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: cannot read the via '{' '.join(words[:4])}'")
        fields = {}
        for part in " ".join(words[2:]).split("+")[1:]:
            key, *values = part.split()
            fields[key] = [int(value) if re.fullmatch(r"-?\d+", value) else value for value in values]
        if "VIARULE" not in fields:
            raise Failure(f"{path}: via {words[1]} is not a generated via, which this check does not read")
        bottom, cut, top = fields["LAYERS"]
        rows, columns = fields.get("ROWCOL", [1, 1])
        cut_x, cut_y = fields["CUTSIZE"]
        space_x, space_y = fields["CUTSPACING"]
        enclosure = fields["ENCLOSURE"]
        offset = fields.get("OFFSET", [0, 0, 0, 0])
        origin = fields.get("ORIGIN", [0, 0])
        span_x = columns * cut_x + (columns - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        boxes = {}
        for layer, (extra_x, extra_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            left = origin[0] + shift_x - span_x // 2 - extra_x
            low = origin[1] + shift_y - span_y // 2 - extra_y
            boxes[layer] = (left, low, left + span_x + 2 * extra_x, low + span_y + 2 * extra_y)
        vias[words[1]] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "boxes": boxes}
    return vias


class Net:
    def __init__(self, name):
        self.name = name
        self.shapes = defaultdict(list)
        self.cells = defaultdict(list)
        self.vias = []
        self.pins = set()

    def add(self, layer, box, kind):
        self.shapes[layer].append((box, kind))


def read_wiring(text, net, vias, path):
    chosen = [statement for statement in text.split(";") if statement.split()[:2] == ["-", net.name]]
    if len(chosen) != 1:
        raise Failure(f"{path}: {len(chosen)} special nets named {net.name}")
    words = chosen[0].split()
    position = 2
    while position < len(words) and words[position] == "(":
        close = words.index(")", position)
        if words[position + 1] == "*":
            net.pins.add(words[position + 2])
        position = close + 1
    layer, width, points = None, 0, []
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width, points = words[position + 1], int(words[position + 2]), []
            position += 3
        elif word == "+":
            key = words[position + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                position += 1
            elif key == "FIXEDBUMP":
                position += 2
            elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                position += 3
            else:
                raise Failure(f"{path}: '+ {key}' in the wiring of {net.name} is not read by this check")
        elif word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            last = points[-1] if points else None
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if points and width:
                (x0, y0), half = last, width // 2
                if x0 != x and y0 != y:
                    raise Failure(f"{path}: a diagonal wire of {net.name} on {layer}")
                net.add(layer, (min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half), "wire")
            points.append((x, y))
            position = close + 1
        elif word in vias and points:
            if words[position + 1:position + 2] == ["DO"]:
                raise Failure(f"{path}: a via array (DO ... BY) on {net.name} is not read by this check")
            kind, (x, y) = vias[word], points[-1]
            boxes = {name: (box[0] + x, box[1] + y, box[2] + x, box[3] + y) for name, box in kind["boxes"].items()}
            net.vias.append({"name": word, "at": (x, y), "cuts": kind["cuts"], "cut": kind["cut"],
                             "bottom": kind["bottom"], "top": kind["top"], "boxes": boxes, "current": 0.0})
            for layer, box in boxes.items():
                net.add(layer, box, word)
            position += 1
        else:
            raise Failure(f"{path}: cannot read '{word}' in the wiring of {net.name}")


def read_pins(text, net, path):
    for statement in text.split(";")[1:]:
        words = statement.split()
        if "NET" not in words or words[words.index("NET") + 1] != net.name:
            continue
        for port in " ".join(words).split("+ PORT"):
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)[^(+]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if shapes and not where:
                raise Failure(f"{path}: pin {words[1]} of {net.name} is not placed")
            for layer, *values in shapes:
                x, y, orient = int(where[1]), int(where[2]), where[3]
                left, low, right, high = (int(value) for value in values)
                if orient not in ("N", "S", "FN", "FS"):
                    raise Failure(f"{path}: pin {words[1]} has orientation {orient}, which is not handled")
                if orient in ("S", "FN"):
                    left, right = -right, -left
                if orient in ("S", "FS"):
                    low, high = -high, -low
                net.add(layer, (x + left, y + low, x + right, y + high), "pin")


def read_placed(text, nets, macros, path, into):
    for statement in text.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[2] not in macros:
            continue
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if not where:
            raise Failure(f"{path}: macro {words[1]} is not placed")
        size, pins = macros[words[2]]
        for net in nets:
            for pin in net.pins & pins.keys():
                for layer, box in pins[pin]:
                    getattr(net, into)[layer].append((placed(box, int(where[1]), int(where[2]), where[3], size), f"{words[1]}/{pin}"))


def inside(box, point):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def distance(box, point):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def buckets_of(box):
    for i in range((box[0] - TOLERANCE) // BUCKET, (box[2] + TOLERANCE) // BUCKET + 1):
        for j in range((box[1] - TOLERANCE) // BUCKET, (box[3] + TOLERANCE) // BUCKET + 1):
            yield i, j


def index(shapes):
    found = {layer: defaultdict(list) for layer in shapes}
    for layer, entries in shapes.items():
        for entry in entries:
            for key in buckets_of(entry[0]):
                found[layer][key].append(entry)
    return found


def limit_of(layers, layer):
    if not layers[layer]["limit"]:
        raise Failure(f"the technology LEF gives {layer} no current limit")
    return layers[layer]["limit"]


# worst ratio, density and place on each layer of one net
def judge_net(net, csv_path, layers):
    if not csv_path.is_file():
        raise Failure(f"{csv_path} is missing")
    wires, cells = index(net.shapes), index(net.cells)
    vias = defaultdict(lambda: defaultdict(list))
    for via in net.vias:
        x, y = via["at"]
        vias[(via["bottom"], via["top"])][(x // BUCKET, y // BUCKET)].append(via)

    worst, unmatched, rows, in_cells = {}, [], 0, [0, 0.0]
    with open(csv_path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            raise Failure(f"{csv_path}: header {header} differs from {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                first = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                second = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError, OverflowError):
                raise Failure(f"{csv_path} line {number}: cannot read {row}")
            if not math.isfinite(amperes) or len(row) != 7:
                raise Failure(f"{csv_path} line {number}: cannot read {row}")
            if first[0] not in layers or second[0] not in layers:
                raise Failure(f"{csv_path} line {number}: layer {first[0]} or {second[0]} is not in the technology LEF")
            rows += 1
            milliamperes = amperes * 1e3

            # wire: overlapping shapes are one piece of metal to the solver, so the widest shape under
            # both nodes gives the width
            if first[0] == second[0]:
                layer, start, end = first[0], first[1:], second[1:]
                best = None
                for box, kind in wires.get(layer, {}).get((start[0] // BUCKET, start[1] // BUCKET), []):
                    if inside(box, start) and inside(box, end):
                        across = box[3] - box[1] if start[1] == end[1] else box[2] - box[0] if start[0] == end[0] else min(box[2] - box[0], box[3] - box[1])
                        if best is None or across > best[0]:
                            best = (across, kind)

                # a node inside a standard cell's own supply pin is the cell's metal, which the cell
                # library answers for, so such a segment is counted but not judged
                if best is None:
                    on_grid = [any(inside(box, node) for box, _ in wires.get(layer, {}).get((node[0] // BUCKET, node[1] // BUCKET), [])) for node in (start, end)]
                    on_cell = [any(inside(box, node) for box, _ in cells.get(layer, {}).get((node[0] // BUCKET, node[1] // BUCKET), [])) for node in (start, end)]
                    if all(grid or cell for grid, cell in zip(on_grid, on_cell)) and any(on_cell):
                        in_cells[0] += 1
                        in_cells[1] = max(in_cells[1], milliamperes)
                    else:
                        unmatched.append(number)
                    continue
                density = milliamperes / (best[0] / 1000)
                ratio = density / limit_of(layers, layer)
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, f"{start[0] / 1000:g},{start[1] / 1000:g} to {end[0] / 1000:g},{end[1] / 1000:g}, {best[0] / 1000:g} um wide ({best[1]})")
                continue

            # via: the solver splits an array into several resistors and joins each to the nearest
            # node of either layer, which can lie some microns outside the footprint, so a row goes to
            # the array of its two layers that lies nearest to both nodes
            lower, upper = sorted((first, second), key=lambda node: layers[node[0]]["order"])
            pair = vias.get((lower[0], upper[0]), {})
            nearby = {id(via): via for i in (-1, 0, 1) for j in (-1, 0, 1)
                      for via in pair.get((lower[1] // BUCKET + i, lower[2] // BUCKET + j), [])}
            candidates = sorted((distance(via["boxes"][lower[0]], lower[1:]) + distance(via["boxes"][upper[0]], upper[1:]), key)
                                for key, via in nearby.items())
            if not candidates or candidates[0][0] > NEAR:
                unmatched.append(number)
                continue
            via = nearby[candidates[0][1]]
            via["current"] += milliamperes
    if rows == 0:
        raise Failure(f"{csv_path} holds no segment")
    if unmatched:
        raise Failure(f"{csv_path}: {len(unmatched)} of {rows} segments lie on no wire, pin or via of {net.name} in the layout "
                      f"(lines {', '.join(map(str, unmatched[:5]))}); is the layout the one that was analysed?")

    for via in net.vias:
        cut = via["cut"]
        # a cut layer's limit is read in mA per cut, and every cut of an array is taken to carry an
        # equal part, since the solver does not say how the array shares its current
        density = via["current"] / via["cuts"]
        ratio = density / limit_of(layers, cut)
        if cut not in worst or ratio > worst[cut][0]:
            worst[cut] = (ratio, density, f"{via['name']} at {via['at'][0] / 1000:g},{via['at'][1] / 1000:g}, {via['current']:.4g} mA over {via['cuts']} cuts")
    return worst, rows, in_cells


# currents of an older layout must not be judged against the current one
def layout_of(folder, def_path):
    report = folder / "report.json"
    if not report.is_file():
        raise Failure(f"{report} is missing")
    try:
        run = json.loads(report.read_text())
        status = run["checks"]["ir"]["status"]
        inputs = run["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report} has no ir check ({error})")
    if status not in ("pass", "fail"):
        raise Failure(f"the ir check in {report} did not run to the end ({status})")
    if not def_path.is_file():
        raise Failure(f"DEF {def_path} is missing")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if digest not in inputs.values():
        raise Failure(f"{def_path} is not the layout that {report} analysed; run the power and ir checks again")
    return run["top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--technology", type=Path, required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--macro", type=Path, action="append", default=[], help="LEF of a memory or hardened block")
    parser.add_argument("--cells", type=Path, action="append", default=[], help="LEF of the standard cells")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("FOLDER", "DEF"))
    parser.add_argument("--net", action="append", default=None)
    options = parser.parse_args()
    nets = options.net or ["VDD", "VSS"]

    layers = read_technology(options.technology)
    macros = read_macros(options.macro)
    cells = read_macros(options.cells)
    results, failed = [], []
    for folder, def_path in options.level:
        folder, def_path = Path(folder), Path(def_path)
        level = layout_of(folder, def_path)
        text = sections(def_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        if "DISTANCE MICRONS 1000 ;" not in text.get("UNITS", ""):
            raise Failure(f"{def_path}: DEF units other than 1000 a micron are not handled")
        vias = read_vias(text["VIAS"], def_path)
        wiring = [Net(name) for name in nets]
        for net in wiring:
            read_wiring(text["SPECIALNETS"], net, vias, def_path)
            read_pins(text["PINS"], net, def_path)
        read_placed(text["COMPONENTS"], wiring, macros, def_path, "shapes")
        read_placed(text["COMPONENTS"], wiring, cells, def_path, "cells")
        for net in wiring:
            worst, rows, in_cells = judge_net(net, folder / "ir" / f"{file_stem(net.name)}.current.csv", layers)
            print(f"{level} {net.name}: {rows} segments, {len(net.vias)} via arrays; "
                  f"{in_cells[0]} segments inside cells' own pins not judged (at most {in_cells[1]:.3g} mA)")
            for layer, entry in sorted(worst.items(), key=lambda item: layers[item[0]]["order"]):
                results.append((layer, net.name, level, *entry))

    print(f"{'level':<12}{'net':<5}{'layer':<10}{'worst':>12}{'limit':>8}  {'unit':<7}{'ratio':>7}  where")
    for layer, net, level, ratio, density, where in results:
        unit = "mA/cut" if layers[layer]["type"] == "CUT" else "mA/um"
        print(f"{level:<12}{net:<5}{layer:<10}{density:>12.4g}{layers[layer]['limit']:>8g}  {unit:<7}{ratio:>7.4f}  {where}")
        if ratio > 1:
            failed.append(f"{level} {net} {layer} at {ratio:.3g} times its limit")
    if failed:
        for text in failed:
            print(f"FAIL current_density: {text}")
        return 1
    top = max(results, key=lambda entry: entry[3])
    print(f"PASS current_density: worst {top[0]} of {top[2]} {top[1]} at {top[3]:.4f} of its limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL current_density: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("FAIL current_density: the check crashed")
        sys.exit(1)
