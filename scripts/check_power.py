#!/usr/bin/env python3
# Idle and full-load standard-cell power at SS

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

IDLE_LIMIT = 0.15
LIMITS = "signoff/piedmont.limits.toml"
ANNOTATED_LEAST = 0.95
SAIF_SCOPE = "power_top/bench_top/harness/dut"
RUNS = {
    "workload": {"plusargs": ["+test=workload", "+seed=1"], "window": ("stream_start_ns", "stream_end_ns")},
    "idle": {"plusargs": ["+test=idle", "+seed=2"], "window": ("idle_start_ns", "idle_end_ns")},
    "saturating": {"plusargs": ["+test=levels", "+seed=7", "+window=saturating"],
                   "window": ("saturating_start_ns", "saturating_end_ns")},
}
SATURATED = {
    "workload": r"workload: LEVEL_SAT (\d+) expected",
    "saturating": r"levels: (\d+) saturated samples since the clear",
}
BENCH_FILES = ["model/piedmont_model.sv", "tb/piedmont_bench_pkg.sv", "tb/piedmont_pins.sv", "tb/piedmont_harness.sv",
               "tb/piedmont_bench.sv", "tb/tb_piedmont.sv", "tests/power/power_top.sv"]
MACRO_MODELS = ["models/fakeram7_128x64.sv", "models/fakeregfile_128x64.sv"]
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def say(text):
    print(f"power: {text}", flush=True)


def verdict(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def command_from(variable):
    value = os.environ.get(variable)
    if not value:
        verdict(False, f"{variable} names no command")
    return shlex.split(value)


PERIOD_NS = None


def period_ns():
    if PERIOD_NS is not None:
        return PERIOD_NS
    design = json.loads(Path("design.json").read_text())
    return design["clocks"][0]["period_ns"]


def period_plusarg():
    return f"+period_ns={period_ns()}"


def build(work, name, sources):
    missing = [str(source) for source in sources if not Path(source).is_file()]
    if missing:
        verdict(False, f"missing {', '.join(missing)}")
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    folder = work / f"{name}_obj"
    log = work / f"{name}_build.log"
    say(f"building the {name} simulation")
    with open(log, "w") as output:
        status = subprocess.run(command_from("ACTIVITY_BUILD") + [str(folder), "power_top", str(file_list)],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    executable = folder / "Vpower_top"
    if status != 0 or not executable.is_file():
        verdict(False, f"the {name} build failed (exit {status}), see {log}")
    return executable


def bench_failures(text):
    return [line for line in text.splitlines() if line.startswith("BENCH FAIL")]


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.MULTILINE)}


