#!/usr/bin/env python3
# Equivalence proofs of the mutant survivors

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
HERE = Path(__file__).resolve().parent
SRAM = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"

SOURCES = ["wpmr_coef_pkg.sv", "tree_queue.sv", "tree_mac.sv", "tree_level_ram.sv", "tree_level5.sv",
           "mult_pipe.sv", "sram_2p_256x32.sv"]

# The wrapper is cut out, so the macro model is read only to give its ports
MACRO = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

MULTIPLIERS = ["u_lo_even", "u_lo_odd", "u_hi_even", "u_hi_odd"]

# The formatter scope reads an OUTBUF model in place of the wrapper. The
# training SRAM feeds no compared output, so its wrapper is read as a blackbox,
# with the macro model for its ports.
FORMATTER_SOURCES = ["pam_slicer.sv", "soft_formatter.sv", "sram_1p_256x16.sv"]
FORMATTER_MACRO = ["RM_IHPSG13_1P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
MODELS = {"slicer_formatter": "outbuf_model.sv"}

# OUTBUF is read back the clock after each write, so no access may be in
# flight at the start. These registers start low, as after either reset, and
# the model starts knowing no word.
START_LOW = {"slicer_formatter": ["u_slicer.soft_valid", "u_fmt.write_valid", "u_fmt.read_valid",
                                  "u_fmt.u_outbuf.written"]}

# Each scope takes in the level or block that orders the mutated block's
# input, so no input order is assumed. The slicer is taken in because the
# formatter's read-back needs soft_valid low in the clock after each pulse.
# The tree_mac instances name the multipliers to cut.
SCOPES = {
    "levels_4_5": ["u_l4.u_mac", "u_l5.u_mac_odd", "u_l5.u_mac_even"],
    "levels_3_4": ["u_l3.u_mac", "u_l4.u_mac"],
    "slicer_formatter": [],
}

# Name, scope, file, edits (line, expression, its mutation), expected result.
# The mutations of tree_level_ram name BRANCHES == 8 so that level 3 stays as
# it is. The formatter's symbol bit, a survivor of the draw up to r37, holds
# bit 0 of symbol at 0 wherever it is read, as the stuck Q pin does, so bit 1
# never toggles either.
CHECKS = [
    ("survivor 5", "levels_4_5", "tree_level5.sv",
     [(40, "!in_odd", "(index == 5 || !in_odd)")], "PROVED"),
    ("survivor 15", "levels_3_4", "tree_level_ram.sv",
     [(43, "!in_odd", "(BRANCHES == 8 && index == 0 || !in_odd)")], "PROVED"),
    ("survivor 32", "levels_4_5", "tree_level5.sv",
     [(40, "in_index == 3'(index)", "(index == 7 || in_index == 3'(index))")], "PROVED"),
    ("trial level 5", "levels_4_5", "tree_level5.sv",
     [(40, "in_index == 3'(index)", "(in_index == 3'(index) || index == 6 && in_index == 7)")], "FAILED"),
    ("trial level 4", "levels_3_4", "tree_level_ram.sv",
     [(43, "in_index == INDEX_WIDTH'(index)",
       "(in_index == INDEX_WIDTH'(index) || BRANCHES == 8 && index == 1 && in_index == 2)")], "FAILED"),
    ("formatter symbol bit", "slicer_formatter", "soft_formatter.sv",
     [(39, "symbol + 2'd1", "{symbol[1], 1'b0} + 2'd1"),
      (45, "{1'b0, symbol, soft_k}", "{1'b0, symbol[1], 1'b0, soft_k}")], "PROVED"),
    ("trial outbuf", "slicer_formatter", "soft_formatter.sv",
     [(77, ".b_addr  (buffer_addr)", ".b_addr  (buffer_addr ^ 8'd1)")], "FAILED"),
]

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def slug(name):
    return name.replace(" ", "_")


def mutate(name, file_name, edits, folder):
    lines = (RTL / file_name).read_text().splitlines(keepends=True)
    for line_number, expression, mutation in edits:
        line = lines[line_number - 1]
        if line.count(expression) != 1:
            raise RuntimeError("%s: %s:%d does not hold '%s' exactly once" % (
                name, file_name, line_number, expression))
        lines[line_number - 1] = line.replace(expression, mutation)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / file_name).write_text("".join(lines))
    for line_number, _, _ in edits:
        say("%s: rtl/%s:%d now reads: %s" % (name, file_name, line_number, lines[line_number - 1].strip()))
    return folder / file_name


