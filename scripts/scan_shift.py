#!/usr/bin/env python3
"""Scan shift simulation through every chain of a slice or top netlist, against the chain-order files."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [os.path.join(ROOT, "models", name) for name in ("fakeregfile_64x64.v", "fakeram_256x128.v")]
ORDER_LINE = re.compile(r"^\s*(\d+)[\s,]+(\d+)[\s,]+(\S+)\s*$")
HEADER_LINE = re.compile(r"^\s*chain[\s,]+position[\s,]+instance\s*$", re.I)
SLICE_CHAINS = 8
SLICES = 8


def plain(name):
    return name.replace("\\", "").strip()


def read_order(path):
    """{chain: [instance, ...]} in shift order, from lines of chain, position, instance."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL scan: no chain-order file {path}")
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.lstrip().startswith("#") or HEADER_LINE.match(line):
                continue
            match = ORDER_LINE.match(line)
            if not match:
                raise SystemExit(f"FAIL scan: unread line {number} in {path}: {line.rstrip()}")
            chains.setdefault(int(match[1]), {})[int(match[2])] = plain(match[3])
    ordered = {}
    for chain, places in chains.items():
        positions = sorted(places)
        if positions != list(range(positions[0], positions[0] + len(positions))) or positions[0] not in (0, 1):
            raise SystemExit(f"FAIL scan: chain {chain} in {path} has gaps in its positions")
        ordered[chain] = [places[position] for position in positions]
    return ordered


