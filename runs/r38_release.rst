r38: release run with the formatter's reset fix
===============================================

A review of the interface's requests that meet found that DP_RESET, set in
a clock whose phase is odd, cleared the formatter's stage on the edge at
which the soft-output registers on clk_div2 load (design review I1). RTL
simulation ordered the clear first and dropped the staged value, while in
silicon the output registers take the stage from before the edge and send
it. Commit c31ae3b clears the stage on dp_rst only in an even phase, like
every other change of the stage, so that both send the value, and out_valid
falls by the third clk edge after dp_rst rises. r38 builds and judges that
RTL from an empty build folder.

Change
------

The change is one clause of soft_formatter.sv. Before the release run, in a
scratch clone with the same change (without its comment lines), the chip
testbench passed (sign-off's bench check, 15 of 15 items), and so did every
unit bench, and in the working folder the new chip interface monitor,
whose reset_stop check holds out_valid low from the fourth clk edge after
a DP_RESET or CAP_RESET write lands. Synthesis maps the whole netlist anew
(ABC), so the change moves every figure of the layout a little although the
logic differs in a few cells.

Build and result
----------------

A fresh clone of c31ae3b (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in 77 min. The record was renewed from this layout
with the same command as in r36 and committed with the layout picture
(b8e1047), since every figure moved (setup +0.442 to +0.352 ns, hold
+0.0313 to +0.0412 ns, power 38.22 to 37.53 mW, synthesized cells 51,295 to
51,146). The clone pulled it, which changed no input of a stage, and
``make release THREADS=8`` judged the same databases in 34 min.

.. image:: final.png
   :width: 600

Sign-off ended as in r36, in SIGNOFF FAIL on the mutant bar alone. The
change moved the draw by one place in the formatter, which put mutant 2
into it and took out release 1.1's formatter survivor (mutant 14 up to r37)::

    FAIL  mutants      1 of 2 items passed, 1405 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 2 (all): rtl/soft_formatter.sv:115: the value after 'if (dp_rst) begin' inverted, in the logic of u_core.u_fmt.stage_valid
    PASS  lvs          25 of 25 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1769 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Mutant 2 is described as a change that the chip testbench catches in every
run. Set by hand in a scratch clone of the fixed RTL (the stage's value in
dp_rst set to 1), it failed all ten runs of sign-off's bench check at clock
32 with "out_valid high during a reset or the start-up sweep", and the chip
monitor's trial stage_valid_set_in_reset, which makes the same change,
fails the chip testbench in all five runs that it takes (working folder,
``python3 tests/unit/chip/run.py --trials``). In the mutant check of that
scratch clone, whose draw equals r38's, the command's own repeat of mutant
2's last run (mutants/runs/2.log.cmd), and the same binary in the resets
run of seed 1 and the workload and fifo runs, ended in BENCH PASS, and the
resets run printed the same lines with mutant 2 on as with no mutant. In
r38 the command's repeat of mutant 2 (its spi run) ends in BENCH PASS as
well.
The pending row names this with the other four survivors, which are those
of r36 (mutant 4 is now numbered 5).

Every own check passed, the stricter antenna deck among them::

    39 passed, 0 listed misses, 0 failed
    antenna: deck finished in 1895 s
    antenna: 31 rule categories, 0 markers
    PASS check-antenna

The scan shift simulation, the four-state simulation, the clock check with
the SRAM table, TopMetal2 spacing, current density and the survivor proofs
(mutant 5 in 443 s) passed too.

============================  ============  ============
Figure                        r36           r38
============================  ============  ============
Synthesized cells (sign-off)  51,295        51,146
Worst clock-pin slew (typ.)   120.0 ps      139.9 ps
Setup, slow: internal         +0.442 ns     +0.450 ns
Setup, slow: soft outputs     +0.446 ns     +0.352 ns
Setup, fast: soft outputs     +0.879 ns     +0.861 ns
Hold, fast                    +0.0313 ns    +0.0412 ns
Hold, slow                    +0.133 ns     +0.209 ns
Core skew, slow               0.497 ns      0.567 ns
Insertion, slow               3.174 ns      3.163 ns
clk_div2 registers            3.056 ns      2.930 ns
out_clk at its pad input      3.246 ns      3.071 ns
Port skew in scan_shift       0.952 ns      1.017 ns
Hold cells                    761, 1.20%    765, 1.20%
Cell area                     1.044 mm2     1.044 mm2
Wire length                   2.668 m       2.666 m
Power, workload               38.22 mW      37.53 mW
Power, streaming              147.5 mW      145.5 mW
Clock network, workload       9.77 mW       9.44 mW
IR drop VDD, VSS              0.12, 0.10%   0.09, 0.09%
IR drop while streaming       0.33, 0.35%   0.31, 0.35%
Current density               16.6%         8.9%
Current density, streaming    34.1%         34.1%
Stricter antenna deck         0 markers     0 markers
============================  ============  ============

The clock figures are the project's clock check on sign-off's parasitics,
and the streaming figures are ``make streaming-power`` in the same clone.
The core skew has 33 ps left against 0.6 ns, where r36 had 103 ps. The
earliest pin is TAPE's clock pin at 2.595 ns and the latest a flop of the
configuration registers (train_wr_data[6]) at 3.163 ns. The SRAM clock pins
lie 2.595 to 2.695 ns, where the earliest pin of r36 was at 2.677 ns, while
the latest flop moved little, so the spread grew at the early end. The clock stage
moved 11 leaves back to their registers, where r36 moved 20, and the worst
clock-pin slew, at register y[2] of the equalizer as in r36, is 139.9 ps
against sign-off's 150 ps. The port skew in scan_shift has 0.18 ns left
against sign-off's 1.2 ns (the divider at 1.809 ns against a mean flop
arrival of 2.826 ns). These margins were read, not traced to a cause in
the new placement.

The clock tree has 268 gates and 2,212 buffers (tests/power/tree_summary.py:
149, 302, 1,437 and 323 of buf_16, buf_8, buf_4 and buf_2, and one delay
cell), against 2,308 in r36, and 375 load inverters of the tree builder.
The tree above the gates takes 6.91 of the clock cells' 9.44 mW.

Report lines
------------

The figures that the README, the release notes and the integration notes
take from r38 come from these lines. Sign-off's report (report.json of the
release run)::

    coverage   lines 98.464 % (769 of 781), branches 93.75 % (345 of 368)
    drc        deck: ran 591 KLayout rules, density
    slack      setup/func/slow_1p08V_125C: 0.4504 ns, u_core.u_eq.mu_held[1] to u_core.u_eq.update_even[3]/D
    slack      output_setup/func/slow_1p08V_125C: 0.3522 ns, u_core.u_fmt.out_data[7]/Q to out_data[7]
    slack      output_setup/func/fast_1p32V_m40C: 0.86097 ns, u_core.u_fmt.out_data[7]/Q to out_data[7]
    slack      hold/func/fast_1p32V_m40C: 0.041188 ns, u_core.u_tree.u_l5.newest[2]/Q to u_core.u_tree.u_l5.u_ram.u_macro/B_DIN[2]
    slack      setup/scan_shift/slow_1p08V_125C: 30.174 ns, adc_data[11] to u_core.u_capture.sample[11]/D
    slack      output_setup/scan_shift/slow_1p08V_125C: 9.6945 ns, u_core.u_regs.irq/Q to irq
    clocks     port_skew/scan_shift/slow_1p08V_125C/clk: 1.0171 ns (at most 1.2), u_core.u_clkrst.phase[0]/CLK at 1.809, mean 2.826
    clocks     slew/func/typ_1p20V_25C: 139.87 ps (at most 150), u_core.u_eq.y[2]/CLK; 0 of 7064 pins over
    ir         drop/VDD: 0.091083 %, drop/VSS: 0.092667 %
    size       synth_cells 51146, logic_cells 51103
    power      clock 9.440, sequential 9.043, combinational 5.556, SRAMs 1.019,
               pads 12.469, leakage 0.014 mW; total 37.525 mW over 241,566 ns

