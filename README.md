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

The picture is the finished layout of release run r38: SRAM rows along the
north and south core edges with their pins facing the logic, OUTBUF upright
at the east end, the ADC pads on the west and the soft outputs on the east.

## Status

Release 1.2 is not signed off. Its release run r38 is a fresh
clone of commit c31ae3b beside a copy of the locked limits, with build/ a
link to an empty cache folder. It built every stage with `make final
THREADS=8`, and `make release THREADS=8` judged that layout after the clone
had pulled commit b8e1047, which renews runs/signoff.csv from the same
layout and changes no input of a stage. It ended in SIGNOFF FAIL on one
item, the mutant bar over all modules: 25 of 30 caught (83.3%) against 85%.
Four of the five survivors change no output while scan_en is low, which an
own proof shows for three of them, and the command's proof leaves them
undecided on this design. The fifth, mutant 2, is described as a change
that fails every run of the chip testbench when it is made by hand, yet
the command's own run of it passes (see Open). The other 29 checks passed,
the record among them, and every own check passed: floorplan (with no
listed miss), scan shift, four-state, clocks with the SRAM table,
TopMetal2 spacing, current density, the stricter antenna check (0 markers)
and the survivor proofs. The figures below are r38's. Run r39, a
second fresh clone of commit 5178381, rebuilt its databases byte for byte,
and release run r40 of commit 1b27a7e, on a newly installed machine, ended
in the same verdict with the same figures.
Release 1.1 at commit f2cd68c (run r15) remains the signed-off release. A second open
item is a listed miss of a unit bench, with a CAP_RESET below the
specified length, which no port shows (see Open).

r38 takes a fix that a clock-by-clock review of the interface's requests
that meet found (design review I1). DP_RESET, set in a clock whose phase is
odd, cleared the formatter's stage on the edge at which the soft-output
registers load, so RTL simulation dropped a value that silicon sends. The
stage now clears only in an even phase, and both send the value. The fix
resynthesizes the netlist, and the layout's margins moved with it: the core
skew is 0.567 ns against 0.497 ns in r36, and the soft outputs' setup
+0.352 ns against +0.446 ns. Release run r36 (commit 04a18ed) ended in the
same verdict on the RTL before the fix, and run r37, a second fresh clone,
rebuilt r36's databases byte for byte. r36 had moved the clock tree's far
leaves back to their registers and put antenna diodes on the gate pins near
their limit in the ECO stage, r35 had taken the leaf move alone, and r32
had lowered the core by seven rows (26.46 um) in the frozen die, so that
release 1.2's netlist starts at 52.0% of it. The earlier release runs of
release 1.2, r19, r23 and r25, with r27, r30 and r31, which rebuilt r25's
layout byte for byte, ended in the same verdict with the starting
utilization listed as a miss.

Release 1.2 gates the register banks for power: 84 clock gates in the RTL,
where release 1.1 had 5, split by the clock stage into 268 gates of at most
32 registers each, and drives the registers through buf_4 leaves where
the tree builder put buf_16 (run r22). Power at the workload fell from
94.3 mW to 37.5 mW, against the goal of 85 mW and the aim of 50 mW that
run r17 derived. While the chip streams, which is most of its time in
service, it takes 145.5 mW (run r38) against release 1.1's 172.3 mW (run
r20), a saving of 16% there.

