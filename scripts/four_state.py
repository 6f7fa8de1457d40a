#!/usr/bin/env python3
"""Four-state run of a level under Icarus: no control output may be unknown after reset."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "top": ("design.json", "tb/csyn_four_state_tb.sv"),
    "slice": ("designs/slice.json", "tb/csyn_slice_four_state_tb.sv"),
}


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"four-state: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="top")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=STAND_IN",
                        help="read STAND_IN in place of the design's FILE")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    design_file, bench = LEVELS[args.level]
    design = json.loads((ROOT / design_file).read_text())
    out = (args.out or ROOT / "build" / "four_state" / args.level).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Icarus can't parse parts of the RTL (struct patterns, an array driven by both an assign and
    # an always_ff), so we give it the RTL as yosys elaborates it for synthesis: processes become
    # registers and multiplexers, nothing is optimized, and every register keeps its reset.
    sources = sorted(str(path) for path in (ROOT / "models").glob("*.v"))
    sources.append(str(ROOT / "tb" / "clock_gate_model.v"))
    files = list(design["files"])
    for pair in args.replace:
        old, new = pair.split("=", 1)
        if old not in files:
            sys.exit(f"four-state: {old} is not a file of {design_file}")
        files[files.index(old)] = new
    sources += [str(ROOT / name) for name in files]
    elaborated = out / f"{design['top']}.v"
    script = (f"read_slang {' '.join(sources)} --top {design['top']}; "
              f"proc; opt_clean; write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-p", script], out / "yosys.log")

    program = out / "sim.vvp"
    run(["iverilog", "-g2012", "-o", str(program), str(elaborated), str(ROOT / bench)], out / "iverilog.log")
    run(["vvp", "-n", str(program)], out / "sim.log")

    lines = (out / "sim.log").read_text().splitlines()
    for line in lines:
        if line.startswith(("FOUR-STATE", "read", "write")):
            print(line)
    if not lines or not any(line.startswith("FOUR-STATE PASS") for line in lines[-3:]):
        sys.exit(f"four-state: {args.level} failed, see {out / 'sim.log'}")


if __name__ == "__main__":
    main()
