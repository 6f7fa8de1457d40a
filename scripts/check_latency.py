#!/usr/bin/env python3
"""Latency of the top's netlist from the slice sample pins to jtx_data, in register stages and in cycles."""

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# registers of each row of the specification's latency table
STAGES = {
    "wire stages from the slice pins to the east band": r"u_sample_path\.g_slice\[\d\]\.u_wire[01]\.",
    "per-slice gain": r"u_sample_path\.(g_gain\[\d\]\.u_gain|u_gain_bus)\.",
    "eight-way sum": r"u_sample_path\.u_sum\.",
    "first halfband": r"u_sample_path\.u_halfband1\.",
    "second halfband": r"u_sample_path\.u_halfband2\.",
    "upconversion, rounding and saturation": r"u_sample_path\.u_upconvert\.",
    "output register": r"u_sample_path\.u_transport\.",
}

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_PINS = {"CLK", "CLKN"}
SAMPLE_PORTS = {"smp_i", "smp_q"}


# Each slice stands in as a source of zero samples every fourth cycle from 90 cycles
# after its reset ends, as the real slice sends them. One slice sends one unknown
# sample, and the first unknown bit on jtx_data gives the cycle count.
BENCH = """`timescale 1ns/1ps
module csyn_slice (
  input clk, input rst_n, input scan_en, input upd_valid, input [31:0] upd_data, input [7:0] scan_in,
  output upd_credit, output smp_valid, output [17:0] smp_i, output [17:0] smp_q, output [3:0] stat_flags,
  output [7:0] scan_out);
  integer index = -1;
  integer count = 0;
  reg valid = 0;
  reg unknown = 0;
  reg [8*64-1:0] name;
  initial begin
    $sformat(name, "%m");
    index = name[7:0] - "0";
  end
  always @(posedge clk) begin
    count <= rst_n === 1'b1 ? count + 1 : 0;
    valid <= rst_n === 1'b1 && count >= 89 && (count - 89) % 4 == 0;
    unknown <= rst_n === 1'b1 && count == latency_bench.inject_count - 1 && index == latency_bench.slice;
  end
  assign smp_valid = valid;
  assign smp_i = unknown && latency_bench.rail == 0 ? 18'bx : 18'b0;
  assign smp_q = unknown && latency_bench.rail == 1 ? 18'bx : 18'b0;
  assign upd_credit = 0;
  assign stat_flags = 0;
  assign scan_out = 0;
endmodule

module latency_bench;
  reg clk = 0;
  reg rst_n = 0;
  reg frame = 0;
  integer slice, rail, cycle, sent, seen;
  integer inject_count = 90 + 4 * 12;
  wire [31:0] jtx_data;
  wire jtx_valid;

  csyn_top dut (
    .clk(clk), .rst_n(rst_n), .s_axil_aclk(clk), .s_axil_aresetn(rst_n), .scan_en(1'b0), .scan_in(72'b0),
    .s_axis_scn_tdata(128'b0), .s_axis_scn_tvalid(1'b0), .tb_tow(64'b0), .tb_epoch(1'b0),
    .jtx_frame_start(frame), .jtx_data(jtx_data), .jtx_valid(jtx_valid),
    .s_axil_awaddr(16'b0), .s_axil_awvalid(1'b0), .s_axil_wdata(32'b0), .s_axil_wstrb(4'b0),
    .s_axil_wvalid(1'b0), .s_axil_bready(1'b1), .s_axil_araddr(16'b0), .s_axil_arvalid(1'b0),
    .s_axil_rready(1'b1));

  always #0.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("slice=%d", slice)) slice = 0;
    if (!$value$plusargs("rail=%d", rail)) rail = 0;
    sent = -1;
    seen = -1;
    for (cycle = 0; cycle < 400 && seen < 0; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle > 40 && dut.u_slice0.smp_valid === 1'bx) begin
        $display("LATENCY unknown valid");
        $finish;
      end
      if (sent < 0 && (^{PINS}) === 1'bx)
        sent = cycle;
      if (sent >= 0 && (^jtx_data) === 1'bx)
        seen = cycle;
      rst_n = cycle >= 10;
      frame = cycle == 30;
    end
    $display("LATENCY slice %0d rail %0d sent %0d seen %0d valid %b", slice, rail, sent, seen, jtx_valid);
    $finish;
  end
endmodule
"""


