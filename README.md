# Gaura-WPMR

Gaura-WPMR is the receive baseband of an industrial power-line modem. It takes
12-bit samples from the analog front end at 33.33 MS/s, splits the band into
32 real subchannels with a five-level wavelet-packet tree of two-band
perfect-reconstruction filters, equalizes each subchannel with a fractionally
spaced LMS equalizer that also cancels leakage from its neighbours, slices PAM
symbols (2 to 16 levels, trained from a stored sequence and then
decision-directed), and sends 8-bit soft values with valid and
start-of-symbol to the host MAC. An SPI slave holds the configuration. The
chip is one flat core of standard cells and eight SRAM macros in a 64-pad ring
with seal ring and fill on IHP SG13G2, clocked at 133.33 MHz.

![Routed chip](runs/final.png)

The picture is the finished layout of run r08: SRAM rows along the north and
south core edges with their pins facing the logic, OUTBUF upright at the east
end, the ADC pads on the west and the soft outputs on the east.

## Status

Release 1.0 is not signed off. The layout of run r08, rebuilt from a clean
checkout, misses three items of the whole sign-off run, and two of them come
from the new clock branch of the clk/2 divider. Every other check of the sign-off command passed on it, and
the project's own checks passed: floorplan, scan shift, four-state,
clocks, TopMetal2 spacing and current density. The run ended in
SIGNOFF FAIL (26 passed; failed: drc, clocks; open: slack). Its three items:

- DRC: one TM1Fil.b marker (TopMetal1 fill closer than 3.00 um to another
  fill shape) at (2906.48, 819.57) um, 10 um inside the core's east edge.
  The metal fill placed it, and its cause is not yet found; signoff/pending
  lists it.
- Hold at the fast corner in func: -0.013 ns from the soft-output register
  out_data[6] into the scan input of stage_sos. The ECO stage now puts a
  delay cell on each clk register pin that a soft-output register drives. On
  the same layout rebuilt in a second folder with that step, sign-off's slack
  check read hold +0.0078 ns and setup +0.453 ns (run r08, second clone).
- Port skew in scan_shift at the slow corner: 1.489 ns against 1.2 ns. In
  scan shift the divider flop drives the out_clk port, so it counts as a
  port register, and its branch clocks it at 1.181 ns against a mean of
  2.67 ns. The clock stage at commit 70e236e adds buffers ahead of the
  divider's clock pin until it lies 1.1 ns before the mean flop arrival. In
  the second clone, rebuilt with it, the clock stage put the divider at
  1.914 ns and the clk_div2 registers at 3.243 to 3.256 ns on its own
  estimates. That build was still routing when this README was written, so
  no sign-off check has judged it, and signoff/pending lists the item.

