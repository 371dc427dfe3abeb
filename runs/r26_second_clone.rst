r26: second clone of release 1.2's release run r25
==================================================

Run r25 built release 1.2 with the SRAM tie cells beside their pins in one
clone. Run r26 builds the whole flow a second time. A fresh clone of commit
dd58b77 (the second clone), beside a copy of the specification's lock and
with build/ a link to an empty cache folder, ran ``make final THREADS=8``
in 92 min 8 s, while the release clone's reports and ``make ci`` shared the
machine. No file that a stage reads changed between 54cf85a, which r25
built, and dd58b77.

Result
------

Every database and the DEF equal r25's byte for byte (sha256, first 16
digits):

=======================  ================  =========
File                     sha256            Runs
=======================  ================  =========
synth/gaura_wpmr.v       f527a608926967b7  r25, r26
2_3_pdn.odb              7a04a0d056edecd6  r25, r26
3_place.odb              082fe666e112ea9f  r25, r26
4_cts.odb                556536001deb0c26  r25, r26
5_1_grt.odb              7afdaa9158a2b41d  r25, r26
5_route.odb              01c2b81739acb6fb  r25, r26
5_eco.odb                22506ff04c8d5969  r25, r26
6_final.odb              e509fc1e884fd1a2  r25, r26
6_final.def              d120d509fd5006c7  r25, r26
=======================  ================  =========

The GDS files differ in 2,280 bytes, which are the writer's time stamps.
KLayout's strmcmp found the two layouts equal (exit 0, no difference
printed). The synthesized netlist and the grid are also those of r23 and
r24, since the tie cells move from the placement stage on.

=========  ============  ============
Stage      r25, 8 thr.   r26, 8 thr.
=========  ============  ============
place      2 min 54 s    2 min 27 s
cts        5 min 25 s    5 min 56 s
route      33 min 59 s   52 min 03 s
eco        12 min 55 s   17 min 57 s
finish     6 min 22 s    9 min 06 s
=========  ============  ============

The route stage's time differs by half with the same result, so stage
times in these records follow the machine's load.

Not run
-------

The second clone ran no sign-off. Its databases are r25's, so r25's
sign-off result holds for them.
