#!/usr/bin/env python3
"""Simulate a level from an unknown start through reset and check that no control output is unknown after reset."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import cell_library, netlist_copy  # noqa: E402

CLK_PERIOD_NS = 1.176
TCK_PERIOD_NS = 20.0
RESET_EDGES = 100
ACTED_EDGES = 8
TCK_ACTED_EDGES = 4
EDGES_AFTER_RESET = 500

# control outputs, as regular expressions over the level's port names
CONTROLS = {
    "mcr_top": r"ingress\d_credit|egress\d_valid|egress\d_first|ahb_hreadyout|ahb_hresp|tdo_en",
    "mcr_partition": r"ingress_credit|request_valid|claim_valid|readout_valid|readout_first|config_done|bist_empty|bist_fail",
}
PARTITION_PINS = ("request_valid", "readout_valid", "grant")
TCK_CONTROLS = ("tdo_en",)

# inputs that are not held at 0 while the design comes out of reset
HELD = {"tms": 1, "ahb_hready": 1, "ahb_hsize": 2}


def ports_of(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"four-state: FAIL no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", match.group(1), re.M):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    if not ports:
        sys.exit(f"four-state: FAIL no ports found for {module} in {path}")
    return ports


def testbench(top, ports, partitions, work):
    controls = [name for name in ports if ports[name][0] == "output" and re.fullmatch(CONTROLS[top], name)]
    watched = [(name, f"dut.{name}", name in TCK_CONTROLS) for name in controls]
    for index in partitions:
        for pin in PARTITION_PINS:
            watched.append((f"u_partition{index}/{pin}", f"dut.u_partition{index}.{pin}", False))

    lines = ["`timescale 1ns/1ps", "module xprop_tb;"]
    connections = []
    for name, (direction, bits) in ports.items():
        declared = f"[{bits - 1}:0] " if bits > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declared}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines += [
        "  integer edge_count;",
        "  integer tck_edges;",
        "  integer unknowns;",
        "  integer checks;",
        "",
        "  initial begin",
        "    edge_count = 0;",
        "    tck_edges = 0;",
        "    unknowns = 0;",
        "    checks = 0;",
    ]
    for name, (direction, bits) in ports.items():
        if direction == "input" and name not in ("clk", "tck", "rst_n", "trst_n"):
            lines.append(f"    {name} = {HELD.get(name, 0)};")
    if "tck" in ports:
        lines.append("    tck = 0;")
    if "trst_n" in ports:
        lines.append("    trst_n = 0;")
    lines += [
        "    clk = 0;",
        "    rst_n = 0;",
        "  end",
        "",
        f"  always #{CLK_PERIOD_NS / 2:.3f} clk = ~clk;",
    ]
    if "tck" in ports:
        lines += [
            f"  always #{TCK_PERIOD_NS / 2:.3f} tck = ~tck;",
            "  always @(posedge tck) tck_edges = tck_edges + 1;",
        ]

    # reset and release
    lines += [
        "",
        "  always @(posedge clk) begin",
        "    edge_count = edge_count + 1;",
        f"    if (edge_count == {RESET_EDGES}) begin",
        "      rst_n <= 1;",
    ]
    if "trst_n" in ports:
        lines.append("      trst_n <= 1;")
    lines += [
        "    end",
        f"    if (edge_count == {RESET_EDGES + EDGES_AFTER_RESET}) begin",
        '      $display("four-state: %0d checks, %0d unknown", checks, unknowns);',
        "      $finish;",
        "    end",
        "  end",
        "",
        "  // values are sampled mid-cycle, once the edge's changes have settled",
        "  always @(negedge clk) begin",
    ]
    for label, path, on_tck in watched:
        start = f"tck_edges >= {TCK_ACTED_EDGES}" if on_tck else f"edge_count >= {ACTED_EDGES}"
        lines += [
            f"    if ({start}) begin",
            "      checks = checks + 1;",
            f"      if ($isunknown({path})) begin",
            "        unknowns = unknowns + 1;",
            f'        if (unknowns <= 50) $display("UNKNOWN edge %0d: {label} = %b", edge_count, {path});',
            "      end",
            "    end",
        ]
    lines += ["  end", "endmodule"]
    path = work / "xprop_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path, watched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--netlist", help="the level's netlist; the RTL files are simulated when it is left out")
    parser.add_argument("--partition-netlist", help="netlist of the hardened partition, for the top's netlist")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, when no netlist is given")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in it")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not args.simulator.strip():
        print("four-state: FAIL no simulator command")
        return 1

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.partition_netlist] if args.netlist else args.rtl
    for path in [path for path in inputs if path]:
        if not Path(path).is_file():
            print(f"four-state: FAIL missing input {path}")
            return 1
    if not inputs:
        print("four-state: FAIL neither a netlist nor RTL given")
        return 1

    if args.netlist:
        netlists = [netlist_copy(args.netlist, work, args.top)]
        if args.partition_netlist:
            netlists.append(netlist_copy(args.partition_netlist, work, "mcr_partition"))
        cells, models = cell_library(netlists, work)
        design = [cells, *models, *netlists]
        ports = ports_of(netlists[0], args.top)
        text = netlists[0].read_text()
        kind = "netlist"
    else:
        cells, models = cell_library(args.rtl, work)
        design = [cells, *models, *[Path(path).resolve() for path in args.rtl]]
        source = next((path for path in args.rtl if re.search(rf"^module\s+{args.top}\b", Path(path).read_text(), re.M)), None)
        if source is None:
            print(f"four-state: FAIL no module {args.top} among the RTL files")
            return 1
        ports = ports_of(source, args.top)
        text = Path(source).read_text()
        kind = "RTL"
    partitions = sorted(int(index) for index in re.findall(r"^\s*mcr_partition\s+\\?u_partition(\d+)\b", text, re.M)) \
        if args.top == "mcr_top" else []
    if args.top == "mcr_top" and partitions != list(range(8)):
        print(f"four-state: FAIL partition instances {partitions}, expected 0 to 7")
        return 1

    bench, watched = testbench(args.top, ports, partitions, work)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [bench, *design]) + "\n")
    command = [word.format(top="xprop_tb", files=file_list) for word in shlex.split(args.simulator)]
    log = work / "simulation.log"
    with open(log, "w") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    output = log.read_text()
    summary = re.search(r"four-state: (\d+) checks, (\d+) unknown", output)
    if result.returncode != 0 or not summary:
        print(f"four-state: FAIL the simulation ended without its summary (exit {result.returncode}), see {log}")
        return 1

    for line in re.findall(r"^UNKNOWN .*$", output, re.M)[:20]:
        print(line)
    checks, unknowns = int(summary.group(1)), int(summary.group(2))
    tck_note = f" ({TCK_ACTED_EDGES} tck edges for {', '.join(TCK_CONTROLS)})" if any(on_tck for *_, on_tck in watched) else ""
    print(f"four-state {args.top} {kind}: {len(watched)} control signals, reset released at edge {RESET_EDGES}, "
          f"checked at every clk edge from edge {ACTED_EDGES} of reset{tck_note} to {EDGES_AFTER_RESET} "
          f"edges after release, {checks} checks, {unknowns} unknown, {time.time() - start:.0f} s")
    print(f"four-state: {'FAIL' if unknowns else 'PASS'}")
    return 1 if unknowns else 0


if __name__ == "__main__":
    sys.exit(main())
