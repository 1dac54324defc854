#!/usr/bin/env python3
# Scan shift flush of every chain

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
HEADER = re.compile(r"chain (\d+) (clk_dp|clk_obs|hclk) (\d+) (inverted|true)$")
MEMBER = re.compile(r"  \S+$")


def verdict(passed, text):
    print(f"scan shift: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    sys.exit(0 if passed else 1)


def read_chains(report):
    chains = {}
    current = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            current = int(header[1])
            if current in chains:
                verdict(False, f"{report}:{number}: chain {current} listed twice")
            chains[current] = {"domain": header[2], "length": int(header[3]),
                               "inverted": header[4] == "inverted", "members": 0}
        elif MEMBER.match(line) and current is not None:
            chains[current]["members"] += 1
        else:
            verdict(False, f"{report}:{number}: line not understood: {line!r}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        verdict(False, f"{report} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if chain["members"] != chain["length"]:
            verdict(False, f"chain {index} lists {chain['members']} flops but gives length {chain['length']}")
        # Every scan flop inverts, so the polarity follows from the length
        if chain["inverted"] != (chain["length"] % 2 == 1):
            verdict(False, f"chain {index} of length {chain['length']} is marked "
                    f"{'inverted' if chain['inverted'] else 'true'}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    simulator = os.environ.get("FOUR_STATE_SIM")
    if not simulator:
        verdict(False, "FOUR_STATE_SIM names no simulator")
    for path in (arguments.chains, arguments.netlist):
        if not path.is_file():
            verdict(False, f"missing {path}")
    cell_models = sorted(arguments.cells.glob("*.v"))
    if not cell_models:
        verdict(False, f"no cell models in {arguments.cells}")

    # Read the chain table written by the stitch
    chains = read_chains(arguments.chains)
    flops = sum(chain["length"] for chain in chains.values())
    print(f"scan shift: {len(chains)} chains, {flops} flops in {arguments.chains}", flush=True)

    # Write the file list and run the flush
    arguments.work.mkdir(parents=True, exist_ok=True)
    file_list = arguments.work / "files.f"
    sources = [*cell_models, Path("models/fakeram7_128x64.sv"), Path("models/fakeregfile_128x64.sv"),
               arguments.netlist, Path("tb/piedmont_pins.sv"), Path("tb/piedmont_harness.sv"),
               Path("tests/scan/scan_shift_tb.sv")]
    file_list.write_text("".join(f"{source}\n" for source in sources))
    plusargs = []
    for index, chain in sorted(chains.items()):
        plusargs += [f"+length_{index}={chain['length']}", f"+inverted_{index}={int(chain['inverted'])}"]
    command = shlex.split(simulator) + [str(file_list), "scan_shift_tb", *plusargs]
    print(f"scan shift: simulating {arguments.netlist}", flush=True)
    log_path = arguments.work / "run.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan:"):
                print(line, end="", flush=True)
        status = process.wait()

    # Judge the run by its summary and every chain's line
    passed_chains = [line for line in lines if re.match(r"scan: chain \d+ length \d+ .* PASS$", line)]
    failed_chains = [line for line in lines if re.match(r"scan: chain \d+ FAIL", line)]
    summary = [line for line in lines if line.startswith("SCAN ")]
    if not summary:
        verdict(False, f"the simulation ended without a summary (exit {status}), see {log_path}")
    if status != 0 or failed_chains or len(passed_chains) != CHAIN_COUNT or summary[-1].startswith("SCAN FAIL"):
        verdict(False, f"{len(failed_chains)} of {CHAIN_COUNT} chains broken (exit {status}), see {log_path}")
    verdict(True, f"{CHAIN_COUNT} chains, {flops} flops, every length and bit as stitched")


if __name__ == "__main__":
    main()
