r08: one netlist from any folder, the frozen outline, and the release run
=========================================================================

Two fresh clones of the same commit, in two different folders, were built
with ``make final THREADS=7`` side by side: /work/rel/main, beside a copy of
the specification's lock so that sign-off's lock check applies, and
/var/cache/other/main. Both build/ folders were links to empty cache
folders. The first clone then ran ``make release RECORD=1 THREADS=8``, the
whole sign-off under the release bars with the project's own checks, and
wrote runs/signoff.csv. The layout was built at commit 1232253 and
@@RELEASE_COMMIT_NOTE@@

.. image:: final.png
   :width: 600

Changes since r06
-----------------

- Synthesis runs in two Yosys processes. slang keeps the sources' absolute
  paths, which moved later objects on the heap, and splitnets named the
  split nets in address order, so a clone in another folder gave another
  netlist (56,037, 56,015 and 56,002 cells from one commit). The first
  process elaborates and writes RTLIL, and the second synthesizes from it.
- The core and die take the outline frozen at the RTL freeze as stated
  values (core 2525.76 x 1145.34 um at 390.24, 427.14; die 3306 x 2000 um).
- Placement puts each flop that registers an SRAM output beside its pin, and
  the tree and route stages put each buffer or delay cell that drives one
  SRAM input on the pin's side of the macro.
- The divider flop is clocked from the clk pad over a branch of its own, so
  that the clk_div2 registers meet the clk registers' arrival window. Their
  data and scan inputs keep three hold delay cells each (five before).
- The ECO stage reports each SRAM's worst input slew and output load against
  its Liberty limit. An incremental reroute was tried and taken out (see
  below).

Same netlist and layout in two folders
--------------------------------------

===========================  ====================================  ====================================
Step                         /work/rel/main                        /var/cache/other/main
===========================  ====================================  ====================================
Synthesized netlist (md5)    1918bc18feeaf6d5021aacc79dce5192      1918bc18feeaf6d5021aacc79dce5192
Cells                        56,052                                56,052
Stage reports to routing     the same lines                        the same lines
Routed database (md5)        d6d18aec1b0e47d7197e19900fe69343      d6d18aec1b0e47d7197e19900fe69343
@@SAME_ROWS@@
===========================  ====================================  ====================================

The stage reports were compared line by line, leaving out only run times
(every FLW line, the router's marker counts and the slack lines of the
floorplan, placement, tree and route stages). A trial build of the first
four stages in a third folder at 4 threads gave the same netlist and the
same tree-stage figures.

Flow figures
------------

=========================  =================================================
Stage                      Result (the flow's own reports)
=========================  =================================================
Floorplan                  starting utilization 52.1% (55.6% with the scan
                           flops)
Placement                  217 SRAM-capture flops moved to their pins; setup
                           -0.11 ns on estimates (r06: -0.22 ns)
Clock tree                 divider branch of 8 buffers over 1,962 um, divider
                           clock at 1.377 ns; clk_div2 registers at 2.702 to
                           2.715 ns; flops 2.544 to 3.038 ns, SRAMs 2.582 to
                           2.668 ns, skew 0.493 ns at the slow corner; hold
                           cells 0.40% of cell area; 129 SRAM-input delay
                           cells moved to their pins
Global route               overflow 0; repair to setup +0.19 ns, hold
                           +0.05 ns on the flow's estimates; 16 more
                           SRAM-input cells moved
Detailed route             0 router markers, 2,364 s; the stage took 58 min
@@ECO_ROW@@
=========================  =================================================

SRAM pins
---------

The ECO stage's own extraction of the routed layout, before its repairs
(worst pin of each macro against its Liberty limit at the slow corner)::

    [INFO FLW-0031] u_core.u_eq.u_hist.u_macro: input slew 0.499 ns of 0.595 ns at B_ADDR[2], output load 11.5 fF of 64.0 fF at A_DOUT[2]
    [INFO FLW-0031] u_core.u_eq.u_slicer.u_train.u_macro: input slew 0.284 ns of 0.595 ns at A_REN, output load 12.1 fF of 64.0 fF at A_DOUT[13]
    [INFO FLW-0031] u_core.u_eq.u_tape.u_macro: input slew 0.518 ns of 0.595 ns at B_DIN[5], output load 9.6 fF of 64.0 fF at A_DOUT[22]
    [INFO FLW-0031] u_core.u_eq.u_tapo.u_macro: input slew 0.455 ns of 0.595 ns at B_DIN[23], output load 9.4 fF of 64.0 fF at A_DOUT[14]
    [INFO FLW-0031] u_core.u_fmt.u_outbuf.u_macro: input slew 0.291 ns of 0.595 ns at B_BM[10], output load 12.0 fF of 64.0 fF at B_DOUT[7]
    [INFO FLW-0031] u_core.u_tree.u_l3.u_ram.u_macro: input slew 0.413 ns of 0.595 ns at B_ADDR[2], output load 9.2 fF of 64.0 fF at A_DOUT[30]
    [INFO FLW-0031] u_core.u_tree.u_l4.u_ram.u_macro: input slew 0.418 ns of 0.595 ns at B_ADDR[2], output load 9.8 fF of 64.0 fF at A_DOUT[5]
    [INFO FLW-0031] u_core.u_tree.u_l5.u_ram.u_macro: input slew 0.451 ns of 0.595 ns at B_ADDR[2], output load 9.4 fF of 64.0 fF at A_DOUT[24]

The output loads fell from up to 54.6 fF in r06 (OUTBUF B_DOUT[3]; HIST
A_DOUT[21] 50.0 fF) to at most 12.1 fF, because the capture flops now stand
at their pins. The input slews keep 13% or more below the limit. The worst
ones are on address and write-data nets that fan out to several macro pins
or come from logic (TAPE B_DIN[5] at 87% of the limit), which no pull moves.
@@SRAM_AFTER@@

Incremental ECO route
---------------------

The ECO stage first rerouted only the 45 nets that its repairs touched and
every net into a macro or a pad (2,502 nets). The router read back the other
wires and started from 422,510 markers, against 16,422 for a whole route of
the same design, and still had 422,258 after its second pass::

    [INFO FLW-0095] 45 nets touched; 2502 routed nets unrouted, with those into the macros and pads.
    [INFO DRT-0199]   Number of violations = 422510.
    [INFO DRT-0199]   Number of violations = 422897.
    [INFO DRT-0199]   Number of violations = 422258.

The run was stopped there, after 12 minutes of the stage, and the stage went
back to rerouting every signal net. @@ECOTEST@@

@@SIGNOFF@@
