#!/usr/bin/env python3
# Hand-off views read as an integrator

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tests" / "checks"
TOP = "gaura_wpmr"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "scan_shift", "scan_capture"]

# Slack may differ from sign-off's by rounding only
SLACK_TOLERANCE_NS = 0.001

PHYSICAL = re.compile(r"^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp|sg13g2_Filler\d+|sg13g2_Corner|bondpad_70x70)$")
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}


def libraries(corner):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    speed, supply, temperature = corner.split("_")
    sram = "m55C" if speed == "fast" else temperature
    io_supply = {"slow": "1p08V_3p0V", "typ": "1p2V_3p3V", "fast": "1p32V_3p6V"}[speed]
    return [platform / f"sg13g2_stdcell_{corner}.lib",
            kit / "sg13g2_io" / "lib" / f"sg13g2_io_{speed}_{io_supply}_{temperature}.lib",
            kit / "sg13g2_sram" / "lib" / f"RM_IHPSG13_2P_256x32_c2_bm_bist_{speed}_{supply}_{sram}.lib",
            kit / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_256x16_c2_bm_bist_{speed}_{supply}_{sram}.lib"]


# Board load of the forwarded outputs, from the specification's port budgets
BOARD_LOAD_PF = 10.0

# Output pads of one type differ in transition only through their input slew
TRANSITION_SPREAD = 1.1


def table_at(text, kind, load):
    """Interpolate one table of an output arc at a load."""
    found = re.search(rf'{kind}\(\w+\) \{{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', text)
    if not found:
        return None
    loads = [float(value) for value in found.group(1).split(",")]
    values = [float(value) for value in found.group(2).split(",")]
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1]:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return values[index] + share * (values[index + 1] - values[index])
    return None


def clk_arc(block):
    """Rise and fall delay of a pin's rising_edge arc from clk at the board load."""
    for arc in block.split("timing()")[1:]:
        if 'related_pin : "clk"' in arc and "timing_type : rising_edge" in arc:
            rise = table_at(arc, "cell_rise", BOARD_LOAD_PF)
            fall = table_at(arc, "cell_fall", BOARD_LOAD_PF)
            if rise is not None and fall is not None:
                return {"rise": rise, "fall": fall}
    return None


def views():
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_physical.v"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    return names


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "rects": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["rects"].append([float(word) for word in words[1:5]])
    return macro, size, pins


