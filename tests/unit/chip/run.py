#!/usr/bin/env python3
# Chip testbench with the interface monitor

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHIP = ROOT / "tests" / "unit" / "chip"
BUILD = Path(os.environ.get("CHIP_MONITOR_BUILD", ROOT / "build" / "chip_monitor")).resolve()
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# Cell and macro models, read as libraries so that none of their modules becomes a root
LIBRARY = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ROOT / "tests/latency/pad_cells.sv",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Icarus cannot elaborate the chip testbench (a ternary of string and bool), so
# this is Verilator as in sign-off's bench build, with the monitor as a second
# root. The C++ is compiled without optimization, because a run takes seconds
# and the build takes minutes at the default -Os.
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTITOP", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

MONITOR = "interface_monitor"
CHECKS = ["sram_ports", "tap_writeback", "config_at_symbol", "reset_stop", "train_write"]
SRAM_MODULES = ["sram_2p_256x32", "sram_1p_256x16"]

# Faults for --trials: check that must report it, fault, RTL file, text, replacement, bench tests to run.
# The fault of reset_stop is also the change that sign-off's mutant 2 describes
# (the stage's value in dp_rst inverted), so the chip testbench must fail on it
# as well in every run.
BENCH_MUST_FAIL = {"stage_valid_set_in_reset"}
FAULTS = [
    ("sram_ports", "delay_line_write_on_read", "rtl/tree_level_ram.sv",
     ".b_addr  (sweep ? sweep_addr : 8'({branch, round})),",
     ".b_addr  (sweep ? sweep_addr : 8'({branch, read_slot})),",
     ["workload"]),
    ("tap_writeback", "tap_write_one_clock_late", "rtl/eq_engine.sv",
     "tap_write_addr <= tap_addr_d1;",
     "tap_write_addr <= tap_addr_d1 - 7'd1;",
     ["workload"]),
    ("config_at_symbol", "mu_taken_every_clock", "rtl/eq_engine.sv",
     "if (slot_clock == 7'd2) begin\n      mu_held <= mu;",
     "if (1'b1) begin\n      mu_held <= mu;",
     ["workload"]),
    ("reset_stop", "stage_valid_set_in_reset", "rtl/soft_formatter.sv",
     "if (dp_rst) begin\n        open        <= 1'b0;\n        stage_valid <= 1'b0;",
     "if (dp_rst) begin\n        open        <= 1'b0;\n        stage_valid <= 1'b1;",
     ["resets", "fifo"]),
    ("train_write", "train_write_5_clocks_late", "rtl/pam_slicer.sv",
     "assign train_write = train_wr_req && !train_read && !ram_write && !train_wr_ack;",
     "logic [4:0] request_age;\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    request_age <= train_wr_req ? {request_age[3:0], 1'b1} : 5'd0;\n"
     "  end\n\n"
     "  assign train_write = request_age[4] && !train_read && !ram_write && !train_wr_ack;",
     ["constellations"]),
]

CHECK_LINE = re.compile(r"^check (\w+): (\d+) events, (\d+) errors")
MACRO_LINE = re.compile(r"^macro (\S+):")
DETAIL_LINE = re.compile(r"^(detail|port) ")


def fail(message):
    print(f"chip monitor: {message}")
    print("FAIL")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Walk the RTL from the top and name every SRAM wrapper instance below it
def sram_instances(files, top):
    bodies = {}
    for path in files:
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", strip_comments(path.read_text()), re.S):
            bodies[match.group(1)] = match.group(2)
    children = {}
    for name, body in bodies.items():
        children[name] = []
        for other in bodies:
            pattern = r"(?<![\w.])%s\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(" % re.escape(other)
            children[name] += [(other, match.group(1)) for match in re.finditer(pattern, body)]

    found = []

    def walk(name, path):
        for child, instance in children.get(name, []):
            if child in SRAM_MODULES:
                found.append(".".join(path + [instance]))
            else:
                walk(child, path + [instance])

    walk(top, [])
    return sorted(found)


