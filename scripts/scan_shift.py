#!/usr/bin/env python3
"""Scan chains of boldo_tile or boldo_sce, traced through the netlist and checked against a shift simulation."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\(\S+)"
    r"|//[^\n]*|/\*.*?\*/"
    r"|(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SYNCHRONIZERS = {"boldo_sync", "boldo_reset_sync"}
TILE = "boldo_tile"
TOP = "boldo_sce"
CLOCK_TO_Q = 0.1


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif other is not None:
            yield ("punct", other)


def statements(text):
    current = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield current
            current = []
        elif token == ("name", "endmodule") and not current:
            yield [token]
        else:
            current.append(token)
    if current:
        yield current


def bits_of(module, name, select):
    if select is not None:
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in module.ranges and module.ranges[name] is not None:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(module, items, position):
    kind, text = items[position]
    if (kind, text) == ("punct", "{"):
        bits = []
        position += 1
        while items[position] != ("punct", "}"):
            if items[position] == ("punct", ","):
                position += 1
                continue
            more, position = parse_expression(module, items, position)
            bits.extend(more)
        return bits, position + 1
    if kind == "constant":
        width, _, value = text.partition("'")
        count = int(width) if width else 1
        return [f"1'b{value[-1]}" if count == 1 else text] * count, position + 1
    if kind == "name":
        position += 1
        select = None
        if position < len(items) and items[position] == ("punct", "["):
            high = int(items[position + 1][1])
            if items[position + 2] == ("punct", ":"):
                select = (high, int(items[position + 3][1]))
                position += 5
            else:
                select = (high, high)
                position += 3
        return bits_of(module, text, select), position
    raise ValueError(f"unexpected {text!r} in a connection of module {module.name}")


def parse_declaration(module, items):
    direction = items[0][1]
    position = 1
    while position < len(items) and items[position][1] in ("wire", "reg", "logic", "signed"):
        position += 1
    span = None
    if position < len(items) and items[position] == ("punct", "["):
        span = (int(items[position + 1][1]), int(items[position + 3][1]))
        position += 5
    for kind, text in items[position:]:
        if kind != "name":
            continue
        module.ranges[text] = span
        if direction != "wire":
            module.ports[text] = direction


def parse_instance(module, items):
    cell = items[0][1]
    position = 1
    if items[position] == ("punct", "#"):
        depth = 0
        while True:
            position += 1
            if items[position] == ("punct", "("):
                depth += 1
            elif items[position] == ("punct", ")"):
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = items[position][1]
    position += 2
    pins = {}
    while position < len(items) and items[position] != ("punct", ")"):
        if items[position] == ("punct", ","):
            position += 1
            continue
        if items[position] != ("punct", "."):
            raise ValueError(f"positional connection on {name} in module {module.name}")
        pin = items[position + 1][1]
        position += 3
        if items[position] == ("punct", ")"):
            pins[pin] = []
        else:
            pins[pin], position = parse_expression(module, items, position)
        position += 1
    module.instances.append(Instance(cell, name, pins))


def parse_netlist(path):
    modules = {}
    module = None
    for items in statements(Path(path).read_text()):
        if not items:
            continue
        head = items[0][1]
        if head == "module":
            module = Module(items[1][1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            parse_declaration(module, items)
        elif head == "assign":
            equals = items.index(("punct", "="))
            left, _ = parse_expression(module, items, 1)
            right, _ = parse_expression(module, items, equals + 1)
            for target, source in zip(left, right):
                module.instances.append(Instance("assign", f"assign {target}", {"A": [source], "Y": [target]}))
        else:
            parse_instance(module, items)
    return modules


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name = KIT_SUFFIX.sub("", match[1])
            found = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match[2]):
                text = re.split(r"\b(?:input|inout)\b", declaration[1])[0]
                words = re.sub(r"\[[^\]]*\]", " ", text).replace(",", " ").split()
                found.update(word for word in words if word not in ("logic", "wire", "reg", "signed"))
            outputs[name] = found
    return outputs


def kind_of(cell):
    base = KIT_SUFFIX.sub("", cell)
    if cell == "assign" or base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("SDF"):
        return "scan_flop"
    if base.startswith("DFF"):
        return "flop"
    if base.startswith("ICG"):
        return "clock_gate"
    if cell == TILE:
        return "tile"
    return "other"


def rtl_hierarchy(rtl_files):
    texts = {Path(path): Path(path).read_text() for path in rtl_files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    children = {}
    for text in texts.values():
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            found = {}
            for child in re.finditer(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", match[2], re.S | re.M):
                if child[1] in names:
                    found[child[2]] = child[1]
            children[match[1]] = found
    return children


def synchronizer_paths(children, top, prefix=""):
    paths = []
    for instance, module in children.get(top, {}).items():
        path = f"{prefix}{instance}"
        if module in SYNCHRONIZERS:
            paths.append(path)
        else:
            paths.extend(synchronizer_paths(children, module, path + "/"))
    return paths


def synchronizer_of(children, top, name):
    """The synchronizer instance that holds a flop, from the module boundaries (/) in its name."""
    module = top
    walked = []
    for scope in name.split("/")[:-1]:
        instance = scope.split(".")[-1]
        module = children.get(module, {}).get(instance)
        if module is None:
            return None
        walked.append(instance)
        if module in SYNCHRONIZERS:
            return "/".join(walked)
    return None


class Level:
    """Connectivity of one module: loads and driver of every net."""

    def __init__(self, module, outputs, tile=None):
        self.module = module
        self.tile = tile
        self.loads = {}
        self.drivers = {}
        self.output_ports = set()
        self.input_ports = set()
        for port, direction in module.ports.items():
            for bit in bits_of(module, port, None):
                (self.output_ports if direction == "output" else self.input_ports).add(bit)
        for instance in module.instances:
            driven = self.output_pins(instance, outputs)
            for pin, nets in instance.pins.items():
                for offset, net in enumerate(nets):
                    bit = pin if len(nets) == 1 and not self.is_bus(instance, pin) else f"{pin}[{len(nets) - 1 - offset}]"
                    if pin in driven:
                        self.drivers.setdefault(net, []).append((instance, bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, bit))
        self.clock_roots = {}

    def is_bus(self, instance, pin):
        return instance.cell == TILE and self.tile is not None and self.tile.module.ranges.get(pin) is not None

    def output_pins(self, instance, outputs):
        if instance.cell == "assign":
            return {"Y"}
        if instance.cell == TILE and self.tile is not None:
            return {port for port, direction in self.tile.module.ports.items() if direction == "output"}
        return outputs.get(KIT_SUFFIX.sub("", instance.cell), set())

    def net_of(self, instance, bit):
        pin, _, index = bit.partition("[")
        nets = instance.pins.get(pin, [])
        if not nets:
            return None
        if index:
            return nets[len(nets) - 1 - int(index.rstrip("]"))]
        return nets[0]

    def endpoints(self, start):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports and net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for instance, bit in self.loads.get(net, []):
                kind = kind_of(instance.cell)
                if kind in ("buffer", "inverter") and bit == "A":
                    output = self.net_of(instance, "Y")
                    if output is not None:
                        stack.append((output, inversions + (kind == "inverter")))
                elif kind == "scan_flop" and bit == "SI":
                    found.append(("flop", instance, inversions))
                elif kind == "tile" and bit.startswith("scan_in["):
                    found.append(("tile", (instance, bit), inversions))
        return found

    def clock_root(self, net):
        """Port that a clock net comes from through buffers, inverters and clock gates, and its polarity."""
        path = []
        inversions = 0
        root = None
        while root is None:
            if net in self.clock_roots:
                root, polarity = self.clock_roots[net]
                inversions += polarity
                break
            path.append((net, inversions))
            if net in self.input_ports:
                root = net
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = f"unknown (net {net} has {len(drivers)} drivers)"
                break
            instance, _ = drivers[0]
            kind = kind_of(instance.cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.net_of(instance, "A")
            elif kind == "clock_gate":
                net = self.net_of(instance, "CLK")
            else:
                root = f"unknown (net {net} is driven by {instance.cell} {instance.name})"
            if net is None:
                root = f"unknown (an input of {instance.name} is unconnected)"
        for visited, at in path:
            self.clock_roots[visited] = (root, (inversions - at) % 2)
        return (root, inversions % 2)


def domain_list(domains):
    return ", ".join(f"{name} {count}" for name, count in domains.items())


def domain_name(root, polarity):
    return root if not polarity else f"{root} inverted"


def trace_chain(level, start, tile_chains):
    """Flops of one chain in shift order, its inversions and where it ends."""
    chain = {"flops": [], "inversions": 0, "end": None, "problems": [], "parts": []}
    net = start
    visited = set()
    while True:
        ends = level.endpoints(net)
        if not ends:
            chain["problems"].append(f"broken after {describe(chain)}: net {net} reaches no SI pin or scan_out port")
            return chain
        if len(ends) > 1:
            names = ", ".join(endpoint_name(end) for end in ends[:4])
            chain["problems"].append(f"forks after {describe(chain)}: net {net} reaches {names}")
            return chain
        kind, element, inversions = ends[0]
        chain["inversions"] += inversions
        if kind == "port":
            chain["end"] = element
            return chain
        if kind == "flop":
            if element.name in visited:
                chain["problems"].append(f"loops back to {element.name}")
                return chain
            visited.add(element.name)
            chain["flops"].append(element)
            chain["inversions"] += 1
            if not chain["parts"] or chain["parts"][-1][0] != level.module.name:
                chain["parts"].append([level.module.name, 0])
            chain["parts"][-1][1] += 1
            net = level.net_of(element, "QN")
            if net is None:
                chain["problems"].append(f"broken at {element.name}: QN is unconnected")
                return chain
            continue
        instance, bit = element
        inner = tile_chains.get(bit)
        if inner is None or inner["end"] is None:
            chain["problems"].append(f"enters {instance.name} at {bit}, which has no complete chain")
            return chain
        if (instance.name, bit) in visited:
            chain["problems"].append(f"loops back to {instance.name} {bit}")
            return chain
        visited.add((instance.name, bit))
        chain["flops"].extend((instance, flop) for flop in inner["flops"])
        chain["inversions"] += inner["inversions"]
        chain["parts"].append([f"{instance.name}.{bit}", len(inner["flops"])])
        net = level.net_of(instance, inner["end"])
        if net is None:
            chain["problems"].append(f"{instance.name} {inner['end']} is unconnected")
            return chain


def endpoint_name(end):
    kind, element, _ = end
    if kind == "port":
        return f"port {element}"
    if kind == "flop":
        return f"SI of {element.name}"
    return f"{element[0].name} {element[1]}"


def describe(chain):
    if not chain["flops"]:
        return "its scan_in"
    last = chain["flops"][-1]
    name = last.name if isinstance(last, Instance) else f"{last[0].name}/{last[1].name}"
    return f"{len(chain['flops'])} flops ({name})"


def port_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    return int(match[1]) if match else None


def trace_level(level, children, level_name, tile_level=None, tile_chains=None):
    """Every chain of a level, with the problems found in its structure."""
    scan_inputs = sorted((bit for bit in level.input_ports if bit.startswith("scan_in[")), key=port_index)
    chains = []
    for start in scan_inputs:
        index = port_index(start)
        chain = trace_chain(level, start, tile_chains or {})
        chain["index"] = index
        if chain["end"] is not None and chain["end"] != f"scan_out[{index}]":
            chain["problems"].append(f"ends at {chain['end']} instead of scan_out[{index}]")
        chains.append(chain)

    # Clock domain of every flop, tile flops through the tile's clock pin
    for chain in chains:
        domains = {}
        for flop in chain["flops"]:
            if isinstance(flop, Instance):
                root, polarity = level.clock_root(level.net_of(flop, "CLK"))
            else:
                instance, inner = flop
                inner_root, inner_polarity = tile_level.clock_root(tile_level.net_of(inner, "CLK"))
                pin_net = level.net_of(instance, inner_root) if inner_root in tile_level.input_ports else None
                if pin_net is None:
                    root, polarity = f"unknown (tile clock {inner_root})", 0
                else:
                    root, polarity = level.clock_root(pin_net)
                    polarity = (polarity + inner_polarity) % 2
            name = domain_name(root, polarity)
            domains[name] = domains.get(name, 0) + 1
        chain["domains"] = domains

    # Synchronizer flops on a chain
    for chain in chains:
        for flop in chain["flops"]:
            if isinstance(flop, Instance):
                holder = synchronizer_of(children, level_name, flop.name)
                if holder is not None:
                    chain["problems"].append(f"passes through synchronizer flop {flop.name} ({holder})")
    return chains


def check_arrangement(level, level_name, chains, children, tile_count):
    """Problems of the level as a whole: coverage, synchronizers, the designed order of chains."""
    problems = []
    on_chain = set()
    for chain in chains:
        for flop in chain["flops"]:
            if isinstance(flop, Instance):
                on_chain.add(flop.name)
    scan_flops = [instance for instance in level.module.instances if kind_of(instance.cell) == "scan_flop"]
    plain_flops = [instance for instance in level.module.instances if kind_of(instance.cell) == "flop"]
    missing = [flop.name for flop in scan_flops if flop.name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")

    expected = synchronizer_paths(children, level_name)
    found = set()
    for flop in plain_flops + scan_flops:
        holder = synchronizer_of(children, level_name, flop.name)
        if holder is not None:
            found.add(holder)
        elif flop in plain_flops:
            problems.append(f"flop {flop.name} ({flop.cell}) is outside the synchronizers and has no scan twin")
    for path in expected:
        if path not in found:
            problems.append(f"no flop of synchronizer {path} found by name, so synchronizers cannot be told apart")

    if level_name == TILE:
        for chain in chains:
            if set(chain["domains"]) - {"clk"}:
                chain["problems"].append(f"has flops outside clk ({domain_list(chain['domains'])})")
        return problems, len(scan_flops), sorted(found)

    core_flops = 0
    for flop in scan_flops:
        if domain_name(*level.clock_root(level.net_of(flop, "CLK"))) == "clk":
            core_flops += 1
    low = core_flops // 16
    high = -(-core_flops // 16)
    for chain in chains:
        index = chain["index"]
        if chain["problems"]:
            continue
        parts = chain["parts"]
        if index < 2 * tile_count:
            # One top flop by the scan pins heads the chain, then the tile's chain
            wanted = f"u_tile_{index // 2}.scan_in[{index % 2}]"
            if len(parts) < 2 or list(parts[0]) != [TOP, 1] or parts[1][0] != wanted:
                chain["problems"].append(f"does not start with one top flop and then {wanted} (parts {parts})")
            tiles = [part for part in parts if part[0] != TOP]
            if len(tiles) != 1:
                chain["problems"].append(f"passes through {len(tiles)} tile chains")
            top = sum(count for name, count in parts if name == TOP)
            if not low <= top <= high:
                chain["problems"].append(f"holds {top} top flops, not one sixteenth of {core_flops} ({low} to {high})")
            if set(chain["domains"]) - {"clk"}:
                chain["problems"].append(f"mixes clock domains ({domain_list(chain['domains'])})")
        else:
            if any(name != TOP for name, _ in parts):
                chain["problems"].append(f"passes through a tile (parts {parts})")
            if set(chain["domains"]) != {"reg_clk"}:
                chain["problems"].append(f"is not a reg_clk chain ({domain_list(chain['domains'])})")
    return problems, len(scan_flops), sorted(found)


def escaped(name):
    return f"\\{name} "


def write_annotation(directory, level, tile_level, netlists):
    """Clock-to-Q delay on every flop, so that no flop sees its neighbor's new value in a zero-delay clock tree."""
    sdf_directory = directory / "sdf"
    sdf_directory.mkdir(parents=True, exist_ok=True)
    calls = []

    def annotate(scope, instance):
        cell = instance.cell
        edge = "negedge" if KIT_SUFFIX.sub("", cell).startswith(("SDFL", "DFFL")) else "posedge"
        sdf = sdf_directory / f"{cell}.sdf"
        if not sdf.exists():
            sdf.write_text(
                "(DELAYFILE\n"
                ' (SDFVERSION "3.0")\n'
                " (TIMESCALE 1ns)\n"
                " (CELL\n"
                f'  (CELLTYPE "{cell}")\n'
                "  (INSTANCE)\n"
                f"  (DELAY (ABSOLUTE (IOPATH ({edge} CLK) QN ({CLOCK_TO_Q}))))\n"
                " )\n"
                ")\n"
            )
        calls.append(f'    $sdf_annotate("{sdf.resolve()}", {scope}{escaped(instance.name)});\n')

    for instance in level.module.instances:
        if kind_of(instance.cell) in ("scan_flop", "flop"):
            annotate("level.dut.", instance)
        elif instance.cell == TILE and tile_level is not None:
            for inner in tile_level.module.instances:
                if kind_of(inner.cell) in ("scan_flop", "flop"):
                    annotate(f"level.dut.{escaped(instance.name)}.", inner)

    include = directory / "scan_shift_flops.svh"
    with include.open("w") as file:
        file.write(f"// Made by scripts/scan_shift.py from {', '.join(str(path) for path in netlists)}\n")
        file.write("task automatic annotate_flops;\n  begin\n")
        file.writelines(calls)
        file.write("  end\nendtask\n")
    return len(calls)


