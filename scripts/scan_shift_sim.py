#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check what arrives at scan_out."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKED_BITS = 256
PERIOD_NS = 10


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chain = {"in": words[3], "out": words[5], "length": int(words[7]), "flops": []}
            elif words[0] == "flop":
                chain["flops"].append((words[1], words[-1] == "inverting"))
            elif words[0] == "end":
                if len(chain["flops"]) != chain["length"]:
                    sys.exit(f"{path}: chain at {chain['in']} lists {len(chain['flops'])} flops, length {chain['length']}")
                chains.append(chain)
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def port_index(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    if not match:
        sys.exit(f"unexpected scan port {name}")
    return int(match.group(1))


def expected_chains(args):
    """Map each scan_in bit to the chain that it feeds: its scan_out bit, length and inversion."""
    expected = {}
    for chain in read_chains(args.chains):
        expected[port_index(chain["in"])] = chain
    if args.partition_chains:
        partition_chains = read_chains(args.partition_chains)
        instances = partition_instances(args.netlist, args.partition_module)
        if not instances:
            sys.exit(f"{args.netlist}: no instance of {args.partition_module}")
        for index in instances:
            for chain in partition_chains:
                base = len(partition_chains) * index
                expected[base + port_index(chain["in"])] = {
                    **chain,
                    "in": f"scan_in[{base + port_index(chain['in'])}]",
                    "out": f"scan_out[{base + port_index(chain['out'])}]",
                }
    return expected


def partition_instances(netlist, module):
    text = Path(netlist).read_text()
    names = re.findall(rf"^\s*{module}\s+\\?(\S+)\s*\(", text, re.M)
    indices = []
    for name in names:
        match = re.search(r"(\d+)$", name)
        if not match:
            sys.exit(f"cannot tell the index of {module} instance {name}")
        indices.append(int(match.group(1)))
    return sorted(indices)


def top_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"{netlist}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name.strip()] = (direction, width)
    return ports


# cell models
# The kit's models time their flops through delayed copies of the pins, which only a timing
# run drives. The copies are taken back to the pins and the specify blocks dropped, so any
# simulator runs them as plain logic.
def cell_library(netlists, work):
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", Path(netlist).read_text(), re.M))
    own = {path.stem for path in (ROOT / "models").glob("*.sv")}
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    modules = {}
    primitives = {}
    for path in sorted(stdcell.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for kind, name, body in re.findall(r"^(module|primitive)\s+(\w+)(.*?)^end\1", text, re.M | re.S):
            block = f"{kind} {name}{body}end{kind}\n"
            if kind == "primitive":
                primitives.setdefault(name, block)
            else:
                modules.setdefault(name, block)
    lines = ["`timescale 1ns/1ps"]
    lines.extend(primitives.values())
    for name in sorted(used - own):
        if name in modules:
            block = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", modules[name], flags=re.M | re.S)
            delayed = re.findall(r"\bdelayed_(\w+)", "".join(re.findall(r"^\s*wire\s+delayed_[^;]*;", block, re.M)))
            block = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", block, flags=re.M)
            for pin in delayed:
                block = re.sub(rf"\bdelayed_{pin}\b", pin, block)
            lines.append(block)
        elif name.startswith(("TAPCELL", "FILLER", "DECAP", "FILLCELL")):
            lines.append(f"module {name};\nendmodule\n")
        else:
            sys.exit(f"no model for cell {name}")
    path = work / "cells.v"
    path.write_text("\n".join(lines))
    return path, sorted(str(path) for path in (ROOT / "models").glob("*.sv"))


# Every threshold flavour runs on the RVT models, which share their function.
def netlist_copy(netlist, work, name):
    text = Path(netlist).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    path = work / f"{name}.v"
    path.write_text(text)
    return path


def testbench(top, ports, width, cycles, work):
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "trst_n": 0}
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
    ]
    connections = []
    for name, (direction, bits) in ports.items():
        declared = f"[{bits - 1}:0] " if bits > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declared}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  initial begin")
    for name, (direction, bits) in ports.items():
        if direction == "input" and name not in ("scan_in", "clk"):
            lines.append(f"    {name} = {held.get(name, 0)};")
    lines += [
        "    clk = 0;",
        "    scan_in = 0;",
        '    $readmemb("stimulus.txt", stimulus);',
        '    trace = $fopen("observed.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS // 2} clk = 1;",
        f"      #{PERIOD_NS // 2 - 1} $fdisplay(trace, \"%b\", scan_out);",
        "      #1 clk = 0;",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(command, work, log):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"simulation failed (exit {result.returncode}), see {log}")


