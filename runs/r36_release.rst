r36: release run with antenna diodes from the ECO stage
=======================================================

Release run r35 took the leaf move into the clock stage and passed every
check as before except the stricter antenna deck, which marked two nets
that OpenROAD's antenna check passes (runs/r35_release.rst). Commit 1cf30b9
gives the ECO stage a diode beside each gate pin that OpenROAD reads over
80% of a limit, and r36 builds and judges it from an empty build folder.

Change
------

Before it extracts the routed database, the ECO stage's first round writes
check_antennas' report of every net, and lists each gate pin on a signal net
whose cumulative area ratio on some layer exceeds 80% of its limit. Each gets
an sg13g2_antennanp at its place, legalized with the round's other edits,
and the routing round routes those nets again. Clock nets are left out, so
that no diode loads the balanced tree. The 80% covers both of r35's nets:
OpenROAD read them at 199.5 and 177.1 of 200, where the deck found 200.7
and 213.0. Before the release run, the changed stage ran on a copy of r35's
build at 6 threads, and ``make check-antenna`` on the result marked nothing
(1,759 s).

::

    [INFO FLW-0135] 53 gate pins over 80% of an antenna limit.
    [INFO FLW-0095] 58 nets touched, 53 of them with wires destroyed; the other nets keep theirs.
    [INFO FLW-0098] Routing round done in 1187 s, 0 router markers.
    [INFO FLW-0136] After the routing round: 0 antenna violations, 1 gate pins over 80% of a limit.

The new routes broke one net on OpenROAD's check, which the routing round's
own antenna repair mended with one more detailed route, so the ECO stage
took 25 min 48 s against 13 min 01 s in r35.

Build and result
----------------

A fresh clone of 1cf30b9 (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in 97 min. Every database up to the routed one
equals r35's byte for byte, and the ECO and final databases equal those of
the 6-thread trial above. The record was renewed from this layout with the
same command as in r35 and committed with the layout picture (04a18ed),
since the diodes move setup from +0.446 to +0.442 ns and the timed
endpoints from 45,639 to 45,643. The clone pulled it, which changed no
input of a stage, and ``make release THREADS=8`` judged the same databases
in 38 min.

.. image:: final.png
   :width: 600

Sign-off ended as in r32 and r35, in SIGNOFF FAIL on the mutant bar alone,
with the same draw and the same five survivors::

    FAIL  mutants      1 of 2 items passed, 1681 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 1805 s
    PASS  drc          3 of 3 items passed, 1974 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed, the stricter antenna deck among them::

    39 passed, 0 listed misses, 0 failed
    antenna: deck finished in 2098 s
    antenna: 31 rule categories, 0 markers
    PASS check-antenna

The scan shift simulation, the four-state simulation, the clock check with
the SRAM table, TopMetal2 spacing, current density and the survivor proofs
(mutant 4 in 508 s) passed too.

============================  ============  ============  ============
Figure                        r32           r35           r36
============================  ============  ============  ============
Worst clock-pin slew (typ.)   145.8 ps      120.0 ps      120.0 ps
Setup, slow: internal         +0.374 ns     +0.448 ns     +0.442 ns
Setup, slow: soft outputs     +0.445 ns     +0.446 ns     +0.446 ns
Hold, fast                    +0.0330 ns    +0.0313 ns    +0.0313 ns
Hold, slow                    +0.139 ns     +0.133 ns     +0.133 ns
Core skew, slow               0.495 ns      0.482 ns      0.497 ns
Insertion, slow               3.174 ns      3.166 ns      3.174 ns
clk_div2 registers            3.050 ns      3.056 ns      3.056 ns
out_clk at its pad input      3.240 ns      3.246 ns      3.246 ns
Port skew in scan_shift       0.950 ns      0.951 ns      0.952 ns
Hold cells                    662, 1.05%    761, 1.20%    761, 1.20%
Cell area                     1.042 mm2     1.044 mm2     1.044 mm2
Wire length                   2.667 m       2.668 m       2.668 m
Power, workload               38.17 mW      38.22 mW      38.22 mW
Power, streaming              147.4 mW      147.5 mW      147.5 mW
IR drop VDD, VSS              0.12, 0.10%   0.12, 0.10%   0.12, 0.10%
IR drop while streaming       0.33, 0.35%   0.33, 0.35%   0.33, 0.35%
Current density               17.1%         16.6%         16.6%
Current density, streaming    34.1%         34.1%         34.1%
Stricter antenna deck         0 markers     14 markers    0 markers
============================  ============  ============  ============

The clock figures are the project's clock check on sign-off's parasitics,
and the streaming figures are ``make streaming-power`` in the same clone.
The clock stage moved the same 20 leaves as in r33 and r35. The clock tree
has 268 gates and 2,308 buffers (tests/power/tree_summary.py: 149, 299,
1,442 and 417 of buf_16, buf_8, buf_4 and buf_2, and one delay cell),
against 2,285 in r32, and the clock stage put 412 delay buffers ahead of
gates, muxes and SRAM clock pins, against 389. The tree above the gates
takes 7.26 of the clock network's 9.77 mW. The worst clock-pin slew is at
register y[2] of the equalizer. The diodes leave the clock nets as they
were, yet the latest clock pin is 8 ps later than in r35 and the core skew
15 ps wider. The latest pins are the equalizer's filter_word registers on
leaf net clknet_2_3__leaf_clk_gated_copy_2. Its wires are the same in both
DEFs (the NETS sections of r35 and r36 differ in 66 nets, none of them a
clock net), but in sign-off's slow extraction its capacitance rose from
73.3 to 78.6 fF, of which 6.6 fF is coupling to net11801. That net drives
update_error[9] of the equalizer and got eco_diode_29, so the ECO stage
destroyed and rerouted its wires, and the new route runs beside the leaf
net. The leaf buffer's delay rose from 0.280 to 0.285 ns and the wire's
from 12 to 13 ps (report_checks on both layouts with sign-off's slow
SPEF). The earliest pins, TAPE's clock pins, are 6 ps earlier, because
the leaf buffer clkbuf_leaf_32_clk_trunk_8 and the buffer above it are
faster by 4 and 2.5 ps on the same path. Which rerouted net took load off
their nets was not traced.

Report lines
------------

The figures that the README, the release notes and the integration notes
take from r36 come from these lines. Sign-off's report (report.json of the
release run)::

    coverage   lines_percent 98.46, branches_percent 93.73
    drc        deck: ran 591 KLayout rules, density
    slack      setup/scan_shift/slow_1p08V_125C: 29.914 ns, spi_mosi to u_core.u_spi.shift[0]/D
    slack      output_setup/scan_shift/slow_1p08V_125C: 9.7526 ns, u_core.u_regs.irq/Q to irq
    slack      output_setup/func/fast_1p32V_m40C: 0.87911 ns, u_core.u_fmt.out_data[7]/Q to out_data[7]
    size       synth_cells 51295, logic_cells 51252
    power      clock 9.773, sequential 9.042, combinational 5.561, SRAMs 1.019,
               pads 12.826, leakage 0.014 mW; total 38.221 mW over 241,566 ns

