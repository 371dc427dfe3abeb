r05: first rebuild from a clean checkout, stopped in the finish stage
=====================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 33a65a1, the first
with repeatable synthesis (56,015 cells). It stopped in the finish stage, so
the sign-off command did not run.

What happened
-------------

Global route and its repair went as in r04::

    worst slack max -0.40     (before repair)
    worst slack max 0.20      (after repair, the flow's estimate)
    worst slack min 0.12

After extraction the ECO stage read setup 0.53 ns worse::

    worst slack max -0.33
    tns max -1.38
    [INFO FLW-0090] Routed: 19 setup, 0 hold and 0 test-mode hold endpoints miss, 0 pins over their slew limit.
    [INFO FLW-0091] 7 cells new, resized or moved.

The worst path, from u_core.u_eq.slot_clock[2] to u_core.u_eq.update_error[4],
ran through buf_1 fanout buffers at 1.24 ns of slew and an a221oi_1 that
drove 0.10 pF at 2.06 ns. Both were within the Liberty limits, so no stage
had repaired them, and their delay is the most sensitive to the difference
between estimated and extracted wires.

The ECO stage repaired them and rerouted every signal net, which converged to
0 router markers this time. The finish stage then stopped::

    [WARNING DPL-0005] Overlap check failed (2).
     _93601_ (sg13g2_a21oi_2) overlaps _93569_ (sg13g2_a21oi_1)
     _93665_ (sg13g2_a21oi_2) overlaps _93633_ (sg13g2_a21oi_1)
    [ERROR DPL-0033] detailed placement checks failed.

The ECO stage locks every placed cell before its repairs, so that only new
cells move. A resized cell kept its lock, grew into its neighbour, and the
legalizer left it there.

Fixes
-----

- flow/lib/setup.tcl sets a 1.0 ns slew limit in every stage, so that
  repair_design buffers or sizes such nets long before routing.
- flow/eco.tcl frees each resized cell before legalizing.

Figures of the failed run were read from its logs before the clone was
removed; the layout was not kept.
