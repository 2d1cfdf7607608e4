#!/usr/bin/env python3
"""Four-state Icarus simulation that fails when a reset leaves a control output unknown"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import SimulationError, run_tool, sram_model  # noqa: E402

CONTROL = re.compile(r"(^|_)p?(valid|ready|req|request|slverr|err|error)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
SHOWN = 5


def fail(message):
    print(f"FAIL reset: {message}")
    print("check_reset_x: FAIL")
    sys.exit(1)


def run(command, log, timeout):
    try:
        run_tool(command, log, timeout)
    except SimulationError as error:
        fail(str(error))


def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith(f"module {top}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    ports.append((direction, name, width))
    return ports


def declaration(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def testbench(top, ports, clocks, resets, window_ps, cases):
    lines = ["`timescale 1ps/1ps", "", "module reset_x_tb;", ""]

    # clocks and resets
    for port, period_ps in clocks.items():
        lines.append(f"  reg {port} = 1'b0;")
        lines.append(f"  always begin #{period_ps - period_ps // 2} {port} = 1'b1; #{period_ps // 2} {port} = 1'b0; end")
    for port, (active, clock, _cycles) in resets.items():
        lines.append(f"  reg {port} = 1'b{active};")
    lines.append("")

    # other ports
    controls = []
    for direction, name, width in ports:
        if name in clocks or name in resets:
            continue
        if direction == "input":
            lines.append(f"  reg {declaration(width)}{name} = '0;")
        else:
            lines.append(f"  wire {declaration(width)}{name};")
            if direction == "output" and CONTROL.search(name):
                controls.append(name)
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # sampling
    lines += ["  reg checking = 1'b0;", "  integer unknown = 0;", "  integer case_index = 0;", ""]
    lines.append("  task sample;")
    lines.append("    begin")
    for name in controls:
        lines.append(f"      if ((^{name}) === 1'bx) begin")
        lines.append("        unknown = unknown + 1;")
        lines.append(f"        if (unknown <= {SHOWN})")
        lines.append(f'          $display("UNKNOWN %0d {name} %b %0t", case_index, {name}, $time);')
        lines.append("      end")
    lines += ["    end", "  endtask", ""]
    for port in clocks:
        lines.append(f"  always @(negedge {port}) if (checking) sample;")
    lines.append("")

    # One reset is held for its cycles, starting at power-up or at a falling edge of its clock.
    lines.append("  initial begin")
    for index, (name, held) in enumerate(cases):
        lines.append(f"    case_index = {index};")
        lines.append("    fork")
        for port in held:
            active, clock, cycles = resets[port]
            start = "" if index == 0 else f"@(negedge {clock}) {port} = 1'b{active}; "
            lines.append(f"      begin {start}repeat ({cycles}) @(posedge {clock}); "
                         f"@(negedge {clock}) {port} = 1'b{1 - active}; end")
        lines.append("    join")
        lines.append("    unknown = 0;")
        lines.append("    checking = 1'b1;")
        lines.append(f"    #{window_ps};")
        lines.append("    checking = 1'b0;")
        lines.append(f'    $display("RESULT %0d %0d", case_index, unknown);')
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), controls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reset-clock", action="append", default=[], help="PORT:CLOCK[:CYCLES]")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--window-ns", type=float, default=1500.0)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = os.path.abspath(args.work)
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)

    with open(args.design) as text:
        design = json.load(text)
    top = design["top"]
    files = [os.path.join(root, name) for name in design["files"]]
    clocks = {clock["port"]: round(clock["period_ns"] * 1000) for clock in design["clocks"]}
    reset_list = [design["reset"]] + design.get("more_resets", [])
    clock_of = {}
    cycles_of = {}
    for entry in args.reset_clock:
        fields = entry.split(":")
        if len(fields) not in (2, 3) or (len(fields) == 3 and not fields[2].isdigit()):
            fail(f"cannot read --reset-clock {entry}")
        clock_of[fields[0]] = fields[1]
        cycles_of[fields[0]] = int(fields[2]) if len(fields) == 3 else args.reset_cycles
    resets = {}
    for reset in reset_list:
        port = reset["port"]
        if port not in clock_of or clock_of[port] not in clocks:
            fail(f"no clock given for {port}")
        resets[port] = (0 if reset["active"] == "low" else 1, clock_of[port], cycles_of[port])

    # models
    model_files = [os.path.join(root, "scripts", "icg_models.v")]
    for macro in design.get("macros", []):
        try:
            model_files.append(sram_model(macro, flow_home, models))
        except SimulationError as error:
            fail(str(error))
    boxed = []
    for model in model_files:
        with open(model) as text:
            boxed += re.findall(r"^\s*module\s+(\w+)", text.read(), flags=re.M)

    # Icarus does not take some of the RTL's SystemVerilog (unpacked array
    # parameters and function ports), so Yosys elaborates it first. Its
    # processes are kept, so if and case statements keep their four-state
    # meaning in Icarus.
    netlist = os.path.join(work, f"{top}.v")
    script = ["read_slang --no-proc --top", top]
    for module in boxed:
        script += ["--blackboxed-module", module]
    script += model_files + files
    script = " ".join(script) + f"; bwmuxmap; write_verilog -noattr {netlist}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "elaborate.log"), args.timeout)

    ports = read_ports(netlist, top)
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    names = {name for _, name, _ in ports}
    for port in list(clocks) + list(resets):
        if port not in names:
            fail(f"{top} has no port {port}")

    cases = [(" and ".join(resets) + " from power-up", list(resets))]
    if len(resets) > 1:
        cases += [(port, [port]) for port in resets]
    cases.append((" and ".join(resets), list(resets)))
    bench, controls = testbench(top, ports, clocks, resets,
                                round(args.window_ns * 1000), cases)
    if not controls:
        fail(f"{top} has no valid, ready, request or error output")
    bench_file = os.path.join(work, "reset_x_tb.sv")
    with open(bench_file, "w") as out:
        out.write(bench)
    print(f"check_reset_x: {top}, control outputs {' '.join(controls)}")

    # simulation
    simulation = os.path.join(work, "reset_x.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_x_tb", bench_file] + model_files + [netlist],
        os.path.join(work, "compile.log"), args.timeout)
    log = os.path.join(work, "simulate.log")
    run(["vvp", "-n", simulation], log, args.timeout)

    results = {}
    unknowns = {}
    with open(log) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["RESULT"]:
                results[int(words[1])] = int(words[2])
            elif words[:1] == ["UNKNOWN"]:
                unknowns.setdefault(int(words[1]), []).append(
                    f"{words[2]} is {words[3]} at {int(words[4]) / 1000:.3f} ns")

    failures = 0
    for index, (name, held) in enumerate(cases):
        if index not in results:
            print(f"FAIL reset {name}: no result in {log}")
            failures += 1
        elif results[index]:
            print(f"FAIL reset {name}: {results[index]} unknown samples, first {'; '.join(unknowns[index])}")
            failures += 1
        else:
            print(f"PASS reset {name}: {len(controls)} control outputs known at every falling clock edge "
                  f"for {args.window_ns:g} ns after release")
    if failures:
        print(f"check_reset_x: {failures} failures")
        sys.exit(1)
    print("check_reset_x: PASS")


if __name__ == "__main__":
    main()