def build(folder, rtl, bench, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    command = VERILATOR + ["--Mdir", str(folder / "obj"), "-o", "bench", "-j", str(jobs)]
    command += [item for path in LIBRARY for item in ("-v", str(path))]
    command += [str(path) for path in rtl] + [str(ROOT / name) for name in bench["files"]]
    command += [str(CHIP / "interface_monitor.sv")]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "bench"
    return binary if result.returncode == 0 and binary.exists() else None


def test_of(plusargs):
    tests = [word.split("=", 1)[1] for word in plusargs.split() if word.startswith("+test=")]
    return tests[0] if tests else "workload"


def label(plusargs):
    return "_".join(word.lstrip("+").replace("=", "-") for word in plusargs.split())


# Let the run go on past a failed assertion in the RTL, which would stop it
# at the first one, so that the monitor still reports. Those failures count
# against the run.
def simulate(binary, plusargs, period_ns, log):
    arguments = [str(binary), "+verilator+seed+1", "+verilator+error+limit+1000000"] + plusargs.split()
    arguments += [f"+period_ns={period_ns}"]
    start = time.time()
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=300)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out after 300 s\n"
    log.write_text(text)
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    events = {}
    for line in lines:
        match = CHECK_LINE.match(line)
        if match:
            events[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return {
        "bench": verdicts[-1] if verdicts else "no BENCH line",
        "monitor": "interface_monitor: PASS" in lines,
        "errors": [line for line in lines if line.startswith("ERROR")],
        "assertions": [line for line in lines if "%Error" in line],
        "events": events,
        "macros": {match.group(1) for match in map(MACRO_LINE.match, lines) if match},
        "details": [line for line in lines if DETAIL_LINE.match(line)],
        "seconds": time.time() - start,
    }


def normal_runs(binary, runs, period_ns, jobs, expected_macros):
    print(f"running {len(runs)} bench entries of design.json, {jobs} at a time", flush=True)
    totals = {check: 0 for check in CHECKS}
    failed = 0
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [(plusargs, pool.submit(simulate, binary, plusargs, period_ns, BUILD / "bench" / f"{label(plusargs)}.log"))
                   for plusargs in runs]
        for plusargs, future in futures:
            outcome = future.result()
            problems = []
            if outcome["bench"] != "BENCH PASS":
                problems.append(outcome["bench"])
            if outcome["errors"] or not outcome["monitor"]:
                problems.append(f"monitor reports {len(outcome['errors'])} errors")
            if outcome["assertions"]:
                problems.append(f"{len(outcome['assertions'])} failed assertions in the RTL")
            missing = [check for check in CHECKS if check not in outcome["events"]]
            if missing:
                problems.append("no summary for " + " ".join(missing))
            if outcome["macros"] != set(expected_macros):
                problems.append("monitored macros differ from the RTL's: "
                                + " ".join(sorted(set(expected_macros) ^ outcome["macros"])))
            counts = []
            for check in CHECKS:
                count, _ = outcome["events"].get(check, (0, 0))
                totals[check] += count
                counts.append(f"{check} {count}")
            print(f"{plusargs}: {outcome['bench']}, monitor {'PASS' if not problems else 'FAIL'} "
                  f"({outcome['seconds']:.1f} s)")
            print("  events: " + ", ".join(counts))
            for line in outcome["details"]:
                print("  " + line)
            for line in (outcome["errors"] + outcome["assertions"])[:6]:
                print("  " + line)
            for problem in problems:
                print(f"  FAILED: {problem}")
            failed += bool(problems)
            sys.stdout.flush()

    print("events across the runs: " + ", ".join(f"{check} {totals[check]}" for check in CHECKS))
    for check in CHECKS:
        if totals[check] == 0:
            print(f"FAILED: check {check} saw no events in any run")
            failed += 1
    return failed


def trial(fault, files, bench, runs, period_ns, jobs):
    check, name, target, text, replacement, tests = fault
    folder = BUILD / "trials" / name
    copy = folder / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    source = (copy / Path(target).name).read_text()
    if source.count(text) != 1:
        return False, f"the fault's text is not found exactly once in {target}", []
    (copy / Path(target).name).write_text(source.replace(text, replacement))

    start = time.time()
    binary = build(folder, [copy / path.name for path in files], bench, jobs)
    if binary is None:
        return False, f"build failed, see {folder / 'build.log'}", []
    built = time.time() - start

    chosen = [plusargs for plusargs in runs if test_of(plusargs) in tests]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda plusargs: simulate(binary, plusargs, period_ns,
                                                           folder / f"{label(plusargs)}.log"), chosen))
    lines = []
    caught = False
    bench_caught = True
    for plusargs, outcome in zip(chosen, outcomes):
        reported = sorted({line.split()[1].rstrip(":") for line in outcome["errors"]})
        caught |= check in reported
        bench_caught &= outcome["bench"].startswith("BENCH FAIL")
        asserted = f", {len(outcome['assertions'])} failed RTL assertions" if outcome["assertions"] else ""
        lines.append(f"{plusargs}: monitor reports {', '.join(reported) if reported else 'nothing'}; "
                     f"bench {outcome['bench']}{asserted}")
        shown = [line for line in outcome["errors"] if line.split()[1].rstrip(":") == check]
        lines += ["  " + line for line in shown[:1]]
    verdict = f"{'caught' if caught else 'NOT CAUGHT'} by {check} (build {built:.0f} s)"
    if name in BENCH_MUST_FAIL:
        verdict += ", chip testbench failed in every run" if bench_caught else ", but the chip testbench passed in a run"
        caught &= bench_caught
    return caught, verdict, lines


