r25: release run with the SRAM tie cells beside their pins
==========================================================

The stricter antenna deck had marked three nets into OUTBUF on r23's GDS,
at cumulative ratios of 205.4, 280.6 and 201.5 against the rule's 200. The
kit's deck, which sign-off runs, passes them. Run r25 finds their cause,
changes the placement and route stages (commit 54cf85a), and builds and
judges release 1.2 again from an empty build folder.

Cause
-----

A clip of r23's GDS around OUTBUF's east edge (2700 to 2930 um by 560 to
1130 um) gives the same three marks under the stricter deck in 37 s. A
KLayout netlist of the clip, traced from each marked gate layer by layer,
shows that two of the three nets are not the ones that the README named by
position. All three are tied-off inputs:

==============  =====================  ==================  ============
Pin             Tie cell at (um)       Distance, x plus y  Ratio, Ant.b
==============  =====================  ==================  ============
B_DIN[18]       tielo (2909.2, 828.6)  337 um              205.4
A_ADDR[7]       tielo (2907.3, 743.9)  335 um              280.6
A_BIST_DIN[12]  tielo (2907.3, 592.7)  331 um              201.5
==============  =====================  ==================  ============

A_ADDR[7] is the constant top bit of the buffer address. Each net runs 165
to 200 um on Metal4 beside the macro and reaches its tie cell through a
short Metal5 segment, so up to Metal4 the macro's gates see 33 to 38 um2 of
Metal4 and no diffusion, which the stricter deck counts layer by layer. The
route stage puts a diode on every SRAM input, but left out tied inputs on
the assumption that a tie cell stands next to its pin.

That holds for seven of the eight SRAMs (every tie cell within 34 um of its
pin in r23), but not for OUTBUF. repair_tie_fanout puts each tie cell on its
pin, inside the macro's 10 um halo, and global placement then moved all 279
of OUTBUF's tie cells into a strip along the core's east edge (x from 2889
to 2914 um, y from 427 to 1062 um), 260 to 373 um from their pins.

Global placement alone, run again on r25's power-grid database with the
stage's settings at 4 threads, shows the pattern. Every OUTBUF tie cell
lands at x = 2908.1 um, against the core's east edge, and 281 to 286 um
south of its pin (253 of them), or between 431.6 and 438.3 um, against the
core's south edge, for the 26 whose pins lie within 70 um of the macro's
south end. The shift is half the difference of the macro's width and height
((702.83 - 136.97) / 2 = 282.9 um), which is where the pins would be if the
placer turned the pin offsets of the R90 instance about the wrong point; an
eastward shift of the same size ends at the core edge. The placer's code was
not read, so this is the likely cause, not a proven one. It also means that
global placement aims every net into OUTBUF about 283 um off, and only the
cells that a stage moves to the pins afterwards (tie cells, drivers and the
flops that register its outputs) are corrected.

Fix
---

- The placement stage now moves each tie cell that drives one SRAM pin
  alone to a point 4 um outside the macro edge at that pin, right after
  global placement, as it already did for the flops that register SRAM
  outputs. The clock and route stages repeat the move with the other
  drivers of SRAM pins. On r23's placed database this brought every OUTBUF
  tie cell within 24 um of its pin after legalization.
- The route stage's diodes leave out a tied input only while its tie cell
  stands within 30 um of the pin. In r25 this added 16 diodes (608 against
  592), at tie cells that legalization in the clock stage had left over
  30 um from their pins. In r25's final database 10 of the 1,871 tied
  SRAM inputs have their tie cell 30 to 46 um away (x plus y, from the
  cell's centre), and none further.

Build and result
----------------

A fresh clone of 54cf85a (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in 3,901 s. The record was renewed from that
layout with ``signoff run signoff/gaura_wpmr.toml -j 8 --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals --out
build/signoff/record``, because the shorter tie wires move wire length,
slack and power. The file was committed with the layout picture (dd58b77)
and pulled into the clone, which changed no input of any stage, and ``make
release THREADS=8`` then judged the same databases (2,085 s).

.. image:: final.png
   :width: 600

Sign-off ended as in r23, in SIGNOFF FAIL on the mutant bar alone, with the
same draw and the same five survivors::

    PASS  antenna      1 of 1 items passed, 118 s
    FAIL  mutants      1 of 2 items passed, 1360 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed (floorplan 38 passed with the starting utilization,
50.8%, as its listed miss; scan shift; four-state; clocks; TopMetal2
spacing and current density).

The stricter antenna deck, run by hand on r25's GDS with KLayout at 4
threads (26 min 32 s), gave no marker: the report holds 0 items, against 24
(three nets, two gates each, four layers) on r23's GDS.

============================  ============  ============
Figure                        r23           r25
============================  ============  ============
Stricter antenna deck         3 nets        0 nets
OUTBUF tie cells over 100 um  279           0
Wire length                   2.750 m       2.650 m
Setup, slow: internal         +0.485 ns     +0.541 ns
Setup, slow: soft outputs     +0.295 ns     +0.250 ns
Hold, fast                    +0.0414 ns    +0.0319 ns
Hold, slow                    +0.182 ns     +0.162 ns
Core skew, slow               0.493 ns      0.464 ns
Insertion, slow               3.069 ns      3.050 ns
clk_div2 registers            2.937 ns      2.915 ns
out_clk at its pad input      3.080 ns      3.025 ns
Port skew in scan_shift       1.027 ns      1.029 ns
Worst clock-pin slew (typ.)   122.7 ps      114.6 ps
Hold cells                    613, 0.97%    595, 0.94%
Cell area                     1.0403 mm2    1.0399 mm2
Power, workload               37.87 mW      37.85 mW
Power, streaming              147.0 mW      147.0 mW
IR drop VDD, VSS              0.14, 0.10%   0.14, 0.10%
IR drop while streaming       0.36, 0.35%   0.36, 0.35%
Current density (bound)       77.5%         77.4%
Current density, streaming    99.3%         99.3%
============================  ============  ============

The route stage took 33 min 59 s, against 51 min 25 s in r23, but the
second clone of the same build took 52 min 03 s while other jobs shared
the machine, so the time follows the load and is no measure of the change.

The clock tree's cells are the same as in r23 (tests/power/tree_summary.py
on both final databases: 268 gates, 149, 300, 1,437 and 336 buffers of
buf_16, buf_8, buf_4 and buf_2), and the clock stage printed the same skew
and leaf counts. The changes in slack and skew come from the rerouted
nets. The soft outputs lost 0.045 ns of setup, and keep 0.250 ns.

Not run
-------

No proof of the five surviving mutants was run. The stricter antenna deck
is not part of ``make release``; it was run by hand as before. No second
clone was built within this run; run r26 built one afterwards and gave
r25's databases byte for byte.