def cycle_latency(netlist, work, slice_index, rail):
    """Cycles from an unknown sample at a slice's pins to its first unknown bit on jtx_data, by simulation."""
    pins = ", ".join(f"dut.u_slice{s}.smp_{name}" for s in range(8) for name in ("i", "q"))
    bench = os.path.join(work, "latency_bench.sv")
    with open(bench, "w") as out:
        out.write(BENCH.replace("PINS", pins))
    models = os.path.join(work, "cells.v")
    if not os.path.exists(models):
        cell_models.write_models(models, [netlist])
    binary = os.path.join(work, "latency_bench.vvp")
    if not os.path.exists(binary):
        build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "latency_bench", bench, netlist, models],
                               capture_output=True, text=True)
        if build.returncode:
            sys.exit(f"FAIL latency: iverilog stopped\n{build.stdout[-2000:]}{build.stderr[-2000:]}")
    run = subprocess.run(["vvp", "-n", binary, f"+slice={slice_index}", f"+rail={rail}"], capture_output=True, text=True)
    match = re.search(r"LATENCY slice \d+ rail \d+ sent (-?\d+) seen (-?\d+) valid (\S+)", run.stdout)
    if run.returncode or not match:
        sys.exit(f"FAIL latency: the simulation gave no figure\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    sent, seen, valid = int(match[1]), int(match[2]), match[3]
    if sent < 0 or seen < 0 or valid != "1":
        sys.exit(f"FAIL latency: slice {slice_index} rail {rail}: sample at cycle {sent}, seen at {seen}, jtx_valid {valid}")
    return seen - sent


def netlist_json(netlist, liberty, out):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty)
    script += f"read_verilog {netlist}; write_json {out}"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode or not os.path.exists(out):
        sys.exit(f"FAIL latency: yosys could not read {netlist}\n{run.stderr[-2000:]}")
    with open(out) as source:
        return json.load(source)