def copy_script(scope, design, sources):
    if scope in MODELS:
        return model_copy_script(scope, design, sources)
    files = " ".join(str(path) for path in sources)
    lines = [
        "read_slang --top %s --blackboxed-module mult_pipe --blackboxed-module sram_2p_256x32 %s" % (scope, files),
        "hierarchy -top %s" % scope,
        "proc",
        "flatten",
        "opt_clean",
        "",
        "# Drop the queue bound checks, they are simulation messages",
        "chformal -remove",
        "",
        "# Read an out-of-range queue slot as zero, the same in both copies",
        "setundef -zero",
        "",
        "# Clock each gated register from clk with the gate's request as its enable",
        "formalff -declockgate",
        "",
        "# Give each multiplier its gate's request in place of the gated clock, so",
        "# that its clock pin is compared as the cycles in which its registers load",
    ]
    for mac in SCOPES[scope]:
        for multiplier in MULTIPLIERS:
            lines.append("connect -port %s.%s clk %s.u_mac_gate.open_request" % (mac, multiplier, mac))
    lines += [
        "opt_clean",
        "",
        "# Stop on a gate or a register left off clk",
        "select -assert-none t:$dlatch",
        "select -assert-none t:$*ff* w:clk %co:+[CLK] %d",
        "",
        "# Cut out the SRAM wrappers and the multipliers. This is sound only because",
        "# the miter asserts their input pins equal in every cycle and feeds both",
        "# copies the same output values.",
        "expose -evert t:mult_pipe t:sram_2p_256x32",
        "opt_clean",
        "select -assert-none t:mult_pipe t:sram_2p_256x32",
        "rename %s %s" % (scope, design),
        "design -stash %s" % design,
        "",
    ]
    return lines


def model_copy_script(scope, design, sources):
    files = " ".join(str(path) for path in sources)
    return [
        "# Read the model with the Verilog frontend, which knows $anyseq. Slang",
        "# reads an undriven variable as x, which setundef -zero would then tie",
        "# to zero in both copies.",
        "read_verilog -formal -sv %s" % (HERE / MODELS[scope]),
        "read_slang --top %s --blackboxed-module sram_1p_256x16 %s" % (scope, files),
        "hierarchy -top %s" % scope,
        "proc",
        "",
        "# Name the model's registers after their outputs, so that the start pairs",
        "# them across the copies",
        "rename -wire sram_2p_256x32/t:$dff",
        "flatten",
        "opt_clean",
        "",
        "# Stop unless a free word reaches the OUTBUF read data",
        "select -assert-count 1 w:u_fmt.u_outbuf.b_dout %ci* t:$anyseq %i",
        "",
        "# Read an undefined bit as zero, the same in both copies",
        "setundef -zero",
        "",
        "# Clock each gated register from clk with the gate's request as its enable",
        "formalff -declockgate",
        "opt_clean",
        "",
        "# Stop on a gate or a register left off clk and clk_soft. The out_*",
        "# registers on clk_soft then load on every clk edge. That loses nothing,",
        "# because they only copy stage registers that must already agree.",
        "select -assert-none t:$dlatch",
        "select -assert-none t:$*ff* w:clk w:clk_soft %u %co:+[CLK] %d",
        "",
        "# Stop if the training SRAM reaches a compared output. The OUTBUF model",
        "# stays in, and its pins are not compared, because the survivor changes",
        "# its addresses.",
        "select -assert-none t:sram_1p_256x16",
        "rename %s %s" % (scope, design),
        "design -stash %s" % design,
        "",
    ]


def scope_sources(scope):
    if scope in MODELS:
        rtl = [RTL / name for name in FORMATTER_SOURCES]
        common = [SRAM / name for name in FORMATTER_MACRO]
    else:
        rtl = [RTL / name for name in SOURCES]
        common = [SRAM / name for name in MACRO]
    return rtl, common + [HERE / "clock_gate_model.sv", HERE / ("%s.sv" % scope)]


