#!/usr/bin/env python3
# Bad-input trials of the project's checks

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tests" / "checks"


def main():
    parser = argparse.ArgumentParser(description="Run each project check on a bad input and expect it to fail")
    parser.add_argument("--odb", default="build/gaura_wpmr/6_final.odb")
    parser.add_argument("--gds", default="build/gaura_wpmr/6_final.gds")
    parser.add_argument("--chains", default="build/gaura_wpmr/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/trials")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--only", nargs="+", choices=["scan", "scan-gate", "xprop", "clocks", "clocks-parasitics", "antenna", "antenna-area", "layout"])
    options = parser.parse_args()

    out = Path(options.out)
    layout_source = ["--gds", options.gds] if (ROOT / options.gds).is_file() else ["--from-database"]

    # Each trial: its command, and a line that its failure must print
    trials = {
        "scan": ([CHECKS / "scan_shift.py", "--odb", options.odb, "--chains", options.chains, "--cut", "1:1200",
                  "--threads", str(options.threads), "--out", out / "scan"],
                 r"^scan: chain 1 first flop with a wrong bit: position 1200 "),
        # Survivor 17 of the mutant draw: one gate's test enable held low, so its registers miss shifts
        "scan-gate": ([CHECKS / "scan_shift.py", "--odb", options.odb, "--chains", options.chains,
                       "--hold-gate", "u_core.u_tree.u_l4.g_pending[1].u_pending_gate.u_cell",
                       "--threads", str(options.threads), "--out", out / "scan_gate"],
                      r"^scan: chain \d+ first flop with a wrong bit: position \d+ \(u_core\.u_tree\.u_l4\.g_pending\\\[1\\\]\."),
        "xprop": ([CHECKS / "xprop.py", "--no-reset-trial", "--out", out / "xprop"],
                  r"^XPROP FAIL: a control output was unknown"),
        "clocks": ([CHECKS / "clocks.py", "--odb", options.odb, "--late-sram-trial", "--threads", str(options.threads),
                    "--out", out / "clocks"],
                   r"^clocks: MISS hold slack -[0-9.]+ ns into SRAM L3 "),
        "clocks-parasitics": ([CHECKS / "clocks.py", "--odb", options.odb, "--spef-dir", out / "no_parasitics",
                               "--threads", str(options.threads), "--out", out / "clocks_parasitics"],
                              r"^clocks: MISS missing parasitics "),
        "antenna": ([CHECKS / "antenna.py", "--trial", "far-diode", "--threads", str(options.threads),
                     "--out", out / "antenna"],
                    r"^antenna: MISS Ant\.b_Metal1: 1 markers$"),
        "antenna-area": ([CHECKS / "antenna.py", "--trial", "large-area", "--threads", str(options.threads),
                          "--out", out / "antenna_area"],
                         r"^antenna: MISS Ant\.b_Metal1: 1 markers$"),
        "layout": ([CHECKS / "layout.py", "--odb", options.odb, *layout_source, "--trial", "--out", out / "layout"],
                   r"^FAIL check-layout: tm2, current$"),
    }

    passed = 0
    failed = 0
    for name, (command, expected) in trials.items():
        if options.only and name not in options.only:
            continue
        print(f"trial {name}: {' '.join(str(part) for part in command)}")
        start = time.time()
        log = ROOT / out / f"{name}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        result = subprocess.run([sys.executable, *map(str, command)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, cwd=ROOT)
        log.write_text(result.stdout)
        lines = result.stdout.splitlines()
        seen = [line for line in lines if re.search(expected, line)]
        if result.returncode != 0 and seen:
            passed += 1
            print(f"trial {name}: failed as it should in {time.time() - start:.0f} s")
            print(f"  {seen[0].strip()}")
            if lines[-1] != seen[0]:
                print(f"  {lines[-1].strip()}")
        else:
            failed += 1
            print(f"trial {name}: did not fail as it should (exit {result.returncode}), log in {log.relative_to(ROOT)}")
            print("\n".join(f"  {line}" for line in lines[-5:]))

    print(f"trials: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
