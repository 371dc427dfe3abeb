r19: release run of release 1.2
===============================

Run r19 built release 1.2 from an empty build folder and judged it under
the release bars. A fresh clone of commit 9d52558 (the release clone),
beside a copy of the specification's lock and with build/ a link to an
empty cache folder, ran ``make final THREADS=8`` from synthesis to the GDS.
On that layout ``signoff run signoff/gaura_wpmr.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``
renewed runs/signoff.csv, because the clock gates move power, cells, area,
slack and endpoints by design and the record check would otherwise hold
them to release 1.1's figures. The file was committed (d7d3bfe) and pulled
into the clone, which changed no input of any stage, and ``make release
THREADS=8`` then ran the project's checks and the whole sign-off on the
same databases.

.. image:: final.png
   :width: 600

Result
------

Sign-off ended in SIGNOFF FAIL on one item, the mutant bar over all
modules::

    FAIL  mutants      1 of 2 items passed, 1517 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Under the release bars a listed item still fails. The five survivors and
what stands in for them are in the README (Open). Every own check passed::

    38 passed, 1 listed misses, 0 failed        (floorplan; the starting utilization, 50.8%)
    PASS check-scan                             (3 chains, 0 wrong bits)
    PASS check-xprop
    PASS check-clocks
    PASS check-layout                           (TopMetal2 spacing, current density)

Build
-----

================  ============  ============
Stage             r15, 8 thr.   r19, 8 thr.
================  ============  ============
place             3 min 19 s    3 min 49 s
cts               3 min 19 s    6 min 51 s
route             55 min 13 s   50 min 37 s
eco               15 min 45 s   14 min 49 s
finish            6 min 51 s    6 min 05 s
================  ============  ============

The clock stage takes longer because it splits the gates and delays each
one in rounds (run r18). The ECO stage's own lines::

    [INFO FLW-0090] Routed: 0 setup, 0 hold and 0 test-mode hold endpoints miss, 41 pins over their slew limit, 0 over a Liberty limit.
    [INFO FLW-0116] Routed: 0 hold and 0 test-mode hold endpoints under 0.03 ns.
    [INFO FLW-0105] Edits written to build/gaura_wpmr/eco_round1.tcl: 3 cells new or changed, 0 removed, 4 nets new or changed, 0 removed.
    [INFO FLW-0118] Design state after the edits equals the edit session's: 138887 cells and nets.
    [INFO FLW-0098] Routing round done in 637 s, 0 router markers.

The synthesized netlist (sha256 f527a608926967b7), the placed database
(610bf81fe8894152) and the clock-tree database (43585c9f20f94a2b) of the
release clone equal those of the same commit built in the working folder at
8 threads. Routing and the later stages were built only in the release
clone.

Clock tree
----------

From tests/power/clock_share.tcl and tests/power/tree_summary.py on the
final databases of r15 and r19, and sign-off's power tables:

==================================  ============  ============
Clock network                       r15           r19
==================================  ============  ============
Clock gates                         5             268
Buffers: buf_16                     1,312         1,854
Buffers: buf_8, buf_4, buf_2        39, 1, 5      27, 1, 263
Delay cell before the out_clk pad   1             1
Leaf buffers (drive only sinks)     975           1,419
Cells from the clk pad to a sink    12 to 18      12 to 21
Power of the clock cells            36.3 mW       13.9 mW
Above the gates                     n/a           9.0 mW
The gates themselves                0.02 mW       0.71 mW
Below the gates                     n/a           4.2 mW
==================================  ============  ============

The buffers between the trunk and the gates run in every clock. Below the
gates, 1,900 clock cells run only when their gate opens. The tree above the
leaves took 12.2 mW in r15 (run r17), so gating took off most of what it
could reach, and the tree above the gates is now most of the clock power.

==============================  ===========  ===========
Clock check, slow corner        r15          r19
==============================  ===========  ===========
Insertion, latest flop          2.934 ns     2.983 ns
Core skew (flops, SRAM pins)    0.454 ns     0.468 ns
Earliest SRAM clock pin         2.479 ns     2.515 ns
Divider flop                    1.793 ns     1.780 ns
clk_div2 registers              3.139 ns     2.872 ns
out_clk at its pad input        3.207 ns     2.982 ns
Port skew in scan_shift         0.960 ns     1.047 ns
Hold cells                      0.69%        1.04%
Worst clock-pin slew (typical)  129 ps       75 ps
==============================  ===========  ===========

Power
-----

=====================  ========  ========
Power at the workload  r15       r19
=====================  ========  ========
Clock network          36.3 mW   13.9 mW
Sequential cells       38.2 mW   9.1 mW
Combinational cells    5.7 mW    5.5 mW
SRAMs                  1.0 mW    1.0 mW
Pads                   13.2 mW   12.8 mW
Total                  94.3 mW   42.3 mW
=====================  ========  ========

Run r17 expected 45 to 50 mW. The figure is an estimate at the typical
corner from the workload run without cell delays, 81% of which is spent in
DP_RESET.

Not run
-------

No second clone was built to the GDS in this run, so the repeatability of
the routed and final databases rested on release 1.1's runs and on the
equal databases up to the clock tree until run r21 built one. The stricter
antenna deck was run by hand on the GDS (README). The power while streaming
alone was not measured in this run (see run r20).
