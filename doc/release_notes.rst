Gaura-WPMR release 1.0
======================

Release 1.0 is the receive baseband at TAPS = 8 as one flat chip on IHP
SG13G2: 56,052 synthesized cells and eight SRAM macros in a 2525.76 x
1145.34 um core, a 64-pad ring, seal ring and fill on a 3306 x 2000 um die,
clocked at 133.33 MHz. It is signed off. The release run r10 (commit
52e3773) gave SIGNOFF PASS under the release bars with nothing open, and
every one of the project's own checks passed.

Contents
--------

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
Run records                runs/, with runs/r09_release.rst for this release
=========================  ====================================================

What was checked
----------------

All of the following ran in run r10, ``make release THREADS=8`` in a fresh
clone of commit 52e3773, after the layout was built there with
``make final THREADS=7``.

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
- ``make handoff`` and ``make handoff-check`` on the r10 layout.
- A second clone in another folder gave
  byte-identical databases at every stage from synthesis to the final database (runs r09 and r10).

What was not checked
--------------------

- No silicon exists. Every figure is from the tools named in the run
  records.
- Power (94.3 mW in r10) is an estimate at the typical corner, from the
  workload's activity without cell delays.
- The Liberty timing models have no arcs for the soft outputs, because their
  clock is generated inside the chip. The soft outputs are timed flat, from
  the netlist, SDC and SPEF.
- The stricter antenna deck, which does not count a diode that only a higher
  metal joins, is not part of ``make release``. It was run by hand on the
  same layout and marked five nets inside OUTBUF's outline above 200 (see
  below).
- TAPS values of 9 to 12 are not built; elaboration stops on them.
- Four mutants of the sign-off draw survive, as the README lists.

Known weaknesses
----------------

These stand in the README's list of weaknesses with their figures. In
short:

- Hold at the fast corner passes by 7.6 ps, at an SRAM data input of level 3
  behind its delay cells.
- The divider's clock lies in a narrow window between sign-off's port skew
  in scan_shift and the 3.5 ns insertion target of out_clk and the clk_div2
  registers, with margins of 0.24 to 0.36 ns in r10.
- The ECO stage reroutes every signal net and takes about 50 minutes.
- The stricter antenna deck marks five nets inside OUTBUF's outline at
  ratios of 203 to 222 against 200. The kit's deck passes them.
- The host's setup on the soft outputs is +0.320 ns at the slow corner,
  after the ECO stage shortened the delay cell ahead of the out_clk pad.

