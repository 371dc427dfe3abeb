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

The picture is the finished layout of run r06: SRAM rows along the north and
south core edges with their pins facing the logic, OUTBUF upright at the east
end, the ADC pads on the west and the soft outputs on the east.

## Status

The layout of run r06 is signed off. `make signoff THREADS=8` rebuilt it
from a clean checkout of commit a6cd0d5, and the whole sign-off run on it in
this working tree, with the locked limits compared and `--record`, ended in
SIGNOFF PASS (29 checks passed, none open). The project's own checks passed
on the same layout. In the clean clone itself the run ended in SIGNOFF OPEN,
only because signoff/pending still listed the missing record, which that run
then wrote. A layout built in another folder is not yet certain to pass (see
the weaknesses below). The ECO stage at this commit also buffers SRAM pins
left over a Liberty limit (run r07), a step that r06 was built without.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 clocks a sample, 128 a symbol | 4.0, 128.0 | bench workload, r06 |
| Latency | constant, at most 184 + 4 D clocks (1,114 at D = 232.5) | 350.7 clocks, spread 0 | bench workload, r06 |
| Size | about 31,000 cells | 56,037 cells from Yosys; sign-off counts 55,962 without buffers and ties (62,000 planned, bar 93,000) | r06 |
| Core utilization at start | 52% | 51.8% | r02 |
| Setup, slow corner, every mode | 0 ns | +0.586 ns (func), +0.620 ns (scan_capture), +9.53 ns (scan_shift) | r06 |
| Hold, every corner and mode | 0 ns | +0.036 ns (fast corner) | r06 |
| Soft outputs against out_clk | 6.0 / -1.0 ns at 10 pF | met in sign-off's slack check | r06 |
| Core skew across flops and SRAM pins | 0.6 ns | 0.488 ns slow, 0.229 ns fast, in func and scan_capture | r06 |
| Insertion delay from the pad | 3.5 ns | 2.847 ns slow, 1.276 ns fast | r06 |
| Hold buffers | under 8% of cell area | 0.67% (448 cells) | r06 |
| Static IR drop | 3% per rail | 0.26% VDD, 0.28% VSS (at 80.9 mW) | r06 |
| Power | none given | 94.2 mW, estimate (workload, typical corner, activity without cell delays) | r06 |
| Current density | technology LEF limits | worst 93.9% of the limit (VSS on Metal2); TopMetal2 spacing 0 errors | r06 |
| DRC, LVS | clean | DRC 0 markers (863 rules and density; 860 Pad.fR markers where bond pads meet the kit's pad cells are not counted); LVS 25 of 25 items pass | r06 |
| Coverage | 90% lines and branches | 98.5% lines, 94.8% branches | r06 |
| Mutants | 85% / 70% | 90% (27 of 30), 95% (19 of 20); survivors listed below | r06 |

Run r06 is `make signoff THREADS=8` in a fresh clone of commit a6cd0d5, and a
second whole sign-off run with `--record` on the same layout in this working
tree, where the locked limits are compared too. runs/signoff.csv holds the
figures that this run wrote. The clock, current and
TopMetal2 figures are the project's own scripts on sign-off's parasitics and
currents. runs/runs.rst lists every run.

## RTL freeze

The RTL is frozen at commit 9546c21 (the last change to rtl/). After the
freeze an RTL change needs a reason from a report, a review or a failing test.

| Item | Value |
|---|---|
| TAPS | 8 |
| Synthesized cells | 56,037 without ABC buffers (r06; 56,007 to 56,068 in other builds, see below) |
| Synthesized area | 2.42 mm2 with pads and macros; about 0.80 mm2 of standard cells |
| Core | 2525.76 x 1145.34 um, 2.893 mm2 |
| Die | 3306 x 2000 um, 6.612 mm2 |

The cell count is 80% over the requirement's estimate of about 31,000 and
within the specification's limit. runs/r01_synthesis.rst gives the causes
(mostly registers: 7,029 flops against an estimated 3,000) and why TAPS stays
at 8.

## What is closed and what is open

Closed:
- Specification, interface description and integration notes (doc/), with
  the design review table, which includes the later cases S1 to S5.
- Bit-exact Python model, coefficient generator and test vectors, with the
  model's own tests (`make model-test`, `make check-vectors`).
- RTL of all units at full size, with unit testbenches (`make unit`).
- Chip testbench: ten runs, all passing on the RTL and in gate-level
  simulation; coverage and mutants pass.
- Constraints for the modes func, scan_shift and scan_capture.
- Flow from synthesis to a filled GDS with seal ring, rebuilt from a clean
  checkout by `make signoff` (run r06); scan chains stitched by placement
  (three chains of 2,343 flops).
- In r06 every check of the sign-off command that judges the design passes:
  slack, electrical, routing, parasitics, LVS, power, IR drop, DRC and
  the netlist, bench, coverage and mutant checks.
- The project's own checks: scan shift through every chain and the
  four-state simulation pass on r06. Each own check was seen to fail on a bad
  input (`make check-trials`).

Open (signoff/pending lists each with its figure):
- Nothing of the sign-off command or the project's own checks on the r06
  layout. signoff/pending has no rows.
- The weaknesses below, of which the SRAM pin slew in other builds is the
  one that can stop a rebuild from passing.

Weaknesses found and not yet answered:
- Synthesis repeats exactly only in the same checkout folder. Parsing on one
  thread made two runs in one folder give the same netlist, but a clone in
  another folder gave 56,037 cells against 56,015; the first difference is in
  Yosys's memory mapping, and its cause is not found. Each layout built from
  a fresh clone therefore differs a little.
- Two other builds of the same commit, in other folders, each missed an
  SRAM pin limit that r06 meets. This working tree (56,015 cells) gave
  0.649 ns against 0.595 ns at TRAIN's A_DIN[3] and 66.6 fF against 64 fF at
  HIST's A_DOUT[1]. A third clone (56,002 cells) gave 0.628 ns at TRAIN's
  A_DIN[6], whose hold delay cell (sg13g2_dlygate4sd3_1) stands north of
  TRAIN while the pin is on its south edge, so its 68 fF wire runs round the
  macro. The flow's own extraction after the ECO read the same 0.628 ns, but
  the ECO repaired once, on global-route estimates, and passed the layout on
  with the pin over its Liberty limit. The ECO stage now buffers each pin
  still over a Liberty limit after its reroute and routes again. On the third
  clone this left no pin over a limit, and sign-off's electrical and slack
  checks passed on the result (run r07). No whole sign-off run has judged a
  layout built with it yet, and r06 was built before it (the step would not
  have acted there).
- The ECO stage triggers on the flow's own 1.0 ns slew limit and then reroutes
  every signal net, which took about 25 minutes in r06 and once stalled at 6
  router markers (r05 record and r04).
- Four mutants of the sign-off draw survive (run r06 and CI). Three of them
  change nothing at the ports, by the reasoning below, and no bench run can
  catch them. The fourth acts only while scan_en is high, which the bench
  never drives.

  | Mutant | Change | Why no run catches it |
  |---|---|---|
  | 5 | pending_hi of level 3 also loads on odd samples | the pair is pushed on the odd sample from the value held before it, and the next even sample loads the register again |
  | 15 | bit 0 of the formatter's symbol count stuck at 0 | OUTBUF is read back at the address written one clock earlier, so the address bit never shows |
  | 22 | scan_en stuck at 0 at the level 2 line gate | it acts only in scan shift; the bench holds scan_en at 0 as the inserted-port table says |
  | 108 | read_slot of level 4 set to 4 instead of 0 by dp_rst | each dp_rst is followed by the sweep, so the first job reads zeros from any slot, and job_end reloads read_slot |

- The kit's TM2.bR deck misses two wide TopMetal2 lines side by side; the
  project's own spacing check covers the rule.
- The specification's 3.5 ns insertion target is judged on the clk tree; the
  soft-output registers behind the divider see clk_div2 about 2 ns later.
- DP_RESET and CAP_RESET cannot be shorter than an SPI write (about 2.4 us),
  so the bench tests them at that length, above the specification's minimum.
- The kit's antenna deck counts a diode that only a higher metal joins. A
  copy of it that does not count such diodes was run once by hand on the
  r06 GDS (26 minutes, not part of `make signoff`). It marked one net, with
  two gates at (2843.6, 1217.8) and (2845.2, 1217.8) um inside OUTBUF's
  outline, at a cumulative ratio of 210 against the rule's 200 (Ant.b, from
  Metal4 up). The kit's own deck, which sign-off runs, passes it.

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
checks on its parasitics and currents. In r06 it took four hours on 8 threads,
with other runs beside it: 1 h 50 min to the GDS and 2 h 5 min in the DRC step.
Set `THREADS` to pin the thread count (default 4). Stages rerun when the
content of their inputs changes. `build/` holds all results and is not
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | chip testbench |
| model/ | bit-exact model, coefficient and vector generators |
| tests/ | test cases, unit testbenches, model tests, own checks |
| constraints/ | SDC by mode, and the flow's own variant |
| flow/ | synthesis and the OpenROAD flow, stage by stage |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
