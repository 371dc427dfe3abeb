Gaura-WPMR release notes
========================

Release 1.2
-----------

Release 1.2 is release 1.1 with clock gates on its register banks and clock
leaves sized to their loads, for power. Function, ports, pinout, the frozen
die and the specification's targets are those of release 1.1, and the core
is seven rows lower, so that the smaller netlist starts at 52% of it. It is
not signed off: its release run r38 (commit b8e1047, built from an empty
folder at c31ae3b) ended in SIGNOFF FAIL on the mutant bar over all
modules, 25 of 30 against 26, with the other 29 checks and every own check
passing. Release 1.1 at commit f2cd68c remains the signed-off release. Its
earlier release runs, r36 (commit 04a18ed, before the formatter's reset
fix), r35 (commit dab0f9f, with the leaf move but before the ECO stage's
antenna diodes, where the stricter antenna deck marked two nets), r32
(commit 204bc46, before the leaf move), r19 (commit d7d3bfe, before the
leaf change), r23 (commit 68b75c0, before the tie cells were moved) and r25
(commit dd58b77, in the core of the RTL freeze, at 50.8%), ended the same
way, and so did r27, r30 and r31 (commits bfaf666, 8acfe2d and 0c771cf),
which rebuilt r25's layout byte for byte, r27 with the antenna check and
the new hand-off models below, r30 with the own proof of three mutant
survivors and r31 with that of a fourth. A unit bench of the resets keeps
a second open item, a listed miss with a CAP_RESET shorter than the
specified length that no port shows (Known weaknesses).

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- Power at the workload fell from 94.3 mW to 37.5 mW (run r17's aim: 50 mW,
  the goal in signoff/gaura_wpmr.toml: 85 mW), and while the chip streams
  from 172.3 mW to 145.5 mW. Run r17 took release 1.1's power apart by
  register bank first: 81% of the workload's clocks are spent in DP_RESET
  with every register clocked.
- The RTL has 84 clock gates, where release 1.1 had 5: the delay lines,
  MACs, operand, job-queue, pending and output registers of the filter tree,
  the equalizer's error file, window and pipelines, and the slicer. The
  specification lists them by unit with their enables. The level-1 and
  level-2 delay lines and the error file are cleared in the sweep instead of
  in every clock of DP_RESET. The hold multiplexers of the gated banks are
  gone: 51,178 synthesized cells against 56,052 in Yosys's statistics.
- The clock stage splits each gate's registers into groups of at most 32
  behind copies of the gate (268 gates in the layout), balances the tree
  through them with delay buffers, puts the divider next to its clock
  buffer and keeps the repairs off its output (run r18).
- The clock stage drives the registers through buf_4 leaves, below the
  gates and in the ungated tree's clusters, with a buf_8 after each gate,
  where the tree builder put buf_16 (trial run r22, first built in release
  run r23). Between r19 and r23 this took the clock network from 13.9 to
  9.4 mW at the workload and from 32.7 to 18.0 mW while streaming, and the
  standard-cell area from 1.091 to 1.040 mm² (the record of each run in
  runs/signoff.csv).
- The placement stage moves each tie cell of an SRAM input next to its pin
  after global placement, and the route stage puts a diode on a tied input
  whose tie cell stands over 30 um away (run r25). Global placement had
  left OUTBUF's 279 tie cells 260 to 373 um from their pins, and the
  stricter antenna deck marked three of those wires in r23. It marks
  nothing in r25, and the wiring is 3.6% shorter.
- The floorplan check lists a miss that signoff/pending names under its own
  key instead of failing on it, and fails on a listed row under which
  nothing fails.
- Unit tests of every gate's enable (tests/unit/gating/), the power
  analysis scripts (tests/power/) and design review cases G1 to G8.
- From run r27: ``make signoff`` and ``make release`` run the stricter
  antenna deck as an own check (``make check-antenna``), the Liberty models
  of the hand-off give out_clk and the soft outputs nominal arcs from clk,
  which write_timing_model left out, ``make handoff-check`` times the soft
  outputs from each model on a board with the constraints that the
  integration notes give, and ``make check-trials`` shows the scan shift
  simulation failing with the test enable of mutant survivor 17's gate
  held low.
- From run r29: the current density check takes every wire segment's
  current on its own shape, where it gave a layer's largest current on its
  narrowest shape as a bound. On r25's layout the worst is 9.2% of the
  limit at the workload and 32.3% while streaming, where the bounds read
  77.4% and 99.3%.
- From run r30: ``make check-survivors`` (tests/mutants/survivors.py),
  which ``make signoff`` and ``make release`` run beside the other checks,
  proves mutant survivors 4, 15 and 32 equivalent to the RTL while scan_en
  is low, each with the tree level that orders its input and with the SRAM
  wrappers and multipliers cut out, their inputs compared. Two trials that
  widen a gate's enable to a wrong branch must give counterexamples.
