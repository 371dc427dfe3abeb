r30: release run with the survivor proofs and the current density on each shape
===============================================================================

Run r30 is a release run of the commit that adds the own proof of three
mutant survivors (``make check-survivors``) to ``make signoff`` and ``make
release`` and takes the current density check to each segment's shape (run
r29). No input of any flow stage changed since r25, and the command is the
one installed since r20 (1.6d), whose closing notes ask for every ``tool:``
row to be tried again.

Build
-----

A fresh clone of 34c77d2 (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in 81 min 4 s while the survivor proofs were
written on four other cores. Every database, the DEF and the synthesized
netlist equal r27's, and so r25's, byte for byte, and KLayout's strmcmp
finds the GDS equal to r27's (exit 0). The clone then pulled 8acfe2d, which
adds tests/mutants/ and the make rule and changes no stage input, and
``make release THREADS=8`` judged the same databases in 40 min 2 s.

Sign-off
--------

Sign-off ended as in r25 and r27, in SIGNOFF FAIL on the mutant bar alone,
with the same draw, the same five survivors and the same three mutants
proved equivalent by the command, and the record of runs/signoff.csv
passing unchanged::

    PASS  ir           2 of 2 items passed, 1278 s
    FAIL  mutants      1 of 2 items passed, 1595 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 1828 s
    PASS  drc          3 of 3 items passed, 2066 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant check alone on commit d12fd27, at the start of this work
(``signoff run --only mutants``, 3 min 55 s), gave the same result.

Own checks
----------

Every own check passed: floorplan (38 passed, the starting utilization of
50.8% as its listed miss), scan shift, four-state, clocks with the SRAM
table, TopMetal2 spacing, current density, the antenna check and the
survivor proofs, the last two beside the sign-off command::

    survivor 4     PROVED       369 s
    survivor 15    PROVED        21 s
    survivor 32    PROVED        65 s
    trial level 5  FAILED        38 s  (trial, counterexample expected)
    trial level 4  FAILED        13 s  (trial, counterexample expected)
    PASS survivors
    antenna: deck finished in 2128 s
    antenna: 31 rule categories, 0 markers
    PASS check-antenna

The current density check, now on each segment's own shape, gave the
figures of run r29 on r27's currents (worst 9.2%, VSS Metal1 at (1788.01,
1009.26)), since the layout and the sign-off's IR analysis are the same.
The proofs hold scan_en low; the README gives what they assume and cut
out.

Hand-off and trials
-------------------

``make handoff``, ``make handoff-check`` and ``make check-trials`` then ran
in the clone at 8acfe2d, 11 min 21 s together. The hand-off check passed
with r27's figures, the models reading 0.18 and 0.21 ns less setup and
hold slack on the soft outputs than the flat timing at the slow corner::

    slow_1p08V_125C  setup    0.071170   0.250305 -0.179135
    slow_1p08V_125C  hold     5.642263   5.856826 -0.214563
    PASS handoff-check

Each of the eight trials failed its check as it should (scan, scan-gate,
xprop, clocks, clocks-parasitics, antenna, antenna-area and layout, the
last with the current density check of run r29)::

    trials: 8 passed, 0 failed

Figures
-------

Every figure of the sign-off and of the clock check equals r25's, so the
README and the release notes keep r25's figures and name r30 beside them.
Streaming power, the clock report and the latency report were not made
again, because the layout is r25's.
