#!/usr/bin/env python3
# Supply current density against the technology LEF

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tests" / "checks"
TOLERANCE_UM = 0.005
GRID_UM = 20.0

# The solver's via nodes can sit up to a node pitch beside the via
VIA_REACH_UM = 2.0


def fail(message):
    print(f"current: {message}")
    print("FAIL current density")
    sys.exit(1)


def read_limits(tech_lef):
    """Each layer's DCCURRENTDENSITY AVERAGE, in mA per um of width or mA per cut."""
    limits = {}
    kinds = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)", line):
            layer = match[1]
        elif layer and (match := re.match(r"TYPE\s+(\S+)", line)):
            kinds[layer] = match[1]
        elif layer and line.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                fail(f"cannot read '{line}' of {layer} in {tech_lef}")
            limits[layer] = float(match[1])
        elif layer and line == f"END {layer}":
            layer = None
    return limits, kinds


def grid_cells(box):
    x0, y0, x1, y1 = box
    for column in range(int(x0 // GRID_UM), int(x1 // GRID_UM) + 1):
        for row in range(int(y0 // GRID_UM), int(y1 // GRID_UM) + 1):
            yield column, row


def inside(box, x, y, margin=TOLERANCE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


class Index:
    """Boxes of one net, found by the grid cell of a point."""

    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, item):
        for cell in grid_cells(box):
            self.cells[(key, cell)].append((box, item))

    def containing(self, key, *points, margin=TOLERANCE_UM):
        x, y = points[0]
        cell = (int(x // GRID_UM), int(y // GRID_UM))
        return [item for box, item in self.cells.get((key, cell), ())
                if all(inside(box, px, py, margin) for px, py in points)]


def main():
    parser = argparse.ArgumentParser(description="Hold the supply currents of the sign-off IR run to the LEF's limits")
    parser.add_argument("--ir-dir", default="build/signoff/gaura_wpmr/ir")
    parser.add_argument("--odb", default="build/gaura_wpmr/6_final.odb")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", default="build/checks/layout")
    parser.add_argument("--tech-lef", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                                                  / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--write-overload", metavar="DIR",
                        help="write current files into DIR that overload one wire and one via of each net, "
                             "to show that the check fails, and stop")
    options = parser.parse_args()

    out = ROOT / options.out
    out.mkdir(parents=True, exist_ok=True)
    limits, kinds = read_limits(options.tech_lef)
    print("current: limits " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items())
          + " (mA per um of width, or per cut)")

    # Find every current file before the work starts
    odb = ROOT / options.odb
    if not odb.is_file():
        fail(f"missing {options.odb}")
    files = {net: ROOT / options.ir_dir / f"{net}.current.csv" for net in options.nets}
    if not options.write_overload:
        missing = [str(path.relative_to(ROOT)) for path in files.values() if not path.is_file()]
        if missing:
            fail(f"missing {', '.join(missing)}; run the whole sign-off first")
        for net, path in files.items():
            if path.stat().st_mtime < odb.stat().st_mtime:
                fail(f"{path.relative_to(ROOT)} is older than {options.odb}; run the sign-off again")

    # Dump the supply wires, vias and macro pins of the database
    shapes_path = out / "supply_shapes.txt"
    log = out / "supply_shapes.log"
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(CHECKS / "supply_shapes.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, CHECK_ODB=str(odb), CHECK_SHAPES=str(shapes_path)))
    if result.returncode != 0:
        fail(f"OpenROAD failed, log in {log.relative_to(ROOT)}")

    metals = defaultdict(Index)
    vias = defaultdict(Index)
    via_layers = defaultdict(set)
    narrowest = defaultdict(lambda: float("inf"))
    pads = Index()
    for line in shapes_path.read_text().splitlines():
        words = line.split()
        net = words[1]
        if words[0] == "pad":
            box = tuple(float(value) for value in words[2:6])
            pads.add("pad", box, words[1])
            continue
        if words[0] in ("wire", "pin", "enclosure"):
            box = tuple(float(value) for value in words[3:7])
            metals[net].add(words[2], box, box)
            narrowest[(net, words[2])] = min(narrowest[(net, words[2])], box[2] - box[0], box[3] - box[1])
        elif words[0] == "via":
            bottom, top, cut_layer, cuts = words[2], words[3], words[4], int(words[5])
            box = tuple(float(value) for value in words[6:10])
            vias[net].add((bottom, top), box, (cut_layer, cuts, box))
            via_layers[net].add((bottom, top))

    # Write a wire segment at 1.5 times its limit on the widest Metal5 wire of
    # each net, and a via at 1.5 times its limit on its first TopVia1
    if options.write_overload:
        folder = ROOT / options.write_overload
        folder.mkdir(parents=True, exist_ok=True)
        for net in options.nets:
            wires = [tuple(float(value) for value in line.split()[3:7]) for line in shapes_path.read_text().splitlines()
                     if line.startswith(f"wire {net} Metal5 ")]
            via_lines = [line.split() for line in shapes_path.read_text().splitlines()
                         if line.startswith(f"via {net} Metal5 TopMetal1 ")]
            if not wires or not via_lines:
                fail(f"no Metal5 wire or TopVia1 via on {net} to overload")
            x0, y0, x1, y1 = max(wires, key=lambda box: box[3] - box[1])
            width = y1 - y0
            middle = (y0 + y1) / 2
            via = via_lines[0]
            cuts = int(via[5])
            via_x = (float(via[6]) + float(via[8])) / 2
            via_y = (float(via[7]) + float(via[9])) / 2
            with open(folder / f"{net}.current.csv", "w") as stream:
                stream.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                             "Node1 Y location,Current\n")
                stream.write(f"Metal5,{x0 + 1:.4f},{middle:.4f},Metal5,{x0 + 11:.4f},{middle:.4f},"
                             f"{1.5 * limits['Metal5'] * width * 1e-3:.4e}\n")
                stream.write(f"Metal5,{via_x:.4f},{via_y:.4f},TopMetal1,{via_x:.4f},{via_y:.4f},"
                             f"{1.5 * limits['TopVia1'] * cuts * 1e-3:.4e}\n")
            print(f"current: trial file {folder.relative_to(ROOT)}/{net}.current.csv overloads a Metal5 wire "
                  f"{width:g} um wide at ({x0 + 1:.2f}, {middle:.2f}) and a TopVia1 of {cuts} cuts")
        sys.exit(0)

    failures = 0
    report = open(out / "current_density.txt", "w")
    report.write("Supply current density against DCCURRENTDENSITY, written by tests/checks/current_density.py\n")
    for net, path in files.items():
        if net not in metals:
            fail(f"net {net} has no supply shapes in {options.odb}")
        worst = {}
        via_current = defaultdict(float)
        unplaced = []
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7 or "Current" not in header[6]:
                fail(f"{path.relative_to(ROOT)} does not have the columns of a segment current file")
            for row in reader:
                rows += 1
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                milliamps = abs(float(row[6])) * 1e3

                # Sum the current of each via, which the solver splits over several nodes
                if layer0 != layer1:
                    # The solver may put a via's upper node beside it on the strap, so
                    # a via is found by both nodes, else by one of them.
                    key = (layer0, layer1) if (layer0, layer1) in via_layers[net] else (layer1, layer0)
                    found = (vias[net].containing(key, (x0, y0), (x1, y1))
                             or vias[net].containing(key, (x0, y0)) or vias[net].containing(key, (x1, y1))
                             or vias[net].containing(key, (x0, y0), margin=VIA_REACH_UM)
                             or vias[net].containing(key, (x1, y1), margin=VIA_REACH_UM))
                    if not found:
                        unplaced.append((milliamps, row))
                        continue
                    via = min(found, key=lambda item: (item[2][2] - item[2][0]) * (item[2][3] - item[2][1]))
                    via_current[via] += milliamps
                    continue

                # Find the shape under each wire segment
                limit = limits.get(layer0)
                if limit is None:
                    fail(f"no DCCURRENTDENSITY for {layer0}")
                boxes = metals[net].containing(layer0, (x0, y0), (x1, y1))
                if not boxes:
                    # Take a segment across two touching shapes at the narrower one
                    starts = metals[net].containing(layer0, (x0, y0))
                    ends = metals[net].containing(layer0, (x1, y1))
                    joined = [(first, second) for first in starts for second in ends
                              if first[0] <= second[2] + TOLERANCE_UM and second[0] <= first[2] + TOLERANCE_UM
                              and first[1] <= second[3] + TOLERANCE_UM and second[1] <= first[3] + TOLERANCE_UM]
                    if not joined:
                        unplaced.append((milliamps, row))
                        continue
                    boxes = [min(pair, key=lambda box: min(box[2] - box[0], box[3] - box[1])) for pair in joined]
                if abs(y1 - y0) < TOLERANCE_UM:
                    width = max(box[3] - box[1] for box in boxes)
                elif abs(x1 - x0) < TOLERANCE_UM:
                    width = max(box[2] - box[0] for box in boxes)
                else:
                    width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
                density = milliamps / width
                if layer0 not in worst or density / limit > worst[layer0][0]:
                    worst[layer0] = (density / limit, density, milliamps, width, (x0, y0, x1, y1))

        # Judge each via by its current per cut
        for (cut_layer, cuts, box), milliamps in via_current.items():
            limit = limits.get(cut_layer)
            if limit is None or cuts == 0:
                fail(f"no DCCURRENTDENSITY for the cut layer '{cut_layer}' of a via at {box}")
            density = milliamps / cuts
            if cut_layer not in worst or density / limit > worst[cut_layer][0]:
                worst[cut_layer] = (density / limit, density, milliamps, cuts, box)

        print(f"current: {net}: {rows} segments, {len(via_current)} vias from {path.relative_to(ROOT)}")
        for layer in limits:
            if layer not in worst:
                continue
            ratio, density, milliamps, size, place = worst[layer]
            unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA/cut"
            size_text = f"{size:g} um wide" if kinds.get(layer) == "ROUTING" else f"{size} cuts"
            verdict = "over" if ratio > 1.0 else "within"
            line = (f"{net} {layer}: worst {density:.3f} {unit} of {limits[layer]:g} ({100 * ratio:.1f}%), "
                    f"{milliamps:.3f} mA, {size_text}, at ({place[0]:.2f}, {place[1]:.2f}), {verdict}")
            print(f"current:   {line}")
            report.write(line + "\n")
            if ratio > 1.0:
                failures += 1

        # Leave out the solver's links inside pad cells, which run from a pad's pin
        # to its bond pad. A segment elsewhere on no shape could be over its limit unseen.
        in_pads = [(milliamps, row) for milliamps, row in unplaced
                   if pads.containing("pad", (float(row[1]), float(row[2])))
                   and pads.containing("pad", (float(row[4]), float(row[5])))]
        if in_pads:
            print(f"current:   {len(in_pads)} segments inside pad cells and bond pads, up to "
                  f"{max(milliamps for milliamps, _ in in_pads):.3f} mA, not judged")
        unplaced = [entry for entry in unplaced if entry not in in_pads]
        risky = [(milliamps, row) for milliamps, row in unplaced
                 if milliamps > limits.get(row[0], 0) * narrowest[(net, row[0])]]
        if unplaced:
            print(f"current:   {len(unplaced)} segments on no shape of the database, "
                  f"{len(risky)} of them with enough current to matter")
        for milliamps, row in sorted(risky, reverse=True)[:5]:
            print(f"current:   no shape under {','.join(row[:6])} carrying {milliamps:.3f} mA")
        failures += len(risky)

    report.close()
    if failures:
        print(f"current: {failures} layers or segments over their limit or not placed")
        print("FAIL current density")
        sys.exit(1)
    print("PASS current density")


if __name__ == "__main__":
    main()