def simulate(work, cells, netlist, runs):
    # Find each window on the RTL, where the bench runs fast
    rtl_files = json.loads(Path("design.json").read_text())["files"]
    rtl_cells = sorted(cells.glob("*_RVT_*.v"))
    rtl = build(work, "rtl", [*rtl_cells, *MACRO_MODELS, *rtl_files, *BENCH_FILES])
    windows = {}
    saturated = {}
    for run in runs:
        setting = RUNS[run]
        say(f"{run} run on the RTL")
        result = subprocess.run([str(rtl), *setting["plusargs"], period_plusarg(), f"+saif={work}/rtl_{run}.saif"],
                                capture_output=True, text=True)
        (work / f"rtl_{run}.log").write_text(result.stdout + result.stderr)
        found = figures(result.stdout)
        if result.returncode != 0 or "BENCH PASS" not in result.stdout or bench_failures(result.stdout):
            verdict(False, f"the {run} run fails on the RTL, see {work}/rtl_{run}.log")
        if "POWER WINDOW FAIL" in result.stdout:
            verdict(False, f"no {run} window: {re.search(r'POWER WINDOW FAIL.*', result.stdout)[0]}")
        if any(name not in found for name in setting["window"]):
            verdict(False, f"the {run} run printed no {' or '.join(setting['window'])}")
        windows[run] = tuple(found[name] for name in setting["window"])
        say(f"{run} window {windows[run][0]:.1f} to {windows[run][1]:.1f} ns")
        count = re.search(SATURATED[run], result.stdout) if run in SATURATED else None
        if count:
            saturated[run] = int(count[1])
            say(f"{run}: {saturated[run]} saturated samples in the burst")

    # Run the netlist up to each window's start and end; the dumps count from time zero
    gate_cells = sorted(cells.glob("*.v"))
    gate = build(work, "gate", [*gate_cells, *MACRO_MODELS, str(netlist), *BENCH_FILES])
    processes = {}
    for run in runs:
        setting = RUNS[run]
        for edge, stop in zip(("start", "end"), windows[run]):
            name = f"{run}_{edge}"
            log = open(work / f"gate_{name}.log", "w")
            command = [str(gate), *setting["plusargs"], period_plusarg(), f"+saif={work}/gate_{name}.saif",
                       f"+stop_ns={stop}"]
            processes[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, time.time())
    say(f"simulating the netlist: {len(processes)} runs side by side")
    for name, (process, log, started) in processes.items():
        status = process.wait()
        log.close()
        text = (work / f"gate_{name}.log").read_text()
        if status != 0 or "POWER STOP" not in text:
            verdict(False, f"the netlist run {name} ended early (exit {status}), see {work}/gate_{name}.log")
        if bench_failures(text):
            verdict(False, f"the bench fails on the netlist in {name}: {bench_failures(text)[0]}")
        say(f"netlist run {name} done in {time.time() - started:.0f} s")

    # Keep the activity between the two dumps of each run
    for run in runs:
        result = subprocess.run([sys.executable, "scripts/saif_window.py", f"{work}/gate_{run}_start.saif",
                                 f"{work}/gate_{run}_end.saif", SAIF_SCOPE, f"{work}/{run}.saif"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            verdict(False, f"no {run} window: {(result.stdout + result.stderr).strip()}")
        say(result.stdout.strip())
    return saturated


def report(work, run, saif, def_file, spef):
    environment = dict(os.environ, DEF=str(def_file), SAIF=str(saif), SAIF_SCOPE=SAIF_SCOPE)
    if PERIOD_NS is not None:
        environment["CLK_DP_PERIOD_PS"] = f"{1000.0 * PERIOD_NS:.1f}"
    if spef:
        environment["SPEF"] = str(spef)
    log = work / f"report_{run}.log"
    say(f"reporting {run} power")
    with open(log, "w") as output:
        status = subprocess.run(command_from("LAYOUT_COMMAND") + ["scripts/report_power.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0:
        verdict(False, f"the {run} power report failed (exit {status}), see {log}")

    # Read the groups, in watts, and the share of pins that the activity reached
    groups = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if not row:
            verdict(False, f"no {group} row in {log}")
        groups[group] = [float(value) * 1000.0 for value in row.groups()]
    annotated = re.search(r"^saif\s+(\d+)$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    if not annotated or not unannotated:
        verdict(False, f"no activity annotation in {log}")
    share = int(annotated[1]) / max(1, int(annotated[1]) + int(unannotated[1]))
    if share < ANNOTATED_LEAST:
        verdict(False, f"the {run} activity reaches only {100 * share:.1f}% of the pins")
    parasitics = "extracted" if "parasitics from" in text else "placement estimate"

    # List each SRAM with the share of clk_dp cycles that clock it
    macros = re.findall(r"^macro (\S+) (\S+) clocked (\S+) internal \S+ switching \S+ leakage \S+ total (\S+)$",
                        text, re.MULTILINE)
    if not macros:
        verdict(False, f"no SRAM rows in {log}")
    for name, cell, clocked_share, total in macros:
        clocked = ("clock pins on two clocks" if clocked_share == "-"
                   else f"clocked in {100 * float(clocked_share):.1f}% of clk_dp cycles")
        say(f"{run}: SRAM {name} ({cell}) {float(total):.3f} mW, {clocked}")
    cells = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))
    say(f"{run}: standard cells {cells:.3f} mW (sequential {groups['Sequential'][3]:.3f}, combinational "
        f"{groups['Combinational'][3]:.3f}, clock {groups['Clock'][3]:.3f}, leakage "
        f"{sum(groups[g][2] for g in ('Sequential', 'Combinational', 'Clock')):.3f}); SRAMs {groups['Macro'][3]:.3f} mW, "
        f"an estimate and left out; {100 * share:.1f}% of pins annotated; parasitics {parasitics}")
    return cells, parasitics, groups["Macro"][3], [(name, cell) for name, cell, _, _ in macros]


# Full load on the saturating stream beside the workload. A report only, so it
# fails only when a figure cannot be had.
def report_saturating(arguments, activity, saturated):
    if not arguments.reuse and saturated.get("saturating", 0) == 0:
        verdict(False, "the saturating run printed no count of saturated samples, or the count is 0")
    full, parasitics, _, _ = report(arguments.work, "workload", activity / "workload.saif", arguments.def_file,
                                    arguments.spef)
    stream, _, _, _ = report(arguments.work, "saturating", activity / "saturating.saif", arguments.def_file,
                       arguments.spef)
    if full <= 0.0 or stream <= 0.0:
        verdict(False, "a full-load power is zero")
    counts = {run: (str(saturated[run]) if run in saturated else "unknown") for run in ("workload", "saturating")}
    (arguments.work / "power_saturating.txt").write_text(
        f"layout {arguments.def_file}\nparasitics {parasitics}\nactivity gate-level simulation of the netlist\n"
        f"workload_mw {full:.4f}\nsaturating_mw {stream:.4f}\n"
        f"workload_saturated {counts['workload']}\nsaturating_saturated {counts['saturating']}\n")
    if parasitics != "extracted":
        say("note: placed layout, so the clock nets are ideal and the tree's power is not counted")
    if saturated:
        say(f"saturated samples: {counts['workload']} in the workload's stream, {counts['saturating']} in the "
            f"saturating run's burst, which holds its window")
    say(f"REPORT full load {stream:.3f} mW on the saturating stream, {full:.3f} mW on the workload "
        f"({stream - full:+.3f} mW), activity from a gate-level simulation of the netlist")
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--cells", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reuse", type=Path, help="take the window activity of an earlier run from this folder")
    parser.add_argument("--idle-from", choices=sorted(RUNS), default="idle")
    parser.add_argument("--saturating", action="store_true",
                        help="report full load on the saturating stream beside the workload, and judge nothing")
    parser.add_argument("--period-ns", type=float,
                        help="run the testbench and time the power at this clk_dp period, not the design's")
    arguments = parser.parse_args()
    global PERIOD_NS
    PERIOD_NS = arguments.period_ns
    if PERIOD_NS is not None:
        say(f"clk_dp period {PERIOD_NS} ns, not the design's {json.loads(Path('design.json').read_text())['clocks'][0]['period_ns']} ns")
    runs = ("workload", "saturating") if arguments.saturating else ("workload", "idle")

    arguments.work.mkdir(parents=True, exist_ok=True)
    if not arguments.def_file.is_file():
        verdict(False, f"missing {arguments.def_file}")
    if arguments.spef and not arguments.spef.is_file():
        verdict(False, f"missing {arguments.spef}")

    # Simulate, or take the activity already windowed
    if arguments.reuse:
        activity = arguments.reuse
        saturated = {}
        say(f"taking the activity of {activity}")
    else:
        if not arguments.netlist or not arguments.netlist.is_file() or not arguments.cells:
            verdict(False, "a netlist and the cell models are needed to simulate")
        activity = arguments.work
        saturated = simulate(arguments.work, arguments.cells, arguments.netlist, runs)
    for run in runs:
        if not (activity / f"{run}.saif").is_file():
            verdict(False, f"missing {activity}/{run}.saif")
    if arguments.saturating:
        report_saturating(arguments, activity, saturated)

    # Report both at SS, with the idle activity taken from the run asked for
    full, parasitics, macro_liberty, macros = report(arguments.work, "workload", activity / "workload.saif",
                                                     arguments.def_file, arguments.spef)
    idle, _, _, _ = report(arguments.work, "idle", activity / f"{arguments.idle_from}.saif", arguments.def_file,
                           arguments.spef)
    if full <= 0.0:
        verdict(False, "the full-load power is zero")
    ratio = idle / full

    # Add the specification's stated power of each SRAM to the Liberty figures
    stated_table = tomllib.loads(Path(LIMITS).read_text()).get("power", {}).get("macro_mw", {})
    stated = 0.0
    for name, cell in macros:
        if cell not in stated_table:
            verdict(False, f"no stated power for {name} ({cell}) in {LIMITS}")
        stated += stated_table[cell]
    total = full + macro_liberty + stated
    say(f"workload: total {total:.3f} mW, standard cells {full:.3f}, SRAMs {macro_liberty:.3f} by Liberty and "
        f"{stated:.3f} stated for {len(macros)} macros")
    (arguments.work / "power.txt").write_text(
        f"layout {arguments.def_file}\nparasitics {parasitics}\nactivity gate-level simulation of the netlist\n"
        f"idle_mw {idle:.4f}\nworkload_mw {full:.4f}\nidle_share {ratio:.4f}\n"
        f"macro_liberty_mw {macro_liberty:.4f}\nmacro_stated_mw {stated:.4f}\ntotal_mw {total:.4f}\n")
    if parasitics != "extracted":
        say("note: placed layout, so the clock nets are ideal and the tree's power is not counted")
    verdict(ratio <= IDLE_LIMIT, f"idle {idle:.3f} mW is {100 * ratio:.1f}% of full load {full:.3f} mW "
            f"(limit {100 * IDLE_LIMIT:.0f}%) at a clk_dp period of {period_ns()} ns, activity from a gate-level "
            f"simulation of the netlist")


if __name__ == "__main__":
    main()