- After run r30, the same check also proves survivor 14 equivalent, with
  the slicer and the formatter in scope and OUTBUF replaced by a model that
  knows only its last write, and a trial that reads OUTBUF at a wrong
  address must fail. Release run r31 (commit 0c771cf, on r30's clone) ran
  it with the same sign-off result as r30.
- From run r32: the core is 296 rows (1,118.88 um) high where it was 303,
  at (390.24, 442.26) um in the same die, so the starting utilization is
  52.0% where the core of the RTL freeze gave 50.8%. The specification's
  floorplan section derives it, and the floorplan check holds the layout to
  it. The divider's branch takes one buffer more, and the worst clock-pin
  slew rose to 145.8 ps.
- From run r35: the clock stage moves each leaf buffer that stands over
  50 um outside its registers' box back to the box's centre, as trial r33
  did. The worst clock-pin slew is 120.0 ps at the typical corner in r35
  and r36 and 139.9 ps in r38, against 145.8 ps in r32 and sign-off's
  150 ps.
- From run r36: the ECO stage puts a diode beside each gate pin that
  OpenROAD's antenna check reads over 80% of a limit, clock nets left out
  (53 in r36), because in r35 the stricter antenna deck marked two nets
  (200.7 and 213.0 against 200) that OpenROAD's check passes.
- From run r38: the formatter clears its stage on dp_rst only in an even
  phase (commit c31ae3b, design review I1). A clear on the edge at which
  the soft-output registers load reached them in RTL simulation only, so
  silicon sent one more value than the RTL after one DP_RESET in four. The
  interface, the specification and the integration notes were corrected
  after the same review of the requests that meet (I2 to I6), and the chip
  interface monitor (tests/unit/chip, in ``make unit``) checks the
  interface's rows on the macros, out_valid after each datapath reset, the
  symbol-start copies of MU, SLICE and CONST and the TRAIN write's wait
  beside every run of the chip testbench.
- After run r38, documents only: the interface description requires that
  spi_sclk does not rise within 50 ns of rst_n rising while spi_cs_n is
  low, since the SPI flops leave reset straight from rst_n (design review
  I7), and the waiver of that crossing rests on this rule. It also gives
  where a symbol starts as seen at out_sos, the meaning of
  STATUS.TRAINING, when adc_ovr sets STATUS.ADC_OVR, spi_miso outside the
  data bits of a read, irq and spi_miso in rst_n, and the phases of
  spi_sclk. The specification names the minimum-phase filter.

================================  ===================  ===================
Figure                            Release 1.1 (r15)    Release 1.2 (r38)
================================  ===================  ===================
Starting utilization              52.1%                52.0%
Power at the workload             94.3 mW              37.5 mW
Power while streaming             172.3 mW (r20)       145.5 mW
Clock network                     36.3 mW              9.4 mW
Sequential cells                  38.2 mW              9.0 mW
Combinational cells               5.7 mW               5.6 mW
Synthesized cells (Yosys)         56,052               51,178
Standard-cell area                1.097 mm²            1.044 mm²
Setup, slow (internal)            +0.428 ns            +0.450 ns
Setup, slow (soft outputs)        +0.320 ns            +0.352 ns
Hold, fast                        +0.0437 ns           +0.0412 ns
Core skew, slow                   0.454 ns             0.567 ns
Insertion, slow                   2.934 ns             3.163 ns
Port skew in scan_shift           0.960 ns             1.017 ns
Worst clock-pin slew, typical     129 ps               140 ps
Clock gates                       5                    268
Clock buffers                     1,358                2,212
Hold cells                        0.69%                1.20%
Stricter antenna deck             3 nets over 200      none
================================  ===================  ===================

r36's figures, before the formatter's fix, are in the README beside r38's.

What was checked
~~~~~~~~~~~~~~~~

The first four items ran in run r38, in a fresh clone with an empty build
folder (runs/r38_release.rst): the flow and the release sign-off at 8
threads, and the later reports at 2 to 4 threads each.

- The sign-off command under its release bars, with every check that applies
  to a flat chip. Every check but mutants passed, the record of
  runs/signoff.csv among them, which was renewed from the same layout
  before the release sign-off.
- The project's own checks: the floorplan check (no listed miss), the scan
  shift simulation through every chain, the four-state simulation after
  reset, the clock check with the SRAM clock-arrival and hold table,
  TopMetal2 spacing beside wide lines, supply current density, the stricter
  antenna deck (``make check-antenna``, no marker) and the survivor proofs
  (``make check-survivors``).
- ``make streaming-power`` on the r38 layout.
- ``make handoff``, ``make handoff-check``, ``make check-trials``, ``make
  port-slack`` and ``make gate-lead`` on the r38 layout, the clock report,
  the latency report and the pad list.
- Earlier, release runs r32 (before the leaf move), r35 (before the
  antenna diodes) and r36 (before the formatter's fix), each from an empty
  build folder, with the same sign-off result. In r35 the stricter antenna
  deck failed (runs/r35_release.rst).
- Earlier, on r25's layout in the core of the RTL freeze: release runs r25,
  r27, r30 and r31 (runs/r25_release.rst to runs/r31_release.rst), the
  last three on the same layout rebuilt byte for byte, with the same
  sign-off result.
- In the working folder: ``make ci``, with the unit tests of the gates and
  their failing trials.
- After r36, in the working folder: the unit bench tb_resets (``make
  unit``), which asserts each reset in each cycle of each transfer between
  clocks from random states.
- Before r38, in the working folder: the chip interface monitor beside all
  ten runs of the chip testbench on the fixed RTL, with its five fault
  trials, every unit bench, and sign-off's bench, coverage and mutant
  checks on the fixed RTL. ``.ci/run`` in a fresh clone of commit fb323fd,
  beside a copy of the lock and with an empty HOME, passed all 8 steps in
  18 min 10 s.
- After r38: ``.ci/run`` in a fresh clone of commit 5178381, which carries
  r38's documents, passed all 8 steps in 15 min 44 s, and run r39 rebuilt
  r38's layout in a second fresh clone.
- After the interface's new rules: release run r40, ``make final`` and
  ``make release`` at 8 threads in a fresh clone of commit 1b27a7e on a
  newly installed machine, ended as r38 with the record's 28 figures equal,
  and ``.ci/run`` on the same commit passed all 8 steps in 12 min 51 s.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No silicon exists. Every figure is from the tools named in the run
  records.
- Power is an estimate at the typical corner, from the workload's activity
  without cell delays, over the whole workload run or over its streaming
  part (200 to 238 us). No other traffic was measured.
- A second fresh clone (run r39) built r38's databases byte for byte and
  a GDS equal by strmcmp, but ran no sign-off of its own, as runs r37 and
  r34 did for r36's and r32's. Release run r40 was compared with r38 by
  its figures only, since r38's databases were not kept on the newly
  installed machine.
- Surviving mutant 17 was not proved equivalent, and its stand-in is a
  simulation. The proofs of 5, 15 and 32 hold while scan_en is low, at
  RTL, within their scopes. Why the command's mutant 2 passes the chip
  testbench, while the change that it names fails it, was not traced
  inside the command.
- The core skew's margin in r38 (33 ps) and the clock stage's fewer delay
  buffers (318 against 412) were read, not traced to a cause.
- Global placement aims the nets into OUTBUF, the upright macro, 282.9 um
  off their pins. The cause was read in the placer's public source, not in
  the installed build's. A workaround was tried at placement only (run
  r28) and not taken into the flow (README).
- The clock stage's later mean flop arrival in r32, which takes 0.12 ns
  of the insertion margin, was not traced beyond the tree builder's tree.
- The ECO stage's 80% antenna margin rests on the two nets of r35. One
  gate pin in r36 was over 80% again after the ECO stage's routing round,
  without a diode, and none in r38. The stricter deck passes both.

Known weaknesses
~~~~~~~~~~~~~~~~

These stand in the README with their figures: the narrow window of the
divider's clock (0.43 ns for out_clk at its pad input and 0.18 ns on
sign-off's port skew in r38), the divider left out of the core skew, the
core skew's 33 ps of margin in r38, the larger clock tree above the gates
(6.9 mW of the clock cells' 9.4 mW),
the small share of the streaming saving that the gates themselves give,
the antenna margin of the ECO stage, the MAC gates' three clocks into
DP_RESET, the two interface rows that the chip testbench never exercises
(a mid-symbol write of MU, SLICE or CONST and a TRAIN write held back by a
slicer read), and the others that release 1.1 listed. A CAP_RESET of 12 to 15
clocks, below the specified 2,450 ns and made only by the unit bench, lets
the FIFO's write side refuse a sample inside the sweep when adc_clk edges
fall on clk edges. No port shows it, and the run stays in ``make unit`` as
a listed miss and in signoff/pending.

Release 1.1
-----------

Release 1.1 is the receive baseband at TAPS = 8 as one flat chip on IHP
SG13G2: 56,052 synthesized cells and eight SRAM macros in a 2525.76 x
1145.34 um core, a 64-pad ring, seal ring and fill on a 3306 x 2000 um die,
clocked at 133.33 MHz. It is signed off. The release run r12 (commit
e49172e) rebuilt it from an empty build folder and gave SIGNOFF PASS under
the release bars with nothing open, and every one of the project's own
checks passed. Run r15 repeated that at commit f2cd68c, whose flow adds the
ECO stage's whole-design check, again from an empty build folder, with the
same databases and the same result.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was signed off in run r10 at commit 52e3773. Release 1.1
changes only the ECO stage (design review S14), so the RTL, constraints and
every stage up to routing are the same, and the routed database of r12 is
byte-identical to r10's.

- The ECO stage routes only the nets that it touches again, in a session
  that has not extracted: 14 min 38 s in r12 against 49 min 13 s in r10.
- Its routing round compares the whole design with the edit session's
  state and stops on any difference (commit ea32363; run r13 gave
  byte-identical databases and the same sign-off result).
- It repairs hold to 0.04 ns where its extraction reads under 0.03 ns.
  Hold at the fast corner rose from +0.0076 ns (r10) to +0.0437 ns (r12).
- Internal setup fell from +0.482 ns to +0.428 ns, because the route
  stage's wires now stay: r10 rerouted every net, which came out 0.05 ns
  better on the path from the FIFO to the sequencer (the ECO stage's
  extraction of the routed database read +0.43 ns in both). The worst setup is unchanged: the soft
  outputs against out_clk at +0.320 ns.

Contents
~~~~~~~~

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL, one module a file     rtl/, frozen at commit 9546c21 (TAPS 6 to 8 build)
Testbench and model        tb/, model/, tests/
Constraints                constraints/func.sdc, scan_shift.sdc, scan_capture.sdc
Flow                       flow/, driven by the Makefile, synthesis to GDS
Sign-off configuration     signoff/, with the specification's locked limits
Specification              doc/specification.rst, doc/interface.rst
Integration notes          doc/integration.rst, doc/pad_list.rst
Reports                    runs/reports/clock_report.rst, latency_report.rst
Hand-off views             built by ``make handoff`` into build/handoff/
Run records                runs/, with runs/r12_release.rst for this release
=========================  ====================================================

What was checked
~~~~~~~~~~~~~~~~

All of the following ran in run r12, ``make release THREADS=8`` in a fresh
clone of commit e49172e with an empty build folder.

- The sign-off command under its release bars, with every check that applies
  to a flat chip: the testbench on the RTL and the gate-level netlist,
  coverage and mutants, equivalence, clock-domain crossings, setup and hold
  in every mode at the slow, typical and fast corners on extracted
  parasitics with 5% OCV, port budgets and port skew, slew, capacitance and
  fanout, placement, routing, antennas, the power grid and static IR drop,
  DRC and LVS on the GDS with seal ring and fill, the lock of the
  specification's limits, and the record of runs/signoff.csv.
- The project's own checks: the scan shift simulation through every chain,
  the four-state simulation after reset, the clock check with the SRAM
  clock-arrival and hold table, TopMetal2 spacing beside wide lines, and
  supply current density against the technology LEF.
- ``make handoff`` and ``make handoff-check`` on the r12 layout, and again
  on r15's.
- Run r11, the same commit in another folder at 7 threads, gave
  byte-identical databases at every stage from synthesis to the final
  database and DEF, and the same sign-off result.
- Run r15, ``make release THREADS=8`` in a fresh clone of commit f2cd68c
  with an empty build folder, ran all of the above again with the record
  of run r14, and run r16, a second fresh clone in another folder at 7
  threads, built to the GDS beside it. Both gave r12's databases byte for
  byte (runs/r15_release_head.rst).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No silicon exists. Every figure is from the tools named in the run
  records.
- Power (94.3 mW in r12) is an estimate at the typical corner, from the
  workload's activity without cell delays.
- The Liberty timing models have no arcs for the soft outputs, because their
  clock is generated inside the chip. The soft outputs are timed flat, from
  the netlist, SDC and SPEF.
- The stricter antenna deck, which does not count a diode that only a higher
  metal joins, is not part of ``make release``. It was run by hand on the
  same layout and marked three nets above 200 (see below).
- TAPS values of 9 to 12 are not built; elaboration stops on them.
- Four mutants of the sign-off draw survive, as the README lists.

Known weaknesses
~~~~~~~~~~~~~~~~

These stand in the README's list of weaknesses with their figures. In
short:

- The divider's clock lies in a narrow window between sign-off's port skew
  in scan_shift and the 3.5 ns insertion target of out_clk and the clk_div2
  registers, with margins of 0.24 to 0.36 ns in r12.
- The divider's clock pin is left out of the core skew; counted as a flop
  it would give about 1.14 ns against 0.6 ns.
- The stricter antenna deck marks three nets at ratios of 200.6 to 205.2
  against 200, two of them inside OUTBUF's outline. The kit's deck passes
  them.
- The host's setup on the soft outputs is +0.320 ns at the slow corner,
  after the ECO stage shortened the delay cell ahead of the out_clk pad.