def trace(args):
    directory = Path(args.work)
    directory.mkdir(parents=True, exist_ok=True)
    outputs = cell_outputs(args.models)
    children = rtl_hierarchy(args.rtl)
    report = {"level": args.level, "chains": [], "problems": []}

    modules = parse_netlist(args.netlist)
    if args.level not in modules:
        raise SystemExit(f"scan_shift: {args.netlist} has no module {args.level}")
    tile_modules = parse_netlist(args.tile) if args.level == TOP else modules
    if TILE not in tile_modules:
        raise SystemExit(f"scan_shift: {args.tile} has no module {TILE}")

    tile_level = Level(tile_modules[TILE], outputs)
    tile_chains = trace_level(tile_level, children, TILE)
    tile_problems, tile_flops, tile_synchronizers = check_arrangement(tile_level, TILE, tile_chains, children, 0)

    if args.level == TILE:
        level = tile_level
        chains = tile_chains
        problems = tile_problems
        scan_flops = tile_flops
        synchronizers = tile_synchronizers
        tile_level_for_sdf = None
        netlists = [args.netlist]
    else:
        level = Level(modules[TOP], outputs, tile=tile_level)
        by_pin = {f"scan_in[{chain['index']}]": chain for chain in tile_chains}
        chains = trace_level(level, children, TOP, tile_level, by_pin)
        tiles = [instance for instance in level.module.instances if instance.cell == TILE]
        problems, scan_flops, synchronizers = check_arrangement(level, TOP, chains, children, len(tiles))
        problems += [f"tile netlist: {problem}" for problem in tile_problems]
        for chain in tile_chains:
            problems += [f"tile chain {chain['index']} {problem}" for problem in chain["problems"]]
        tile_level_for_sdf = tile_level
        netlists = [args.netlist, args.tile]

    annotated = write_annotation(directory, level, tile_level_for_sdf, netlists)
    with (directory / "chains.txt").open("w") as file:
        for chain in chains:
            length = len(chain["flops"]) if chain["end"] is not None else 0
            file.write(f"{chain['index']} {length} {chain['inversions'] % 2}\n")

    for chain in chains:
        report["chains"].append({
            "index": chain["index"],
            "length": len(chain["flops"]),
            "complete": chain["end"] is not None,
            "inverting": chain["inversions"] % 2 == 1,
            "parts": chain["parts"],
            "domains": chain["domains"],
            "problems": chain["problems"],
        })
    report["problems"] = problems
    report["scan_flops"] = scan_flops
    report["synchronizers"] = synchronizers
    report["annotated_flops"] = annotated
    (directory / "trace.json").write_text(json.dumps(report, indent=1))

    for chain in report["chains"]:
        parts = " + ".join(f"{name} {count}" for name, count in chain["parts"])
        domains = domain_list(chain["domains"])
        inverting = "inverting" if chain["inverting"] else "non-inverting"
        print(f"trace: chain {chain['index']}: {chain['length']} flops ({parts}), {inverting}, {domains}")
        for problem in chain["problems"]:
            print(f"trace: chain {chain['index']} {problem}")
    for problem in problems:
        print(f"trace: {problem}")
    print(f"trace: {scan_flops} scan flops at this level, synchronizer flops found in {', '.join(synchronizers) or 'none'}")
    return 0


