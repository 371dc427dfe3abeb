r23: release run of release 1.2 with sized clock leaves
========================================================

Run r23 built release 1.2 again from an empty build folder, with the clock
stage of commit 9d7fbf1 (run r22), and judged it under the release bars. A
fresh clone of 9d7fbf1 (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` from synthesis to the GDS in 4,990 s. On that
layout ``signoff run signoff/gaura_wpmr.toml -j 8 --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--out build/signoff/record`` renewed runs/signoff.csv, because the smaller
leaves move power, cell area and slack by design and the record check
would otherwise hold them to r19's figures. The file was committed
(68b75c0) with the layout picture and pulled into the clone, which changed
no input of any stage, and ``make release THREADS=8`` then ran the
project's checks and the whole sign-off on the same databases (2,140 s).

.. image:: final.png
   :width: 600

Result
------

Sign-off ended in SIGNOFF FAIL on one item, the mutant bar over all
modules, with the same draw and the same five survivors (4, 14, 15, 17 and
32) as r19::

    FAIL  mutants      1 of 2 items passed, 1644 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed::

    38 passed, 1 listed misses, 0 failed        (floorplan; the starting utilization, 50.8%)
    PASS check-scan
    PASS check-xprop
    PASS check-clocks
    PASS check-layout                           (TopMetal2 spacing, current density)

Build
-----

================  ============  ============
Stage             r19, 8 thr.   r23, 8 thr.
================  ============  ============
place             3 min 49 s    2 min 40 s
cts               6 min 51 s    5 min 39 s
route             50 min 37 s   51 min 25 s
eco               14 min 49 s   13 min 23 s
finish            6 min 05 s    6 min 20 s
================  ============  ============

The clock stage's lines::

    [INFO FLW-0133] Below the clock gates, 270 buffers resized to buf_8 and 1302 leaves to buf_4.
    [INFO FLW-0061] Core clock at the slow corner: flops 2.761 to 3.212 ns, mean 3.094, SRAMs 2.742 to 2.905, skew 0.470 ns

Global routing ended with no overflow, after extra iterations that r19 did
not need. The ECO stage's own lines::

    [INFO FLW-0090] Routed: 0 setup, 0 hold and 0 test-mode hold endpoints miss, 32 pins over their slew limit, 0 over a Liberty limit.
    [INFO FLW-0116] Routed: 1 hold and 1 test-mode hold endpoints under 0.03 ns.
    [INFO FLW-0105] Edits written to build/gaura_wpmr/eco_round1.tcl: 5 cells new or changed, 0 removed, 8 nets new or changed, 0 removed.
    [INFO FLW-0118] Design state after the edits equals the edit session's: 138907 cells and nets.
    [INFO FLW-0098] Routing round done in 570 s, 0 router markers.

The placed database of the release clone (sha256 610bf81fe8894152) equals
r19's, since no input before the clock stage changed, and its clock-tree
database (f36ca3b7ab26a779) equals that of trial C of run r22, built from
r19's placed database at 8 threads in a folder of its own. Routing and the
later stages were built only in the release clone.

Clock tree
----------

From tests/power/clock_share.tcl and tests/power/tree_summary.py on the
final databases, with each run's sign-off power table at the workload:

==================================  ============  ============
Clock network                       r19           r23
==================================  ============  ============
Clock gates                         268           268
Buffers: buf_16                     1,854         149
Buffers: buf_8, buf_4, buf_2        27, 1, 263    300, 1,437, 336
Leaf buffers (drive only sinks)     1,419         1,419
Cells from the clk pad to a sink    12 to 21      13 to 22
Power of the clock cells            13.9 mW       9.4 mW
Above the gates                     9.0 mW        6.9 mW
The gates themselves                0.71 mW       0.66 mW
Below the gates                     4.2 mW        1.8 mW
==================================  ============  ============

==============================  ===========  ===========
Clock check, slow corner        r19          r23
==============================  ===========  ===========
Insertion, latest flop          2.983 ns     3.069 ns
Core skew (flops, SRAM pins)    0.468 ns     0.493 ns
Earliest SRAM clock pin         2.515 ns     2.576 ns
Divider flop                    1.780 ns     1.885 ns
clk_div2 registers              2.872 ns     2.937 ns
out_clk at its pad input        2.982 ns     3.080 ns
Port skew in scan_shift         1.047 ns     1.027 ns
Hold cells                      1.04%        0.97%
Worst clock-pin slew (typical)  75 ps        123 ps
==============================  ===========  ===========

The clock pins see more slew from a buf_4 than from a buf_16. The worst,
122.7 ps against sign-off's 150 ps, is u_core.u_eq.filter_word[8], one of
six loads of a buf_4 leaf below the equalizer's filter gate whose loads
span 178 by 434 um: that gate has 21 registers, under the 32 at which the
clock stage splits a gate by place, and they lie far apart. The tree is
later by 0.09 ns at the slow corner, and the core skew wider by 0.025 ns;
both stay within their targets.

Power
-----

====================  ============  ============  ============  ============
Power, typical        r19 workload  r23 workload  r19 stream    r23 stream
====================  ============  ============  ============  ============
Clock network         13.9 mW       9.4 mW        32.7 mW       18.0 mW
Sequential cells      9.1 mW        9.0 mW        36.6 mW       36.4 mW
Combinational cells   5.5 mW        5.5 mW        30.3 mW       30.2 mW
SRAMs                 1.0 mW        1.0 mW        28.0 mW       28.0 mW
Pads                  12.8 mW       12.8 mW       34.3 mW       34.3 mW
Total                 42.3 mW       37.9 mW       161.9 mW      147.0 mW
====================  ============  ============  ============  ============

The workload figures are sign-off's power check of each release run; the
streaming figures are ``make streaming-power THREADS=4`` on each release
clone's layout (r19's in run r20). Run r22 estimated 4.5 mW and 14.9 mW of
saving before routing; the routed layouts give 4.5 mW and 14.9 mW. Against
release 1.1 (r15: 94.3 mW and 172.3 mW) the power falls by 60% at the
workload and by 14.7% (25.3 mW) while streaming, where run r17 expected
about 24 mW. All are estimates at the typical corner from runs without
cell delays.

While streaming, sign-off's ir check gives 0.361% on VDD and 0.349% on
VSS, and the project's current density check a bound of 99.3% on VSS
Metal2 (the largest current of the layer, 0.576 mA, on its narrowest
shape, 0.29 um), against 96.5% in r20. At the workload the drops are
0.138% and 0.097% and the worst bound 77.5% (VSS Metal4).

Not run
-------

No second clone was built to the GDS in this run; run r24 built one
afterwards and gave r23's databases byte for byte. Trials that keep a
larger leaf where a gate's registers lie far apart were not run.

Stricter antenna deck
---------------------

The copy of the kit's antenna deck from sign-off's notes on closing (IHP
SG13G2), which does not count a diode that only a higher metal joins, was
run by hand on r23's GDS with KLayout at 4 threads (about 28 minutes). It
marked three nets, each at two gates inside OUTBUF's outline at the height
of the macro's pins B_DIN[18], A_ADDR[2] and B_DIN[12] on its east edge::

    Ant.b  205.39  gates at (2843.6, 1111.7) and (2845.2, 1111.7) um, Metal4 ratio 187.7
    Ant.b  280.59  gates at (2801.6, 1025.3) and (2803.2, 1025.3) um, Metal4 ratio 186.2
    Ant.b  201.46  gates at (2839.4, 870.8) and (2841.4, 870.8) um, Metal4 ratio 164.2

The notes let a ratio of up to 220 stand under this copy; 280.59 is over
that. On r19 the copy marked one net at 200.08. The kit's own deck, which
sign-off's antenna and drc checks run, passes all three. No repair was
tried in this run.
