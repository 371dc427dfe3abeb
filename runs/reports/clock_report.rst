.. Written by tests/checks/clocks.py (make clock-report) from run r06, commit a6cd0d5.

=====================
Clock report, run r06
=====================

This report was written by tests/checks/clocks.py from the final database of run r06 (commit a6cd0d5,
6_final.odb) and the parasitics of its sign-off run (fast_1p32V_m40C.spef, slow_1p08V_125C.spef). OpenROAD
26Q2 timed each mode with constraints/func.sdc or constraints/scan_capture.sdc, one corner a session, at the
slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with the constraints' 5% derate. Regenerate
it with ``make clock-report`` rather than editing it.

Latencies are the latest arrival of each clock pin's active edge, counted from the pad edge of the clock that
drives the tree. The clk_div2 registers capture on the fall of clk_div2, which the divider makes from a clk
rise, so they count from that clk edge. SRAM arrivals are taken at the macro's clock pin. The macros' internal
clock delays are in their Liberty arcs and so in the slacks.

The check judges these limits of the specification:

* insertion under 3.5 ns on every tree from its pad, and for out_clk at its pad's core input
* skew up to 0.6 ns across every flop and SRAM clock pin on clk, and within the ADC and SPI trees in func
* skew up to 0.6 ns between each clk_div2 register and the clk registers that launch into its D input
* hold cells under 8.0% of the standard-cell area
* hold slack of at least 0 ns into and out of every SRAM at the fast corner

The check fails with 5 misses:

* clk_div2 register insertion 4.403 ns in func at slow
* clk_div2 register skew 1.630 ns against the clk registers that launch into them in func at slow
* out_clk insertion 4.892 ns at u_pad_out_clk.u_cell/c2p in func at slow
* clk_div2 register skew 0.626 ns against the clk registers that launch into them in func at fast
* out_clk insertion 4.892 ns at u_pad_out_clk.u_cell/c2p in scan_capture at slow

Insertion and skew
------------------

The clk rows hold every flop and SRAM clock pin that clk reaches in the mode, without the divider flop, which
is the source of clk_div2. In scan_capture the test muxes put the ADC, SPI and soft-output registers on clk,
so they count in the clk row and are shown again on their own. The clk_div2 rows give the skew among its own
registers, and the skew that the check judges for them follows in the next table. The out_clk row is the
arrival at the pad pin of the port, after the output pad into 10 pF.

============  ======  ========  =================  ==============  =============  ==============  =========  ===================
Mode          Corner  Clock     From               Sinks           Earliest (ns)  Insertion (ns)  Skew (ns)  Worst pin slew (ns)
============  ======  ========  =================  ==============  =============  ==============  =========  ===================
func          slow    clk       clk pad            6838 (15 SRAM)  2.359          2.847           0.488      0.177
func          slow    adc_clk   adc_clk pad        145             1.054          1.071           0.016      0.038
func          slow    spi_sclk  spi_sclk pad       50              1.104          1.135           0.031      0.044
func          slow    clk_div2  clk pad, divider   10              4.401          4.403           0.001      0.031
func          slow    out_clk   clk pad, divider   port            9.608          9.608           n/a        3.749
func          fast    clk       clk pad            6838 (15 SRAM)  1.046          1.276           0.229      0.105
func          fast    adc_clk   adc_clk pad        145             0.434          0.445           0.011      0.017
func          fast    spi_sclk  spi_sclk pad       50              0.459          0.490           0.032      0.021
func          fast    clk_div2  clk pad, divider   10              1.854          1.854           0.000      0.014
func          fast    out_clk   clk pad, divider   port            4.054          4.054           n/a        1.730
scan_capture  slow    clk       clk pad            7043 (15 SRAM)  2.359          2.847           0.488      0.177
scan_capture  slow    adc_clk   clk pad, test mux  145             2.635          2.651           0.016      0.038
scan_capture  slow    spi_sclk  clk pad, test mux  50              2.638          2.668           0.031      0.044
scan_capture  slow    clk_div2  clk pad, test mux  10              2.728          2.729           0.001      0.031
scan_capture  slow    out_clk   clk pad, divider   port            9.608          9.608           n/a        3.749
scan_capture  fast    clk       clk pad            7043 (15 SRAM)  1.046          1.276           0.229      0.105
scan_capture  fast    adc_clk   clk pad, test mux  145             1.145          1.155           0.011      0.017
scan_capture  fast    spi_sclk  clk pad, test mux  50              1.146          1.177           0.032      0.021
scan_capture  fast    clk_div2  clk pad, test mux  10              1.197          1.197           0.000      0.014
scan_capture  fast    out_clk   clk pad, divider   port            4.054          4.054           n/a        1.730
============  ======  ========  =================  ==============  =============  ==============  =========  ===================

Divided clock
-------------

The soft-output registers run on the fall of clk_div2 in func and on clk in scan_capture. The skew is the
largest difference between one of them and a clk register that launches into its D input.

============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
Mode          Corner  Divider flop (ns)  Registers on   Registers (ns)  Launching registers (ns)  Skew (ns)  out_clk at pad input (ns)  out_clk at port (ns)
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================
func          slow    2.727              clk_div2 fall  4.401 to 4.403  10, 2.773 to 2.782        1.630      4.892                      9.608
func          fast    1.197              clk_div2 fall  1.854 to 1.854  10, 1.229 to 1.232        0.626      2.062                      4.054
scan_capture  slow    2.727              clk rise       2.728 to 2.729  10, 2.773 to 2.782        0.053      4.892                      9.608
scan_capture  fast    1.197              clk rise       1.197 to 1.197  10, 1.229 to 1.232        0.035      2.062                      4.054
============  ======  =================  =============  ==============  ========================  =========  =========================  ====================

