#!/usr/bin/env python3
# Array flops and nets of the synthesized netlist named by element
#
# With --no-implicit-memories slang builds an unpacked array of S elements of
# W bits as one vector with element 0 at its top, so its flops are named by
# flat index (increment[0] is bit 0 of element 11 of a 12-element array). The
# rtl check reads the RTL with implicit memories and names the same flop
# increment[11][0], and for one-bit elements the flat name is that of another
# element. We rename every name of such an array to the element form, taking
# the sizes from the memories that yosys collects from the RTL.

import re
import sys

memories_file, source, target = sys.argv[1:]

# memories: name -> (width, size)
memories = {}
dump = open(memories_file).read()
for block in dump.split("cell $mem_v2 ")[1:]:
    parameters = dict(re.findall(r"parameter \\(\w+) (\S+)", block))
    name = parameters["MEMID"].strip('"').removeprefix("\\\\")
    if int(parameters["OFFSET"]) != 0:
        sys.exit(f"array_names: {name} starts at address {parameters['OFFSET']}, not 0")
    memories[name] = (int(parameters["WIDTH"]), int(parameters["SIZE"]))
if not memories:
    sys.exit(f"array_names: no memory in {memories_file}")

text = open(source).read()
identifiers = set(re.findall(r"\\(\S+)", text))

# Longest names first, so that a generate path such as g_conv[0] is never
# taken for an array index.
alternatives = "|".join(re.escape(name) for name in sorted(memories, key=len, reverse=True))
flat_name = re.compile(r"(" + alternatives + r")\[(\d+)\](\$\S*)?$")
any_name = re.compile(r"(" + alternatives + r")\[")

# names of every array, old -> new
renames = {}
counts = {}
for identifier in sorted(identifiers):
    if not any_name.match(identifier):
        continue
    match = flat_name.match(identifier)
    if not match:
        sys.exit(f"array_names: unexpected array name {identifier}")
    name, index, suffix = match.group(1), int(match.group(2)), match.group(3) or ""
    width, size = memories[name]
    if index >= width * size:
        sys.exit(f"array_names: {identifier} is past the {size} x {width} bits of {name}")
    element = size - 1 - index // width
    bit = "" if width == 1 else f"[{index % width}]"
    renames[identifier] = f"{name}[{element}]{bit}{suffix}"
    counts[name] = counts.get(name, 0) + 1

# The new names must not meet a name that stays.
clashes = (set(renames.values()) - set(renames)) & identifiers
if clashes:
    sys.exit(f"array_names: new names already in the netlist: {' '.join(sorted(clashes)[:5])}")

renamed = re.sub(r"\\(\S+)(?=\s)", lambda match: "\\" + renames.get(match.group(1), match.group(1)), text)
open(target, "w").write(renamed)

for name in sorted(counts):
    width, size = memories[name]
    print(f"array_names: {name} ({size} x {width} bits) {counts[name]} names")
unused = sorted(set(memories) - set(counts))
if unused:
    print(f"array_names: no netlist names for {' '.join(unused)}")
print(f"array_names: {len(renames)} names renamed in {len(counts)} of {len(memories)} arrays")
