r06: rebuild from a clean checkout and the whole sign-off
==========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit a6cd0d5, whose flow
scripts, RTL and constraints equal those of ba417ae: synthesis, every flow
stage to the filled GDS, the scan shift and four-state simulations, the whole
sign-off run and the clock and layout checks. The clone stood outside this
working tree, where the locked limits are not found, so the command's lock
check was not applicable there. A second whole run with ``--record`` on the
same layout, copied into this working tree, compared the locked limits and
wrote runs/signoff.csv.

An earlier attempt of the same command on ba417ae reached the DRC step
before the machine was replaced and its results were lost. Its flow figures
(cell count, clock tree, ECO counts) were the same as below, so synthesis and
the flow repeat exactly in one folder at a fixed thread count.

.. image:: final.png
   :width: 600

Changes since r04
-----------------

- Synthesis reads the RTL on one thread (r05).
- Every stage repairs slew to 1.0 ns (r05).
- The ECO stage frees resized cells before legalizing (r05).
- The test-mode clock muxes are balanced on all their registers: the ADC mux
  now finds 160 clock pins below it, where r04 found 4.

Flow figures
------------

=========================  =================================================
Stage                      Result (the flow's own reports)
=========================  =================================================
Synthesis                  56,037 cells, 2.42 mm2 with pads and macros
Clock tree                 flops 2.626 to 3.008 ns, SRAMs 2.543 to 2.626 ns,
                           skew 0.465 ns at the slow corner; hold cells 0.35%
                           of cell area
Global route               overflow 0; repair to setup +0.19 ns, hold +0.12
                           ns on the flow's estimates
Detailed route             0 router violations, 0 antenna violations, 29 min
ECO                        extracted setup +0.40 ns, hold +0.04 ns, 47 pins
                           over the flow's 1.0 ns slew limit; 28 cells new,
                           resized or moved; every signal net rerouted, 0
                           router markers; setup and hold met afterwards, 32
                           pins still over 1.0 ns
=========================  =================================================

The ECO lines::

    [INFO FLW-0090] Routed: 0 setup, 0 hold and 0 test-mode hold endpoints miss, 47 pins over their slew limit.
    [INFO FLW-0091] 28 cells new, resized or moved.
    [INFO FLW-0092] After the ECO: 0 setup, 0 hold and 0 test-mode hold endpoints miss, 32 pins over their slew limit.

Sign-off
--------

Worst slack per mode and corner (ns; setup and recovery, hold and removal;
TNS 0 everywhere):

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
============  ==========  ==========  ==========  ==========  ==========  ==========
func          +0.586      +0.851      +0.965      +0.127      +0.130      +0.036
scan_shift    +9.532      +11.664     +12.679     +0.127      +0.130      +0.036
scan_capture  +0.620      +3.200      +4.668      +0.127      +0.130      +0.036
============  ==========  ==========  ==========  ==========  ==========  ==========

Power 80.9 mW; static IR drop 0.26% on VDD and 0.28% on VSS::

    ir/VDD.log: Total power      : 8.09e-02 W
    ir/VDD.log: Percentage drop  : 0.26 %
    ir/VSS.log: Percentage drop  : 0.28 %

Both runs passed every check that judges the layout, DRC included (7,547 s
in the clean clone)::

    PASS  drc          3 of 3 items passed, 7547 s
            note: not counted: 860 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  lvs          25 of 25 items passed, 1965 s
    PASS  electrical   28 of 28 items passed, 361 s
    PASS  slack        57 of 57 items passed, 367 s

The clean clone's run ended open, on the record row that signoff/pending
still held, and the run in this working tree passed::

    SIGNOFF OPEN gaura_wpmr (not signed off): 28 passed; open: record; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS gaura_wpmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed in the clean clone: scan shift through the
three chains, the four-state simulation, the clock check and the layout
check. The clock check on sign-off's parasitics::

    clocks: func slow: 6839 sinks of clk (15 SRAM clock pins)
    clocks:   insertion 2.847 ns at u_core.u_eq.now_own[14]$_DFFE_PP_/CLK, limit 3.5 ns
    clocks:   skew 0.488 ns, earliest 2.359 ns at u_core.u_tree.u_l3.u_ram.u_macro/B_CLK, limit 0.6 ns
    clocks: scan_capture slow: 7044 sinks of clk (15 SRAM clock pins)
    clocks:   skew 0.488 ns, earliest 2.359 ns at u_core.u_tree.u_l3.u_ram.u_macro/B_CLK, limit 0.6 ns
    clocks: hold cells 448, 7308 um2, 0.67% of 1087649 um2 of standard cells, limit 8.0%

The scan_capture skew that r04 missed (0.622 ns) is 0.488 ns now, the same
as in func, so the balancing of the test-mode muxes on all their registers
served. The worst SRAM hold at the fast corner is +0.036 ns, at TAPO's
inputs. The layout check found no TopMetal2 spacing error and the highest
current density at 93.9% of the limit (VSS on Metal2, 0.29 um wide).

============================  ==========  ==========
Figure                        r04         r06
============================  ==========  ==========
Setup, func slow (ns)         +0.113      +0.586
Hold, fast (ns)               +0.022      +0.036
Skew, scan_capture slow (ns)  0.622       0.488
Hold cells (% of cell area)   0.67        0.67
DRC markers counted           0           0
Verdict                       FAIL        PASS
============================  ==========  ==========

Mutants
-------

The mutant check passed with 27 of 30 caught over all modules (2 more proved
equivalent) and 19 of 20 in control logic. Four survive. The README gives
each with the reason that no bench run catches it. Survivor 108 is new in
this draw::

    note: survivor 108 (control): rtl/tree_level_ram.sv:84: bit 2 of a constant inverted in 'end else if (dp_rst) begin', in the logic of u_core.u_tree.u_l4.read_slot (Yosys's $mux, pin B, bit 2 of 4)

Builds in other folders
-----------------------

Synthesis repeats only within one folder. The same commit built in this
working tree gave 56,015 cells, and a third clone 56,002, so each gave a
different layout. Neither had the whole sign-off run. Both failed the
electrical check on one TRAIN data input, and the first on a HIST output as
well::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_eq.u_slicer.u_train.u_macro/A_DIN[3] 0.6494 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_eq.u_hist.u_macro/A_DOUT[1] 66.61 fF (at most 64)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_eq.u_slicer.u_train.u_macro/A_DIN[6] 0.628 ns (at most 0.5952)

In the third clone A_DIN[6] is driven by the hold delay cell hold15269
(sg13g2_dlygate4sd3_1), placed north of TRAIN while the pin is on its south
edge. Its wire carries 68 fF round the macro. The flow's own extraction
after the ECO reads the same 0.628 ns at the pin, but the ECO repairs only
once, on global-route estimates, and passes the layout on with the pin over
its Liberty limit. r06 shows that a layout of this flow can meet every limit,
not that every layout will. The fix is still open.