Hold cells
----------

A cell counts as a hold cell when repair_timing named it hold*, or when it is a delay cell (sg13g2_dlygate*)
of any other name. The delay cells named \*_delay are the clock stage's fixed delays ahead of the soft-output
registers' D and SCD inputs and ahead of the out_clk pad. They are counted with the hold cells, although the
one at out_clk moves margin between setup and hold at the host.

=============================  =====  ==========  ==================
Cells                          Count  Area (um2)  Share of cell area
=============================  =====  ==========  ==================
hold\* from repair_timing      347    5659        0.52%
\*_delay from the clock stage  101    1649        0.15%
other delay cells              0      0           0.00%
all hold cells                 448    7308        0.67%
standard cells                        1087649     100%
=============================  =====  ==========  ==================

SRAM boundaries
---------------

Each SRAM's clock pins are shown against the registers that launch its address and control inputs (ADDR, MEN,
WEN, REN, BM) and its data inputs (DIN), and the registers that capture its DOUT, in func. The worst path on
each side names its SRAM pin going in and its capturing register coming out. Setup is given at the slow corner
and hold at the fast corner.

Setup slack at the slow corner, parasitics extracted slow_1p08V_125C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  =======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Setup in (ns)       DOUT capture: n, clock (ns)  Setup out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  =======================
L3      2.359 to 2.360   23, 2.646 to 2.736             33, 2.643 to 2.733          +2.817 (B_MEN)      32, 2.643 to 2.689           +1.445 (ram_word[31])
L4      2.373            24, 2.665 to 2.736             33, 2.639 to 2.733          +3.111 (B_MEN)      32, 2.658 to 2.684           +1.551 (ram_word[0])
L5      2.386            25, 2.696 to 2.736             33, 2.679 to 2.733          +2.842 (B_MEN)      32, 2.678 to 2.714           +1.547 (ram_word[31])
HIST    2.383            25, 2.685 to 2.736             33, 2.678 to 2.733          +2.547 (B_MEN)      32, 2.679 to 2.714           +1.042 (hist_data[7])
TAPE    2.433 to 2.462   25, 2.704 to 2.752             65, 2.733 to 2.764          +2.120 (B_MEN)      32, 2.741 to 2.764           +1.528 (tap_even[7])
TAPO    2.404            25, 2.704 to 2.752             67, 2.695 to 2.760          +2.399 (B_DIN[29])  32, 2.695 to 2.760           +1.575 (tap_odd[27])
OUTBUF  2.447 to 2.448   9, 2.778 to 2.806              9, 2.778 to 2.811           +5.613 (A_MEN)      9, 2.772 to 2.774            +1.341 (read_word[7])
TRAIN   2.485            10, 2.703 to 2.796             16, 2.707 to 2.744          +5.132 (A_REN)      16, 2.705 to 2.724           +1.734 (train_word[11])
======  ===============  =============================  ==========================  ==================  ===========================  =======================

Hold slack at the fast corner, parasitics extracted fast_1p32V_m40C.spef:

======  ===============  =============================  ==========================  ==================  ===========================  ======================
SRAM    Clock pins (ns)  Address launch: n, clock (ns)  Data launch: n, clock (ns)  Hold in (ns)        DOUT capture: n, clock (ns)  Hold out (ns)
======  ===============  =============================  ==========================  ==================  ===========================  ======================
L3      1.046            23, 1.167 to 1.218             33, 1.159 to 1.217          +0.055 (B_DIN[31])  32, 1.159 to 1.197           +1.695 (ram_word[17])
L4      1.051            24, 1.171 to 1.218             33, 1.163 to 1.217          +0.046 (B_DIN[16])  32, 1.168 to 1.190           +1.695 (ram_word[21])
L5      1.050            25, 1.185 to 1.218             33, 1.177 to 1.217          +0.056 (B_DIN[26])  32, 1.175 to 1.201           +1.649 (ram_word[24])
HIST    1.054            25, 1.181 to 1.218             33, 1.172 to 1.217          +0.097 (B_DIN[29])  32, 1.171 to 1.200           +1.671 (hist_data[29])
TAPE    1.069 to 1.082   25, 1.196 to 1.218             65, 1.198 to 1.224          +0.090 (B_DIN[0])   32, 1.198 to 1.224           +1.692 (tap_even[28])
TAPO    1.062            25, 1.196 to 1.218             67, 1.184 to 1.218          +0.036 (B_DIN[0])   32, 1.184 to 1.213           +1.670 (tap_odd[31])
OUTBUF  1.081 to 1.082   9, 1.230 to 1.246              9, 1.231 to 1.248           +0.155 (A_DIN[8])   9, 1.230 to 1.233            +1.695 (read_word[0])
TRAIN   1.103            10, 1.187 to 1.224             16, 1.177 to 1.204          +0.114 (A_ADDR[2])  16, 1.196 to 1.201           +1.651 (train_word[8])
======  ===============  =============================  ==========================  ==================  ===========================  ======================

Not covered
-----------

scan_shift is not timed here. Its clock network is that of scan_capture at a 40 ns period, and clk_div2 and
out_clk are not defined in it. The typical corner is not timed. The SRAM table covers func only.
