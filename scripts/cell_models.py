#!/usr/bin/env python3
"""ASAP7 cell models for gate-level simulation, written from the kit's Liberty at run time."""

import glob
import os
import re
import subprocess
import sys

FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVORS = ["LVT", "RVT", "SLVT"]

# Yosys leaves out the integrated clock gates, whose state table it does not read.
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

# physical cells with no function, which a netlist written from a layout may list
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def liberty_files():
    found = []
    for family, date in FAMILIES.items():
        for flavor in FLAVORS:
            pattern = os.path.expandvars(f"$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{family}_{flavor}_TT_nldm_{date}.lib*")
            files = glob.glob(pattern)
            if len(files) != 1:
                raise RuntimeError(f"expected one Liberty file for {pattern}, found {len(files)}")
            found += files
    return found


def write_models(path, netlists=()):
    """Write the cell models to path; netlists name further physical cells to stub."""
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    libraries = liberty_files()
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"write_verilog -noattr {path}"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode:
        raise RuntimeError(f"yosys could not model the cells:\n{run.stderr[-2000:]}")

    gates = set()
    for library in libraries:
        opener = ["zcat", "-f", library]
        text = subprocess.run(opener, capture_output=True, text=True, check=True).stdout
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text))
    with open(path) as source:
        modeled = set(re.findall(r"^module (\w+)", source.read(), re.M))
    physical = set()
    for netlist in netlists:
        with open(netlist) as source:
            for name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", source.read(), re.M):
                if PHYSICAL.match(name):
                    physical.add(name)
    with open(path, "a") as out:
        for name in sorted(gates - modeled):
            out.write(CLOCK_GATE.format(name=name))
        for name in sorted(physical - modeled):
            out.write(f"\nmodule {name} ();\nendmodule\n")
    return path


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: cell_models.py OUT.v [NETLIST ...]")
    print(write_models(sys.argv[1], sys.argv[2:]))
