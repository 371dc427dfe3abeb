r07: limit buffers after the ECO, on a build in another folder
==============================================================

A third clone of commit a6cd0d5, built with ``make final THREADS=4`` in
another folder, gave 56,002 cells and a layout that failed sign-off's
electrical check (``signoff run ... --only electrical,slack``)::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_eq.u_slicer.u_train.u_macro/A_DIN[6] 0.628 ns (at most 0.5952)

The pin is driven by the hold delay cell hold15269 (sg13g2_dlygate4sd3_1),
placed north of TRAIN while A_DIN[6] is on its south edge, so 68 fF of wire
runs round the macro. The ECO stage had read the same slew on its own
extraction, but it repairs on global-route estimates (EST-0027: wire load
models), once, and passes the layout on with the pin still over its Liberty
limit.

Fix
---

After its reroute the ECO stage now lists the pins over a Liberty slew or
capacitance limit alone (the flow's 1.0 ns limit and the pads left out),
puts an sg13g2_buf_4 beside each such SRAM pin, legalizes, routes again and
extracts again. In r06 no pin was over a Liberty limit after the ECO, since
sign-off's electrical check passed on the same extraction, so this step does
not act there and r06 stays as it was built.

Result
------

The ECO stage of commit e7f9128 was run again on the third clone's routed
database::

    [INFO FLW-0092] After the ECO: 0 setup, 0 hold and 0 test-mode hold endpoints miss, 33 pins over their slew limit.
    [INFO FLW-0093] Over a Liberty limit after the ECO: u_core.u_eq.u_slicer.u_train.u_macro/A_DIN[6]
    [INFO FLW-0094] After 1 limit buffers: 0 setup, 0 hold and 0 test-mode hold endpoints miss, 0 pins over a Liberty limit.

On the flow's extraction, which read the same 0.628 ns as sign-off's before
the fix, no pin is over a Liberty limit now, and setup and hold still hold
in every mode.

Sign-off's electrical and slack checks were then run on the finished
layout (``--only electrical,slack``)::

    PASS  electrical   28 of 28 items passed, 150 s
    PASS  slack        57 of 57 items passed, 151 s

The second round took 32 minutes, most of it in the second reroute of every signal net. The other sign-off checks were not run on
the repaired layout. The fix is not yet proved on the build of
this working tree, whose HIST output missed its capacitance limit.
