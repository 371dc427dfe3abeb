#!/usr/bin/env python3
# Unit tests of the logic around the datapath

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "infra" / "unit"
TESTS = ROOT / "tests" / "unit" / "infra"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

CELLS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# The single-port TRAIN macro, only for benches that hold the slicer
TRAIN_CELLS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

WRAPPERS = ["clock_gate", "clock_mux", "clock_buf", "clock_inv", "sync_2ff", "reset_sync", "sram_2p_256x32"]

BENCHES = {
    "fifo": ["sample_fifo"],
    "sequencer": ["clock_reset", "adc_capture", "sample_fifo", "frame_sequencer", "soft_formatter"],
    "formatter": ["clock_reset", "soft_formatter"],
    "spi": ["spi_slave", "config_regs"],
    "regs": ["spi_slave", "config_regs", "frame_sequencer", "pam_slicer", "sram_1p_256x16"],
    "resets": ["clock_reset", "adc_capture", "sample_fifo", "frame_sequencer", "spi_slave", "config_regs"],
}

# Each run is a bench and its plusargs. The adc_clk offsets cover all four
# clock phases, and the jittered runs put adc_clk edges on either side of a clk edge.
RUNS = [
    ("fifo", "+adc_offset_ps=300"),
    ("fifo", "+adc_offset_ps=2100"),
    ("fifo", "+adc_offset_ps=4000"),
    ("fifo", "+adc_offset_ps=5900"),
    ("fifo", "+adc_offset_ps=7200"),
    ("sequencer", "+adc_offset_ps=1900"),
    ("sequencer", "+adc_offset_ps=9700"),
    ("sequencer", "+adc_offset_ps=17200"),
    ("sequencer", "+adc_offset_ps=24600"),
    ("sequencer", "+adc_offset_ps=0 +jitter_ps=200 +seed=5"),
    ("sequencer", "+adc_offset_ps=7500 +jitter_ps=200 +seed=9"),
    ("sequencer", "+adc_offset_ps=15000 +jitter_ps=200 +seed=3"),
    ("sequencer", "+adc_offset_ps=22500 +jitter_ps=200 +seed=7"),
    ("formatter", "+slot=0"),
    ("formatter", "+slot=1"),
    ("formatter", "+slot=2"),
    ("formatter", "+slot=3"),
    ("spi", ""),
    ("regs", ""),
    # Reset sweeps over each crossing, with adc_clk edges before, after and on a clk edge
    ("resets", "+sweep=fifo_pin +adc_offset_ps=1900 +seed=1"),
    ("resets", "+sweep=fifo_dp +adc_offset_ps=5300 +seed=2"),
    ("resets", "+sweep=fifo_cap +adc_offset_ps=3800 +seed=3"),
    ("resets", "+sweep=fifo_both +adc_offset_ps=3700 +seed=4"),
    ("resets", "+sweep=fifo_dp_short +adc_offset_ps=1900 +seed=5"),
    ("resets", "+sweep=fifo_cap_short +adc_offset_ps=5300 +seed=6"),
    ("resets", "+sweep=fifo_cap_short +adc_offset_ps=3750 +seed=6"),
    ("resets", "+sweep=fifo_cap_short +adc_offset_ps=3750 +seed=6 +cap_clocks=16"),
    ("resets", "+sweep=fifo_both_short +adc_offset_ps=3800 +seed=7"),
    ("resets", "+sweep=capsync_pin +adc_offset_ps=3700 +seed=8"),
    ("resets", "+sweep=capsync_dp +adc_offset_ps=1900 +seed=9"),
    ("resets", "+sweep=spi_pin +seed=10"),
    ("resets", "+sweep=spi_cs +seed=11"),
    ("resets", "+sweep=spi_pin_cs +seed=12"),
    ("resets", "+sweep=spi_dp +seed=13"),
]

# Runs that fail on the design as it stands, each with its reason. They still
# run, a failure is printed as a listed miss, and a pass fails the script so
# that the entry is taken out.
LISTED_MISSES = {
    ("resets", "+sweep=fifo_cap_short +adc_offset_ps=3750 +seed=6"):
        "a CAP_RESET of 12 clocks, shorter than the specified 2,450 ns, with adc_clk edges on clk "
        "edges, lets the write side restart while the read side is still discarding round the ring, so it "
        "reads the FIFO as full and refuses a sample inside the sweep",
}