Yosys's statistics of the synthesized netlist (build/gaura_wpmr/synth)::

    51178 2.39E+06 cells

The project's clock check (``make signoff``, slow corner, func)::

    clocks:     insertion 3.163 ns at u_core.u_regs.train_wr_data[6]$_DFFE_PP_/CLK, limit 3.5 ns
    clocks:     skew 0.567 ns, earliest 2.595 ns at u_core.u_eq.u_tape.u_macro/A_CLK, limit 0.6 ns
    clocks:   clk_div2: 10 registers on the clk_div2 fall, 2.930 to 2.932 ns from the clk pad, limit 3.5 ns
    clocks:     divider flop at 1.899 ns, out_clk 3.071 ns at u_pad_out_clk.u_cell/c2p and 7.787 ns at u_pad_out_clk.u_cell/pad
    clocks: hold cells 765, 12490 um2, 1.20% of 1040319 um2 of standard cells, limit 8.0%

In fast func the insertion is 1.356 ns and the skew 0.225 ns.

``make streaming-power`` (its own report.json and the current density
check on its currents)::

    clock 18.103, sequential 36.380, combinational 30.530, SRAMs 28.029,
    pads 32.463 mW; total 145.506 mW
    drop/VDD 0.30983 %, drop/VSS 0.3485 %
    VSS Metal5: worst 0.683 mA/um of 2 (34.1%), 0.423 mA, 0.62 um wide, at (2924.44, 442.26), within

