#!/usr/bin/env python3
# Clock tree structure of one or more layouts

import argparse
import csv
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"tree summary: {message}")
    print("FAIL tree-summary")
    sys.exit(1)


def read_table(path, fields):
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(field not in reader.fieldnames for field in fields):
            fail(f"{path} lacks one of the columns {', '.join(fields)}")
        return list(reader)


def read_power(path):
    power = {}
    for row in read_table(path, ["instance", "total_w"]):
        try:
            power[row["instance"]] = float(row["total_w"])
        except ValueError:
            fail(f"{path}: unreadable power of {row['instance']}")
    return power


def summarize(label, clock_dir, instances):
    cells = read_table(clock_dir / "clock_cells.tsv", ["instance", "master", "kind", "level", "driver"])
    sinks = read_table(clock_dir / "clock_sinks.tsv", ["sink", "kind", "chain"])
    power = read_power(instances) if instances else None

    # Count cells by kind, level and master
    print(f"== {label}")
    print(f"clock cells: {len(cells)}")
    for (kind, level), count in sorted(Counter((cell["kind"], cell["level"]) for cell in cells).items()):
        print(f"  {kind:9s} {level:6s} {count:6d}")
    for master, count in sorted(Counter(cell["master"] for cell in cells).items()):
        print(f"  {master:24s} {count:6d}")

    # Measure the depth of each sink below the pad, in clock cells
    depths = [len(sink["chain"].split()) for sink in sinks if sink["kind"] in ("flop", "sram")]
    if not depths:
        fail(f"{clock_dir}: no flop or SRAM sink")
    print(f"sinks: {len(depths)}, cells from the pad: {min(depths)} to {max(depths)}, mean {sum(depths) / len(depths):.1f}")

    # Add up the clock power of each kind of cell from sign-off's table
    if power is not None:
        by_kind = Counter()
        missing = 0
        for cell in cells:
            name = cell["instance"].replace("\\", "")
            if name not in power:
                missing += 1
                continue
            by_kind[cell["kind"]] += power[name]
        if missing:
            fail(f"{missing} clock cells have no row in {instances}")
        for kind, watts in sorted(by_kind.items()):
            print(f"  power {kind:9s} {watts * 1e3:8.3f} mW")
        print(f"  power of clock cells {sum(by_kind.values()) * 1e3:8.3f} mW")

        # Split the power at the gates: a cell is below them when a gate drives its chain
        by_name = {cell["instance"]: cell for cell in cells}
        by_place = Counter()
        for cell in cells:
            place = "above"
            if cell["kind"] == "gate":
                place = "gates"
            else:
                driver = cell["driver"]
                seen = set()
                while driver in by_name and driver not in seen:
                    seen.add(driver)
                    if by_name[driver]["kind"] == "gate":
                        place = "below"
                        break
                    driver = by_name[driver]["driver"]
            by_place[place] += power[cell["instance"].replace("\\", "")]
        for place in ("above", "gates", "below"):
            print(f"  power {place} the gates {by_place[place] * 1e3:8.3f} mW" if place != "gates"
                  else f"  power of the gates {by_place[place] * 1e3:8.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Summarize the clock tree of layouts walked by clock_share.tcl")
    parser.add_argument("--tree", nargs=3, action="append", required=True, metavar=("LABEL", "CLOCK_DIR", "INSTANCES"),
                        help="a label, clock_share.tcl's output folder and sign-off's power/instances.tsv (or -)")
    options = parser.parse_args()
    for label, clock_dir, instances in options.tree:
        summarize(label, Path(clock_dir), None if instances == "-" else Path(instances))
    print("PASS tree-summary")


if __name__ == "__main__":
    main()
