#!/usr/bin/env python3
# ===========================================================================
# eco_diff.py : functional ECO patch from routed and new netlists
# ===========================================================================

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
import zlib
from collections import Counter
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
RELEASE = ROOT / "build"
OLD_NETLIST = RELEASE / "lagoon_ddc/results/asap7/lagoon_ddc/eco/6_final.v"
NEW_NETLIST = ROOT / "build/rec_high/synth/results/asap7/lagoon_ddc/base/1_2_yosys.v"
MACRO_LIBS = [LIBERTY / "fakeram_256x64.lib", LIBERTY / "fakeram7_64x256.lib",
              RELEASE / "ddc_tile/abstract/ddc_tile_ss.lib"]
WORK = ROOT / "build" / "eco_diff"
TOP = "lagoon_ddc"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
INVERTER = "INVx1_ASAP7_75t_R"
TIE = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}

# Scan enable is held low in functional mode, so a scan flop's next state
# is its D input. The pin names are those of the kit's SDFH cells.
SCAN_ENABLE = "SE"
SCAN_PINS = {"SE", "SI"}

# Synthesis ties the scan outputs low and the chains are stitched in the
# floorplan stage, so these ports are listed but never compared.
SCAN_OUTPUT = re.compile(r"scan_out\[\d+\]$")


BUS_BIT = re.compile(r"^(.*)\[(\d+)\][^\[\]]*$")
WORD = 32


class Failure(Exception):
    pass


# ===========================================================================
# Liberty functions
# ===========================================================================
# Only the lines that matter are matched, which keeps a 20 MB library to a
# second. Attributes belong to the last group header seen, which holds in
# the kit's libraries because no timing or power group carries them.
LIBERTY_LINE = re.compile(r'^\s*(cell|pin|bus|pg_pin|ff|latch|statetable)\s*\(([^)]*)\)'
                          r'|^\s*(direction|function|next_state|clock_gate_enable_pin|clock_gating_integrated_cell)'
                          r'\s*:\s*"?([^";]*)"?\s*;', re.M)


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.outputs = []
        self.state = None
        self.next_state = None
        self.enables = []
        self.clock_gate = False
        self.macro = False

    def kind(self):
        if self.macro:
            return "macro"
        if self.state:
            return "register"
        if self.clock_gate:
            return "gate"
        return "logic"


