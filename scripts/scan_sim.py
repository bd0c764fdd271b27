#!/usr/bin/env python3
# ===========================================================================
# scan_sim.py : scan shift simulation through every chain of a level
# ===========================================================================

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
CHAINS = {"ddc_tile": 2, "lagoon_ddc": 17}
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def fail(level, text):
    print(f"scan-sim {level}: FAIL, {text}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode


# ---------------------------------------------------------------------------
# Databases and netlists
# ---------------------------------------------------------------------------
def stage_key(path):
    parts = path.stem.split("_")
    if len(parts) > 1 and parts[1].isdigit():
        return (int(parts[0]), 0, int(parts[1]))
    return (int(parts[0]), 1, 0)


def latest_database(level):
    # The ECO variant's final database, which sign-off reads, comes first
    eco = ROOT / "build" / level / "results" / "asap7" / level / "eco" / "6_final.odb"
    if eco.exists():
        return eco
    folder = ROOT / "build" / level / "results" / "asap7" / level / "base"
    found = [path for path in folder.glob("[0-9]*.odb")]
    if not found:
        fail(level, f"no database in {folder}")
    return max(found, key=stage_key)


def write_netlist(level, odb, work):
    script = work / f"{level}_netlist.tcl"
    netlist = work / f"{level}.v"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
           work / f"{level}_netlist.log") != 0 or not netlist.exists():
        fail(level, f"openroad could not write the netlist of {odb}")
    return netlist


# ---------------------------------------------------------------------------
# Netlist reader for write_verilog output
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield next(group for group in match.groups() if group is not None)


def read_expression(words, position, module):
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = read_expression(words, position, module)
            bits += part
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if word == ")":
        return [], position
    if "'" in word:
        return [f"const:{word}"], position + 1
    position += 1
    if words[position] == "[":
        first = int(words[position + 1])
        if words[position + 2] == ":":
            last = int(words[position + 3])
            step = -1 if first >= last else 1
            return [f"{word}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{word}[{first}]"], position + 3
    return module.bits(word), position


