r27: release run with the antenna check and the clock arcs of the hand-off models
==================================================================================

Run r25 left three things to hand. The stricter antenna deck was run by
hand, the Liberty models had no arcs for the soft outputs and gave out_clk
an arc related to itself, and the stand-in for mutant survivor 17 had never
been seen to fail. Run r27 is a release run of the commit that answers
them. No input of any flow stage changed since r25.

Changes
-------

- ``make check-antenna`` (tests/checks/antenna.py) writes the kit's antenna
  deck with three edits at run time, so that a diode counts only at the
  metal where it joins, runs it with KLayout on the GDS and fails on any
  marker or on a report without the expected rule categories. Each edit
  must match exactly once. ``make signoff`` and ``make release`` start it
  beside the other checks and wait for it at the end.
- Its trial (``make check-trials``) draws a 0.13 um2 gate with 60 um2 of
  Metal1, a ratio of about 460, and joins a diffusion to the wire only
  through Metal2. The edited deck gives one Ant.b marker on each metal from
  Metal1 up, and the check fails on the Ant.b_Metal1 marker in 12 s. The
  kit's own deck, run by hand on the same layout for comparison, gives
  none, because it counts the diffusion as a diode on the whole net.
- flow/handoff.tcl writes each Liberty model with write_timing_model as
  before, then times out_clk and every soft output from the rising edge of
  clk at each load of the model's output table (1 to 15 pF) and writes
  those pins' arcs itself. write_timing_model gives arcs only to outputs
  launched by a clock defined on a port, while the soft outputs are
  launched by clk_div2, which is defined on the divider's buffer. The soft
  outputs are timed in the functional constraints (their launch, the
  falling edge of clk_div2, lies one clk period after the clk edge), and
  out_clk with the generated clocks deleted, as data from the divider
  flop. Their slews are taken at the port, in the model's 20 to 80%
  thresholds.
- ``make handoff-check`` now fails on an output without arcs or on an arc
  related to its own pin, and reads the host's setup and hold margins from
  the arcs at 10 pF.
- tests/checks/scan_shift.py takes ``--hold-gate INSTANCE``, which ties one
  clock gate's test enable (SCE) low in the layout's netlist. The trial
  scan-gate does so at the gate of survivor 17.

Global placement at the upright macro
-------------------------------------

Run r25 found every OUTBUF net aimed 282.9 um off its pin by global
placement, half the difference of the macro's width and height. The public
source of OpenROAD's global placer (src/gpl, Pin::updateCoordi) shows why.
For a pin of a fixed instance it turns the pin's box about the master's
center, (W/2, H/2), and places the pin at the instance's lower-left corner
plus W/2 and H/2 plus that offset. A turned instance has its center at H/2
and W/2 from that corner, so each pin of the R90 macro is seen (W - H) / 2
east and (W - H) / 2 south of its place, with W = 702.83 um and H = 136.97
um. Movable instances take their center from the instance itself and are
not affected. The installed build's own source is not on the machine, so
this is the public code, not the binary's. No workaround in the placer was
tried in this run, and run r28 tried one at placement. The stages still
move the tie cells, drivers and capture flops of OUTBUF to its pins
afterwards.

Build and result
----------------

A fresh clone of 6821096 (the release clone), beside a copy of the
specification's lock and with build/ a link to an empty cache folder, ran
``make final THREADS=8`` in 83 min 11 s, with ``make ci`` and the antenna
check on r25's GDS sharing the machine. Every database, the DEF and the
synthesized netlist equal r25's byte for byte (sha256), and KLayout's
strmcmp found the GDS equal to r25's (exit 0). The clone then pulled
bfaf666, which changes no stage input, and ``make release THREADS=8``
judged the same databases.