def open_text(path):
    path = Path(path)
    if not path.exists():
        raise Failure(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as source:
            return source.read()
    return path.read_text()


def read_liberty(path, wanted, types, macro=False):
    text = open_text(path)
    cell = None
    group = None
    pin = None
    for match in LIBERTY_LINE.finditer(text):
        header, argument, attribute, value = match.groups()
        if header:
            argument = argument.strip().strip('"')
            if header == "cell":
                cell = CellType(argument) if (macro or argument in wanted) else None
                if cell:
                    cell.macro = macro
                    types[argument] = cell
            elif cell and header == "ff":
                cell.state = [name.strip() for name in argument.split(",")]
            elif cell and header == "latch":
                raise Failure(f"{argument} of {cell.name} is a latch, which is not modelled")
            group, pin = header, argument
            continue
        if not cell or cell.macro:
            continue
        value = value.strip()
        if group == "pin":
            if attribute == "direction":
                (cell.inputs if value == "input" else cell.outputs if value == "output" else []).append(pin)
            elif attribute == "function":
                cell.functions[pin] = value
            elif attribute == "clock_gate_enable_pin" and value == "true":
                cell.enables.append(pin)
        elif group == "ff" and attribute == "next_state":
            cell.next_state = value
        elif attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True


def library_files(used):
    flavours = set()
    for name in used:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in FLAVOURS:
            flavours.add(FLAVOURS[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        for family in FAMILIES:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_2*.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {family} {flavour} SS library in {LIBERTY}, found {len(found)}")
            files.append(found[0])
    return files


# ---------------------------------------------------------------------------
# Boolean expressions to Python
# ---------------------------------------------------------------------------
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def expression_code(text, names):
    """Liberty precedence, high to low: ' and !, ^, AND (* & space), OR (+ |)"""
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read function '{text}'")
        words.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return words[index] if index < len(words) else None

    def take():
        nonlocal index
        index += 1
        return words[index - 1]

    def primary():
        word = take()
        if word == "!":
            return f"(M ^ {primary()})"
        if word == "(":
            inner = either()
            if take() != ")":
                raise Failure(f"unbalanced function '{text}'")
            code = f"({inner})"
        elif word == "0":
            code = "0"
        elif word == "1":
            code = "M"
        elif word in names:
            code = names[word]
        else:
            raise Failure(f"unknown name {word} in function '{text}'")
        while peek() == "'":
            take()
            code = f"(M ^ {code})"
        return code

    def exclusive():
        code = primary()
        while peek() == "^":
            take()
            code = f"({code} ^ {primary()})"
        return code

    def conjunction():
        code = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {exclusive()})"
        return code

    def either():
        code = conjunction()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {conjunction()})"
        return code

    code = either()
    if index != len(words):
        raise Failure(f"cannot read function '{text}'")
    return code


def compile_function(text, arguments, constants=None):
    names = {name: f"v{position}" for position, name in enumerate(arguments)}
    for name, value in (constants or {}).items():
        names[name] = "M" if value else "0"
    code = expression_code(text, names)
    return eval(f"lambda M, {', '.join(names[name] for name in arguments) or '*_'}: {code}")


# ===========================================================================
# Netlists
# ===========================================================================
class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Design:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.names = {}
        self.hidden = set()

    def net_name(self, net):
        names = self.names.get(net)
        return names[0] if names else str(net)


def bit_names(name, width, offset=0, upto=False):
    if width == 1 and offset == 0:
        return [name]
    indices = range(offset, offset + width)
    if upto:
        indices = reversed(indices)
    return [f"{name}[{index}]" for index in indices]


def yosys_json(netlist, libraries, label, work):
    output = work / f"{label}.json"
    log = work / f"{label}_yosys.log"
    reads = [f"read_liberty -lib {path}" for path in libraries]
    script = reads + [f"read_verilog {netlist}", f"hierarchy -check -top {TOP}",
                      "setattr -mod -unset keep_hierarchy", "flatten -separator / -noscopeinfo", f"write_json {output}"]
    output.unlink(missing_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        tail = log.read_text().strip().splitlines()[-3:]
        raise Failure(f"yosys could not read {netlist}: {' / '.join(tail)}")
    return json.loads(output.read_text())


def read_design(netlist, libraries, label, work):
    data = yosys_json(netlist, libraries, label, work)
    modules = data["modules"]
    if TOP not in modules:
        raise Failure(f"{netlist} has no module {TOP}")
    top = modules[TOP]
    design = Design(label)
    opens = 0

    def net_of(bit):
        nonlocal opens
        if bit in ("0", "1"):
            return bit
        if isinstance(bit, str):
            opens += 1
            return f"open:{opens}"
        return bit

    # Ports and net names
    for name, entry in top["netnames"].items():
        bits = entry["bits"]
        for bit_name, bit in zip(bit_names(name, len(bits), entry.get("offset", 0), entry.get("upto", 0)), bits):
            if isinstance(bit, int):
                design.names.setdefault(bit, []).append(bit_name)
                if entry.get("hide_name"):
                    design.hidden.add(bit_name)
    for name, entry in top["ports"].items():
        offset, upto = top["netnames"].get(name, {}).get("offset", 0), top["netnames"].get(name, {}).get("upto", 0)
        bits = [(bit_name, net_of(bit)) for bit_name, bit in
                zip(bit_names(name, len(entry["bits"]), offset, upto), entry["bits"])]
        if entry["direction"] == "input":
            design.inputs += bits
        elif entry["direction"] == "output":
            design.outputs += bits
        else:
            raise Failure(f"port {name} of {netlist} is {entry['direction']}")

    # Port widths of the library cells
    shapes = {}
    for module_name, module in modules.items():
        if module_name == TOP:
            continue
        shapes[module_name] = {
            port: bit_names(port, len(entry["bits"]), module["netnames"].get(port, {}).get("offset", 0),
                            module["netnames"].get(port, {}).get("upto", 0))
            for port, entry in module["ports"].items()}

    design.directions = {module_name: {port: entry["direction"] for port, entry in module["ports"].items()}
                         for module_name, module in modules.items() if module_name != TOP}
    for name, entry in top["cells"].items():
        master = entry["type"]
        if master not in shapes:
            raise Failure(f"{netlist}: {name} is a {master}, which no library defines")
        pins = {}
        for pin, bits in entry["connections"].items():
            names = shapes[master].get(pin)
            if names is None or len(names) != len(bits):
                raise Failure(f"{netlist}: pin {pin} of {name} does not match {master}")
            for pin_name, bit in zip(names, bits):
                pins[pin_name] = net_of(bit)
        design.cells[name] = Cell(name, master, pins)
    return design


# ---------------------------------------------------------------------------
# OpenROAD database names
# ---------------------------------------------------------------------------
def database_names(def_path):
    """Net and instance names exactly as the database spells them, keyed by
    their plain form. The Verilog writer drops the database's escapes, and
    a '/' is escaped in some names (clock tree nets named after a lane's
    net) and not in others (instances of a flattened lane), so the names
    are taken from the DEF written with the netlist."""
    nets, instances = {}, {}
    section = None
    with open(def_path) as source:
        for line in source:
            if line.startswith(("COMPONENTS", "NETS", "PINS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section in ("COMPONENTS", "NETS") and line.lstrip().startswith("- "):
                name = line.split()[1]
                table = instances if section == "COMPONENTS" else nets
                plain = name.replace("\\", "")
                if plain in table and table[plain] != name:
                    raise Failure(f"{def_path}: {table[plain]} and {name} read the same in Verilog")
                table[plain] = name
    if not nets or not instances:
        raise Failure(f"{def_path} has no nets or components")
    return nets, instances


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ===========================================================================
# Simulation model
# ===========================================================================
class Model:
    """Leaves, logic in topological order and compared points of a design"""

    def __init__(self, design, types):
        self.design = design
        self.leaves = []
        self.register_outputs = []
        self.points = {}
        self.drivers = {}
        self.constants = {}
        for bit_name, net in design.inputs:
            self.leaves.append((net, f"port:{bit_name}"))
            self.drivers[net] = ("input", bit_name)
        self.excluded = []
        for bit_name, net in design.outputs:
            if SCAN_OUTPUT.match(bit_name):
                self.excluded.append(f"output {bit_name}")
            else:
                self.points[f"output {bit_name}"] = ("output", None, bit_name, net, None)

        logic = []
        for cell in design.cells.values():
            cell_type = types[cell.master]
            kind = cell_type.kind()

            def pin_net(pin):
                return cell.pins.get(pin) or f"open:{cell.name}/{pin}"

            if kind == "macro":
                for pin, net in cell.pins.items():
                    if cell_type_direction(cell_type, pin) == "output":
                        self.leaves.append((net, f"pin:{cell.name}/{pin}"))
                        self.drivers[net] = (cell.name, pin)
                    else:
                        self.points[f"{cell.name}/{pin}"] = ("pin", cell.name, pin, net, None)
            elif kind == "register":
                data = [pin for pin in cell_type.next_state_pins if pin not in SCAN_PINS]
                if len(data) != 1:
                    raise Failure(f"{cell.master} has data pins {data}, expected one")
                arguments = [pin_net(pin) for pin in cell_type.next_state_pins]
                self.points[cell.name] = ("register", cell.name, data[0], pin_net(data[0]),
                                          (cell_type.next_state_function, arguments))
                for pin in cell_type.outputs:
                    if pin in cell.pins:
                        self.register_outputs.append((cell.pins[pin], cell.name, cell_type.output_functions[pin],
                                                      cell_type.inverting))
                        self.drivers[cell.pins[pin]] = (cell.name, pin)
            elif kind == "gate":
                for pin in cell_type.enables:
                    self.points[f"{cell.name}/{pin}"] = ("pin", cell.name, pin, pin_net(pin), None)
                for pin in cell_type.outputs:
                    if pin in cell.pins:
                        self.leaves.append((cell.pins[pin], f"pin:{cell.name}/{pin}"))
                        self.drivers[cell.pins[pin]] = (cell.name, pin)
            else:
                outputs = [pin for pin in cell_type.outputs if pin in cell.pins]
                if not outputs:
                    continue
                inputs = [pin_net(pin) for pin in cell_type.inputs]
                for pin in outputs:
                    logic.append((cell_type.compiled[pin], inputs, cell.pins[pin], cell.name))
                    self.drivers[cell.pins[pin]] = (cell.name, pin)
                    if not cell_type.inputs:
                        self.constants[cell.pins[pin]] = cell_type.functions[pin]

        # Undriven nets become leaves of their own, so every point they reach differs
        driven = set(self.drivers) | {"0", "1"}
        used = {net for entry in logic for net in entry[1]}
        for kind, owner, pin, net, register in self.points.values():
            used |= set(register[1]) if register else {net}
        self.floating = sorted(used - driven, key=str)
        for net in self.floating:
            self.leaves.append((net, f"open:{design.label}:{net}"))

        # Topological order
        known = driven - {entry[2] for entry in logic} | set(self.floating)
        loads = {}
        waiting = []
        for index, (function, inputs, output, name) in enumerate(logic):
            count = 0
            for net in set(inputs):
                if net not in known:
                    loads.setdefault(net, []).append(index)
                    count += 1
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        self.logic = []
        while ready:
            index = ready.pop()
            entry = logic[index]
            self.logic.append(entry[:3])
            for load in loads.pop(entry[2], []):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(self.logic) != len(logic):
            stuck = [entry[3] for entry, count in zip(logic, waiting) if count]
            raise Failure(f"{design.label}: combinational loop through {stuck[0]} and {len(stuck) - 1} other cells")


def cell_type_direction(cell_type, pin):
    return cell_type.directions.get(pin.split("[")[0], "input")


def prepare_types(types, designs, modules_directions):
    for cell_type in types.values():
        cell_type.directions = modules_directions.get(cell_type.name, {})
        if cell_type.macro:
            continue
        cell_type.compiled = {}
        for pin in cell_type.outputs:
            if pin in cell_type.functions and not cell_type.state:
                cell_type.compiled[pin] = compile_function(cell_type.functions[pin], cell_type.inputs)
        if cell_type.state:
            if not cell_type.next_state:
                raise Failure(f"{cell_type.name} has no next state")
            cell_type.next_state_pins = [pin for pin in cell_type.inputs if pin != SCAN_ENABLE
                                         and re.search(rf"\b{pin}\b", cell_type.next_state)]
            cell_type.next_state_function = compile_function(cell_type.next_state, cell_type.next_state_pins,
                                                             {SCAN_ENABLE: 0})
            state, inverse = cell_type.state

            # The kit's flops hold the inverse of D (state IQN, output QN).
            # A pattern is the value last taken from D, so that a small word
            # is a small value of the RTL register.
            data = [int(pin not in SCAN_PINS) for pin in cell_type.next_state_pins]
            cell_type.inverting = not cell_type.next_state_function(1, *data)
            cell_type.output_functions = {pin: compile_function(cell_type.functions[pin], [state, inverse])
                                          for pin in cell_type.outputs}
        elif not cell_type.clock_gate:
            unknown = [pin for pin in cell_type.outputs if pin not in cell_type.functions]
            if unknown:
                raise Failure(f"{cell_type.name} has no function for {', '.join(unknown)} in its Liberty")


# ---------------------------------------------------------------------------
# Bit-parallel simulation
# ---------------------------------------------------------------------------
class Stimulus:
    """Patterns come in equal blocks. Beside the uniform block, each leaf bit
    is 1 with a fixed bias in some blocks, and in others the bits of a bus
    (same name, bit index in brackets) form one word, either a small word
    of random width or a common value give or take a few, so that buses
    compare equal or near. In the mixed block every leaf takes one of
    these per pattern on its own. A decode of one 12-bit address is hit
    once in 4096 uniform patterns, too rarely to see a change or check a
    patch, and a decode gated by several other leaves more rarely still."""

    BIASES = {"one in 8": 1 / 8, "seven in 8": 7 / 8, "one in 32": 1 / 32, "31 in 32": 31 / 32}
    BLOCKS = ("uniform", *BIASES, "small words", "near words", "mixed", "mixed")
    NEAR = 2

    def __init__(self, seed, count, keys, focus=()):
        self.focus = {f"focus {entry['name']}": entry["values"] for entry in focus}
        self.BLOCKS = (*self.BLOCKS, *self.focus)
        self.seed = seed
        self.count = count
        self.mask = (1 << count) - 1
        self.cache = {}
        self.groups = {}
        self.members = {}
        for key in sorted(set(keys)):
            match = BUS_BIT.match(key)
            if match:
                self.groups.setdefault(match.group(1), []).append((int(match.group(2)), key))
        self.groups = {stem: sorted(members) for stem, members in self.groups.items() if len(members) > 1}
        for stem, members in self.groups.items():
            for key in (key for index, key in members):
                self.members[key] = stem
        edges = [count * block // len(self.BLOCKS) for block in range(len(self.BLOCKS) + 1)]
        self.blocks = [(name, first, last - first) for name, first, last in zip(self.BLOCKS, edges, edges[1:])]
        self.bases = {}

    def generator(self, *labels):
        return numpy.random.default_rng(zlib.crc32("/".join(str(label) for label in (self.seed, *labels)).encode()))

    def value(self, key):
        if key not in self.cache:
            stem = self.members.get(key)
            if stem:
                self.draw_bus(stem)
            else:
                self.cache[key] = pack(self.draw_bits(key))
        return self.cache[key]

    # Single bits
    def draw_bits(self, key):
        parts = []
        for block, (name, first, size) in enumerate(self.blocks):
            generator = self.generator(key, block)
            if name in self.focus:
                held = self.focus[name].get(key)
                parts.append(numpy.full(size, bool(held)) if held is not None else generator.random(size) < 0.5)
            elif name.startswith("mixed"):
                choice = generator.integers(0, len(self.BIASES) + 1, size)
                level = generator.random(size)
                bias = numpy.array([0.5, *self.BIASES.values()])[choice]
                parts.append(level < bias)
            else:
                parts.append(generator.random(size) < self.BIASES.get(name, 0.5))
        return numpy.concatenate(parts)

    # Buses, in chunks of one word
    def draw_bus(self, stem):
        members = self.groups[stem]
        for first in range(0, len(members), WORD):
            chunk = members[first:first + WORD]
            width = len(chunk)
            words = []
            for block, (name, start, size) in enumerate(self.blocks):
                generator = self.generator(stem, first, block)
                if name in self.focus and stem in self.focus[name]:
                    held = numpy.uint64((self.focus[name][stem] >> first) & ((1 << width) - 1))
                    words.append(numpy.full(size, held, dtype=numpy.uint64))
                elif name in self.focus:
                    words.append(self.bit_words(generator, width, size, 0.5))
                elif name == "small words":
                    words.append(self.small_words(generator, width, size))
                elif name == "near words":
                    offset = generator.integers(-self.NEAR, self.NEAR + 1, size).astype(numpy.int64)
                    words.append((self.base(block, size) + offset).astype(numpy.uint64) & word_mask(width))
                elif name.startswith("mixed"):
                    choice = generator.integers(0, 3, size)
                    small = self.small_words(generator, width, size)
                    offset = generator.integers(-self.NEAR, self.NEAR + 1, size).astype(numpy.int64)
                    near = (self.base(block, size) + offset).astype(numpy.uint64) & word_mask(width)
                    biases = numpy.array([0.5, *self.BIASES.values()])[generator.integers(0, len(self.BIASES) + 1, size)]
                    biased = self.bit_words(generator, width, size, biases[:, None])
                    words.append(numpy.where(choice == 0, small, numpy.where(choice == 1, near, biased)))
                else:
                    words.append(self.bit_words(generator, width, size, self.BIASES.get(name, 0.5)))
            words = numpy.concatenate(words)

            # Synthesis can still hold a register inverted, so a quarter of
            # the words are inverted.
            inverted = self.generator(stem, first, "inverted").random(self.count) < 0.25
            for name, start, size in self.blocks:
                if name in self.focus:
                    inverted[start:start + size] = False
            words = numpy.where(inverted, words ^ word_mask(width), words)
            for position, (index, key) in enumerate(chunk):
                self.cache[key] = pack(((words >> numpy.uint64(position)) & numpy.uint64(1)).astype(bool))

    def small_words(self, generator, width, size):
        widths = generator.integers(1, width + 1, size, dtype=numpy.uint64)
        return generator.integers(0, 1 << 62, size, dtype=numpy.uint64) & \
            ((numpy.uint64(1) << widths) - numpy.uint64(1))

    def bit_words(self, generator, width, size, bias):
        bits = generator.random((size, width)) < bias
        return (bits.astype(numpy.uint64) << numpy.arange(width, dtype=numpy.uint64)).sum(axis=1, dtype=numpy.uint64)

    def base(self, block, size):
        """Common value of every bus in a near-words pattern"""
        if block not in self.bases:
            self.bases[block] = self.small_words(self.generator("base", block), WORD, size).astype(numpy.int64)
        return self.bases[block]

    def block_counts(self, difference):
        """Patterns of each block in which a difference shows"""
        counts = Counter()
        for name, first, size in self.blocks:
            counts[name] += bin((difference >> first) & ((1 << size) - 1)).count("1")
        return counts


def word_mask(width):
    return numpy.uint64((1 << width) - 1)


def pack(bits):
    return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def leaf_keys(model):
    return [key for net, key in model.leaves] + [f"register:{name}" for net, name, *rest in model.register_outputs]


def simulate(model, stimulus):
    mask = stimulus.mask
    values = {"0": 0, "1": mask}
    for net, key in model.leaves:
        values[net] = stimulus.value(key)
    for net, name, function, inverting in model.register_outputs:
        state = stimulus.value(f"register:{name}")
        if inverting:
            state ^= mask
        values[net] = function(mask, state, mask ^ state)
    for function, inputs, output in model.logic:
        values[output] = function(mask, *[values[net] for net in inputs])
    results = {}
    for point, (kind, owner, pin, net, register) in model.points.items():
        if register:
            function, arguments = register
            results[point] = function(mask, *[values.get(net, 0) if net is not None else 0 for net in arguments])
        else:
            results[point] = values.get(net) if net is not None else None
    return values, results


# ===========================================================================
# Patch
# ===========================================================================
class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.changed = {}
        self.added = {}
        self.ties = {}
        self.memo = {}
        self.copies = {}
        self.rectified = []

    def new_net(self):
        name = f"{self.prefix}net_{len(self.nets) + 1}"
        self.nets.append(name)
        return ("new", name)

    def new_cell(self, master, pins):
        cell = Cell(f"{self.prefix}cell_{len(self.cells) + 1}", master, pins)
        self.cells.append(cell)
        return cell


def build_patch(old, new, old_values, new_values, old_points, new_points, types, prefix, stimulus, rectify=None):
    mask = stimulus.mask
    weak_limit = max(16, stimulus.count // 512)

    def weak(value):
        ones = bin(value).count("1")
        return ones < weak_limit or stimulus.count - ones < weak_limit

    # Reusable nets of the routed netlist, the least buffered first
    old_model = old.model
    ranked = {}
    for net, value in old_values.items():
        if isinstance(net, str) or weak(value):
            continue
        driver = old_model.drivers.get(net)
        buffered = 1
        if driver and driver[0] != "input" and driver[0] in old.cells:
            master = old.cells[driver[0]].master
            buffered = int(bool(re.match(r"(BUF|HB|CKINV)", master)))
        else:
            buffered = 0
        rank = (buffered, old.net_name(net))
        if value not in ranked or rank < ranked[value][0]:
            ranked[value] = (rank, net)
    reuse = {value: entry[1] for value, entry in ranked.items()}
    ties = {}
    for net, function in old_model.constants.items():
        ties.setdefault(int(function.strip() == "1"), net)

    patch = Patch(prefix)
    new_model = new.model

    def constant(level):
        if level in ties:
            return ties[level]
        if level not in patch.ties:
            master, pin = TIE[level]
            net = patch.new_net()
            patch.new_cell(master, {pin: net})
            patch.ties[level] = net
        return patch.ties[level]

    def map_net(net):
        if net in patch.memo:
            return patch.memo[net]
        if net in ("0", "1"):
            return constant(int(net))
        if net in new_model.constants:
            result = constant(int(new_model.constants[net].strip() == "1"))
            patch.memo[net] = result
            return result
        value = new_values[net]
        if not weak(value):
            if value in reuse:
                patch.memo[net] = reuse[value]
                return reuse[value]
            if (mask ^ value) in reuse:
                output = patch.new_net()
                patch.new_cell(INVERTER, {"A": reuse[mask ^ value], "Y": output})
                patch.memo[net] = output
                return output
        driver = new_model.drivers.get(net)
        if driver is None:
            raise Failure(f"new net {new.net_name(net)} has no driver")
        owner, pin = driver
        if owner == "input":
            raise Failure(f"input {pin} of the new netlist has no match in the routed one")
        cell = new.cells[owner]
        cell_type = types[cell.master]
        if cell_type.kind() == "register":
            if owner in old.cells:
                raise Failure(f"output {pin} of register {owner} has no match in the routed netlist")
            output = patch.new_net()
            patch.added.setdefault(owner, {})[pin] = output
            patch.memo[net] = output
            return output
        if cell_type.kind() != "logic":
            raise Failure(f"{owner}/{pin} ({cell.master}) has no match in the routed netlist")

        # Buffers are not copied
        if len(cell_type.inputs) == 1 and cell_type.functions[pin].strip("() ") == cell_type.inputs[0]:
            result = map_net(cell.pins[cell_type.inputs[0]])
            patch.memo[net] = result
            return result

        copy = patch.copies.get(owner)
        if copy is None:
            pins = {name: map_net(cell.pins[name]) for name in cell_type.inputs}
            copy = patch.new_cell(cell.master, pins)
            patch.copies[owner] = copy
        if pin not in copy.pins:
            copy.pins[pin] = patch.new_net()
        patch.memo[net] = copy.pins[pin]
        return copy.pins[pin]

    # Changed and added points
    changed = sorted(point for point in new_points if point in old_points and new_points[point] != old_points[point])
    added = sorted(point for point in new_points if point not in old_points)
    sys.setrecursionlimit(100000)
    for point in added:
        kind, owner, pin, net, register = new_model.points[point]
        if kind != "register":
            raise Failure(f"{point} is new and not a register, which a patch of the routed netlist cannot add")
        if owner not in patch.added:
            output = patch.new_net()
            for output_pin in types[new.cells[owner].master].outputs:
                if new.cells[owner].pins.get(output_pin) is not None:
                    patch.memo[new.cells[owner].pins[output_pin]] = output
                    patch.added[owner] = {output_pin: output}

    # Hand-written rectification
    if rectify:
        insert_rectify(rectify, old, new, patch, types, constant)
    for point in changed:
        if point in patch.changed:
            continue
        kind, owner, pin, net, register = new_model.points[point]
        old_net = old_model.points[point][3]
        patch.changed[point] = (old_net, map_net(net) if net is not None else None)

    # Inputs of the added registers
    for point in added:
        owner = new_model.points[point][1]
        cell = new.cells[owner]
        pins = dict(patch.added[owner])
        for pin in types[cell.master].inputs:
            if pin == "CLK" or types[cell.master].directions.get(pin) == "output":
                continue
            net = cell.pins.get(pin)
            pins[pin] = map_net(net) if net is not None else None
        patch.added[owner] = pins
    return patch, changed, added


# ---------------------------------------------------------------------------
# Rectification
# ---------------------------------------------------------------------------
DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*", "ICG*", "DFFHQx4*")


def synthesize_rectify(spec_path, standard, used, work):
    spec_path = Path(spec_path)
    try:
        spec = json.loads(open_text(spec_path))
    except json.JSONDecodeError as error:
        raise Failure(f"cannot read {spec_path}: {error}")
    for field in ("module", "source", "inputs", "outputs"):
        if field not in spec:
            raise Failure(f"{spec_path} has no {field}")
    source = spec_path.parent / spec["source"]
    if not source.exists():
        raise Failure(f"missing file {source}")

    # RVT cells the routed top already uses, less the flow's DONT_USE list
    libraries = [path for path in standard if "_RVT_" in path.name and "_SEQ_" not in path.name]
    offered = set()
    for path in libraries:
        offered |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", open_text(path), re.M))
    banned = sorted(name for name in offered if name not in used)
    output = work / "rectify.json"
    log = work / "rectify_yosys.log"
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {source}", f"synth -top {spec['module']} -flatten",
               "abc " + " ".join(f"-liberty {path}" for path in libraries) + " "
               + " ".join(f"-dont_use {pattern}" for pattern in (*DONT_USE, *banned)),
               "opt_clean -purge", "stat", f"write_json {output}"]
    output.unlink(missing_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-p", "; ".join(script)], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        tail = log.read_text().strip().splitlines()[-3:]
        raise Failure(f"yosys could not synthesize {source}: {' / '.join(tail)}")
    module = json.loads(output.read_text())["modules"].get(spec["module"])
    if module is None:
        raise Failure(f"{source} has no module {spec['module']}")

    ports = {}
    for name, entry in module["ports"].items():
        netname = module["netnames"].get(name, {})
        for bit_name, bit in zip(bit_names(name, len(entry["bits"]), netname.get("offset", 0),
                                           netname.get("upto", 0)), entry["bits"]):
            ports[bit_name] = (entry["direction"], bit)
    cells = []
    for name, entry in module["cells"].items():
        if entry["type"] not in used:
            raise Failure(f"rectification uses {entry['type']}, which the routed top does not")
        cells.append((entry["type"], {pin: bits[0] for pin, bits in entry["connections"].items()}))
    inputs = sorted(bit for bit, (direction, net) in ports.items() if direction == "input")
    outputs = sorted(bit for bit, (direction, net) in ports.items() if direction == "output")
    if set(spec["inputs"]) != set(inputs):
        raise Failure(f"{spec_path} maps {sorted(set(spec['inputs']) ^ set(inputs))[:3]}, "
                      f"which do not match the inputs of {spec['module']}")
    if set(spec["outputs"]) != set(outputs):
        raise Failure(f"{spec_path} maps {sorted(set(spec['outputs']) ^ set(outputs))[:3]}, "
                      f"which do not match the outputs of {spec['module']}")
    return {"spec": spec, "source": source, "ports": ports, "cells": cells}


def insert_rectify(rectify, old, new, patch, types, constant):
    spec = rectify["spec"]
    old_model = old.model
    inverters = {}
    for cell in old.cells.values():
        if re.match(r"INVx", cell.master) and "A" in cell.pins and "Y" in cell.pins:
            inverters.setdefault(cell.pins["A"], cell.pins["Y"])

    def register_output(owner, pin):
        if owner in old.cells:
            cell, pins = old.cells[owner], old.cells[owner].pins
        elif owner in patch.added:
            cell, pins = new.cells[owner], patch.added[owner]
        else:
            raise Failure(f"rectification input {owner} is no register of either netlist")
        if types[cell.master].kind() != "register":
            raise Failure(f"rectification input {owner} is a {cell.master}, not a register")
        if pin in pins:
            return pins[pin]
        other = {"Q": "QN", "QN": "Q"}.get(pin)
        if other not in pins:
            raise Failure(f"register {owner} has no output {pin}")

        # A missing polarity reuses an inverter of the routed top or adds one
        if pins[other] in inverters:
            return inverters[pins[other]]
        output = patch.new_net()
        patch.new_cell(INVERTER, {"A": pins[other], "Y": output})
        inverters[pins[other]] = output
        return output

    nets = {}
    for bit_name, source in spec["inputs"].items():
        if "point" in source:
            point = source["point"]
            if point not in old_model.points:
                raise Failure(f"rectification input {bit_name}: no point {point} in the routed netlist")
            if point in patch.changed:
                raise Failure(f"rectification input {bit_name}: {point} already changed")
            net = old_model.points[point][3]
        elif "register" in source:
            net = register_output(source["register"], source.get("pin", "QN"))
        else:
            raise Failure(f"rectification input {bit_name} names no point or register")
        nets[rectify["ports"][bit_name][1]] = net

    def net_of(bit):
        if bit in ("0", "1"):
            return constant(int(bit))
        if bit not in nets:
            nets[bit] = patch.new_net()
        return nets[bit]

    for master, pins in rectify["cells"]:
        patch.new_cell(master, {pin: net_of(bit) for pin, bit in pins.items()})
    for bit_name, point in spec["outputs"].items():
        if point not in old_model.points or point not in new.model.points:
            raise Failure(f"rectification output {bit_name}: {point} is not a point of both netlists")
        patch.changed[point] = (old_model.points[point][3], net_of(rectify["ports"][bit_name][1]))
    patch.rectified = sorted(spec["outputs"].values())


# ---------------------------------------------------------------------------
# Apply in memory
# ---------------------------------------------------------------------------
def apply_patch(old, new, patch, types, label="patched"):
    design = Design(label)
    design.inputs = list(old.inputs)
    design.names = old.names
    outputs = dict(old.outputs)
    design.cells = dict(old.cells)
    for point, (old_net, new_net) in patch.changed.items():
        kind, owner, pin, net, register = old.model.points[point]
        if kind == "output":
            outputs[pin] = new_net
            continue
        cell = design.cells[owner]
        pins = dict(cell.pins)
        pins[pin] = new_net
        design.cells[owner] = Cell(owner, cell.master, pins)
    design.outputs = list(outputs.items())
    for cell in patch.cells:
        design.cells[cell.name] = cell
    for owner, pins in patch.added.items():
        cell = new.cells[owner]
        pins = dict(pins)
        pins["CLK"] = ("new", "clock")
        design.cells[owner] = Cell(owner, cell.master, {pin: net for pin, net in pins.items() if net is not None})
    design.model = Model(design, types)
    return design


def live_cells(design, types):
    """Logic cells whose output reaches a pin of a register, clock gate,
    macro or output port"""
    drivers = {}
    for cell in design.cells.values():
        cell_type = types[cell.master]
        if cell_type.kind() == "logic":
            for pin in cell_type.outputs:
                if pin in cell.pins:
                    drivers[cell.pins[pin]] = cell
    queue = [net for bit_name, net in design.outputs]
    for cell in design.cells.values():
        cell_type = types[cell.master]
        if cell_type.kind() != "logic":
            queue += [net for pin, net in cell.pins.items() if cell_type_direction(cell_type, pin) == "input"]
    live = set()
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        cell = drivers.get(net)
        if cell and cell.name not in live:
            live.add(cell.name)
            queue += [cell.pins[pin] for pin in types[cell.master].inputs if pin in cell.pins]
    return live


def damage(patch, number):
    """Break the patch on purpose: drop new cell N, or past the cells,
    put changed point N back on its old net"""
    if number <= len(patch.cells):
        cell = patch.cells.pop(number - 1)
        return f"dropped {cell.name} ({cell.master})"
    points = sorted(patch.changed)
    index = number - len(patch.cells) - 1
    if index >= len(points):
        raise Failure(f"--break {number} is past the {len(patch.cells)} cells and {len(points)} changed points")
    point = points[index]
    old_net, new_net = patch.changed[point]
    patch.changed[point] = (old_net, old_net)
    return f"put {point} back on its old net"


# ===========================================================================
# Report
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Functional ECO patch of the routed netlist towards a new synthesis",
        usage="%(prog)s [--old 6_final.v] [--new 1_2_yosys.v] [--out patch.json] [--summary summary.txt] "
              "[--prefix eco_rec_high_] [--rectify rectify.json] [--focus focus.json] [--patterns N] [--verify-patterns N] [--seed N] [--break N]")
    parser.add_argument("--old", default=str(OLD_NETLIST), help="routed netlist written by OpenROAD")
    parser.add_argument("--def", dest="def_path", help="DEF written with the routed netlist, for database names")
    parser.add_argument("--new", default=str(NEW_NETLIST), help="synthesis of the changed RTL")
    parser.add_argument("--macro-lib", action="append", help="Liberty of a macro, repeatable")
    parser.add_argument("--out", default=str(WORK / "patch.json"))
    parser.add_argument("--summary", default=str(WORK / "summary.txt"))
    parser.add_argument("--work", default=str(WORK / "work"))
    parser.add_argument("--prefix", default="eco_rec_high_")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--verify-patterns", type=int, default=131072)
    parser.add_argument("--rectify", help="hand-written rectification, JSON naming its Verilog and connections")
    parser.add_argument("--focus", help="JSON list of pattern blocks that hold named registers at given values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify-seed", type=int, default=7919)
    parser.add_argument("--break", dest="break_number", type=int, metavar="N",
                        help="damage the patch (drop new cell N) to see the verification fail")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except Failure as error:
        print(f"eco-diff: FAIL, {error}")
        return 1


def run(arguments):
    start = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    old_path, new_path = Path(arguments.old), Path(arguments.new)
    def_path = Path(arguments.def_path) if arguments.def_path else old_path.with_suffix(".def")
    for path in (old_path, new_path, def_path):
        if not path.exists():
            raise Failure(f"missing file {path}")
    if arguments.seed == arguments.verify_seed:
        raise Failure("the verification seed must differ from the comparison seed")

    # Libraries
    masters = {path: set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M))
               for path in (old_path, new_path)}
    used = masters[old_path] | masters[new_path]
    used |= {INVERTER, TIE[0][0], TIE[1][0]}
    standard = library_files(used)
    macros = [Path(path) for path in (arguments.macro_lib or MACRO_LIBS)]
    types = {}
    for path in standard:
        read_liberty(path, used, types)
    for path in macros:
        read_liberty(path, set(), types, macro=True)
    print(f"eco-diff: {len(types)} cell functions from {len(standard)} libraries, "
          f"{sum(cell.macro for cell in types.values())} macros")

    # Netlists
    old = read_design(old_path, standard + macros, "old", work)
    new = read_design(new_path, standard + macros, "new", work)
    directions = {**old.directions, **new.directions}
    unknown = sorted({cell.master for design in (old, new) for cell in design.cells.values()} - set(types))
    if unknown:
        raise Failure(f"no Liberty function for {', '.join(unknown[:5])}")
    prepare_types(types, (old, new), directions)
    old.model = Model(old, types)
    new.model = Model(new, types)
    for design in (old, new):
        if design.model.floating:
            print(f"eco-diff: {design.label} has {len(design.model.floating)} undriven nets, "
                  f"first {design.net_name(design.model.floating[0])}")
    database_nets, database_instances = database_names(def_path)
    rectify = None
    if arguments.rectify:
        rectify = synthesize_rectify(arguments.rectify, standard, masters[old_path], work)
        print(f"eco-diff: {rectify['source']} gives {len(rectify['cells'])} cells")
    read_time = time.time() - start

    # Compare
    keys = leaf_keys(old.model) + leaf_keys(new.model)
    focus = json.loads(Path(arguments.focus).read_text()) if arguments.focus else []
    for entry in focus:
        missing = [key for key in entry["values"] if key not in keys and
                   not any(BUS_BIT.match(other) and BUS_BIT.match(other).group(1) == key for other in keys)]
        if missing:
            raise Failure(f"focus block {entry['name']} names {missing[0]}, which is no leaf of either netlist")
    stimulus = Stimulus(arguments.seed, arguments.patterns, keys, focus)
    old_values, old_points = simulate(old.model, stimulus)
    new_values, new_points = simulate(new.model, stimulus)
    only_old = sorted(point for point in old_points if point not in new_points)
    if only_old:
        print(f"eco-diff: {len(only_old)} points only in the routed netlist, first {only_old[0]}")

    patch, changed, added = build_patch(old, new, old_values, new_values, old_points, new_points, types,
                                        arguments.prefix, stimulus, rectify)
    compare_time = time.time() - start - read_time
    differing = {point: stimulus.block_counts(old_points[point] ^ new_points[point]) for point in changed}

    # Verify with a fresh seed
    broken = damage(patch, arguments.break_number) if arguments.break_number else None
    patched = apply_patch(old, new, patch, types)
    check = Stimulus(arguments.verify_seed, arguments.verify_patterns, keys + leaf_keys(patched.model), focus)
    patched_values, patched_points = simulate(patched.model, check)
    new_values_check, new_points_check = simulate(new.model, check)
    mismatches = sorted(point for point in new_points_check
                        if patched_points.get(point) != new_points_check[point])
    floating = [patched.net_name(net) for net in patched.model.floating]

    # Dead cells
    before = live_cells(old, types)
    after = live_cells(patched, types)
    dead = sorted(before - after)

    elapsed = time.time() - start

    # Database names
    def database_net(net):
        if net is None:
            return None
        if isinstance(net, tuple):
            return net[1]
        if net in ("0", "1"):
            return f"1'b{net}"
        for name in sorted(old.names.get(net, []), key=lambda name: (name in old.hidden, name)):
            if name in database_nets:
                return database_nets[name]
        raise Failure(f"net {old.net_name(net)} of the routed netlist is not in {def_path}")

    def database_instance(name):
        return database_instances.get(name, escape(name))

    def new_clock(owner):
        net = new.cells[owner].pins.get("CLK")
        driver = new.model.drivers.get(net)
        source = "input " + driver[1] if driver and driver[0] == "input" else \
            (f"{driver[0]}/{driver[1]}" if driver else "none")
        # Suggest the routed clock net of the nearest register on the same clock
        siblings = [name for name, cell in new.cells.items()
                    if name in old.cells and cell.pins.get("CLK") == net
                    and types[cell.master].kind() == "register"]
        stem = owner.split("[")[0]
        siblings.sort(key=lambda name: (-len(os.path.commonprefix([name, stem])), name))
        suggestion = database_net(old.cells[siblings[0]].pins["CLK"]) if siblings else None
        return new.net_name(net), source, suggestion

    cells_by_master = Counter(cell.master for cell in patch.cells)
    cells = [{"name": cell.name, "master": cell.master, "register": False,
              "pins": {pin: database_net(net) for pin, net in cell.pins.items()}} for cell in patch.cells]
    registers = []
    for owner, pins in sorted(patch.added.items()):
        clock_net, clock_source, clock_suggestion = new_clock(owner)
        cells.append({"name": escape(owner), "master": new.cells[owner].master, "register": True,
                      "pins": {**{pin: database_net(net) for pin, net in sorted(pins.items())}, "CLK": clock_net}})
        registers.append({"name": escape(owner), "clock_net": clock_net, "clock_source": clock_source,
                          "routed_clock_net": clock_suggestion})

    # The pin is instance/pin as the database spells the instance, or the port
    changes = []
    for point, (old_net, new_net) in sorted(patch.changed.items()):
        kind, owner, pin, net, register = old.model.points[point]
        changes.append({"point": point, "kind": kind,
                        "pin": f"{database_instance(owner)}/{pin}" if owner else pin,
                        "old_net": database_net(old_net), "new_net": database_net(new_net)})
    result = {
        "old": str(old_path), "new": str(new_path), "prefix": arguments.prefix,
        "cells": cells,
        "nets": patch.nets,
        "changed": changes,
        "added_registers": registers,
        "rectified": patch.rectified,
        "dead_cells": [database_instance(name) for name in dead],
        "only_old": only_old,
        "not_compared": new.model.excluded,
        "verification": {"patterns": arguments.verify_patterns, "seed": arguments.verify_seed,
                         "mismatches": len(mismatches), "undriven": len(floating)},
    }
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")

    # Summary
    passed = not mismatches and not floating
    lines = [
        f"Routed netlist     {old_path}",
        f"New netlist        {new_path}",
        f"Points compared    {len(new_points)} new, {len(old_points)} routed",
        f"Patterns           {arguments.patterns} (seed {arguments.seed}), "
        f"verified with {arguments.verify_patterns} (seed {arguments.verify_seed})",
        f"Changed points     {len(changed)}",
        f"Added registers    {len(added)}",
        f"Rectified points   {len(patch.rectified)}"
        + (f" by {rectify['source'].name}, {len(rectify['cells'])} cells" if rectify else ""),
        f"Only in routed     {len(only_old)}",
        f"Not compared       {len(new.model.excluded)} scan outputs",
        f"Cells in patch     {len(patch.cells)}",
        f"New nets           {len(patch.nets)}",
        f"Dead routed cells  {len(dead)}",
        f"Run time           {elapsed:.1f} s (reading {read_time:.1f} s, comparing and patching {compare_time:.1f} s)",
        "",
        "Cells added by master:",
    ]
    lines += [f"  {master:<28} {count:>5}" for master, count in sorted(cells_by_master.items())] or ["  none"]
    lines += ["", "Changed points, with the patterns that show the change:"]
    lines += [f"  {point:<48} {sum(differing[point].values()):>6}  "
              + ", ".join(f"{name} {count}" for name, count in differing[point].items() if count)
              for point in changed] or ["  none"]
    unchanged = [point for point in patch.rectified if point not in changed]
    if unchanged:
        lines += ["", "Rectified points found unchanged:"] + [f"  {point}" for point in unchanged]
    lines += ["", "Added registers:"] + ([f"  {point}" for point in added] or ["  none"])
    if only_old:
        lines += ["", "Points only in the routed netlist:"] + [f"  {point}" for point in only_old]
    lines += ["", "Dead routed cells:"] + ([f"  {name}" for name in dead] or ["  none"])
    if broken:
        lines += ["", f"Patch damaged on purpose: {broken}"]
    lines += ["", f"Verification: {'pass' if passed else 'FAIL'}, {len(mismatches)} of {len(new_points_check)} "
                  f"points differ, {len(floating)} undriven nets in the patched netlist"]
    lines += [f"  {point}" for point in mismatches[:20]]
    Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("    ")))
    if not passed:
        print(f"eco-diff: FAIL, the patched netlist does not match the new one ({len(mismatches)} points"
              f"{', ' + str(len(floating)) + ' undriven nets' if floating else ''})")
        return 1
    print(f"eco-diff: pass, {len(changed)} changed and {len(added)} added points, {len(patch.cells)} cells, "
          f"{elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