def build_graph(module, cell_types):
    """Net graph: comb[net] lists (net, 0) for gates and (net, 1, register) for flops."""
    edges = collections.defaultdict(list)
    sources = collections.defaultdict(set)
    unknown = set()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "csyn_slice":
            for port in SAMPLE_PORTS:
                for bit in cell["connections"].get(port, []):
                    sources[name].add(bit)
            continue
        directions = cell.get("port_directions") or cell_types.get(kind)
        if not directions and cell_models.PHYSICAL.match(kind):
            continue
        if not directions:
            unknown.add(kind)
            continue
        inputs = [bit for pin, bits in cell["connections"].items()
                  if directions.get(pin) == "input" and pin not in CLOCK_PINS for bit in bits]
        outputs = [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output" for bit in bits]
        register = bool(REGISTER.match(kind))
        for bit in inputs:
            if isinstance(bit, int):
                for out in outputs:
                    edges[bit].append((out, 1 if register else 0, name if register else None))
    return edges, sources, unknown


def shortest(edges, starts):
    """0-1 breadth-first search: fewest registers from the start nets, with the register passed last."""
    depth = {bit: 0 for bit in starts}
    back = {}
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        for out, weight, register in edges.get(net, ()):
            new = depth[net] + weight
            if out not in depth or new < depth[out]:
                depth[out] = new
                back[out] = (net, register)
                if weight:
                    queue.append(out)
                else:
                    queue.appendleft(out)
    return depth, back


def register_graph(edges, starts):
    """Register to register edges reached from the start nets; 'start' stands for the slice pins."""
    graph = collections.defaultdict(set)
    ends = collections.defaultdict(set)
    seen_registers = set()
    pending = [("start", starts)]
    while pending:
        origin, nets = pending.pop()
        stack, seen = list(nets), set(nets)
        while stack:
            net = stack.pop()
            ends[origin].add(net)
            for out, weight, register in edges.get(net, ()):
                if weight:
                    graph[origin].add(register)
                    if register not in seen_registers:
                        seen_registers.add(register)
                        pending.append((register, [out]))
                elif out not in seen:
                    seen.add(out)
                    stack.append(out)
    return graph, ends


def longest(graph, ends, targets):
    """Most registers on a path from the slice pins to a target, each loop of registers counted as one stage."""
    index, low, on_stack, stack, found = {}, {}, set(), [], []
    counter = 0
    index["start"] = low["start"] = counter
    stack.append("start")
    on_stack.add("start")
    work = [("start", iter(sorted(graph.get("start", ()))))]
    while work:
        node, children = work[-1]
        child = next(children, None)
        if child is not None:
            if child not in index:
                counter += 1
                index[child] = low[child] = counter
                stack.append(child)
                on_stack.add(child)
                work.append((child, iter(sorted(graph.get(child, ())))))
            elif child in on_stack:
                low[node] = min(low[node], index[child])
            continue
        work.pop()
        if work:
            low[work[-1][0]] = min(low[work[-1][0]], low[node])
        if low[node] == index[node]:
            members = []
            while True:
                member = stack.pop()
                on_stack.discard(member)
                members.append(member)
                if member == node:
                    break
            found.append(members)

    # Tarjan finds the components in reverse topological order.
    component = {member: number for number, members in enumerate(found) for member in members}
    best = {component["start"]: 0}
    for number in range(len(found) - 1, -1, -1):
        if number not in best:
            continue
        for member in found[number]:
            for child in graph.get(member, ()):
                other = component[child]
                if other != number and best[number] + 1 > best.get(other, -1):
                    best[other] = best[number] + 1
    reached = [best[component[node]] for node in component if component[node] in best and ends[node] & targets]
    loops = sum(1 for members in found if len(members) > 1)
    return max(reached, default=None), loops


def read_table(path):
    """Rows and limit of the latency table in the specification's section on the top sample path."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL latency: no specification {path}")
    with open(path) as source:
        text = source.read()
    match = re.search(r"Latency from the slice ports.*?constraint is (\d+) cycles\):\s*\.\. list-table::(.*?)\n\n(?=\S|\Z)",
                      text, re.S)
    if not match:
        sys.exit(f"FAIL latency: no latency table in {path}")
    cells = re.findall(r"^\s*(?:\* )?- (.+?)\s*$", match[2], re.M)
    pairs = list(zip(cells[0::2], cells[1::2]))
    if len(cells) % 2 or not pairs or pairs[0] != ("stage", "cycles") or pairs[-1][0] != "total":
        sys.exit(f"FAIL latency: unread latency table in {path}")
    rows = []
    for name, cycles in pairs[1:-1]:
        if name not in STAGES or not cycles.isdigit():
            sys.exit(f"FAIL latency: unread row in {path}: {name} {cycles}")
        rows.append((name, int(cycles)))
    if sum(cycles for _, cycles in rows) != int(pairs[-1][1]):
        sys.exit(f"FAIL latency: the rows of the table in {path} do not add up to its total {pairs[-1][1]}")
    return rows, int(match[1])


def stage_of(register, rows):
    for row, (name, _) in enumerate(rows):
        if re.search(STAGES[name], register):
            return row
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the top's synthesized or final netlist")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"), help="the specification with the latency table")
    arguments = parser.parse_args()

    stages, limit = read_table(arguments.spec)
    total = sum(cycles for _, cycles in stages)

    if not os.path.isfile(arguments.netlist):
        sys.exit(f"FAIL latency: no netlist {arguments.netlist}")
    liberty = sorted(glob.glob(os.path.expandvars(
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*")))
    if not liberty:
        sys.exit("FAIL latency: no ASAP7 Liberty under $FLOW_HOME")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("latency_bench.vvp", "cells.v"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    design = netlist_json(arguments.netlist, liberty, os.path.join(work, "netlist.json"))
    module = design["modules"].get("csyn_top")
    if module is None:
        sys.exit("FAIL latency: the netlist has no module csyn_top")
    cell_types = {name: {pin: port["direction"] for pin, port in body["ports"].items()}
                  for name, body in design["modules"].items()}
    edges, sources, unknown = build_graph(module, cell_types)
    if unknown:
        sys.exit(f"FAIL latency: cells with no Liberty view: {sorted(unknown)[:5]}")
    targets = set(module["ports"]["jtx_data"]["bits"])
    if len(sources) != 8 or any(len(bits) != 36 for bits in sources.values()):
        sys.exit(f"FAIL latency: expected 8 slices with 36 sample pins each, found {[len(b) for b in sources.values()]}")

    # register stages, slice by slice, and cycles by simulation
    failed = 0
    rows = {}
    print(f"{'slice':<10}{'stages':>8}{'longest':>9}{'cycles I':>10}{'cycles Q':>10}")
    for number, slice_name in enumerate(sorted(sources)):
        starts = sources[slice_name]
        depth, back = shortest(edges, starts)
        reached = [depth[bit] for bit in targets if bit in depth]
        if len(reached) != len(targets):
            print(f"{slice_name:<10} reaches {len(reached)} of {len(targets)} jtx_data bits")
            failed += 1
            continue
        graph, ends = register_graph(edges, starts)
        deepest, loops = longest(graph, ends, targets)
        latency_i = cycle_latency(arguments.netlist, work, number, 0)
        latency_q = cycle_latency(arguments.netlist, work, number, 1)
        rows[slice_name] = (min(reached), deepest, latency_i, latency_q, depth, back)
        print(f"{slice_name:<10}{min(reached):>8}{deepest:>9}{latency_i:>10}{latency_q:>10}")
    if len(rows) != len(sources):
        sys.exit("FAIL latency: a slice does not reach jtx_data")

    # stages along one shortest path, from the first slice
    _, _, _, _, depth, back = rows[sorted(rows)[0]]
    bit = min((bit for bit in targets if bit in depth), key=lambda bit: depth[bit])
    path = []
    while bit in back:
        bit, register = back[bit]
        if register:
            path.append(register)
    counts = collections.Counter(stage_of(register, stages) for register in path)
    print(f"\n{'stage':<50}{'cycles':>7}{'registers':>10}")
    for row, (stage, cycles) in enumerate(stages):
        print(f"{stage:<50}{cycles:>7}{counts.get(row, 0):>10}")
    if counts.get(None):
        print(f"{'registers outside the table':<50}{'':>7}{counts[None]:>10}")
    print(f"{'total':<50}{total:>7}{len(path):>10}")

    figures = {name: set(values[index] for values in rows.values()) for index, name in
               ((0, "register stages"), (2, "cycles on I"), (3, "cycles on Q"))}
    for name, values in figures.items():
        if len(values) != 1:
            print(f"FAIL latency/equal: the slices differ in {name}: {sorted(values)}")
            failed += 1
    latency_i = max(figures["cycles on I"])
    latency_q = max(figures["cycles on Q"])
    if latency_i != total:
        print(f"FAIL latency/table: {latency_i} cycles from the slice pins to jtx_data, the table gives {total}")
        failed += 1
    if latency_q != latency_i + 1:
        print(f"FAIL latency/rails: Q takes {latency_q} cycles, one more than I ({latency_i}) was expected")
        failed += 1
    if max(total, latency_i, latency_q) > limit:
        print(f"FAIL latency/limit: {max(total, latency_i, latency_q)} cycles, the limit is {limit}")
        failed += 1
    print(f"latency check: {'FAIL' if failed else 'PASS'} ({latency_i} cycles on I and {latency_q} on Q, "
          f"table {total}, limit {limit})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
