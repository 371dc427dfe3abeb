r36: release run with antenna diodes from the ECO stage
=======================================================

Release run r35 took the leaf move into the clock stage and passed every
check as before except the stricter antenna deck, which marked two nets
that OpenROAD's antenna check passes (runs/r35_release.rst). Commit 1cf30b9
gives the ECO stage a diode beside each gate pin that OpenROAD reads over
80% of a limit, and r36 builds and judges it from an empty build folder.

Change
------

Before it extracts the routed database, the ECO stage's first round writes
check_antennas' report of every net, and lists each gate pin on a signal net
whose cumulative area ratio on some layer exceeds 80% of its limit. Each gets
an sg13g2_antennanp at its place, legalized with the round's other edits,
and the routing round routes those nets again. Clock nets are left out, so
that no diode loads the balanced tree. The 80% covers both of r35's nets:
OpenROAD read them at 199.5 and 177.1 of 200, where the deck found 200.7
and 213.0. Before the release run, the changed stage ran on a copy of r35's
build at 6 threads, and ``make check-antenna`` on the result marked nothing
(1,759 s).

::

    [INFO FLW-0135] 53 gate pins over 80% of an antenna limit.
    [INFO FLW-0095] 58 nets touched, 53 of them with wires destroyed; the other nets keep theirs.
    [INFO FLW-0098] Routing round done in 1187 s, 0 router markers.
    [INFO FLW-0136] After the routing round: 0 antenna violations, 1 gate pins over 80% of a limit.

The new routes broke one net on OpenROAD's check, which the routing round's
own antenna repair mended with one more detailed route, so the ECO stage
took 25 min 48 s against 13 min 01 s in r35.

Build and result
----------------

A fresh clone of 1cf30b9 (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in 97 min. Every database up to the routed one
equals r35's byte for byte, and the ECO and final databases equal those of
the 6-thread trial above. The record was renewed from this layout with the
same command as in r35 and committed with the layout picture (04a18ed),
since the diodes move setup from +0.446 to +0.442 ns and the timed
endpoints from 45,639 to 45,643. The clone pulled it, which changed no
input of a stage, and ``make release THREADS=8`` judged the same databases
in 38 min.

.. image:: final.png
   :width: 600

Sign-off ended as in r32 and r35, in SIGNOFF FAIL on the mutant bar alone,
with the same draw and the same five survivors::

    FAIL  mutants      1 of 2 items passed, 1681 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 1805 s
    PASS  drc          3 of 3 items passed, 1974 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed, the stricter antenna deck among them::

    39 passed, 0 listed misses, 0 failed
    antenna: deck finished in 2098 s
    antenna: 31 rule categories, 0 markers
    PASS check-antenna

The scan shift simulation, the four-state simulation, the clock check with
the SRAM table, TopMetal2 spacing, current density and the survivor proofs
(mutant 4 in 508 s) passed too.

============================  ============  ============  ============
Figure                        r32           r35           r36
============================  ============  ============  ============
Worst clock-pin slew (typ.)   145.8 ps      120.0 ps      120.0 ps
Setup, slow: internal         +0.374 ns     +0.448 ns     +0.442 ns
Setup, slow: soft outputs     +0.445 ns     +0.446 ns     +0.446 ns
Hold, fast                    +0.0330 ns    +0.0313 ns    +0.0313 ns
Hold, slow                    +0.139 ns     +0.133 ns     +0.133 ns
Core skew, slow               0.495 ns      0.482 ns      0.497 ns
Insertion, slow               3.174 ns      3.166 ns      3.174 ns
clk_div2 registers            3.050 ns      3.056 ns      3.056 ns
out_clk at its pad input      3.240 ns      3.246 ns      3.246 ns
Port skew in scan_shift       0.950 ns      0.951 ns      0.952 ns
Hold cells                    662, 1.05%    761, 1.20%    761, 1.20%
Cell area                     1.042 mm2     1.044 mm2     1.044 mm2
Wire length                   2.667 m       2.668 m       2.668 m
Power, workload               38.17 mW      38.22 mW      38.22 mW
Power, streaming              147.4 mW      147.5 mW      147.5 mW
IR drop VDD, VSS              0.12, 0.10%   0.12, 0.10%   0.12, 0.10%
IR drop while streaming       0.33, 0.35%   0.33, 0.35%   0.33, 0.35%
Current density               17.1%         16.6%         16.6%
Current density, streaming    34.1%         34.1%         34.1%
Stricter antenna deck         0 markers     14 markers    0 markers
============================  ============  ============  ============

The clock figures are the project's clock check on sign-off's parasitics,
and the streaming figures are ``make streaming-power`` in the same clone.
The clock stage moved the same 20 leaves as in r33 and r35. The clock tree
has 268 gates and 2,308 buffers (tests/power/tree_summary.py: 149, 299,
1,442 and 417 of buf_16, buf_8, buf_4 and buf_2, and one delay cell),
against 2,285 in r32, and the clock stage put 412 delay buffers ahead of
gates, muxes and SRAM clock pins, against 389. The tree above the gates
takes 7.26 of the clock network's 9.77 mW. The worst clock-pin slew is at
register y[2] of the equalizer. The diodes leave the clock nets as they
were, yet the latest clock pin is 8 ps later than in r35 and the core skew
15 ps wider. The cause was not traced. The coupling of the rerouted nets
to clock wires beside them is a likely one, which was not checked.

Not run
-------

No second clone of r36 was built. ``make handoff``, ``make
handoff-check``, ``make check-trials``, the clock report, the latency
report and the pad list ran in the release clone after the release run.
``.ci/run`` in a fresh clone of the documented head (80240a3), beside a
copy of the lock and with an empty HOME, passed all 8 steps in 15 min 17 s.