Sign-off ended as in r25, in SIGNOFF FAIL on the mutant bar alone, with
the same draw and the same five survivors, and the record of
runs/signoff.csv passing unchanged::

    PASS  antenna      1 of 1 items passed, 267 s
    FAIL  mutants      1 of 2 items passed, 1447 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 1800 s
    PASS  drc          3 of 3 items passed, 1918 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL gaura_wpmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed: floorplan (38 passed, the starting utilization of
50.8% as its listed miss), scan shift, four-state, clocks with the SRAM
table, TopMetal2 spacing and current density, and the antenna check, which
ran beside the rest (its path given here from the clone's root)::

    antenna: antenna_strict.drc on build/gaura_wpmr/6_final.gds (gaura_wpmr), 8 threads
    antenna: deck finished in 1769 s
    antenna: 31 rule categories, 0 markers
    PASS check-antenna

``make release`` took 36 min 50 s, the time of the sign-off command, since
the antenna check ran beside it. The deck runs on one core almost
throughout (31 min on r25's GDS at 4 threads, 29 min here at 8). Every
figure of the sign-off and of the clock check equals r25's, so the README
and the release notes keep r25's figures and name r27 beside them.

The mutant check alone on commit 6821096, before this run
(``signoff run --only mutants``, 3 min 38 s), gave the same draw and
survivors too.

``make handoff`` and ``make handoff-check`` then ran in the clone and
passed. The flat timing of the shipped netlist, SDC and SPEF equals
sign-off's slack in all nine mode and corner pairs, as in r25, and every
Liberty model now has arcs on all 16 outputs and none related to its own
pin. The check read from the arcs at 10 pF::

    gaura_wpmr_slow_1p08V_125C.lib: at 10 pF, clk to out_clk rising 7.745 ns, to the soft outputs 7.667 to 8.211 ns, board setup margin 1.034 ns, hold margin 6.422 ns
    gaura_wpmr_typ_1p20V_25C.lib: at 10 pF, clk to out_clk rising 4.780 ns, to the soft outputs 4.547 to 5.082 ns, board setup margin 1.199 ns, hold margin 6.267 ns
    gaura_wpmr_fast_1p32V_m40C.lib: at 10 pF, clk to out_clk rising 3.294 ns, to the soft outputs 3.044 to 3.514 ns, board setup margin 1.280 ns, hold margin 6.250 ns

Both arcs are late delays with the functional SDC's 5% derate, and no
uncertainty is taken, so these margins lie above sign-off's +0.250 ns of
setup on the soft outputs, which takes the capture clock early. The same
check on r25's first models, which write_timing_model wrote alone, fails on
out_clk's arc related to itself and on the ten soft outputs without arcs.

============================  ======================  ======================
Liberty model, slow corner    r25                     r27
============================  ======================  ======================
out_clk                       related to out_clk      rising_edge from clk
out_data, out_valid, out_sos  no arcs                 rising_edge from clk
clk insertion                 2.905 ns                2.905 ns
============================  ======================  ======================

``make check-trials THREADS=4`` on the same databases gave 7 of 7
trials failing as they should, among them the two new ones::

    trial scan-gate: failed as it should in 87 s
      scan: chain 0 first flop with a wrong bit: position 104 (u_core.u_tree.u_l4.g_pending\[1\].lo\[6\]$_DFF_P_)
    trial antenna: failed as it should in 9 s
      antenna: MISS Ant.b_Metal1: 1 markers
    trials: 7 passed, 0 failed

With survivor 17's gate held shut in shift, 1,158 of chain 0's 2,354 flops
hold a wrong bit after 7,071 shifts, and the first wrong one is a register
behind that gate. The scan shift simulation therefore catches that
survivor's change, which sign-off's bench cannot, because the locked bench
never raises scan_en.

Corrections after a review of the new checks
--------------------------------------------

A review of the three additions, by a reviewer who had no part in them,
found these faults, each shown with a case. All were fixed in the clone
after the release run, on the same databases.

- The clk arcs were written as late delays with the SDC's 5% derate, while
  write_timing_model writes nominal delays (its out_clk arc read 5.711 ns
  at 1 pF, the late arc 5.997 ns), and the check's hand formula took the
  late out_clk as the capture clock. It read 1.034 ns of setup margin at
  the slow corner, where sign-off has 0.475 ns before uncertainty. The
  arcs are now nominal, like the rest of each model.
- Read in STA with the arcs alone, the soft outputs show a false hold miss
  of about -1.1 ns, since the arcs start at every clk edge. The
  integration notes now give the board constraints, a clock generated on
  out_clk and a hold multicycle of one clk period, and the check times each
  model on a board with them (tests/checks/handoff_board.tcl), the 5%
  derate and the uncertainties, in place of the formula. It fails where a
  model reads more slack than the flat timing of the same corner or any
  negative slack.
- The check cut each pin's text at the next pin, so the last pin of a bus
  took in the next bus header. It now cuts at both.
- The antenna edits zeroed a layer's ratio wherever a diode joined, so a
  net beyond the limit with a diode (Ant.e, 20,000) passed. The edits now
  scale such a ratio by Ant_b / Ant_e on metals and Ant_d / Ant_f on vias,
  both read from the kit's rule values, and a second trial (3,000 um2 of
  Metal1 on a 0.13 um2 gate with the diffusion on Metal1, which the kit's
  deck marks with seven Ant.e markers) fails the check with an Ant.b_Metal1
  marker.
- The README said that sign-off runs the kit's antenna deck. Its antenna
  check is OpenROAD's check_antennas on the final database, and its DRC
  decks hold no antenna rule. The records of r23 and r25 say the same and
  are wrong on that point.

- write_timing_model's own arcs on irq, spi_miso and scan_out carry the
  output pad's 10 to 90% transitions in a model that declares 20 to 80%
  thresholds (irq 0.771 ns at 1 pF at the slow corner, out_clk 0.578 ns
  through the same pad). flow/handoff.tcl now scales them by the ratio of
  the two threshold spans, read from the model and the pad's Liberty, and
  handoff-check fails where the outputs' transitions at the smallest load
  differ by more than a tenth. On the models written before this fix it
  fails six times, for example::

      handoff-check: FAIL gaura_wpmr_slow_1p08V_125C.lib: rise transition at the smallest load 0.7706 ns on irq against 0.5780 ns on out_clk

After the fixes, ``make handoff`` and ``make handoff-check`` in the clone,
at commit 5691c68, gave::

    gaura_wpmr_slow_1p08V_125C.lib: soft outputs on the board at 10 pF, setup 0.0712 ns, hold 5.6423 ns
    gaura_wpmr_typ_1p20V_25C.lib: soft outputs on the board at 10 pF, setup 0.5186 ns, hold 5.7838 ns
    gaura_wpmr_fast_1p32V_m40C.lib: soft outputs on the board at 10 pF, setup 0.7409 ns, hold 5.9104 ns
    Soft outputs     Check       Model       Flat      Diff
    slow_1p08V_125C  setup    0.071170   0.250305 -0.179135
    slow_1p08V_125C  hold     5.642263   5.856826 -0.214563
    fast_1p32V_m40C  setup    0.740908   0.818102 -0.077194
    fast_1p32V_m40C  hold     5.910357   6.000231 -0.089874
    PASS handoff-check

The models read 0.08 to 0.21 ns less than the flat timing, about the
clock reconvergence credit of the clock path that out_clk and the soft
outputs share (0.227 ns at the slow corner), which a model cannot give.
The flat timing of the shipped views still equals sign-off's in all nine
mode and corner pairs. With the slow model's out_clk arc raised by 0.3 ns
by hand, the check fails::

    handoff-check: FAIL slow_1p08V_125C: the model reads setup slack 0.356168 ns on the soft outputs, more than the flat 0.250305 ns

The antenna check with the scaled edits, run on r27's GDS at 4 threads,
passed in 32 min::

    antenna: 31 rule categories, 0 markers
    PASS check-antenna

and both antenna trials (``trials.py --only antenna antenna-area``) failed
it as they should, each with one Ant.b_Metal1 marker.

Not run
-------

No proof of the five surviving mutants was run. Streaming power, the
clock report and the latency report were not made again, because the
layout is r25's byte for byte; runs/reports/ keeps r25's. No second clone
was built within this run.