def miter_script(scope, mutant, scan_free):
    original, common = scope_sources(scope)
    changed = [mutant if path.name == mutant.name else path for path in original]
    lines = copy_script(scope, "gold", original + common)
    lines += copy_script(scope, "gate", changed + common)
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "select -list gold/o:*",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
    ]
    if not scan_free:
        lines += [
            "",
            "# Hold scan_en low. At RTL it only opens every gate, and a scan_en pulse",
            "# would copy push_first, which reads the current branch's pending",
            "# register, into every queue slot, jobs not yet popped included.",
            "delete -port w:in_scan_en",
            "connect -set in_scan_en 1'b0",
            "",
        ]
    lines += [
        "# Move every register to the global clock",
        "async2sync",
        "formalff -clk2ff",
        "opt_clean",
        "select -assert-none t:$dlatch t:$*ff* t:$ff %d",
        "stat",
        "write_rtlil miter.il",
    ]
    return "\n".join(lines) + "\n"


def add_start(text, start_low=()):
    # Give every register pair one shared arbitrary value in the first cycle.
    # The start is built into the logic rather than assumed, so that scorr can
    # merge the pairs that stay equal.
    cells = {}
    for match in re.finditer(r"^  cell \$ff (\S+)\n((?:    .*\n)*?)  end\n", text, re.M):
        width = int(re.search(r"parameter \\WIDTH (\d+)", match.group(2)).group(1))
        cells[match.group(1)] = (width, match.start(2), match.end(2))

    # Pair the RTL's registers and the model's, which keep public names
    pairs = []
    for name in cells:
        for prefix in ["$flatten\\gold.", "\\gold."]:
            if name.startswith(prefix):
                other = name.replace(prefix, prefix.replace("gold", "gate"), 1)
                if other not in cells:
                    raise RuntimeError("register %s has no partner in the mutated copy" % name)
                pairs.append((name, other))
    if len(pairs) * 2 != len(cells):
        raise RuntimeError("%d registers, %d pairs" % (len(cells), len(pairs)))
    low = []
    for path in start_low:
        found = [name for name in ["$flatten\\gold.$driver$%s" % path, "\\gold.%s$dff" % path] if name in cells]
        if len(found) != 1:
            raise RuntimeError("no register %s to start low" % path)
        low += found

    edits = []
    wires = ["  wire $start"]
    added = ["  cell $initstate $start_cell", "    connect \\Y $start", "  end"]
    for index, pair in enumerate(sorted(pairs)):
        width = cells[pair[0]][0]
        value = "$start_value_%d" % index
        if pair[0] in low:
            value = "%d'%s" % (width, "0" * width)
        else:
            wires.append("  wire width %d %s" % (width, value))
            added += ["  cell $anyconst $start_value_cell_%d" % index,
                      "    parameter \\WIDTH %d" % width,
                      "    connect \\Y %s" % value,
                      "  end"]
        for side, name in zip(["gold", "gate"], pair):
            width, start, end = cells[name]
            body = text[start:end]
            q = re.search(r"^    connect \\Q (.*)$", body, re.M)
            register = "$start_%s_%d" % (side, index)
            edits.append((start + q.start(1), start + q.end(1), register))
            wires.append("  wire width %d %s" % (width, register))
            added += ["  cell $mux $start_mux_%s_%d" % (side, index),
                      "    parameter \\WIDTH %d" % width,
                      "    connect \\A %s" % register,
                      "    connect \\B %s" % value,
                      "    connect \\S $start",
                      "    connect \\Y %s" % q.group(1),
                      "  end"]

    # Move each register output behind its mux
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    tail = text.rfind("\nend")
    text = text[:tail + 1] + "\n".join(added) + "\n" + text[tail + 1:]

    # Declare the new wires ahead of every cell, as RTLIL requires
    head = re.search(r"^module \\miter\n", text, re.M).end()
    text = text[:head] + "\n".join(wires) + "\n" + text[head:]
    return text, len(pairs), sum(cells[pair[0]][0] for pair in pairs)