def summarize(args):
    report = json.loads(Path(args.work, "trace.json").read_text())
    simulated = {}
    sim_lines = Path(args.log).read_text().splitlines() if Path(args.log).exists() else []
    for line in sim_lines:
        match = re.match(r"chain (\d+) length (\d+) first_known (-?\d+) checked (\d+) mismatches (\d+)", line)
        if match:
            simulated[int(match[1])] = [int(value) for value in match.groups()[1:]]
    finished = any(line.startswith("SCAN-SHIFT DONE") for line in sim_lines)

    failed = not finished or bool(report["problems"])
    reasons = []
    print(f"{'chain':>5} {'traced':>7} {'shifted':>7} {'checked':>7} {'errors':>6}  inverting  result")
    for chain in report["chains"]:
        index = chain["index"]
        length, first_known, checked, mismatches = simulated.get(index, [0, -1, 0, 0])
        shifted = str(first_known) if first_known >= 0 else "none"
        if finished and chain["complete"]:
            if first_known < 0:
                reasons.append(f"chain {index}: scan_out stayed unknown through the shift")
            elif first_known != chain["length"]:
                reasons.append(f"chain {index}: first known bit after {first_known} clocks, traced length {chain['length']}")
            if mismatches:
                reasons.append(f"chain {index}: {mismatches} of {checked} bits differ from the pattern")
            elif checked < args.pattern_bits:
                reasons.append(f"chain {index}: only {checked} bits compared")
        good = (
            finished
            and chain["complete"]
            and not chain["problems"]
            and length == chain["length"]
            and first_known == chain["length"]
            and mismatches == 0
            and checked >= args.pattern_bits
        )
        failed |= not good
        inverting = "yes" if chain["inverting"] else "no"
        print(f"{index:>5} {chain['length']:>7} {shifted:>7} {checked:>7} {mismatches:>6}  {inverting:<9}  {'PASS' if good else 'FAIL'}")
    for reason in reasons:
        print(f"FAIL {reason}")
    for chain in report["chains"]:
        for problem in chain["problems"]:
            print(f"FAIL chain {chain['index']} {problem}")
    for problem in report["problems"]:
        print(f"FAIL {problem}")
    if not finished:
        print(f"FAIL the shift simulation did not finish, see {args.log}")
    if args.run_status:
        print(f"FAIL the shift simulation run was not clean, see {args.log}")
        failed = True
    verdict = "FAIL" if failed else "PASS"
    print(f"SCAN-SHIFT {verdict} ({report['level']}, {len(report['chains'])} chains)")
    return 1 if failed else 0


