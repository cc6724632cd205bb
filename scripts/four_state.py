#!/usr/bin/env python3
import argparse
import os
import sys
import time
from pathlib import Path

from scan_flush import ROOT, Library, read_netlists, simulate

CLOCKS_AND_RESETS = ("clk", "tod_clk", "rst_n", "tod_rst_n")


def write_bench_files(top, folder):
    connections = []
    wires = []
    controls = []
    for port in top.ports:
        direction = top.directions[port]
        if port in CLOCKS_AND_RESETS:
            source = port
        elif direction == "input":
            source = "'0"
        else:
            source = port
            width = ""
            if port in top.ranges:
                width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] "
            else:
                controls.append(port)
            wires.append(f"wire {width}{port};")
        connections.append(f"  .{port}({source})")
    if not controls:
        raise SystemExit(f"{top.name} has no one-bit output")

    lines = wires + ["", f"{top.name} dut (", ",\n".join(connections), ");", ""]
    lines += [f"localparam int CONTROLS = {len(controls)};",
              f"wire [CONTROLS-1:0] controls = {{{', '.join(reversed(controls))}}};",
              "",
              "function automatic string control_name(input int index);",
              "  case (index)"]
    lines += [f"    {index}: control_name = \"{port}\";" for index, port in enumerate(controls)]
    lines += ["    default: control_name = \"\";",
              "  endcase",
              "endfunction"]
    (folder / "four_state_dut.svh").write_text("\n".join(lines) + "\n")
    return controls


def main():
    arguments = argparse.ArgumentParser(description="four-state simulation of a gate-level netlist after reset")
    arguments.add_argument("--netlist", action="append", required=True, help="netlist, the top's first")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--out", required=True, help="folder for the bench, models and log")
    options = arguments.parse_args()

    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # netlist and models
    start = time.time()
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        raise SystemExit(f"top module {options.top} is not in the netlists")
    cells = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    sources = Library(flow_home).write(cells, folder / "cells.v")
    controls = write_bench_files(modules[options.top], folder)
    print(f"{options.top}: {len(cells)} cell types read in {time.time() - start:.0f} s, "
          f"{len(controls)} control outputs: {' '.join(controls)}")

    # reset and check
    log = folder / "four_state.log"
    returncode = simulate(ROOT / "tb/four_state_tb.sv", sources + options.netlist, folder, "four_state_tb", log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("unknown", "FOUR STATE")) or " control outputs checked" in line:
            print(line)
    if returncode != 0 or "FOUR STATE PASS" not in lines or "FOUR STATE FAIL" in lines:
        sys.exit(f"FOUR STATE FAIL, log {log}")
    print("four-state simulation passed")


if __name__ == "__main__":
    main()
