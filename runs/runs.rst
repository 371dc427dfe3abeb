Runs
====

One row a run that decided something. Timing is from sign-off where the run
reached it, else the flow's own report, at the slow corner in func mode
(setup) and the fast corner (hold). Overflow is global-route overflow. DRC is
the kit's deck as sign-off runs it. Cell area is standard cells without pads
and macros.

===  =======  ===================  ======  ======  =======  ========  ============  =========  =======================
Run  Commit   Stage reached        WNS ns  TNS ns  Hold ns  Overflow  DRC           Cell area  Record
===  =======  ===================  ======  ======  =======  ========  ============  =========  =======================
r01  d4ede61  synthesis            n/a     n/a     n/a      n/a       n/a           0.80 mm2   r01_synthesis.rst
r02  d4ede61  placement            -0.23   -0.66   not run  n/a       n/a           1.00 mm2   r02_placement.rst
r03  80a7191  GDS, whole sign-off  -0.177  -1.016  +0.014   0         84504         1.08 mm2   r03_first_full_pass.rst
r04  73edb66  GDS, whole sign-off  +0.113  0       +0.022   0         0             1.08 mm2   r04_grid_fill_margins.rst
r05  33a65a1  ECO (finish failed)  -0.33   -1.38   +0.03    0         not run       n/a        r05_clean_rebuild_eco.rst
r06  a6cd0d5  GDS, SIGNOFF PASS    +0.586  0       +0.036   0         0             1.09 mm2   r06_clean_rebuild.rst
r07  e7f9128  ECO (other folder)   +0.338  0       +0.030   0         not run       n/a        r07_limit_buffers.rst
r08  cd6bb51  GDS, whole sign-off  +0.425  0       -0.013   0         1 (TM1Fil.b)  1.09 mm2   r08_release.rst
r09  c96fdea  PASS; own miss       +0.482  0       +0.008   0         0             1.10 mm2   r09_release.rst
r10  52e3773  release, PASS        +0.320  0       +0.008   0         0             1.10 mm2   r10_release.rst
r11  e49172e  PASS, other folder   +0.320  0       +0.044   0         0             1.10 mm2   r11_eco_incremental.rst
r12  e49172e  release, PASS        +0.320  0       +0.044   0         0             1.10 mm2   r12_release.rst
r13  ea32363  PASS, ECO check      +0.320  0       +0.044   0         0             1.10 mm2   r13_eco_state_check.rst
r14  e49172e  PASS, record         +0.320  0       +0.044   0         0             1.10 mm2   r12_release.rst
r15  f2cd68c  release, PASS        +0.320  0       +0.044   0         0             1.10 mm2   r15_release_head.rst
r16  f2cd68c  GDS, other folder    +0.320  0       +0.044   0         not run       1.10 mm2   r15_release_head.rst
r17  f2cd68c  analysis of r15      n/a     n/a     n/a      n/a       n/a           1.10 mm2   r17_power_analysis.rst
r18  ad8acbb  clock stage trials   -0.02   n/a     -0.01    n/a       n/a           n/a        r18_gated_clock_tree.rst
r19  d7d3bfe  release, FAIL        +0.232  0       +0.064   0         0             1.09 mm2   r19_release.rst
r20  075d864  streaming power      n/a     n/a     n/a      n/a       n/a           1.09 mm2   r20_streaming_power.rst
r21  8424da4  GDS, other clone     +0.232  0       +0.064   0         not run       1.09 mm2   r21_second_clone.rst
r22  9d7fbf1  clock stage trials   n/a     n/a     n/a      n/a       n/a           n/a        r22_leaf_buffers.rst
r23  68b75c0  release, FAIL        +0.295  0       +0.041   0         0             1.04 mm2   r23_release.rst
r24  68b75c0  GDS, other clone     +0.295  0       +0.041   0         not run       1.04 mm2   r24_second_clone.rst
r25  dd58b77  release, FAIL        +0.250  0       +0.032   0         0             1.04 mm2   r25_release.rst
r26  dd58b77  GDS, other clone     +0.250  0       +0.032   0         not run       1.04 mm2   r26_second_clone.rst
r27  bfaf666  release, FAIL        +0.250  0       +0.032   0         0             1.04 mm2   r27_release.rst
r28  33f7b64  placement trial      -0.17   -0.29   not run  n/a       n/a           n/a        r28_outbuf_pin_trial.rst
r29  24f472e  current density      n/a     n/a     n/a      n/a       n/a           1.04 mm2   r29_current_density.rst
r30  8acfe2d  release, FAIL        +0.250  0       +0.032   0         0             1.04 mm2   r30_release.rst
r31  0c771cf  release, FAIL        +0.250  0       +0.032   0         0             1.04 mm2   r31_release.rst
r32  204bc46  release, FAIL        +0.374  0       +0.033   0         0             1.04 mm2   r32_release.rst
r33  204bc46  GDS, clock trial     +0.446  0       +0.031   0         not run       1.04 mm2   r33_leaf_trial.rst
r34  1d7fa7a  GDS, other clone     +0.374  0       +0.033   0         not run       1.04 mm2   r32_release.rst
r35  dab0f9f  release, FAIL        +0.446  0       +0.031   0         0             1.04 mm2   r35_release.rst
r36  04a18ed  release, FAIL        +0.442  0       +0.031   0         0             1.04 mm2   r36_release.rst
r37  7dbf2ea  GDS, other clone     +0.442  0       +0.031   0         not run       1.04 mm2   r36_release.rst
r38  b8e1047  release, FAIL        +0.352  0       +0.041   0         0             1.04 mm2   r38_release.rst
r39  5178381  GDS, other clone     +0.352  0       +0.041   0         not run       1.04 mm2   r38_release.rst
r40  1b27a7e  release, FAIL        +0.352  0       +0.041   0         0             1.04 mm2   r38_release.rst
===  =======  ===================  ======  ======  =======  ========  ============  =========  =======================

