r31: release run with the proof of mutant survivor 14
=====================================================

Run r31 judges the release clone of run r30 again after it pulled commit
0c771cf, which adds the proof of mutant survivor 14 and a third trial to
``make check-survivors``. No input of any flow stage changed, so ``make
release THREADS=8`` rebuilt nothing and judged r30's databases, which are
r25's byte for byte.

Result
------

``make release`` took 37 min 30 s. Sign-off ended as in r25, r27 and r30,
in SIGNOFF FAIL on the mutant bar alone, with the same draw and survivors
and the record of runs/signoff.csv passing unchanged::

    FAIL  mutants      1 of 2 items passed, 1529 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 1863 s
    PASS  drc          3 of 3 items passed, 1927 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed, the survivor proofs with seven checks beside the
sign-off command::

    survivor 4     PROVED       576 s
    survivor 15    PROVED        20 s
    survivor 32    PROVED        67 s
    trial level 5  FAILED        42 s  (trial, counterexample expected)
    trial level 4  FAILED        16 s  (trial, counterexample expected)
    survivor 14    PROVED         2 s
    trial outbuf   FAILED         3 s  (trial, counterexample expected)
    PASS survivors

The floorplan check passed 38 items with the starting utilization of
50.8% as its listed miss, and the scan shift, four-state, clock, TopMetal2
spacing, current density and antenna checks passed as in r30::

    antenna: deck finished in 2100 s
    antenna: 31 rule categories, 0 markers
    PASS check-antenna

Mutant 4's proof took 576 s here against 369 s in r30 and 518 s in the
working checkout, with the sign-off command and the antenna check on the
other cores. The limit is 1,800 s a proof.

Not run again
-------------

The hand-off views, ``make handoff-check`` and ``make check-trials`` ran in
r30 on the same layout and were not repeated. Streaming power, the clock
report and the latency report are r25's.