def simulate(args, files, work):
    log = work / "simulation.log"
    log.write_text("")
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command = [word.format(top="scan_shift_tb", files=file_list) for word in shlex.split(args.simulator)]
    run(command, work, log)


# The bit driven into a chain at one edge leaves at scan_out after as many edges as the chain
# has flops, inverted once for every flop, because each scan flop has only QN.
def judge(expected, stimulus, observed, width):
    failures = 0
    rows = []
    for index in sorted(expected):
        chain = expected[index]
        length = chain["length"]
        out_bit = port_index(chain["out"])
        inverted = sum(1 for _, inverting in chain["flops"] if inverting) % 2
        sent = [word[width - 1 - index] for word in stimulus]
        seen = [word[width - 1 - out_bit] for word in observed]
        want = [str(int(bit) ^ inverted) for bit in sent]
        errors = sum(1 for cycle in range(length - 1, len(seen)) if seen[cycle] != want[cycle - length + 1])
        verdict = "pass"
        if errors:
            failures += 1
            verdict = f"FAIL, {errors} of {len(seen) - length + 1} bits wrong"
            for latency in range(1, len(seen)):
                for flip in (0, 1):
                    if all(seen[cycle] == str(int(sent[cycle - latency + 1]) ^ flip) for cycle in range(latency - 1, len(seen))):
                        offset = f"{abs(latency - length)} {'early' if latency < length else 'late'}"
                        verdict += f"; the pattern arrives after {latency} edges ({offset}){', inverted' if flip else ''}"
                        break
                else:
                    continue
                break
        rows.append(f"{chain['in']:>13} -> {chain['out']:<13} length {length:>5}  inverted {'yes' if inverted else 'no ':3}  {verdict}")
    return failures, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist with scan")
    parser.add_argument("--chains", required=True, help="the level's chain definitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist", help="netlist of the hardened partition, for the top")
    parser.add_argument("--partition-chains", help="chain definitions of the partition, for the top")
    parser.add_argument("--partition-module", default="mcr_partition")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", ""),
                        help="command that compiles and runs the testbench, with {top} and {files} in it")
    parser.add_argument("--work", required=True, help="folder for the testbench, vectors and logs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.simulator.strip():
        parser.error("no simulator command (--simulator or SCAN_SIMULATOR)")
    if bool(args.partition_netlist) != bool(args.partition_chains):
        parser.error("--partition-netlist and --partition-chains go together")

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    expected = expected_chains(args)
    ports = top_ports(args.netlist, args.top)
    width = ports["scan_in"][1]
    if sorted(expected) != list(range(width)):
        missing = sorted(set(range(width)) - set(expected))
        sys.exit(f"scan_in bits without a chain: {missing}")

    # stimulus
    # Each chain gets its own random bits, so that a chain joined to another shows.
    generator = random.Random(args.seed)
    longest = max(chain["length"] for chain in expected.values())
    cycles = longest - 1 + CHECKED_BITS
    columns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    stimulus = ["".join(str(columns[bit][cycle]) for bit in reversed(range(width))) for cycle in range(cycles)]
    (work / "stimulus.txt").write_text("\n".join(stimulus) + "\n")

    netlists = [netlist_copy(args.netlist, work, args.top)]
    if args.partition_netlist:
        netlists.append(netlist_copy(args.partition_netlist, work, args.partition_module))
    cells, models = cell_library(netlists, work)
    bench = testbench(args.top, ports, width, cycles, work)
    simulate(args, [bench, cells, *models, *netlists], work)

    observed = [line.strip() for line in (work / "observed.txt").read_text().split("\n") if line.strip()]
    if len(observed) != cycles:
        sys.exit(f"the simulation recorded {len(observed)} of {cycles} cycles")
    failures, rows = judge(expected, stimulus, observed, width)
    for row in rows:
        print(row)
    elapsed = time.time() - start
    print(f"scan shift {args.top}: {len(rows) - failures} passed, {failures} failed, {cycles} shift cycles, {elapsed:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