In r09 sign-off passed, and the project's clock check then found out_clk at
its pad input 3.527 ns after the clk pad, over 3.5 ns. r10 is the release
run of release 1.0, whose worst setup is the soft outputs against out_clk.
r11 tried the incremental ECO stage in a second folder, whose build held
r10's stages up to routing, and r12 is the release run of release 1.1, built
from an empty folder; both gave the same databases. r13 added the ECO
stage's whole-design check in r11's folder, with the same databases again.
r15 is a release run of the head from an empty folder, and r16 a second
clone of the same commit in another folder at 7 threads, built to the GDS
side by side with it. Both gave r12's databases, byte for byte. r16 ran
no sign-off. Its row gives r15's sign-off figures, which hold for it
because its databases are the same, and its flow's own report of the soft
outputs after the ECO stage read the same setup (+0.32 ns).

r17 takes release 1.1's power apart by register bank, on r15's layout and
activity. r18 is eight trials of the clock stage on the gated netlist; its
row gives the flow's own slack after the last trial's repairs, at the
placement parasitics. r19 is the release run of release 1.2 from an empty
folder. Its sign-off failed on the mutant bar alone (25 of 30), with the
record of r19's own layout, which its clone renewed with ``--record --only``
on the same databases before the release sign-off.
r20 measures the power, IR drop and current density of r15's and r19's
layouts over the streaming part of the workload run, and repeats the mutant
check on commit 8424da4 with the same result as r19. r21 is a second
fresh clone built to the GDS, with r19's databases byte for byte; its row
gives r19's sign-off figures, which hold for it because its databases are
the same. r22 is four trials of the clock stage on r19's placed database
with smaller leaf buffers, judged on the stage's own figures and an
estimate of the clock power. r23 is the release run of release 1.2 with
the leaves of r22's trial C, from an empty folder; like r19 it failed on
the mutant bar alone, with the record renewed from its own layout. r24 is
a second fresh clone of the same build, with r23's databases byte for
byte; its row gives r23's sign-off figures. r25 moves the SRAM pins' tie
cells next to their pins, after the stricter antenna deck had marked three
long tie wires into OUTBUF on r23's GDS, and is the release run of that
commit from an empty folder; it fails on the mutant bar alone, like r23,
and the stricter deck marks nothing on its GDS. r26 is a second fresh
clone of r25's build, with r25's databases byte for byte; its row gives
r25's sign-off figures. r27 is a release run from an empty folder of the
commit that adds the antenna check to ``make release`` and the clock arcs
to the hand-off models; it rebuilt r25's databases byte for byte and ended
the same way, with every figure equal to r25's. r28 is a trial of the
placement stage on r27's grid database with stand-in ports for OUTBUF's
pins during global placement; its row gives the stage's own slack at
placement, and the flow kept its stage as it was. r29 takes the supply
currents of r27 and of r25's streaming run on each segment's own shape,
with the current density check of commit 24f472e. r30 is a release run
from an empty folder of the commit that adds the survivor proofs to ``make
release``; it rebuilt r25's databases byte for byte and ended as r27.
r31 judges r30's clone again at the commit that adds the proof of mutant
survivor 14, with the same result.
r32 lowers the core by seven rows in the same die, so that release 1.2's
netlist starts at 52% of it, and is the release run of that commit from an
empty folder; it ends as r31, with the floorplan check now passing the
starting utilization. r33 is a trial of the clock stage on r32's placed
database that moves 20 leaf buffers back to their registers, built to the
GDS and judged by sign-off's timing and clock checks only; its row gives
those checks' figures, and the flow took the change after it, in r35. r34 is a
second fresh clone built to the GDS, with r32's databases byte for byte;
its row gives r32's sign-off figures. r35 is the release run, from an
empty folder, of the commit that takes r33's leaf move into the clock
stage; it ends as r32 on the sign-off command, but the stricter antenna
deck marks two nets. r36 adds the ECO stage's diodes on the gate pins near
an antenna limit and is the release run of that commit from an empty
folder; it ends as r32, with every own check passing. r37 is a second
fresh clone built to the GDS, with r36's databases byte for byte; its row
gives r36's sign-off figures. r38 is the release run, from an empty folder,
of the formatter's reset fix (design review I1); it ends as r36, with every
own check passing, and its WNS is the soft outputs' setup. r39 is a second
fresh clone built to the GDS, with r38's databases byte for byte; its row
gives r38's sign-off figures. r40 is the release run, from an empty folder
on a newly installed machine, of a commit whose stage inputs differ from
r38's only in comments of the constraints; it ends as r38 with the same
figures.

Until r19, signoff.csv held the figures of run r14, written by
``signoff run signoff/gaura_wpmr.toml --record`` in r12's clone on r12's
layout, without the release bars (the command refuses --record with
--release), so its DRC also ran the kit's extra rules (8,056 s, no marker).
Runs r09 to r13 were held to the figures of r08 within 2% (all 30 figures),
and later runs were held to r14's until r19 renewed the file from its own
layout (power 42.3 mW, synthesized cells 51,295, setup +0.232 ns, hold
+0.0642 ns), and r23 renewed it again from its own (power 37.9 mW, cell
area 1.040 mm2, setup +0.295 ns, hold +0.0414 ns), and r25 from its own
(wire length 2.650 m, setup +0.250 ns, hold +0.0319 ns), and r32 from its
own (core 2.826 mm2, setup +0.374 ns, hold +0.0330 ns, power 38.17 mW),
and r35 and r36 from their own (setup +0.446 and +0.442 ns, hold
+0.0313 ns), and r38 from its own (setup +0.352 ns, hold +0.0412 ns, power
37.53 mW, synthesized cells 51,146). In r08, r09 and r10 the second clone,
rebuilt in another folder, gave byte-identical routed and final databases,
and so did r11 and r12 at 7 and 8 threads.