def prove(name, folder, limit):
    # Merge the register pairs that stay equal (scorr) ahead of pdr, which
    # takes survivor 5 from about 990 s to about 350 s
    (folder / "proof.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        "timeout %d" % limit,
        "",
        "[engines]",
        "abc scorr; pdr",
        "",
        "[script]",
        "read_rtlil miter_start.il",
        "hierarchy -top miter",
        "",
        "[files]",
        "miter_start.il",
        "",
    ]))
    say("%s: proving with abc scorr and pdr, limit %d s" % (name, limit))

    # Stop sby and its engine together if its own timeout does not
    process = subprocess.Popen(["sby", "-f", "-d", "sby", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=limit + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        log, _ = process.communicate()
        say("%s: sby did not stop at its limit and was killed" % name)
    (folder / "sby.log").write_text(log)

    done = re.search(r"DONE \((\w+), rc=\d+\)", log)
    status = done.group(1) if done else "no status"
    verdict = {"PASS": "PROVED", "FAIL": "FAILED"}.get(status, "UNDECIDED")
    step = re.search(r"failed assertion .* step (\d+)", log)
    if verdict == "FAILED" and step:
        say("%s: compared ports differ in step %s, trace in %s" % (
            name, step.group(1), folder / "sby" / "engine_0" / "trace.vcd"))
    if verdict == "UNDECIDED":
        say("%s: sby ended with %s, see %s" % (name, status, folder / "sby.log"))
    return verdict


def run_check(check, out, limit, scan_free):
    name, scope, file_name, edits, expected = check
    folder = out / slug(name)
    folder.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # Build the miter
    try:
        mutant = mutate(name, file_name, edits, folder / "mutant")
    except RuntimeError as error:
        say(str(error))
        return name, "UNDECIDED", time.time() - began, expected
    (folder / "miter.ys").write_text(miter_script(scope, mutant, scan_free))
    say("%s: building the miter of %s" % (name, scope))
    result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (folder / "miter.il").is_file():
        say("%s: yosys failed, see %s" % (name, folder / "yosys.log"))
        return name, "UNDECIDED", time.time() - began, expected
    compared = len(re.findall(r"^gold/", (folder / "yosys.log").read_text(), re.M))
    try:
        text, pairs, bits = add_start((folder / "miter.il").read_text(), START_LOW.get(scope, []))
    except RuntimeError as error:
        say("%s: %s" % (name, error))
        return name, "UNDECIDED", time.time() - began, expected
    (folder / "miter_start.il").write_text(text)
    say("%s: %d compared ports, %d register pairs (%d bits) start equal" % (name, compared, pairs, bits))
    if scope in START_LOW:
        say("%s: %s start low" % (name, ", ".join(START_LOW[scope])))

    # Prove
    verdict = prove(name, folder, limit)
    return name, verdict, time.time() - began, expected


def main():
    parser = argparse.ArgumentParser(description="Prove the mutant survivors equivalent to the RTL")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "survivors"))
    parser.add_argument("--limit", type=int, default=1800, help="seconds per proof")
    parser.add_argument("--jobs", type=int, default=4, choices=[1, 2, 3, 4])
    parser.add_argument("--scan-free", action="store_true", help="leave scan_en free instead of holding it low")
    parser.add_argument("--only", nargs="+", help="names of checks, for example 'survivor 32'")
    options = parser.parse_args()

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    checks = [check for check in CHECKS if not options.only or check[0] in options.only]
    say("survivors: %d checks, %d at a time, limit %d s each, output in %s" % (
        len(checks), options.jobs, options.limit, out))
    say("survivors: every register pair starts equal and arbitrary, every input is free%s" % (
        "" if options.scan_free else " but scan_en, which is held low"))

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda check: run_check(check, out, options.limit, options.scan_free), checks))

    failures = 0
    for name, verdict, elapsed, expected in results:
        note = ""
        if verdict != expected:
            failures += 1
            note = "  (expected %s)" % expected
        elif expected == "FAILED":
            note = "  (trial, counterexample expected)"
        say("%-14s %-9s %6.0f s%s" % (name, verdict, elapsed, note))

    say("%s survivors" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