def read_netlist(path, modules):
    words = list(tokens(Path(path).read_text()))
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position += 3
            while words[position] != ")":
                if words[position] != ",":
                    module.ports.append(words[position])
                position += 1
            position += 2
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if words[position] == "[":
                span = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    if span:
                        module.range[words[position]] = span
                    if word != "wire":
                        module.direction[words[position]] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = read_expression(words, position + 1, module)
            right, position = read_expression(words, position + 1, module)
            module.assigns.append((left, right))
            position += 1
        else:
            cell, name = word, words[position + 1]
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    bits, position = read_expression(words, position + 3, module)
                    pins[pin] = bits
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
def trace_chains(module, count, boxes, modules):
    """Follow each chain from scan_in[i] through buffers, inverters, scan
    flops and boxed instances to a scan_out port. Each chain is returned as
    (end port, flops, inversions, box flops, box pins passed), or an error
    text."""
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in module.assigns:
        for a, b in zip(left, right):
            alias[find(a)] = find(b)

    loads = {}
    outputs = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        if cell in boxes:
            box = modules[cell]
            for pin, bits in pins.items():
                for pin_bit, net in zip(box.bits(pin), bits):
                    if box.direction.get(pin) == "input":
                        loads.setdefault(find(net), []).append((index, pin_bit))
                    else:
                        outputs[(index, pin_bit)] = find(net)
            continue
        for pin, bits in pins.items():
            if bits:
                if pin in ("A", "SI"):
                    loads.setdefault(find(bits[0]), []).append((index, pin))
                elif pin in ("Y", "QN"):
                    outputs[(index, pin)] = find(bits[0])

    ports = {find(f"scan_out[{chain}]"): chain for chain in range(count)}

    def follow(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append((("port", ports[net]), parity))
            for index, pin in loads.get(net, []):
                cell = module.instances[index][0]
                if cell in boxes:
                    if pin in boxes[cell]:
                        found.append((("box", index, pin), parity))
                elif pin == "SI" and cell.startswith("SDF"):
                    found.append((("flop", index), parity))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", cell) and (index, "Y") in outputs:
                    queue.append((outputs[(index, "Y")], parity ^ cell.startswith("INV")))
        return found

    chains = []
    visited = set()
    for chain in range(count):
        net = find(f"scan_in[{chain}]")
        flops = 0
        inversions = 0
        inside = 0
        through = []
        while True:
            found = follow(net)
            if len(found) != 1:
                chains.append(f"scan_in[{chain}] has {len(found)} successors after {flops} flops")
                break
            (kind, *where), parity = found[0]
            inversions += parity
            if kind == "port":
                chains.append((where[0], flops, inversions, inside, through))
                break
            if kind == "flop":
                if where[0] in visited:
                    chains.append(f"scan_in[{chain}] meets flop {module.instances[where[0]][1]} twice")
                    break
                visited.add(where[0])
                flops += 1
                inversions += 1
                net = outputs.get((where[0], "QN"))
            else:
                index, pin = where
                length, box_inversions, out_pin = boxes[module.instances[index][0]][pin]
                flops += length
                inside += length
                inversions += box_inversions
                through.append(f"{module.instances[index][1]}/{pin}")
                net = outputs.get((index, out_pin))
            if net is None:
                chains.append(f"scan_in[{chain}] ends on an open output after {flops} flops")
                break
    scan_flops = sum(1 for cell, name, pins in module.instances if cell.startswith("SDF"))
    return chains, visited, scan_flops


SPARE_PREFIX = ""


def level_chains(level, netlist_module, modules, boxes):
    chains, visited, scan_flops = trace_chains(netlist_module, CHAINS[level], boxes, modules)
    on_chains = len(visited)
    for chain, result in enumerate(chains):
        if isinstance(result, str):
            fail(level, result)
        if result[0] != chain:
            fail(level, f"scan_in[{chain}] ends at scan_out[{result[0]}]")

        # Compute chain j passes chain j mod 2 of tile j / 2, the fabric chain no tile
        if boxes:
            wanted = [f"u_tile_{chain // 2}/scan_in[{chain % 2}]"] if chain < 16 else []
            if result[4] != wanted:
                fail(level, f"chain {chain} passes {', '.join(result[4]) or 'no tile'}, not {', '.join(wanted) or 'no tile'}")
    # A spare flop that an ECO has put to use is on a chain like any other
    spare_flops = {index for index, (cell, name, pins) in enumerate(netlist_module.instances)
                   if cell.startswith("SDF") and SPARE_PREFIX and name.startswith(SPARE_PREFIX)}
    spares = len(spare_flops - visited)
    if on_chains != scan_flops - spares:
        fail(level, f"{scan_flops - spares - on_chains} of {scan_flops - spares} scan flops are on no chain")
    if spares:
        print(f"scan-sim {level}: {spares} spare flops ({SPARE_PREFIX}*) left out of scan, their inputs tied")
    for index in sorted(spare_flops & visited):
        print(f"scan-sim {level}: spare flop {netlist_module.instances[index][1]} is on a chain")
    return chains


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models(level, work, modules):
    libraries = work / "liberty"
    libraries.mkdir(exist_ok=True)
    reads = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for path in sorted(LIBERTY.glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")):
            if not re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_", path.name):
                continue
            plain = libraries / path.name.removesuffix(".gz")
            if not plain.exists():
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as source:
                    plain.write_text(source.read())
            reads.append(f"read_liberty -ignore_miss_func {plain}")
    cells = work / "cells.v"
    if run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {cells}"])], work / "cells.log") != 0:
        fail(level, "yosys could not read the Liberty models")
    defined = set(re.findall(r"^module (\w+)\(", cells.read_text(), re.M)) | set(modules)

    # The clock gate and the physical cells have no model in Liberty
    extra = []
    used = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            used.setdefault(cell, []).append(any(pins.values()))
    for cell, connected in sorted(used.items()):
        if cell in defined or cell.startswith("fakeram"):
            continue
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif not any(connected):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(level, f"no model for {cell}")
    (work / "extra_cells.v").write_text("".join(extra))

    inputs = {}
    for path in (cells, work / "extra_cells.v"):
        for name, body in re.findall(r"^module (\w+) ?\(.*?\);(.*?)^endmodule", path.read_text(), re.S | re.M):
            inputs[name] = re.findall(r"^\s*input (?:\[[^\]]*\] )?(\w+);", body, re.M)
    return [cells, work / "extra_cells.v"], inputs


def open_inputs(module, inputs):
    """Cell inputs left unconnected, which a two-state simulation would
    read as a constant"""
    return [f"{pin} of {name}" for cell, name, pins in module.instances
            for pin in inputs.get(cell, []) if not pins.get(pin)]


# ---------------------------------------------------------------------------
# Bench and patterns
# ---------------------------------------------------------------------------
def patterns(count, longest):
    """A walking 1, then a pseudo-random stream longer than the longest
    chain, then zeros until the stream is out."""
    walk = 24
    length = walk + 2 * (longest + 8)
    streams = []
    for chain in range(count):
        generator = random.Random(1000 + chain)
        bits = [0] * length
        bits[2 + chain] = 1
        for cycle in range(walk, walk + longest + 8):
            bits[cycle] = generator.getrandbits(1)
        streams.append(bits)
    return streams, length


def bench(level, top, streams, length, work):
    count = len(streams)
    with open(work / "stimulus.txt", "w") as stimulus:
        for cycle in range(length):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(count))) + "\n")
    tied = {"clk": "clock", "hclk": "clock", "scan_en": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1",
            "scan_in": "scan_in_value", "scan_out": "scan_out_value"}
    connections = []
    for port in top.ports:
        if port in tied:
            connections.append(f"    .{port}({tied[port]})")
        elif top.direction[port] == "input":
            connections.append(f"    .{port}({len(top.bits(port))}'b0)")
    text = f"""`timescale 1ns/1ps
module scan_tb;
  reg clock = 1'b0;
  reg [{count - 1}:0] scan_in_value;
  wire [{count - 1}:0] scan_out_value;
  reg [{count - 1}:0] stimulus [0:{length - 1}];
  integer cycle;
  integer out_file;

  {level} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{work}/stimulus.txt", stimulus);
    out_file = $fopen("{work}/scan_out.txt", "w");
    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin
      $fdisplay(out_file, "%b", scan_out_value);
      scan_in_value = stimulus[cycle];
      #2.5 clock = 1'b1;
      #2.5 clock = 1'b0;
    end
    $fclose(out_file);
    $finish;
  end
endmodule
"""
    (work / "scan_tb.v").write_text(text)
    return work / "scan_tb.v"


