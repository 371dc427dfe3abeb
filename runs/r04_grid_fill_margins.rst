r04: power-grid straps, TopMetal2 spacing, repair margins and fill
===================================================================

This run rebuilt the layout from the power grid on, with the fixes that the
misses of r03 called for, and took the whole sign-off run on it
(``make signoff THREADS=6`` in the working tree, flow stages built on 8
threads, flow scripts of commit 73edb66). The netlist is the one of r03
(56,007 cells), made before synthesis was made repeatable.

.. image:: r04_final.png
   :width: 600

Causes and fixes
----------------

- The VDD to VSS short on TopMetal1 and the TM1.b marker: the straps from the
  north supply pads to the core ring were centred on their pads and landed on
  or next to the core's TopMetal1 straps, which run on into the ring.
  flow/pdn.tcl now slides each pad strap to the nearest place that clears the
  core's straps by their spacing plus 0.2 um (1.84 um at every north pad).
- TV2.a and TV2.b (30 each): the same strap at pad n5 lay over a VSS core
  strap, so two via arrays overlapped and made cuts of 1.68 um. The same
  move removes them.
- TM2.bR (2): signal wires on TopMetal2 ran 2.9 and 3.1 um from a 10 um
  supply strap over 160 to 190 um. flow/route.tcl puts a routing obstruction
  around every TopMetal2 supply line wider than 5 um, reaching 5 um less the
  minimum spacing (103 lines).
- Setup (-0.177 ns behind dp_rst) and TRAIN slew (1.03 ns): global-route
  repair now works to a setup margin of 0.2 ns and repairs slew once more
  after hold. A first build with a hold margin of 0.05 ns missed hold by
  0.02 ns at two L3 inputs after extraction, and the ECO stage's reroute
  stalled at 6 router markers, so it was stopped; the margin is now 0.12 ns.
- Minimum-area markers: this layout did not need the ECO stage, which passed
  the routed database on unchanged, patches and all.
- Fill: small squares were drawn against large ones with no space, so they
  merged (Fil.a1, a2, b); and Metal2 stayed under its 35% global density.
  flow/gds.py now leaves one spacing around each square before filling the
  rest with smaller ones, adds a 2 um size on Metal2 and Metal3, fills them at
  0.8 um spacing, and drops the few squares that meet across a corner of the
  keep-out (142 on Metal2, 126 on Metal3, 4 on Metal4).
- Power stopped on the delay cells' names, which held a register's brackets.
  flow/cts.tcl names them without brackets and dots now.
- Skew in scan_capture: each test-mode clock mux's clk input is now taken
  from the tree point that brings its registers to the mean flop arrival, as
  for the clock gates.

Flow figures
------------

=========================  =================================================
Stage                      Result (the flow's own reports)
=========================  =================================================
Clock tree                 flops 2.670 to 3.021 ns, SRAMs 2.534 to 2.843
                           ns, skew 0.487 ns at the slow corner; hold cells
                           0.30% of cell area
Global route               overflow 0; repair to setup +0.20 ns, hold +0.12
                           ns on the flow's estimates
Detailed route             0 router violations, 0 antenna violations, 16 min
ECO                        extracted setup +0.11 ns, hold +0.02 ns; no miss,
                           database passed on
Finish                     Metal2 fill 36.0% (own reckoning before the run)
=========================  =================================================

Sign-off
--------

WNS and hold per mode and corner (slack of the worst endpoint, ns, setup
and recovery, hold and removal; TNS 0 everywhere):

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
============  ==========  ==========  ==========  ==========  ==========  ==========
func          +0.113      +0.942      +1.005      +0.108      +0.123      +0.022
scan_shift    +8.496      +11.077     +12.386     +0.108      +0.122      +0.022
scan_capture  +0.113      +3.031      +4.619      +0.108      +0.123      +0.022
============  ==========  ==========  ==========  ==========  ==========  ==========

Power 80.7 mW; static IR drop 0.27% on VDD and 0.28% on VSS::

    ir/VDD.log: Total power      : 8.07e-02 W
    ir/VDD.log: Percentage drop  : 0.27 %
    ir/VSS.log: Percentage drop  : 0.28 %

DRC (the main, extra and density decks, 4,309 s) found no marker besides the
kit's Pad.fR markers where a bond pad meets its I/O cell, which sign-off does
not count::

    FAIL  drc          3 of 4 items passed, 4309 s
            fail pending/rule/*: nothing fails under the pending row gaura_wpmr:drc:rule/*: remove the row
            note: not counted: 860 markers inside black boxes, where a bond pad meets its I/O cell

The kit's density report gives Metal2 at or above its 35% minimum now; no
global or window density marker was written.

Every check whose miss r03 listed now passes: slack, electrical, routing,
parasitics, LVS, power and IR. The run still failed on those checks, with
lines such as::

    FAIL  slack        57 of 59 items passed, 184 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the
            pending row gaura_wpmr:slack:setup/func/slow_1p08V_125C: remove the row

because their pending rows were still in signoff/pending. The rows were then
removed.

Own checks after the run: the scan shift and four-state simulations pass, and
the layout check passes (no TopMetal2 spacing error; the highest current
density is 83.6% of the limit, on a 0.29 um Metal2 shape of VDD). The clock
check, on sign-off's parasitics, passes in func (insertion 2.876 ns, skew
0.485 ns at the slow corner; hold into and out of all eight SRAMs positive at
the fast corner, worst +0.022 ns into L5; hold cells 444, 0.67% of
standard-cell area) and misses skew in scan_capture::

    clocks:   insertion 3.013 ns at u_core.u_fifo.g_rd_sync[1].u_sync.stage1$_DFF_PN0_/CLK, limit 3.5 ns
    clocks:   skew 0.622 ns, earliest 2.391 ns at u_core.u_tree.u_l3.u_ram.u_macro/B_CLK, limit 0.6 ns
    clocks: MISS skew 0.622 ns in scan_capture at slow

The ADC registers behind their test-mode clock mux arrive last in that mode,
because flow/cts.tcl balanced the mux on the 4 clock pins that it found
below the tree's own buffers and missed the 28 behind the buffers that split
the net over the fanout limit. cts.tcl now follows those buffers too.

Not run: the stricter antenna deck. The run record (``--record``) was not
written, since the run failed on its stale pending rows.
