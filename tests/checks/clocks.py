#!/usr/bin/env python3
# Clock tree, hold cell and SRAM boundary check

import argparse
import os
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tests" / "checks"

# Limits of the specification
INSERTION_NS = 3.5
SKEW_NS = 0.6
HOLD_AREA_PCT = 8.0
SRAM_ROLES = ["L3", "L4", "L5", "HIST", "TAPE", "TAPO", "OUTBUF", "TRAIN"]

# Flow corner names and the sign-off run's names for them
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# scan_shift has the clock network of scan_capture, since scan_en only opens gates that are in the path either way
MODES = ["func", "scan_capture"]

# Clocks that each mode defines, and the clock that reaches each tree's registers there
MODE_CLOCKS = {
    "func": {"clk", "clk_div2", "out_clk", "adc_clk", "spi_sclk"},
    "scan_capture": {"clk", "clk_div2", "out_clk"},
}
TREES = ["clk", "adc_clk", "spi_sclk", "clk_div2"]
TREE_CLOCKS = {
    "func": {"clk": "clk", "adc_clk": "adc_clk", "spi_sclk": "spi_sclk", "clk_div2": "clk_div2", "divider": "clk"},
    "scan_capture": {"clk": "clk", "adc_clk": "clk", "spi_sclk": "clk", "clk_div2": "clk", "divider": "clk"},
}
TREE_SOURCES = {
    "func": {"clk": "clk pad", "adc_clk": "adc_clk pad", "spi_sclk": "spi_sclk pad",
             "clk_div2": "clk pad, divider", "out_clk": "clk pad, divider"},
    "scan_capture": {"clk": "clk pad", "adc_clk": "clk pad, test mux", "spi_sclk": "clk pad, test mux",
                     "clk_div2": "clk pad, test mux", "out_clk": "clk pad, divider"},
}

# Fields of each line that clock_report.tcl writes
FIELDS = {"tree_built": 1, "largest_clock_net_sinks": 1, "parasitics": 2, "clock": 4, "sink": 6, "launch": 3,
          "port": 10, "cell_area": 1, "hold_cells": 3, "sram": 2, "sram_pin": 3, "sram_slack": 5, "end": 0}