def simulate(level, simulator, sources, work):
    names = [str(path) for path in sources]
    if simulator == "icarus":
        build = ["iverilog", "-g2012", "-o", str(work / "scan_sim"), "-s", "scan_tb"] + names
        execute = ["vvp", "-n", str(work / "scan_sim")]
    else:
        # Each tile is compiled once rather than inlined eight times
        (work / "scan_sim.vlt").write_text('`verilator_config\nno_inline -module "ddc_tile"\n')
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
                 "--x-initial", "unique", "--threads", "1", "-j", "3", "--top-module", "scan_tb",
                 "--Mdir", str(work / "obj"), "-o", str(work / "scan_sim"), str(work / "scan_sim.vlt")] + names
        # Registers start random, as they do in silicon
        execute = [str(work / "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    if run(build, work / "build.log") != 0:
        print((work / "build.log").read_text()[-2000:])
        fail(level, f"{simulator} could not build the simulation")
    if run(execute, work / "simulation.log") != 0 or not (work / "scan_out.txt").exists():
        fail(level, "the simulation did not finish")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--odb", help="database of the level, the latest stage by default")
    parser.add_argument("--tile-odb", help="tile database for the top, the latest stage by default")
    parser.add_argument("--work", help="scratch folder, build/checks/scan_sim/LEVEL by default")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare flops, which stay out of scan")
    parser.add_argument("--reference", help="chains.txt of an earlier run, against which chain lengths are compared")
    parser.add_argument("--added", type=int, default=0,
                        help="flops that the chains must hold beyond the reference's, each chain equal or longer")
    arguments = parser.parse_args()
    level = arguments.level
    global SPARE_PREFIX
    SPARE_PREFIX = arguments.spare_prefix

    work = Path(arguments.work or ROOT / "build" / "checks" / "scan_sim" / level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "scan_sim"):
        (work / stale).unlink(missing_ok=True)

    # Netlists
    odb = Path(arguments.odb or latest_database(level)).resolve()
    netlists = [write_netlist(level, odb, work)]
    print(f"scan-sim {level}: netlist of {odb}")
    if level == "lagoon_ddc":
        tile_odb = Path(arguments.tile_odb or latest_database("ddc_tile")).resolve()
        netlists.append(write_netlist("ddc_tile", tile_odb, work))
        print(f"scan-sim {level}: tile netlist of {tile_odb}")
    modules = {}
    for netlist in netlists:
        read_netlist(netlist, modules)

    # No cell input may float
    models, inputs = cell_models(level, work, modules)
    for name in modules:
        floating = open_inputs(modules[name], inputs)
        if floating:
            fail(level, f"{len(floating)} cell inputs of {name} are unconnected, first {floating[0]}")

    # Chains from the netlist, the tile's first at the top
    boxes = {}
    if level == "lagoon_ddc":
        tile = level_chains("ddc_tile", modules["ddc_tile"], modules, {})
        boxes["ddc_tile"] = {f"scan_in[{part}]": (tile[part][1], tile[part][2], f"scan_out[{part}]")
                             for part in range(2)}
    chains = level_chains(level, modules[level], modules, boxes)

    # Chain lengths, and their change against an earlier run
    lines = [f"{chain} {flops} {inversions}" for chain, (end, flops, inversions, inside, through) in enumerate(chains)]
    (work / "chains.txt").write_text("\n".join(lines) + "\n")
    if arguments.reference:
        reference = {}
        for line in Path(arguments.reference).read_text().split("\n"):
            if line.strip():
                chain, flops, inversions = (int(word) for word in line.split())
                reference[chain] = flops
        if sorted(reference) != list(range(len(chains))):
            fail(level, f"{arguments.reference} lists chains {sorted(reference)}, not 0 to {len(chains) - 1}")
        changes = {chain: chains[chain][1] - reference[chain] for chain in reference if chains[chain][1] != reference[chain]}
        for chain, change in sorted(changes.items()):
            print(f"scan-sim {level}: chain {chain} holds {chains[chain][1]} flops, {change:+d} against the reference")
        if sum(changes.values()) != arguments.added or any(change < 0 for change in changes.values()):
            fail(level, f"the chains hold {sum(changes.values()):+d} flops against the reference, "
                        f"expected {arguments.added:+d} with no chain shorter")

    # Simulation
    longest = max(chain[1] for chain in chains)
    streams, length = patterns(len(chains), longest)
    sources = [bench(level, modules[level], streams, length, work)] + netlists + models
    if level == "lagoon_ddc":
        sources += sorted((ROOT / "sim" / "models").glob("*.sv"))
    simulate(level, arguments.simulator, sources, work)
    observed = (work / "scan_out.txt").read_text().split()
    if len(observed) != length:
        fail(level, f"the simulation wrote {len(observed)} of {length} cycles")

    # Each pattern must leave its own scan_out after exactly the traced
    # length, with the traced polarity. The delay is measured on its own:
    # the shortest one under which the whole stream comes out.
    count = len(chains)
    print(f"{'chain':>5}  {'flops':>6}  {'in tile':>7}  {'inversions':>10}  {'measured delay':>14}  result")
    misses = []
    for chain, (end, flops, inversions, inside, through) in enumerate(chains):
        parity = inversions % 2
        column = count - 1 - end
        seen = [observed[cycle][column] for cycle in range(length)]
        stream = streams[chain]
        measured = next(((delay, sense) for delay in range(longest + 16) for sense in (0, 1)
                         if all(seen[cycle] == str(stream[cycle - delay] ^ sense) for cycle in range(delay, length))),
                        None)
        if measured is None:
            result = "the pattern never comes out"
        elif measured != (flops, parity):
            result = f"out after {measured[0]} cycles{', inverted' if measured[1] != parity else ''}"
        else:
            result = "ok"
        if result != "ok":
            misses.append(f"chain {chain}: {result}")
        print(f"{chain:>5}  {flops:>6}  {inside:>7}  {inversions:>10}  "
              f"{'none' if measured is None else measured[0]:>14}  {result}")

    if misses:
        fail(level, f"{len(misses)} of {count} chains do not shift, {misses[0]}")
    lengths = sorted({chain[1] for chain in chains})
    print(f"scan-sim {level}: pass, {count} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"every pattern out after exactly its chain length")


if __name__ == "__main__":
    main()
