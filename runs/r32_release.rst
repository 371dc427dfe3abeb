r32: release run with the core at 52%
======================================

The clock gates of release 1.2 took 4,725 hold multiplexers out of the
netlist, so the synthesized design filled 50.8% of the core that had been
sized at the RTL freeze, against the specification's 52% within a point.
The floorplan check listed it as a miss in every release run from r19 to
r31. Run r32 lowers the core by seven rows inside the frozen die and builds
and judges release 1.2 again from an empty build folder.

Cause and change
----------------

The floorplan log of r25 gives 767,520 um² of cells and 701,993 um² of
macros, so 52% takes a core of 2.826 mm². The core's width, 2,525.76 um, is
the least that the south macro row, OUTBUF and the formatter band take, so
only its height can give. Commit 704870f sets 296 rows (1,118.88 um) where
there were 303 (1,145.34 um), with the core's origin moved from (390.24,
427.14) to (390.24, 442.26) so that it stays centred between the pad rows
to within a row. The die, the pad ring, the pinout and every placement rule
are unchanged. The macro rows stay flush with the core's edges, so the band
of logic between them is 26.46 um lower (844.94 um). The floorplan check
now holds the layout to this core, and the specification's floorplan
section derives it. Design review cases O1 and O2 cover the change.

::

    [INFO FLW-0010] Cell area 767520 um2, macro area 701993 um2
    [INFO FLW-0011] Die 3306.00 x 2000.00 um, core 2525.76 x 1118.88 um at (390.24, 442.26)
    [INFO FLW-0012] Starting utilization 52.0%

Build and result
----------------

A fresh clone of 704870f (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in about 78 min. Global route ended with no overflow
(11.64% of the resources used, against 11.61% in r25), and detailed routing
with no violation. The record was renewed from that layout with ``signoff
run signoff/gaura_wpmr.toml -j 8 --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals --out
build/signoff/record``, since the core's area, the wiring, slack and power
move. The file was committed with the layout picture (204bc46) and pulled
into the clone, which changed no input of any stage, and ``make release
THREADS=8`` judged the same databases in 40 min, with the antenna check and
the survivor proofs beside it.

.. image:: final.png
   :width: 600

Sign-off ended as in r25 to r31, in SIGNOFF FAIL on the mutant bar alone,
with the same draw and the same five survivors::

    FAIL  mutants      1 of 2 items passed, 1397 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 1778 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed, and the floorplan check now with no listed miss::

    info: utilization with the scan flops 55.6%
    39 passed, 0 listed misses, 0 failed

The scan shift simulation, the four-state simulation, the clock check with
the SRAM table, TopMetal2 spacing, current density, the stricter antenna
deck (0 markers, 1,919 s) and the survivor proofs (mutant 4 in 608 s) all
passed.

============================  ============  ============
Figure                        r25           r32
============================  ============  ============
Core                          2.893 mm2     2.826 mm2
Starting utilization          50.8%         52.0%
With the scan flops           54.3%         55.6%
Wire length                   2.650 m       2.667 m
Setup, slow: internal         +0.541 ns     +0.374 ns
Setup, slow: soft outputs     +0.250 ns     +0.445 ns
Hold, fast                    +0.0319 ns    +0.0330 ns
Hold, slow                    +0.162 ns     +0.139 ns
Core skew, slow               0.464 ns      0.495 ns
Insertion, slow               3.050 ns      3.174 ns
clk_div2 registers            2.915 ns      3.050 ns
out_clk at its pad input      3.025 ns      3.240 ns
Port skew in scan_shift       1.029 ns      0.950 ns
Worst clock-pin slew (typ.)   114.6 ps      145.8 ps
Hold cells                    595, 0.94%    662, 1.05%
Cell area                     1.040 mm2     1.042 mm2
Power, workload               37.85 mW      38.17 mW
Power, streaming              147.0 mW      147.4 mW
IR drop VDD, VSS              0.14, 0.10%   0.12, 0.10%
IR drop while streaming       0.36, 0.35%   0.33, 0.35%
Current density               9.2%          17.1%
Current density, streaming    32.3%         34.1%
============================  ============  ============

The clock figures are the project's clock check on sign-off's parasitics,
and the streaming figures are ``make streaming-power`` in the same clone.
Sign-off's power check splits r32's 38.17 mW into 9.71 mW of clock network,
9.04 mW of sequential cells, 5.56 mW of combinational cells, 1.02 mW of
SRAMs and 12.83 mW of pads, and the streaming run its 147.4 mW into 18.33,
36.38, 30.36, 28.03 and 34.35 mW.
The clock tree has the same 268 gates, and 2,285 buffers against 2,223
(tests/power/tree_summary.py: 149, 299, 1,442 and 394 of buf_16, buf_8,
buf_4 and buf_2, and one delay cell). The clock stage put 389 delay buffers
ahead of gates, muxes and SRAM clock pins, against 331.

Two margins are smaller than in r25. The clock stage set the mean flop
arrival 0.089 ns later than in r25 (3.160 against 3.071 ns on its own
estimate), because the tree builder's tree reaches the latest gates'
registers later on the new placement (clk_gate_copy_9, for one, at 3.248
against 3.124 ns)::

    [INFO FLW-0068] Mean flop arrival set to 3.160 ns at the slow corner, the latest gate's registers at 3.248 ns.
    [INFO FLW-0067] Divider clock at 2.116 ns after 5 buffers, target 2.060 ns

The divider is tuned to 1.1 ns before that mean, so it now switches at
2.025 ns against 1.873 ns after routing, which brings out_clk at its pad
input to 3.240 ns and the insertion to 3.174 ns, against 3.5 ns. The
divider's own branch also took a tenth buffer, because its buffer moved
34 um north with the core, but the delay buffers ahead of its pin make up
the target either way. The port skew in scan_shift is 0.08 ns smaller. The worst clock-pin slew at the typical corner,
145.8 ps against sign-off's 150 ps, is at a register of the equalizer's
even tap update (carry_held[17]). Its buf_4 leaf stands at (2264.5,
920.3) um, south of TRAIN, while its five registers lie north of it (y from
1079 to 1200 um), so the leaf's wire runs round the macro. That register is
also the latest clock pin (3.174 ns). The clock stage does not move a leaf
that legalization has pushed out of a macro's halo back towards its
registers.

The current density at the workload rose from 9.2% to 17.1% of the limit,
at a Metal1 rail of VDD at (2656.4, 793.8) um. Why that rail carries more
current than before was not looked into, and it stays far within the
limit.

Not run
-------

No second clone was built within this run. Afterwards, run r34 cloned the
head (1d7fa7a, whose stage inputs equal 704870f's) into another empty
folder beside its own copy of the lock and ran ``make final THREADS=8``:
every database from the floorplan to 6_final.odb and the DEF equal r32's
byte for byte, and the GDS equals r32's by strmcmp. r34 ran no sign-off of
its own. After the run,
``.ci/run`` in a fresh clone of the documented head (f558aca), beside a
copy of the lock and with an empty HOME, passed all 8 steps in 15 min 46 s.
Run r33 tried moving the far leaves back to their registers.
