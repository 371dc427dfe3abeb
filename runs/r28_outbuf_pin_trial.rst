r28: placement trial with stand-in ports at OUTBUF's pins
=========================================================

Global placement sees every pin of a fixed R90 macro 282.9 um east and
south of its place (run r27 gives the cause in the placer). Run r28 tries
the simplest way round it on release 1.2's power-grid database, judged at
placement only.

Trial
-----

The placement stage of commit 33f7b64 was run on r27's 2_3_pdn.odb at 4
threads, in a build folder of its own, with one change around
global_placement. Before it, each signal pin of OUTBUF (the only macro
turned by 90 degrees) is disconnected from its net, and a top-level port
with a placed pin on the same layer and box takes its place on the net.
The placer takes a port's position from its own box, so each of the 372
pins is seen where it is. After global placement the ports are deleted and
the pins connected again, and the stage goes on as in the flow::

    [INFO FLW-0090] Stand-in ports for 372 pins of turned macros.

Result
------

Wire lengths are half-perimeter sums over the signal nets of the legal
placement, from the pin centers (a script on each 3_place.odb).

=============================  ===================  ===================
Figure, 3_place                r27 (flow)           r28 (stand-in ports)
=============================  ===================  ===================
Nets on OUTBUF pins            307                  308
Their wire length              10.3 mm              9.3 mm
Of them over 100 um            14                   8
Wire length, all signal nets   2167.4 mm            2176.2 mm
Worst slack, placement         -0.22 ns             -0.17 ns
Total negative slack           -0.62 ns             -0.29 ns
Design area                    1,681,428 um2        1,681,775 um2
Stage time                     4 min 18 s           2 min 57 s
=============================  ===================  ===================

The stand-in ports remove most of the remaining long OUTBUF nets, but the
gain is 1 mm of wire, because the placement stage already moves the tie
cells, drivers and capture flops of OUTBUF to its pins. The whole design's
wire length rose by 0.4%, and the placement slack, taken with estimated
wires before the clock tree, moved by 0.05 ns on the soft outputs, both of
a size that any change to global placement's input can bring. Neither
figure shows a gain that would justify a new release run, so the flow
keeps its placement stage as it is.

Not run
-------

The trial stopped at placement: no clock tree, routing or sign-off ran on
it, and the change is not in the flow. Its run-to-run spread was not
measured.
