r03: first full pass to GDS and the whole sign-off run
======================================================

The flow ran from the placed database through the clock tree, routing, the
ECO stage and finish (flow/cts.tcl, flow/route.tcl, flow/eco.tcl,
flow/finish.tcl, 8 threads), and ``signoff run signoff/gaura_wpmr.toml -j 8``
ran on the result in all three modes at the slow, typical and fast corners.
The layout is the one that the flow scripts made before the changes listed
under Fixes below. It is the first complete pass, so its failures are the
closure work that follows.

.. image:: final.png
   :width: 600

Flow figures
------------

=========================  =================================================
Stage                      Result (the flow's own timing)
=========================  =================================================
Placement                  setup -0.14 ns, TNS -0.33 ns
Clock tree                 setup +0.05 ns, hold +0.05 ns; trunk of 8
                           buffers over 1195 um from the clk pad through
                           the L4/HIST channel; flop arrivals 2.67 to 3.02
                           ns; skew 0.50 ns; SRAM clock pins hung on the
                           register tree about 0.3 ns ahead of the mean
Global route               overflow 0, usage 12.2% (Metal2 31%)
Detailed route             0 router violations, 24 min 51 s
Hold repair                188 cells in func and 72 in the test modes, 0.39%
                           of cell area
Soft outputs               one delay cell ahead of the out_clk pad: setup at
                           the slow corner from -0.241 to +0.123 ns, hold
                           +5.46 ns
Finish                     fill to Activ 40.6%, GatPoly 16.0%, metals 39 to
                           52%; seal ring; GDS with gaura_wpmr on top
=========================  =================================================

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 13 9 49

   * - Check
     - Verdict
     - Lines from the report
   * - lock, design, bench, coverage, mutants, size
     - pass
     - bench 15 of 15 runs; coverage lines 98.5%, branches 94.5%; mutants 27
       of 30 and 19 of 20
   * - placement, macros, grid, antenna, clocks, corners, sdc, constrained,
       exceptions
     - pass
     -
   * - slack
     - fail
     - setup/func/slow: -0.177 ns, dp_rst to u_eq.error_file[8][11], 8 of
       14432 endpoints; the same in scan_capture; hold +0.014 ns
   * - electrical
     - fail
     - slew at the TRAIN macro's inputs, worst A_DIN[5] 1.03 ns against 0.595
       ns at the slow corner
   * - routing
     - fail
     - Min_Area Metal2 17313, Metal3 1692, Metal4 451; Metal_Spacing Metal2
       12; one VDD to VSS short on TopMetal1 at (611.62, 1600.98)
   * - parasitics
     - fail
     - 107 of 72007 loaded nets have no or partial parasitics
   * - lvs
     - fail
     - one VDD to VSS short, 24 of 25 items pass
   * - drc
     - fail
     - 84504 markers besides the bond pads' Pad.fR; see below
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - error
     - Yosys stops on the final netlist: "Cannot add cell \clk_trunk_1
       because a signal with the same name was already created"

Causes and fixes
----------------

- Min_Area markers: the ECO stage wrote the database after
  ``extract_parasitics``, which drops the router's patches. The database is
  now written before extraction.
- Netlist checks: the clock trunk's buffers and nets share names
  (``clk_trunk_1`` and so on), which a Verilog reader rejects. The finish
  stage now renames each cell that shares a net's name.
- Setup: dp_rst fans out to the whole datapath. The ECO stage now extracts as
  sign-off does and repairs design and timing before rerouting; the flow's
  own figure (-0.20 ns) was close to sign-off's.
- TRAIN slew: long nets to the TRAIN macro in the middle of the core; the
  same repair covers them.
- The VDD to VSS short on TopMetal1 lies above the north macro row near the
  core ring, where flow/pdn.tcl ties the north supply pads with its own
  straps. It needs a rerun from the power grid and is open.
- The partial parasitics are likely the nets left open where patches were
  dropped; not yet shown.

After the finish stage renamed the cells that shared a net's name (no change
of geometry), ``--only structure,crossings,rtl,equiv,gatesim,parasitics,power,ir``
was run again::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  parasitics   96 of 72007 loaded nets have no or partial parasitics
    OPEN  power        the parasitics do not fit the layout (net
                       u_core.u_fmt.out_data\[0\]__DFF_PN0__D_delay14240 not found)

The power check reads a hold-repair delay cell's pin in a coupling node as a
net. Renaming the cells without the dollar sign did not change it, so the
cause is still open, and power and IR drop were not judged.

Own checks on this layout: the scan shift simulation passes on all three
chains (2,343 flops each); the clock check, with parasitics estimated from
placement, gives at the slow corner in func an insertion of 3.019 ns and a
skew of 0.499 ns, positive hold into and out of all eight SRAMs at the fast
corner (worst +0.048 ns into HIST), hold cells 0.57% of cell area, and misses
skew in scan_capture (0.693 ns). The layout check could not judge current
density without the power check's currents.

DRC (the main, extra and density decks, 4,962 s) found 84504 markers
besides the kit's Pad.fR markers at the bond pads: 65768 minimum-area
markers on Metal2 to Metal4 where the router's patches were dropped, 18666 in
the fill that flow/gds.py draws (widths, spaces and coverage), and 70
elsewhere: in the power grid TV2.a 30, TV2.b 30, TM1.b 1 and TM2.bR 2, and Metal2 spacing 6 with
global Metal2 density 1. signoff/pending lists them by rule.

Not run: the stricter antenna deck.
