r29: current density on each segment's shape
============================================

The current density check read each supply layer's largest segment current
and divided it by the layer's narrowest shape. Where that bound stayed
within the limit, it was reported as the layer's figure, and the segments
were not placed on their shapes. On r25's layout the bound reached 99.3% of
the limit on VSS Metal2 while streaming, with the true density unknown.

Change
------

Commit 24f472e places every wire segment of the solver's current files on
the database shape under it and divides its current by that shape's width,
as the check already did above the bound. Vias were judged per cut before
and are unchanged. Both rails take 45 s on one core. The check was run on
the currents of release run r27 (the workload, sign-off's ir check) and of
r25's ``make streaming-power``, with the final database of each run, whose
layouts are the same. Its trial in ``make check-trials`` (``--only layout``,
r27's database) still fails it, with both overloaded segments over 150%.

The solver models a strap as one line of nodes along its center, for
example the 18 um VDD ring on Metal3 at x = 309 um, so a segment's current
flows through the whole width of its shape::

    VSS Metal5: worst 0.646 mA/um of 2 (32.3%), 0.400 mA, 0.62 um wide, at (2924.44, 427.14), within
    VSS TopMetal1: worst 3.743 mA/um of 15 (25.0%), 3.743 mA, 1 um wide, at (561.50, 1691.00), within
    VSS Metal1: worst 0.147 mA/um of 1 (14.7%), 0.065 mA, 0.44 um wide, at (417.64, 578.34), within

Result
------

==========================  ==========================  ==========================
Worst layer                 Bound (before)              On its shape (r29)
==========================  ==========================  ==========================
Workload, r27               77.4%, VSS Metal4           9.2%, VSS Metal1
Streaming, r25              99.3%, VSS Metal2           32.3%, VSS Metal5
VSS Metal2, streaming       99.3%                       3.2%
==========================  ==========================  ==========================

The largest Metal2 currents, up to 0.743 mA, lie inside the pad cells,
which the check leaves out as before. The worst streaming segment is the
end of a 0.62 um Metal5 shape at the core's south-east corner. No layout,
flow stage or sign-off run was made for this record; ``make signoff`` runs
the changed check on its own layout.