def scan_flops(netlist):
    with open(netlist) as source:
        text = source.read()
    return {plain(name) for name in re.findall(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def lengths(arguments):
    """Expected length of every chain of the level, checked against the flops in the netlists."""
    slice_order = read_order(arguments.slice_order)
    missing = [c for c in range(SLICE_CHAINS) if c not in slice_order]
    if missing:
        raise SystemExit(f"FAIL scan: the slice's chain-order file has no chain {missing}")
    slice_netlist = arguments.netlist if arguments.level == "slice" else arguments.slice_netlist
    flops = scan_flops(slice_netlist)
    listed = [name for chain in slice_order.values() for name in chain]
    absent = [name for name in listed if name not in flops]
    if absent:
        raise SystemExit(f"FAIL scan: {len(absent)} listed flops are not scan flops of {slice_netlist}, e.g. {absent[:3]}")
    unlisted = sorted(flops - set(listed))
    if arguments.level == "slice":
        return {c: len(slice_order[c]) for c in range(SLICE_CHAINS)}, unlisted

    top_order = read_order(arguments.top_order)
    flops = scan_flops(arguments.netlist)
    listed = [name for chain in top_order.values() for name in chain]
    absent = [name for name in listed if name not in flops]
    unlisted += sorted(flops - set(listed))
    if absent:
        raise SystemExit(f"FAIL scan: {len(absent)} listed flops are not scan flops of {arguments.netlist}, e.g. {absent[:3]}")
    expected = {c: len(top_order.get(c, [])) for c in range(SLICE_CHAINS)}
    for s in range(SLICES):
        for c in range(SLICE_CHAINS):
            chain = SLICE_CHAINS + SLICE_CHAINS * s + c
            expected[chain] = len(slice_order[c]) + len(top_order.get(chain, []))
    return expected, unlisted


def netlist_from(database, work, name):
    """The netlist of a database, written by OpenROAD."""
    if not os.path.isfile(database):
        raise SystemExit(f"FAIL scan: missing database {database}")
    netlist = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"{name}_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{netlist}}}\n")
    with open(os.path.join(work, f"{name}_netlist.log"), "w") as log:
        run = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode or not os.path.isfile(netlist):
        raise SystemExit(f"FAIL scan: no netlist from {database}")
    return netlist


def write_bench(path, level, chains, cycles, pattern_file, result_file):
    clocks = ["clk"] + (["s_axil_aclk"] if level == "top" else [])
    top = "csyn_slice" if level == "slice" else "csyn_top"
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "  reg clock = 0;",
        f"  reg [{chains - 1}:0] scan_in = 0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, result;",
        "",
        f"  {top} dut (",
        *[f"    .{clock}(clock)," for clock in clocks],
        "    .scan_en(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)",
        "  );",
        "",
        "  always #2.5 clock = ~clock;",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    result = $fopen(\"{result_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      $fdisplay(result, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(result);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def match_delay(sent, seen, limit):
    """Delay and inversion that explain every known output bit, if any."""
    for delay in range(0, limit):
        for invert in (0, 1):
            if all(seen[t] in "01" and int(seen[t]) == sent[t - delay] ^ invert for t in range(delay, len(seen))):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", help="the level's stitched netlist")
    parser.add_argument("--odb", help="the level's stitched database, in place of --netlist")
    parser.add_argument("--slice-netlist", help="the slice's netlist, at the top")
    parser.add_argument("--slice-odb", help="the slice's database, in place of --slice-netlist")
    parser.add_argument("--slice-order", required=True, help="the slice's chain-order file")
    parser.add_argument("--top-order", help="the top's chain-order file, at the top")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if arguments.odb:
        arguments.netlist = netlist_from(arguments.odb, work, arguments.level)
    if arguments.slice_odb:
        arguments.slice_netlist = netlist_from(arguments.slice_odb, work, "slice")
    netlists = [arguments.netlist] + ([arguments.slice_netlist] if arguments.level == "top" else [])
    for path in netlists + [arguments.slice_order] + ([arguments.top_order] if arguments.level == "top" else []):
        if not path or not os.path.isfile(path):
            raise SystemExit(f"FAIL scan: missing input {path}")
    expected, unlisted = lengths(arguments)
    chains = len(expected)
    longest = max(expected.values())
    cycles = 2 * longest + 128

    # pattern, one pseudo-random bit stream a chain
    generator = random.Random(arguments.seed)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as out:
        for t in range(cycles):
            out.write("".join(str(sent[c][t]) for c in reversed(range(chains))) + "\n")

    # simulation
    models = cell_models.write_models(os.path.join(work, "cells.v"), netlists)
    bench = os.path.join(work, "bench.v")
    result_file = os.path.join(work, "scan_out.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    write_bench(bench, arguments.level, chains, cycles, pattern_file, result_file)
    compile_log = os.path.join(work, "compile.log")
    sources = [bench, *netlists, models, *SRAM_MODELS]
    if arguments.simulator == "verilator":
        build_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
                         "--x-initial", "unique", "--top-module", "scan_shift_bench", "-Mdir", os.path.join(work, "obj"),
                         "-j", str(arguments.threads), *sources]
        run_command = [os.path.join(work, "obj", "Vscan_shift_bench"), f"+verilator+seed+{arguments.seed}",
                       "+verilator+rand+reset+2"]
    else:
        binary = os.path.join(work, "bench.vvp")
        build_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_bench", *sources]
        run_command = ["vvp", "-n", binary]
    with open(compile_log, "w") as log:
        build = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode:
        raise SystemExit(f"FAIL scan: {build_command[0]} stopped, see {compile_log}")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        simulation = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if simulation.returncode or not os.path.isfile(result_file):
        raise SystemExit(f"FAIL scan: the simulation stopped, see {work}/simulation.log")
    with open(result_file) as source:
        rows = [line.strip().lower() for line in source if line.strip()]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise SystemExit(f"FAIL scan: {result_file} holds {len(rows)} rows, expected {cycles} of {chains} bits")
    seen = [[row[chains - 1 - c] for row in rows] for c in range(chains)]

    # comparison, chain by chain
    failed = 0
    print(f"{'chain':>5} {'length':>7} {'inverts':>8} {'seen':>14}  result")
    for c in range(chains):
        length = expected[c]
        invert = length % 2
        good = length > 0 and all(seen[c][t] in "01" and int(seen[c][t]) == sent[c][t - length] ^ invert
                                  for t in range(length, cycles))
        found = match_delay(sent[c], seen[c], cycles - 64)
        tail = set(seen[c][cycles // 2:])
        if found:
            observed = f"{found[0]}{' inverted' if found[1] else ''}"
        elif len(tail) == 1:
            observed = f"stuck at {tail.pop()}"
        else:
            observed = "no match"
        print(f"{c:>5} {length:>7} {'yes' if invert else 'no':>8} {observed:>14}  {'pass' if good else 'FAIL'}")
        failed += not good
    if unlisted:
        print(f"FAIL {len(unlisted)} scan flops are on no chain of the chain-order files, e.g. {unlisted[:3]}")
    print(f"scan shift {arguments.level}: {'FAIL' if failed or unlisted else 'PASS'} ({chains - failed} of {chains} chains, "
          f"{cycles} cycles, lengths {min(expected.values())} to {longest})")
    sys.exit(1 if failed or unlisted else 0)


if __name__ == "__main__":
    main()