class Unparsed(Exception):
    pass


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def read_results(path):
    session = {"clocks": {}, "sinks": [], "launch": [], "hold": {}, "srams": {}, "sram_pins": {}, "slacks": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in FIELDS:
            raise Unparsed(f"{shown(path)} line {number}: {line}")
        key, values = words[0], words[1:]
        if len(values) < FIELDS[key] or (key not in ("parasitics",) and len(values) != FIELDS[key]):
            raise Unparsed(f"{shown(path)} line {number}: {line}")
        try:
            if key in ("tree_built", "largest_clock_net_sinks"):
                session[key] = int(values[0])
            elif key == "parasitics":
                session[key] = " ".join(values)
            elif key == "clock":
                session["clocks"][values[0]] = [float(value) for value in values[1:]]
            elif key == "sink":
                tree, clock, edge, latency, slew, pin = values
                session["sinks"].append({"tree": tree, "clock": clock, "edge": edge, "latency": float(latency),
                                         "slew": float(slew), "pin": pin})
            elif key == "launch":
                session["launch"].append(values)
            elif key == "port":
                name, core_clock, core_edge, core_latency, port_clock, port_edge, port_latency, slew, pad, port = values
                session["port"] = {"core_clock": core_clock, "core_edge": core_edge, "core": float(core_latency),
                                   "port_clock": port_clock, "port_edge": port_edge, "port": float(port_latency),
                                   "slew": float(slew), "pad": pad, "port_pin": port}
            elif key == "cell_area":
                session[key] = float(values[0])
            elif key == "hold_cells":
                session["hold"][values[0]] = (int(values[1]), float(values[2]))
            elif key == "sram":
                session["srams"][values[0]] = values[1]
            elif key == "sram_pin":
                session["sram_pins"].setdefault(values[0], {}).setdefault(values[1], []).append(values[2])
            elif key == "sram_slack":
                role, check, side, slack, pin = values
                session["slacks"][(role, check, side)] = (None if slack == "none" else float(slack), pin)
            elif key == "end":
                ended = True
        except ValueError:
            raise Unparsed(f"{shown(path)} line {number}: {line}")
    if not ended:
        raise Unparsed(f"{shown(path)} stops before its end line")
    return session


def misses(count):
    return f"{count} miss" if count == 1 else f"{count} misses"


def spread(values):
    return (min(values), max(values)) if values else (None, None)


def span(values):
    if not values:
        return "none"
    low, high = spread(values)
    return f"{len(values)}, {low:.3f}" if high - low < 0.0005 else f"{len(values)}, {low:.3f} to {high:.3f}"


def slack_text(slack, pin, capture=False):
    if slack is None:
        return "none"
    if capture:
        pin = re.sub(r"\$.*", "", pin.split("/")[0].split(".")[-1])
    else:
        pin = pin.split("/")[-1]
    return f"{slack:+.3f} ({pin})"


# Lay out a reStructuredText simple table
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Report insertion delay, skew, hold cells and SRAM clock arrivals")
    parser.add_argument("--odb", default="build/gaura_wpmr/6_final.odb")
    parser.add_argument("--spef-dir", help="the sign-off run's parasitics folder, with one SPEF per corner")
    parser.add_argument("--out", default="build/checks/clocks")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each OpenROAD session")
    parser.add_argument("--report", help="also write the clock report here, for the run and commit below")
    parser.add_argument("--run", help="run that made the database, named in the report")
    parser.add_argument("--commit", help="commit that the run was built from, named in the report")
    parser.add_argument("--late-sram-trial", action="store_true",
                        help="delay the clock of one SRAM in a copy of the database, to show that the check fails")
    options = parser.parse_args()

    out = ROOT / options.out
    out.mkdir(parents=True, exist_ok=True)
    report = open(out / "report.txt", "w")
    failures = []

    def say(line=""):
        print(line, flush=True)
        report.write(line + "\n")

    def miss(message):
        failures.append(message)
        say(f"clocks: MISS {message}")

    def give_up(message):
        miss(message)
        say(f"FAIL check-clocks: {misses(len(failures))}")
        report.close()
        sys.exit(1)

    # Judge the figures only where a clock tree is built
    judging = True

    def judge(passed, message):
        if not passed and judging:
            miss(message)

    if options.report and not (options.run and options.commit):
        give_up("a report needs --run and --commit")
    odb = ROOT / options.odb
    if not odb.is_file():
        give_up(f"missing database {options.odb}")
    say(f"clocks: database {shown(odb)}")

    # Find sign-off's parasitics for each corner; a missing or stale file stops the check
    spefs = {}
    if options.late_sram_trial:
        say("clocks: trial database, timed with parasitics estimated from placement")
    elif not options.spef_dir:
        give_up("no parasitics folder given (--spef-dir)")
    else:
        for corner, signoff_corner in CORNERS.items():
            spef = ROOT / options.spef_dir / f"{signoff_corner}.spef"
            if not spef.is_file():
                miss(f"missing parasitics {shown(spef)}")
            elif spef.stat().st_mtime < odb.stat().st_mtime:
                miss(f"parasitics {shown(spef)} are older than the database")
            else:
                spefs[corner] = spef
        if len(spefs) < len(CORNERS):
            give_up("parasitics incomplete, nothing timed")

    # Build the trial database with a late SRAM clock
    if options.late_sram_trial:
        trial = out / "trial.odb"
        log = out / "trial.log"
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(CHECKS / "clock_trial.tcl")],
                                    stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=options.timeout,
                                    env=dict(os.environ, CHECK_ODB=str(odb), CHECK_TRIAL_ODB=str(trial)))
        if result.returncode != 0 or not trial.is_file():
            say(log.read_text()[-2000:])
            give_up(f"no trial database, log in {shown(log)}")
        for line in log.read_text().splitlines():
            if line.startswith("trial:"):
                say(f"clocks: {line}")
        odb = trial

    # Time each mode at each corner in a session of its own
    version = subprocess.run(["openroad", "-version"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=60).stdout.strip() or "of unknown version"
    say(f"clocks: OpenROAD {version}")
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            say(f"clocks: {mode} at {corner}")
            start = time.time()
            log = out / f"{mode}_{corner}.log"
            results = out / f"{mode}_{corner}.txt"
            results.unlink(missing_ok=True)
            environment = dict(os.environ, CHECK_ODB=str(odb), CHECK_MODE=mode, CHECK_CORNER=corner,
                               CHECK_SPEF=str(spefs.get(corner, "")), CHECK_OUT=str(out),
                               CHECK_ESTIMATE="1" if options.late_sram_trial else "0",
                               FLOW_THREADS=str(options.threads))
            try:
                with open(log, "w") as output:
                    result = subprocess.run(["openroad", "-no_splash", "-threads", str(options.threads), "-exit",
                                             str(CHECKS / "clock_report.tcl")],
                                            stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                            timeout=options.timeout)
            except subprocess.TimeoutExpired:
                miss(f"OpenROAD ran past {options.timeout} s on {mode} at {corner}, log in {shown(log)}")
                continue
            text = log.read_text()
            for line in text.splitlines():
                if line.startswith("clocks:"):
                    say("  " + line)
            errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
            if result.returncode != 0 or errors or not results.is_file():
                say(text[-2000:])
                miss(f"OpenROAD failed on {mode} at {corner} (exit {result.returncode}), log in {shown(log)}")
                continue
            try:
                sessions[(mode, corner)] = read_results(results)
            except Unparsed as error:
                miss(f"unparsed result, {error}")
                continue
            say(f"  done in {time.time() - start:.0f} s, parasitics {sessions[(mode, corner)]['parasitics']}")

    if len(sessions) < len(MODES) * len(CORNERS):
        give_up("not every mode and corner was timed")

    # Judge whether there is a tree at all
    say("")
    tree_built = all(session["tree_built"] == 1 for session in sessions.values())
    if not tree_built:
        miss("no clock tree in the database, so the clocks are ideal and the figures below judge nothing")
        judging = False

    rows = []
    divided_rows = []
    for (mode, corner), session in sessions.items():
        say(f"clocks: {mode} {corner}")
        latency = {sink["pin"]: sink["latency"] for sink in session["sinks"]}

        # Every clock of the mode must be defined
        for clock in sorted(MODE_CLOCKS[mode] - set(session["clocks"])):
            miss(f"clock {clock} is not defined in {mode} at {corner}")

        # Every register clock pin must be reached by exactly one clock
        unclocked = [sink["pin"] for sink in session["sinks"] if sink["clock"] == "none"]
        if unclocked:
            miss(f"{len(unclocked)} register clock pins without a clock in {mode} at {corner}, "
                 f"first {unclocked[0]}")
        several = [sink["pin"] for sink in session["sinks"] if "+" in sink["clock"]]
        if several:
            miss(f"{len(several)} register clock pins reached by several clocks in {mode} at {corner}, "
                 f"first {several[0]}")

        # Each tree must have sinks, on the clock that the mode selects
        trees = {tree: [sink for sink in session["sinks"] if sink["tree"] == tree] for tree in TREES + ["divider"]}
        for tree, sinks in trees.items():
            if not sinks:
                miss(f"no sink in the {tree} tree in {mode} at {corner}")
                continue
            wrong = [sink for sink in sinks if sink["clock"] != TREE_CLOCKS[mode][tree]]
            if wrong:
                miss(f"{len(wrong)} sinks of the {tree} tree are not on {TREE_CLOCKS[mode][tree]} in {mode} "
                     f"at {corner}, first {wrong[0]['pin']} on {wrong[0]['clock']}")

        # Judge the core tree: every sink of clk, flops and SRAM clock pins, besides the divider flop
        core = [sink for sink in session["sinks"] if sink["clock"] == "clk" and sink["tree"] != "divider"]
        sram_count = sum(1 for sink in core if re.search(r"u_macro/[AB]_CLK$", sink["pin"]))
        if not core or sram_count == 0:
            miss(f"no register or SRAM clock pin on clk in {mode} at {corner}")
            continue
        early = min(core, key=lambda sink: sink["latency"])
        late = max(core, key=lambda sink: sink["latency"])
        skew = late["latency"] - early["latency"]
        say(f"clocks:   clk: {len(core)} sinks ({sram_count} SRAM clock pins)")
        say(f"clocks:     insertion {late['latency']:.3f} ns at {late['pin']}, limit {INSERTION_NS} ns")
        say(f"clocks:     skew {skew:.3f} ns, earliest {early['latency']:.3f} ns at {early['pin']}, "
            f"limit {SKEW_NS} ns")
        judge(late["latency"] < INSERTION_NS, f"clk insertion {late['latency']:.3f} ns in {mode} at {corner}")
        judge(skew <= SKEW_NS, f"clk skew {skew:.3f} ns in {mode} at {corner}")
        rows.append((mode, corner, "clk", TREE_SOURCES[mode]["clk"], f"{len(core)} ({sram_count} SRAM)",
                     early["latency"], late["latency"], skew, max(sink["slew"] for sink in core)))

        # Hold the ADC and SPI trees to the same limits where they run from their own pads
        for tree in ("adc_clk", "spi_sclk"):
            sinks = trees[tree]
            if not sinks:
                continue
            low, high = spread([sink["latency"] for sink in sinks])
            say(f"clocks:   {tree}: {len(sinks)} sinks from the {TREE_SOURCES[mode][tree]}, "
                f"{low:.3f} to {high:.3f} ns")
            if TREE_CLOCKS[mode][tree] == tree:
                judge(high < INSERTION_NS, f"{tree} insertion {high:.3f} ns in {mode} at {corner}")
                judge(high - low <= SKEW_NS, f"{tree} skew {high - low:.3f} ns in {mode} at {corner}")
            rows.append((mode, corner, tree, TREE_SOURCES[mode][tree], str(len(sinks)), low, high, high - low,
                         max(sink["slew"] for sink in sinks)))

        # Judge the clk_div2 registers. Their active edge is the fall of clk_div2, which the divider makes from
        # the clk rise 7.5 ns after the one that launches their data, so each latency counts from its own clk
        # edge at the pad. Skew is the largest difference over each pair of a clk register that launches into
        # a D input and the clk_div2 register that captures it, because that is what the crossing's setup and
        # hold see. Skew among the clk_div2 registers alone would hide the divider path.
        divided = trees["clk_div2"]
        pairs = [(latency[capture], latency[launch]) for tree, capture, launch in session["launch"]
                 if tree == "clk_div2" and capture in latency and launch in latency]
        launchers = sorted({launch for tree, capture, launch in session["launch"]
                            if tree == "clk_div2" and launch in latency})
        divider = trees["divider"]
        port = session.get("port")
        if not divided or not pairs or len(divider) != 1 or not port:
            miss(f"no clk_div2 registers, launching registers, single divider flop or out_clk pad found in {mode} "
                 f"at {corner}")
            continue
        if port["core_clock"] != "clk_div2" or port["port_clock"] != "clk_div2":
            miss(f"out_clk carries {port['core_clock']} at {port['pad']} and {port['port_clock']} at "
                 f"{port['port_pin']} in {mode} at {corner}, not clk_div2")
        low, high = spread([sink["latency"] for sink in divided])
        pair_skew = max(abs(capture - launch) for capture, launch in pairs)
        launch_low, launch_high = spread([latency[pin] for pin in launchers])
        edge = "fall" if divided[0]["edge"] == "v" else "rise"
        say(f"clocks:   clk_div2: {len(divided)} registers on the {divided[0]['clock']} {edge}, "
            f"{low:.3f} to {high:.3f} ns from the clk pad, limit {INSERTION_NS} ns")
        say(f"clocks:     skew {pair_skew:.3f} ns against {len(launchers)} launching clk registers "
            f"({launch_low:.3f} to {launch_high:.3f} ns), limit {SKEW_NS} ns")
        say(f"clocks:     divider flop at {divider[0]['latency']:.3f} ns, out_clk {port['core']:.3f} ns at "
            f"{port['pad']} and {port['port']:.3f} ns at {port['port_pin']}")
        judge(high < INSERTION_NS, f"clk_div2 register insertion {high:.3f} ns in {mode} at {corner}")
        judge(pair_skew <= SKEW_NS, f"clk_div2 register skew {pair_skew:.3f} ns against the clk registers that "
              f"launch into them in {mode} at {corner}")

        # Judge out_clk where the chip's own tree ends, at the pad's core input. The output pad into its
        # 10 pF board load follows and is reported, and the soft outputs are timed against it at the port.
        judge(port["core"] < INSERTION_NS, f"out_clk insertion {port['core']:.3f} ns at {port['pad']} "
              f"in {mode} at {corner}")
        rows.append((mode, corner, "clk_div2", TREE_SOURCES[mode]["clk_div2"], str(len(divided)), low, high,
                     high - low, max(sink["slew"] for sink in divided)))
        rows.append((mode, corner, "out_clk", TREE_SOURCES[mode]["out_clk"], "port", port["port"], port["port"],
                     None, port["slew"]))
        divided_rows.append((mode, corner, divider[0]["latency"], f"{divided[0]['clock']} {edge}", low, high,
                             len(launchers), launch_low, launch_high, pair_skew, port["core"], port["port"]))

    # Judge the hold cells' share of the standard-cell area
    func = sessions[("func", "slow")]
    if "cell_area" not in func or set(func["hold"]) != {"named", "fixed", "delay"}:
        give_up("no cell area or hold cell count in func at slow")
    hold_count = sum(count for count, area in func["hold"].values())
    hold_area = sum(area for count, area in func["hold"].values())
    share = 100.0 * hold_area / func["cell_area"]
    say(f"clocks: hold cells {hold_count}, {hold_area:.0f} um2, {share:.2f}% of {func['cell_area']:.0f} um2 "
        f"of standard cells, limit {HOLD_AREA_PCT}%")
    judge(share < HOLD_AREA_PCT, f"hold cells take {share:.2f}% of the cell area")

    # Build the SRAM tables: setup at the slow corner, hold at the fast one
    sram_tables = {}
    for corner, check, name in (("slow", "max", "Setup"), ("fast", "min", "Hold")):
        session = sessions[("func", corner)]
        latency = {sink["pin"]: sink["latency"] for sink in session["sinks"]}
        for role, instance in session["srams"].items():
            if role not in SRAM_ROLES:
                miss(f"SRAM {instance} has no known role in func at {corner}")
        table_rows = []
        for role in SRAM_ROLES:
            if role not in session["srams"]:
                table_rows.append((role, "missing", "none", "none", "none", "none", "none"))
                miss(f"SRAM {role} not found in func at {corner}")
                continue
            pins = session["sram_pins"].get(role, {})
            arrivals = {side: [latency[pin] for pin in pins.get(side, []) if pin in latency]
                        for side in ("clock", "address", "data", "capture")}
            for side, values in arrivals.items():
                if not values or len(values) != len(pins.get(side, [])):
                    miss(f"SRAM {role} has no {side} registers with a clock in func at {corner}")
            slack_in, pin_in = session["slacks"].get((role, check, "in"), (None, "none"))
            slack_out, pin_out = session["slacks"].get((role, check, "out"), (None, "none"))
            clock_low, clock_high = spread(arrivals["clock"])
            clock = "none" if clock_low is None else (
                f"{clock_low:.3f}" if clock_high - clock_low < 0.0005 else f"{clock_low:.3f} to {clock_high:.3f}")
            table_rows.append((role, clock, span(arrivals["address"]), span(arrivals["data"]),
                               slack_text(slack_in, pin_in), span(arrivals["capture"]),
                               slack_text(slack_out, pin_out, capture=True)))
            if check == "min":
                for side, value, pin in (("into", slack_in, pin_in), ("out of", slack_out, pin_out)):
                    if value is None:
                        miss(f"no hold path {side} SRAM {role}")
                    else:
                        judge(value >= 0, f"hold slack {value:+.3f} ns {side} SRAM {role} at {pin}")
        header = ("SRAM", "Clock pins (ns)", "Address launch: n, clock (ns)", "Data launch: n, clock (ns)",
                  f"{name} in (ns)", "DOUT capture: n, clock (ns)", f"{name} out (ns)")
        sram_tables[corner] = (name, session["parasitics"], table(header, table_rows))

    say("")
    for corner, (name, parasitics, lines) in sram_tables.items():
        say(f"SRAM clock arrival and {name.lower()} slack, func, {corner} corner")
        for line in lines:
            say(line)
        say("")

    verdict = f"FAIL check-clocks: {misses(len(failures))}" if failures else "PASS check-clocks"
    outcome = f"The check fails with {misses(len(failures))}:" if failures else "The check passes."

    # Write the clock report
    run = options.run or "not named"
    commit = options.commit or "not named"
    text = [f".. Written by tests/checks/clocks.py (make clock-report) from run {run}, commit {commit}.", ""]
    title = f"Clock report, run {run}"
    text += ["=" * len(title), title, "=" * len(title), ""]
    text += [
        f"This report was written by tests/checks/clocks.py from the final database of run {run} (commit "
        f"{commit}, {odb.name}) and the parasitics of its sign-off run "
        f"({', '.join(sorted(spef.name for spef in spefs.values())) or 'estimated from placement'}). "
        f"OpenROAD {version} timed each mode with constraints/func.sdc or constraints/scan_capture.sdc, one corner "
        f"a session, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with the "
        f"constraints' 5% derate. Regenerate it with ``make clock-report`` rather than editing it.",
        "",
        "Latencies are the latest arrival of each clock pin's active edge, counted from the pad edge of the clock "
        "that drives the tree. The clk_div2 registers capture on the fall of clk_div2, which the divider makes "
        "from a clk rise, so they count from that clk edge. SRAM arrivals are taken at the macro's clock pin. "
        "The macros' internal clock delays are in their Liberty arcs and so in the slacks.",
        "",
        "The check judges these limits of the specification:",
        "",
        f"* insertion under {INSERTION_NS} ns on every tree from its pad, and for out_clk at its pad's core input",
        f"* skew up to {SKEW_NS} ns across every flop and SRAM clock pin on clk, and within the ADC and SPI "
        f"trees in func",
        f"* skew up to {SKEW_NS} ns between each clk_div2 register and the clk registers that launch into its "
        f"D input",
        f"* hold cells under {HOLD_AREA_PCT}% of the standard-cell area",
        "* hold slack of at least 0 ns into and out of every SRAM at the fast corner",
        "",
        outcome,
        "",
    ]
    text += [f"* {failure}" for failure in failures] + ([""] if failures else [])

    text += ["Insertion and skew", "------------------", ""]
    text += ["The clk rows hold every flop and SRAM clock pin that clk reaches in the mode, without the divider "
             "flop, which is the source of clk_div2. In scan_capture the test muxes put the ADC, SPI and "
             "soft-output registers on clk, so they count in the clk row and are shown again on their own. The "
             "clk_div2 rows give the skew among its own registers, and the skew that the check judges for them "
             "follows in the next table. The out_clk row is the arrival at the pad pin of the port, after the "
             "output pad into 10 pF.", ""]
    header = ("Mode", "Corner", "Clock", "From", "Sinks", "Earliest (ns)", "Insertion (ns)", "Skew (ns)",
              "Worst pin slew (ns)")
    text += table(header, [(mode, corner, clock, source, sinks, f"{early:.3f}", f"{late:.3f}",
                            "n/a" if skew is None else f"{skew:.3f}", f"{slew:.3f}")
                           for mode, corner, clock, source, sinks, early, late, skew, slew in rows])
    text += ["", "Divided clock", "-------------", ""]
    text += ["The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew "
             "is the largest difference between one of them and a clk register that launches into its D input.",
             ""]
    header = ("Mode", "Corner", "Divider flop (ns)", "Registers on", "Registers (ns)", "Launching registers (ns)",
              "Skew (ns)", "out_clk at pad input (ns)", "out_clk at port (ns)")
    text += table(header, [(mode, corner, f"{divider:.3f}", clock, f"{low:.3f} to {high:.3f}",
                            f"{count}, {launch_low:.3f} to {launch_high:.3f}", f"{skew:.3f}", f"{core:.3f}",
                            f"{port:.3f}")
                           for mode, corner, divider, clock, low, high, count, launch_low, launch_high, skew, core, port
                           in divided_rows])
    text += ["", "Hold cells", "----------", ""]
    text += ["A cell counts as a hold cell when repair_timing named it hold*, or when it is a delay cell "
             "(sg13g2_dlygate*) of any other name. The delay cells named \\*_delay are the clock stage's fixed "
             "delays ahead of the soft-output registers' D and SCD inputs and ahead of the out_clk pad. They are "
             "counted with the hold cells, although the one at out_clk moves margin between setup and hold at "
             "the host.", ""]
    kinds = (("hold\\* from repair_timing", "named"), ("\\*_delay from the clock stage", "fixed"),
             ("other delay cells", "delay"))
    text += table(("Cells", "Count", "Area (um2)", "Share of cell area"),
                  [(label, str(func["hold"][kind][0]), f"{func['hold'][kind][1]:.0f}",
                    f"{100 * func['hold'][kind][1] / func['cell_area']:.2f}%") for label, kind in kinds] +
                  [("all hold cells", str(hold_count), f"{hold_area:.0f}", f"{share:.2f}%"),
                   ("standard cells", "", f"{func['cell_area']:.0f}", "100%")])
    text += ["", "SRAM boundaries", "---------------", ""]
    text += ["Each SRAM's clock pins are shown against the registers that launch its address and control inputs "
             "(ADDR, MEN, WEN, REN, BM) and its data inputs (DIN), and the registers that capture its DOUT, in "
             "func. The worst path on each side names its SRAM pin going in and its capturing register coming "
             "out. Setup is given at the slow corner and hold at the fast corner.", ""]
    for corner, (name, parasitics, lines) in sram_tables.items():
        text += [f"{name} slack at the {corner} corner, parasitics {parasitics}:", ""] + lines + [""]
    text += ["Not covered", "-----------", ""]
    text += ["scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and "
             "clk_div2 and out_clk are not defined in it. The typical corner is not timed. The SRAM table covers "
             "func only.", ""]
    text = [line if line.startswith(("=", "..")) or "  " in line else
            textwrap.fill(line, 110, subsequent_indent="  " if line.startswith("* ") else "", break_on_hyphens=False)
            for line in text]
    written = out / "clock_report.rst"
    written.write_text("\n".join(text))
    say(f"clocks: report {shown(written)}")
    if options.report:
        target = ROOT / options.report
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("\n".join(text))
        say(f"clocks: report for run {run} (commit {commit}) in {shown(target)}")

    say("")
    say(verdict)
    report.close()

    # A report run stops only where the report could not be written; its misses are listed in the report
    if failures and not options.report:
        sys.exit(1)


if __name__ == "__main__":
    main()
