r21: second clone of release 1.2 to the GDS
===========================================

Run r19 built release 1.2 to the GDS in one clone only, and its record
could show equal databases with the working folder up to the clock tree.
Run r21 builds the whole flow a second time. A fresh clone of commit
8424da4 (the second clone), beside a copy of the specification's lock and
with build/ a link to an empty cache folder, ran ``make final THREADS=8``
in 79 min 25 s. No file that a stage reads changed between 9d52558, which
r19 built, and 8424da4.

Result
------

Every database and the DEF equal r19's byte for byte (sha256, first 16
digits):

=======================  ================  =========
File                     sha256            Runs
=======================  ================  =========
synth/gaura_wpmr.v       f527a608926967b7  r19, r21
2_3_pdn.odb              7a04a0d056edecd6  r19, r21
3_place.odb              610bf81fe8894152  r19, r21
4_cts.odb                43585c9f20f94a2b  r19, r21
5_1_grt.odb              0706574b593a5f0e  r19, r21
5_route.odb              e3c85d51c8d9fc99  r19, r21
5_eco.odb                0d64087fcdc29371  r19, r21
6_final.odb              ebb4af860aa91c3c  r19, r21
6_final.def              9640dad795a179dd  r19, r21
=======================  ================  =========

The GDS files differ in 2,286 bytes, which are the writer's time stamps.
KLayout's strmcmp found the two layouts equal (exit 0).

=========  ============  ============
Stage      r19, 8 thr.   r21, 8 thr.
=========  ============  ============
place      3 min 49 s    2 min 41 s
cts        6 min 51 s    5 min 12 s
route      50 min 37 s   47 min 03 s
eco        14 min 49 s   14 min 39 s
finish     6 min 05 s    5 min 55 s
=========  ============  ============

Not run
-------

r21 ran no sign-off. Its layout is r19's, so r19's sign-off figures and
r20's streaming figures hold for it.
