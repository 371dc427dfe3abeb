r22: clock leaf buffers sized to their loads
============================================

Run r22 is four trials of the clock stage on the placed database of run
r19 (``3_place.odb`` of the release clone, commit 9d52558), each with a
copy of flow/cts.tcl in a folder of its own, judged on the stage's own
line at the slow corner and on the clock power that
tests/power/cts_clock_power.tcl estimates on the stage's database.

Cause
-----

In r19, while the chip streams, the clock network takes 32.7 mW, and 22.3
mW of it lies below the clock gates (run r20). The project's clock walk
(tests/power/clock_share.tcl) on r19's final database, with sign-off's
power table of the streaming window, shows where::

    ('buffer', 'leaf', 'sg13g2_buf_16') 1403 cells  18.06 mW (13.57 internal, 4.49 switching)
    ('buffer', 'upper', 'sg13g2_buf_16') 439 cells  11.32 mW
    ('gate', 'upper', 'sg13g2_slgcp_1')  268 cells   1.33 mW

Below each of the 268 gates the tree builder put one buf_16 and behind it
four to six leaf buf_16 (1,302 in all), each driving 3 to 7 registers,
about 25 fF of clock pins on a wire of a few tens of microns. The ungated
tree's sink clusters had buf_16 leaves too: the tree builder's log of
r19 reads::

    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

A buf_16 has 17.0 fF of input and a buf_4 3.7 fF (typical Liberty), so
each gate or buffer above the leaves also drives four times the load.

Trials
------

Each trial starts from the same 3_place.odb. Power is the estimate of
cts_clock_power.tcl on the stage's database with placement parasitics at
the typical corner: every gate's output toggles as the same gate did in
r19's sign-off activity (the streaming window of run r20, or the whole
workload), and every buffer below a gate at its rate. It covers the core
clock's cells and the registers' clock pins, and is an estimate, not
sign-off's figure. The timing columns are the stage's FLW-0061 and FLW-0066
lines.

=====  ===============================  ==============  =====  =====  ========  ==========  ==========
Trial  Leaves                           Flops (ns)      Mean   Skew   clk_div2  Streaming   Workload
                                                                      (ns)      (mW)        (mW)
=====  ===============================  ==============  =====  =====  ========  ==========  ==========
r19    buf_16 everywhere                2.802 to 3.180  3.027  0.509  2.992     69.2        22.5
A      sink clusters buf_4              2.760 to 3.211  3.113  0.450  3.095     67.0        not run
B      sink clusters buf_8              2.794 to 3.149  3.025  0.471  2.992     67.7        not run
C      A, and below the gates buf_8     2.761 to 3.212  3.094  0.470  3.093     54.3        18.0
       after the gate, buf_4 leaves
D      A, and below the gates buf_4     2.863 to 3.322  3.148  0.502  3.195     51.8        not run
       after the gate, buf_2 leaves
=====  ===============================  ==============  =====  =====  ========  ==========  ==========

Trials A and C ran at 8 threads, B and D at 4. Hold repair added 260
cells in r19, 237 in A, 268 in B, 232 in C and 255 in D.

In trial A the ``-sink_clustering_buffer`` option changed only the 134
leaves of the ungated tree: the gated nets, of at most 32 registers each,
are built as small trees whose buffers all take the root's cell. The
buffers below the gates are therefore resized after the tree is built.
Trial C takes 14.9 mW off the estimate while streaming and 4.5 mW at the
workload: below the gates from 22.5 to 10.1 mW, the gates from 1.46 to
1.21 mW, and above them from 8.8 to 6.7 mW. Trial D saves 2.5 mW more,
but its latest flop comes 0.11 ns later, which the insertion target and
the clk_div2 registers (3.195 ns before routing) can spare less.

On trial C's database the registers' clock pins see a slew of 0.073 ns on
average and 0.222 ns at most at the slow corner with placement parasitics,
against 0.035 ns and 0.118 ns on r19's.

Fix
---

flow/cts.tcl (commit 9d7fbf1) builds the trees with
``-sink_clustering_buffer sg13g2_buf_4`` and then resizes, below every
gate, each buf_16 that drives buffers to a buf_8 and each that drives only
registers to a buf_4 (trial C). The release run r23 builds the
whole flow with it.

Not run
-------

The trials were not routed; their skew and insertion are the clock stage's
figures on estimated wires. Trials A, B and D were judged on the
streaming estimate alone.
