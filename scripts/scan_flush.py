#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MACRO_MODELS = ("tb/models/fakeram7_128x64.sv", "tb/models/fakeregfile_128x64.sv")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# The kit's sequential models run in Icarus, but with zero delay a flop behind a
# deeper branch of the clock tree takes its neighbour's new value. These use the
# kit's UDPs without the timing checks, and each flop output is delayed by 1 ps.
FLOP_MODEL = """module {name} ({output}, {inputs}, CLK);
  output {output};
  input {inputs}, CLK;
  wire next = {next};
  wire edge_error;
  wire state;
  altos_dff_err check (edge_error, CLK, next);
  altos_dff flop (state, 1'b0, CLK, next, edge_error);
  buf #0.001 ({output}, state);
endmodule
"""
FLOPS = {
    "DFFHQN": {"output": "QN", "inputs": "D", "next": "~D"},
    "SDFH": {"output": "QN", "inputs": "D, SE, SI", "next": "SE ? ~SI : ~D"},
}
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  wire clock_low;
  wire enable;
  wire open;
  not (clock_low, CLK);
  or (enable, ENA, SE);
  altos_latch latch (open, 1'b0, clock_low, enable);
  and (GCLK, CLK, open);
endmodule
"""


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, name, based, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz" else f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    width = int(size) if size else len(bits)
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = bits.rjust(width, fill)[-width:]
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SystemExit(f"{self.path}: expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind != "name":
            return []
        self.take()
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take()
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name":
                    module.ports.append(value)
            self.take()
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, value = self.take()
            if value in ("input", "output", "inout", "wire"):
                bounds = None
                if self.peek()[1] == "[":
                    self.take()
                    high = int(self.take()[1])
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    bounds = (high, low)
                while True:
                    name = self.take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.directions[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                cell = value
                if self.peek()[1] == "#":
                    self.take()
                    depth = 0
                    while True:
                        symbol = self.take()[1]
                        depth += {"(": 1, ")": -1}.get(symbol, 0)
                        if depth == 0 and symbol == ")":
                            break
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise SystemExit(f"{self.path}: cannot read '{value}' in module {module.name}")
        self.take()
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"missing netlist {path}")
        parser = Parser(Path(path).read_text(), path)
        while parser.peek()[0] != "end":
            if parser.take()[1] == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


def model_ports(text):
    ports = {}
    keywords = {"logic", "wire", "reg", "signed"}
    for header in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", COMMENT.sub(" ", text), re.S):
        directions = {}
        direction = None
        depth = 0
        for kind, value in tokens(header.group(2)):
            if value == "[":
                depth += 1
            elif value == "]":
                depth -= 1
            elif depth:
                continue
            elif value in ("input", "output", "inout"):
                direction = value
            elif value in (";", ")") or (value in keywords and direction is None):
                direction = None
            elif kind == "name" and direction and value not in keywords:
                directions[value] = direction
        ports[header.group(1)] = directions
    return ports


class Library:

    def __init__(self, flow_home):
        stdcell = Path(flow_home) / "platforms/asap7/verilog/stdcell"
        self.kit_files = [stdcell / name for name in KIT_MODELS]
        self.macro_files = [ROOT / name for name in MACRO_MODELS]
        for path in self.kit_files + self.macro_files:
            if not path.is_file():
                raise SystemExit(f"missing cell model {path}")
        self.kit = {}
        for path in self.kit_files:
            self.kit.update(model_ports(path.read_text()))
        self.macros = {}
        for path in self.macro_files:
            self.macros.update(model_ports(path.read_text()))
        self.pins = {}

    def sequential(self, cell):
        match = CELL_NAME.match(cell)
        if not match:
            return None
        base = match.group(1)
        if re.fullmatch(r"ICGx\d\w*", base):
            return CLOCK_GATE_MODEL.format(name=cell)
        for family, pins in FLOPS.items():
            if re.fullmatch(family + r"x\d", base):
                return FLOP_MODEL.format(name=cell, **pins)
        if re.match(r"(DFF|SDF|DHL|DLL)", base):
            raise SystemExit(f"no model for sequential cell {cell}")
        return None

    # The kit has Verilog for its R flavour only. An L or SL cell is a wrapper
    # around its R twin, which has the same function.
    def write(self, cells, path):
        text = []
        for cell in sorted(cells):
            if cell in self.macros:
                self.pins[cell] = self.macros[cell]
                continue
            model = self.sequential(cell)
            if model:
                text.append(model)
                self.pins[cell] = model_ports(model)[cell]
                continue
            match = CELL_NAME.match(cell)
            kit_name = f"{match.group(1)}_ASAP7_75t_R" if match else None
            if kit_name not in self.kit:
                raise SystemExit(f"no model for cell {cell}")
            ports = self.kit[kit_name]
            self.pins[cell] = ports
            if cell == kit_name:
                continue
            declarations = "".join(f"  {direction} {pin};\n" for pin, direction in ports.items())
            connections = ", ".join(f".{pin}({pin})" for pin in ports)
            text.append(f"module {cell} ({', '.join(ports)});\n{declarations}"
                        f"  {kit_name} kit ({connections});\nendmodule\n")
        Path(path).write_text("`timescale 1ns/1ps\n\n" + "\n".join(text))
        return [Path(path)] + self.kit_files + self.macro_files


# The netlists flattened from the top. Nets that meet at a port of a hierarchical
# instance or in an assign are joined into one.
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise SystemExit(f"top module {top} is not in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.walk(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def walk(self, module, prefix, bindings):
        def flat(bit):
            return bit if bit.startswith("1'b") else bindings.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(flat(target), flat(source))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    for key, bit in zip(child.bits(pin), bits):
                        inner[key] = flat(bit)
                self.walk(child, f"{prefix}{name}/", inner)
            else:
                self.cells.append((cell, prefix + name, {pin: [flat(bit) for bit in bits] for pin, bits in pins.items()}))

    def cell_types(self):
        return {cell for cell, _, _ in self.cells}

    def connect(self, library):
        self.loads = {}
        for index, (cell, _, pins) in enumerate(self.cells):
            directions = library.pins[cell]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise SystemExit(f"cell {cell} has no pin {pin}")
                if directions[pin] != "output":
                    for bit in bits:
                        self.loads.setdefault(self.find(bit), []).append((index, pin))


def is_buffer(cell):
    match = CELL_NAME.match(cell)
    return bool(match) and re.match(r"(BUF|HB)", match.group(1)) is not None


def is_inverter(cell):
    match = CELL_NAME.match(cell)
    return bool(match) and match.group(1).startswith(("INV", "CKINV"))


def is_flop(cell):
    match = CELL_NAME.match(cell)
    return bool(match) and re.match(r"(DFF|SDF)", match.group(1)) is not None


# A chain runs from a scan_in port through scan flops, buffers and inverters to the
# scan_out port of the same index. Each step must reach exactly one SI pin or that
# port.
def trace_chains(design):
    top = design.top
    if "scan_in" not in top.directions or "scan_out" not in top.directions:
        raise SystemExit(f"{top.name} has no scan_in or scan_out port")
    outputs = {design.find(bit): bit for bit in top.bits("scan_out")}
    chains = []
    problems = []
    on_chain = set()
    for start in reversed(top.bits("scan_in")):
        net = design.find(start)
        flops = []
        inverted = 0
        problem = None
        while problem is None:
            ends = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    ends.append(("port", outputs[current], parity))
                for index, pin in design.loads.get(current, []):
                    cell, name, pins = design.cells[index]
                    if pin == "SI":
                        ends.append(("flop", index, parity))
                    elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                        following = pins.get("Y", [])
                        if following:
                            frontier.append((design.find(following[0]), parity ^ is_inverter(cell)))
            if len(ends) != 1:
                where = "no scan flop or scan_out" if not ends else f"{len(ends)} loads"
                problem = f"{start}: net after {len(flops)} flops reaches {where}"
                break
            kind, item, parity = ends[0]
            inverted ^= parity
            if kind == "port":
                if len(flops) == 0:
                    problem = f"{start}: reaches {item} through no flop"
                elif item != start.replace("scan_in", "scan_out"):
                    problem = f"{start}: ends on {item}"
                else:
                    chains.append((start, len(flops), inverted, flops))
                break
            if item in on_chain:
                problem = f"{start}: flop {design.cells[item][1]} is on another chain or in a loop"
                break
            cell, name, pins = design.cells[item]
            output = "QN" if "QN" in pins else "Q"
            if not pins.get(output):
                problem = f"{start}: flop {name} has no {output} net"
                break
            on_chain.add(item)
            flops.append(name)
            inverted ^= output == "QN"
            net = design.find(pins[output][0])
        if problem:
            problems.append(problem)
    stray = [name for index, (cell, name, _) in enumerate(design.cells) if is_flop(cell) and index not in on_chain]
    if stray:
        problems.append(f"{len(stray)} flops on no chain, among them {', '.join(stray[:5])}")
    return chains, problems


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def write_bench_files(design, chains, folder):
    top = design.top
    width = len(top.bits("scan_in"))
    lines = [f"localparam int CHAINS = {width};",
             f"localparam int LONGEST = {max([length for _, length, _, _ in chains], default=1)};",
             "",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {bit_index(start)}: chain_length = {length};" for start, length, _, _ in chains]
    lines += ["    default: chain_length = 0;",
              "  endcase",
              "endfunction",
              "",
              "function automatic logic chain_inverted(input int chain);",
              "  case (chain)"]
    lines += [f"    {bit_index(start)}: chain_inverted = 1'b{inverted};" for start, _, inverted, _ in chains]
    lines += ["    default: chain_inverted = 1'b0;",
              "  endcase",
              "endfunction"]
    (folder / "scan_flush_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port in ("clk", "tod_clk"):
            source = "clock"
        elif port in ("scan_en", "test_mode"):
            source = "1'b1"
        elif port in ("scan_in", "scan_out"):
            source = port
        elif direction == "input":
            source = "'0"
        else:
            source = ""
        connections.append(f"  .{port}({source})")
    (folder / "scan_flush_dut.svh").write_text(f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def simulate(bench, sources, folder, top, log, plusargs=()):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SystemExit(f"missing tool {tool}")
    binary = folder / f"{top}.vvp"
    start = time.time()
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-I", str(folder), str(bench)] + [str(source) for source in sources]
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        raise SystemExit(f"iverilog failed, see {folder / 'compile.log'}")
    compile_seconds = time.time() - start
    start = time.time()
    with open(log, "w") as output:
        ran = subprocess.run(["vvp", "-n", str(binary)] + list(plusargs), stdout=output, stderr=subprocess.STDOUT)
    print(f"iverilog {compile_seconds:.0f} s, vvp {time.time() - start:.0f} s")
    return ran.returncode


def main():
    arguments = argparse.ArgumentParser(description="scan flush of a gate-level netlist")
    arguments.add_argument("--netlist", action="append", required=True, help="netlist, the top's first")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--out", required=True, help="folder for the bench, models and log")
    arguments.add_argument("--seed", type=int, default=1)
    options = arguments.parse_args()

    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # netlist and models
    start = time.time()
    design = Design(read_netlists(options.netlist), options.top)
    library = Library(flow_home)
    sources = library.write(design.cell_types(), folder / "cells.v")
    design.connect(library)
    print(f"{options.top}: {len(design.cells)} cells read in {time.time() - start:.0f} s")

    # chains
    chains, problems = trace_chains(design)
    with open(folder / "chains.txt", "w") as report:
        for start_bit, length, inverted, flops in chains:
            line = f"{start_bit}: {length} flops, {'inverted' if inverted else 'not inverted'}"
            print(line)
            report.write(f"{line}, first {flops[0]}, last {flops[-1]}\n")
        for problem in problems:
            print(f"FAIL {problem}")
            report.write(f"FAIL {problem}\n")
    if not chains:
        raise SystemExit("SCAN FLUSH FAIL: no chain traced")

    # shift
    write_bench_files(design, chains, folder)
    log = folder / "scan_flush.log"
    returncode = simulate(ROOT / "tb/scan_flush_tb.sv", sources + options.netlist,
                          folder, "scan_flush_tb", log, [f"+seed={options.seed}"])
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain", "mismatch", "SCAN FLUSH")):
            print(line)
    passed = returncode == 0 and "SCAN FLUSH PASS" in lines and "SCAN FLUSH FAIL" not in lines
    if not passed or problems:
        sys.exit(f"SCAN FLUSH FAIL ({len(problems)} tracing problems, simulation {'passed' if passed else 'failed'}), log {log}")
    print("scan flush passed")


if __name__ == "__main__":
    main()
