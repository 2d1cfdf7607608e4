#!/usr/bin/env python3
"""Scan flush simulation through every chain of the stitched netlist"""

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import SimulationError, cell_models, run_tool, sram_model  # noqa: E402

CHAINS = 8
SRAMS = ["fakeram_256x128", "fakeram_256x64"]
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
HELD_HIGH = {"scan_en", "scan_mode", "rst_n", "presetn"}
CLOCKS = {"clk", "pclk"}
SHIFT_PERIOD_NS = 10


def fail(message):
    print(f"FAIL scan flush: {message}")
    print("check_scan_flush: FAIL")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    try:
        run_tool(command, log, timeout, environment)
    except SimulationError as error:
        fail(str(error))


def read_chains(file):
    chains = {}
    with open(file) as text:
        for line in text:
            match = re.match(r"^chain (\d+) (\d+) (\d+) (.*)$", line.strip())
            if not match:
                fail(f"unparsed line in {file}: {line.strip()}")
            index, length, inversions, end = match.groups()
            chains[int(index)] = (int(length), int(inversions), end.strip("{}"))
    return chains


# Lines such as "chain 3: clk, 3744 flops, from ..." in the stitch report
def read_stitch_report(file):
    if not os.path.exists(file):
        fail(f"no stitch report {file}")
    lengths = {}
    with open(file) as text:
        for line in text:
            match = re.match(r"^chain (\d+): (\w+), (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        fail(f"no chain lines in {file}")
    return lengths


def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"^module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, high, low, names = match.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    for name in names.split(","):
                        ports.append((direction, name.strip(), width))
    return ports


def first_module(netlist):
    with open(netlist) as text:
        for line in text:
            match = re.match(r"^module\s+(\w+)", line)
            if match:
                return match.group(1)
    fail(f"no module in {netlist}")


def testbench(top, ports, chains, bits):
    lengths = [chains[index][0] for index in range(CHAINS)]
    cycles = max(lengths) + bits
    half = SHIFT_PERIOD_NS * 1000 // 2
    lines = ["`timescale 1ps/1ps", "", "module scan_flush_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  reg {name} = 1'b0;")
            lines.append(f"  always #{half} {name} = ~{name};")
        else:
            value = "1'b1" if name in HELD_HIGH else "'0"
            lines.append(f"  reg {vector}{name} = {value};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # The pattern of each chain is its own 32-bit LFSR sequence, so a chain
    # that is short, long or joined to another one shifts out the wrong bits.
    lines += [
        f"  integer length [0:{CHAINS - 1}];",
        f"  reg flip [0:{CHAINS - 1}];",
        f"  reg [31:0] source [0:{CHAINS - 1}];",
        f"  reg [31:0] expected [0:{CHAINS - 1}];",
        f"  integer checked [0:{CHAINS - 1}];",
        f"  integer wrong [0:{CHAINS - 1}];",
        f"  integer first [0:{CHAINS - 1}];",
        "  integer chain;",
        "  integer shift;",
        "",
        "  function [31:0] advance(input [31:0] state);",
        "    advance = state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for index in range(CHAINS):
        length, inversions, _ = chains[index]
        seed = (0x1D872B41 * (index + 1)) & 0xFFFFFFFF
        lines.append(f"    length[{index}] = {length};")
        lines.append(f"    flip[{index}] = 1'b{inversions % 2};")
        lines.append(f"    source[{index}] = 32'h{seed:08x};")
        lines.append(f"    expected[{index}] = 32'h{seed:08x};")
    lines += [
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        "      checked[chain] = 0;",
        "      wrong[chain] = 0;",
        "      first[chain] = -1;",
        "    end",
        "",
        "    // scan_out is read, and scan_in changes, on the falling edge.",
        f"    for (shift = 0; shift < {cycles}; shift = shift + 1) begin",
        "      @(negedge clk);",
        f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        f"        if (shift >= length[chain] && checked[chain] < {bits}) begin",
        "          if (scan_out[chain] !== (expected[chain][0] ^ flip[chain])) begin",
        "            wrong[chain] = wrong[chain] + 1;",
        "            if (first[chain] < 0)",
        "              first[chain] = shift;",
        "            if (wrong[chain] <= 3)",
        '              $display("MISMATCH %0d %0d %b %b", chain, shift, scan_out[chain], '
        "expected[chain][0] ^ flip[chain]);",
        "          end",
        "          checked[chain] = checked[chain] + 1;",
        "          expected[chain] = advance(expected[chain]);",
        "        end",
        "        scan_in[chain] = source[chain][0];",
        "        source[chain] = advance(source[chain]);",
        "      end",
        "    end",
        "",
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1)",
        '      $display("CHAIN %0d %0d %0d %0d", chain, checked[chain], wrong[chain], first[chain]);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="database (.odb) or netlist (.v)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--stitch-report", default="")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 2")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--extra-bits", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    source = os.path.abspath(args.input)
    if not os.path.exists(source):
        fail(f"no input {source}")

    # netlist and chains
    hand_written = source.endswith(".v")
    netlist = source if hand_written else os.path.join(work, "netlist.v")
    top = first_module(source) if hand_written else ""
    chain_file = os.path.join(work, "chains.txt")
    environment = dict(os.environ, ESLATE_ROOT=root, ESLATE_INPUT=source, ESLATE_NETLIST=netlist,
                       ESLATE_CHAINS=chain_file, ESLATE_TOP=top, FLOW_HOME=flow_home)
    environment.setdefault("ESLATE_SETTINGS", os.path.join(root, "flow", "settings.mk"))
    run(shlex.split(args.openroad) + [os.path.join(root, "scripts", "scan_chains.tcl")],
        os.path.join(work, "chains.log"), args.timeout, environment)
    if not hand_written:
        top = first_module(netlist)
    chains = read_chains(chain_file)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{len(chains)} scan_in ports, the design has {CHAINS} chains")

    stitched = read_stitch_report(args.stitch_report) if args.stitch_report else {}
    if args.stitch_report:
        print(f"check_scan_flush: chain lengths from the netlist and {args.stitch_report}")
    else:
        print("check_scan_flush: chain lengths from the netlist alone, no stitch report given")

    failures = 0
    broken = set()
    for index in range(CHAINS):
        length, _, end = chains[index]
        if end != f"scan_out[{index}]":
            print(f"FAIL chain {index}: the trace from scan_in[{index}] ends at {end}")
            broken.add(index)
        elif args.stitch_report and (index not in stitched or stitched[index][1] != length):
            reported = stitched[index][1] if index in stitched else "no"
            print(f"FAIL chain {index}: {length} flops in the netlist, {reported} in the stitch report")
            broken.add(index)
    failures += len(broken)

    # models
    models = os.path.join(work, "models")
    try:
        model_files = [cell_models(flow_home, models, args.timeout)]
        model_files += [sram_model(name, flow_home, models, corrupt=False) for name in SRAMS]
    except SimulationError as error:
        fail(str(error))
    model_files.append(os.path.join(root, "scripts", "icg_models.v"))

    # testbench
    ports = read_ports(netlist, top)
    names = {name for _, name, _ in ports}
    for name in sorted(CLOCKS | HELD_HIGH | {"scan_in", "scan_out"}):
        if name not in names:
            fail(f"{top} has no port {name}")
    bits = max(length for length, _, _ in chains.values()) + args.extra_bits
    bench = os.path.join(work, "scan_flush_tb.v")
    with open(bench, "w") as out:
        out.write(testbench(top, ports, chains, bits))

    # simulation
    # Icarus did not finish the flush of a 55,000-instance netlist in three
    # minutes, so the flush runs in Verilator, which is two-state. A flop that
    # never shifts then holds its start value instead of X, and its chain still
    # fails on the pattern.
    objects = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_flush_tb", "--Mdir", objects, "-CFLAGS", "-O1", bench] + model_files + [netlist],
        os.path.join(work, "compile.log"), args.timeout)
    log = os.path.join(work, "simulate.log")
    run([os.path.join(objects, "Vscan_flush_tb")], log, args.timeout)

    results = {}
    mismatches = {}
    with open(log) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["CHAIN"]:
                results[int(words[1])] = [int(word) for word in words[2:5]]
            elif words[:1] == ["MISMATCH"]:
                mismatches.setdefault(int(words[1]), []).append(
                    f"shift {words[2]} gave {words[3]} for {words[4]}")

    for index in range(CHAINS):
        length = chains[index][0]
        if index in broken:
            continue
        if index not in results:
            print(f"FAIL chain {index}: no result in {log}")
            failures += 1
            continue
        checked, wrong, first = results[index]
        clock = f"{stitched[index][0]}, " if index in stitched else ""
        if wrong or checked != bits:
            print(f"FAIL chain {index}: {clock}{length} flops, {wrong} of {checked} bits wrong, "
                  f"first {'; '.join(mismatches.get(index, []))}")
            failures += 1
        else:
            print(f"PASS chain {index}: {clock}{length} flops, {checked} bits out of scan_out[{index}] "
                  f"in order after {length} shifts")
    if failures:
        print(f"check_scan_flush: {failures} failures")
        sys.exit(1)
    print("check_scan_flush: PASS")


if __name__ == "__main__":
    main()
