#!/usr/bin/env python3
# Latency report from the bench logs

import argparse
import re
import sys
import textwrap
from pathlib import Path

BOUND_BASE_CLOCKS = 184.0
BOUND_CLOCKS_PER_SAMPLE = 4.0
PERIOD_NS = 7.5

WORKLOAD_FIGURES = ["clocks_per_sample", "clocks_per_symbol", "latency_clocks", "latency_spread_clocks",
                    "group_delay_samples"]

# Restart figures of a reset run, with the row label of each
RESTART_FIGURES = [
    ("latency_clocks_before_resets", "first start, before the resets"),
    ("latency_clocks_after_dp_reset", "after DP_RESET"),
    ("latency_clocks_after_cap_reset", "after CAP_RESET"),
    ("latency_clocks_after_both_resets", "after DP_RESET and CAP_RESET together"),
    ("latency_clocks_after_rst_n", "after rst_n"),
    ("latency_clocks_after_all_resets", "after rst_n with both CTRL resets set"),
]
# The first start and the eight restarts of a reset run
RESET_RUN_STARTS = 9
RESET_RUN_FIGURES = [name for name, _ in RESTART_FIGURES] + [
    "ctrl_restart_latency_change_clocks", "rst_n_restart_latency_change_clocks", "ctrl_reset_min_ns"]

# Probe stages, with the boundary that ends each
STAGES = [
    ("fifo", "FIFO", "FIFO write of sample 32s+31 to its read"),
    ("level1", "tree level 1", "last level-1 output of the symbol"),
    ("level2", "tree level 2", "last level-2 output of the symbol"),
    ("level3", "tree level 3", "last level-3 output of the symbol"),
    ("level4", "tree level 4", "last level-4 output of the symbol"),
    ("level5", "tree level 5", "last history word of the symbol"),
    ("equalizer", "equalizer and slicer", "soft value of subchannel 31"),
    ("formatter_pads", "formatter and pads", "out_clk rising edge at which the host takes it"),
]

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
PROBE = re.compile(r"^PROBE start (\d+) symbols (\d+) differing (\d+) unplaced (\d+) (.*) total (\S+)\s*$")


class InputError(Exception):
    pass


def read_log(path):
    print(f"latency report: reading {path.name}")
    text = path.read_text(errors="replace")
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        raise InputError(f"{path.name} does not end in BENCH PASS")
    figures = {}
    probes = []
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                raise InputError(f"{path.name}: unparsed line '{line}'")
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path.name}: unparsed value in '{line}'")
        elif line.startswith("PROBE"):
            match = PROBE.match(line)
            if not match:
                raise InputError(f"{path.name}: unparsed line '{line}'")
            words = match.group(5).split()
            if len(words) != 2 * len(STAGES) or words[0::2] != [name for name, _, _ in STAGES]:
                raise InputError(f"{path.name}: unexpected stages in '{line}'")
            try:
                steps = [float(word) for word in words[1::2]]
                total = float(match.group(6))
            except ValueError:
                raise InputError(f"{path.name}: unparsed value in '{line}'")
            probes.append({"start": int(match.group(1)), "symbols": int(match.group(2)),
                           "differing": int(match.group(3)), "unplaced": int(match.group(4)),
                           "steps": steps, "total": total})
    return figures, probes


def require(figures, names, path):
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"{path.name}: no FIGURE line for {', '.join(missing)}")


def check_probes(probes, path, starts):
    if len(probes) != starts:
        raise InputError(f"{path.name}: {len(probes)} PROBE lines for {starts} starts")
    for probe in probes:
        if probe["symbols"] == 0 or probe["differing"] or probe["unplaced"]:
            raise InputError(f"{path.name}: start {probe['start']} has {probe['differing']} symbols with another "
                             f"breakdown and {probe['unplaced']} unplaced")
        if abs(sum(probe["steps"]) - probe["total"]) > 0.01:
            raise InputError(f"{path.name}: start {probe['start']} stages do not add up to its total")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def clocks_text(value):
    if value == 0:
        return "did not change the latency"
    if value == 1:
        return "changed it by at most one clock"
    return f"changed it by at most {value:g} clocks"