Yosys's statistics of the synthesized netlist (build/gaura_wpmr/synth)::

    51327 2.39E+06 cells

``make streaming-power`` (its own report.json)::

    clock 18.374, sequential 36.374, combinational 30.366, SRAMs 28.028,
    pads 34.354 mW; total 147.496 mW over 38,000 ns

The ECO stage's log on the routed and extracted layout, worst SRAM pins
(0.483 of 0.595 ns is 81%, 12.0 of 64.0 fF is 19%)::

    [INFO FLW-0031] u_core.u_eq.u_tape.u_macro: input slew 0.483 ns of 0.595 ns at B_DIN[14], output load 12.0 fF of 64.0 fF at A_DOUT[2]
    [INFO FLW-0031] u_core.u_eq.u_slicer.u_train.u_macro: input slew 0.389 ns of 0.595 ns at A_MEN, output load 12.0 fF of 64.0 fF at A_DOUT[8]
    [INFO FLW-0136] After the routing round: 0 antenna violations, 1 gate pins over 80% of a limit.

``make handoff-check`` in the release clone, run again after the release
run at commit 04a18ed, passed with the same figures as its first run::

    gaura_wpmr_slow_1p08V_125C.lib: 44 pins, clk insertion 3.023 ns
    gaura_wpmr_typ_1p20V_25C.lib: 44 pins, clk insertion 1.915 ns
    gaura_wpmr_fast_1p32V_m40C.lib: 44 pins, clk insertion 1.312 ns
    Soft outputs     Check       Model       Flat      Diff
    slow_1p08V_125C  setup    0.250217   0.445510 -0.195293
    slow_1p08V_125C  hold     5.497337   5.726569 -0.229232
    fast_1p32V_m40C  setup    0.796146   0.879105 -0.082959
    fast_1p32V_m40C  hold     5.866093   5.961315 -0.095222
    PASS handoff-check

