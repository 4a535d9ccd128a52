#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$")
INVERTER = re.compile(r"^sg13g2_inv_[0-9]+$")
SPARE_TIES = {"CLK": "sg13g2_tielo", "D": "sg13g2_tielo", "SCD": "sg13g2_tielo", "SCE": "sg13g2_tielo",
              "RESET_B": "sg13g2_tiehi"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigned = set()
        self.sequential = False


def parse_range(stream, position):
    # [msb:lsb] starting at the opening bracket
    msb = int(stream[position + 1][1])
    if stream[position + 2][1] != ":":
        raise NetlistError("bus declaration without a range")
    lsb = int(stream[position + 3][1])
    return (msb, lsb), position + 5


def bits_of(range_):
    msb, lsb = range_
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse_modules(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    modules = {}
    position = 0
    while position < len(stream):
        kind, value = stream[position]
        if value == "module":
            module, position = parse_module(stream, position + 1)
            modules[module.name] = module
        else:
            position += 1
    return modules


def parse_module(stream, position):
    module = Module(stream[position][1])
    while stream[position][1] != ";":
        position += 1
    position += 1

    while True:
        kind, value = stream[position]
        if value == "endmodule":
            return module, position + 1
        if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            position = parse_declaration(stream, position, module)
        elif kind in ("name", "escaped") and stream[position + 1][0] in ("name", "escaped") \
                and stream[position + 2][1] == "(":
            position = parse_instance(stream, position, module)
        else:
            start = position
            position = skip_statement(stream, position)
            # nets joined by an assign are never taken for open
            if value == "assign":
                module.assigned.update(item for kind, item in stream[start + 1:position]
                                       if kind in ("name", "escaped"))


def skip_statement(stream, position):
    depth = 0
    while True:
        value = stream[position][1]
        if value in ("(", "{", "["):
            depth += 1
        elif value in (")", "}", "]"):
            depth -= 1
        elif value == ";" and depth == 0:
            return position + 1
        elif value == "endmodule" and depth == 0:
            return position
        position += 1


def parse_declaration(stream, position, module):
    keyword = stream[position][1]
    position += 1
    range_ = None
    if stream[position][1] == "[":
        range_, position = parse_range(stream, position)
    while True:
        kind, value = stream[position]
        if kind in ("name", "escaped"):
            if keyword in ("input", "output", "inout"):
                module.directions[value] = keyword
            if range_ is not None:
                module.widths[value] = range_
        elif value == ";":
            return position + 1
        position += 1


def parse_expression(stream, position, module):
    # a pin's connection as a list of net names, most significant first
    kind, value = stream[position]
    if value == "{":
        nets = []
        position += 1
        while stream[position][1] != "}":
            if stream[position][1] == ",":
                position += 1
                continue
            part, position = parse_expression(stream, position, module)
            nets.extend(part)
        return nets, position + 1
    if kind == "number":
        return [f"const:{value}"], position + 1
    if kind in ("name", "escaped"):
        position += 1
        if stream[position][1] == "[":
            first = int(stream[position + 1][1])
            if stream[position + 2][1] == ":":
                last = int(stream[position + 3][1])
                return [f"{value}[{bit}]" for bit in bits_of((first, last))], position + 5
            return [f"{value}[{first}]"], position + 3
        if value in module.widths:
            return [f"{value}[{bit}]" for bit in bits_of(module.widths[value])], position
        return [value], position
    if value == ")":
        return [], position
    raise NetlistError(f"unreadable connection at {value!r}")


def parse_instance(stream, position, module):
    cell = stream[position][1]
    name = stream[position + 1][1]
    position += 3
    pins = {}
    while stream[position][1] != ")":
        if stream[position][1] == ",":
            position += 1
            continue
        if stream[position][1] != ".":
            raise NetlistError(f"instance {name}: connection by order is not read")
        pin = stream[position + 1][1]
        if stream[position + 2][1] != "(":
            raise NetlistError(f"instance {name}: pin {pin} without a connection")
        nets, position = parse_expression(stream, position + 3, module)
        if stream[position][1] != ")":
            raise NetlistError(f"instance {name}: pin {pin} not closed")
        pins[pin] = nets
        position += 1
    if stream[position + 1][1] != ";":
        raise NetlistError(f"instance {name}: missing semicolon")
    module.instances.append((cell, name, pins))
    return position + 2


def pin_bits(library, cell, pin, nets):
    # one (pin bit name, net) pair per bit, pin bits named like nets
    model = library.get(cell)
    if not nets:
        return []
    if len(nets) == 1 and (model is None or pin not in model.widths):
        return [(pin, nets[0])]
    if model is None or pin not in model.widths:
        raise NetlistError(f"cell {cell}: bus on pin {pin} without a known width")
    bits = bits_of(model.widths[pin])
    if len(bits) != len(nets):
        raise NetlistError(f"cell {cell}: pin {pin} has {len(bits)} bits but {len(nets)} nets")
    return [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]


class Level:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.sinks = defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        self.drivers = {}
        self.cells = {}
        self.pins = defaultdict(int)
        for cell, name, pins in module.instances:
            if cell not in library:
                raise NetlistError(f"{module.name}: no model for cell {cell} ({name})")
            model = library[cell]
            self.cells[name] = cell
            outputs = {}
            inputs = {}
            for pin, nets in pins.items():
                if pin not in model.directions:
                    raise NetlistError(f"{module.name}: cell {cell} has no pin {pin} ({name})")
                for bit, net in pin_bits(library, cell, pin, nets):
                    self.pins[net] += 1
                    if model.directions[pin] == "output":
                        outputs[bit] = net
                        self.drivers[net] = name
                    else:
                        inputs[bit] = net
                        self.sinks[net].append((name, bit))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
        if "scan_out" not in module.widths:
            raise NetlistError(f"{module.name} has no scan_out bus")
        self.port_sinks = {f"scan_out[{bit}]" for bit in bits_of(module.widths["scan_out"])}

    def clock_root(self, net):
        # the input port behind a clock pin, through buffers, inverters and clock gates
        for _ in range(64):
            if self.module.directions.get(net) == "input":
                return net
            name = self.drivers.get(net)
            if name is None:
                return None
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.inputs[name].get("A")
            elif "GCLK" in self.library[cell].directions:
                net = self.inputs[name].get("CLK")
            else:
                return None
        return None

    def spare_fault(self, name):
        # why a spare flop counts as a flop in use, or None while it is idle
        for pin, tie in SPARE_TIES.items():
            net = self.inputs[name].get(pin)
            if net is None:
                return f"{pin} open"
            driver = self.drivers.get(net)
            if driver is None or not driver.startswith("spare_") or self.cells[driver] != tie:
                return f"{pin} on {net}, not on a spare {tie}"
        for pin in ("Q", "Q_N"):
            net = self.outputs[name].get(pin)
            if net is None:
                continue
            port = net.split("[")[0]
            if self.pins[net] > 1 or port in self.module.directions or net in self.module.assigned \
                    or port in self.module.assigned:
                return f"{pin} drives {net}"
        return None

    def is_scan_flop(self, name):
        model = self.library[self.cells[name]]
        return model.sequential and "SCD" in model.directions and "SCE" in model.directions

    def sequential_cells(self):
        for name, cell in self.cells.items():
            if self.library[cell].sequential:
                yield name, cell

    def endpoints(self, net, parity):
        # chain elements fed by a net, seen through buffers and inverters
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            current, polarity = pending.pop()
            if (current, polarity) in seen:
                continue
            seen.add((current, polarity))
            if current in self.port_sinks:
                found.append(("port", current, polarity))
            for name, pin in self.sinks.get(current, []):
                cell = self.cells[name]
                model = self.library[cell]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    flip = 1 if INVERTER.match(cell) else 0
                    for output in self.outputs[name].values():
                        pending.append((output, polarity ^ flip))
                elif self.is_scan_flop(name) and pin == "SCD":
                    found.append(("flop", name, polarity))
                elif model.sequential and "GATE_N" in model.directions and pin == "D":
                    found.append(("latch", name, polarity))
                elif not model.sequential and cell not in self.library.cells_only and pin.startswith("scan_in["):
                    found.append(("partition", (name, pin), polarity))
        return found


class Library(dict):
    def __init__(self):
        super().__init__()
        self.cells_only = set()


MODEL = re.compile(r"^\s*(?:primitive|module)\s+(\w+)(.*?)^\s*end(?:primitive|module)\b", re.DOTALL | re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.MULTILINE)
STORAGE = re.compile(r"\bihp_(?:dff|latch)\w*\s*\(")


def read_models(path):
    # cell models: only pin directions, bus widths and whether the cell holds state are needed
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    models = {}
    for match in MODEL.finditer(text):
        module = Module(match.group(1))
        for declaration in DECLARATION.finditer(match.group(2)):
            direction, msb, lsb, names = declaration.groups()
            for name in (item.strip() for item in names.split(",")):
                module.directions[name] = direction
                if msb is not None:
                    module.widths[name] = (int(msb), int(lsb))
        module.sequential = bool(STORAGE.search(match.group(2)))
        models[module.name] = module
    if not models:
        raise NetlistError(f"{path}: no cell model found")
    return models


def load_library(model_files, partition):
    library = Library()
    for path in model_files:
        for name, module in read_models(path).items():
            library[name] = module
            library.cells_only.add(name)
    if partition is not None:
        library[partition.name] = partition
    return library


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.members = []
        self.lockups = []
        self.order = []
        self.parts = []
        self.length = 0
        self.lockup_count = 0
        self.parity = 0


def trace_chain(level, start, chains_below):
    # follows one chain from a scan input to a scan output
    chain = Chain(start)
    parity = 0
    net = start
    visited = set()
    while True:
        found = level.endpoints(net, parity)
        if not found:
            raise NetlistError(f"chain from {start} is cut after {chain.length} flops at net {net}")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise NetlistError(f"chain from {start} forks after {chain.length} flops at net {net} ({names})")
        kind, element, parity = found[0]
        if kind == "port":
            chain.end = element
            chain.parity = parity
            return chain
        if element in visited:
            raise NetlistError(f"chain from {start} closes a loop at {element}")
        visited.add(element)
        chain.order.append((kind, element))
        if kind == "flop":
            chain.members.append(element)
            chain.length += 1
            net = level.outputs[element].get("Q")
            if net is None:
                raise NetlistError(f"scan flop {element} has no Q connection")
        elif kind == "latch":
            chain.lockups.append(element)
            chain.lockup_count += 1
            net = level.outputs[element].get("Q")
            if net is None:
                raise NetlistError(f"lockup latch {element} has no Q connection")
        else:
            instance, pin = element
            bit = pin[len("scan_in["):-1]
            if bit not in chains_below:
                raise NetlistError(f"{instance}.{pin} starts no chain of the partition")
            below = chains_below[bit]
            chain.length += below.length
            chain.lockup_count += below.lockup_count
            parity ^= below.parity
            chain.parts.append((instance, bit))
            net = level.outputs[instance].get(f"scan_out[{bit}]")
            if net is None:
                raise NetlistError(f"{instance}.scan_out[{bit}] is not connected")


def check_crossings(level, order, label):
    # every change of clock tree along a chain needs a lockup latch open in the launching tree's low phase
    problems = []
    counts = defaultdict(int)
    crossings = []
    previous = None
    latch_root = None
    for kind, element in order:
        if kind == "partition":
            previous = None
            latch_root = None
            continue
        if kind == "latch":
            latch_root = level.clock_root(level.inputs[element].get("GATE_N"))
            continue
        root = level.clock_root(level.inputs[element].get("CLK"))
        if root is None:
            problems.append(f"{label}: scan flop {element} has no clock from a port")
            continue
        counts[root] += 1
        if previous is not None and root != previous:
            crossings.append(f"{previous} -> {root}")
            if latch_root != previous:
                problems.append(f"{label}: {previous} -> {root} at {element} without a lockup latch "
                                f"clocked by {previous}")
        previous = root
        latch_root = None
    trees = ", ".join(f"{root} {count}" for root, count in counts.items())
    return trees, crossings, problems


def scan_inputs(module):
    if "scan_in" not in module.widths:
        raise NetlistError(f"{module.name} has no scan_in bus")
    return sorted(bits_of(module.widths["scan_in"]))


def trace_level(level):
    chains = {}
    for bit in scan_inputs(level.module):
        start = f"scan_in[{bit}]"
        if not level.sinks.get(start):
            raise NetlistError(f"{level.module.name}: {start} drives nothing")
        chains[str(bit)] = start
    return chains


def check_coverage(level, chains, label, problems):
    # every scan flop on exactly one chain, no flop without scan, no latch off the chains
    on_chain = defaultdict(int)
    lockups = set()
    for chain in chains:
        for flop in chain.members:
            on_chain[flop] += 1
        lockups.update(chain.lockups)
    flops = []
    latches = []
    for name, cell in level.sequential_cells():
        directions = level.library[cell].directions
        if "GCLK" in directions:
            continue
        if "GATE" in directions or "GATE_N" in directions:
            latches.append(name)
        else:
            flops.append(name)
    spares = {name: level.spare_fault(name) for name in flops if name.startswith("spare_")}
    idle = {name for name, fault in spares.items() if fault is None}
    scan = [name for name in flops if level.is_scan_flop(name)]
    plain = [name for name in flops if not level.is_scan_flop(name) and name not in idle]
    off = [name for name in scan if on_chain.get(name, 0) == 0 and name not in idle]
    twice = [name for name, count in on_chain.items() if count > 1]
    loose = [name for name in latches if name not in lockups]
    print(f"{label}: {counted(len(scan), 'scan flop')}, {sum(on_chain.values())} on chains, {len(off)} on none, "
          f"{counted(len(plain), 'flop')} without scan, {counted(len(latches), 'latch')} "
          f"({len(loose)} off the chains)")
    print(f"{label}: {len(idle)} spare flops exempted")
    for name, fault in sorted(spares.items()):
        if fault is not None:
            print(f"{label}: spare flop {name} is judged as a flop in use: {fault}")
    if off:
        problems.append(f"{label}: {len(off)} scan flops on no chain, first {off[0]}")
    if twice:
        problems.append(f"{label}: {len(twice)} flops on more than one chain, first {twice[0]}")
    if plain:
        problems.append(f"{label}: {len(plain)} flops without scan, first {plain[0]}")
    if loose:
        problems.append(f"{label}: {len(loose)} latches on no chain, first {loose[0]}")
    return len(scan), len(idle & set(scan))


def describe(parity):
    return "inverting" if parity else "not inverting"


def counted(number, noun):
    if number == 1:
        return f"{number} {noun}"
    return f"{number} {noun}es" if noun.endswith("ch") else f"{number} {noun}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--header", required=True)
    arguments = parser.parse_args()

    problems = []
    try:
        partition = single_module(arguments.partition)
        top = single_module(arguments.top)
        cells = load_library(arguments.cells, None)
        line = Level(partition, cells)
        chip = Level(top, load_library(arguments.cells, partition))

        # partition chains, traced once for every instance
        partition_chains = {}
        for bit, start in trace_level(line).items():
            chain = trace_chain(line, start, {})
            if chain.end != f"scan_out[{bit}]":
                problems.append(f"{partition.name} chain {bit}: {start} ends at {chain.end}")
            partition_chains[bit] = chain
            trees, crossings, faults = check_crossings(line, chain.order, f"{partition.name} chain {bit}")
            problems += faults
            print(f"{partition.name} chain {bit}: {counted(chain.length, 'flop')} ({trees}), "
                  f"{counted(chain.lockup_count, 'lockup latch')}, tree changes: {', '.join(crossings) or 'none'}, "
                  f"{describe(chain.parity)}")
        line_flops, line_idle = check_coverage(line, partition_chains.values(), partition.name, problems)

        # chains from the top ports
        top_chains = []
        entered = defaultdict(set)
        for bit, start in trace_level(chip).items():
            chain = trace_chain(chip, start, partition_chains)
            trees, crossings, faults = check_crossings(chip, chain.order, f"chain {bit}")
            problems += faults
            if chain.end != f"scan_out[{bit}]":
                problems.append(f"chain {bit}: {start} ends at {chain.end}")
            if chain.length == 0:
                problems.append(f"chain {bit}: no flop between {start} and {chain.end}")
            for instance, sub in chain.parts:
                entered[instance].add(sub)
            if chain.parts:
                where = ", ".join(f"{instance} chain {sub}" for instance, sub in chain.parts)
            else:
                where = f"{top.name} alone: {trees}, tree changes: {', '.join(crossings) or 'none'}"
            top_chains.append((int(bit), chain))
            print(f"chain {bit}: {start} -> {chain.end}, {counted(chain.length, 'flop')}, "
                  f"{counted(chain.lockup_count, 'lockup latch')}, {describe(chain.parity)} ({where})")
        top_flops, top_idle = check_coverage(chip, [chain for _, chain in top_chains], top.name, problems)

        instances = [name for cell, name, pins in top.instances if cell == partition.name]
        for instance in instances:
            if entered[instance] != set(partition_chains):
                problems.append(f"{instance}: chains {sorted(entered[instance])} reached from the top ports, "
                                f"{sorted(partition_chains)} expected")
        through = sum(len(entered[instance]) for instance in instances)
        on_chains = sum(chain.length for _, chain in top_chains)
        in_netlists = top_flops + len(instances) * line_flops
        idle = top_idle + len(instances) * line_idle
        print(f"chains: {len(top_chains)}, {through} through {len(instances)} partitions and "
              f"{len(top_chains) - through} in the top alone")
        print(f"scan flops: {in_netlists} in the netlists ({top_flops} in the top, {line_flops} in each "
              f"partition), {on_chains} on the chains" + (f", {idle} idle spares aside" if idle else ""))
        if on_chains != in_netlists - idle:
            problems.append(f"{in_netlists - idle} scan flops in the netlists but {on_chains} on the chains")
        if len(top_chains) != arguments.chains:
            problems.append(f"{len(top_chains)} chains found, {arguments.chains} expected")
    except (NetlistError, OSError, ValueError, IndexError) as error:
        problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    top_chains.sort(key=lambda item: item[0])
    lengths = ", ".join(str(chain.length) for _, chain in top_chains)
    inverting = ", ".join(str(chain.parity) for _, chain in top_chains)
    with open(arguments.header, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(top_chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverting}}};\n")
    print("trace passed")
    return 0


def single_module(path):
    modules = parse_modules(path)
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, one expected")
    return next(iter(modules.values()))


if __name__ == "__main__":
    sys.exit(main())