def main():
    parser = argparse.ArgumentParser(description="Run the chip testbench with the interface monitor")
    parser.add_argument("--trials", action="store_true",
                        help="also run one fault per check on a copy of the RTL, each of which must be reported")
    parser.add_argument("-j", "--jobs", type=int, default=min(4, int(os.environ.get("THREADS", "4"))))
    options = parser.parse_args()
    jobs = max(1, min(options.jobs, 4))
    start = time.time()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = bench["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    files = [ROOT / name for name in design["files"]]
    for path in files + LIBRARY:
        if not path.exists():
            fail(f"{path} is missing")
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")

    # Name the macros from the RTL, which the monitor must watch exactly
    macros = sram_instances(files, design["top"])
    if not macros:
        fail("no SRAM wrapper instance found in the RTL")
    print(f"chip monitor: {len(macros)} SRAM instances in the RTL: {' '.join(macros)}")

    print(f"building {bench['top']} with {MONITOR} in {BUILD / 'bench'}, {jobs} jobs", flush=True)
    binary = build(BUILD / "bench", files, bench, jobs)
    if binary is None:
        fail(f"the build failed, see {BUILD / 'bench' / 'build.log'}")
    print(f"built in {time.time() - start:.0f} s", flush=True)

    failed = normal_runs(binary, runs, period_ns, jobs, macros)
    print(f"bench runs done after {time.time() - start:.0f} s", flush=True)

    if options.trials:
        print(f"running {len(FAULTS)} fault trials, each on its own copy of the RTL", flush=True)
        unexpected = 0
        for fault in FAULTS:
            print(f"trial {fault[1]}: building and running {', '.join(fault[5])}", flush=True)
            caught, verdict, lines = trial(fault, files, bench, runs, period_ns, jobs)
            print(f"trial {fault[1]}: {verdict}")
            for line in lines:
                print("  " + line)
            sys.stdout.flush()
            unexpected += not caught
        print(f"trials: {len(FAULTS) - unexpected} of {len(FAULTS)} caught by their check")
        failed += unexpected

    print(f"chip monitor: {time.time() - start:.0f} s in all")
    print("PASS" if failed == 0 else "FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
