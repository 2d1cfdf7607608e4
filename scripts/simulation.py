"""Kit models and tool runs for the scan flush and reset simulations"""

import os
import re
import subprocess

LIBRARY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib"]
VTS = ["LVT", "RVT", "SLVT"]


class SimulationError(Exception):
    pass


def run_tool(command, log, timeout, environment=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise SimulationError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as text:
            tail = "".join(text.readlines()[-15:])
        raise SimulationError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


def platform(flow_home):
    return os.path.join(flow_home, "platforms", "asap7")


# The kit's SRAM models OR the write data into the old word, which leaves an
# unknown word unknown after every write, and their specify paths stop Icarus.
# Each one is copied into the work area with a plain write and no specify block.
# Without corrupt, an unknown write enable or address no longer clears the
# whole array with a warning, which in shift would happen in every cycle.
def sram_model(name, flow_home, folder, corrupt=True):
    source = os.path.join(platform(flow_home), "verilog", f"{name}.v")
    if not os.path.exists(source):
        raise SimulationError(f"no kit model {source}")
    with open(source) as text:
        model = text.read()
    model = re.sub(r"\bspecify\b.*?\bendspecify\b", "", model, flags=re.S)
    model = model.replace("(wd_in) | (mem[addr_in])", "(wd_in)")
    if not re.search(r"mem\[addr_in\]\s*<=\s*\(?wd_in\)?\s*;", model):
        raise SimulationError(f"the write in {source} is not in the expected form")
    if not corrupt:
        model, count = re.subn(r"parameter\s+corrupt_mem_on_X_p\s*=\s*1\s*;", "parameter corrupt_mem_on_X_p = 0;", model)
        if count != 1:
            raise SimulationError(f"no corrupt_mem_on_X_p parameter in {source}")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, f"{name}.v")
    with open(target, "w") as out:
        out.write(model)
    return target


# Yosys builds a module from each Liberty cell's function. It leaves out the
# clock gates, whose models are written by hand in icg_models.v.
def cell_models(flow_home, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "cells.v")
    commands = []
    for vt in VTS:
        for group in LIBRARY_GROUPS:
            library = os.path.join(platform(flow_home), "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt))
            if not os.path.exists(library):
                raise SimulationError(f"no Liberty file {library}")
            commands.append(f"read_liberty -ignore_miss_func {library}")
    commands.append(f"write_verilog -noattr {target}")
    run_tool(["yosys", "-p", "; ".join(commands)], os.path.join(folder, "cells.log"), timeout)
    return target
