#!/usr/bin/env python3
"""Turn the clock gates of a flattened RTLIL netlist into flop enables."""

# The model of the kit's clock gate flattens to a latch that is open while the
# clock is low and an AND of the clock with the latch. A flop on the gated clock
# loads at exactly those rising clock edges at which the latch input was high in
# the low phase before. When every state element runs on the same rising clock
# and the clock reaches no logic other than clock pins and the gates, the latch
# input cannot change in the low phase, so the flop is the same as a flop on the
# clock whose enable is the latch input. The script checks those conditions and
# stops on any other use of the clock.

import re
import sys

FLOPS = {"$dff"}
MEMORIES = {"$mem_v2"}
MEMORY_CLOCKS = {"WR_CLK", "RD_CLK"}
CHECKS = {"$check", "$print"}
TOKEN = re.compile(r"\{|\}|[\\$]\S+(?: \[\d+(?::\d+)?\])?|\d+'[01xz]*")


def fail(message):
    sys.exit(f"clock_gate_enables: {message}")


def tokens(signal):
    return TOKEN.findall(signal)


def parse(lines):
    cells = []
    connects = []
    cell = None
    for number, line in enumerate(lines):
        text = line.strip()
        if line.startswith("  cell "):
            _, kind, name = text.split(" ", 2)
            cell = {"kind": kind, "name": name, "start": number, "params": {}, "ports": {}}
        elif cell is not None and text == "end" and line.startswith("  end"):
            cell["end"] = number
            cells.append(cell)
            cell = None
        elif cell is not None and text.startswith("parameter "):
            _, key, value = text.split(" ", 2)
            cell["params"][key] = value
        elif cell is not None and text.startswith("connect "):
            _, port, signal = text.split(" ", 2)
            cell["ports"][port.lstrip("\\")] = (signal, number)
        elif cell is None and line.startswith("  connect "):
            connects.append(tokens(text[len("connect "):]))
    return cells, connects


def main(source, target, clock):
    lines = open(source).read().split("\n")
    if sum(1 for line in lines if line.startswith("module ")) != 1:
        fail("expected one flattened module")
    cells, connects = parse(lines)

    # whole-wire aliases
    alias = {}

    def find(signal):
        while alias.get(signal, signal) != signal:
            signal = alias[signal]
        return signal

    for sides in connects:
        if len(sides) == 2 and find(sides[0]) != find(sides[1]):
            alias[find(sides[0])] = find(sides[1])
    for cell in cells:
        for port, (signal, number) in cell["ports"].items():
            cell["ports"][port] = (find(signal), number)
    clocks = {find(clock)}

    # gates: a latch open on a low clock and the AND of the clock with it
    latches = {}
    for cell in cells:
        if cell["kind"] == "$dlatch":
            enable = cell["ports"]["EN"][0]
            if enable not in clocks or cell["params"].get("\\EN_POLARITY") != "0":
                fail(f"latch {cell['name']} is not a clock gate latch")
            latches[cell["ports"]["Q"][0]] = cell
    gates = {}
    gate_ands = set()
    for cell in cells:
        if cell["kind"] != "$and":
            continue
        inputs = {cell["ports"]["A"][0], cell["ports"]["B"][0]}
        latched = [signal for signal in inputs if signal in latches]
        if len(latched) == 1 and (inputs - set(latched)) <= clocks and len(inputs) == 2:
            gates[cell["ports"]["Y"][0]] = latches[latched[0]]["ports"]["D"][0]
            gate_ands.add(cell["name"])
    if len(gates) != len(latches):
        fail(f"{len(latches)} latches but {len(gates)} clock gates")

    # The clock and each latch output may reach only clock pins and the gates.
    latch_names = {cell["name"] for cell in latches.values()}
    for sides in connects:
        if len(sides) != 2 and any(find(token) in clocks | set(latches) | set(gates) for token in sides):
            fail(f"clock or gate signal in a part of a connection: {' '.join(sides)}")
    for cell in cells:
        for port, (signal, _) in cell["ports"].items():
            for token in tokens(signal):
                if token in clocks:
                    allowed = ((cell["kind"] in FLOPS and port == "CLK") or
                               (cell["kind"] in MEMORIES and port in MEMORY_CLOCKS) or
                               (cell["kind"] in CHECKS and port == "TRG") or
                               (cell["name"] in latch_names and port == "EN") or
                               (cell["name"] in gate_ands and port in ("A", "B")))
                    if not allowed:
                        fail(f"clock reaches {cell['kind']} {cell['name']} port {port}")
                if token in latches and not (cell["name"] in gate_ands or
                                             (cell["name"] in latch_names and port == "Q")):
                    fail(f"latch output {token} reaches {cell['name']}")
                if token in gates and not (cell["kind"] in FLOPS and port == "CLK") and \
                        cell["name"] not in gate_ands:
                    fail(f"gated clock {token} reaches {cell['kind']} {cell['name']} port {port}")

    # gated flops become enable flops on the clock
    rewritten = 0
    for cell in cells:
        if cell["kind"] not in FLOPS:
            continue
        signal, number = cell["ports"]["CLK"]
        if signal in clocks:
            continue
        if signal not in gates:
            fail(f"flop {cell['name']} has a clock that is neither the clock nor a gate")
        lines[cell["start"]] = lines[cell["start"]].replace("cell $dff ", "cell $dffe ", 1)
        lines[number] = f"    connect \\CLK {find(clock)}\n    connect \\EN {gates[signal]}\n" \
                        f"    parameter \\EN_POLARITY 1"
        rewritten += 1

    open(target, "w").write("\n".join(lines))
    print(f"clock_gate_enables: {len(gates)} clock gates, {rewritten} flops given an enable")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: clock_gate_enables.py SOURCE.il TARGET.il CLOCK")
    main(sys.argv[1], sys.argv[2], sys.argv[3])