def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as file:
        return file.read()


def clock_gates(args):
    """Models of the kit's clock gates for Verilator, which yosys read_liberty leaves out."""
    modules = []
    for path in args.liberty:
        text = liberty_text(path)
        starts = [(match.start(), match[1]) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for number, (start, cell) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            style = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if style is None:
                continue
            pins = set(re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
            output = re.search(r'state_function\s*:\s*"([^"]*)"', body)
            modeled = (
                style[1] == "latch_posedge_precontrol"
                and pins == {"CLK", "ENA", "SE", "GCLK", "IQ"}
                and output is not None
                and output[1].replace(" ", "") == "CLK&IQ"
            )
            if not modeled:
                raise SystemExit(f"scan_shift: no model for clock gate {cell} ({style[1]}, pins {sorted(pins)}) in {path}")
            modules.append(
                f"module {cell} (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n"
                "  input ENA, SE, CLK;\n"
                "  reg enable_q;\n"
                "  always_latch if (!CLK) enable_q = ENA | SE;\n"
                "  assign GCLK = CLK & enable_q;\n"
                "endmodule\n"
            )
    if not modules:
        raise SystemExit(f"scan_shift: no clock gate found in {', '.join(args.liberty)}")
    with open(args.output, "w") as file:
        file.write(f"// Made by scripts/scan_shift.py from {', '.join(args.liberty)}\n")
        file.writelines(modules)
    print(f"gates: {len(modules)} clock gate models")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--level", choices=[TILE, TOP], required=True)
    tracer.add_argument("--netlist", required=True)
    tracer.add_argument("--tile")
    tracer.add_argument("--work", required=True)
    tracer.add_argument("--models", nargs="+", required=True)
    tracer.add_argument("--rtl", nargs="+", required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--work", required=True)
    summary.add_argument("--log", required=True)
    summary.add_argument("--pattern-bits", type=int, required=True)
    summary.add_argument("--run-status", type=int, default=0)
    gates = commands.add_parser("gates")
    gates.add_argument("--liberty", nargs="+", required=True)
    gates.add_argument("--output", required=True)
    args = parser.parse_args()
    actions = {"trace": trace, "summary": summarize, "gates": clock_gates}
    return actions[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