At the workload the current density check gives its worst as VDD Metal1,
0.089 mA/um of 1 (8.9%).

The ECO stage's log on the routed and extracted layout, worst SRAM pins
(0.507 of 0.595 ns is 85%, 14.6 of 64.0 fF is 23%)::

    [INFO FLW-0135] 48 gate pins over 80% of an antenna limit.
    [INFO FLW-0031] u_core.u_eq.u_hist.u_macro: input slew 0.507 ns of 0.595 ns at B_ADDR[6], output load 12.7 fF of 64.0 fF at A_DOUT[4]
    [INFO FLW-0031] u_core.u_eq.u_slicer.u_train.u_macro: input slew 0.271 ns of 0.595 ns at A_REN, output load 14.6 fF of 64.0 fF at A_DOUT[4]
    [INFO FLW-0103] out_clk_delay14624 ahead of the out_clk pad is now sg13g2_dlygate4sd2_1.
    [INFO FLW-0095] 57 nets touched, 52 of them with wires destroyed; the other nets keep theirs.
    [INFO FLW-0098] Routing round done in 1068 s, 0 router markers.
    [INFO FLW-0136] After the routing round: 0 antenna violations, 0 gate pins over 80% of a limit.

``make handoff-check`` in the release clone after the release run::

    gaura_wpmr_slow_1p08V_125C.lib: 44 pins, clk insertion 3.012 ns
    gaura_wpmr_typ_1p20V_25C.lib: 44 pins, clk insertion 1.906 ns
    gaura_wpmr_fast_1p32V_m40C.lib: 44 pins, clk insertion 1.291 ns
    Soft outputs     Check       Model       Flat      Diff
    slow_1p08V_125C  setup    0.170329   0.352198 -0.181869
    slow_1p08V_125C  hold     5.613442   5.829151 -0.215709
    fast_1p32V_m40C  setup    0.783081   0.860974 -0.077893
    fast_1p32V_m40C  hold     5.901689   5.992128 -0.090439
    PASS handoff-check

OpenSTA on the physical netlist with the shipped SDC and SPEF gave
sign-off's worst setup and hold in all nine mode and corner pairs to within
1 fs.

