r33: clock stage trial with leaves moved back to their registers
=================================================================

In r32 the worst clock-pin slew was 145.8 ps at the typical corner against
sign-off's 150 ps, at register carry_held[17] of the equalizer's even tap
update. Its buf_4 leaf stood at (2264.5, 920.3) um, south of TRAIN, while
its five registers lay north of it (y from 1079 to 1200 um). The tree
builder can put a leaf inside a macro's halo, and legalization then takes it
to the nearest free row, which can be on the macro's far side. A script on
r32's final database found 20 of the 1,039 clock buffers that drive only
registers more than 50 um outside their registers' box, the worst 170 um.

Trial
-----

The clock stage of commit 204bc46 was changed in a branch of its own: after
it legalizes the clock buffers, it moves each tree-builder leaf (a buffer
named clkbuf_* on a clock net that drives only registers) that stands more
than 50 um outside its registers' box to the box's centre, and legalizes
again. The stage was run at 8 threads in a build folder of its own that
held r32's databases up to placement, and the flow went on through routing,
the ECO stage and the finishing stage. Sign-off's parasitics, clocks,
slack, placement and routing checks and the project's clock check then ran
on the result::

    [INFO FLW-0134] Leaf clkbuf_2_1__f_clk_gated_copy_31 moved to its 5 registers from 171 um outside their box.
    [INFO FLW-0068] Mean flop arrival set to 3.169 ns at the slow corner, the latest gate's registers at 3.259 ns.
    PASS  clocks       18 of 18 items passed, 244 s

Result
------

========================================  ============  ============
Figure                                    r32           r33 (trial)
========================================  ============  ============
Leaves moved                              none          20
Worst clock-pin slew, typical             145.8 ps      120.0 ps
Setup, slow: internal                     +0.374 ns     +0.448 ns
Setup, slow: soft outputs                 +0.445 ns     +0.446 ns
Hold, fast                                +0.0330 ns    +0.0313 ns
Core skew, slow                           0.495 ns      0.482 ns
Insertion, slow                           3.174 ns      3.166 ns
clk_div2 registers, slow                  3.050 ns      3.056 ns
out_clk at its pad input, slow            3.240 ns      3.246 ns
Port skew in scan_shift                   0.950 ns      0.951 ns
Hold cells                                662, 1.05%    761, 1.20%
Delay buffers ahead of gates              389           412
Wire length                               2.667 m       2.668 m
========================================  ============  ============

The worst slew is now at register y[2] of the equalizer (120.0 ps), and
the slew margin grows from 4 to 30 ps. The mean flop arrival and the latest
gates stay where they were (the clock stage's estimate gives 3.169 against
3.160 ns), because a moved leaf's wire from its gate grows by about as much
as its wire to the registers shrinks, so the trial does not win back the
insertion margin that r32 lost (design review O1). It costs 99 hold cells
more.

Not run
-------

The trial ran no DRC, LVS, antenna, IR drop, power, gate-level or
equivalence check, and no release run. Commit e83a748 later put the
change into the clock stage, and release run r35 built it from an empty
folder with a renewed record, since it moves setup slack by 19%.
