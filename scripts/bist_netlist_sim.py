#!/usr/bin/env python3
"""Run the top-level testbench on the final netlists and require it to pass."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import cell_library, netlist_copy  # noqa: E402

BENCH_TOP = "mcr_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="the testbench's files, package first")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in it")
    parser.add_argument("--work", required=True)
    parser.add_argument("plusargs", nargs="*", help="such as +test=mbist +sram_fault=PATH,ADDR,BIT")
    args = parser.parse_args()
    if not args.simulator.strip():
        print("bist netlist: FAIL no simulator command")
        return 1
    for path in [args.netlist, args.partition_netlist, *args.bench]:
        if not Path(path).is_file():
            print(f"bist netlist: FAIL missing input {path}")
            return 1

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = [netlist_copy(args.netlist, work, "mcr_top"), netlist_copy(args.partition_netlist, work, "mcr_partition")]
    partitions = re.findall(r"^\s*mcr_partition\s+\\?(u_partition\d+)\b", netlists[0].read_text(), re.M)
    if len(partitions) != 8:
        print(f"bist netlist: FAIL {len(partitions)} partition instances in {args.netlist}, 8 expected")
        return 1
    cells, models = cell_library(netlists, work)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*[Path(path).resolve() for path in args.bench], cells, *models, *netlists]) + "\n")

    command = [word.format(top=BENCH_TOP, files=file_list) for word in shlex.split(args.simulator)] + args.plusargs
    log = work / "simulation.log"
    with open(log, "w") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    output = log.read_text()
    for line in re.findall(r"^(?:ERROR|FIGURE) .*$", output, re.M)[:20]:
        print(line)
    passed = result.returncode == 0 and re.search(r"^BENCH PASS$", output, re.M) and not re.search(r"^BENCH FAIL$", output, re.M)
    verdict = "PASS" if passed else "FAIL"
    reason = "" if passed else f" (exit {result.returncode}, {'BENCH FAIL' if 'BENCH FAIL' in output else 'no BENCH PASS'}, see {log})"
    print(f"bist netlist {' '.join(args.plusargs)}: {verdict}{reason}, {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