``make port-slack`` on the same layout (the slowest setup and hold path of
each interface)::

    port adc      setup slow    16.654 ns  adc_data[11] to u_core.u_capture.sample[11]$_DFF_PN0_/D
    port adc      hold  slow     1.466 ns  adc_data[3] to u_core.u_capture.sample[3]$_DFF_PN0_/D
    port spi_in   setup slow     1.914 ns  spi_cs_n to u_core.u_spi.count[0]$_DFFE_PN0N_/RESET_B
    port spi_in   setup slow     3.623 ns  spi_mosi to u_core.u_spi.shift[0]$_DFFE_PN0P_/D
    port spi_in   hold  slow    51.807 ns  spi_cs_n to u_core.u_spi.shift[9]$_DFFE_PN0P_/RESET_B
    port spi_in   hold  slow    49.459 ns  spi_mosi to u_core.u_spi.req_data[0]$_DFFE_PP_/D
    port spi_miso setup slow    48.073 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port spi_miso hold  slow     5.750 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port soft     setup slow     0.352 ns  u_core.u_fmt.out_data[7]$_DFF_PN0_/Q to out_data[7]
    port soft     hold  slow     5.829 ns  u_core.u_fmt.out_data[2]$_DFF_PN0_/Q to out_data[2]
    port adc      setup fast    16.907 ns  adc_data[11] to u_core.u_capture.sample[11]$_DFF_PN0_/D
    port adc      hold  fast     1.742 ns  adc_data[3] to u_core.u_capture.sample[3]$_DFF_PN0_/D
    port spi_in   setup fast     3.282 ns  spi_cs_n to u_core.u_spi.count[0]$_DFFE_PN0N_/RESET_B
    port spi_in   setup fast     3.892 ns  spi_mosi to u_core.u_spi.shift[0]$_DFFE_PN0P_/D
    port spi_in   hold  fast    51.010 ns  spi_cs_n to u_core.u_spi.shift[9]$_DFFE_PN0P_/RESET_B
    port spi_in   hold  fast    49.730 ns  spi_mosi to u_core.u_spi.req_data[0]$_DFFE_PP_/D
    port spi_miso setup fast    51.931 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port spi_miso hold  fast     2.188 ns  u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
    port soft     setup fast     0.861 ns  u_core.u_fmt.out_data[7]$_DFF_PN0_/Q to out_data[7]
    port soft     hold  fast     5.992 ns  u_core.u_fmt.out_data[1]$_DFF_PN0_/Q to out_data[1]

``make gate-lead`` on the same layout::

    gates: 268, lead 0.463 to 0.744 ns, median 0.504 ns

``make check-trials`` in the release clone: 8 trials, each failing as it
should, among them scan-gate (survivor 17's gate held shut), which fails in
chain 0 at position 97, a register behind that gate::

    trial scan-gate: failed as it should in 72 s
      scan: chain 0 first flop with a wrong bit: position 97 (u_core.u_tree.u_l4.g_pending\[1\].lo\[5\]$_DFF_P_)
    trials: 8 passed, 0 failed

Afterwards, run r39 cloned commit 5178381 (whose stage inputs equal
c31ae3b's) into another empty folder beside its own copy of the lock and
ran ``make final THREADS=8`` in 90 min. Every database from the synthesized
netlist to 6_final.odb and the DEF equal r38's byte for byte, and KLayout's
strmcmp finds the two GDS files equal (exit 0, no difference reported).
r39 ran no sign-off of its own. ``.ci/run`` in a fresh clone of commit
5178381, beside a copy of the lock and with an empty HOME, passed all 8
steps in 15 min 44 s.

Run r40 cloned commit 1b27a7e, whose stage inputs differ from c31ae3b's
only in comments of constraints/chip.sdc and constraints/func.sdc, into an
empty folder on a newly installed machine, beside its own copy of the lock.
``make final THREADS=8`` took 46 min 27 s and ``make release THREADS=8``
24 min 43 s. The verdict is r38's, and the record check holds all 28
figures, which the log prints equal to runs/signoff.csv to their last
printed digit::

    FAIL  mutants      1 of 2 items passed, 869 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed, with the clock check's figures of r38 (core skew
0.567 ns slow and 0.225 ns fast, insertion 3.163 and 1.356 ns). r38's
databases were not kept on the new machine, so r40's were not compared
with them byte for byte. ``.ci/run`` in a fresh clone of the same commit,
with an empty HOME, passed all 8 steps in 12 min 51 s.

Not run
-------

The latency report ran in the release clone after the release run and gives the
same figures as in r36, since the change acts only while dp_rst is high.