| Target | Specification | Measured, release 1.2 | Run |
|---|---|---|---|
| Throughput | 4 clocks a sample, 128 a symbol | 4.0, 128.0 | bench workload, r38 |
| Latency | constant, at most 184 + 4 D clocks (1,114 at D = 232.5) | 350.73 clocks, spread 0; the same after DP_RESET and CAP_RESET; within one clock after rst_n in simulation, up to two on a chip; at most 350.99 over the reset runs | bench r38; latency report r38 |
| Size | about 31,000 cells | 51,146 cells by sign-off's count (62,000 planned, bar 93,000); Yosys's statistics give 51,178 with the pads and SRAMs | r38 |
| Core utilization at start | 52% | 52.0% (55.6% once the scan flops are in) | r38 |
| Setup, slow corner, every mode | 0 ns | +0.450 ns between registers (func and scan_capture); scan_shift +30.2 ns at the inputs, +9.69 ns at the outputs against the tester's timing | r38 |
| Hold, every corner and mode | 0 ns | +0.0412 ns (fast, every mode); +0.209 ns at the slow corner | r38 |
| Soft outputs against out_clk | 6.0 / -1.0 ns at 10 pF | setup +0.352 ns (slow), +0.861 ns (fast) | r38 |
| Core skew across flops and SRAM pins | 0.6 ns | 0.567 ns slow, 0.225 ns fast, with the divider flop left out as the source of clk_div2 (design review S6); clk_div2 registers 0.104 ns against the clk registers that launch into them | r38 |
| Port skew (sign-off's bar) | 1.2 ns | 1.017 ns (scan_shift, slow, the divider) | r38 |
| Insertion delay from the pad | 3.5 ns | 3.163 ns slow, 1.356 ns fast; clk_div2 registers 2.930 ns (3.040 ns in scan_capture); out_clk at its pad input 3.071 ns | r38 |
| Hold buffers | under 8% of cell area | 1.20% (765 cells) | r38 |
| Static IR drop | 3% per rail | 0.09% VDD, 0.09% VSS; 0.31% and 0.35% while streaming | r38 |
| Power | none given; goal 85 mW, aim 50 mW | 37.5 mW, estimate (workload, typical corner, activity without cell delays); 145.5 mW while streaming | r38 |
| Current density | technology LEF limits | worst 8.9% of the limit (VDD on Metal1), 34.1% while streaming (VSS on Metal5); TopMetal2 spacing 0 errors | r38 |
| DRC, LVS | clean | DRC 0 markers (591 rules); LVS 25 of 25 items pass; stricter antenna deck 0 markers (`make check-antenna`) | r38 |
| Coverage, mutants | 90% lines and branches; 85% / 70% | lines 98.5%, branches 93.8%; mutants 83.3% (25 of 30, missed) and 95% (control) | r38 |

Release 1.2 against release 1.1, all three release runs at 8 threads from
an empty build folder. r36 is release 1.2's release run before the
formatter's reset fix, and r38 gives release 1.2's figures. The release
runs in the core of the RTL freeze, r25 to r31, are in runs/r25_release.rst
to runs/r31_release.rst, release 1.2's first release run, r19, with the
tree builder's buf_16 leaves, in runs/r19_release.rst, and r23, before the
SRAM tie cells stood beside their pins, in runs/r23_release.rst.

| Figure | Release 1.1 (r15, f2cd68c) | r36 (04a18ed) | Release 1.2 (r38, b8e1047) |
|---|---|---|---|
| Core, starting utilization | 2.893 mm2, 52.1% | 2.826 mm2, 52.0% | 2.826 mm2, 52.0% |
| Power at the workload | 94.3 mW | 38.2 mW | 37.5 mW |
| Power while streaming | 172.3 mW (r20) | 147.5 mW | 145.5 mW |
| Clock network | 36.3 mW | 9.8 mW | 9.4 mW |
| Sequential cells | 38.2 mW | 9.0 mW | 9.0 mW |
| Combinational cells | 5.7 mW | 5.6 mW | 5.6 mW |
| SRAMs, pads | 1.0 mW, 13.2 mW | 1.0 mW, 12.8 mW | 1.0 mW, 12.5 mW |
| Synthesized cells (Yosys's statistics) | 56,052 | 51,327 | 51,178 |
| Cell area (standard cells) | 1.097 mm2 | 1.044 mm2 | 1.044 mm2 |
| Wire length | 2.845 m | 2.668 m | 2.666 m |
| Setup, slow: internal, soft outputs | +0.428 ns, +0.320 ns | +0.442 ns, +0.446 ns | +0.450 ns, +0.352 ns |
| Hold, fast | +0.0437 ns | +0.0313 ns | +0.0412 ns |
| Core skew, slow | 0.454 ns | 0.497 ns | 0.567 ns |
| Insertion, slow | 2.934 ns | 3.174 ns | 3.163 ns |
| clk_div2 registers, out_clk at its pad input | 3.139 ns, 3.207 ns | 3.056 ns, 3.246 ns | 2.930 ns, 3.071 ns |
| Port skew in scan_shift | 0.960 ns | 0.952 ns | 1.017 ns |
| Worst clock-pin slew (typical) | 129 ps | 120 ps | 140 ps |
| Clock gates | 5 | 84 in the RTL, 268 in the layout | the same |
| Clock buffers (buf_16, buf_8, buf_4, buf_2, delay cell) | 1,358 (1,312, 39, 1, 5, 1) | 2,308 (149, 299, 1,442, 417, 1) | 2,212 (149, 302, 1,437, 323, 1) |
| Hold cells | 460, 0.69% | 761, 1.20% | 765, 1.20% |
| Stricter antenna deck | 3 nets, 200.6 to 205.2 (r11's layout, equal to r15's) | none (`make check-antenna`) | none (`make check-antenna`) |

The clock figures are the project's clock check on sign-off's parasitics,
the clock cells are tests/power/tree_summary.py on the final databases, the
streaming power is `make streaming-power` (by hand for r15, run r20), and
the rest is sign-off's. runs/r38_release.rst, runs/r36_release.rst,
runs/r35_release.rst, runs/r32_release.rst, runs/r25_release.rst,
runs/r23_release.rst and runs/r19_release.rst give the details,
runs/r17_power_analysis.rst the power analysis before the change,
runs/r18_gated_clock_tree.rst and runs/r22_leaf_buffers.rst the trials of
the clock stage, and doc/release_notes.rst what release 1.2 contains and
what was and was not checked. runs/r27_release.rst, runs/r30_release.rst
and runs/r31_release.rst give the release runs of commits bfaf666, 8acfe2d
and 0c771cf, whose layout is r25's. Commits after b8e1047 change only
documents, records, the reports written from r38, signoff/pending, the
reasons of two crossing waivers and comments in constraints/chip.sdc and
constraints/func.sdc. Run r39 rebuilt r38's layout from commit 5178381, and
release run r40 of commit 1b27a7e gave r38's verdict and record figures
(runs/r38_release.rst).

## Hand-off

`make handoff` writes the views for chip integration into build/handoff/ from
the release run's database and sign-off's own extraction, and
`make handoff-check` reads them back as an integrator would. Run both after
`make release` (or `make signoff`), in the same checkout. The views are
built, never committed.

| View | File | Corner or mode |
|---|---|---|
| Layout with seal ring and fill, top cell gaura_wpmr | gaura_wpmr.gds | every corner and mode |
| Abstract | gaura_wpmr.lef | every corner and mode |
| Timing model | gaura_wpmr_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib | one corner a file, mode func |
| Netlist | gaura_wpmr.v (without physical-only cells), gaura_wpmr_physical.v | every corner and mode |
| Parasitics | gaura_wpmr_CORNER.spef | slow, typical, fast |
| Constraints | gaura_wpmr_func.sdc, _scan_shift.sdc, _scan_capture.sdc | one mode a file |
| Manifest | manifest.txt | lists every file with its corner or mode and size |

In release run r38's clone, after the release run, `make handoff` built
every view and `make handoff-check` passed at commit b8e1047, as it did in
release runs r15, r27, r30, r31 and r36 (their records). OpenSTA on the physical
netlist with the shipped SDC and SPEF gave sign-off's worst setup and hold
slack in all nine mode and corner pairs to within 1 fs, the LEF's size
(3306.0 x 2000.0 um) and 44 pins agree with the GDS, and each Liberty model
has its 44 pins. Each model is written in an OpenROAD session of its own
with one corner loaded, so that the fast model does not take the slow
corner's delays; the check read their clk insertion as 3.012 ns (slow),
1.906 ns (typical) and 1.291 ns (fast) in r38. write_timing_model leaves
out every output whose clock is generated inside the chip, so
flow/handoff.tcl times out_clk and the soft outputs from the clk edge at
each load of the model's table and writes their arcs itself, as nominal
delays like the rest of the model. The check fails on an output without
arcs or on an arc related to its own pin, as it did on the models first
written from r25, and times the soft outputs against out_clk on a board
that holds each model, with the board constraints that the integration
notes give. It fails where a model reads more slack than the flat timing
or any negative slack. On r38's layout the models read +0.170 ns of setup
and +5.613 ns of hold at the slow corner, 0.18 and 0.22 ns below the flat
figures, because a model cannot credit the clock path that out_clk and the
soft outputs share.

The committed documents for integration are doc/integration.rst (board and
host), doc/pad_list.rst (all 64 pads, written by `make pad-list`),
runs/reports/clock_report.rst (`make clock-report`) and
runs/reports/latency_report.rst (`make latency-report`).

## RTL freeze

The RTL was frozen at commit 9546c21 for releases 1.0 and 1.1. Since then
filter_tree.sv stops elaboration unless TAPS is 6, 7 or 8, which adds no
logic, and release 1.2 (commit ad8acbb) adds the clock gates of the register
banks, clears the level-1 and level-2 delay lines and the error file in the
sweep instead of in DP_RESET, and takes out 4,725 cells of hold
multiplexers. Commit c31ae3b clears the formatter's stage on dp_rst only in
an even phase (design review I1). Function, ports and latency are
unchanged, and the chip bench passes unchanged.

| Item | Value |
|---|---|
| TAPS | 8 (6 to 8 build; see below) |
| Synthesized cells | 51,178 in Yosys's statistics, pads and SRAMs included, without ABC buffers (release 1.1: 56,052); 51,146 by sign-off's count |
| Synthesized area | 2.39 mm2 with pads and macros; about 0.77 mm2 of standard cells |
| Core | 2525.76 x 1118.88 um at (390.24, 442.26), 2.826 mm2, 296 rows since release 1.2 (303 at the freeze) |
| Die | 3306 x 2000 um, 6.612 mm2, frozen |

The cell count is 66% over the requirement's estimate of about 31,000 and
within the specification's limit. runs/r01_synthesis.rst gives the causes
(mostly registers: 7,064 flops against an estimated 3,000) and why TAPS stays
at 8.

The upper limit of 8 taps is set by the level schedule. Each level takes one
tap step a clock, so it spends TAPS clocks on every word of two samples.
Level 1 gets a word every 8 clocks, level 2 one on each of its two branches
every 16 clocks, and levels 3 to 5 get 16 words in every 128-clock frame, so
no level has more than 8 clocks for a word. The multipliers cannot take up
more taps, because every multiply-accumulate unit (tree_mac) contains four
of them whatever TAPS is, with one unit in each of levels 1 to 4 and two in
level 5. The delay-line macros set the same limit at levels 3 to 5. Each
level reads its macro on port A only, one word a clock, and writes on port
B: levels 3 and 4 read TAPS - 1 words for every word and level 5 reads TAPS,
so level 5's port A is full at 8 taps. More taps would need a second tap
step a clock in every tree_mac (eight multipliers) and reads on port B of
each delay-line macro as well. The lower limit of 6 comes from the
coefficient generator, which makes no table for fewer taps.

## What is closed and what is open

Closed:
- Specification, interface description, integration notes and pad list
  (doc/), with the design review table, whose cases S6 to S13 cover the
  change of the clock structure after the freeze, S14 the ECO stage's
  incremental route, G1 to G8 the clock gates of release 1.2, I1 to I6
  a review of the interface's requests that meet and I7 the SPI domain at
  the release of rst_n.
- Bit-exact Python model, coefficient generator and test vectors, with the
  model's own tests (`make model-test`, `make check-vectors`).
- RTL of all units at full size, with unit testbenches (`make unit`).
  Elaboration stops unless TAPS is 6, 7 or 8, the values whose level
  schedules fit 8 clocks a word.
- Clock gates on every register bank that loads in only some clocks, and on
  the pipelines that idle while the datapath waits in reset, listed by unit
  with their enables in the specification (Clock distribution). The unit
  tests in tests/unit/gating/ count each gate's openings in reset, in the
  sweep, in streaming and under scan_en against the figures that the
  specification gives, check the state at the first sample after a restart
  against that after rst_n, and check that every push of levels 3 to 5 reads
  its branch's even sample. Each check was seen to fail on a forced enable.
- Power at the workload 37.5 mW in r38, against 94.3 mW in release 1.1, the
  goal of 85 mW and the aim of 50 mW from run r17.
- Power, IR drop and current density while streaming (`make
  streaming-power`): 145.5 mW, 0.35% and 34.1% of the current density
  limit on r38's layout, against 172.3 mW for release 1.1 (run r20), a
  saving of 26.8 mW where run r17 expected about 24 mW.
- Clock leaves sized to their loads (run r22): buf_4 leaves below the gates
  and in the ungated tree's clusters, and a buf_8 after each gate, where
  the tree builder put buf_16. The clock network takes 9.4 mW at the
  workload and 18.1 mW while streaming in r38 (9.4 and 18.0 mW in r23,
  the first release run with them), against 13.9 and 32.7 mW in r19.
- Requests that meet on one register or memory (doc/interface.rst): the
  unit benches tb_spi and tb_regs check the outcome of each case in its
  table on registers, STATUS, irq and TRAIN but three whose outcome is free
  (a write at a symbol start, a restart on a sample read, rst_n during a
  TRAIN write), and catch four mutants of them. The chip interface monitor
  (tests/unit/chip, in `make unit`) runs beside all ten runs of the locked
  chip testbench and checks the rows on the macros (no two ports of a
  two-port macro on one address in one clock where one writes, every tap
  write at the address read two clocks before), out_valid after each
  DP_RESET and CAP_RESET, the symbol-start copies of MU, SLICE and CONST
  and the TRAIN write's wait. Each of its five checks fails on its own
  fault (`python3 tests/unit/chip/run.py --trials`, 5 of 5), and the chip
  testbench fails with the fault of the reset check, which is the change
  that mutant 2 describes.
- Resets in each cycle of a transfer between clocks (unit bench
  tests/unit/infra/tb_resets.sv, 15 runs in `make unit`): from random
  register and FIFO states, rst_n, DP_RESET, CAP_RESET, both, and spi_cs_n
  are asserted at every clock of a sample's path through the FIFO (32
  offsets), around CAP_RESET's synchronizer (29) and around the SPI
  request and response toggles (37 transfers a run, 123 for the datapath
  resets), each at its minimum length and also at 16 clk and 3 adc_clk
  periods, with a checked access in the first cycle after each. Five
  mutants of the reset paths are caught. One run is a listed miss (see
  Open).
- Chip testbench: ten runs, all passing on the RTL and in gate-level
  simulation; DP_RESET and CAP_RESET are held for exactly their minimum of
  2,450 ns, alone, together and with rst_n, in mid-traffic.
- Repeatable builds: in release 1.2 a second fresh clone built to the GDS
  at 8 threads (run r21) gave every database and the DEF of r19 byte for
  byte, and a GDS that differs only in its time stamps (strmcmp equal).
  Release 1.1 showed the same (runs r08 to r16). Run r24, a second fresh
  clone built to the GDS beside r23's at 8 threads, gave every database
  and the DEF of r23 byte for byte and a GDS equal by strmcmp, run r26 did
  the same for r25's build, and run r34 for r32's. In r36 every database
  up to the routed one equals r35's byte for byte, and the ECO stage at 6
  threads on r35's routed database gave r36's ECO and final databases.
  Run r37, a second fresh clone built to the GDS at 8 threads, gave every
  database and the DEF of r36 byte for byte and a GDS equal by strmcmp.
  Run r39 did the same for r38's build (commit 5178381).
- The clock stage balances the tree through the gates (run r18): core skew
  0.567 ns, insertion 3.163 ns, clk_div2 registers 2.930 ns and out_clk at
  its pad input 3.071 ns at the slow corner in r38.
- The clock stage moves each leaf buffer that stands over 50 um outside its
  registers' box back to the box's centre (run r33, in the flow from r35):
  11 leaves in r38 (20 in r36), and a worst clock-pin slew of 139.9 ps at
  the typical corner against sign-off's 150 ps (120.0 ps in r36, 145.8 ps
  in r32, before the move).
