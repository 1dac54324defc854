#!/usr/bin/env python3
# Four-state check that no control output is unknown after reset

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path


def verdict(passed, text):
    print(f"four-state: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", default=Path("rtl"), type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    simulator = os.environ.get("FOUR_STATE_SIM")
    if not simulator:
        verdict(False, "FOUR_STATE_SIM names no simulator")

    # Take the design's files from its description, from the folder given
    design = json.loads(Path("design.json").read_text())
    sources = [arguments.rtl_dir / Path(name).relative_to("rtl") for name in design["files"]]
    cell_models = sorted(arguments.cells.glob("*_RVT_*.v"))
    if not cell_models:
        verdict(False, f"no cell models in {arguments.cells}")
    sources = [*cell_models, Path("models/fakeram7_128x64.sv"), Path("models/fakeregfile_128x64.sv"), *sources,
               Path("tb/piedmont_pins.sv"), Path("tb/piedmont_harness.sv"), Path("tests/four_state/four_state_tb.sv")]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        verdict(False, f"missing {', '.join(missing)}")

    # Run the short reset and traffic sequence
    arguments.work.mkdir(parents=True, exist_ok=True)
    file_list = arguments.work / "files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    print(f"four-state: simulating the RTL in {arguments.rtl_dir}", flush=True)
    log_path = arguments.work / "run.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(simulator) + [str(file_list), "four_state_tb"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("four-state:"):
                print(line, end="", flush=True)
        status = process.wait()

    # Judge by the exit and the summary
    summary = [line for line in lines if line.startswith("FOUR-STATE ")]
    counts = [line for line in lines if line.startswith("four-state:") and "unknown samples" in line]
    if not summary or not counts:
        verdict(False, f"the simulation ended without a summary (exit {status}), see {log_path}")
    figure = counts[-1].removeprefix("four-state: ")
    if status != 0 or summary[-1] != "FOUR-STATE PASS":
        verdict(False, f"{figure} (exit {status}), see {log_path}")
    verdict(True, figure)


if __name__ == "__main__":
    main()