def run_board(corner, model, board, out, threads):
    environment = dict(os.environ, HANDOFF_MODEL=str(model), HANDOFF_BOARD=str(board))
    log = out / f"board_{corner}.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", str(CHECKS / "handoff_board.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT, timeout=600)
    return result.returncode, log.read_text()


def run_sta(name, settings, out, threads):
    environment = dict(os.environ, **settings)
    log = out / f"{name}.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", str(CHECKS / "handoff_sta.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT, timeout=1800)
    return result.returncode, log.read_text()


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as an integrator and compare their slack with sign-off's")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--report", default="build/signoff/gaura_wpmr/report.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/checks/handoff")
    options = parser.parse_args()

    handoff = ROOT / options.handoff
    out = ROOT / options.out
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    notes = []

    def fail(message):
        print(f"handoff-check: FAIL {message}")
        failures.append(message)

    # Views against the manifest
    print(f"handoff-check: views in {handoff}")
    listed = {}
    manifest = handoff / "manifest.txt"
    if manifest.is_file():
        for line in manifest.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#") and words[-1].isdigit():
                listed[words[0]] = int(words[-1])
    else:
        fail("no manifest.txt")
    for name in views():
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{name} is missing or empty")
        elif name not in listed:
            fail(f"{name} is not in the manifest")
        elif listed[name] != path.stat().st_size:
            fail(f"{name} has {path.stat().st_size} bytes, the manifest says {listed[name]}")
    if failures:
        print("FAIL handoff-check")
        sys.exit(1)

    # GDS in KLayout
    print("handoff-check: GDS")
    layout_json = out / "layout.json"
    result = subprocess.run(["klayout", "-b", "-r", str(CHECKS / "handoff_layout.py"),
                             "-rd", f"gds={handoff / f'{TOP}.gds'}", "-rd", f"out={layout_json}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    layout = None
    if result.returncode != 0 or not layout_json.is_file():
        fail(f"KLayout cannot read the GDS: {result.stdout.strip()[-300:]}")
    else:
        layout = json.loads(layout_json.read_text())
        if layout["tops"] != [TOP]:
            fail(f"GDS top cells {layout['tops']}")
        if layout["seal_shapes"] == 0:
            fail("GDS has no seal ring (EdgeSeal)")
        empty = [metal for metal, count in layout["fill_shapes"].items() if count == 0]
        if empty:
            fail(f"GDS has no fill on {', '.join(empty)}")
        print(f"  top {layout['tops']}, box {layout['bbox']} um, {layout['seal_shapes']} seal ring shapes, "
              f"fill shapes {sum(layout['fill_shapes'].values())}, {len(layout['labels'])} pad labels")

    # LEF against the GDS
    print("handoff-check: LEF against the GDS")
    macro, size, pins = read_lef(handoff / f"{TOP}.lef")
    if macro != TOP or size is None or not pins:
        fail(f"LEF has macro {macro}, size {size} and {len(pins)} pins")
    elif layout:
        left, bottom, right, top = layout["bbox"]
        if (left, bottom) != (0.0, 0.0) or abs(size[0] - (right - left)) > 1e-3 or abs(size[1] - (top - bottom)) > 1e-3:
            fail(f"LEF size {size[0]} x {size[1]} um, GDS box {layout['bbox']}")
        labelled = {}
        for text, x, y in layout["labels"]:
            labelled.setdefault(text, []).append((x, y))
        if set(labelled) != set(pins):
            fail(f"pins only in the LEF {sorted(set(pins) - set(labelled))}, only in the GDS {sorted(set(labelled) - set(pins))}")
        for name, pin in pins.items():
            points = labelled.get(name, [])
            if len(points) != len(pin["rects"]):
                fail(f"pin {name} has {len(pin['rects'])} LEF shapes and {len(points)} GDS labels")
            for x, y in points:
                if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in pin["rects"]):
                    fail(f"GDS label {name} at ({x}, {y}) is outside its LEF shapes")
        lef_boxes = sorted(tuple(r) for pin in pins.values() for r in pin["rects"])
        gds_boxes = sorted(tuple(b) for b in layout["pin_boxes"])
        if lef_boxes != gds_boxes:
            fail(f"LEF pin shapes ({len(lef_boxes)}) differ from the GDS TopMetal2 pin shapes ({len(gds_boxes)})")
        print(f"  macro {macro}, {size[0]} x {size[1]} um, {len(pins)} pins with {len(lef_boxes)} shapes")
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # Netlists linked with the kit's slow Liberty
    print("handoff-check: netlists")
    instances = {}
    for netlist in (f"{TOP}.v", f"{TOP}_physical.v"):
        settings = {"HANDOFF_LIBS": " ".join(map(str, libraries(CORNERS[0]))), "HANDOFF_NETLIST": str(handoff / netlist),
                    "HANDOFF_SDC": "", "HANDOFF_SPEF": "", "HANDOFF_REPORTS": ""}
        code, text = run_sta(f"link_{netlist}", settings, out, options.threads)
        count = re.search(r"^handoff-sta: instances (\d+)", text, re.M)
        ports = re.search(r"^handoff-sta: ports (.*)$", text, re.M)
        if code != 0 or not count or not ports:
            fail(f"{netlist} does not link, see {out / f'link_{netlist}.log'}")
            continue
        instances[netlist] = int(count.group(1))
        boxes = sorted(set(re.findall(r"module (\S+) not found", text)))
        stray = [cell for cell in boxes if not PHYSICAL.match(cell)]
        if stray or (netlist == f"{TOP}.v" and boxes):
            fail(f"{netlist} has cells without Liberty or LEF class: {boxes}")
        port_names = set(re.findall(r"\{([^}]*)\}|(\S+)", ports.group(1)))
        port_names = {a or b for a, b in port_names}
        if port_names != signal_pins:
            fail(f"{netlist} ports differ from the LEF signal pins: {sorted(port_names ^ signal_pins)}")
        physical = {}
        for cell in re.findall(r"^\s*(\S+)\s+\S+\s*\(", (handoff / netlist).read_text(), re.M):
            if PHYSICAL.match(cell):
                physical[cell] = physical.get(cell, 0) + 1
        print(f"  {netlist}: {instances[netlist]} instances, {sum(physical.values())} physical-only, "
              f"black boxes {', '.join(boxes) or 'none'}")
        if netlist == f"{TOP}.v" and physical:
            fail(f"{netlist} holds physical-only cells {physical}")
        if netlist == f"{TOP}_physical.v":
            instances["physical_only"] = sum(physical.values())
    if len(instances) == 3 and instances[f"{TOP}.v"] + instances["physical_only"] != instances[f"{TOP}_physical.v"]:
        fail(f"netlists differ by more than the physical-only cells: {instances}")

    # Timing models
    print("handoff-check: Liberty timing models")
    wrapper = out / "model.v"
    wrapper.write_text(f"module chip;\n  {TOP} u_block ();\nendmodule\n")
    board = out / "board.v"
    board.write_text("module board (input clk, output out_clk, output [7:0] out_data, output out_valid, output out_sos);\n"
                     f"  {TOP} u_chip (.clk(clk), .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid), "
                     ".out_sos(out_sos));\nendmodule\n")
    board_slack = {}
    reference = None
    for corner in CORNERS:
        path = handoff / f"{TOP}_{corner}.lib"
        code, text = run_sta(f"model_{corner}", {"HANDOFF_LIBS": str(path), "HANDOFF_NETLIST": str(wrapper),
                                                 "HANDOFF_TOP": "chip", "HANDOFF_SDC": "", "HANDOFF_SPEF": "",
                                                 "HANDOFF_REPORTS": ""}, out, options.threads)
        if code != 0 or "handoff-sta: instances 1" not in text:
            fail(f"OpenSTA cannot read {path.name}, see {out / f'model_{corner}.log'}")
            continue
        model = path.read_text()
        model_pins = set(re.findall(r'pin\("([^"]+)"\)', model))
        if model_pins != set(pins):
            fail(f"{path.name} pins differ from the LEF: {sorted(model_pins ^ set(pins))}")
        tree = re.search(r'pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)', model, re.S)
        if not tree:
            fail(f"{path.name} has no clock tree delay for clk")
            continue
        delay = float(tree.group(1))
        print(f"  {path.name}: {len(model_pins)} pins, clk insertion {delay:.3f} ns")
        if reference is not None and delay >= reference:
            fail(f"{path.name} clk insertion {delay:.3f} ns is not below the slower corner's {reference:.3f} ns")
        reference = delay
        bare = []
        transitions = {}
        parts = re.split(r'\n    (pin|bus)\(', model)
        for kind, block in zip(parts[1::2], parts[2::2]):
            name = block.split('"')[1]
            if kind != "pin":
                continue
            for edge in ("rise", "fall"):
                first = re.search(rf'{edge}_transition\(\w+\) \{{\s*(?:index_1\("[^"]*"\);\s*)?values\("([-0-9.]+)', block)
                if first and 'direction : output' in block:
                    transitions.setdefault(edge, {})[name] = float(first.group(1))
            if 'direction : output' in block and "timing()" not in block:
                bare.append(name)
            if re.search(rf'related_pin : "{re.escape(name)}"', block):
                fail(f"{path.name}: {name} has arcs related to itself")
            if name.startswith("out_") and clk_arc(block) is None:
                fail(f"{path.name}: {name} has no rising_edge arc from clk")
        if bare:
            fail(f"{path.name}: outputs without arcs {', '.join(bare)}")
            continue

        # Every output has the same pad, so its transitions at the smallest load must agree
        for edge, values in transitions.items():
            low, high = min(values, key=values.get), max(values, key=values.get)
            if values[high] > TRANSITION_SPREAD * values[low]:
                fail(f"{path.name}: {edge} transition at the smallest load {values[high]:.4f} ns on {high} "
                     f"against {values[low]:.4f} ns on {low}")

        # Time the soft outputs against out_clk on a board that holds the model
        code, text = run_board(corner, path, board, out, options.threads)
        found = {delay: re.search(rf"^handoff-board: slack {delay} (\S+)", text, re.M) for delay in ("max", "min")}
        if code != 0 or not all(found.values()):
            fail(f"the board timing of {path.name} did not finish, see {out / f'board_{corner}.log'}")
            continue
        board_slack[corner] = {delay: float(match.group(1)) for delay, match in found.items()}
        print(f"  {path.name}: soft outputs on the board at {BOARD_LOAD_PF:g} pF, "
              f"setup {board_slack[corner]['max']:.4f} ns, hold {board_slack[corner]['min']:.4f} ns")

    # Timing of the physical netlist with the shipped SDC and SPEF, one mode and corner a session
    print(f"handoff-check: timing of {TOP}_physical.v with each SDC and SPEF")
    signoff = {}
    report = ROOT / options.report
    if report.is_file():
        signoff = json.loads(report.read_text()).get("figures", {})
    else:
        fail(f"no sign-off report {options.report}")
    runs = [(mode, corner) for corner in CORNERS for mode in MODES]

    def time_one(run):
        mode, corner = run
        settings = {"HANDOFF_LIBS": " ".join(map(str, libraries(corner))),
                    "HANDOFF_NETLIST": str(handoff / f"{TOP}_physical.v"),
                    "HANDOFF_SDC": str(handoff / f"{TOP}_{mode}.sdc"),
                    "HANDOFF_SPEF": str(handoff / f"{TOP}_{corner}.spef"),
                    "HANDOFF_REPORTS": str(out / f"{mode}_{corner}")}
        return run_sta(f"sta_{mode}_{corner}", settings, out, 1)

    workers = max(1, min(options.threads, 4))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = dict(zip(runs, pool.map(time_one, runs)))
    rows = []
    for mode, corner in runs:
        code, text = results[(mode, corner)]
        log = out / f"sta_{mode}_{corner}.log"
        setup = re.search(r"^worst slack max (\S+)", text, re.M)
        hold = re.search(r"^worst slack min (\S+)", text, re.M)
        partial = re.search(r"Found (\d+) partially unannotated", text)
        loaded = re.search(r"^handoff-sta: unannotated loaded (\d+)", text, re.M)
        unexpected = [line for line in text.splitlines()
                      if re.match(r"(Warning|Error)", line) and not re.search(r"module \S+ not found", line)]
        if code != 0 or not setup or not hold or not partial or not loaded:
            fail(f"{mode} {corner}: OpenSTA did not finish, see {log}")
            continue
        if unexpected:
            fail(f"{mode} {corner}: {len(unexpected)} warnings, first: {unexpected[0]}")
        if int(partial.group(1)) or int(loaded.group(1)):
            fail(f"{mode} {corner}: {loaded.group(1)} loaded nets without parasitics, {partial.group(1)} partly")
        row = [mode, corner]
        for side, found in (("setup", setup), ("hold", hold)):
            mine = float(found.group(1))
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in signoff:
                fail(f"sign-off report has no {key}")
                row += [mine, None, None]
                continue
            theirs = float(signoff[key])
            row += [mine, theirs, mine - theirs]
            if abs(mine - theirs) > SLACK_TOLERANCE_NS:
                fail(f"{mode} {corner} {side} slack {mine:.6f} ns against sign-off's {theirs:.6f} ns")
        rows.append(row)

    # Hold the board's reading of each model to the flat timing of the soft outputs. The model cannot
    # credit the clock path that out_clk and the soft outputs share, so it may read less, never more.
    board_rows = []
    for corner in CORNERS:
        text = results[("func", corner)][1]
        flat = {delay: re.search(rf"^handoff-sta: out_clk slack {delay} (\S+)", text, re.M) for delay in ("max", "min")}
        if corner not in board_slack:
            continue
        if not all(flat.values()):
            fail(f"func {corner}: the flat timing gave no out_clk slack")
            continue
        for delay, side in (("max", "setup"), ("min", "hold")):
            model, theirs = board_slack[corner][delay], float(flat[delay].group(1))
            board_rows.append(f"{corner:<16} {side:<6} {model:>10.6f} {theirs:>10.6f} {model - theirs:>9.6f}")
            if model > theirs + SLACK_TOLERANCE_NS:
                fail(f"{corner}: the model reads {side} slack {model:.6f} ns on the soft outputs, "
                     f"more than the flat {theirs:.6f} ns")
            if model < 0:
                fail(f"{corner}: the model reads {side} slack {model:.6f} ns on the soft outputs")
    if len(board_rows) != 2 * len(CORNERS):
        fail("the soft outputs were not timed from every model")

    # Table of slack against sign-off
    lines = [f"{'Mode':<13} {'Corner':<16} {'Setup':>10} {'Sign-off':>10} {'Diff':>9} {'Hold':>10} {'Sign-off':>10} {'Diff':>9}"]
    for row in rows:
        cells = [f"{value:.6f}" if isinstance(value, float) else "none" for value in row[2:]]
        lines.append(f"{row[0]:<13} {row[1]:<16} {cells[0]:>10} {cells[1]:>10} {cells[2]:>9} "
                     f"{cells[3]:>10} {cells[4]:>10} {cells[5]:>9}")
    lines.append("")
    lines.append(f"{'Soft outputs':<16} {'Check':<6} {'Model':>10} {'Flat':>10} {'Diff':>9}")
    lines += board_rows
    lines += [f"note: {note}" for note in notes]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"  {line}" for line in lines))

    if failures:
        print(f"FAIL handoff-check: {len(failures)} problems")
        sys.exit(1)
    print("PASS handoff-check")


if __name__ == "__main__":
    main()