- The ECO stage routes only the nets that it touches (57 in r38, 52 of them
  rerouted, for 48 antenna diodes and 6 other cell edits) and repairs hold under 0.03 ns on its extraction;
  hold at the fast corner has +0.0412 ns in r38.
- The ECO stage puts a diode beside each gate pin that OpenROAD's antenna
  check reads over 80% of a limit, clock nets left out (48 in r38), since
  that check passed two nets that the stricter deck marked in r35 at 200.7
  and 213.0 against 200. `make check-antenna` marks nothing in r36 and r38.
- SRAM pins stay inside their Liberty limits by placement: on the routed
  layout the worst input slew is 85% of its limit and the worst
  output load 23% (r38, the ECO stage's extraction).
- Tie cells of SRAM inputs stand beside their pins (run r25): the placement
  stage moves each one next to its pin after global placement, and the
  route stage puts a diode on a tied input whose tie cell is over 30 um
  away. On r23, global placement had left OUTBUF's 279 tie cells 260 to
  373 um from their pins, and the copy of the kit's antenna deck that
  counts no diode joined only through a higher metal (sign-off's notes on
  closing, IHP SG13G2) marked three of those wires at ratios of 201.5 to
  280.6 against 200. On r25's GDS the same copy, run by hand, marks
  nothing, and so does `make check-antenna` in r27. The kit's own deck,
  run by hand, and sign-off's antenna check, which is OpenROAD's
  check_antennas, pass both.
- The stricter antenna deck is an own check (`make check-antenna`,
  tests/checks/antenna.py), which `make signoff` and `make release` run
  beside the other checks, about 30 min on one core. It holds every net to
  the limits without a diode, and scales a layer's ratio by the ratio of
  the limits without and with a diode only where a diode joins at that
  layer or below. With its first edits, which zeroed such a ratio, it gave
  0 markers on r25's GDS and in release run r27, and with the present
  edits 0 markers on r27's GDS and in release run r30. Its two trials
  fail it: a 0.13 um2 gate on 60 um2 of Metal1 whose diffusion joins only
  through Metal2, which the kit's own deck passes, and the same gate on
  3,000 um2 of Metal1 with the diffusion on Metal1, which the kit's deck
  marks as Ant.e.
- Current density on the shape of every wire segment (run r29). The check
  gave a layer's largest current over its narrowest shape where that bound
  was within the limit, 77.4% at the workload and 99.3% while streaming on
  r25's layout. It now places each segment on its shape: the worst is 9.2%
  of the limit at the workload (VSS, Metal1, r27's currents) and 32.3%
  while streaming (VSS, Metal5, a 0.62 um strap end at the core's south-east
  corner, r25's streaming currents). On r38's layout the worst is 8.9%
  (VDD, Metal1) and 34.1% while streaming (VSS, Metal5, the same strap
  end).
- Own proof that mutant survivors 5, 15 and 32, and the formatter's symbol
  bit that the draw held up to r37, change no output of their scopes while
  scan_en is low (`make check-survivors`, run by `make signoff` and `make
  release` beside the other checks; see Open).
- The starting utilization: 52.0% of the core in r32, r36 and r38, which the
  specification's floorplan section derives (296 rows, seven fewer than at
  the freeze, in the frozen die), and the floorplan check holds the placed
  design to that core and die.
- Hand-off views and their integrator reading (`make handoff`,
  `make handoff-check`) of r38, whose Liberty models give out_clk and the
  soft outputs nominal arcs from clk and every output's transitions at the
  models' own 20 to 80% thresholds; the clock report, the latency report
  and the pad list of r38.

Open (signoff/pending):
- The mutant bar over all modules, 25 of 30 caught (83.3%) against 85%. The
  row starts with `tool:`. Since the formatter's reset fix the draw holds
  survivors 2, 5, 15, 17 and 32, while the bar allows four. Four of them
  change no output while scan_en is low, and the command's proof (20 CPU
  seconds a mutant, abc's scorr and dprove on the whole chip) and its scan
  analysis leave them undecided, so none is replaced. Three of those are in
  the new gates' enables, which an own proof (`make check-survivors`) shows
  equivalent while scan_en is low, and for mutant 17 the scan shift
  simulation stands in. Mutant 2 is described as a change that the chip
  testbench fails in every run, yet the command's run of it passes (below).
  Release 1.1 drew four survivors and passed. A trial of the mutant check
  with the configuration's patience raised from 3 to 10 gave the same
  survivors: the proof's limit of 20 CPU seconds a mutant stayed as it was.
  The chip bench is locked, and an extra bench does not count at a release,
  so no test of the project's can catch them there. The command's guide
  gives the proof about a minute, while the command line of each survivor's
  proof holds it to 20 CPU seconds (prlimit --cpu=20), and each proof log is
  empty. Two trials that also held the gates' SCE pin, and then the scan_en
  pad's output, at 0 under [[inserted]] left survivor 17 standing, so
  neither entry was kept. Up to commit 8654b46 the draw held release 1.1's
  formatter survivor (bit 0 of the symbol count, mutant 14) where it now
  holds mutant 2: run r20 with the installed command (1.6d), the release
  runs r23, r25, r27, r30, r31, r32, r35 and r36, and the mutant check alone
  on commits 126e79c, 6821096, d12fd27, 7dbf2ea and 8654b46 gave the same
  survivors and the same three other mutants proved equivalent each time.
  The fix moved the draw by one place in the formatter, and release run r38
  and the mutant check alone on c31ae3b (4 min 37 s at 4 jobs) and on
  5c40ad0 (3 min 2 s at 8 jobs, on a newly installed machine) give the new
  draw, with the command unchanged since r20.

  | Mutant | Change | Why no run catches it, and what stands in |
  |---|---|---|
  | 2 | the formatter stage's value in dp_rst inverted (soft_formatter.sv:115), in the logic of stage_valid | made by hand in a copy of the RTL (stage_valid set to 1 in dp_rst), it fails all ten runs of sign-off's bench check at clock 32 ("out_valid high during a reset or the start-up sweep"), and the chip monitor's trial stage_valid_set_in_reset, the same change, fails the chip testbench in all five runs that it takes. The command's repeat of mutant 2's run (mutants/runs/2.log.cmd) passes, and its resets run prints the same lines with the mutant on as with none, so the mutant that the command simulates changes nothing that the bench sees, unlike the change that it names |
  | 5 | level 5's pending register of branch 5 also loads on the odd sample | the push on the odd sample reads the register as it was before that edge, the even sample, and the next even sample of the branch reloads it before its next push; proved equivalent with scan_en low (below) |
  | 15 | level 4's pending register of branch 0 also loads on the odd sample | the same, at level 4; proved equivalent with scan_en low |
  | 32 | level 5's pending register of branch 7 loads on every even sample | level 4 sends branches 0 to 7 even, then 0 to 7 odd, so the last even load is branch 7's own, before its push; proved equivalent with scan_en low |
  | 17 | scan_en stuck at 0 at the SCE pin of level 4's pending gate 1 | it acts only while scan_en is high; the scan shift simulation through every chain flushes that gate's registers on the layout's netlist, and with that gate's SCE pin tied low (trial scan-gate of `make check-trials`) it fails in chain 0, first at position 97 on r38's netlist (158 on r32's and r36's), a register behind the gate |

  `make check-survivors` (tests/mutants/survivors.py) proves mutants 5, 15
  and 32 equivalent to the RTL with SBY (ABC's scorr, then pdr). Each proof
  takes the mutated tree level together with the level that orders its input
  (levels 4 and 5 for mutants 5 and 32, levels 3 and 4 for mutant 15), so no
  input order is assumed. Both copies start with every register equal and
  arbitrary, with no reset, and every input is free except scan_en, which is
  held low. The SRAM wrappers and the multipliers are cut out: their input
  pins are compared in every cycle, with the scope's outputs, and both
  copies read the same values from their outputs. The clock gates are
  modelled as a latch and an AND, and rst_n acts at clock edges. Two trials
  in the same scopes widen a gate's enable to a wrong branch, and the check
  fails unless each gives a counterexample (in steps 16 and 5). Mutant 5's
  proof is the longest, 369 s in release run r30, 508 s in r36 and 443 s in
  r38, against a limit of 1,800 s a proof. With scan_en left free the three
  proofs fail within 19 cycles, because at RTL scan_en only opens every
  gate, and a pulse then copies the pending register of the branch that
  in_index names into every job queue slot. In the netlist scan_en shifts
  the chains instead, where mutant 17's stand-in applies. The proofs say
  nothing of the SRAM macros, the multipliers or the levels outside each
  scope, which these mutations leave unchanged.

  The formatter's symbol bit, the survivor that the draw held up to r37, is
  proved in a third scope, the slicer with the formatter,
  because it moves OUTBUF's addresses, so the SRAM cannot be cut out with
  its pins compared. The OUTBUF wrapper is replaced there by a model
  (tests/mutants/outbuf_model.sv) that keeps only the last full-word write
  on port A. A port B read of that address a clock later returns the word
  and holds it until the next read. Every other read, including one of an
  address that port A writes in the same clock, returns a free word chosen
  separately in each copy, so the proof holds for any memory contents. Only
  the formatter's three outputs are compared. Both copies start with every
  register equal and arbitrary, except soft_valid, write_valid and
  read_valid, which start low as after either reset, and the model starts
  knowing no word. From a fully arbitrary start the proof fails in step 5
  on a read with no write before it, and with the formatter alone it fails
  where soft_valid is high in two clocks running, which the slicer never
  gives. A trial that reads OUTBUF with bit 0 of the address inverted must
  fail, and does in step 7. The mutation is written as two RTL edits that
  hold bit 0 of the count at 0 wherever it is read, as the stuck output of
  the register does. Each of the two takes about 2 s. Release runs r31,
  r32, r35, r36 and r38 ran the whole check beside the sign-off command,
  with the longest proof (mutant 4 up to r37, now numbered 5) at 576, 608,
  380, 508 and 443 s.
- A CAP_RESET of 12 to 15 clocks, shorter than the specified 2,450 ns and
  made only by the unit bench, with adc_clk edges on clk edges, releases the
  FIFO's write side while its view of the read pointer is still half a ring
  away. The write side then refuses a sample and sets the dropped flag
  inside the sweep, which discards both, so no port shows it. The run
  `+sweep=fifo_cap_short +adc_offset_ps=3750` of tb_resets fails on it and
  stays in `make unit` as a listed miss, and in signoff/pending under the
  project's own key unit-resets-cap-short. The same happened in the
  bench's sweeps with both resets and around CAP_RESET's synchronizer at
  12 to 15 clocks, and in none of them from 16 clocks on (exploratory
  runs with +cap_clocks, seeds 21 to 26); the committed run at 16 clocks
  passes. The specification's resets section gives the up to 27 clocks
  that the write side's view of the read pointer needs.

Weaknesses found and not yet answered:
- The window for the divider's clock is narrow. Sign-off's port skew in
  scan_shift wants it at most 1.2 ns before the mean flop arrival, and
  out_clk at its pad input and the clk_div2 registers must stay under
  3.5 ns. In r38 the margins are 0.18 ns on the port skew (1.017 ns
  against 1.2 ns), 0.43 ns for out_clk (3.071 ns) and 0.57 ns for the
  clk_div2 registers (2.930 ns in func, and 0.46 ns at 3.040 ns in
  scan_capture), where r36 had 0.25, 0.25 and 0.44 ns and r25 0.17, 0.475
  and 0.585 ns, each in func. The divider is tuned to 1.1 ns before the
  mean flop arrival (sign-off read 1.017 ns in r38), and since
  r32 the clock stage sets that mean about 0.09 ns later than in r25,
  because the tree builder's tree reaches the latest gates' registers later
  on the new placement (design review O1).
- The divider's clock pin is left out of the core skew, as the source of
  clk_div2, while its registers are judged. Counted as a flop it would give
  a core skew of about 1.26 ns at the slow corner in r38 (the divider at
  1.899 ns, the latest flop at 3.163 ns), against 0.6 ns (design review S6).
- The core skew has 33 ps left against 0.6 ns in r38, where r36 had 103 ps.
  The SRAM clock pins came earlier (TAPE's at 2.595 ns, against 2.677 ns
  for r36's earliest pin) while the latest flop stayed near 3.16 ns, and
  the clock stage put 318 delay buffers ahead of gates, muxes and SRAM
  clock pins, against 412 in r36. The worst clock-pin slew is 139.9 ps
  against sign-off's 150 ps (120.0 ps in r36). Neither was traced further.
- The clock tree grew from 1,358 to 2,212 buffers and 268 gates, because
  the tree builder clusters each gate's registers apart and the clock stage
  delays the early gates with small buffers. The tree above the gates,
  which runs in every clock, takes 6.9 mW of the clock cells' 9.4 mW in
  r38.
- The clock gates themselves save little while the chip streams. Over the
  streaming part of the workload run, r19, with the gates and the tree
  builder's buf_16 leaves, took 161.9 mW against release 1.1's 172.3 mW
  (run r20); most of release 1.2's saving there, 16.4 of 26.8 mW in r38,
  comes after r19, mostly from the smaller leaves of r23. The MAC, operand and equalizer pipeline gates
  open in every streaming clock and most other gates in a large share of
  them, and the registers' own clock pins take most of the 36.4 mW of the
  sequential cells while streaming.
- OpenROAD's antenna check, which the route stage repairs to and sign-off
  runs, credits a driver whose diffusion joins only through a higher metal
  and reads some nets below the stricter deck. The ECO stage's diodes on
  every gate pin over 80% of a limit on OpenROAD's reading cleared the two
  nets that the deck marked in r35, but the 80% was chosen from those two
  nets alone. After the ECO stage's routing round one gate pin in r36 was
  over 80% again without a diode, and none in r38 (the deck passes both).
- The MAC gates stay open for up to three clocks after dp_rst rises, since
  the count of steps in flight is not cleared by dp_rst (design review G7).
- The locked chip testbench makes no mid-symbol write of MU, SLICE or
  CONST and no TRAIN write that has to wait for a slicer read, so the chip
  interface monitor checks those two rows of the interface only through
  the symbol-start copies and the wait logic that produce them, and a
  TRAIN write held back by 5 clocks passes the chip testbench (only the
  monitor's trial catches it).
- The ECO stage's edits and its routing round are separate sessions, and
  the routing round rebuilds the edits from a file of changed cells and
  nets. It compares the whole design after applying them with the state
  that the edit session wrote, and stops on any difference, but the state
  holds only a cell's master, place, orientation, status and dont-touch
  flag and a net's pins, ports, type and dont-touch flag. Other attributes,
  such as a cell's source type, are neither carried over nor checked.
- The kit's TM2.bR deck misses two wide TopMetal2 lines side by side; the
  project's own spacing check covers the rule.
- The RTL builds TAPS 6 to 8 only, while the requirement accepts 6 to 12;
  the model takes 6 to 12. Above 8, the tree's schedule needs two tap steps
  a clock, with eight multipliers in each tree_mac, and two reads a clock
  from each delay-line macro of levels 3 to 5 (see RTL freeze).
- The multipliers of a tree level do not follow the taps, although the
  requirements ask for it under Size. At TAPS 6 and 7 every tree_mac keeps
  its four multipliers, which then stand idle for a quarter or an eighth of
  the clocks, so a smaller TAPS shortens the delay lines but removes no
  multiplier.
- Global placement aims every net into OUTBUF, the only upright (R90)
  macro, 282.9 um east and south of its pin, half the difference of the
  macro's width and height (run r25). The public source of OpenROAD's
  global placer shows the cause (Pin::updateCoordi, read for run r27; the
  installed build's own source is not on the machine). For a fixed
  instance it turns each pin about the master's center and then adds the
  master's half width and half height to the instance's lower-left corner,
  where a turned instance needs its half height and half width. The stages
  move the tie cells, the drivers of its inputs and the flops that register
  its outputs to the pins afterwards; the other formatter cells stay where
  the placer put them. Run r28 stood top-level ports in for OUTBUF's pins
  during global placement, judged at placement only: the wire length of
  OUTBUF's nets fell from 10.3 to 9.3 mm and that of the whole design rose
  by 0.4%, so the flow was left as it is.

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

`make signoff` rebuilds everything from synthesis to the GDS, runs the scan,
four-state and antenna checks and the survivor proofs, the whole sign-off
run, and then the clock and layout checks on its parasitics and currents. `make release` does the same with
sign-off's release bars, under which any open item fails, and
`make signoff RECORD=1` writes the run's figures to runs/signoff.csv.
`make port-slack` and `make gate-lead`, after `make signoff`, report the
worst slack of each port interface and each clock gate's lead over its
registers on the sign-off run's parasitics.
`make streaming-power`, after `make signoff`, gives the power, IR drop and
current density of the built layout over the streaming part of the
workload run. Set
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