def distinct(values):
    seen = []
    for value in values:
        if value not in seen:
            seen.append(value)
    return ", ".join(f"{value:.3f}" for value in seen)


def run_label(path):
    return path.name[len("run."):-len(".log")].replace("test=", "").replace(",", " ")


def main():
    parser = argparse.ArgumentParser(description="Write the latency report from the bench logs of one run")
    parser.add_argument("--run", required=True, help="name of the run that wrote the logs")
    parser.add_argument("--logs", required=True, help="folder with inputs.txt and the run.*.log files")
    parser.add_argument("--out", required=True, help="report to write (.rst)")
    options = parser.parse_args()
    logs = Path(options.logs)

    try:
        # Commit of the inputs
        inputs = logs / "inputs.txt"
        if not inputs.exists():
            raise InputError(f"{inputs} is missing")
        fields = dict(line.split(" ", 1) for line in inputs.read_text().splitlines() if " " in line)
        if "commit" not in fields or "changed" not in fields:
            raise InputError(f"{inputs} names no commit")
        commit = fields["commit"] + (" with uncommitted changes" if fields["changed"] == "yes" else "")

        # Workload
        workload_log = logs / "run.test=workload.log"
        if not workload_log.exists():
            raise InputError(f"{workload_log} is missing")
        workload, workload_probes = read_log(workload_log)
        require(workload, WORKLOAD_FIGURES, workload_log)
        check_probes(workload_probes, workload_log, 1)

        # Reset runs
        reset_logs = sorted(logs.glob("run.test=resets*.log"))
        if not reset_logs:
            raise InputError(f"no reset run logs in {logs}")
        resets = []
        for path in reset_logs:
            figures, probes = read_log(path)
            require(figures, RESET_RUN_FIGURES, path)
            check_probes(probes, path, RESET_RUN_STARTS)
            resets.append((path, figures, probes))
    except (InputError, OSError) as error:
        print(f"latency report: {error}")
        print("FAIL latency-report")
        sys.exit(1)

    delay = workload["group_delay_samples"]
    bound = BOUND_BASE_CLOCKS + BOUND_CLOCKS_PER_SAMPLE * delay

    def latency_row(run, start, clocks):
        return [run, start, f"{clocks:.3f}", f"{clocks * PERIOD_NS:.1f}", f"{bound:.1f}", f"{bound - clocks:.1f}"]

    rows = [latency_row("workload", "first start", workload["latency_clocks"])]
    for path, figures, _ in resets:
        for name, label in RESTART_FIGURES:
            rows.append(latency_row(run_label(path), label, figures[name]))
    worst = max(float(row[2]) for row in rows)

    # Stage breakdown of the workload, and whether any start differs from it
    first = workload_probes[0]
    stage_rows = []
    for (name, stage, boundary), step in zip(STAGES, first["steps"]):
        stage_rows.append([stage, boundary, f"{step:.3f}", f"{step * PERIOD_NS:.1f}"])
    stage_rows.append(["total", "", f"{first['total']:.3f}", f"{first['total'] * PERIOD_NS:.1f}"])
    runs = [("workload", workload_probes)] + [(run_label(path), probes) for path, _, probes in resets]
    starts = [probe for _, probes in runs for probe in probes]
    varying = [i for i in range(len(STAGES)) if any(probe["steps"][i] != first["steps"][i] for probe in starts)]
    symbols = sum(probe["symbols"] for probe in starts)
    run_rows = []
    for label, probes in runs:
        run_rows.append([label, str(len(probes)), str(sum(probe["symbols"] for probe in probes))]
                        + [distinct(probe["steps"][i] for probe in probes) for i in varying]
                        + [distinct(probe["total"] for probe in probes)])
    ctrl_change = max(figures["ctrl_restart_latency_change_clocks"] for _, figures, _ in resets)
    pin_change = max(figures["rst_n_restart_latency_change_clocks"] for _, figures, _ in resets)
    reset_min = resets[0][1]["ctrl_reset_min_ns"]

    # Write the report
    lines = ["Gaura-WPMR latency", "==================", ""]
    lines += paragraph(f"Written by tests/latency/latency_report.py from run {options.run}, the bench logs that "
                       f"tests/latency/run_probe.py wrote at commit {commit}. Do not edit it by hand.")
    lines += paragraph("Latency is counted in clk periods (7.5 ns) from the FIFO write of sample ``32s+31``, one "
                       "adc_clk period after the edge that captured it at the pins, to the out_clk rising edge at "
                       "which you take the soft value of subchannel 31 of symbol ``s``. Add 4 clocks if you count "
                       "from the capturing adc_clk edge. The specification's bound is 184 clocks plus 4 clocks per "
                       f"input sample of group delay, {bound:,.0f} clocks at D = {delay:g}. The runs are the chip "
                       "testbench on the RTL in Verilator, with the latency probe bound in.")
    lines += ["Throughput", "----------", ""]
    lines += paragraph(f"The workload run took one sample every {workload['clocks_per_sample']:g} clocks and one "
                       f"symbol every {workload['clocks_per_symbol']:g} clocks.")
    lines += ["Latency of each start", "---------------------", ""]
    lines += paragraph("A start is the first start after the datapath is released, or the restart after a reset in "
                       f"mid-traffic. DP_RESET and CAP_RESET are held for their minimum of {reset_min:,.0f} ns. "
                       "The testbench checks that every symbol of a start has the latency of its first symbol "
                       f"(spread {workload['latency_spread_clocks']:g} clocks in the workload run), and it places "
                       "sample 0 of a restart by comparing its soft values with the model.")
    lines += table(["Run", "Start", "Clocks", "ns", "Bound", "Margin"], rows)
    lines += paragraph(f"The longest latency is {worst:.3f} clocks, {bound - worst:.1f} clocks inside the bound. A "
                       f"restart by DP_RESET, CAP_RESET or both {clocks_text(ctrl_change)}. A restart by rst_n "
                       f"{clocks_text(pin_change)}, because rst_n chooses the read phase and the out_clk phase "
                       "again. On a chip it can move by up to two clocks, since the read phase can also move by "
                       "one where an adc_clk edge falls close to a clk edge, while the synchronizers of these "
                       "runs resolve every edge the same way. The fraction of a clock is the adc_clk phase "
                       "against clk, which each run sets (adc_phase_ps) and which stays fixed on a board while "
                       "both clocks run.")
    lines += ["Where the clocks go", "-------------------", ""]
    lines += paragraph("The probe notes the clock at which sample ``32s+31``, or the last result that depends on "
                       "it, crosses each stage boundary. These are measured times in the workload run, not a "
                       "derivation. Each tree level sends 16 outputs a symbol, so its boundary is output "
                       "``16s+15``. The equalizer starts a symbol five clocks after its last history word and "
                       "works through the subchannels in order, four clocks each, so subchannel 31 comes at the "
                       "end of that 128-clock frame.")
    lines += table(["Stage", "Ends at", "Clocks", "ns"], stage_rows)
    if varying:
        changed = " and the ".join(f"{STAGES[i][1]} stage" for i in varying)
        lines += paragraph(f"The probe followed {len(starts)} starts and {symbols} symbols. Every symbol had the "
                           f"breakdown of the first symbol of its start. Across starts only the {changed} "
                           "differed, as below.")
        lines += table(["Run", "Starts", "Symbols"] + [f"{STAGES[i][1][0].upper()}{STAGES[i][1][1:]} clocks" for i in varying]
                       + ["Total clocks"], run_rows)
    else:
        lines += paragraph(f"The probe followed {len(starts)} starts and {symbols} symbols, and every symbol had "
                           "the breakdown above.")

    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"latency report: {len(rows)} starts, longest {worst:.3f} clocks against {bound:.1f}, written to {out}")


if __name__ == "__main__":
    main()
