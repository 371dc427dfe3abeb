r24: second clone of release 1.2's release run
==============================================

Run r23 built release 1.2 with the sized clock leaves in one clone. Run
r24 builds the whole flow a second time. A fresh clone of commit 68b75c0
(the second clone), beside a copy of the specification's lock and with
build/ a link to an empty cache folder, ran ``make final THREADS=8`` in
88 min 47 s, while other work shared the machine. No file that a stage
reads changed between 9d7fbf1, which r23 built, and 68b75c0.

Result
------

Every database and the DEF equal r23's byte for byte (sha256, first 16
digits):

=======================  ================  =========
File                     sha256            Runs
=======================  ================  =========
synth/gaura_wpmr.v       f527a608926967b7  r23, r24
2_3_pdn.odb              7a04a0d056edecd6  r23, r24
3_place.odb              610bf81fe8894152  r23, r24
4_cts.odb                f36ca3b7ab26a779  r23, r24
5_1_grt.odb              7226912e65f95118  r23, r24
5_route.odb              9582b9efc8f4d5a3  r23, r24
5_eco.odb                4e493d1006d26eb7  r23, r24
6_final.odb              7059c704226bc788  r23, r24
6_final.def              723eed3f267c9db7  r23, r24
=======================  ================  =========

The GDS files differ in 2,280 bytes, which are the writer's time stamps.
KLayout's strmcmp found the two layouts equal (exit 0, no difference
printed). The synthesized netlist, the grid and the placed database are
also those of r19 and r21, since the leaf change acts from the clock stage
on.

=========  ============  ============
Stage      r23, 8 thr.   r24, 8 thr.
=========  ============  ============
place      2 min 40 s    3 min 31 s
cts        5 min 39 s    5 min 28 s
route      51 min 25 s   51 min 16 s
eco        13 min 23 s   16 min 28 s
finish     6 min 20 s    7 min 49 s
=========  ============  ============

Not run
-------

The second clone ran no sign-off. Its databases are r23's, so r23's
sign-off result holds for them.