r06 (commit a6cd0d5) remains the last layout that passed the whole sign-off.
It was built before the divider's branch, with the clk_div2 registers at
4.40 ns against the 3.5 ns insertion target, which the clock check now
judges and fails there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 clocks a sample, 128 a symbol | 4.0, 128.0 | bench workload, r08 |
| Latency | constant, at most 184 + 4 D clocks (1,114 at D = 232.5) | 350.73 clocks, spread 0; the same after DP_RESET and CAP_RESET, one clock less after rst_n | bench and latency report, r08 |
| Size | about 31,000 cells | 56,052 cells from Yosys (62,000 planned, bar 93,000) | r08 |
| Core utilization at start | 52% | 52.1% (55.6% once the scan flops are in) | r08 |
| Setup, slow corner, every mode | 0 ns | +0.425 ns (func and scan_capture), +29.49 ns (scan_shift) | r08 |
| Hold, every corner and mode | 0 ns | **-0.013 ns** (func, fast); +0.006 ns elsewhere; +0.0078 ns with the ECO's delay cells | r08 |
| Soft outputs against out_clk | 6.0 / -1.0 ns at 10 pF | setup +0.642 ns, hold +5.568 ns (slow) | r08 |
| Core skew across flops and SRAM pins | 0.6 ns | 0.446 ns slow, 0.210 ns fast, with the divider flop left out as the source of clk_div2 (design review S6); clk_div2 registers 0.251 ns against the clk registers that launch into them | r08 |
| Port skew (sign-off's bar) | 1.2 ns | **1.489 ns** (scan_shift, slow, the divider) | r08 |
| Insertion delay from the pad | 3.5 ns | 2.929 ns slow, 1.298 ns fast; clk_div2 registers 2.662 ns (r06: 4.403 ns); out_clk at its pad input 3.048 ns | r08 |
| Hold buffers | under 8% of cell area | 0.68% (455 cells) | r08 |
| Static IR drop | 3% per rail | 0.35% VDD, 0.27% VSS (at 81.1 mW) | r08 |
| Power | none given | 94.3 mW, estimate (workload, typical corner, activity without cell delays) | r08 |
| Current density | technology LEF limits | worst 94.2% of the limit (VSS on Metal2); TopMetal2 spacing 0 errors | r08 |
| DRC, LVS | clean | DRC **1 marker** (TM1Fil.b; 860 Pad.fR markers where bond pads meet the kit's pad cells are not counted); LVS 25 of 25 items pass | r08 |
| Coverage, mutants | 90% lines and branches; 85% / 70% | pass (3 of 3 coverage items); mutants pass with four survivors, listed below | r08 |

Run r08 is `make signoff RECORD=1 THREADS=8` in a fresh clone of commit
cd6bb51 that stands beside a copy of the locked limits, so that the lock
check applies, with its layout built by `make final THREADS=7` in the same
clone. The figures of the sign-off run are in runs/signoff.csv. The clock,
current and TopMetal2 figures are the project's own scripts on sign-off's
parasitics and currents. runs/runs.rst lists every run, and
runs/r08_release.rst gives the details.

## Release 1.0

Release 1.0 is meant to contain the RTL at TAPS = 8, the testbench and model,
the constraints of the three modes, the flow that rebuilds the chip from a
clean checkout, the sign-off configuration, the hand-off views that
`make handoff` builds, the pad list, the clock and latency reports and the
integration notes. `make release` runs the whole sign-off with the release
bars after the rebuild, and the project's own checks.

It is not signed off. The release run was not made, because the sign-off run
of r08 left the three items above, and `--release` fails on any open item. What
was run on r08: the rebuild from a clean checkout, the whole sign-off run
with `--record`, the scan shift, four-state, floorplan, clock and layout
checks, and the stricter antenna deck by hand. What was not run: a whole
sign-off of a layout built with the clock stage of commit 70e236e and the
ECO stage of commit c20df73 together, and `make handoff` on such a layout.
`make handoff` was run on the r08 layout, and `make handoff-check` read the
views back and passed: OpenSTA on the physical netlist with the shipped SDC
and SPEF gave sign-off's worst setup and hold slack in all nine mode and
corner pairs to within 1 fs, and the LEF's size and pins equal the GDS's.

## RTL freeze

The RTL is frozen at commit 9546c21. Since then one change was made to
rtl/: filter_tree.sv stops elaboration unless TAPS is 6, 7 or 8, which adds
no logic (the synthesized netlist is unchanged).

| Item | Value |
|---|---|
| TAPS | 8 (6 to 8 build; see below) |
| Synthesized cells | 56,052 without ABC buffers, the same in every folder (r08) |
| Synthesized area | 2.43 mm2 with pads and macros; about 0.81 mm2 of standard cells |
| Core | 2525.76 x 1145.34 um at (390.24, 427.14), 2.893 mm2, frozen |
| Die | 3306 x 2000 um, 6.612 mm2, frozen |

The cell count is 80% over the requirement's estimate of about 31,000 and
within the specification's limit. runs/r01_synthesis.rst gives the causes
(mostly registers: 7,029 flops against an estimated 3,000) and why TAPS stays
at 8.

## What is closed and what is open

Closed:
- Specification, interface description, integration notes and pad list
  (doc/), with the design review table, whose cases S6 to S11 cover the
  change of the clock structure after the freeze.
- Bit-exact Python model, coefficient generator and test vectors, with the
  model's own tests (`make model-test`, `make check-vectors`).
- RTL of all units at full size, with unit testbenches (`make unit`).
  Elaboration stops unless TAPS is 6, 7 or 8, the values whose level
  schedules fit 8 clocks a word.
- Chip testbench: ten runs, all passing on the RTL and in gate-level
  simulation; DP_RESET and CAP_RESET are held for exactly their minimum of
  2,450 ns, alone, together and with rst_n, in mid-traffic.
- Repeatable builds: two clean clones in different folders gave the same
  synthesized netlist and byte-identical routed and final databases
  (run r08).
- The outline is frozen and the floorplan check holds the placed design to
  it.
- SRAM pins stay inside their Liberty limits by placement: on the routed
  r08 layout the worst input slew is 87% of its limit and the worst output
  load 19%.
- The clk_div2 registers meet the insertion target (2.643 to 2.662 ns at the slow corner in r08, against 4.40 ns in r06).
- Hand-off views and their integrator reading (`make handoff`,
  `make handoff-check`), the clock report and the latency report.

Open (signoff/pending lists the sign-off items with their figures):
- Port skew of the divider in scan_shift, 1.489 ns against 1.2 ns, as above.
- One TM1Fil.b DRC marker in the metal fill, as above.
- No whole sign-off run has judged a layout with the ECO's delay cells and
  the divider's buffers together, so the release run is not made.

Weaknesses found and not yet answered:
- The window for the divider's clock is narrow. Its registers sit 1.34 ns
  behind it, so it must switch after about 1.5 ns for the port skew and
  before about 2.1 ns for the 3.5 ns insertion target of the clk_div2
  registers.
- The divider's clock pin is left out of the core skew, as the source of
  clk_div2, while its registers are judged. Counted as a flop it would give
  a core skew of about 1.64 ns (design review S6).
- The ECO stage reroutes every signal net when it acts (2,624 to 2,708 s in
  r08). An incremental reroute in the ECO session started from 422,510
  router markers; in a fresh session, without the extraction that the ECO
  session runs first, the same kind of reroute started from 1,258 and had
  390 after one pass. Extracting in a separate session is the likely cure
  and is not built.
- The Liberty timing models carry no arcs for the soft outputs, because
  their clock is generated inside the chip. Time them flat with the netlist,
  SDC and SPEF.
- Four mutants of the sign-off draw survive. Three change nothing at the
  ports, by the reasoning below, and no bench run can catch them; no proof
  was run. The fourth acts only while scan_en is high.

  | Mutant | Change | Why no run catches it |
  |---|---|---|
  | 5 | pending_hi of level 3 also loads on odd samples | level 2 sends each level-3 input an even sample before its odd partner from the first sample after every dp_rst; the push on the odd sample reads the register as it was before that edge, which is the even sample, and the next even sample reloads it before the next push; nothing else reads it |
  | 15 | bit 0 of the formatter's symbol count stuck at 0 | OUTBUF is written on port A and read on port B one clock later at the same address, which changes at most once every four clocks, so every read returns the word written the clock before whatever the address |
  | 22 | scan_en stuck at 0 at the level 2 line gate | the specification gives no effect at the ports while scan_en is high other than the scan chains, which the RTL lacks; the scan shift simulation through every chain checks the gate's scan_en pin on the layout's netlist |
  | 108 | read_slot of level 4 set to 4 instead of 0 by dp_rst | it changes only the order of the first job's reads after each dp_rst, and every dp_rst is followed by the sweep, which zeroes all L4 words first; job_end reloads read_slot |

- The kit's TM2.bR deck misses two wide TopMetal2 lines side by side; the
  project's own spacing check covers the rule.
- The RTL builds TAPS 6 to 8 only, while the requirement accepts 6 to 12;
  the model takes 6 to 12.
- The kit's antenna deck counts a diode that only a higher metal joins. A
  copy of it that does not count such diodes was run by hand on the r08 GDS
  (25 minutes, not part of `make signoff`). It marked two nets, each with two
  gates inside OUTBUF's outline, at (2840, 1093.5) and (2844.5, 854.1) um,
  at cumulative ratios of 213.7 and 204.9 against the rule's 200 (Ant.b,
  from Metal4 up). On r06 it had marked one net at 210. The kit's own deck,
  which sign-off runs, passes them.

## Hand-off

`make handoff` writes the views for chip integration into build/handoff/ from
the signed-off database and sign-off's own extraction, and
`make handoff-check` reads them back as an integrator would. Run both after
`make signoff`, in the same checkout. The views are built, never committed.

| View | File | Corner or mode |
|---|---|---|
| Layout with seal ring and fill, top cell gaura_wpmr | gaura_wpmr.gds | every corner and mode |
| Abstract | gaura_wpmr.lef | every corner and mode |
| Timing model | gaura_wpmr_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib | one corner a file, mode func |
| Netlist | gaura_wpmr.v (without physical-only cells), gaura_wpmr_physical.v | every corner and mode |
| Parasitics | gaura_wpmr_CORNER.spef | slow, typical, fast |
| Constraints | gaura_wpmr_func.sdc, _scan_shift.sdc, _scan_capture.sdc | one mode a file |
| Manifest | manifest.txt | lists every file with its corner or mode and size |

The committed documents for integration are doc/integration.rst (board and
host), doc/pad_list.rst (all 64 pads, written by `make pad-list`),
runs/reports/clock_report.rst (`make clock-report`) and
runs/reports/latency_report.rst (`make latency-report`).

## Using the repository

Tools: the `signoff` command (the project's sign-off; required), OpenROAD,
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with numpy, the IHP SG13G2 kit in `$PDK_ROOT` and the ORFS platform files in
`$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the model tests, the vector check, the unit tests, the four-state
simulation, signoff's lock, design, bench, coverage and mutants checks, the
flow through placement, `signoff --early` on the placed database and the
floorplan check.

`make signoff` rebuilds everything from synthesis to the GDS, runs the scan
and four-state checks, the whole sign-off run, and then the clock and layout
checks on its parasitics and currents. `make release` does the same with
sign-off's release bars, under which any open item fails, and
`make signoff RECORD=1` writes the run's figures to runs/signoff.csv. Set
`THREADS` to pin the thread count (default 4); a build repeats exactly only at
one thread count. Stages rerun when the content of their inputs changes.
`build/` holds all results and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | chip testbench |
| model/ | bit-exact model, coefficient and vector generators |
| tests/ | test cases, unit testbenches, model tests, own checks, latency probe |
| constraints/ | SDC by mode, and the flow's own variant |
| flow/ | synthesis and the OpenROAD flow, stage by stage, and the hand-off views |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, pad list, design review |
| runs/ | run table, run records, layout pictures, and the clock and latency reports |