# Faults that the benches must catch: module, text, replacement, bench, plusargs
MUTANTS = [
    ("read phase chosen again at every restart", "frame_sequencer",
     "    end else if (!phase_chosen && wr_step) begin",
     "    end else if (dp_rst) begin\n      phase_chosen <= 1'b0;\n    end else if (!phase_chosen && wr_step) begin",
     "sequencer", "+adc_offset_ps=1900"),
    ("binary write pointer", "sample_fifo",
     "      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);",
     "      wr_gray <= wr_bin_next;",
     "fifo", "+adc_offset_ps=2100"),
    ("dropped flag never set", "sample_fifo",
     "      dropped <= 1'b1;",
     "      dropped <= 1'b0;",
     "fifo", "+adc_offset_ps=2100"),
    ("no discard while flushing", "sample_fifo",
     "  assign rd_step = flush ? !empty : rd_en;",
     "  assign rd_step = rd_en;",
     "fifo", "+adc_offset_ps=2100"),
    ("soft outputs on the rising edge of clk_div2", "clock_reset",
     "    .clk_func    (clk_div2_n),",
     "    .clk_func    (clk_div2),",
     "formatter", "+slot=0"),
    ("values sent before symbol 0", "soft_formatter",
     "  assign show = ready && (open || read_word[8]);",
     "  assign show = ready;",
     "formatter", "+slot=1"),
    ("write committed at the 23rd bit", "spi_slave",
     "    end else if (!read_cmd && count == 6'd23) begin\n      req_toggle",
     "    end else if (!read_cmd && count == 6'd22) begin\n      req_toggle",
     "spi", ""),
    ("no dummy byte", "spi_slave",
     "    end else if (read_cmd && count == 6'd15) begin",
     "    end else if (read_cmd && count == 6'd7) begin",
     "spi", ""),
    ("clear of STATUS beats a new event", "config_regs",
     "      sticky <= (sticky & ~req_data[2:0]) | {ev_adc_ovr, ev_underflow, ev_overflow};",
     "      sticky <= sticky & ~req_data[2:0];",
     "spi", ""),
    ("response toggle kept through rst_n", "config_regs",
     "      req_seen   <= 1'b0;\n      rsp_toggle <= 1'b0;\n",
     "      req_seen   <= 1'b0;\n",
     "resets", "+sweep=spi_pin +seed=10"),
    ("request toggle kept through rst_n", "spi_slave",
     "    if (!rst_n) begin\n      req_toggle <= 1'b0;\n    end else if",
     "    if (!rst_n) begin\n    end else if",
     "resets", "+sweep=spi_pin_cs +seed=12"),
    ("write pointer kept through CAP_RESET", "sample_fifo",
     "    end else if (cap_clear) begin\n      wr_bin  <= 4'd0;\n      wr_gray <= 4'd0;\n      dropped <= 1'b0;\n",
     "    end else if (1'b0) begin\n",
     "resets", "+sweep=fifo_cap_short +adc_offset_ps=5300 +seed=6"),
    ("capture stage kept through CAP_RESET", "adc_capture",
     "    end else if (cap_clear) begin\n      sample     <= 12'd0;\n      sample_ovr <= 1'b0;\n",
     "    end else if (1'b0) begin\n",
     "resets", "+sweep=fifo_cap_short +adc_offset_ps=5300 +seed=6"),
    ("CAP_RESET without a datapath restart", "frame_sequencer",
     "  assign restart = ctrl_dp_reset || ctrl_cap_reset;",
     "  assign restart = ctrl_dp_reset;",
     "resets", "+sweep=fifo_cap +adc_offset_ps=3800 +seed=3"),
    ("TRAIN_ADDR stops at 0xFF", "config_regs",
     "        train_addr <= train_addr + 8'd1;",
     "        train_addr <= train_addr + {7'd0, train_addr != 8'hff};",
     "spi", ""),
    ("host TRAIN write in a slicer read clock", "pam_slicer",
     "  assign train_write = train_wr_req && !train_read && !ram_write && !train_wr_ack;",
     "  assign train_write = train_wr_req && !ram_write && !train_wr_ack;",
     "regs", ""),
    ("register clock opened by reads", "config_regs",
     "  assign cfg_enable = write_act || !rst_clk_n;",
     "  assign cfg_enable = act || !rst_clk_n;",
     "regs", ""),
    ("datapath released while both reset bits are set", "frame_sequencer",
     "  assign restart = ctrl_dp_reset || ctrl_cap_reset;",
     "  assign restart = ctrl_dp_reset ^ ctrl_cap_reset;",
     "regs", ""),
]