``make port-slack`` on the release clone's layout, written after the run
(the slowest setup and hold path of each interface)::

    port adc      setup slow    16.606 ns  adc_data[0] to u_core.u_capture.sample[0]$_DFF_PN0_/D
    port adc      hold  slow     1.514 ns  adc_data[5] to u_core.u_capture.sample[5]$_DFF_PN0_/D
    port spi_in   setup slow     1.758 ns  spi_cs_n to u_core.u_spi.shift[3]$_DFFE_PN0P_/RESET_B
    port spi_in   setup slow     3.370 ns  spi_mosi to u_core.u_spi.shift[0]$_DFFE_PN0P_/D
    port spi_in   hold  slow    51.974 ns  spi_cs_n to u_core.u_spi.shift[13]$_DFFE_PN0P_/RESET_B
    port spi_in   hold  slow    49.727 ns  spi_mosi to u_core.u_spi.req_data[0]$_DFFE_PP_/D
    port spi_miso setup slow    48.166 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port spi_miso hold  slow     5.639 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port soft     setup slow     0.446 ns  u_core.u_fmt.out_data[7]$_DFF_PN0_/Q to out_data[7]
    port soft     hold  slow     5.727 ns  u_core.u_fmt.out_data[2]$_DFF_PN0_/Q to out_data[2]
    port adc      setup fast    16.888 ns  adc_data[0] to u_core.u_capture.sample[0]$_DFF_PN0_/D
    port adc      hold  fast     1.762 ns  adc_data[4] to u_core.u_capture.sample[4]$_DFF_PN0_/D
    port spi_in   setup fast     3.218 ns  spi_cs_n to u_core.u_spi.shift[3]$_DFFE_PN0P_/RESET_B
    port spi_in   setup fast     3.792 ns  spi_mosi to u_core.u_spi.shift[0]$_DFFE_PN0P_/D
    port spi_in   hold  fast    51.072 ns  spi_cs_n to u_core.u_spi.shift[13]$_DFFE_PN0P_/RESET_B
    port spi_in   hold  fast    49.846 ns  spi_mosi to u_core.u_spi.req_data[0]$_DFFE_PP_/D
    port spi_miso setup fast    51.998 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port spi_miso hold  fast     2.115 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port soft     setup fast     0.879 ns  u_core.u_fmt.out_data[7]$_DFF_PN0_/Q to out_data[7]
    port soft     hold  fast     5.961 ns  u_core.u_fmt.out_data[2]$_DFF_PN0_/Q to out_data[2]

The soft outputs' setup (0.446 and 0.879 ns), spi_miso's hold at the fast
corner (2.115 ns) and spi_cs_n's recovery at the slow corner (1.758 ns)
equal sign-off's output_setup, output_hold and recovery items of r36.

``make gate-lead`` on the same layout (late arrivals at the slow corner, each
gate's clock pin against the mean of the registers below it)::

    gates: 268, lead 0.470 to 0.648 ns, median 0.504 ns

Both reports fail on a bad input, shown with a missing SPEF.

Not run
-------

``make handoff``, ``make handoff-check``, ``make check-trials``, the clock
report, the latency report and the pad list ran in the release clone after
the release run. ``.ci/run`` in a fresh clone of the documented head
(80240a3), beside a copy of the lock and with an empty HOME, passed all 8
steps in 15 min 17 s.

The mutant check alone (``signoff run signoff/gaura_wpmr.toml --only
mutants -j 4``) ran again on commit 7dbf2ea with the installed command, in
5 min 38 s, and gave the same draw and survivors::

    OPEN  mutants      1 of 2 items passed, 337 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

It ran once more on commit 8654b46 in 4 min 59 s, with the command still
1.6d and its notes on closing re-read, and gave the same verdict, the same
five survivors and an empty log for each survivor's proof, whose command
line still holds it to 20 CPU seconds::

    OPEN  mutants      1 of 2 items passed, 298 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Afterwards, run r37 cloned the head (7dbf2ea, whose stage inputs equal
1cf30b9's) into another empty folder beside its own copy of the lock and
ran ``make final THREADS=8`` in 88 min. Every database from the synthesized
netlist to 6_final.odb and the DEF equal r36's byte for byte, and KLayout's
strmcmp finds the two GDS files equal (exit 0, no difference reported), so
the release figures above repeat from a clean checkout. r37 ran no sign-off
of its own. ``.ci/run`` in a fresh clone of commit 1bca033, beside a copy
of the lock and with an empty HOME, passed all 8 steps in 16 min 54 s, and
in one of commit 7a65e80, with the new unit benches and their one listed
miss, in 15 min 59 s.
