#!/usr/bin/env python3
# Bench runs with the latency probe

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

CELLS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    Path(__file__).resolve().parent / "pad_cells.sv",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Verilator options as in sign-off's bench build
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique"]


def fail(message):
    print(f"latency probe: {message}")
    print("FAIL latency-probe")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def log_name(plusargs):
    return "run." + ",".join(word.lstrip("+") for word in plusargs.split()) + ".log"


def main():
    parser = argparse.ArgumentParser(description="Run the workload and reset tests with the latency probe")
    parser.add_argument("--out", required=True, help="folder for the build and the logs")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Pick the runs from design.json
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    runs = [p for p in bench["plusargs"] if p.split()[0] in ("+test=workload", "+test=resets")]
    if not any(p.split()[0] == "+test=workload" for p in runs):
        fail("design.json has no workload run")
    if not any(p.split()[0] == "+test=resets" for p in runs):
        fail("design.json has no reset run")
    for path in CELLS:
        if not path.exists():
            fail(f"{path} is missing")

    # Record what the runs are built from
    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--", "rtl", "tb", "tests/latency", "tests/cases", "design.json")
    (out / "inputs.txt").write_text(f"commit {commit}\nchanged {'yes' if changed else 'no'}\n"
                                    + "".join(f"file {line[3:]}\n" for line in changed.splitlines()))
    print(f"latency probe: commit {commit}{' with changes' if changed else ''}, {len(runs)} runs")

    # Build the bench with the probe bound in
    sources = [str(path) for path in CELLS] + [str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in bench["files"]] + [str(ROOT / "tests/latency/latency_probe.sv")]
    command = VERILATOR + ["--Mdir", str(out / "obj"), "--top-module", bench["top"], "-o", "bench",
                           "-j", str(options.threads)] + sources
    print(f"latency probe: building with Verilator on {options.threads} threads")
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Verilator failed, log in {out / 'build.log'}")

    # Run each test
    failed = []
    for plusargs in runs:
        arguments = [str(out / "obj" / "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
        log = out / log_name(plusargs)
        try:
            result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=300)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "time-out after 300 s\n"
        log.write_text(text)
        lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
        verdict = lines[-1] if lines else "no BENCH line"
        print(f"latency probe: {plusargs}: {verdict}")
        if verdict != "BENCH PASS":
            failed.append(plusargs)
    if failed:
        fail(f"{len(failed)} runs failed: {', '.join(failed)}")
    print(f"latency probe: logs in {out}")


if __name__ == "__main__":
    main()
