#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MACRO_MODELS = ["tb/models/fakeregfile_128x64.sv", "tb/models/fakeram7_128x64.sv"]
BENCH = ["tb/telemetry_tb_pkg.sv", "tb/telemetry_quad_tb.sv"]
MEMORIES = ("u_stat_depth", "u_stat_bytes", "u_stat_count", "u_profile")
PIPES = 8
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)

# interface specification, memory test
IDLE_TEST_CYCLES = 1410
HOLD_DELAY = 8

# Verilator has no UDPs, so the kit's flops and clock gates are written out
# again with the same function. The gate's latch is transparent while CLK is
# low, so a flop clocked through it samples the enable from before the edge.
FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""
MEMORY_LINE = re.compile(r"^memory test pipe (\d): (.*)$")
LOW_LINE = re.compile(r"tm\d_ready low for (\d+) cycles from cycle (\d+), (\d+) cycles after the start request")
PASS_LINE = re.compile(r"done, read at cycle (\d+), pass u_stat_depth (\d) u_stat_bytes (\d) u_stat_count (\d) u_profile (\d)")


def kit_modules(flow_home):
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    modules = {}
    for name in KIT_FILES:
        path = folder / name
        if not path.is_file():
            raise SystemExit(f"missing cell model {path}")
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", path.read_text(), re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return modules


# The kit has Verilog for its R flavour only; an L or SL cell gets the R
# cell's text under its own name.
def cell_models(cells, flow_home):
    kit = kit_modules(flow_home)
    text = []
    for cell in sorted(cells):
        match = CELL_NAME.match(cell)
        if not match:
            raise SystemExit(f"no model for cell {cell}")
        base = match.group(1)
        if re.fullmatch(r"ICGx\w+", base):
            text.append(CLOCK_GATE_MODEL.format(name=cell))
        elif re.fullmatch(r"SDFHx\d", base):
            text.append(FLOP_MODEL.format(name=cell))
        elif re.match(r"(DFF|SDF|DHL|DLL|ICG)", base):
            raise SystemExit(f"no model for sequential cell {cell}")
        else:
            kit_name = f"{base}_ASAP7_75t_R"
            if kit_name not in kit:
                raise SystemExit(f"no model for cell {cell}")
            text.append(re.sub(rf"^module\s+{kit_name}\b", f"module {cell}", kit[kit_name]) + "\n")
    return "`timescale 1ns/1ps\n\n" + "\n".join(text)


def sources(level, netlists):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = design["files"]
    if level == "rtl":
        return rtl
    if level == "pipe":
        return [name for name in rtl if not name.startswith("rtl/pipe/")] + netlists
    return netlists


# The bench is built again only when a source, a cell model or the command
# changes.
def prepare(level, netlists, folder, flow_home, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    files = sources(level, netlists)
    cells = set()
    for name in files:
        cells.update(INSTANCE.findall((ROOT / name).read_text()))
    models = cell_models(cells, flow_home)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "telemetry_quad_tb",
               "--Mdir", str(folder / "obj"), "-o", "bench", "-j", str(jobs),
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0",
               str(folder / "cells.sv")] + [str(ROOT / name) for name in files + MACRO_MODELS + BENCH]
    digest = hashlib.sha256(models.encode())
    digest.update(" ".join(command).encode())
    for name in files + MACRO_MODELS + BENCH:
        digest.update((ROOT / name).read_bytes())
    print(f"{level}: {len(files)} design files, {len(cells)} cell types")
    return models, command, digest.hexdigest()


def build(folder, models, command, digest):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise SystemExit(f"missing tool {tool}")
    stamp = folder / "inputs.sha256"
    stamp.unlink(missing_ok=True)
    (folder / "cells.sv").write_text(models)
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print((folder / "build.log").read_text()[-3000:])
        raise SystemExit(f"verilator failed, see {folder / 'build.log'}")
    stamp.write_text(digest + "\n")
    print(f"bench built in {time.time() - start:.0f} s")


