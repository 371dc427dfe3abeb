#!/usr/bin/env python3
# Antenna ratios with diodes counted only where they join

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tests" / "checks"
TOP = "gaura_wpmr"

# The kit's deck counts a diode on a net as soon as any metal joins it, so a long wire on a gate passes
# when a driver's diffusion joins only on a higher metal, which the chip's macro pins allow. The edits below
# hold every net to the limits without a diode, and scale a layer's ratio down by the ratio of the two
# limits (Ant.b to Ant.e on metals, Ant.d to Ant.f on vias) only where a diode joins at that layer or below.
PROTECTED = ("#{var == 'm' ? drc_rules['Ant_b'].to_f / drc_rules['Ant_e'].to_f"
             " : drc_rules['Ant_d'].to_f / drc_rules['Ant_f'].to_f}")
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", f"(area(d) > 0.16 ? {PROTECTED} : 1) * \\g<0>"),
]

# Rule families that every run of the deck must report, empty or not
REQUIRED = ["Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1"]


def write_deck(out):
    kit_decks = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
    source = kit_decks / "antenna.drc"
    if not source.is_file():
        return None, f"no antenna deck at {source}"
    text = source.read_text()

    # Apply each edit exactly once, and point the deck at the kit's rule values
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            return None, f"the edit of '{pattern}' matched {count} times in {source}, not once"
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_decks}'", text, flags=re.M)
    if count != 1:
        return None, f"script_dir matched {count} times in {source}, not once"
    deck = out / "antenna_strict.drc"
    deck.write_text(f"# Written by tests/checks/antenna.py from {source}\n" + text)
    return deck, None


def write_trial(out, case):
    gds = out / f"trial_{case}.gds"
    result = subprocess.run(["klayout", "-b", "-r", str(CHECKS / "antenna_trial.py"), "-rd", f"out={gds}",
                             "-rd", f"case={case}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    if result.returncode != 0 or not gds.is_file():
        return None, f"the trial layout was not written: {result.stdout.strip()[-300:]}"
    return gds, None


def read_report(path):
    tree = ElementTree.parse(path)
    categories = [element.findtext("name") for element in tree.getroot().iter("category")]
    counts = {}
    for item in tree.getroot().iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return categories, counts


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck with diodes counted only where they join")
    parser.add_argument("--gds", default=f"build/{TOP}/6_final.gds")
    parser.add_argument("--topcell", default=TOP)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--trial", choices=["far-diode", "large-area"],
                        help="run on a small layout that must fail: a diode joined only through Metal2, "
                             "or one on Metal1 under a wire beyond the limit with a diode")
    parser.add_argument("--out", default="build/checks/antenna")
    options = parser.parse_args()

    out = ROOT / options.out
    out.mkdir(parents=True, exist_ok=True)

    def stop(message):
        print(f"antenna: {message}")
        print("FAIL check-antenna")
        sys.exit(1)

    deck, problem = write_deck(out)
    if problem:
        stop(problem)
    gds, topcell = ROOT / options.gds, options.topcell
    if options.trial:
        gds, problem = write_trial(out, options.trial)
        topcell = "trial"
        if problem:
            stop(problem)
    if not gds.is_file():
        stop(f"no layout at {gds}")

    # Run the deck
    report = out / "antenna.lyrdb"
    log = out / "klayout.log"
    report.unlink(missing_ok=True)
    print(f"antenna: {deck.name} on {gds} ({topcell}), {options.threads} threads")
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
                                     "-rd", f"report={report}", "-rd", f"threads={options.threads}",
                                     "-rd", f"log={out / 'deck.log'}"],
                                    stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        stop(f"the deck ran past {options.timeout} s, see {log}")
    if result.returncode != 0 or not report.is_file():
        stop(f"the deck stopped (exit {result.returncode}) without a report, see {log}")
    print(f"antenna: deck finished in {time.time() - start:.0f} s")

    # Read the markers
    try:
        categories, counts = read_report(report)
    except ElementTree.ParseError as error:
        stop(f"cannot read {report}: {error}")
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        stop(f"the report has no category {', '.join(missing)}")
    print(f"antenna: {len(categories)} rule categories, {sum(counts.values())} markers")
    for name, count in sorted(counts.items()):
        print(f"antenna: MISS {name}: {count} markers")
    if counts:
        print("FAIL check-antenna")
        sys.exit(1)
    print("PASS check-antenna")


if __name__ == "__main__":
    main()