def sources(bench, replaced=None):
    files = [TESTS / f"tb_{bench}.sv"]
    for name in WRAPPERS + BENCHES[bench]:
        if replaced and name in replaced:
            files.append(replaced[name])
        else:
            files.append(ROOT / "rtl" / f"{name}.sv")
    if "sram_1p_256x16" in BENCHES[bench]:
        files += TRAIN_CELLS
    return files + CELLS


def compile_bench(bench, target, replaced=None):
    cmd = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(target)]
    cmd += [str(f) for f in sources(bench, replaced)]
    result = subprocess.run(cmd, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        print(result.stderr)
        return False
    return True


def run_bench(bench, image, plusargs, log):
    cmd = ["vvp", "-n", str(image)] + plusargs.split()
    try:
        result = subprocess.run(cmd, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out\n"
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.startswith(f"tb_{bench} ")]
    return output, bool(lines) and lines[-1].endswith("PASS")


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    failed = []
    listed = []

    # Build each bench once
    for bench in BENCHES:
        print(f"compile tb_{bench}", flush=True)
        if not compile_bench(bench, BUILD / f"{bench}.vvp"):
            failed.append(f"compile tb_{bench}")

    # Run every bench at each of its settings
    for number, (bench, plusargs) in enumerate(RUNS):
        if f"compile tb_{bench}" in failed:
            continue
        output, passed = run_bench(bench, BUILD / f"{bench}.vvp", plusargs, BUILD / f"run{number}.log")
        for line in output.splitlines():
            if line.startswith(("  start 1:", "  summary:")) or "clocks after its soft_valid" in line:
                print(f"    {line.strip()}")
        reason = LISTED_MISSES.get((bench, plusargs))
        if reason is None:
            print(f"{'pass' if passed else 'FAIL'}  tb_{bench} {plusargs}", flush=True)
            if not passed:
                failed.append(f"tb_{bench} {plusargs}")
        elif passed:
            print(f"FAIL  tb_{bench} {plusargs} passes, so take it off the listed misses", flush=True)
            failed.append(f"tb_{bench} {plusargs} listed but passing")
        else:
            print(f"miss  tb_{bench} {plusargs} (listed: {reason})", flush=True)
            listed.append(f"tb_{bench} {plusargs}")

    # Check that the benches catch known faults
    for number, (title, module, text, replacement, bench, plusargs) in enumerate(MUTANTS):
        folder = BUILD / f"mutant{number}"
        folder.mkdir(exist_ok=True)
        original = (ROOT / "rtl" / f"{module}.sv").read_text()
        if original.count(text) != 1:
            print(f"FAIL  mutant '{title}' does not apply to {module}.sv")
            failed.append(f"mutant {title}")
            continue
        (folder / f"{module}.sv").write_text(original.replace(text, replacement))
        image = folder / f"{bench}.vvp"
        if not compile_bench(bench, image, {module: folder / f"{module}.sv"}):
            failed.append(f"mutant {title} compile")
            continue
        output, passed = run_bench(bench, image, plusargs, folder / "run.log")
        caught = not passed and "FAIL" in output
        print(f"{'pass' if caught else 'FAIL'}  mutant '{title}' {'caught' if caught else 'missed'} by tb_{bench}", flush=True)
        if not caught:
            failed.append(f"mutant {title}")

    print(f"{len(RUNS)} runs, {len(MUTANTS)} mutants, {len(failed)} failed, {len(listed)} listed misses")
    for item in listed:
        print(f"  listed miss: {item}")
    for item in failed:
        print(f"  failed: {item}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
