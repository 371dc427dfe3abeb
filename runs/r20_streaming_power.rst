r20: power while streaming, and the mutant check again
======================================================

Sign-off's power is taken over the whole workload run, and 81% of that run
is spent in DP_RESET while the bench writes the configuration and the
training sequence (run r17). Run r20 measures the same layouts while they
stream. It reruns sign-off's power and ir checks with the activity window
set to the streaming part of the workload run, from 200 us (the first soft
value leaves at 199.9 us) to 238 us (the last symbol is compared at
238.3 us), with no reset inside. ``make streaming-power`` does this from
commit 075d864 on: it writes a configuration that includes
signoff/gaura_wpmr.toml and adds the window under [power], runs ``signoff
run ... --only power,ir``, and then the project's current density check on
that run's currents.

Release 1.2 was measured on the layout of run r19 (release clone,
commit 9d52558) with ``make streaming-power THREADS=4``. Release 1.1 was
measured on the layout of run r15 (release clone, commit f2cd68c), which
has no such target, with the same configuration written by hand and
``signoff run --only power``. The bench's log gives the same times for
both::

    [   199.886 us, clock 26652] receiver: start 1, first value with out_sos
    [   238.256 us, clock 31768] receiver: start 1, 40 symbols compared, 0 mismatches
        note: activity is counted from 200000 to 238000 ns of the run's 241566

Power
-----

===================  ============  ============  ============  ============
Power, typical       r15 workload  r15 stream    r19 workload  r19 stream
===================  ============  ============  ============  ============
Clock network        36.3 mW       33.4 mW       13.9 mW       32.7 mW
Sequential cells     38.2 mW       43.4 mW       9.1 mW        36.6 mW
Combinational cells  5.7 mW        31.1 mW       5.5 mW        30.3 mW
SRAMs                1.0 mW        28.1 mW       1.0 mW        28.0 mW
Pads                 13.2 mW       36.2 mW       12.8 mW       34.3 mW
Total                94.3 mW       172.3 mW      42.3 mW       161.9 mW
===================  ============  ============  ============  ============

While streaming, release 1.2 takes 10.4 mW (6%) less than release 1.1, where
run r17 expected about 24 mW. Nearly all of the saving is in the
sequential cells (6.9 mW). The clock network saves 0.7 mW. From
tests/power/tree_summary.py on the clock cells of r19 and the two power
tables:

==================  ============  ============
Clock cells, r19    Workload      Streaming
==================  ============  ============
Above the gates     8.99 mW       8.99 mW
The gates           0.71 mW       1.45 mW
Below the gates     4.16 mW       22.26 mW
Total               13.87 mW      32.70 mW
==================  ============  ============

In r15 the tree took 33.05 mW above its five gates and 0.33 mW below them
while streaming. The cause is the gated tree itself. The clock stage builds
each gate copy its own leaves, so r19 has 1,419 leaf buffers against
r15's 975, and most gates open in most streaming clocks: the MAC, operand
and equalizer pipeline gates in every one, and the delay-line and queue
gates of levels 1 to 3 in a large share (r17's streaming column). The
buffers below an open gate then toggle as the leaves of release 1.1 did,
and there are more of them. How the 22.3 mW below the gates divides among
the gates' enables was not worked out per RTL gate, because the clock
stage's copies (clk_gate_copy_N) hold 20.6 mW of it and no table maps a
copy to its RTL gate. The 1.9 mW less in the pads was not analysed.

IR drop and current density while streaming
-------------------------------------------

Sign-off's ir check on the same window, and the project's current density
check on its currents (r19's layout)::

    drop/VDD: 0.35283 % (at most 3), 4.23 mV at clk_divider_buffer_9 (2702.64, 815.972)
    drop/VSS: 0.39733 % (at most 3), 4.77 mV at clkload196 (1635.95, 767.092)
    VSS Metal2: at most 1.929 mA/um of 2 (96.5%), taking its largest current, 0.559 mA, on its narrowest shape, 0.29 um, within
    PASS current density

===================  ================  ================
Figure, r19          Workload          Streaming
===================  ================  ================
IR drop, VDD         0.10%             0.35%
IR drop, VSS         0.12%             0.40%
Current density      91.2% (VSS M4)    96.5% (VSS M2)
===================  ================  ================

Both stay within the specification's limits while streaming. The current
density figures on Metal1, Metal2 and the TopMetal layers are the check's
bound, the largest current of the layer on its narrowest shape, so the
true density is lower. The check located the Metal4 currents on their own
shapes in the streaming run (7.1%), and bounded them in the workload run.

The mutant check again
----------------------

``signoff run signoff/gaura_wpmr.toml --only mutants -j 8`` on commit
8424da4 with the installed command (1.6d) made the same draw and gave
the same verdicts as r19, in 277 s::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    note: survivor 4 (all): rtl/tree_level5.sv:40: u_core.u_tree.u_l5.in_odd stuck at 0 in '!in_odd', ...
    note: survivor 14 (all): rtl/soft_formatter.sv:33: u_core.u_fmt.symbol[0] stuck at 0 ...
    note: survivor 15 (all): rtl/tree_level_ram.sv:43: '!in_odd' stuck at 1 in 'in_valid && !in_odd', ...
    note: survivor 17 (all): rtl/clock_gate.sv:10: ... scan_en stuck at 0 at pin SCE of ...
    note: survivor 32 (all): rtl/tree_level5.sv:40: 'in_index == 3'(index)' stuck at 1 ...

The command's guide says that a mutant still undecided after about a
minute is a survivor. The command line that its proof of each survivor
ran holds it to 20 CPU seconds, and each proof log is empty::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof4.blif; strash; miter proof.aig; ... dprove ...'

The guide also sets aside a mutant that shows only when a clock gate's
test pin rises, where [[inserted]] holds that input at 0. The
configuration holds the scan_en port at 0, and scan_en reaches every
gate's SCE pin through its input pad. Two trials added one more
[[inserted]] entry in a scratch configuration that includes the project's,
one holding ``sg13g2_slgcp_1/SCE`` at 0 and one holding the pad's core
output ``u_pad_scan_en.u_cell/p2c`` at 0, and ran ``--only mutants -j 8``.
Both gave 25 of 30 with survivor 17 still standing, so neither entry was
kept.

The row in signoff/pending stays, with this run named. The same run's
other checks, without the release bars and without mutants, passed again
on r19's layout: 26 checks, with frozen and rebuilt not applicable. drc was
stopped in the kit's extra rules, which the release run leaves out, and
goals, record, levels and faults were not reached.

Not run
-------

No layout was changed, so r19 stays the release run of release 1.2. The
streaming window is one part of the locked bench's workload run, with its
case's training and decision symbols. No other traffic was measured, and
glitch power is left out, as in sign-off's own figure.