def simulate(folder, name, plusargs):
    binary = folder / "obj/bench"
    if not binary.is_file():
        raise SystemExit(f"missing bench {binary}")
    log = folder / f"{name}.log"
    command = [str(binary), "+test=bist", "+max_errors=1000", "+verilator+seed+1", "+verilator+rand+reset+2"] + plusargs
    (folder / f"{name}.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    with open(log, "w") as output:
        ran = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    print(f"{name}: simulated in {time.time() - start:.0f} s, exit {ran.returncode}")
    return log


def read_results(log):
    tests = {}
    low = {}
    lines = log.read_text().splitlines()
    for line in lines:
        match = MEMORY_LINE.match(line)
        if not match:
            continue
        pipe = int(match.group(1))
        found = LOW_LINE.match(match.group(2))
        if found:
            low.setdefault(pipe, []).append((int(found.group(1)), int(found.group(2)), int(found.group(3))))
            continue
        found = PASS_LINE.match(match.group(2))
        if found:
            bits = tuple(int(found.group(index)) for index in range(2, 6))
            tests.setdefault(pipe, []).append((int(found.group(1)), bits))
    return tests, low, lines


def fault_of(text):
    if text is None:
        return None
    pipe, _, memory = text.partition(".")
    if not re.fullmatch(r"u_pipe[0-7]", pipe) or memory not in MEMORIES:
        raise SystemExit(f"fault {text}: expected u_pipeN.MEMORY with MEMORY one of {', '.join(MEMORIES)}")
    return int(pipe[-1]), MEMORIES.index(memory)


# Every partition's pass bits must be set except the faulted memory's. The
# hold of tm<n>_ready starts HOLD_DELAY cycles after the request plus one per
# column, lasts IDLE_TEST_CYCLES in an idle partition, and is as long as in the
# reference run where packets were in flight.
def check(log, fault, reference):
    tests, low, lines = read_results(log)
    problems = []
    for pipe in range(PIPES):
        if pipe not in tests:
            problems.append(f"pipe {pipe}: no memory test result")
            continue
        if len(low.get(pipe, [])) != len(tests[pipe]):
            problems.append(f"pipe {pipe}: {len(tests[pipe])} results but {len(low.get(pipe, []))} holds of tm{pipe}_ready")
        for _, _, delay in low.get(pipe, []):
            if delay != HOLD_DELAY + pipe % 4:
                problems.append(f"pipe {pipe}: tm{pipe}_ready fell {delay} cycles after the start request, "
                                f"expected {HOLD_DELAY + pipe % 4}")
        expected = [1, 1, 1, 1]
        if fault and fault[0] == pipe:
            expected[fault[1]] = 0
        for read_at, bits in tests[pipe]:
            if list(bits) != expected:
                problems.append(f"pipe {pipe}: pass bits {' '.join(map(str, bits))} read at cycle {read_at}, "
                                f"expected {' '.join(map(str, expected))}")
    idle = [hold for holds in low.values() for hold in holds if hold[0] == IDLE_TEST_CYCLES]
    if len(idle) < PIPES:
        problems.append(f"{len(idle)} tests lasted the {IDLE_TEST_CYCLES} cycles of an idle partition, expected at least {PIPES}")
    if reference:
        reference_tests, reference_low, _ = read_results(reference)
        if reference_low != low:
            problems.append(f"holds of tm<n>_ready differ from {reference}: {sorted(low.items())} against "
                            f"{sorted(reference_low.items())}")
        if [read_at for pipe in sorted(tests) for read_at, _ in tests[pipe]] != \
                [read_at for pipe in sorted(reference_tests) for read_at, _ in reference_tests[pipe]]:
            problems.append(f"result read cycles differ from {reference}")
    if not any(line.startswith("FIGURE cycles") for line in lines):
        problems.append("the run did not finish")
    passed = "BENCH PASS" in lines
    if fault is None and not passed:
        problems.append("the bench did not pass")
    if fault is not None and passed:
        problems.append("the bench passed with a fault in place")
    return tests, low, problems


def main():
    arguments = argparse.ArgumentParser(description="memory test run of the top's bench on RTL or netlists")
    arguments.add_argument("--level", choices=("rtl", "pipe", "quad"), required=True,
                           help="rtl, partition netlists in the top's RTL, or the top's netlist with them")
    arguments.add_argument("--netlist", action="append", default=[], help="netlist, the top's first")
    arguments.add_argument("--out", required=True, help="folder for the bench, models and logs")
    arguments.add_argument("--name", default="clean", help="name of the run and its log")
    arguments.add_argument("--fault", help="faulted memory, as u_pipeN.MEMORY")
    arguments.add_argument("--stuck", help="WORD:BIT of the faulted memory stuck at 0")
    arguments.add_argument("--alias", help="WORD:OTHER, accesses to WORD of the faulted memory go to OTHER")
    arguments.add_argument("--reference", help="log of a run whose holds and read cycles this run must repeat")
    arguments.add_argument("--check-only", action="store_true", help="check the run's existing log")
    arguments.add_argument("--jobs", type=int, default=2)
    options = arguments.parse_args()

    folder = Path(options.out)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    fault = fault_of(options.fault)
    if (options.level == "rtl") != (not options.netlist):
        raise SystemExit("netlists go with levels pipe and quad only")
    if fault and not (options.stuck or options.alias):
        raise SystemExit("a fault needs --stuck or --alias")
    for netlist in options.netlist:
        if not Path(netlist).is_file():
            raise SystemExit(f"missing netlist {netlist}")

    # bench and run
    plusargs = []
    if fault:
        plusargs.append(f"+fault={options.fault}")
        if options.stuck:
            word, bit = options.stuck.split(":")
            plusargs += [f"+stuck_word={word}", f"+stuck_bit={bit}"]
        if options.alias:
            word, other = options.alias.split(":")
            plusargs += [f"+alias_word={word}", f"+alias_to={other}"]
    if options.check_only:
        log = folder / f"{options.name}.log"
        if not log.is_file():
            raise SystemExit(f"missing log {log}")
    else:
        models, command, digest = prepare(options.level, options.netlist, folder, flow_home, options.jobs)
        stamp = folder / "inputs.sha256"
        if not stamp.is_file() or stamp.read_text().strip() != digest:
            build(folder, models, command, digest)
        log = simulate(folder, options.name, plusargs)

    # results
    reference = Path(options.reference) if options.reference else None
    if reference and not reference.is_file():
        raise SystemExit(f"missing reference log {reference}")
    tests, low, problems = check(log, fault, reference)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("memory test", "fault", "FIGURE cycles", "BENCH")):
            print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    what = f"fault {options.fault}" if fault else "no fault"
    if problems:
        sys.exit(f"MEMORY TEST FAIL ({options.level}, {what}), log {log}")
    print(f"MEMORY TEST PASS ({options.level}, {what}): {sum(len(item) for item in tests.values())} tests on "
          f"{len(tests)} partitions, log {log}")


if __name__ == "__main__":
    main()
