r35: release run with the leaves moved back to their registers
===============================================================

Trial r33 moved 20 leaf buffers of the clock tree back to their registers on
r32's placed database and took the worst clock-pin slew from 145.8 to
120.0 ps. Commit e83a748 puts that step into the clock stage, and r35 builds
and judges it from an empty build folder.

Build
-----

A fresh clone of e83a748 (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in 83 min. The clock stage moved the same 20
leaves as the trial::

    [INFO FLW-0134] Leaf clkbuf_2_1__f_clk_gated_copy_31 moved to its 5 registers from 171 um outside their box.
    [INFO FLW-0068] Mean flop arrival set to 3.169 ns at the slow corner, the latest gate's registers at 3.259 ns.

Global route ended with no overflow and detailed routing with no violation.
Setup moved from +0.374 to +0.446 ns, so the record was renewed from this
layout with ``signoff run signoff/gaura_wpmr.toml -j 8 --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals --out
build/signoff/record`` and committed with the layout picture (dab0f9f).
The clone pulled it, which changed no input of a stage, and ``make release
THREADS=8`` judged the same databases in 33 min.

Result
------

Sign-off ended as in r32, in SIGNOFF FAIL on the mutant bar alone, with the
same draw and the same five survivors::

    FAIL  mutants      1 of 2 items passed, 1445 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The scan, four-state, clock and layout checks and the survivor proofs
passed (mutant 4 proved in 380 s). The stricter antenna deck failed, for the first time since r25::

    antenna: deck finished in 1855 s
    antenna: 45 rule categories, 14 markers
    antenna: MISS Ant.b_Metal3: 2 markers
    antenna: MISS Ant.b_TopMetal2: 4 markers
    FAIL check-antenna

The 14 markers lie on two nets, each marked on every layer from the one
that first crosses the limit upwards. The D input of
u_eq.update_odd[4] (net _19343_) reaches 200.48 on Metal3 against 200 (200.68
from Metal4 upwards), and
the input of buffer fanout12823 (net net12823) 213.0 at TopMetal1, where
177.9 comes from Metal1 to Metal5 and 35.1 from TopMetal1, on which its
driver joins. OpenROAD's check_antennas, which the route stage repairs to
and sign-off runs, reads the same nets at 199.52 on Metal3 and 177.14 on
Metal5, and credits the driver's diffusion at TopMetal1. The leaf move
changed the detailed routes everywhere, and two of the 53 gate pins on
signal nets that OpenROAD reads over 80% of a limit came out over the limit
on the stricter deck.

The route stage's repair does not reach them. On r35's routed database,
repair_antennas with a ratio margin of 20% found no violation, although 55
gate pins there lie between 160 and 200 on OpenROAD's reading, so the
margin does not act on the kit's cumulative rules, the only ones that its
metal layers have. The ECO stage (commit
1cf30b9) therefore reads check_antennas' report of every net before it
extracts, and puts a diode beside each gate pin whose cumulative ratio on
some layer exceeds 80% of its limit, clock nets left out. Run r36 is the
release run with it.

======================================  ============  ============
Figure                                  r32           r35
======================================  ============  ============
Leaves moved                            none          20
Worst clock-pin slew, typical           145.8 ps      120.0 ps
Setup, slow: internal                   +0.374 ns     +0.448 ns
Setup, slow: soft outputs               +0.445 ns     +0.446 ns
Hold, fast                              +0.0330 ns    +0.0313 ns
Hold, slow                              +0.139 ns     +0.133 ns
Core skew, slow                         0.495 ns      0.482 ns
Insertion, slow                         3.174 ns      3.166 ns
clk_div2 registers, slow                3.050 ns      3.056 ns
out_clk at its pad input, slow          3.240 ns      3.246 ns
Port skew in scan_shift                 0.950 ns      0.951 ns
Hold cells                              662, 1.05%    761, 1.20%
Cell area                               1.042 mm2     1.044 mm2
Power, workload                         38.17 mW      38.22 mW
Power, streaming                        147.4 mW      147.5 mW
Stricter antenna deck                   0 markers     14 markers, 2 nets
======================================  ============  ============

The clock figures are the project's clock check on sign-off's parasitics
and the streaming power is ``make streaming-power`` in the same clone.

Not run
-------

No hand-off views, clock report, latency report or pad list were written
from r35, since its layout is not released. After the build, ``.ci/run``
in a fresh clone of e83a748, beside a copy of the lock and with an empty
HOME, passed all 8 steps in 18 min.
